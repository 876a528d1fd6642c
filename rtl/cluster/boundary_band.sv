module boundary_band #(
  parameter int SEGMENTS = 4
) (
  input  logic                   fab_clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   run,
  input  logic                   power_on,
  input  logic [SEGMENTS-1:0]    reset,
  input  logic [SEGMENTS-1:0]    clamp,
  input  logic [SEGMENTS*64-1:0] port_in,
  output logic [SEGMENTS*64-1:0] tile_in,
  input  logic [SEGMENTS*64-1:0] tile_out,
  output logic [SEGMENTS*64-1:0] port_out
);

  // one segment faces one tile
  for (genvar s = 0; s < SEGMENTS; s++) begin : g_segment
    logic load;
    logic enable;

    // run bit of this D stage
    always_ff @(posedge fab_clk) begin
      if (!rst_n)
        load <= 1'b0;
      else
        load <= run;
    end

    assign enable = (load & power_on) | reset[s];

    for (genvar k = 0; k < 8; k++) begin : g_track
      logic       track_clk;
      logic [7:0] incoming;
      logic [7:0] outgoing;

      clock_gate u_clock_gate (
        .clk        (fab_clk),
        .enable     (enable),
        .test_enable(scan_en),
        .gated_clk  (track_clk)
      );

      // The clamp is on whenever the reset is, so the clamp alone zeroes the outgoing
      // register during a reset.
      always_ff @(posedge track_clk) begin
        incoming <= port_in[64 * s + 8 * k +: 8] & {8{!reset[s]}};
        outgoing <= tile_out[64 * s + 8 * k +: 8] & {8{!clamp[s]}};
      end

      assign tile_in[64 * s + 8 * k +: 8] = incoming;
      assign port_out[64 * s + 8 * k +: 8] = outgoing;
    end
  end

endmodule
