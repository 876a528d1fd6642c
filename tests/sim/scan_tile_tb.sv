`timescale 1ns / 1ps

module scan_tile_tb;

  `include "chains.svh"

  logic         fab_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic [63:0]  trk_n_in, trk_e_in, trk_s_in, trk_w_in;
  wire  [63:0]  trk_n_out, trk_e_out, trk_s_out, trk_w_out;
  logic [3:0]   seq_ptr;
  logic         seq_run, cfg_we;
  logic [1:0]   cfg_side;
  logic [2:0]   cfg_track, cfg_pair;
  logic [15:0]  cfg_wdata;
  logic         scan_en = 1'b1;
  logic [0:0]   chain_in = '0;
  wire  [0:0]   chain_out;

  tile dut (
    .fab_clk  (fab_clk),
    .rst_n    (rst_n),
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
    .cfg_wdata(cfg_wdata),
    .scan_en  (scan_en),
    .scan_in  (chain_in[0]),
    .scan_out (chain_out[0])
  );

  `include "scan_rounds.svh"

  // 100 MHz, inputs moved half a period before the edge
  task automatic clock_edge();
    #4;
    fab_clk = 1'b1;
    #5;
    fab_clk = 1'b0;
    #1;
  endtask

  initial begin
    string folder;
    if (!$value$plusargs("chains=%s", folder)) begin
      $display("FAIL no +chains folder");
      $finish;
    end
    load_parities(folder);

    // known functional inputs, so that every flop captures a known value
    trk_n_in = {$urandom, $urandom};
    trk_e_in = {$urandom, $urandom};
    trk_s_in = {$urandom, $urandom};
    trk_w_in = {$urandom, $urandom};
    seq_ptr = 4'd3;
    seq_run = 1'b1;
    cfg_we = 1'b1;
    cfg_side = 2'd1;
    cfg_track = 3'd2;
    cfg_pair = 3'd0;
    cfg_wdata = 16'h5a3c;

    if (LENGTH[0] == 0) begin
      $display("FAIL the chain is not traced");
    end else begin
      plan_stream(LENGTH[0] + EXTRA);
      shift_pattern();
      capture_and_unload("with rst_n high", 1'b1, 0);
    end
    $display("END %0d failures", failures);
    $finish;
  end

endmodule
