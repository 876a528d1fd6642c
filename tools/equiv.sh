#!/usr/bin/env bash
set -euo pipefail

top=""
netlist=""
work=""
stages=""
clocks=()
holds=()
removed=()
sources=()
while [ $# -gt 0 ]; do
  case "$1" in
    --top) top=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --stages) stages=$2; shift 2 ;;
    --clock) clocks+=("$2"); shift 2 ;;
    --hold) holds+=("$2"); shift 2 ;;
    --remove-port) removed+=("$2"); shift 2 ;;
    -*) echo "equiv.sh: unknown option $1" >&2; exit 4 ;;
    *) sources+=("$1"); shift ;;
  esac
done
if [ -z "$top" ] || [ -z "$netlist" ] || [ -z "$work" ] || [ ${#sources[@]} -eq 0 ]; then
  echo "equiv.sh: --top, --netlist, --work and RTL files are required" >&2
  exit 4
fi

# eqcheck refuses paths through links and inputs in its own folder, so the inputs are copied one
# folder below a work folder on its real path
root=$(pwd -P)
mkdir -p "$work"
work=$(cd "$work" && pwd -P)
rm -rf "$work/in" "$work/out"
mkdir -p "$work/in/lib" "$work/out"

# the kit's libraries at the slow corner, unpacked
libraries=()
for file in $(cd "$root" && tclsh <<< 'source flow/kit.tcl; puts [join $kit_liberty \n]'); do
  name=$(basename "$file" .gz)
  case "$file" in
    *.gz) gzip -dc "$file" > "$work/in/lib/$name" ;;
    *) cp "$file" "$work/in/lib/$name" ;;
  esac
  libraries+=("in/lib/$name")
done

# reference from the RTL, without the ports that the netlist gets later
reference_options=(--top "$top" -o "$work/in/ref.v" --findings "$work/out/ref.findings")
for library in "${libraries[@]}"; do
  reference_options+=(--lib "$work/$library")
done
for port in "${removed[@]}"; do
  reference_options+=(--remove-port "$port")
done
(cd "$root" && gatesyn ref "${reference_options[@]}" "${sources[@]}") > "$work/out/ref.log" 2>&1 || {
  tail -20 "$work/out/ref.log" >&2
  exit 4
}
[ -f "$work/in/ref.v.boxes" ] || : > "$work/in/ref.v.boxes"

# the netlist, with the same ports taken off: each becomes an inner wire
python3 - "$root/$netlist" "$work/in/net.v" "$top" "${removed[@]}" <<'PYTHON'
import re
import sys

source, target, top, *ports = sys.argv[1:]
text = open(source).read()
header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"equiv.sh: no module {top} in {source}")
names = [name.strip() for name in header.group(1).split(",")]
for port in ports:
    if port not in names:
        sys.exit(f"equiv.sh: {top} has no port {port}")
    names.remove(port)
    text, count = re.subn(r"\boutput\s+(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", rf"wire \g<1>{port};", text,
                          count=1)
    if count != 1:
        sys.exit(f"equiv.sh: no output declaration of {port}")
start, end = header.span(1)
text = text[:start] + ",\n    ".join(names) + text[end:]
open(target, "w").write(text)
PYTHON

# synthesis's inner stages guide the search where the netlist follows them
if [ -n "$stages" ]; then
  cp -r "$root/$stages" "$work/in/stages"
fi

# job file
quoted() {
  local items=()
  for item in "$@"; do
    items+=("'$item'")
  done
  local IFS=,
  echo "[${items[*]}]"
}
constants=""
for hold in "${holds[@]}"; do
  constants+="${constants:+, }${hold%%=*}: ${hold#*=}"
done
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: $(quoted "${libraries[@]}")"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: $(quoted "${clocks[@]}")"
  [ -n "$constants" ] && echo "constants: {$constants}"
  # with several clocks eqcheck asks for its pulse rule to be dropped; the crossings are left to timing
  [ ${#clocks[@]} -gt 1 ] && echo "control_rule: off"
  [ -n "$stages" ] && echo "hints: ['in/stages']"
  echo "threads: 4"
  echo "budget_wall_s: 1800"
  echo "report_json: out/report.json"
  echo "log_file: out/eqcheck.log"
} > "$work/job.yaml"

# only exit 0 passes: 1 is a difference, 2 no answer
cd "$work"
set +e
eqcheck --config job.yaml > out/eqcheck.out 2>&1
status=$?
set -e
tail -15 out/eqcheck.out
echo "equiv.sh: eqcheck exit $status ($work)"
exit $status
