module command_crossing (
  input  logic       apb_clk,
  input  logic       apb_rst_n,
  input  logic       fab_in_reset,
  input  logic       write,
  input  logic       write_standby,
  output logic       pending,
  input  logic       fab_clk,
  input  logic       fab_rst_n,
  output logic       request,
  output logic       standby,
  input  logic       applied
);

  logic       request_held;
  logic       request_line;
  logic       standby_held;
  logic       acknowledge;
  logic       acknowledge_synced;
  logic       request_synced;
  logic       armed;

  // apb side
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n)
      request_held <= 1'b0;
    else if (fab_in_reset || acknowledge_synced)
      request_held <= 1'b0;
    else if (write)
      request_held <= 1'b1;
  end

  // steady while the request is up
  always_ff @(posedge apb_clk) begin
    if (write)
      standby_held <= write_standby;
  end

  // The request falls with the apb reset itself, before any apb_clk edge.
  assign request_line = request_held & apb_rst_n;

  sync_2ff u_acknowledge_sync (
    .clk  (apb_clk),
    .rst_n(apb_rst_n),
    .d    (acknowledge),
    .q    (acknowledge_synced)
  );

  assign pending = request_held | acknowledge_synced;

  // fab side
  sync_2ff u_request_sync (
    .clk  (fab_clk),
    .rst_n(fab_rst_n),
    .d    (request_line),
    .q    (request_synced)
  );

  // a request left high across a fab_clk reset is not taken
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n)
      armed <= 1'b0;
    else if (!request_synced)
      armed <= 1'b1;
  end

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n)
      acknowledge <= 1'b0;
    else if (applied)
      acknowledge <= 1'b1;
    else if (!request_synced)
      acknowledge <= 1'b0;
  end

  assign request = armed & request_synced & !acknowledge;
  assign standby = standby_held;

endmodule
