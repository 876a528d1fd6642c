`timescale 1ns / 1ps

module reset_cluster_tb;

  localparam int SYNC_PERIOD = 12;

  // The run covers the power controller's quiet wait after the reset (1024 cycles unless
  // +quiet_cycles gives the grade's) and the wake that follows it.
  int quiet_cycles = 1024;
  int run_cycles;

  `include "cluster_clocks.svh"

  logic         fab_rst_n = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic [255:0] trk_n_in = '0;
  logic [255:0] trk_s_in = '0;
  logic [127:0] trk_e_in = '0;
  logic [127:0] trk_w_in = '0;
  wire  [255:0] trk_n_out, trk_s_out;
  wire  [127:0] trk_e_out, trk_w_out;
  logic         cfg_sync = 1'b0;
  wire          cfg_ready, cfg_reload;
  wire  [31:0]  apb_prdata;
  wire          apb_pready, apb_pslverr;
  wire          pwr_fab_req, pwr_fab_ack;
  wire  [9:0]   scan_out;
  logic         s_pwr_fab_req = 1'b0;
  bit           fab_watch = 0;
  bit           apb_watch = 0;
  int           fab_checked = 0;
  int           apb_checked = 0;
  int           failures = 0;
  bit           ready_seen = 0;

  cluster dut (
    .fab_clk    (fab_clk),
    .fab_rst_n  (fab_rst_n),
    .apb_clk    (apb_clk),
    .apb_rst_n  (apb_rst_n),
    .trk_n_in   (trk_n_in),
    .trk_n_out  (trk_n_out),
    .trk_s_in   (trk_s_in),
    .trk_s_out  (trk_s_out),
    .trk_e_in   (trk_e_in),
    .trk_e_out  (trk_e_out),
    .trk_w_in   (trk_w_in),
    .trk_w_out  (trk_w_out),
    .cfg_valid  (1'b0),
    .cfg_data   (32'd0),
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
    .pwr_fab_ack(pwr_fab_ack),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (10'd0),
    .scan_out   (scan_out)
  );

  regulator_model regulator (
    .req(s_pwr_fab_req),
    .ack(pwr_fab_ack)
  );

  `include "regulator_steps.svh"

  // the request is known from the second cycle on
  always @(negedge fab_clk)
    if (cycle > 1)
      regulator.step();

  task automatic fail(string message);
    failures++;
    if (failures <= 10)
      $display("FAIL %s", message);
  endtask

  always @(posedge fab_clk) begin
    #((fab_period_ps - 20) * 1ps);
    s_pwr_fab_req = pwr_fab_req;
    if (cfg_ready === 1'b1)
      ready_seen = 1;
    if (fab_watch) begin
      string ports;
      ports = "";
      fab_checked++;
      if ($isunknown(cfg_ready)) ports = {ports, " cfg_ready"};
      if ($isunknown(cfg_reload)) ports = {ports, " cfg_reload"};
      if ($isunknown(pwr_fab_req)) ports = {ports, " pwr_fab_req"};
      if ($isunknown(trk_n_out)) ports = {ports, " trk_n_out"};
      if ($isunknown(trk_s_out)) ports = {ports, " trk_s_out"};
      if ($isunknown(trk_e_out)) ports = {ports, " trk_e_out"};
      if ($isunknown(trk_w_out)) ports = {ports, " trk_w_out"};
      if ($isunknown(scan_out)) ports = {ports, " scan_out"};
      if (ports != "")
        fail($sformatf("fab_clk cycle %0d after the release of fab_rst_n: unknown at%s", fab_checked, ports));
    end
  end

  always @(posedge apb_clk) begin
    #((2 * APB_HALF_PS - 40) * 1ps);
    s_apb_prdata = apb_prdata;
    s_apb_pready = apb_pready;
    s_apb_pslverr = apb_pslverr;
    if (apb_watch) begin
      string ports;
      ports = "";
      apb_checked++;
      if ($isunknown(apb_pready)) ports = {ports, " apb_pready"};
      if ($isunknown(apb_pslverr)) ports = {ports, " apb_pslverr"};
      if ($isunknown(apb_prdata)) ports = {ports, " apb_prdata"};
      if (ports != "")
        fail($sformatf("apb_clk cycle %0d after the release of apb_rst_n: unknown at%s", apb_checked, ports));
    end
  end

  always @(posedge fab_clk) begin
    #120ps;
    trk_n_in = {8{$urandom}};
    trk_s_in = {8{$urandom}};
    trk_e_in = {4{$urandom}};
    trk_w_in = {4{$urandom}};
    cfg_sync = cycle % SYNC_PERIOD == 5;
  end

  // reads of every register and of an unlisted address, over and over
  initial begin
    logic [31:0] rdata;
    logic error;
    wait (apb_watch);
    forever
      for (int a = 0; a <= 6; a++)
        apb_transfer(1'b0, 12'(4 * a), 32'd0, rdata, error);
  end

  initial begin
    void'($value$plusargs("quiet_cycles=%d", quiet_cycles));
    run_cycles = quiet_cycles + 126;
    regulator_steps(20, 20);
    fab_tick(6);
    async_point();
    apb_rst_n = 1'b1;
    apb_watch = 1;
    fab_tick(4);
    async_point();
    fab_rst_n = 1'b1;
    fab_watch = 1;
    fab_tick(run_cycles);
    fab_watch = 0;
    apb_watch = 0;
    if (!ready_seen)
      fail("the cluster did not wake by itself after the fab_clk reset");
    if (failures == 0)
      $display("PASS cfg_ready, cfg_reload, pwr_fab_req, trk_*_out and scan_out known in %0d fab_clk cycles, apb_pready, apb_pslverr and apb_prdata in %0d apb_clk cycles, through the wake",
               fab_checked, apb_checked);
    $display("END %0d failures", failures);
    $finish;
  end

endmodule
