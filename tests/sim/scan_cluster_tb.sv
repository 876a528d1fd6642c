`timescale 1ns / 1ps

module scan_cluster_tb;

  `include "chains.svh"

  logic         fab_clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         fab_rst_n = 1'b1;
  logic         apb_rst_n = 1'b1;
  logic [255:0] trk_n_in, trk_s_in;
  logic [127:0] trk_e_in, trk_w_in;
  wire  [255:0] trk_n_out, trk_s_out;
  wire  [127:0] trk_e_out, trk_w_out;
  wire  [31:0]  apb_prdata;
  wire          cfg_ready, cfg_reload, apb_pready, apb_pslverr;
  wire          pwr_fab_req, pwr_fab_ack;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [3:0]   chain_in = '0;
  wire  [3:0]   chain_out;
  logic         request_seen = 1'b0;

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
    .apb_psel   (1'b0),
    .apb_penable(1'b0),
    .apb_pwrite (1'b0),
    .apb_paddr  (12'd0),
    .apb_pwdata (32'd0),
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

  `include "scan_rounds.svh"

  // DR-3: the regulator must see its request high through every shift and capture
  int  edges = 0;
  int  request_low = 0;
  int  ack_falls = 0;
  bit  ack_risen = 0;

  // both clocks at 100 MHz; inputs move half a period before the edge
  task automatic clock_edge();
    #4;
    request_seen = pwr_fab_req;
    if (pwr_fab_req !== 1'b1) begin
      request_low++;
      if (request_low <= 5)
        fail($sformatf("pwr_fab_req is %b before edge %0d", pwr_fab_req, edges));
    end
    if (pwr_fab_ack === 1'b1)
      ack_risen = 1;
    else if (ack_risen)
      ack_falls++;
    fab_clk = 1'b1;
    apb_clk = 1'b1;
    edges++;
    #5;
    fab_clk = 1'b0;
    apb_clk = 1'b0;
    if (edges > 1)
      regulator.step();
    #1;
  endtask

  initial begin
    string folder;
    int longest;
    if (!$value$plusargs("chains=%s", folder)) begin
      $display("FAIL no +chains folder");
      $finish;
    end
    load_parities(folder);
    longest = 0;
    for (int i = 0; i < CHAINS; i++)
      if (LENGTH[i] > longest)
        longest = LENGTH[i];

    trk_n_in = {8{$urandom}};
    trk_s_in = {8{$urandom}};
    trk_e_in = {4{$urandom}};
    trk_w_in = {4{$urandom}};

    if (longest == 0) begin
      $display("FAIL no chain is traced");
    end else if ($test$plusargs("held_in_reset")) begin
      // the controller's output flip-flops at their reset values, the tiles' reset and clock
      // enables with them
      fab_rst_n = 1'b0;
      apb_rst_n = 1'b0;
      plan_stream(longest + EXTRA);
      shift_pattern();
      capture_and_unload("with fab_rst_n and apb_rst_n low", 1'b0, 0);
    end else begin
      // no reset at all, so the controller's flip-flops hold unknown values
      plan_stream(longest + EXTRA);
      shift_pattern();
      capture_and_unload("from an unknown controller state", 1'b0, 0);
    end

    if (request_low == 0)
      $display("PASS pwr_fab_req high before all %0d edges of shift and capture", edges);
    if (!ack_risen)
      fail("the regulator never acknowledged the request");
    else if (ack_falls > 0)
      fail($sformatf("pwr_fab_ack fell in %0d cycles of the scan test", ack_falls));
    else
      $display("PASS the regulator kept VDD_FAB on through the scan test");
    $display("END %0d failures", failures);
    $finish;
  end

endmodule
