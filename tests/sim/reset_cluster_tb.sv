`timescale 1ns / 1ps

module reset_cluster_tb;

  localparam int SYNC_PERIOD = 12;
  localparam logic [11:0] ADDRESS_CMD = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [31:0] WAKE = 32'd1;

  // The run covers the power controller's quiet wait after the reset (1024 cycles unless
  // +quiet_cycles gives the grade's) and the wake that follows it, then resets of either
  // domain alone, some with fab_clk stopped.
  int quiet_cycles = 1024;
  int run_cycles;

  // STATUS bit 3 expected after an apb_clk reset over an acknowledge held high by a stopped fab_clk.
  // It is 0 where the acknowledge's synchronizer takes the reset, and 1 where the synchronizer keeps
  // sampling through it (+stale_acknowledge_pending=1).
  int stale_acknowledge_pending = 0;

  `include "cluster_clocks.svh"

  localparam int APB_PERIOD_PS = 2 * APB_HALF_PS;

  // the cluster's fab_clk, stopped and restarted while low
  logic         fab_clock_on = 1'b1;
  wire          dut_fab_clk = fab_clk & fab_clock_on;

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
  int           pending_failures = 0;
  int           pending_checked = 0;
  bit           ready_seen = 0;
  bit           reads_on = 0;
  bit           reader_parked = 0;

  cluster dut (
    .fab_clk    (dut_fab_clk),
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

  task automatic pending_fail(string message);
    pending_failures++;
    fail(message);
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

  // reads of every register and of an unlisted address, over and over, parked between transfers
  // while the sequence below has the bus
  initial begin
    logic [31:0] rdata;
    logic error;
    forever
      for (int a = 0; a <= 6; a++) begin
        if (!reads_on) begin
          reader_parked = 1;
          wait (reads_on);
          reader_parked = 0;
        end
        apb_transfer(1'b0, 12'(4 * a), 32'd0, rdata, error);
      end
  end

  task automatic park_reads();
    reads_on = 0;
    wait (reader_parked);
  endtask

  // clock gate of the bench, moved while fab_clk is low
  task automatic stop_fab_clock();
    @(negedge fab_clk);
    #100ps;
    fab_clock_on = 1'b0;
  endtask

  task automatic start_fab_clock();
    @(negedge fab_clk);
    #100ps;
    fab_clock_on = 1'b1;
  endtask

  task automatic read_status(output logic [31:0] status);
    logic error;
    apb_transfer(1'b0, ADDRESS_STATUS, 32'd0, status, error);
    if (s_apb_pready !== 1'b1)
      fail("a STATUS read saw no apb_pready in 100 apb_clk cycles");
  endtask

  task automatic write_command(logic [31:0] command);
    logic [31:0] rdata;
    logic error;
    apb_transfer(1'b1, ADDRESS_CMD, command, rdata, error);
    if (s_apb_pready !== 1'b1 || error !== 1'b0)
      pending_fail($sformatf("the CMD write of %0d was not accepted", command));
  endtask

  // Called at the release. The setup cycle falls in the reset's last apb_clk cycle, which the APB
  // decode takes because it has no reset, so the access cycle is the first one after the reset ends.
  task automatic status_after_release(string moment, output logic [31:0] status);
    int released;
    released = apb_cycle;
    read_status(status);
    if (apb_cycle != released + 3)
      pending_fail($sformatf("the STATUS read after %s ended %0d apb_clk edges after the release, not 3",
                             moment, apb_cycle - released));
  endtask

  task automatic check_pending(string moment, logic expected);
    logic [31:0] status;
    status_after_release(moment, status);
    $display("NOTE STATUS bit 3 reads %b in the first access cycle after %s", status[3], moment);
    pending_checked++;
    if ($isunknown(status[3]))
      pending_fail($sformatf("STATUS bit 3 (pending) unknown in the first access cycle after %s", moment));
    else if (status[3] !== expected)
      pending_fail($sformatf("STATUS bit 3 (pending) reads %b in the first access cycle after %s, expected %b",
                             status[3], moment, expected));
  endtask

  // a whole number of apb_clk periods, so the release keeps the assertion's distance from its edges
  task automatic apb_reset_pulse(int periods);
    async_point();
    apb_rst_n = 1'b0;
    #(periods * APB_PERIOD_PS * 1ps);
    apb_rst_n = 1'b1;
  endtask

  // Outside the reset rules, which need fab_clk running while fab_rst_n is low, so the values are
  // shown and not checked.
  task automatic stopped_power_up();
    logic [31:0] status;
    fab_clock_on = 1'b0;
    fab_tick(6);
    async_point();
    apb_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    status_after_release("power-up", status);
    $display("NOTE power-up with fab_clk stopped, outside the reset rules and not checked: STATUS bit 3 reads %b in the first access cycle after the resets",
             status[3]);
    apb_tick(8);
    read_status(status);
    $display("NOTE power-up with fab_clk stopped: STATUS bit 3 reads %b 8 apb_clk cycles later", status[3]);
    start_fab_clock();
    apb_tick(4);
    read_status(status);
    $display("NOTE power-up with fab_clk stopped: STATUS bit 3 reads %b 4 apb_clk cycles after fab_clk starts",
             status[3]);
  endtask

  initial begin
    logic [31:0] status;
    void'($value$plusargs("quiet_cycles=%d", quiet_cycles));
    void'($value$plusargs("stale_acknowledge_pending=%d", stale_acknowledge_pending));
    run_cycles = quiet_cycles + 126;
    regulator_steps(20, 20);
    if ($test$plusargs("fab_stopped_at_power_up")) begin
      stopped_power_up();
      $display("END %0d failures", failures);
      $finish;
    end

    // power-up, both resets together
    fab_tick(6);
    async_point();
    apb_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    apb_watch = 1;
    fab_watch = 1;
    check_pending("power-up", 1'b0);
    reads_on = 1;
    fab_tick(run_cycles);
    if (!ready_seen)
      fail("the cluster did not wake by itself after the fab_clk reset");

    // apb_clk reset alone
    park_reads();
    apb_reset_pulse(3);
    check_pending("apb_rst_n alone", 1'b0);

    // The wake command is applied at once in on, so its acknowledge is high when the reset comes.
    // One apb_clk period is the shortest apb_rst_n pulse allowed from release 2.2.
    write_command(WAKE);
    fab_tick(4);
    apb_reset_pulse(3);
    check_pending("apb_rst_n over a raised acknowledge", 1'b0);
    write_command(WAKE);
    fab_tick(4);
    apb_reset_pulse(1);
    check_pending("apb_rst_n for one apb_clk period over a raised acknowledge", 1'b0);
    reads_on = 1;
    apb_tick(10);

    // apb_clk reset with fab_clk stopped, no acknowledge high
    park_reads();
    stop_fab_clock();
    apb_reset_pulse(3);
    check_pending("apb_rst_n with fab_clk stopped", 1'b0);
    start_fab_clock();
    reads_on = 1;
    apb_tick(10);

    // The acknowledge rises within three fab_clk cycles of the write and falls only after it has
    // passed back, some 12 ns later, so fab_clk stops with it high.
    park_reads();
    write_command(WAKE);
    fab_tick(4);
    stop_fab_clock();
    apb_reset_pulse(3);
    check_pending("apb_rst_n with fab_clk stopped over a held acknowledge", 1'(stale_acknowledge_pending));
    read_status(status);
    if (status[3] !== 1'b1)
      pending_fail($sformatf("STATUS bit 3 reads %b in the second read after the held acknowledge, not 1", status[3]));
    start_fab_clock();
    for (int n = 0; n < 10 && status[3] !== 1'b0; n++)
      read_status(status);
    if (status[3] !== 1'b0)
      pending_fail("STATUS bit 3 did not fall after fab_clk restarted under the held acknowledge");

    // fab_clk reset alone
    async_point();
    fab_rst_n = 1'b0;
    fab_tick(8);
    async_point();
    fab_rst_n = 1'b1;
    check_pending("fab_rst_n alone", 1'b0);
    reads_on = 1;
    fab_tick(40);

    fab_watch = 0;
    apb_watch = 0;
    if (failures == pending_failures)
      $display("PASS cfg_ready, cfg_reload, pwr_fab_req, trk_*_out and scan_out known in %0d fab_clk cycles, apb_pready, apb_pslverr and apb_prdata in %0d apb_clk cycles, through the wake",
               fab_checked, apb_checked);
    if (pending_failures == 0)
      $display("PASS STATUS bit 3 known in the first access cycle after %0d resets, %0d over an acknowledge held by a stopped fab_clk and 0 after the others",
               pending_checked, stale_acknowledge_pending);
    $display("END %0d failures", failures);
    $finish;
  end

endmodule
