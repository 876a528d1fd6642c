`timescale 1ns / 1ps

module reset_tile_tb;

  localparam int RESET_EDGES = 3;
  localparam int RUN_CYCLES = 300;

  logic         fab_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [63:0]  trk_n_in, trk_e_in, trk_s_in, trk_w_in;
  wire  [63:0]  trk_n_out, trk_e_out, trk_s_out, trk_w_out;
  logic [3:0]   seq_ptr;
  logic         seq_run, cfg_we;
  logic [1:0]   cfg_side;
  logic [2:0]   cfg_track, cfg_pair;
  logic [15:0]  cfg_wdata;
  wire          scan_out;
  int           failures = 0;
  int           period_ps = 909;
  int           high_ps;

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
    .scan_en  (1'b0),
    .scan_in  (1'b0),
    .scan_out (scan_out)
  );

  // random known inputs, moved 150 ps after each edge
  task automatic drive();
    trk_n_in = {$urandom, $urandom};
    trk_e_in = {$urandom, $urandom};
    trk_s_in = {$urandom, $urandom};
    trk_w_in = {$urandom, $urandom};
    seq_ptr = 4'($urandom);
    seq_run = 1'($urandom);
    cfg_we = 1'($urandom);
    cfg_side = 2'($urandom);
    cfg_track = 3'($urandom);
    cfg_pair = 3'($urandom);
    cfg_wdata = 16'($urandom);
  endtask

  task automatic check(int cycle);
    string unknown;
    unknown = "";
    if ($isunknown(trk_n_out)) unknown = {unknown, " trk_n_out"};
    if ($isunknown(trk_e_out)) unknown = {unknown, " trk_e_out"};
    if ($isunknown(trk_s_out)) unknown = {unknown, " trk_s_out"};
    if ($isunknown(trk_w_out)) unknown = {unknown, " trk_w_out"};
    if ($isunknown(scan_out)) unknown = {unknown, " scan_out"};
    if (unknown != "") begin
      failures++;
      if (failures <= 5)
        $display("FAIL unknown in cycle %0d after the release of rst_n:%s", cycle, unknown);
    end
  endtask

  // fab_clk at the grade's period, high for the longer half; outputs checked 20 ps before the edge
  initial begin
    void'($value$plusargs("period_ps=%d", period_ps));
    high_ps = (period_ps + 1) / 2;
    drive();
    for (int cycle = -RESET_EDGES - 1; cycle < RUN_CYCLES; cycle++) begin
      fab_clk = 1'b1;
      #150ps;
      drive();
      if (cycle == -2)
        rst_n = 1'b1;
      #((high_ps - 150) * 1ps);
      fab_clk = 1'b0;
      #((period_ps - high_ps - 20) * 1ps);
      if (cycle >= -1)
        check(cycle + 1);
      #20ps;
    end
    if (failures == 0)
      $display("PASS trk_*_out and scan_out known in all %0d cycles from the release of rst_n, low at %0d edges before",
               RUN_CYCLES + 1, RESET_EDGES);
    $display("END %0d failures", failures);
    $finish;
  end

endmodule
