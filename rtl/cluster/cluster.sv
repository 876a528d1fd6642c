module cluster (
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic [255:0] trk_n_in,
  output logic [255:0] trk_n_out,
  input  logic [255:0] trk_s_in,
  output logic [255:0] trk_s_out,
  input  logic [127:0] trk_e_in,
  output logic [127:0] trk_e_out,
  input  logic [127:0] trk_w_in,
  output logic [127:0] trk_w_out,
  input  logic         cfg_valid,
  input  logic [31:0]  cfg_data,
  output logic         cfg_ready,
  input  logic         cfg_sync,
  output logic         cfg_reload,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         pwr_fab_req,
  input  logic         pwr_fab_ack,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  // order of the band control copies
  localparam int NORTH = 0;
  localparam int SOUTH = 1;
  localparam int WEST = 2;
  localparam int EAST = 3;

  // band segments: north 0-3, south 4-7, west 8-9, east 10-11
  localparam int SEGMENT_NORTH = 0;
  localparam int SEGMENT_SOUTH = 4;
  localparam int SEGMENT_WEST = 8;
  localparam int SEGMENT_EAST = 10;

  logic                  fab_reset_n;
  logic                  ready_reset_n;
  logic                  apb_reset_n;
  logic                  fab_running;
  logic                  fab_in_reset;

  logic [7:0]            tile_write;
  logic [1:0]            write_side;
  logic [2:0]            write_track;
  logic [2:0]            write_pair;
  logic [15:0]           write_data;
  logic                  run_command;
  logic                  stop_command;
  logic                  run_accepted;
  logic [15:0]           load_errors;
  logic [15:0]           load_words;

  logic [1:0][3:0]       pointer;
  logic [1:0]            run;
  logic [3:0]            boundary_run;
  logic                  sync_error;
  logic [1:0]            sequencer_state;

  logic                  command_request;
  logic                  command_standby;
  logic                  command_applied;
  logic                  leave_on;
  logic                  power_on;
  logic [3:0]            band_power_on;
  logic [11:0]           clamp;
  logic [11:0]           band_reset;
  logic [7:0]            tile_reset;
  logic [7:0]            tile_clock_enable;
  logic [1:0]            power_code;
  logic                  ack_error;

  logic                  command_write;
  logic                  write_standby;
  logic                  command_pending;
  logic [38:0]           status_fields;
  logic [38:0]           status_copy;

  logic [255:0]          north_in;
  logic [255:0]          north_out;
  logic [255:0]          south_in;
  logic [255:0]          south_out;
  logic [127:0]          west_in;
  logic [127:0]          west_out;
  logic [127:0]          east_in;
  logic [127:0]          east_out;

  logic [1:0][3:0]       tile_clk;
  logic [1:0][3:0]       tile_rst_n;
  logic [1:0][3:0][63:0] tile_n_in;
  logic [1:0][3:0][63:0] tile_n_out;
  logic [1:0][3:0][63:0] tile_e_in;
  logic [1:0][3:0][63:0] tile_e_out;
  logic [1:0][3:0][63:0] tile_s_in;
  logic [1:0][3:0][63:0] tile_s_out;
  logic [1:0][3:0][63:0] tile_w_in;
  logic [1:0][3:0][63:0] tile_w_out;
  logic [1:0][3:0][3:0]  tile_ptr;
  logic [1:0][3:0]       tile_run;
  logic [1:0][3:0]       tile_we;
  logic [1:0][3:0][1:0]  tile_side;
  logic [1:0][3:0][2:0]  tile_track;
  logic [1:0][3:0][2:0]  tile_pair;
  logic [1:0][3:0][15:0] tile_wdata;
  logic [1:0][3:0]       tile_scan_in;
  logic [1:0][3:0]       tile_scan_out;

  // resets
  reset_sync u_fab_reset_sync (
    .clk   (fab_clk),
    .arst_n(fab_rst_n),
    .rst_n (fab_reset_n)
  );

  reset_sync u_apb_reset_sync (
    .clk   (apb_clk),
    .arst_n(apb_rst_n),
    .rst_n (apb_reset_n)
  );

  // A lightly loaded copy of the fab_clk reset drives cfg_ready, which has little time
  // left inside the port budget.
  reset_sync u_ready_reset_sync (
    .clk   (fab_clk),
    .arst_n(fab_rst_n),
    .rst_n (ready_reset_n)
  );

  // fab_clk domain reset as seen from apb_clk
  reset_sync u_fab_reset_seen (
    .clk   (apb_clk),
    .arst_n(fab_reset_n),
    .rst_n (fab_running)
  );

  assign fab_in_reset = !fab_running;

  // configuration stream
  assign cfg_ready = power_on & ready_reset_n;

  cfg_loader u_loader (
    .fab_clk     (fab_clk),
    .rst_n       (fab_reset_n),
    .cfg_valid   (cfg_valid),
    .cfg_data    (cfg_data),
    .cfg_ready   (cfg_ready),
    .tile_write  (tile_write),
    .write_side  (write_side),
    .write_track (write_track),
    .write_pair  (write_pair),
    .write_data  (write_data),
    .run_command (run_command),
    .stop_command(stop_command),
    .error_count (load_errors),
    .word_count  (load_words)
  );

  // a run word that meets the edge leaving on must not set the run request again
  assign run_accepted = run_command & power_on;

  sequencer #(
    .POINTER_COPIES(2),
    .BAND_COPIES   (4)
  ) u_sequencer (
    .fab_clk     (fab_clk),
    .rst_n       (fab_reset_n),
    .cfg_sync    (cfg_sync),
    .run_command (run_accepted),
    .stop_command(stop_command),
    .leave_on    (leave_on),
    .pointer     (pointer),
    .run         (run),
    .boundary_run(boundary_run),
    .sync_error  (sync_error),
    .status      (sequencer_state)
  );

  power_ctrl #(
    .TILES (8),
    .SEGMENTS(12),
    .BANDS (4)
  ) u_power (
    .fab_clk          (fab_clk),
    .rst_n            (fab_reset_n),
    .test_mode        (test_mode),
    .pwr_fab_ack      (pwr_fab_ack),
    .pwr_fab_req      (pwr_fab_req),
    .command_request  (command_request),
    .command_standby  (command_standby),
    .command_applied  (command_applied),
    .run_command      (run_command),
    .leave_on         (leave_on),
    .cfg_reload       (cfg_reload),
    .power_on         (power_on),
    .band_power_on    (band_power_on),
    .clamp            (clamp),
    .band_reset       (band_reset),
    .tile_reset       (tile_reset),
    .tile_clock_enable(tile_clock_enable),
    .status_code      (power_code),
    .ack_error        (ack_error)
  );

  // apb
  apb_slave u_apb (
    .apb_clk        (apb_clk),
    .rst_n          (apb_reset_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .fab_in_reset   (fab_in_reset),
    .command_pending(command_pending),
    .command_write  (command_write),
    .command_standby(write_standby),
    .power_code     (status_copy[1:0]),
    .sequencer_state(status_copy[3:2]),
    .cfg_reload     (status_copy[4]),
    .sync_error     (status_copy[5]),
    .ack_error      (status_copy[6]),
    .load_errors    (status_copy[22:7]),
    .load_words     (status_copy[38:23])
  );

  command_crossing u_command_crossing (
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_reset_n),
    .fab_in_reset (fab_in_reset),
    .write        (command_write),
    .write_standby(write_standby),
    .pending      (command_pending),
    .fab_clk      (fab_clk),
    .fab_rst_n    (fab_reset_n),
    .request      (command_request),
    .standby      (command_standby),
    .applied      (command_applied)
  );

  assign status_fields = {load_words, load_errors, ack_error, sync_error, cfg_reload, sequencer_state, power_code};

  status_crossing #(
    .WIDTH(39)
  ) u_status_crossing (
    .fab_clk  (fab_clk),
    .fab_rst_n(fab_reset_n),
    .fields   (status_fields),
    .apb_clk  (apb_clk),
    .apb_rst_n(apb_reset_n),
    .copy     (status_copy)
  );

  // boundary bands
  boundary_band #(
    .SEGMENTS(4)
  ) u_band_north (
    .fab_clk   (fab_clk),
    .rst_n     (fab_reset_n),
    .scan_en   (scan_en),
    .run       (boundary_run[NORTH]),
    .power_on  (band_power_on[NORTH]),
    .reset     (band_reset[SEGMENT_NORTH +: 4]),
    .clamp     (clamp[SEGMENT_NORTH +: 4]),
    .port_in   (trk_n_in),
    .tile_in   (north_in),
    .tile_out  (north_out),
    .port_out  (trk_n_out)
  );

  boundary_band #(
    .SEGMENTS(4)
  ) u_band_south (
    .fab_clk   (fab_clk),
    .rst_n     (fab_reset_n),
    .scan_en   (scan_en),
    .run       (boundary_run[SOUTH]),
    .power_on  (band_power_on[SOUTH]),
    .reset     (band_reset[SEGMENT_SOUTH +: 4]),
    .clamp     (clamp[SEGMENT_SOUTH +: 4]),
    .port_in   (trk_s_in),
    .tile_in   (south_in),
    .tile_out  (south_out),
    .port_out  (trk_s_out)
  );

  boundary_band #(
    .SEGMENTS(2)
  ) u_band_west (
    .fab_clk   (fab_clk),
    .rst_n     (fab_reset_n),
    .scan_en   (scan_en),
    .run       (boundary_run[WEST]),
    .power_on  (band_power_on[WEST]),
    .reset     (band_reset[SEGMENT_WEST +: 2]),
    .clamp     (clamp[SEGMENT_WEST +: 2]),
    .port_in   (trk_w_in),
    .tile_in   (west_in),
    .tile_out  (west_out),
    .port_out  (trk_w_out)
  );

  boundary_band #(
    .SEGMENTS(2)
  ) u_band_east (
    .fab_clk   (fab_clk),
    .rst_n     (fab_reset_n),
    .scan_en   (scan_en),
    .run       (boundary_run[EAST]),
    .power_on  (band_power_on[EAST]),
    .reset     (band_reset[SEGMENT_EAST +: 2]),
    .clamp     (clamp[SEGMENT_EAST +: 2]),
    .port_in   (trk_e_in),
    .tile_in   (east_in),
    .tile_out  (east_out),
    .port_out  (trk_e_out)
  );

  // spine: clock gate, write port and pointer registers of each tile
  for (genvar r = 0; r < 2; r++) begin : g_row
    for (genvar c = 0; c < 4; c++) begin : g_column
      clock_gate u_clock_gate (
        .clk        (fab_clk),
        .enable     (tile_clock_enable[4 * r + c]),
        .test_enable(scan_en),
        .gated_clk  (tile_clk[r][c])
      );

      assign tile_rst_n[r][c] = !tile_reset[4 * r + c];

      tile_port u_port (
        .fab_clk    (fab_clk),
        .rst_n      (fab_reset_n),
        .write      (tile_write[4 * r + c]),
        .write_side (write_side),
        .write_track(write_track),
        .write_pair (write_pair),
        .write_data (write_data),
        .pointer    (pointer[c / 2]),
        .run        (run[c / 2]),
        .cfg_we     (tile_we[r][c]),
        .cfg_side   (tile_side[r][c]),
        .cfg_track  (tile_track[r][c]),
        .cfg_pair   (tile_pair[r][c]),
        .cfg_wdata  (tile_wdata[r][c]),
        .seq_ptr    (tile_ptr[r][c]),
        .seq_run    (tile_run[r][c])
      );
    end
  end

  // north and south edges, and the spine crossing
  for (genvar c = 0; c < 4; c++) begin : g_edge_column
    assign tile_n_in[0][c] = north_in[64 * c +: 64];
    assign tile_n_in[1][c] = south_in[64 * c +: 64];
    assign north_out[64 * c +: 64] = tile_n_out[0][c];
    assign south_out[64 * c +: 64] = tile_n_out[1][c];
    assign tile_s_in[0][c] = tile_s_out[1][c];
    assign tile_s_in[1][c] = tile_s_out[0][c];
  end

  // west and east edges, and the abutted tiles
  for (genvar r = 0; r < 2; r++) begin : g_edge_row
    assign tile_w_in[r][0] = west_in[64 * r +: 64];
    assign tile_e_in[r][3] = east_in[64 * r +: 64];
    assign west_out[64 * r +: 64] = tile_w_out[r][0];
    assign east_out[64 * r +: 64] = tile_e_out[r][3];

    for (genvar c = 0; c < 3; c++) begin : g_abutment
      assign tile_w_in[r][c + 1] = tile_e_out[r][c];
      assign tile_e_in[r][c] = tile_w_out[r][c + 1];
    end
  end

  // one chain a tile, out through the west clamp of its row
  // Outside test mode the port stays low, like the always-on chains' ports, so functional
  // data on the stitched chain never reaches it.
  for (genvar r = 0; r < 2; r++) begin : g_tile_chain_row
    for (genvar c = 0; c < 4; c++) begin : g_tile_chain
      assign tile_scan_in[r][c] = scan_in[4 * r + c];
      assign scan_out[4 * r + c] = tile_scan_out[r][c] & !clamp[SEGMENT_WEST + r] & test_mode;
    end
  end

  // always-on chains are stitched in layout
  assign scan_out[9:8] = 2'b00;

  // tiles
  tile u_tile_0_0 (
    .fab_clk  (tile_clk[0][0]),
    .rst_n    (tile_rst_n[0][0]),
    .trk_n_in (tile_n_in[0][0]),
    .trk_e_in (tile_e_in[0][0]),
    .trk_s_in (tile_s_in[0][0]),
    .trk_w_in (tile_w_in[0][0]),
    .trk_n_out(tile_n_out[0][0]),
    .trk_e_out(tile_e_out[0][0]),
    .trk_s_out(tile_s_out[0][0]),
    .trk_w_out(tile_w_out[0][0]),
    .seq_ptr  (tile_ptr[0][0]),
    .seq_run  (tile_run[0][0]),
    .cfg_we   (tile_we[0][0]),
    .cfg_side (tile_side[0][0]),
    .cfg_track(tile_track[0][0]),
    .cfg_pair (tile_pair[0][0]),
    .cfg_wdata(tile_wdata[0][0]),
    .scan_en  (scan_en),
    .scan_in  (tile_scan_in[0][0]),
    .scan_out (tile_scan_out[0][0])
  );

  tile u_tile_0_1 (
    .fab_clk  (tile_clk[0][1]),
    .rst_n    (tile_rst_n[0][1]),
    .trk_n_in (tile_n_in[0][1]),
    .trk_e_in (tile_e_in[0][1]),
    .trk_s_in (tile_s_in[0][1]),
    .trk_w_in (tile_w_in[0][1]),
    .trk_n_out(tile_n_out[0][1]),
    .trk_e_out(tile_e_out[0][1]),
    .trk_s_out(tile_s_out[0][1]),
    .trk_w_out(tile_w_out[0][1]),
    .seq_ptr  (tile_ptr[0][1]),
    .seq_run  (tile_run[0][1]),
    .cfg_we   (tile_we[0][1]),
    .cfg_side (tile_side[0][1]),
    .cfg_track(tile_track[0][1]),
    .cfg_pair (tile_pair[0][1]),
    .cfg_wdata(tile_wdata[0][1]),
    .scan_en  (scan_en),
    .scan_in  (tile_scan_in[0][1]),
    .scan_out (tile_scan_out[0][1])
  );

  tile u_tile_0_2 (
    .fab_clk  (tile_clk[0][2]),
    .rst_n    (tile_rst_n[0][2]),
    .trk_n_in (tile_n_in[0][2]),
    .trk_e_in (tile_e_in[0][2]),
    .trk_s_in (tile_s_in[0][2]),
    .trk_w_in (tile_w_in[0][2]),
    .trk_n_out(tile_n_out[0][2]),
    .trk_e_out(tile_e_out[0][2]),
    .trk_s_out(tile_s_out[0][2]),
    .trk_w_out(tile_w_out[0][2]),
    .seq_ptr  (tile_ptr[0][2]),
    .seq_run  (tile_run[0][2]),
    .cfg_we   (tile_we[0][2]),
    .cfg_side (tile_side[0][2]),
    .cfg_track(tile_track[0][2]),
    .cfg_pair (tile_pair[0][2]),
    .cfg_wdata(tile_wdata[0][2]),
    .scan_en  (scan_en),
    .scan_in  (tile_scan_in[0][2]),
    .scan_out (tile_scan_out[0][2])
  );

  tile u_tile_0_3 (
    .fab_clk  (tile_clk[0][3]),
    .rst_n    (tile_rst_n[0][3]),
    .trk_n_in (tile_n_in[0][3]),
    .trk_e_in (tile_e_in[0][3]),
    .trk_s_in (tile_s_in[0][3]),
    .trk_w_in (tile_w_in[0][3]),
    .trk_n_out(tile_n_out[0][3]),
    .trk_e_out(tile_e_out[0][3]),
    .trk_s_out(tile_s_out[0][3]),
    .trk_w_out(tile_w_out[0][3]),
    .seq_ptr  (tile_ptr[0][3]),
    .seq_run  (tile_run[0][3]),
    .cfg_we   (tile_we[0][3]),
    .cfg_side (tile_side[0][3]),
    .cfg_track(tile_track[0][3]),
    .cfg_pair (tile_pair[0][3]),
    .cfg_wdata(tile_wdata[0][3]),
    .scan_en  (scan_en),
    .scan_in  (tile_scan_in[0][3]),
    .scan_out (tile_scan_out[0][3])
  );

  tile u_tile_1_0 (
    .fab_clk  (tile_clk[1][0]),
    .rst_n    (tile_rst_n[1][0]),
    .trk_n_in (tile_n_in[1][0]),
    .trk_e_in (tile_e_in[1][0]),
    .trk_s_in (tile_s_in[1][0]),
    .trk_w_in (tile_w_in[1][0]),
    .trk_n_out(tile_n_out[1][0]),
    .trk_e_out(tile_e_out[1][0]),
    .trk_s_out(tile_s_out[1][0]),
    .trk_w_out(tile_w_out[1][0]),
    .seq_ptr  (tile_ptr[1][0]),
    .seq_run  (tile_run[1][0]),
    .cfg_we   (tile_we[1][0]),
    .cfg_side (tile_side[1][0]),
    .cfg_track(tile_track[1][0]),
    .cfg_pair (tile_pair[1][0]),
    .cfg_wdata(tile_wdata[1][0]),
    .scan_en  (scan_en),
    .scan_in  (tile_scan_in[1][0]),
    .scan_out (tile_scan_out[1][0])
  );

  tile u_tile_1_1 (
    .fab_clk  (tile_clk[1][1]),
    .rst_n    (tile_rst_n[1][1]),
    .trk_n_in (tile_n_in[1][1]),
    .trk_e_in (tile_e_in[1][1]),
    .trk_s_in (tile_s_in[1][1]),
    .trk_w_in (tile_w_in[1][1]),
    .trk_n_out(tile_n_out[1][1]),
    .trk_e_out(tile_e_out[1][1]),
    .trk_s_out(tile_s_out[1][1]),
    .trk_w_out(tile_w_out[1][1]),
    .seq_ptr  (tile_ptr[1][1]),
    .seq_run  (tile_run[1][1]),
    .cfg_we   (tile_we[1][1]),
    .cfg_side (tile_side[1][1]),
    .cfg_track(tile_track[1][1]),
    .cfg_pair (tile_pair[1][1]),
    .cfg_wdata(tile_wdata[1][1]),
    .scan_en  (scan_en),
    .scan_in  (tile_scan_in[1][1]),
    .scan_out (tile_scan_out[1][1])
  );

  tile u_tile_1_2 (
    .fab_clk  (tile_clk[1][2]),
    .rst_n    (tile_rst_n[1][2]),
    .trk_n_in (tile_n_in[1][2]),
    .trk_e_in (tile_e_in[1][2]),
    .trk_s_in (tile_s_in[1][2]),
    .trk_w_in (tile_w_in[1][2]),
    .trk_n_out(tile_n_out[1][2]),
    .trk_e_out(tile_e_out[1][2]),
    .trk_s_out(tile_s_out[1][2]),
    .trk_w_out(tile_w_out[1][2]),
    .seq_ptr  (tile_ptr[1][2]),
    .seq_run  (tile_run[1][2]),
    .cfg_we   (tile_we[1][2]),
    .cfg_side (tile_side[1][2]),
    .cfg_track(tile_track[1][2]),
    .cfg_pair (tile_pair[1][2]),
    .cfg_wdata(tile_wdata[1][2]),
    .scan_en  (scan_en),
    .scan_in  (tile_scan_in[1][2]),
    .scan_out (tile_scan_out[1][2])
  );

  tile u_tile_1_3 (
    .fab_clk  (tile_clk[1][3]),
    .rst_n    (tile_rst_n[1][3]),
    .trk_n_in (tile_n_in[1][3]),
    .trk_e_in (tile_e_in[1][3]),
    .trk_s_in (tile_s_in[1][3]),
    .trk_w_in (tile_w_in[1][3]),
    .trk_n_out(tile_n_out[1][3]),
    .trk_e_out(tile_e_out[1][3]),
    .trk_s_out(tile_s_out[1][3]),
    .trk_w_out(tile_w_out[1][3]),
    .seq_ptr  (tile_ptr[1][3]),
    .seq_run  (tile_run[1][3]),
    .cfg_we   (tile_we[1][3]),
    .cfg_side (tile_side[1][3]),
    .cfg_track(tile_track[1][3]),
    .cfg_pair (tile_pair[1][3]),
    .cfg_wdata(tile_wdata[1][3]),
    .scan_en  (scan_en),
    .scan_in  (tile_scan_in[1][3]),
    .scan_out (tile_scan_out[1][3])
  );

endmodule
