module tile_port
  import rtc_pkg::*;
(
  input  logic        fab_clk,
  input  logic        rst_n,
  input  logic        write,
  input  logic [1:0]  write_side,
  input  logic [2:0]  write_track,
  input  logic [2:0]  write_pair,
  input  logic [15:0] write_data,
  input  logic [3:0]  pointer,
  input  logic        run,
  output logic        cfg_we,
  output logic [1:0]  cfg_side,
  output logic [2:0]  cfg_track,
  output logic [2:0]  cfg_pair,
  output logic [15:0] cfg_wdata,
  output logic [3:0]  seq_ptr,
  output logic        seq_run
);

  // write port
  always_ff @(posedge fab_clk) begin
    if (!rst_n)
      cfg_we <= 1'b0;
    else
      cfg_we <= write;
  end

  always_ff @(posedge fab_clk) begin
    if (write) begin
      cfg_side <= write_side;
      cfg_track <= write_track;
      cfg_pair <= write_pair;
      cfg_wdata <= write_data;
    end
  end

  // pointer
  always_ff @(posedge fab_clk) begin
    if (!rst_n) begin
      seq_ptr <= NO_CONTEXT;
      seq_run <= 1'b0;
    end else begin
      seq_ptr <= pointer;
      seq_run <= run;
    end
  end

endmodule
