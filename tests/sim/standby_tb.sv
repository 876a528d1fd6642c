`timescale 1ns / 1ps

`define TILE_OUTPUTS(operation, tile) \
  operation dut.tile.trk_n_out; \
  operation dut.tile.trk_e_out; \
  operation dut.tile.trk_s_out; \
  operation dut.tile.trk_w_out; \
  operation dut.tile.scan_out;

`define FORCE_UNKNOWN(tile) \
  force dut.tile.trk_n_out = 64'bx; \
  force dut.tile.trk_e_out = 64'bx; \
  force dut.tile.trk_s_out = 64'bx; \
  force dut.tile.trk_w_out = 64'bx; \
  force dut.tile.scan_out = 1'bx;

module standby_tb;

  localparam int C = rtc_pkg::CONTEXTS;
  localparam int P = (C + 1) / 2;

  localparam logic [3:0] ST_OFF = 4'd0;
  localparam logic [3:0] ST_WAKE_CLAMP = 4'd4;
  localparam logic [3:0] ST_ON = 4'd5;

  localparam logic [11:0] ADDR_CMD = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_LOAD_WORDS = 12'h010;

  `include "cluster_clocks.svh"
  `include "always_on.svh"

  // ports
  logic         fab_rst_n = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic [255:0] trk_n_in = '0;
  logic [255:0] trk_s_in = '0;
  logic [127:0] trk_e_in = '0;
  logic [127:0] trk_w_in = '0;
  wire  [255:0] trk_n_out, trk_s_out;
  wire  [127:0] trk_e_out, trk_w_out;
  wire          cfg_valid;
  wire  [31:0]  cfg_data;
  wire          cfg_ready, cfg_reload;
  logic         cfg_sync = 1'b0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready, apb_pslverr;
  wire          pwr_fab_req, pwr_fab_ack;
  wire  [9:0]   scan_out;

  // the model's ports
  wire  [255:0] m_trk_n_out, m_trk_s_out;
  wire  [127:0] m_trk_e_out, m_trk_w_out;
  wire          m_cfg_ready, m_cfg_reload;
  wire  [31:0]  m_apb_prdata;
  wire          m_apb_pready, m_apb_pslverr;
  wire          m_pwr_fab_req;
  wire  [9:0]   m_scan_out;
  wire          m_boundary_load, m_clamp;
  wire  [3:0]   m_power_state;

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
    .pwr_fab_ack(pwr_fab_ack),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (10'd0),
    .scan_out   (scan_out)
  );

  cluster_model model (
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_rst_n),
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .trk_n_in       (trk_n_in),
    .trk_s_in       (trk_s_in),
    .trk_e_in       (trk_e_in),
    .trk_w_in       (trk_w_in),
    .trk_n_out      (m_trk_n_out),
    .trk_s_out      (m_trk_s_out),
    .trk_e_out      (m_trk_e_out),
    .trk_w_out      (m_trk_w_out),
    .cfg_valid      (cfg_valid),
    .cfg_data       (cfg_data),
    .cfg_ready      (m_cfg_ready),
    .cfg_sync       (cfg_sync),
    .cfg_reload     (m_cfg_reload),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (m_apb_prdata),
    .apb_pready     (m_apb_pready),
    .apb_pslverr    (m_apb_pslverr),
    .pwr_fab_req    (m_pwr_fab_req),
    .pwr_fab_ack    (pwr_fab_ack),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (10'd0),
    .scan_out       (m_scan_out),
    .boundary_load  (m_boundary_load),
    .power_state    (m_power_state),
    .clamp          (m_clamp),
    .fab_in_reset   (),
    .command_pending(),
`ifdef MODEL_OUTCOMES
    // no command write ends as the fab_clk reset asserts, so the model decides every outcome
    .outcome_free   (1'b0),
    .outcome_refused(1'b0),
    .outcome_dropped(1'b0),
`endif
    .command_waiting()
  );

  logic s_cfg_ready = 1'b0;
  logic s_cfg_reload = 1'b0;
  logic s_pwr_fab_req = 1'b0;

  stream_source source (
    .ready (s_cfg_ready),
    .reload(s_cfg_reload),
    .valid (cfg_valid),
    .data  (cfg_data)
  );

  regulator_model regulator (
    .req(s_pwr_fab_req),
    .ack(pwr_fab_ack)
  );

  `include "regulator_steps.svh"

  // the request is known from the second cycle on
  always @(negedge fab_clk) begin
    source.step();
    if (cycle > 1)
      regulator.step();
  end

  // windows of the run
  localparam int BEFORE = 0;
  localparam int STANDBY = 1;
  localparam int AFTER = 2;
  localparam string WINDOW_NAME [3] = '{"before the standby", "from the standby to the wake",
                                        "after the wake and reload"};

  int  window = BEFORE;
  bit  comparing = 0;
  bit  watching = 0;
  bit  forced = 0;
  int  failures = 0;
  int  mismatches [3] = '{0, 0, 0};
  int  compared [3] = '{0, 0, 0};
  int  unknown_outputs = 0;
  int  unknown_flops = 0;
  int  watched_cycles = 0;
  int  forced_cycles = 0;
  int  loads_after = 0;
  int  unsigned seed_state = 32'h2545_f491;

  function automatic logic [31:0] rnd();
    seed_state ^= seed_state << 13;
    seed_state ^= seed_state >> 17;
    seed_state ^= seed_state << 5;
    return seed_state;
  endfunction

  task automatic fail(string message);
    failures++;
    if (failures <= 20)
      $display("FAIL %s", message);
  endtask

  function automatic void compare(string name, logic [255:0] seen, logic [255:0] wanted);
    compared[window]++;
    if (seen !== wanted) begin
      mismatches[window]++;
      if (mismatches[window] <= 5)
        $display("NOTE cycle %0d, %s: %s is %h, the model has %h", cycle, WINDOW_NAME[window], name, seen, wanted);
    end
  endfunction

  // outputs sampled 20 ps before each fab_clk edge
  always @(posedge fab_clk) begin
    #((fab_period_ps - 20) * 1ps);
    s_cfg_ready = cfg_ready;
    s_cfg_reload = cfg_reload;
    s_pwr_fab_req = pwr_fab_req;
    if (comparing) begin
      compare("trk_n_out", trk_n_out, m_trk_n_out);
      compare("trk_s_out", trk_s_out, m_trk_s_out);
      compare("trk_e_out", 256'(trk_e_out), 256'(m_trk_e_out));
      compare("trk_w_out", 256'(trk_w_out), 256'(m_trk_w_out));
      compare("cfg_ready", 256'(cfg_ready), 256'(m_cfg_ready));
      compare("cfg_reload", 256'(cfg_reload), 256'(m_cfg_reload));
      compare("pwr_fab_req", 256'(pwr_fab_req), 256'(m_pwr_fab_req));
      if (m_clamp)
        compare("scan_out[7:0]", 256'(scan_out[7:0]), 256'(m_scan_out[7:0]));
    end
    if (watching) begin
      watched_cycles++;
      check_known();
    end
    if (window == AFTER && m_boundary_load)
      loads_after++;
  end

  always @(posedge apb_clk) begin
    #((2 * APB_HALF_PS - 40) * 1ps);
    s_apb_prdata = apb_prdata;
    s_apb_pready = apb_pready;
    s_apb_pslverr = apb_pslverr;
    if (comparing) begin
      compare("apb_pready", 256'(apb_pready), 256'(m_apb_pready));
      compare("apb_prdata", 256'(apb_prdata), 256'(m_apb_prdata));
      compare("apb_pslverr", 256'(apb_pslverr), 256'(m_apb_pslverr));
    end
    if (watching && ($isunknown(apb_prdata) || $isunknown({apb_pready, apb_pslverr}))) begin
      unknown_outputs++;
      if (unknown_outputs <= 5)
        fail($sformatf("apb cycle %0d: an apb output is unknown", apb_cycle));
    end
  end

  // no unknown may reach a cluster output or an always-on flip-flop
  task automatic check_known();
    string ports;
    ports = "";
    if ($isunknown(trk_n_out)) ports = {ports, " trk_n_out"};
    if ($isunknown(trk_s_out)) ports = {ports, " trk_s_out"};
    if ($isunknown(trk_e_out)) ports = {ports, " trk_e_out"};
    if ($isunknown(trk_w_out)) ports = {ports, " trk_w_out"};
    if ($isunknown({cfg_ready, cfg_reload, pwr_fab_req})) ports = {ports, " cfg_ready, cfg_reload or pwr_fab_req"};
    if ($isunknown(scan_out)) ports = {ports, " scan_out"};
    if (ports != "") begin
      unknown_outputs++;
      if (unknown_outputs <= 5)
        fail($sformatf("cycle %0d, %s: unknown at%s", cycle, WINDOW_NAME[window], ports));
    end
    if ($isunknown(always_on_q))
      for (int i = 0; i < ALWAYS_ON; i++)
        if ($isunknown(always_on_q[i])) begin
          unknown_flops++;
          if (unknown_flops <= 5)
            fail($sformatf("cycle %0d, %s: always-on flip-flop %s is unknown", cycle, WINDOW_NAME[window],
                           ALWAYS_ON_NAME[i]));
        end
  endtask

  // random tracks and the chip's sync pulse at context 0 of every user cycle
  always @(posedge fab_clk) begin
    #120ps;
    for (int i = 0; i < 8; i++) begin
      trk_n_in[32 * i +: 32] = rnd();
      trk_s_in[32 * i +: 32] = rnd();
    end
    for (int i = 0; i < 4; i++) begin
      trk_e_in[32 * i +: 32] = rnd();
      trk_w_in[32 * i +: 32] = rnd();
    end
    #10ps;
    cfg_sync = cycle % C == 3;
  end

  // tile outputs unknown while the power state is not on, until the tile reset of the wake has ended
  always @(posedge fab_clk) begin
    #200ps;
    if (window == STANDBY && !forced && m_power_state != ST_ON) begin
      `FORCE_UNKNOWN(u_tile_0_0)
      `FORCE_UNKNOWN(u_tile_0_1)
      `FORCE_UNKNOWN(u_tile_0_2)
      `FORCE_UNKNOWN(u_tile_0_3)
      `FORCE_UNKNOWN(u_tile_1_0)
      `FORCE_UNKNOWN(u_tile_1_1)
      `FORCE_UNKNOWN(u_tile_1_2)
      `FORCE_UNKNOWN(u_tile_1_3)
      forced = 1;
      $display("NOTE cycle %0d: tile outputs forced unknown in power state %0d", cycle, m_power_state);
    end else if (forced && m_power_state == ST_WAKE_CLAMP) begin
      `TILE_OUTPUTS(release, u_tile_0_0)
      `TILE_OUTPUTS(release, u_tile_0_1)
      `TILE_OUTPUTS(release, u_tile_0_2)
      `TILE_OUTPUTS(release, u_tile_0_3)
      `TILE_OUTPUTS(release, u_tile_1_0)
      `TILE_OUTPUTS(release, u_tile_1_1)
      `TILE_OUTPUTS(release, u_tile_1_2)
      `TILE_OUTPUTS(release, u_tile_1_3)
      forced = 0;
      window = AFTER;
      $display("NOTE cycle %0d: tile outputs released after the tile reset, %0d cycles forced", cycle, forced_cycles);
    end
    if (forced)
      forced_cycles++;
  end

  // every pair of every multiplexer of every tile, then run
  task automatic build_program();
    logic [7:0] field [C];
    logic [31:0] words [$];
    int select;
    for (int t = 0; t < 8; t++)
      for (int m = 0; m < 32; m++) begin
        for (int x = 0; x < C; x++) begin
          select = (rnd() % 8 == 0) ? 12 + rnd() % 4 : rnd() % 12;
          field[x] = {1'(rnd() % 4 == 0), 1'(rnd()), 2'(rnd()), 4'(select)};
        end
        for (int p = 0; p < P; p++)
          words.push_back({2'b00, 2'(1 << (t / 4)), 4'(1 << (t % 4)), 2'(m / 8), 3'(m % 8), 3'(p),
                           (2 * p + 1 < C) ? field[2 * p + 1] : 8'(rnd()), field[2 * p]});
      end
    words.push_back({2'b01, 22'(rnd()), 8'h01});
    source.program_words = words;
  endtask

  task automatic wait_state(logic [3:0] state, int limit, string what);
    int start;
    start = cycle;
    while (m_power_state !== state) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: power state %0d not reached in %0d cycles", what, state, limit));
        finish();
      end
      fab_tick();
    end
    $display("NOTE cycle %0d: %s", cycle, what);
  endtask

  task automatic wait_running(int cycles, string what);
    int start;
    int loads;
    start = cycle;
    loads = 0;
    while (loads < cycles) begin
      if (cycle - start > 4000) begin
        fail($sformatf("%s: %0d running cycles not reached", what, cycles));
        finish();
      end
      fab_tick();
      if (m_boundary_load)
        loads++;
    end
    $display("NOTE cycle %0d: %s, %0d running cycles", cycle, what, loads);
  endtask

  task automatic command(logic [31:0] value);
    logic [31:0] rdata;
    logic error;
    apb_transfer(1'b1, ADDR_CMD, value, rdata, error);
    if (error !== 1'b0)
      fail($sformatf("command %0d refused", value));
  endtask

  task automatic finish();
    comparing = 0;
    watching = 0;
    for (int w = BEFORE; w <= AFTER; w++)
      if (compared[w] == 0)
        fail($sformatf("outputs %s: not compared", WINDOW_NAME[w]));
      else if (mismatches[w] > 0)
        fail($sformatf("outputs %s: %0d of %0d comparisons with the model differ", WINDOW_NAME[w],
                       mismatches[w], compared[w]));
      else
        $display("PASS outputs %s: %0d comparisons with the model agree", WINDOW_NAME[w], compared[w]);
    if (watched_cycles == 0 || forced_cycles == 0)
      fail("the tile outputs were never forced unknown");
    else if (unknown_outputs == 0 && unknown_flops == 0)
      $display("PASS no unknown at %0d always-on flip-flops and the outputs in %0d cycles from the standby on, %0d of them with the tile outputs unknown",
               ALWAYS_ON, watched_cycles, forced_cycles);
    if (loads_after < 100)
      fail($sformatf("only %0d running cycles after the reload", loads_after));
    $display("END %0d failures", failures);
    $finish;
  endtask

  // power controller's quiet wait after a fab_clk reset, 1024 cycles unless +quiet_cycles gives the
  // grade's, which the model must take as well
  int quiet_cycles = 1024;

  // watchdog
  initial begin
    #(20us);
    fail("watchdog");
    finish();
  end

  initial begin
    logic [31:0] rdata;
    logic error;
    void'($value$plusargs("quiet_cycles=%d", quiet_cycles));
    regulator_steps(20, 30);
    build_program();

    fab_tick(3);
    comparing = 1;
    async_point();
    apb_rst_n = 1'b1;
    fab_tick(3);
    async_point();
    fab_rst_n = 1'b1;

    // the wake after reset, a full reload and traffic
    wait_state(ST_ON, quiet_cycles + 176, "on after the fab_clk reset");
    wait_running(20 * C, "running after the first reload");

    // a command that changes nothing, so that the held command is known before the standby
    command(32'd1);
    fab_tick(40);
    if ($isunknown(always_on_q)) begin
      for (int i = 0; i < ALWAYS_ON; i++)
        if ($isunknown(always_on_q[i]) && unknown_flops++ < 5)
          fail($sformatf("always-on flip-flop %s is unknown before the standby", ALWAYS_ON_NAME[i]));
    end else begin
      $display("PASS all %0d always-on flip-flops known before the standby", ALWAYS_ON);
    end

    // standby, off for a while, and wake
    window = STANDBY;
    watching = 1;
    command(32'd2);
    wait_state(ST_OFF, 400, "off after the standby command");
    fab_tick(200);
    command(32'd1);
    wait_state(ST_ON, 400, "on after the wake command");

    // the reload that cfg_reload asks for, and traffic
    wait_running(30 * C, "running after the reload");
    apb_transfer(1'b0, ADDR_LOAD_WORDS, 32'd0, rdata, error);
    apb_transfer(1'b0, ADDR_STATUS, 32'd0, rdata, error);
    fab_tick(20);
    finish();
  end

endmodule
