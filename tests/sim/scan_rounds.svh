// Shift and capture rounds on every traced chain at once. The including bench declares
// chain_in, chain_out, scan_en and the task clock_edge, and includes the traced chains first.

localparam int EXTRA = 64;

// Every flop starts unknown, unless the bench clears this for a start from known values.
bit          unknown_start = 1;

bit          flop_parity [CHAINS][];
bit          stream [CHAINS][];
int          stream_length;
int          failures = 0;
int unsigned state = 32'h1234_5678;

function automatic bit random_bit();
  state ^= state << 13;
  state ^= state >> 17;
  state ^= state << 5;
  return state[7];
endfunction

task automatic fail(string message);
  failures++;
  $display("FAIL %s", message);
endtask

task automatic load_parities(string folder);
  for (int i = 0; i < CHAINS; i++) begin
    flop_parity[i] = new[LENGTH[i] + 1];
    if (LENGTH[i] > 0)
      $readmemb($sformatf("%s/chain%0d.mem", folder, i), flop_parity[i], 1, LENGTH[i]);
  end
endtask

// the bits of the coming stream, with each probe flop set to hold 1 at its end
task automatic plan_stream(int length);
  stream_length = length;
  for (int i = 0; i < CHAINS; i++) begin
    stream[i] = new[length];
    for (int t = 0; t < length; t++)
      stream[i][t] = random_bit();
  end
  for (int p = 0; p < PROBES; p++)
    stream[PROBE_CHAIN[p]][length - PROBE_POSITION[p]] = 1'b1 ^ PARITY[PROBE_CHAIN[p]] ^
      flop_parity[PROBE_CHAIN[p]][PROBE_POSITION[p]];
endtask

// value held by flop k of chain i at the end of the stream
function automatic bit planned(int i, int k);
  return stream[i][stream_length - k] ^ PARITY[i] ^ flop_parity[i][k];
endfunction

// the first stream: each output repeats its input after exactly as many shifts as its chain
// has flops, and from an unknown start it stays unknown until then
task automatic shift_pattern();
  int first_known [CHAINS];
  int unknown [CHAINS];
  int wrong [CHAINS];
  logic out;
  for (int i = 0; i < CHAINS; i++) begin
    first_known[i] = -1;
    unknown[i] = 0;
    wrong[i] = 0;
  end
  scan_en = 1'b1;
  for (int t = 0; t < stream_length; t++) begin
    for (int i = 0; i < CHAINS; i++) begin
      if (LENGTH[i] == 0)
        continue;
      out = chain_out[i];
      if ($isunknown(out))
        unknown[i]++;
      else if (first_known[i] < 0)
        first_known[i] = t;
      if (t >= LENGTH[i] && out !== (stream[i][t - LENGTH[i]] ^ PARITY[i]))
        wrong[i]++;
    end
    for (int i = 0; i < CHAINS; i++)
      chain_in[i] = stream[i][t];
    clock_edge();
  end
  for (int i = 0; i < CHAINS; i++) begin
    if (LENGTH[i] == 0)
      fail($sformatf("%s: not traced, so not shifted", CHAIN_NAME[i]));
    else if (unknown_start && first_known[i] != LENGTH[i])
      fail($sformatf("%s: the output became known after %0d shifts, the netlist has %0d flops on it",
                     CHAIN_NAME[i], first_known[i], LENGTH[i]));
    else if (!unknown_start && unknown[i] > 0)
      fail($sformatf("%s: %0d of %0d outputs unknown in a shift from known values", CHAIN_NAME[i],
                     unknown[i], stream_length));
    else if (wrong[i] > 0)
      fail($sformatf("%s: %0d of %0d bits came out wrong", CHAIN_NAME[i], wrong[i],
                     stream_length - LENGTH[i]));
    else
      $display("PASS %s: %0d flops, %0d bits arrived after exactly %0d shifts%s", CHAIN_NAME[i], LENGTH[i],
               stream_length - LENGTH[i], LENGTH[i], PARITY[i] ? ", inverted" : "");
  end
endtask

// one capture edge, then every flop shifted out while the next stream goes in
task automatic capture_and_unload(string what, bit all_known, int next_length);
  bit held [CHAINS][];
  int changed [CHAINS];
  int unknown [CHAINS];
  int probes_wrong;
  int unload;
  logic out;
  logic value;
  int probe_at [CHAINS][int];
  for (int p = 0; p < PROBES; p++) begin
    if (LENGTH[PROBE_CHAIN[p]] == 0)
      fail($sformatf("capture %s: %s is on no traced chain", what, PROBE_NAME[p]));
    probe_at[PROBE_CHAIN[p]][PROBE_POSITION[p]] = p;
  end
  unload = 0;
  for (int i = 0; i < CHAINS; i++) begin
    held[i] = new[LENGTH[i] + 1];
    for (int k = 1; k <= LENGTH[i]; k++)
      held[i][k] = planned(i, k);
    changed[i] = 0;
    unknown[i] = 0;
    if (LENGTH[i] > unload)
      unload = LENGTH[i];
  end

  scan_en = 1'b0;
  clock_edge();
  scan_en = 1'b1;

  plan_stream(next_length);
  probes_wrong = 0;
  for (int j = 0; j < unload; j++) begin
    for (int i = 0; i < CHAINS; i++) begin
      if (j >= LENGTH[i])
        continue;
      out = chain_out[i];
      value = out ^ flop_parity[i][LENGTH[i] - j];
      if (probe_at[i].exists(LENGTH[i] - j) && value !== 1'b0) begin
        probes_wrong++;
        fail($sformatf("capture %s: %s holds %b, not 0", what, PROBE_NAME[probe_at[i][LENGTH[i] - j]], value));
      end
      if ($isunknown(out))
        unknown[i]++;
      else if (value != held[i][LENGTH[i] - j])
        changed[i]++;
    end
    for (int i = 0; i < CHAINS; i++)
      chain_in[i] = (j < next_length) ? stream[i][j] : 1'b0;
    clock_edge();
  end

  for (int i = 0; i < CHAINS; i++) begin
    if (LENGTH[i] == 0)
      continue;
    if (unknown[i] > 0 && all_known)
      fail($sformatf("capture %s: %0d flops of %s unknown after capture", what, unknown[i], CHAIN_NAME[i]));
    else if (changed[i] == 0)
      fail($sformatf("capture %s: no flop of %s changed", what, CHAIN_NAME[i]));
    else
      $display("NOTE capture %s: %0d of %0d flops of %s changed, %0d unknown", what, changed[i],
               LENGTH[i], CHAIN_NAME[i], unknown[i]);
  end
  if (probes_wrong == 0)
    $display("PASS capture %s: %0d reset flops loaded 0 from 1", what, PROBES);
endtask
