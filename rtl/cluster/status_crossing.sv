module status_crossing #(
  parameter int WIDTH = 39
) (
  input  logic             fab_clk,
  input  logic             fab_rst_n,
  input  logic [WIDTH-1:0] fields,
  input  logic             apb_clk,
  input  logic             apb_rst_n,
  output logic [WIDTH-1:0] copy
);

  logic             request;
  logic             request_synced;
  logic             acknowledge;
  logic             acknowledge_synced;
  logic [WIDTH-1:0] snapshot;

  // fab side
  sync_2ff u_request_sync (
    .clk  (fab_clk),
    .rst_n(fab_rst_n),
    .d    (request),
    .q    (request_synced)
  );

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n)
      acknowledge <= 1'b0;
    else
      acknowledge <= request_synced;
  end

  // The snapshot has no reset, so it stays steady under a fab_clk reset while the apb
  // side may be copying it.
  always_ff @(posedge fab_clk) begin
    if (request_synced && !acknowledge)
      snapshot <= fields;
  end

  // apb side
  sync_2ff u_acknowledge_sync (
    .clk  (apb_clk),
    .rst_n(apb_rst_n),
    .d    (acknowledge),
    .q    (acknowledge_synced)
  );

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n)
      request <= 1'b0;
    else
      request <= !acknowledge_synced;
  end

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n)
      copy <= '0;
    else if (request && acknowledge_synced)
      copy <= snapshot;
  end

endmodule
