`timescale 1ns / 1ps

`define RAIL_OFF(tile) \
  force dut.tile.scan_in = 1'bx; \
  force dut.tile.scan_out = 1'bx;

`define RAIL_ON(tile) \
  release dut.tile.scan_in; \
  release dut.tile.scan_out;

module scan_cluster_tb;

  `include "chains.svh"

  // The regulator's specified maximum response, in fab_clk cycles of the grade: 1000 at 909 ps
  // unless +response and +period_ps give another grade's. The clocks of this bench run at the
  // shift rate and the regulator model counts its cycles.
  int response = 1000;
  int period_ps = 909;

  localparam logic [11:0] ADDRESS_CMD = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [1:0]  POWER_OFF = 2'd0;
  localparam logic [1:0]  POWER_ON = 2'd2;

  logic         fab_clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         fab_rst_n = 1'b1;
  logic         apb_rst_n = 1'b1;
  logic [255:0] trk_n_in, trk_s_in;
  logic [127:0] trk_e_in, trk_w_in;
  wire  [255:0] trk_n_out, trk_s_out;
  wire  [127:0] trk_e_out, trk_w_out;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          cfg_ready, cfg_reload, apb_pready, apb_pslverr;
  wire          pwr_fab_req, pwr_fab_ack;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [9:0]   chain_in = '0;
  wire  [9:0]   chain_out;
  logic         request_seen = 1'b0;
  logic [31:0]  prdata_seen;
  logic         pready_seen, pslverr_seen;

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
    .cfg_sync   (1'b0),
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
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (chain_in),
    .scan_out   (chain_out)
  );

  regulator_model regulator (
    .req(request_seen),
    .ack(pwr_fab_ack)
  );

  `include "regulator_steps.svh"

  `include "scan_rounds.svh"

  // DR-3: the regulator must see its request high through every shift and capture
  bit  testing = 0;
  int  edges = 0;
  int  request_low = 0;
  int  ack_falls = 0;
  bit  ack_risen = 0;
  bit  rail_up = 1;

  // VDD_FAB as the regulator reports it. While it is off, each tile chain neither takes nor gives
  // a known bit. Only the chain pins are forced, because forcing the tile clocks or tracks as
  // well slows the simulation more than twentyfold.
  task automatic follow_rail();
    if (regulator.ack === rail_up)
      return;
    rail_up = regulator.ack === 1'b1;
    if (rail_up) begin
      `RAIL_ON(u_tile_0_0)
      `RAIL_ON(u_tile_0_1)
      `RAIL_ON(u_tile_0_2)
      `RAIL_ON(u_tile_0_3)
      `RAIL_ON(u_tile_1_0)
      `RAIL_ON(u_tile_1_1)
      `RAIL_ON(u_tile_1_2)
      `RAIL_ON(u_tile_1_3)
    end else begin
      `RAIL_OFF(u_tile_0_0)
      `RAIL_OFF(u_tile_0_1)
      `RAIL_OFF(u_tile_0_2)
      `RAIL_OFF(u_tile_0_3)
      `RAIL_OFF(u_tile_1_0)
      `RAIL_OFF(u_tile_1_1)
      `RAIL_OFF(u_tile_1_2)
      `RAIL_OFF(u_tile_1_3)
    end
  endtask

  // the regulator's cycle, with the request as sampled just before the edge
  task automatic regulator_cycle();
    regulator.step();
    follow_rail();
    if (!testing)
      return;
    if (pwr_fab_ack === 1'b1)
      ack_risen = 1;
    else if (ack_risen)
      ack_falls++;
  endtask

  // both clocks at 100 MHz; inputs move half a period before the edge
  task automatic clock_edge();
    #4;
    request_seen = pwr_fab_req;
    prdata_seen = apb_prdata;
    pready_seen = apb_pready;
    pslverr_seen = apb_pslverr;
    if (testing && pwr_fab_req !== 1'b1) begin
      request_low++;
      if (request_low <= 5)
        fail($sformatf("pwr_fab_req is %b before edge %0d", pwr_fab_req, edges));
    end
    fab_clk = 1'b1;
    apb_clk = 1'b1;
    edges++;
    #5;
    fab_clk = 1'b0;
    apb_clk = 1'b0;
    if (edges > 1)
      regulator_cycle();
    #1;
  endtask

  // a cycle with both clocks held low
  task automatic still_cycle();
    #4;
    request_seen = pwr_fab_req;
    #5;
    regulator_cycle();
    #1;
  endtask

  // one apb transfer, its response taken just before the edge that ends it
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                            output logic error);
    int waited;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    clock_edge();
    apb_penable = 1'b1;
    waited = 0;
    do begin
      clock_edge();
      waited++;
    end while (pready_seen !== 1'b1 && waited < 16);
    rdata = prdata_seen;
    error = pslverr_seen !== 1'b0 || pready_seen !== 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // polls STATUS until the power state reads code
  task automatic wait_power(logic [1:0] code, int limit, string what, output bit reached);
    logic [31:0] status;
    logic error;
    int start;
    start = edges;
    reached = 0;
    while (!reached && edges - start < limit) begin
      apb_access(1'b0, ADDRESS_STATUS, 32'd0, status, error);
      if (!error && status[1:0] === code)
        reached = 1;
      else
        repeat (16) clock_edge();
    end
    if (reached)
      $display("NOTE %s after %0d cycles", what, edges - start);
    else
      fail($sformatf("%s: power state %0d not read in %0d cycles, STATUS reads %h", what, code, limit, status));
  endtask

  // reset, the wake that follows it, and a standby command, with the regulator at its slowest
  task automatic enter_standby(output bit reached);
    logic [31:0] rdata;
    logic error;
    fab_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (4) clock_edge();
    fab_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    wait_power(POWER_ON, 3 * response, "on after the reset", reached);
    if (!reached)
      return;
    apb_access(1'b1, ADDRESS_CMD, 32'd2, rdata, error);
    if (error)
      fail("the standby command was refused");
    wait_power(POWER_OFF, 2 * response, "off after the standby command", reached);
    if (!reached)
      return;
    if (pwr_fab_req !== 1'b0 || pwr_fab_ack !== 1'b0 || rail_up || chain_out !== '0) begin
      fail($sformatf("standby: pwr_fab_req %b, pwr_fab_ack %b, scan_out %b", pwr_fab_req, pwr_fab_ack,
                     chain_out));
      reached = 0;
    end else begin
      $display("PASS standby: fab_rst_n high, pwr_fab_req and pwr_fab_ack low, VDD_FAB off, scan_out all 0");
    end
  endtask

  function automatic int unknown_bits(logic [7:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 8; i++)
      count += $isunknown(value[i]);
    return count;
  endfunction

  // test mode, and the regulator's maximum response before the first shift
  task automatic enter_test(int still, bit tiles_known);
    test_mode = 1'b1;
    scan_en = 1'b1;
    testing = 1;
    fork
      begin
        #1;
        if (pwr_fab_req !== 1'b1)
          fail($sformatf("pwr_fab_req is %b as test_mode rises", pwr_fab_req));
        else if (tiles_known && unknown_bits(chain_out[7:0]) != 8)
          fail($sformatf("scan_out[7:0] is %b as test_mode rises with VDD_FAB off, so a clamp stays closed",
                         chain_out[7:0]));
        else
          $display("PASS pwr_fab_req high as test_mode rises%s", tiles_known ? ", and every tile chain's clamp open" : "");
      end
    join_none
    repeat (still) still_cycle();
    if (!rail_up)
      fail($sformatf("VDD_FAB is still off %0d cycles after test_mode rose", still));
    else if (tiles_known && unknown_bits(chain_out[7:0]) != 0)
      fail($sformatf("scan_out[7:0] is %b %0d cycles after test_mode rose", chain_out[7:0], still));
    else
      $display("PASS VDD_FAB on%s %0d cycles after test_mode rose", tiles_known ? " and scan_out[7:0] known" : "",
               still);
  endtask

  initial begin
    string folder;
    int longest;
    int still;
    bit reached;
    if (!$value$plusargs("chains=%s", folder)) begin
      $display("FAIL no +chains folder");
      $finish;
    end
    void'($value$plusargs("response=%d", response));
    void'($value$plusargs("period_ps=%d", period_ps));
    if (!$value$plusargs("still=%d", still))
      still = response;
    $display("NOTE regulator response %0d cycles, %.3f us at %0d ps; first shift %0d cycles after test_mode",
             response, response * period_ps / 1.0e6, period_ps, still);
    load_parities(folder);
    longest = 0;
    for (int i = 0; i < CHAINS; i++)
      if (LENGTH[i] > longest)
        longest = LENGTH[i];

    trk_n_in = {8{$urandom}};
    trk_s_in = {8{$urandom}};
    trk_e_in = {4{$urandom}};
    trk_w_in = {4{$urandom}};

    // the model answers one step after its delay, so response cycles after it sees a change
    regulator_steps(response - 1, response - 1);
    follow_rail();

    if (longest == 0) begin
      $display("FAIL no chain is traced");
    end else if ($test$plusargs("from_standby")) begin
      // every flip-flop starts at a random value
      unknown_start = 0;
      test_mode = 1'b0;
      scan_en = 1'b0;
      enter_standby(reached);
      if (reached) begin
        enter_test(still, 1'b1);
        plan_stream(longest + EXTRA);
        shift_pattern();
        capture_and_unload("from standby", 1'b1, 0);
      end
    end else if ($test$plusargs("held_in_reset")) begin
      // the controller's output flip-flops at their reset values, the tiles' reset and clock
      // enables with them
      fab_rst_n = 1'b0;
      apb_rst_n = 1'b0;
      enter_test(still, 1'b0);
      plan_stream(longest + EXTRA);
      shift_pattern();
      capture_and_unload("with fab_rst_n and apb_rst_n low", 1'b0, 0);
    end else begin
      // no reset at all, so the controller's flip-flops hold unknown values
      enter_test(still, 1'b0);
      plan_stream(longest + EXTRA);
      shift_pattern();
      capture_and_unload("from an unknown controller state", 1'b0, 0);
    end

    if (testing && request_low == 0)
      $display("PASS pwr_fab_req high before all %0d edges of shift and capture", edges);
    if (!testing)
      fail("test mode was never entered");
    else if (!ack_risen)
      fail("the regulator never acknowledged the request");
    else if (ack_falls > 0)
      fail($sformatf("pwr_fab_ack fell in %0d cycles of the scan test", ack_falls));
    else
      $display("PASS the regulator kept VDD_FAB on through the scan test");
    $display("END %0d failures", failures);
    $finish;
  end

endmodule
