`timescale 1ns / 1ps

module capture_power_tb;

  logic fab_clk = 1'b0;

`ifdef CAPTURE_CLUSTER
  logic         fab_rst_n = 1'b0;
  logic         apb_rst_n = 1'b0;
  wire  [255:0] trk_n_out, trk_s_out;
  wire  [127:0] trk_e_out, trk_w_out;
  wire  [31:0]  apb_prdata;
  wire  [9:0]   scan_out;
  wire          cfg_ready, cfg_reload, apb_pready, apb_pslverr, pwr_fab_req;

  // apb_clk stands still and every functional input is held
  cluster dut (
    .fab_clk    (fab_clk),
    .fab_rst_n  (fab_rst_n),
    .apb_clk    (1'b0),
    .apb_rst_n  (apb_rst_n),
    .trk_n_in   ('0),
    .trk_n_out  (trk_n_out),
    .trk_s_in   ('0),
    .trk_s_out  (trk_s_out),
    .trk_e_in   ('0),
    .trk_e_out  (trk_e_out),
    .trk_w_in   ('0),
    .trk_w_out  (trk_w_out),
    .cfg_valid  (1'b0),
    .cfg_data   ('0),
    .cfg_ready  (cfg_ready),
    .cfg_sync   (1'b0),
    .cfg_reload (cfg_reload),
    .apb_psel   (1'b0),
    .apb_penable(1'b0),
    .apb_pwrite (1'b0),
    .apb_paddr  ('0),
    .apb_pwdata ('0),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .pwr_fab_req(pwr_fab_req),
    .pwr_fab_ack(1'b1),
    .scan_en    (1'b0),
    .test_mode  (1'b1),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  task automatic release_resets();
    fab_rst_n = 1'b1;
    apb_rst_n = 1'b1;
  endtask
`else
  logic        rst_n = 1'b0;
  wire  [63:0] trk_n_out, trk_e_out, trk_s_out, trk_w_out;
  wire         scan_out;

  tile dut (
    .fab_clk  (fab_clk),
    .rst_n    (rst_n),
    .trk_n_in ('0),
    .trk_e_in ('0),
    .trk_s_in ('0),
    .trk_w_in ('0),
    .trk_n_out(trk_n_out),
    .trk_e_out(trk_e_out),
    .trk_s_out(trk_s_out),
    .trk_w_out(trk_w_out),
    .seq_ptr  ('0),
    .seq_run  (1'b0),
    .cfg_we   (1'b0),
    .cfg_side ('0),
    .cfg_track('0),
    .cfg_pair ('0),
    .cfg_wdata('0),
    .scan_en  (1'b0),
    .scan_in  (1'b0),
    .scan_out (scan_out)
  );

  task automatic release_resets();
    rst_n = 1'b1;
  endtask
`endif

  `include "capture_power_deposit.svh"

  localparam int WARMUP_CYCLES = 8;
  localparam real SETUP_NS = 0.1;
  localparam real WINDOW_LEAD_NS = 0.2;

  real period_ns = 0.833;
  real high_ns;
  bit [FLOPS-1:0] loads [PATTERNS];

  // the clock runs at one period throughout, so the pairs follow each other with no gap
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) fab_clk = 1'b1;
      #(high_ns) fab_clk = 1'b0;
    end
  end

  initial begin
    #((2 * PATTERNS + 100) * period_ns);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  function automatic int ones(input bit [FLOPS-1:0] bits);
    return $countones(bits);
  endfunction

  task automatic deposit(input bit [FLOPS-1:0] qn);
    deposit_bits = qn;
    -> deposit_start;
    @(deposit_done);
  endtask

  // flip-flops that are not deposited read as otherwise
  task automatic sample(input bit [FLOPS-1:0] otherwise, output bit [FLOPS-1:0] qn);
    sample_bits = otherwise;
    -> sample_start;
    @(sample_done);
    qn = sample_bits;
  endtask

  // Each load is deposited into the scan flip-flops shortly before its launch edge, with the clock low
  // and scan_en low. Back to back (test=capture), the window holds the set-up, launch and capture
  // switching of every pattern. With test=single it holds the first pattern's launch and capture alone.
  initial begin
    bit [FLOPS-1:0] previous, loaded, launched, captured;
    longint setup_toggles = 0, launch_toggles = 0, capture_toggles = 0;
    bit single;
    int count;
    real from_ns, to_ns;

    single = $test$plusargs("test=single");
    count = single ? 1 : PATTERNS;
    $readmemb(LOADS, loads);
    repeat (2) @(negedge fab_clk);
    release_resets();
    repeat (WARMUP_CYCLES) @(negedge fab_clk);

    for (int k = 0; k < count; k++) begin
      #(period_ns - high_ns - SETUP_NS - WINDOW_LEAD_NS);
      if (k == 0) from_ns = $realtime;
      #(WINDOW_LEAD_NS);
      sample('0, previous);
      deposit(loads[k]);
      #0;
      sample(loads[k], loaded);
      if (loaded != loads[k]) begin
        $display("BENCH FAIL pattern %0d: %0d flip-flops do not hold the deposited value", k, ones(loaded ^ loads[k]));
        $finish;
      end
      sample('0, loaded);
      if (single) begin
        #(SETUP_NS / 2);
        from_ns = $realtime;
      end
      @(negedge fab_clk);
      sample('0, launched);
      @(negedge fab_clk);
      sample('0, captured);
      if (!single) setup_toggles += ones(previous ^ loaded);
      launch_toggles += ones(loaded ^ launched);
      capture_toggles += ones(launched ^ captured);
      $display("pattern %0d launch %0d capture %0d", k, ones(loaded ^ launched), ones(launched ^ captured));
    end
    to_ns = from_ns + 2 * count * period_ns;

    #(to_ns - $realtime + period_ns);
    $display("FIGURE capture_from_ns %.3f", from_ns);
    $display("FIGURE capture_to_ns %.3f", to_ns);
    $display("FIGURE setup_flop_toggles %0d", setup_toggles);
    $display("FIGURE launch_flop_toggles %0d", launch_toggles);
    $display("FIGURE capture_flop_toggles %0d", capture_toggles);
    $display("BENCH PASS");
    $finish;
  end

endmodule
