#!/usr/bin/env bash
set -euo pipefail

top=""
golden=""
candidate=""
work=""
clocks=()
boxes=()
sources=()
while [ $# -gt 0 ]; do
  case "$1" in
    --top) top=$2; shift 2 ;;
    --golden) golden=$2; shift 2 ;;
    --candidate) candidate=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --clock) clocks+=("$2"); shift 2 ;;
    --blackbox) boxes+=("$2"); shift 2 ;;
    -*) echo "equiv_pair.sh: unknown option $1" >&2; exit 4 ;;
    *) sources+=("$1"); shift ;;
  esac
done
if [ -z "$top" ] || [ -z "$golden" ] || [ -z "$candidate" ] || [ -z "$work" ] || [ ${#clocks[@]} -eq 0 ] \
    || [ ${#sources[@]} -eq 0 ]; then
  echo "equiv_pair.sh: --top, --golden, --candidate, --work, --clock and the golden's RTL are required" >&2
  exit 4
fi
for file in "$golden" "$candidate" "${sources[@]}"; do
  [ -f "$file" ] || { echo "equiv_pair.sh: $file is missing" >&2; exit 4; }
done

# inputs one folder below a work folder on its real path, as for equiv.sh
root=$(pwd -P)
mkdir -p "$work"
work=$(cd "$work" && pwd -P)
rm -rf "$work/in" "$work/out"
mkdir -p "$work/in/lib" "$work/out"

libraries=()
for file in $(cd "$root" && tclsh <<< 'source flow/kit.tcl; puts [join $kit_liberty \n]'); do
  name=$(basename "$file" .gz)
  case "$file" in
    *.gz) gzip -dc "$file" > "$work/in/lib/$name" ;;
    *) cp "$file" "$work/in/lib/$name" ;;
  esac
  libraries+=("in/lib/$name")
done
cp "$golden" "$work/in/golden.v"
cp "$candidate" "$work/in/candidate.v"

# the black boxes' ports, from a reference of the golden's RTL
reference_options=(--top "$top" -o "$work/out/ref.v" --findings "$work/out/ref.findings")
for library in "${libraries[@]}"; do
  reference_options+=(--lib "$work/$library")
done
for box in "${boxes[@]}"; do
  reference_options+=(--blackbox "$box")
done
gatesyn ref "${reference_options[@]}" "${sources[@]}" > "$work/out/ref.log" 2>&1 || {
  tail -20 "$work/out/ref.log" >&2
  exit 4
}
if [ -f "$work/out/ref.v.boxes" ]; then
  mv "$work/out/ref.v.boxes" "$work/in/boxes.v"
else
  : > "$work/in/boxes.v"
fi

quoted() {
  local items=()
  for item in "$@"; do
    items+=("'$item'")
  done
  local IFS=,
  echo "[${items[*]}]"
}

# Registers are paired by name and compared from the first frame. A library clock gate stands for
# the enable of the flip-flops it clocks, so a register that moved to another gate with the same
# enable still pairs; as cells, the gates themselves must pair and the moved ones have no partner.
{
  echo "input_paths:"
  echo "  - ['in/golden.v', 'in/boxes.v']"
  echo "  - ['in/candidate.v', 'in/boxes.v']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: $(quoted "${libraries[@]}")"
  echo "registers: paired"
  echo "clock_gates: as_enables"
  echo "clock: $(quoted "${clocks[@]}")"
  [ ${#clocks[@]} -gt 1 ] && echo "control_rule: off"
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
tail -8 out/eqcheck.out
echo "equiv_pair.sh: eqcheck exit $status ($work)"
exit $status
