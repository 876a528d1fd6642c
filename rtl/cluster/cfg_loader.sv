module cfg_loader
  import rtc_pkg::*;
(
  input  logic        fab_clk,
  input  logic        rst_n,
  input  logic        cfg_valid,
  input  logic [31:0] cfg_data,
  input  logic        cfg_ready,
  output logic [7:0]  tile_write,
  output logic [1:0]  write_side,
  output logic [2:0]  write_track,
  output logic [2:0]  write_pair,
  output logic [15:0] write_data,
  output logic        run_command,
  output logic        stop_command,
  output logic [15:0] error_count,
  output logic [15:0] word_count
);

  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_CONTROL = 2'd1;
  localparam logic [7:0] COMMAND_RUN = 8'h01;
  localparam logic [7:0] COMMAND_STOP = 8'h02;

  logic        word_valid;
  logic [31:0] word;
  logic [1:0]  op;
  logic [1:0]  row_mask;
  logic [3:0]  column_mask;
  logic [7:0]  command;
  logic        pair_valid;
  logic        context_write;
  logic        word_error;

  // input registers
  always_ff @(posedge fab_clk) begin
    if (!rst_n)
      word_valid <= 1'b0;
    else
      word_valid <= cfg_valid & cfg_ready;
  end

  always_ff @(posedge fab_clk)
    word <= cfg_data;

  // decode
  assign op = word[31:30];
  assign row_mask = word[29:28];
  assign column_mask = word[27:24];
  assign command = word[7:0];
  assign write_side = word[23:22];
  assign write_track = word[21:19];
  assign write_pair = word[18:16];
  assign write_data = word[15:0];

  assign pair_valid = write_pair < 3'(PAIRS);
  assign context_write = word_valid & (op == OP_WRITE) & pair_valid;
  assign run_command = word_valid & (op == OP_CONTROL) & (command == COMMAND_RUN);
  assign stop_command = word_valid & (op == OP_CONTROL) & (command == COMMAND_STOP);
  assign word_error = word_valid & !context_write & !run_command & !stop_command;

  // tile r, column c is bit 4r+c
  for (genvar r = 0; r < 2; r++) begin : g_row
    for (genvar c = 0; c < 4; c++) begin : g_column
      assign tile_write[4 * r + c] = context_write & row_mask[r] & column_mask[c];
    end
  end

  // counters
  always_ff @(posedge fab_clk) begin
    if (!rst_n)
      error_count <= '0;
    else if (word_error && error_count != 16'hffff)
      error_count <= error_count + 16'd1;
  end

  always_ff @(posedge fab_clk) begin
    if (!rst_n)
      word_count <= '0;
    else if (word_valid)
      word_count <= word_count + 16'd1;
  end

endmodule
