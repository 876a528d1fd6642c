module tile_mux #(
  parameter int CONTEXTS = 8,
  localparam int PAIRS = (CONTEXTS + 1) / 2
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  reset,
  input  logic [3:0]            pointer_p0,
  input  logic [3:0]            pointer_p1,
  input  logic                  run_d,
  input  logic                  keep_write,
  input  logic [PAIRS-1:0]      keep_pair,
  input  logic [1:0]            keep_data,
  input  logic                  store_write,
  input  logic [PAIRS-1:0]      store_pair,
  input  logic [1:0][6:0]       store_data,
  input  logic [7:0][7:0]       sources,
  output logic [7:0]            track
);

  localparam logic [6:0] IDLE_FIELDS = 7'h0c;

  logic [PAIRS-1:0]         keep_enable;
  logic [PAIRS-1:0]         keep_clock;
  logic [PAIRS-1:0]         store_enable;
  logic [PAIRS-1:0]         store_clock;
  logic [CONTEXTS-1:0]      keep;
  logic [CONTEXTS-1:0][6:0] fields;
  logic                     keep_read;
  logic                     keep_p1;
  logic [6:0]               fields_read;
  logic                     setting_enable;
  logic                     setting_clock;
  logic [3:0]               select;
  logic [1:0]               slot_index;
  logic                     slot_write;
  logic [3:0][7:0]          slots;
  logic [3:0]               slot_enable;
  logic [3:0]               slot_clock;
  logic [11:0][7:0]         choices;
  logic [11:0]              choice_enable;
  logic [7:0]               selected;
  logic                     track_enable;
  logic                     track_clock;

  // store clock gates
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    assign keep_enable[p] = reset || (keep_write && keep_pair[p]);
    assign store_enable[p] = reset || (store_write && store_pair[p]);

    clock_gate u_keep_gate (
      .clk        (clk),
      .enable     (keep_enable[p]),
      .test_enable(scan_en),
      .gated_clk  (keep_clock[p])
    );

    clock_gate u_store_gate (
      .clk        (clk),
      .enable     (store_enable[p]),
      .test_enable(scan_en),
      .gated_clk  (store_clock[p])
    );
  end

  // keep and context stores, reset values come on the write buses
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic       keep_bit;
    logic [6:0] word;

    always_ff @(posedge keep_clock[c / 2])
      keep_bit <= keep_data[c % 2];

    always_ff @(posedge store_clock[c / 2])
      word <= store_data[c % 2];

    assign keep[c] = keep_bit;
    assign fields[c] = word;
  end

  // p0 keep read
  always_comb begin
    keep_read = 1'b1;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (pointer_p0 == 4'(c))
        keep_read = keep[c];
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      keep_p1 <= 1'b1;
    else
      keep_p1 <= keep_read;
  end

  // p1 context read
  always_comb begin
    fields_read = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (pointer_p1 == 4'(c))
        fields_read = fields[c];
    end
  end

  // configuration register
  assign setting_enable = reset || !keep_p1;

  clock_gate u_setting_gate (
    .clk        (clk),
    .enable     (setting_enable),
    .test_enable(scan_en),
    .gated_clk  (setting_clock)
  );

  always_ff @(posedge setting_clock) begin
    if (reset)
      {slot_write, slot_index, select} <= IDLE_FIELDS;
    else
      {slot_write, slot_index, select} <= fields_read;
  end

  // d stage select
  assign choices[7:0] = sources;
  assign choices[11:8] = slots;

  // no choice in reset, so track and slots load 0
  always_comb begin
    for (int s = 0; s < 12; s++)
      choice_enable[s] = !reset && select == 4'(s);
  end

  always_comb begin
    selected = '0;
    for (int s = 0; s < 12; s++)
      selected = selected | (choices[s] & {8{choice_enable[s]}});
  end

  // track register
  assign track_enable = reset || run_d;

  clock_gate u_track_gate (
    .clk        (clk),
    .enable     (track_enable),
    .test_enable(scan_en),
    .gated_clk  (track_clock)
  );

  always_ff @(posedge track_clock)
    track <= selected;

  // slots
  for (genvar k = 0; k < 4; k++) begin : g_slot
    logic [7:0] value;

    assign slot_enable[k] = reset || (run_d && slot_write && slot_index == 2'(k));

    clock_gate u_slot_gate (
      .clk        (clk),
      .enable     (slot_enable[k]),
      .test_enable(scan_en),
      .gated_clk  (slot_clock[k])
    );

    always_ff @(posedge slot_clock[k])
      value <= selected;

    assign slots[k] = value;
  end

endmodule
