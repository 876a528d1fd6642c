`timescale 1ns / 1fs

module atspeed_tb;

  logic fab_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b1;
  logic fab_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

`ifdef ATSPEED_TILE
  logic              scan_in = 1'b0;
  wire               scan_out;
  logic [63:0]       trk_n_in, trk_e_in, trk_s_in, trk_w_in;
  wire  [63:0]       trk_n_out, trk_e_out, trk_s_out, trk_w_out;
  logic [3:0]        seq_ptr;
  logic              seq_run, cfg_we;
  logic [1:0]        cfg_side;
  logic [2:0]        cfg_track, cfg_pair;
  logic [15:0]       cfg_wdata;

  tile dut (
    .fab_clk  (fab_clk),
    .rst_n    (fab_rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out),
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
  logic [9:0]        scan_in = '0;
  wire  [9:0]        scan_out;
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
    .fab_clk    (fab_clk),
    .apb_clk    (apb_clk),
    .fab_rst_n  (fab_rst_n),
    .apb_rst_n  (apb_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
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
    trk_n_in = {8{$urandom}} ^ {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    trk_s_in = {8{$urandom}} ^ {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    trk_e_in = {4{$urandom}} ^ {$urandom, $urandom, $urandom, $urandom};
    trk_w_in = {4{$urandom}} ^ {$urandom, $urandom, $urandom, $urandom};
    cfg_data = $urandom;
    apb_pwdata = $urandom;
    {cfg_valid, cfg_sync, apb_psel, apb_penable, apb_pwrite, pwr_fab_ack, apb_paddr} = $urandom;
  endtask
`endif

  // non-scan flip-flops, chain flip-flops and the setup vectors, written for the netlist
  `include "stil_nonscan.svh"
  `include "atspeed_flops.svh"
  `include "atspeed_setup.svh"

  int failures = 0;

  task automatic fail(string message);
    failures++;
    $display("FAIL %s", message);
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
        fail($sformatf("after setup %s is %b, the model assumes %b", NONSCAN_NAME[i], nonscan[i], NONSCAN_VALUE[i]));
      end
    end
    if (checked == 0)
      $display("NOTE after setup no non-scan flip-flop is checked, %0d listed", NONSCAN);
    else if (wrong == 0)
      $display("PASS after setup %0d non-scan flip-flops hold the model's values (%0d of them unknown there)",
               checked, NONSCAN - checked);
  endtask

  // Edge and data times at every chain flip-flop (D) and clock gate (ENA), elements 0 to
  // ELEMENTS-1 with the flip-flops first, while a pulse pair runs. Phase 1 starts at the launch edge
  // of the clock port and phase 2 at the capture edge, so that an element whose clock is gated off
  // at the launch still has its capture edge told apart. Each element keeps its data value at the
  // launch edge of the port and at its own capture edge, so that a glitch is told from a transition.
  int   phase = 0;
  real  launch_time = 0.0;
  real  launch_at [ELEMENTS];
  real  capture_at [ELEMENTS];
  real  arrival [ELEMENTS];
  logic data_at_capture [ELEMENTS];
  logic [ELEMENTS-1:0] data_at_launch;

  task automatic clear_times();
    for (int k = 0; k < ELEMENTS; k++) begin
      launch_at[k] = 0.0;
      capture_at[k] = 0.0;
      arrival[k] = 0.0;
      data_at_capture[k] = 1'bx;
    end
  endtask

  function automatic void clock_edge(int k, logic data);
    if (phase == 1) begin
      launch_at[k] = $realtime;
    end else if (phase == 2 && capture_at[k] == 0.0) begin
      capture_at[k] = $realtime;
      data_at_capture[k] = data;
    end
  endfunction

  // only the changes before an element's own capture edge count
  function automatic void data_change(int k);
    if (phase != 0 && capture_at[k] == 0.0)
      arrival[k] = $realtime;
  endfunction

  `include "atspeed_monitors.svh"

  // One pattern: the load goes in by force on every flip-flop's SI with scan_en high and one edge
  // of both clocks, as a shift edge would bring it. scan_en then falls and settles for a shift
  // period, the clock pulses twice at the given spacing, and every flip-flop is read after the
  // capture. The next pattern's load raises scan_en again more than one shift period later.
  task automatic pattern(int index, int clock, real spacing, bit [FLOPS-1:0] load,
                         output logic [FLOPS-1:0] loaded, output logic [FLOPS-1:0] seen);
    // the functional inputs depend on the pattern alone, so that a rerun sees the same ones
    void'($urandom(index + 1));
    shake_inputs();
    scan_en = 1'b1;
    forced_qn = load;
    loading = 1'b1;
    #8;
    fab_clk = 1'b1;
    apb_clk = 1'b1;
    #2;
    fab_clk = 1'b0;
    apb_clk = 1'b0;
    loading = 1'b0;
    scan_en = 1'b0;
    #9;
    loaded = flop_qn();
    clear_times();
    #9;
    data_at_launch = data_pins();
    phase = 1;
    launch_time = $realtime;
    if (clock == 0) fab_clk = 1'b1; else apb_clk = 1'b1;
    #(spacing / 2.0);
    if (clock == 0) fab_clk = 1'b0; else apb_clk = 1'b0;
    #(spacing / 2.0);
    phase = 2;
    if (clock == 0) fab_clk = 1'b1; else apb_clk = 1'b1;
    #(spacing / 2.0);
    if (clock == 0) fab_clk = 1'b0; else apb_clk = 1'b0;
    #2;
    phase = 0;
    #3;
    seen = flop_qn();
    #8;
  endtask

  // +patterns=FILE holds "clock NAME", "spacing NS", then "pattern INDEX QN EXPECTED" lines with
  // flip-flop 0 leftmost. +arrivals=FILE gets the edge and data times of the monitored elements and
  // of every element whose data settles less than +margin=NS before its capture edge. +report=N mismatches are printed a pattern.
  initial begin
    string path;
    string arrivals_path;
    string line;
    string word;
    string clock_name;
    int handle;
    int arrivals;
    int clock;
    int index;
    int bad;
    int patterns;
    int passed;
    real spacing;
    real margin;
    bit [FLOPS-1:0] load;
    logic [FLOPS-1:0] expected;
    logic [FLOPS-1:0] loaded;
    logic [FLOPS-1:0] seen;
    bit [FLOPS-1:0] care;
    bit [FLOPS-1:0] differ;
    int shown;
    int report_limit;

    $timeformat(-9, 3, " ns", 0);
    clock = -1;
    spacing = 0.0;
    margin = 0.3;
    patterns = 0;
    passed = 0;
    report_limit = 20;
    void'($value$plusargs("margin=%f", margin));
    void'($value$plusargs("report=%d", report_limit));
    if (!$value$plusargs("patterns=%s", path)) begin
      $display("FAIL no +patterns file");
      $display("END 1 failures");
      $finish;
    end
    handle = $fopen(path, "r");
    arrivals = 0;
    if ($value$plusargs("arrivals=%s", arrivals_path))
      arrivals = $fopen(arrivals_path, "w");
    if (handle == 0) begin
      $display("FAIL %s cannot be read", path);
      $display("END 1 failures");
      $finish;
    end

    force_loads();
    test_setup();
    check_nonscan();

    while (!$feof(handle)) begin
      line = "";
      if ($fgets(line, handle) == 0)
        break;
      word = "";
      if ($sscanf(line, "%s", word) != 1 || word == "#")
        continue;
      if (word == "clock") begin
        void'($sscanf(line, "clock %s", clock_name));
        clock = clock_name == "fab_clk" ? 0 : clock_name == "apb_clk" ? 1 : -1;
        if (clock < 0)
          fail($sformatf("%s is not a clock of this testbench", clock_name));
      end else if (word == "spacing") begin
        void'($sscanf(line, "spacing %f", spacing));
      end else if (word == "pattern" && clock >= 0 && spacing > 0.0) begin
        if ($sscanf(line, "pattern %d %b %b", index, load, expected) != 3) begin
          fail($sformatf("line not understood in %s: %s", path, line.substr(0, 79)));
          break;
        end
        patterns++;
        pattern(index, clock, spacing, load, loaded, seen);

        // the load as forced, every flip-flop
        differ = '0;
        for (int i = 0; i < FLOPS; i++)
          differ[i] = loaded[i] !== load[i];
        if ($countones(differ) != 0) begin
          for (int i = FLOPS - 1; i >= 0; i--)
            if (differ[i]) begin
              fail($sformatf("pattern %0d: %0d of %0d flip-flops do not hold the load, first flip-flop %0d (%s)",
                             index, $countones(differ), FLOPS, FLOPS - 1 - i, FLOP_NAME[FLOPS - 1 - i]));
              break;
            end
        end

        // the capture against the responses, X masked
        for (int i = 0; i < FLOPS; i++) begin
          care[i] = expected[i] === 1'b0 || expected[i] === 1'b1;
          differ[i] = care[i] && seen[i] !== expected[i];
        end
        bad = $countones(differ);
        if (bad == 0) begin
          passed++;
          $display("PASS pattern %0d, %s pulsed twice %.3f ns apart: all %0d expected flip-flops as the responses say",
                   index, clock_name, spacing, $countones(care));
        end else begin
          shown = 0;
          for (int i = FLOPS - 1; i >= 0 && shown < report_limit; i--)
            if (differ[i]) begin
              shown++;
              fail($sformatf("pattern %0d flip-flop %0d (%s): expected %b, captured %b", index, FLOPS - 1 - i,
                             FLOP_NAME[FLOPS - 1 - i], expected[i], seen[i]));
            end
          $display("NOTE pattern %0d: %0d of %0d expected flip-flops differ", index, bad, $countones(care));
        end

        if (arrivals != 0)
          $fwrite(arrivals, "launch %0d %.6f\n", index, launch_time);
        if (arrivals != 0)
          for (int k = 0; k < ELEMENTS; k++) begin
            bit expected_known;
            expected_known = k >= FLOPS || care[FLOPS - 1 - k];
            if (MONITORED[k] || (arrival[k] > 0.0 && capture_at[k] > 0.0 && capture_at[k] - arrival[k] < margin))
              $fwrite(arrivals, "%0d %0d %b %.6f %.6f %.6f %b %b\n", index, k, expected_known, launch_at[k],
                      capture_at[k], arrival[k], data_at_launch[k], data_at_capture[k]);
          end
      end else begin
        fail($sformatf("line not understood in %s: %s", path, line.substr(0, line.len() > 80 ? 79 : line.len() - 1)));
        break;
      end
    end
    $fclose(handle);
    if (arrivals != 0)
      $fclose(arrivals);
    $display("NOTE %0d patterns, %0d as expected", patterns, passed);
    $display("END %0d failures", failures);
    $finish;
  end

endmodule
