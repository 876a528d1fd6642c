module tile #(
  parameter int CONTEXTS = rtc_pkg::CONTEXTS
) (
  input  logic        fab_clk,
  input  logic        rst_n,
  input  logic [63:0] trk_n_in,
  input  logic [63:0] trk_e_in,
  input  logic [63:0] trk_s_in,
  input  logic [63:0] trk_w_in,
  output logic [63:0] trk_n_out,
  output logic [63:0] trk_e_out,
  output logic [63:0] trk_s_out,
  output logic [63:0] trk_w_out,
  input  logic [3:0]  seq_ptr,
  input  logic        seq_run,
  input  logic        cfg_we,
  input  logic [1:0]  cfg_side,
  input  logic [2:0]  cfg_track,
  input  logic [2:0]  cfg_pair,
  input  logic [15:0] cfg_wdata,
  input  logic        scan_en,
  input  logic        scan_in,
  output logic        scan_out
);

  localparam int PAIRS = (CONTEXTS + 1) / 2;

  logic [3:0][7:0][7:0] incoming;
  logic [3:0][7:0][7:0] outgoing;
  logic [3:0]           reset;
  logic [3:0][3:0]      pointer_p0;
  logic [3:0][3:0]      pointer_p1;
  logic [3:0]           run_d;
  logic [31:0]          keep_write;
  logic [PAIRS-1:0]     keep_pair;
  logic [1:0]           keep_data;
  logic [31:0]          store_write;
  logic [PAIRS-1:0]     store_pair;
  logic [1:0][6:0]      store_data;

  // sides n, e, s, w
  assign incoming[0] = trk_n_in;
  assign incoming[1] = trk_e_in;
  assign incoming[2] = trk_s_in;
  assign incoming[3] = trk_w_in;

  assign trk_n_out = outgoing[0];
  assign trk_e_out = outgoing[1];
  assign trk_s_out = outgoing[2];
  assign trk_w_out = outgoing[3];

  tile_control #(
    .CONTEXTS(CONTEXTS)
  ) u_control (
    .clk        (fab_clk),
    .rst_n      (rst_n),
    .seq_ptr    (seq_ptr),
    .seq_run    (seq_run),
    .cfg_we     (cfg_we),
    .cfg_side   (cfg_side),
    .cfg_track  (cfg_track),
    .cfg_pair   (cfg_pair),
    .cfg_wdata  (cfg_wdata),
    .reset      (reset),
    .pointer_p0 (pointer_p0),
    .pointer_p1 (pointer_p1),
    .run_d      (run_d),
    .keep_write (keep_write),
    .keep_pair  (keep_pair),
    .keep_data  (keep_data),
    .store_write(store_write),
    .store_pair (store_pair),
    .store_data (store_data)
  );

  // multiplexers
  for (genvar x = 0; x < 4; x++) begin : g_side
    for (genvar j = 0; j < 8; j++) begin : g_track
      logic [7:0][7:0] sources;

      // opposite side
      assign sources[0] = incoming[(x + 2) % 4][j];
      assign sources[1] = incoming[(x + 2) % 4][(j + 1) % 8];
      assign sources[2] = incoming[(x + 2) % 4][(j + 2) % 8];
      assign sources[3] = incoming[(x + 2) % 4][(j + 3) % 8];

      // side x+1
      assign sources[4] = incoming[(x + 1) % 4][j];
      assign sources[5] = incoming[(x + 1) % 4][(j + 4) % 8];

      // side x+3
      assign sources[6] = incoming[(x + 3) % 4][j];
      assign sources[7] = incoming[(x + 3) % 4][(j + 4) % 8];

      tile_mux #(
        .CONTEXTS(CONTEXTS)
      ) u_mux (
        .clk        (fab_clk),
        .scan_en    (scan_en),
        .reset      (reset[x]),
        .pointer_p0 (pointer_p0[x]),
        .pointer_p1 (pointer_p1[x]),
        .run_d      (run_d[x]),
        .keep_write (keep_write[8 * x + j]),
        .keep_pair  (keep_pair),
        .keep_data  (keep_data),
        .store_write(store_write[8 * x + j]),
        .store_pair (store_pair),
        .store_data (store_data),
        .sources    (sources),
        .track      (outgoing[x][j])
      );
    end
  end

  // chain is stitched in layout
  assign scan_out = 1'b0;

endmodule
