`timescale 1ns / 1ps

module stil_tb;

  // pins that the STIL drives and strobes; every other port is functional
`ifdef STIL_TILE
  localparam int DRIVEN = 4;
  localparam string DRIVEN_NAME [DRIVEN] = '{"fab_clk", "rst_n", "scan_en", "scan_in"};
  localparam int SENSED = 1;
  localparam string SENSED_NAME [SENSED] = '{"scan_out"};
  localparam int FUNCTIONAL_IN = 11;
  localparam string FUNCTIONAL_IN_NAME [FUNCTIONAL_IN] = '{"trk_n_in", "trk_e_in", "trk_s_in", "trk_w_in",
    "seq_ptr", "seq_run", "cfg_we", "cfg_side", "cfg_track", "cfg_pair", "cfg_wdata"};
  localparam int FUNCTIONAL_IN_WIDTH [FUNCTIONAL_IN] = '{64, 64, 64, 64, 4, 0, 0, 2, 3, 3, 16};
  localparam int FUNCTIONAL_OUT = 4;
  localparam string FUNCTIONAL_OUT_NAME [FUNCTIONAL_OUT] = '{"trk_n_out", "trk_e_out", "trk_s_out", "trk_w_out"};
  localparam int FUNCTIONAL_OUT_WIDTH [FUNCTIONAL_OUT] = '{64, 64, 64, 64};

  logic [DRIVEN-1:0] drive = '0;
  wire  [SENSED-1:0] sense;
  logic [63:0]       trk_n_in, trk_e_in, trk_s_in, trk_w_in;
  wire  [63:0]       trk_n_out, trk_e_out, trk_s_out, trk_w_out;
  logic [3:0]        seq_ptr;
  logic              seq_run, cfg_we;
  logic [1:0]        cfg_side;
  logic [2:0]        cfg_track, cfg_pair;
  logic [15:0]       cfg_wdata;

  tile dut (
    .fab_clk  (drive[0]),
    .rst_n    (drive[1]),
    .scan_en  (drive[2]),
    .scan_in  (drive[3]),
    .scan_out (sense[0]),
    .trk_n_in (trk_n_in),
    .trk_e_in (trk_e_in),
    .trk_s_in (trk_s_in),
    .trk_w_in (trk_w_in),
    .trk_n_out(trk_n_out),
    .trk_e_out(trk_e_out),
    .trk_s_out(trk_s_out),
    .trk_w_out(trk_w_out),
    .seq_ptr  (seq_ptr),
    .seq_run  (seq_run),
    .cfg_we   (cfg_we),
    .cfg_side (cfg_side),
    .cfg_track(cfg_track),
    .cfg_pair (cfg_pair),
    .cfg_wdata(cfg_wdata)
  );

  task automatic shake_inputs();
    trk_n_in = {$urandom, $urandom};
    trk_e_in = {$urandom, $urandom};
    trk_s_in = {$urandom, $urandom};
    trk_w_in = {$urandom, $urandom};
    {seq_ptr, seq_run, cfg_we, cfg_side, cfg_track, cfg_pair, cfg_wdata} = $urandom;
  endtask
`else
  localparam int DRIVEN = 16;
  localparam string DRIVEN_NAME [DRIVEN] = '{"fab_clk", "apb_clk", "fab_rst_n", "apb_rst_n", "scan_en", "test_mode",
    "scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]",
    "scan_in[8]", "scan_in[9]"};
  localparam int SENSED = 10;
  localparam string SENSED_NAME [SENSED] = '{"scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]",
    "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]", "scan_out[8]", "scan_out[9]"};
  localparam int FUNCTIONAL_IN = 13;
  localparam string FUNCTIONAL_IN_NAME [FUNCTIONAL_IN] = '{"trk_n_in", "trk_s_in", "trk_e_in", "trk_w_in",
    "cfg_valid", "cfg_data", "cfg_sync", "apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata",
    "pwr_fab_ack"};
  localparam int FUNCTIONAL_IN_WIDTH [FUNCTIONAL_IN] = '{256, 256, 128, 128, 0, 32, 0, 0, 0, 0, 12, 32, 0};
  localparam int FUNCTIONAL_OUT = 10;
  localparam string FUNCTIONAL_OUT_NAME [FUNCTIONAL_OUT] = '{"trk_n_out", "trk_s_out", "trk_e_out", "trk_w_out",
    "cfg_ready", "cfg_reload", "apb_prdata", "apb_pready", "apb_pslverr", "pwr_fab_req"};
  localparam int FUNCTIONAL_OUT_WIDTH [FUNCTIONAL_OUT] = '{256, 256, 128, 128, 0, 0, 32, 0, 0, 0};

  logic [DRIVEN-1:0] drive = '0;
  wire  [SENSED-1:0] sense;
  logic [255:0]      trk_n_in, trk_s_in;
  logic [127:0]      trk_e_in, trk_w_in;
  wire  [255:0]      trk_n_out, trk_s_out;
  wire  [127:0]      trk_e_out, trk_w_out;
  logic              cfg_valid, cfg_sync, apb_psel, apb_penable, apb_pwrite, pwr_fab_ack;
  logic [31:0]       cfg_data, apb_pwdata;
  logic [11:0]       apb_paddr;
  wire  [31:0]       apb_prdata;
  wire               cfg_ready, cfg_reload, apb_pready, apb_pslverr, pwr_fab_req;

  cluster dut (
    .fab_clk    (drive[0]),
    .apb_clk    (drive[1]),
    .fab_rst_n  (drive[2]),
    .apb_rst_n  (drive[3]),
    .scan_en    (drive[4]),
    .test_mode  (drive[5]),
    .scan_in    (drive[15:6]),
    .scan_out   (sense),
    .trk_n_in   (trk_n_in),
    .trk_n_out  (trk_n_out),
    .trk_s_in   (trk_s_in),
    .trk_s_out  (trk_s_out),
    .trk_e_in   (trk_e_in),
    .trk_e_out  (trk_e_out),
    .trk_w_in   (trk_w_in),
    .trk_w_out  (trk_w_out),
    .cfg_valid  (cfg_valid),
    .cfg_data   (cfg_data),
    .cfg_ready  (cfg_ready),
    .cfg_sync   (cfg_sync),
    .cfg_reload (cfg_reload),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .pwr_fab_req(pwr_fab_req),
    .pwr_fab_ack(pwr_fab_ack)
  );

  task automatic shake_inputs();
    trk_n_in = {8{$urandom}};
    trk_s_in = {8{$urandom}};
    trk_e_in = {4{$urandom}};
    trk_w_in = {4{$urandom}};
    trk_n_in = trk_n_in ^ {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    trk_s_in = trk_s_in ^ {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    trk_e_in = trk_e_in ^ {$urandom, $urandom, $urandom, $urandom};
    trk_w_in = trk_w_in ^ {$urandom, $urandom, $urandom, $urandom};
    cfg_data = $urandom;
    apb_pwdata = $urandom;
    {cfg_valid, cfg_sync, apb_psel, apb_penable, apb_pwrite, pwr_fab_ack, apb_paddr} = $urandom;
  endtask
`endif

  // non-scan flip-flops and the values that the model gives them after setup
  `include "stil_nonscan.svh"

`ifdef STIL_FLOPS
  // every chain flip-flop's QN
  `include "stil_flops.svh"
`endif
`ifdef STIL_FORCE
  // the force that loads a pattern, and the injected faults
  `include "stil_force.svh"
`endif

  int failures = 0;
  int reported = 0;
  int report_limit = 20;

  task automatic fail(string message);
    failures++;
    $display("FAIL %s", message);
  endtask

  // a mismatch of a strobe counts always and is printed while under the limit
  task automatic mismatch(string message);
    failures++;
    reported++;
    if (reported <= report_limit)
      $display("FAIL %s", message);
  endtask

  // tokens of a line
  string tok [$];
  byte   tok_kind [$];

  function automatic bit is_punct(byte c);
    return c == "{" || c == "}" || c == ";" || c == "=" || c == ":";
  endfunction

  function automatic bit is_space(byte c);
    return c == " " || c == 8'd9 || c == 8'd10 || c == 8'd13;
  endfunction

  // kinds: w word, s "string", e 'expression', p one of { } ; = :
  function automatic void tokenize(string line);
    int i;
    int start;
    int n;
    byte c;
    tok.delete();
    tok_kind.delete();
    n = line.len();
    i = 0;
    while (i < n) begin
      c = line.getc(i);
      if (is_space(c)) begin
        i++;
      end else if (c == "/" && i + 1 < n && line.getc(i + 1) == "/") begin
        i = n;
      end else if (c == "\"" || c == "'") begin
        start = i + 1;
        i++;
        while (i < n && line.getc(i) != c)
          i++;
        tok.push_back(line.substr(start, i - 1));
        tok_kind.push_back(c == "\"" ? "s" : "e");
        i++;
      end else if (is_punct(c)) begin
        tok.push_back(line.substr(i, i));
        tok_kind.push_back("p");
        i++;
      end else begin
        start = i;
        while (i < n && !is_space(line.getc(i)) && !is_punct(line.getc(i)) && line.getc(i) != "\"")
          i++;
        tok.push_back(line.substr(start, i - 1));
        tok_kind.push_back("w");
      end
    end
  endfunction

  function automatic int braces(string line);
    int depth;
    bit quoted;
    byte c;
    depth = 0;
    quoted = 0;
    for (int i = 0; i < line.len(); i++) begin
      c = line.getc(i);
      if (c == "\"")
        quoted = !quoted;
      else if (!quoted && c == "/" && i + 1 < line.len() && line.getc(i + 1) == "/")
        break;
      else if (!quoted && c == "{")
        depth++;
      else if (!quoted && c == "}")
        depth--;
    end
    return depth;
  endfunction

  function automatic bit blank(string line);
    tokenize(line);
    return tok.size() == 0;
  endfunction

  // signals, groups, waveforms
  string sig_name [$];
  bit    sig_out [$];
  int    sig_index [string];
  int    sig_drive [$];     // index into drive, or -1
  int    sig_sense [$];     // index into sense, or -1
  byte   wfc [$];
  int    group_first [string];
  int    group_count [string];
  int    member [$];

  int    wave_first [int];
  int    wave_count [int];
  int    event_ps [$];
  byte   event_kind [$];
  int    table_of [string];
  int    table_period [$];
  int    wave_table = 0;
  int    shift_table = 0;

  // scan chains, by the index of their scan_out signal
  int    chain_of_out [int];
  int    chain_length [$];
  int    chain_first_cell [$];
  string cell_name [$];
  int    chain_count = 0;

  bit    parse_error = 0;

  task automatic parse_fail(int number, string message);
    parse_error = 1;
    fail($sformatf("STIL line %0d: %s", number, message));
  endtask

  // a waveform of one table, signal and character
  function automatic int wave_key(int number, int s, byte c);
    return (number << 24) + s * 256 + c;
  endfunction

  function automatic int signal(string name);
    return sig_index.exists(name) ? sig_index[name] : -1;
  endfunction

  // members of a group or the signal itself
  function automatic void members(string name, ref int result [$]);
    result.delete();
    if (group_first.exists(name)) begin
      for (int i = 0; i < group_count[name]; i++)
        result.push_back(member[group_first[name] + i]);
    end else if (sig_index.exists(name)) begin
      result.push_back(sig_index[name]);
    end
  endfunction

  function automatic int time_ps(string text);
    int n;
    n = text.len();
    if (n > 2 && text.substr(n - 2, n - 1) == "ns")
      return text.substr(0, n - 3).atoi() * 1000;
    if (n > 2 && text.substr(n - 2, n - 1) == "ps")
      return text.substr(0, n - 3).atoi();
    return -1;
  endfunction

  // "NAME" { WFCS { 'T' E; 'T' E1/E2; } }
  task automatic parse_waveform(int number);
    int targets [$];
    string wfcs;
    int i;
    int times [$];
    string kinds [$];
    if (tok.size() < 6 || tok_kind[0] != "s" || tok[1] != "{" || tok_kind[2] != "w" || tok[3] != "{") begin
      parse_fail(number, "waveform not understood");
      return;
    end
    members(tok[0], targets);
    if (targets.size() == 0) begin
      parse_fail(number, $sformatf("waveform of an unknown signal %s", tok[0]));
      return;
    end
    wfcs = tok[2];
    i = 4;
    while (i + 2 < tok.size() && tok_kind[i] == "e") begin
      times.push_back(time_ps(tok[i]));
      kinds.push_back(tok[i + 1]);
      if (times[$] < 0 || tok[i + 2] != ";") begin
        parse_fail(number, "event not understood");
        return;
      end
      i += 3;
    end
    if (i + 1 >= tok.size() || tok[i] != "}" || tok[i + 1] != "}") begin
      parse_fail(number, "waveform not closed on its line");
      return;
    end
    for (int w = 0; w < wfcs.len(); w++) begin
      foreach (targets[t]) begin
        int key;
        key = wave_key(table_period.size() - 1, targets[t], wfcs.getc(w));
        wave_first[key] = event_ps.size();
        wave_count[key] = times.size();
        foreach (times[e]) begin
          string kind;
          kind = kinds[e];
          // D/U/N: one event letter a waveform character
          if (kind.len() == 1)
            event_kind.push_back(kind.getc(0));
          else if (kind.len() == 2 * wfcs.len() - 1)
            event_kind.push_back(kind.getc(2 * w));
          else begin
            parse_fail(number, $sformatf("events %s do not match characters %s", kind, wfcs));
            return;
          end
          event_ps.push_back(times[e]);
        end
      end
    end
  endtask

  // header blocks
  int    file;
  int    line_number = 0;
  string body_line [$];
  int    body_first [string];
  int    body_count [string];

  function automatic bit next_line(output string line);
    int r;
    line = "";
    if ($feof(file))
      return 0;
    r = $fgets(line, file);
    if (r == 0)
      return 0;
    line_number++;
    return 1;
  endfunction

  task automatic read_header(output bit reached_pattern);
    string line;
    string block;
    int depth;
    int chain;
    bit in_cells;
    string body;
    bit stil_seen;
    reached_pattern = 0;
    stil_seen = 0;
    block = "";
    depth = 0;
    chain = -1;
    in_cells = 0;
    body = "";
    while (!parse_error && next_line(line)) begin
      tokenize(line);
      if (tok.size() == 0)
        continue;
      if (depth == 0) begin
        if (tok[0] == "STIL") begin
          if (tok.size() != 3 || tok[1] != "1.0")
            parse_fail(line_number, "not STIL 1.0");
          stil_seen = 1;
          continue;
        end
        if (!stil_seen)
          parse_fail(line_number, "the file does not open with STIL 1.0");
        block = tok[0];
        if (block == "Pattern") begin
          reached_pattern = 1;
          return;
        end
        depth = braces(line);
        if (depth != 1)
          parse_fail(line_number, $sformatf("block %s does not open on its line", block));
        continue;
      end

      // a block's own lines
      if (block == "Signals" && depth == 1 && tok[0] != "}") begin
        if (tok_kind[0] != "s" || (tok[1] != "In" && tok[1] != "Out") || sig_index.exists(tok[0]))
          parse_fail(line_number, "signal not understood or named twice");
        else begin
          sig_index[tok[0]] = sig_name.size();
          sig_name.push_back(tok[0]);
          sig_out.push_back(tok[1] == "Out");
          wfc.push_back("?");
        end
      end else if (block == "SignalGroups" && depth == 1 && tok[0] != "}") begin
        if (tok.size() < 4 || tok_kind[0] != "s" || tok[1] != "=" || tok_kind[2] != "e")
          parse_fail(line_number, "signal group not understood");
        else
          parse_group(tok[0], tok[2]);
      end else if (block == "Timing") begin
        if (tok[0] == "WaveformTable") begin
          if (table_of.exists(tok[1]))
            parse_fail(line_number, $sformatf("WaveformTable %s defined twice", tok[1]));
          table_of[tok[1]] = table_period.size();
          table_period.push_back(0);
        end else if (tok[0] == "Period" && table_period.size() > 0)
          table_period[$] = time_ps(tok[1]);
        else if (tok_kind[0] == "s" && depth == 3 && table_period.size() > 0)
          parse_waveform(line_number);
        else if (tok[0] != "Waveforms" && tok[0] != "}")
          parse_fail(line_number, "timing statement not understood");
      end else if (block == "ScanStructures") begin
        if (tok[0] == "ScanChain") begin
          chain = chain_count++;
          chain_length.push_back(-1);
          chain_first_cell.push_back(cell_name.size());
        end else if (tok[0] == "ScanLength" && chain >= 0) begin
          chain_length[chain] = tok[1].atoi();
        end else if (tok[0] == "ScanOut" && chain >= 0) begin
          if (signal(tok[1]) < 0)
            parse_fail(line_number, $sformatf("scan output %s is not a signal", tok[1]));
          else
            chain_of_out[signal(tok[1])] = chain;
        end else if (tok[0] == "ScanCells") begin
          in_cells = 1;
        end else if (in_cells && tok[0] == ";") begin
          in_cells = 0;
          if (cell_name.size() - chain_first_cell[chain] != chain_length[chain])
            parse_fail(line_number, $sformatf("chain %0d lists %0d cells for a length of %0d", chain,
                                              cell_name.size() - chain_first_cell[chain], chain_length[chain]));
        end else if (in_cells) begin
          if (tok[tok.size() - 1] != "!")
            cell_name.push_back(tok[tok.size() - 1]);
        end
      end else if ((block == "Procedures" || block == "MacroDefs") && depth == 1 && tok_kind[0] == "s") begin
        body = tok[0];
        body_first[body] = body_line.size();
        body_count[body] = 0;
      end else if ((block == "Procedures" || block == "MacroDefs") && depth >= 2) begin
        if (!(depth == 2 && tok[0] == "}")) begin
          body_line.push_back(line);
          body_count[body]++;
        end
      end
      depth += braces(line);
    end
  endtask

  // '"a" + "b" + "c"'
  task automatic parse_group(string name, string text);
    int i;
    int start;
    group_first[name] = member.size();
    group_count[name] = 0;
    i = 0;
    while (i < text.len()) begin
      if (text.getc(i) == "\"") begin
        start = i + 1;
        i++;
        while (i < text.len() && text.getc(i) != "\"")
          i++;
        if (signal(text.substr(start, i - 1)) < 0) begin
          parse_fail(line_number, $sformatf("group %s names an unknown signal %s", name, text.substr(start, i - 1)));
          return;
        end
        member.push_back(signal(text.substr(start, i - 1)));
        group_count[name]++;
      end
      i++;
    end
  endtask

  // every port of the design is a signal of the right direction, and nothing else is
  task automatic check_signals();
    string expected [$];
    bit    expected_out [$];
    for (int i = 0; i < DRIVEN; i++) begin
      expected.push_back(DRIVEN_NAME[i]);
      expected_out.push_back(0);
    end
    for (int i = 0; i < SENSED; i++) begin
      expected.push_back(SENSED_NAME[i]);
      expected_out.push_back(1);
    end
    for (int i = 0; i < FUNCTIONAL_IN; i++)
      for (int b = FUNCTIONAL_IN_WIDTH[i] - 1; b >= -1; b--)
        if ((FUNCTIONAL_IN_WIDTH[i] == 0) == (b == -1)) begin
          expected.push_back(b < 0 ? FUNCTIONAL_IN_NAME[i] : $sformatf("%s[%0d]", FUNCTIONAL_IN_NAME[i], b));
          expected_out.push_back(0);
        end
    for (int i = 0; i < FUNCTIONAL_OUT; i++)
      for (int b = FUNCTIONAL_OUT_WIDTH[i] - 1; b >= -1; b--)
        if ((FUNCTIONAL_OUT_WIDTH[i] == 0) == (b == -1)) begin
          expected.push_back(b < 0 ? FUNCTIONAL_OUT_NAME[i] : $sformatf("%s[%0d]", FUNCTIONAL_OUT_NAME[i], b));
          expected_out.push_back(1);
        end
    foreach (expected[i]) begin
      if (signal(expected[i]) < 0)
        fail($sformatf("port %s is not a signal of the STIL", expected[i]));
      else if (sig_out[signal(expected[i])] != expected_out[i])
        fail($sformatf("signal %s has the wrong direction", expected[i]));
    end
    if (sig_name.size() != expected.size())
      fail($sformatf("the STIL has %0d signals, the design %0d ports", sig_name.size(), expected.size()));
    foreach (sig_name[s]) begin
      sig_drive.push_back(-1);
      sig_sense.push_back(-1);
    end
    for (int i = 0; i < DRIVEN; i++)
      if (signal(DRIVEN_NAME[i]) >= 0)
        sig_drive[signal(DRIVEN_NAME[i])] = i;
    for (int i = 0; i < SENSED; i++)
      if (signal(SENSED_NAME[i]) >= 0)
        sig_sense[signal(SENSED_NAME[i])] = i;
    if (!table_of.exists("shift"))
      fail("the STIL has no WaveformTable \"shift\"");
    else
      shift_table = table_of["shift"];
    foreach (table_of[name])
      if (table_period[table_of[name]] <= 0)
        fail($sformatf("WaveformTable %s has no period", name));
    if (chain_count != SENSED)
      fail($sformatf("the STIL has %0d scan chains for %0d scan outputs", chain_count, SENSED));
    if (!body_first.exists("load_unload") || !body_first.exists("test_setup"))
      fail("the STIL has no load_unload procedure or no test_setup macro");
  endtask

  // vectors
  string param_text [int];
  int    param_position [int];
  bit    functional_warned = 0;
  bit    waveform_warned = 0;

  // where a strobe is, for the report
  string unload_of = "";
  int    shift_cycle = -1;
  string vector_label = "";
  longint vectors = 0;
  longint strobes = 0;
  longint masked = 0;

  // +pair_ps=N: every capture procedure must pulse one clock twice, N ps apart
  int    pair_ps = 0;
  int    pairs = 0;
  bit    in_capture = 0;
  int    rise_clock [$];
  longint rise_ps [$];

  function automatic void note_rise(int index);
    if (DRIVEN_NAME[index] == "fab_clk" || DRIVEN_NAME[index] == "apb_clk") begin
      rise_clock.push_back(index);
      rise_ps.push_back(longint'($realtime * 1000.0));
    end
  endfunction

  task automatic check_pair(string label);
    if (rise_clock.size() == 2 && rise_clock[0] == rise_clock[1] && rise_ps[1] - rise_ps[0] == pair_ps)
      pairs++;
    else if (rise_clock.size() == 2)
      fail($sformatf("%s: rising edges of %s and %s %0d ps apart, not one clock %0d ps apart", label,
                     DRIVEN_NAME[rise_clock[0]], DRIVEN_NAME[rise_clock[1]], rise_ps[1] - rise_ps[0], pair_ps));
    else
      fail($sformatf("%s: %0d rising clock edges, not a pair", label, rise_clock.size()));
  endtask

  // assignments of a V or C statement from token first on: "NAME" = CHARS; ...
  task automatic assign_statement(int first, int number, output bit ok);
    int targets [$];
    string value;
    int i;
    byte c;
    ok = 0;
    i = first;
    while (i < tok.size() && tok[i] != "}") begin
      if (i + 3 >= tok.size() || tok[i + 1] != "=" || tok[i + 3] != ";") begin
        parse_fail(number, "assignment not understood");
        return;
      end
      members(tok[i], targets);
      value = tok[i + 2];
      if (targets.size() == 0 || targets.size() != value.len()) begin
        parse_fail(number, $sformatf("%s takes %0d characters, given %s", tok[i], targets.size(), value));
        return;
      end
      foreach (targets[t]) begin
        int s;
        s = targets[t];
        c = value.getc(t);
        if (c == "#") begin
          if (!param_text.exists(s) || param_position[s] >= param_text[s].len()) begin
            parse_fail(number, $sformatf("no data left for %s", sig_name[s]));
            return;
          end
          c = param_text[s].getc(param_position[s]);
          param_position[s]++;
        end
        if (sig_drive[s] < 0 && sig_sense[s] < 0 && c != (sig_out[s] ? "X" : "N") && !functional_warned) begin
          functional_warned = 1;
          fail($sformatf("functional %s %s is given %c, which this bench does not apply",
                         sig_out[s] ? "output" : "input", sig_name[s], c));
        end
        wfc[s] = c;
      end
      i += 4;
    end
    ok = 1;
  endtask

  // one vector of the waveform table
  task automatic cycle();
    int times [$];
    byte kinds [$];
    int sigs [$];
    int now;
    int key;
    logic seen;
    for (int s = 0; s < sig_name.size(); s++) begin
      if (sig_drive[s] < 0 && sig_sense[s] < 0)
        continue;
      key = wave_key(wave_table, s, wfc[s]);
      if (!wave_first.exists(key)) begin
        if (!waveform_warned)
          fail($sformatf("no waveform for character %c of %s", wfc[s], sig_name[s]));
        waveform_warned = 1;
        continue;
      end
      for (int e = 0; e < wave_count[key]; e++) begin
        int at;
        at = 0;
        // in time order, earlier statements first
        while (at < times.size() && times[at] <= event_ps[wave_first[key] + e])
          at++;
        times.insert(at, event_ps[wave_first[key] + e]);
        kinds.insert(at, event_kind[wave_first[key] + e]);
        sigs.insert(at, s);
      end
    end
    vectors++;
    if (shift_cycle >= 0 && unload_of != "")
      foreach (chain_of_out[s])
        if (wfc[s] == "X" && shift_cycle < chain_length[chain_of_out[s]])
          masked++;
    // functional inputs stay put through the vectors of the pulse pair
    if (wave_table == shift_table)
      shake_inputs();
    now = 0;
    foreach (times[e]) begin
      if (times[e] > now) begin
        #((times[e] - now) * 1ps);
        now = times[e];
      end
      case (kinds[e])
        "D": drive[sig_drive[sigs[e]]] = 1'b0;
        "U": begin
          drive[sig_drive[sigs[e]]] = 1'b1;
          if (in_capture)
            note_rise(sig_drive[sigs[e]]);
        end
        "N": drive[sig_drive[sigs[e]]] = 1'bx;
        "Z": drive[sig_drive[sigs[e]]] = 1'bz;
        "L", "H": begin
          strobes++;
          seen = sense[sig_sense[sigs[e]]];
          if (seen !== (kinds[e] == "H" ? 1'b1 : 1'b0))
            report_strobe(sigs[e], kinds[e], seen);
        end
        "X", "P": ;
        default: fail($sformatf("event %c is not applied by this bench", kinds[e]));
      endcase
    end
    if (table_period[wave_table] > now)
      #((table_period[wave_table] - now) * 1ps);
  endtask

  task automatic report_strobe(int s, byte expected, logic seen);
    int chain;
    int place;
    if (shift_cycle >= 0 && chain_of_out.exists(s)) begin
      chain = chain_of_out[s];
      place = chain_length[chain] - 1 - shift_cycle;
      if (place >= 0)
        mismatch($sformatf("%s chain %0d bit %0d (%s): expected %c, %s is %b at %0t", unload_of, chain, place,
                           cell_name[chain_first_cell[chain] + place], expected, sig_name[s], seen, $time));
      else
        mismatch($sformatf("%s chain %0d shift %0d past its %0d cells: expected %c, %s is %b", unload_of, chain,
                           shift_cycle, chain_length[chain], expected, sig_name[s], seen));
    end else begin
      mismatch($sformatf("vector \"%s\": expected %c, %s is %b at %0t", vector_label, expected, sig_name[s], seen,
                         $time));
    end
  endtask

  // statements
  string last_load = "";
  int    loads = 0;
  int    captures = 0;
  bit    setup_done = 0;

  // a label "NAME": ahead of the statement is taken off the tokens
  function automatic string take_label();
    string label;
    label = "";
    if (tok.size() > 1 && tok_kind[0] == "s" && tok[1] == ":") begin
      label = tok[0];
      tok.delete(0);
      tok.delete(0);
      tok_kind.delete(0);
      tok_kind.delete(0);
    end
    return label;
  endfunction

  // V, C and W statements
  task automatic run_simple(ref string lines [$], input int first, input int count, input int number);
    bit ok;
    string label;
    for (int i = first; i < first + count && !parse_error; i++) begin
      tokenize(lines[i]);
      label = take_label();
      if (label != "")
        vector_label = label;
      if (tok.size() == 0)
        continue;
      if (tok[0] == "V" || tok[0] == "C") begin
        if (tok.size() < 3 || tok[1] != "{" || tok[tok.size() - 1] != "}") begin
          parse_fail(number, "V or C statement not on one line");
          return;
        end
        assign_statement(2, number, ok);
        if (ok && tok[0] == "V")
          cycle();
      end else if (tok[0] == "W") begin
        if (tok.size() < 2 || !table_of.exists(tok[1]))
          parse_fail(number, "WaveformTable not defined");
        else
          wave_table = table_of[tok[1]];
      end else begin
        parse_fail(number, $sformatf("statement %s is not run by this bench", tok[0]));
      end
    end
  endtask

  // a body: Loop and Shift repeat the lines up to their closing line
  task automatic run_lines(ref string lines [$], input int first, input int count, input int number);
    int i;
    int repeats;
    int inner_first;
    int inner_count;
    bit shift;
    string label;
    i = first;
    while (i < first + count && !parse_error) begin
      tokenize(lines[i]);
      label = take_label();
      if (tok.size() == 0 || (tok[0] != "Loop" && tok[0] != "Shift")) begin
        run_simple(lines, i, 1, number);
        i++;
        continue;
      end
      if (label != "")
        vector_label = label;
      shift = tok[0] == "Shift";
      repeats = shift ? 0 : tok[1].atoi();
      inner_first = i + 1;
      inner_count = 0;
      while (inner_first + inner_count < first + count && !blank_close(lines[inner_first + inner_count]))
        inner_count++;
      if (inner_first + inner_count >= first + count) begin
        parse_fail(number, "Loop or Shift without its closing line");
        return;
      end
      // a Shift runs until its data is used up
      if (shift)
        foreach (param_text[s])
          if (param_text[s].len() > repeats)
            repeats = param_text[s].len();
      for (int r = 0; r < repeats && !parse_error; r++) begin
        if (shift)
          shift_cycle = r;
        run_simple(lines, inner_first, inner_count, number);
      end
      shift_cycle = -1;
      i = inner_first + inner_count + 1;
    end
  endtask

  function automatic bit blank_close(string line);
    tokenize(line);
    return tok.size() == 1 && tok[0] == "}";
  endfunction

  task automatic call(string name, string label, int number);
    if (!body_first.exists(name)) begin
      parse_fail(number, $sformatf("no procedure or macro %s", name));
      return;
    end
    if (name == "load_unload")
      unload_of = last_load;
    vector_label = label;
    in_capture = name.len() > 8 && name.substr(0, 7) == "capture_";
    rise_clock.delete();
    rise_ps.delete();
    run_lines(body_line, body_first[name], body_count[name], number);
    in_capture = 0;
    if (pair_ps > 0 && name.len() > 8 && name.substr(0, 7) == "capture_")
      check_pair(label);
    if (name == "load_unload") begin
      last_load = label;
      loads++;
`ifdef STIL_FLOPS
      record_flops("load");
`endif
    end else if (name.len() > 8 && name.substr(0, 7) == "capture_") begin
      captures++;
`ifdef STIL_FLOPS
      record_flops("capture");
`endif
    end
  endtask

  // the Pattern block, one statement at a time
  task automatic run_pattern(bit setup_only);
    string line;
    string label;
    string lines [$];
    string name;
    string keyword;
    int number;
    int targets [$];
    while (!parse_error && next_line(line)) begin
      tokenize(line);
      number = line_number;
      if (tok.size() == 0)
        continue;
      if (tok.size() == 1 && tok[0] == "}")
        return;
      label = take_label();
      keyword = tok[0];
      if (keyword == "Macro" || keyword == "Call") begin
        name = tok[1];
        param_text.delete();
        param_position.delete();
        if (tok.size() > 2 && tok[2] == "{") begin
          // one chain's data a line, up to the closing line
          while (next_line(line) && !blank_close(line)) begin
            tokenize(line);
            if (tok.size() != 4 || tok[1] != "=" || tok[3] != ";") begin
              parse_fail(line_number, "data line not understood");
              return;
            end
            members(tok[0], targets);
            if (targets.size() != 1) begin
              parse_fail(line_number, $sformatf("data for %s, which is not one signal", tok[0]));
              return;
            end
            param_text[targets[0]] = tok[2];
            param_position[targets[0]] = 0;
          end
        end
        call(name, label, number);
        if (keyword == "Macro" && name == "test_setup") begin
          check_nonscan();
          setup_done = 1;
          if (setup_only)
            return;
        end
      end else if (keyword == "Loop") begin
        lines.delete();
        lines.push_back(line);
        while (next_line(line) && !blank_close(line))
          lines.push_back(line);
        lines.push_back(line);
        vector_label = label;
        run_lines(lines, 0, lines.size(), number);
      end else begin
        lines.delete();
        lines.push_back(line);
        run_lines(lines, 0, 1, number);
      end
    end
    parse_fail(line_number, "the Pattern block is not closed");
  endtask

  task automatic check_nonscan();
    int wrong;
    int checked;
    logic [NONSCAN_SIZE-1:0] nonscan;
    nonscan = nonscan_q();
    wrong = 0;
    checked = 0;
    for (int i = 0; i < NONSCAN; i++) begin
      if (!NONSCAN_CHECKED[i])
        continue;
      checked++;
      if (nonscan[i] !== NONSCAN_VALUE[i]) begin
        wrong++;
        fail($sformatf("after test_setup %s is %b, the model assumes %b", NONSCAN_NAME[i], nonscan[i],
                       NONSCAN_VALUE[i]));
      end
    end
    if (checked == 0)
      $display("NOTE after test_setup no non-scan flip-flop is checked, %0d listed", NONSCAN);
    else if (wrong == 0)
      $display("PASS after test_setup %0d non-scan flip-flops hold the model's values (%0d of them unknown there)",
               checked, NONSCAN - checked);
  endtask

`ifdef STIL_FLOPS
  // QN of every chain flip-flop after each load and capture, for the smoke test's own responses
  int record = 0;

  task automatic open_record();
    string path;
    if ($value$plusargs("record=%s", path)) begin
      record = $fopen(path, "w");
      if (record == 0)
        fail($sformatf("%s cannot be written", path));
    end
  endtask

  task automatic record_flops(string kind);
    if (record != 0)
      $fwrite(record, "%s %0d %b\n", kind, kind == "load" ? loads - 1 : captures - 1, flop_qn());
  endtask

`endif
`ifdef STIL_FORCE
  function automatic int driven(string name);
    for (int i = 0; i < DRIVEN; i++)
      if (DRIVEN_NAME[i] == name)
        return i;
    return -1;
  endfunction

  // Loads a pattern by force with the clocks low and scan_en 0 and pulses the capture clock. Half a
  // nanosecond after the edge the flip-flops whose clock pin rose show their own state again; the
  // others were not clocked and keep the load, as a loaded flip-flop would hold it. Every
  // flip-flop is read 3 ns later. A fault on a QN pin is forced on the same net as the load and
  // overrides it while it is on.
  task automatic forced_capture(int clock, int fault, bit [FLOPS-1:0] load, output logic [FLOPS-1:0] seen);
    logic [FLOPS-1:0] clocked;
    forced_qn = load;
    held = '1;
    shake_inputs();
    if (pair_ps > 0) begin
      forced_pair(clock, fault, seen);
      return;
    end
    if (fault >= 0)
      fault_on(fault);
    #8;
    drive[clock] = 1'b1;
    #0.5;
    clocked = flop_clock();
    for (int i = 0; i < FLOPS; i++)
      held[i] = clocked[i] !== 1'b1;
    #1.5;
    drive[clock] = 1'b0;
    #3;
    seen = flop_qn();
    if (fault >= 0)
      fault_off(fault);
    held = '1;
    #7;
  endtask

  // With +pair_ps the launch edge comes 8 ns after the load and the capture edge pair_ps later, each
  // clock high for half the period as in the STIL. A flip-flop takes its own state from the first
  // edge that reaches its clock pin. A transition fault samples its pin 100 ps before the launch edge
  // and, where that is its old value, holds it through the capture edge. It is released before the
  // flip-flops are read, because the tester's unload comes long after a gross delay has passed, and a
  // fault held on a QN net would otherwise show as that flip-flop's capture.
  task automatic forced_pair(int clock, int fault, output logic [FLOPS-1:0] seen);
    logic [FLOPS-1:0] clocked;
    int high_ps;
    high_ps = pair_ps / 2;
`ifdef STIL_TRANSITION
    #7.9;
    if (fault >= 0)
      fault_on(fault);
    #0.1;
`else
    if (fault >= 0)
      fault_on(fault);
    #8;
`endif
    repeat (2) begin
      drive[clock] = 1'b1;
      #0.1;
      clocked = flop_clock();
      for (int i = 0; i < FLOPS; i++)
        if (clocked[i] === 1'b1)
          held[i] = 1'b0;
      #((high_ps - 100) * 1ps);
      drive[clock] = 1'b0;
      #((pair_ps - high_ps) * 1ps);
    end
`ifdef STIL_TRANSITION
    if (fault >= 0)
      fault_off(fault);
    #1;
    seen = flop_qn();
`else
    #1;
    seen = flop_qn();
    if (fault >= 0)
      fault_off(fault);
`endif
    held = '1;
    #7;
  endtask

  // +inject=FILE: "clock NAME", then "pattern INDEX QN EXPECTED" lines, each followed by the
  // "fault K INDEX FLOP" lines that it must detect; flip-flop 0 is the leftmost character
  task automatic inject();
    string path;
    string line;
    string word;
    string clock_name;
    int handle;
    int clock;
    int pattern;
    int fault;
    int flop;
    int bad;
    int faults;
    int detected;
    int missed;
    bit [FLOPS-1:0] load;
    bit [FLOPS-1:0] value;
    bit [FLOPS-1:0] care;
    logic [FLOPS-1:0] expected;
    logic [FLOPS-1:0] seen;
    bit [FLOPS-1:0] one;
    bit [FLOPS-1:0] zero;
    bit [FLOPS-1:0] differ;
    if (!$value$plusargs("inject=%s", path)) begin
      fail("no +inject file");
      return;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("%s cannot be read", path));
      return;
    end
    clock = -1;
    pattern = -1;
    faults = 0;
    detected = 0;
    missed = 0;
    for (int i = 0; i < DRIVEN; i++)
      if (DRIVEN_NAME[i] == "fab_clk" || DRIVEN_NAME[i] == "apb_clk")
        drive[i] = 1'b0;
    drive[driven("scan_en")] = 1'b0;
    forced_qn = '0;
    held = '1;
    force_flops();
    while (!$feof(handle)) begin
      line = "";
      if ($fgets(line, handle) == 0)
        break;
      if (blank(line))
        continue;
      word = tok[0];
      if (word == "clock" && tok.size() == 2) begin
        clock_name = tok[1];
        clock = driven(clock_name);
        if (clock < 0)
          fail($sformatf("%s is not a clock of this bench", clock_name));
      end else if (word == "pattern" && tok.size() == 4 && clock >= 0) begin
        if ($sscanf(line, "pattern %d %b %b", pattern, load, expected) != 3) begin
          fail($sformatf("line not understood in %s: %s", path, line));
          break;
        end
        for (int i = 0; i < FLOPS; i++) begin
          care[i] = expected[i] === 1'b0 || expected[i] === 1'b1;
          value[i] = expected[i] === 1'b1;
        end
        forced_capture(clock, -1, load, seen);
        one = seen;
        zero = ~seen;
        differ = care & ~((one & value) | (zero & ~value));
        bad = $countones(differ);
        if (bad == 0 && pair_ps > 0)
          $display("PASS pattern %0d loaded by force, two %s pulses %0d ps apart: all %0d expected flip-flops right",
                   pattern, clock_name, pair_ps, $countones(care));
        else if (bad == 0)
          $display("PASS pattern %0d loaded by force, %s pulsed: all %0d expected flip-flops as the responses say",
                   pattern, clock_name, $countones(care));
        else
          for (int i = FLOPS - 1; i >= 0; i--)
            if (differ[i]) begin
              fail($sformatf("pattern %0d loaded by force: %0d of %0d expected flip-flops differ, first flip-flop %0d",
                             pattern, bad, $countones(care), FLOPS - 1 - i));
              break;
            end
      end else if (word == "fault" && tok.size() == 4 && pattern >= 0) begin
        fault = tok[1].atoi();
        flop = tok[3].atoi();
        if (tok[2].atoi() != pattern || fault < 0 || fault >= FAULTS || flop >= FLOPS) begin
          fail($sformatf("fault line out of range in %s: %s", path, line));
          break;
        end
        faults++;
        forced_capture(clock, fault, load, seen);
        one = seen;
        zero = ~seen;
        // a difference is the opposite known value where the response is known
        differ = care & ((one & ~value) | (zero & value));
`ifdef STIL_TRANSITION
        // a transition fault must show at the flip-flop that its list names
        if (flop >= 0 && $countones(differ) > 0 && !differ[FLOPS - 1 - flop]) begin
          missed++;
          fail($sformatf("fault %0d %s, pattern %0d: %0d flip-flops differ, not the expected flip-flop %0d%s", fault,
                         FAULT_NAME[fault], pattern, $countones(differ), flop, fault_launched ? "" :
                         " (its pin did not hold the old value before the launch)"));
        end else
`endif
        if ($countones(differ) > 0) begin
          detected++;
          $display("PASS fault %0d %s, pattern %0d: %0d flip-flops differ%s", fault, FAULT_NAME[fault], pattern,
                   $countones(differ), flop < 0 ? "" : differ[FLOPS - 1 - flop] ? ", the expected one among them" :
                   $sformatf(", not the expected flip-flop %0d", flop));
        end else begin
          missed++;
`ifdef STIL_TRANSITION
          fail($sformatf("fault %0d %s, pattern %0d: no observed flip-flop differs%s", fault, FAULT_NAME[fault],
                         pattern, fault_launched ? "" : " (its pin did not hold the old value before the launch)"));
`else
          fail($sformatf("fault %0d %s, pattern %0d: no observed flip-flop differs", fault, FAULT_NAME[fault],
                         pattern));
`endif
        end
      end else begin
        fail($sformatf("line not understood in %s: %s", path, line.substr(0, line.len() > 80 ? 79 : line.len() - 1)));
        break;
      end
    end
    $fclose(handle);
    $display("NOTE %0d injected faults: %0d detected, %0d missed", faults, detected, missed);
  endtask
`endif

  initial begin
    string path;
    bit reached;
    $timeformat(-9, 0, " ns", 0);
    void'($value$plusargs("report=%d", report_limit));
    void'($value$plusargs("pair_ps=%d", pair_ps));
    if (!$value$plusargs("stil=%s", path)) begin
      $display("FAIL no +stil file");
      $display("END 1 failures");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL %s cannot be read", path);
      $display("END 1 failures");
      $finish;
    end
    read_header(reached);
    if (!reached)
      parse_fail(line_number, "no Pattern block");
    if (!parse_error)
      check_signals();
    if (failures == 0) begin
`ifdef STIL_FLOPS
      open_record();
`endif
`ifdef STIL_FORCE
      run_pattern(1);
      if (setup_done)
        inject();
`else
      run_pattern(0);
`endif
      if (!setup_done)
        fail("test_setup never ran");
      if (reported > report_limit)
        $display("NOTE %0d more mismatches not printed", reported - report_limit);
`ifndef STIL_FORCE
      if (reported == 0 && !parse_error && strobes > 0)
        $display("PASS %0d loads, %0d captures, %0d vectors: %0d strobes of the scan outputs as expected", loads,
                 captures, vectors, strobes);
      else
        $display("NOTE %0d loads, %0d captures, %0d vectors, %0d strobes", loads, captures, vectors, strobes);
      if (pair_ps > 0 && pairs == captures && captures > 0)
        $display("PASS %0d captures, each a pair of rising edges %0d ps apart; %0d unload bits masked", captures,
                 pair_ps, masked);
      else if (pair_ps > 0)
        fail($sformatf("%0d of %0d captures with a pair %0d ps apart", pairs, captures, pair_ps));
`endif
    end
    $fclose(file);
    $display("END %0d failures", failures);
    $finish;
  end

endmodule
