module tile_control #(
  parameter int CONTEXTS = 8,
  localparam int PAIRS = (CONTEXTS + 1) / 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [3:0]            seq_ptr,
  input  logic                  seq_run,
  input  logic                  cfg_we,
  input  logic [1:0]            cfg_side,
  input  logic [2:0]            cfg_track,
  input  logic [2:0]            cfg_pair,
  input  logic [15:0]           cfg_wdata,
  output logic [3:0]            reset,
  output logic [3:0][3:0]       pointer_p0,
  output logic [3:0][3:0]       pointer_p1,
  output logic [3:0]            run_d,
  output logic [31:0]           keep_write,
  output logic [PAIRS-1:0]      keep_pair,
  output logic [1:0]            keep_data,
  output logic [31:0]           store_write,
  output logic [PAIRS-1:0]      store_pair,
  output logic [1:0][6:0]       store_data
);

  localparam logic [3:0] NO_CONTEXT = 4'd15;
  localparam logic [6:0] IDLE_FIELDS = 7'h0c;

  logic            port_reset;
  logic            we_w1;
  logic [4:0]      mux_w1;
  logic [2:0]      pair_w1;
  logic [15:0]     data_w1;
  logic            we_w2;
  logic [4:0]      mux_w2;
  logic [2:0]      pair_w2;
  logic [1:0][6:0] fields_w2;

  // reset, pointer and run bit per side group
  for (genvar g = 0; g < 4; g++) begin : g_group
    logic run_p0;
    logic run_p1;

    always_ff @(posedge clk)
      reset[g] <= !rst_n;

    always_ff @(posedge clk) begin
      if (reset[g]) begin
        pointer_p0[g] <= NO_CONTEXT;
        run_p0 <= 1'b0;
        pointer_p1[g] <= NO_CONTEXT;
        run_p1 <= 1'b0;
        run_d[g] <= 1'b0;
      end else begin
        pointer_p0[g] <= seq_ptr;
        run_p0 <= seq_run;
        pointer_p1[g] <= pointer_p0[g];
        run_p1 <= run_p0;
        run_d[g] <= run_p1;
      end
    end
  end

  // write port reset
  always_ff @(posedge clk)
    port_reset <= !rst_n;

  // w1 stage
  always_ff @(posedge clk) begin
    if (port_reset) begin
      we_w1 <= 1'b0;
      mux_w1 <= '0;
      pair_w1 <= '0;
      data_w1 <= '0;
    end else begin
      we_w1 <= cfg_we;
      mux_w1 <= {cfg_side, cfg_track};
      pair_w1 <= cfg_pair;
      data_w1 <= cfg_wdata;
    end
  end

  // w2 stage
  always_ff @(posedge clk) begin
    if (port_reset) begin
      we_w2 <= 1'b0;
      mux_w2 <= '0;
      pair_w2 <= '0;
      fields_w2 <= '0;
    end else begin
      we_w2 <= we_w1;
      mux_w2 <= mux_w1;
      pair_w2 <= pair_w1;
      fields_w2[0] <= data_w1[6:0];
      fields_w2[1] <= data_w1[14:8];
    end
  end

  // multiplexer decode
  for (genvar m = 0; m < 32; m++) begin : g_mux
    assign keep_write[m] = we_w1 && mux_w1 == 5'(m);
    assign store_write[m] = we_w2 && mux_w2 == 5'(m);
  end

  // pair decode, pairs past the last one match nothing
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    assign keep_pair[p] = pair_w1 == 3'(p);
    assign store_pair[p] = pair_w2 == 3'(p);
  end

  // the stores load their reset values from these buses while reset is set,
  // which saves a reset gate on every store flip-flop
  assign keep_data[0] = !port_reset && data_w1[7];
  assign keep_data[1] = !port_reset && data_w1[15];
  assign store_data[0] = port_reset ? IDLE_FIELDS : fields_w2[0];
  assign store_data[1] = port_reset ? IDLE_FIELDS : fields_w2[1];

endmodule
