`timescale 1ns / 1ps

module flush_tb;

  `include "chains.svh"

  localparam int SETUP_CYCLES = 91;
  localparam int SETTLE_CYCLES = 8;
  localparam int EXTRA = 8;

  logic              fab_clk = 1'b0;
  logic              apb_clk = 1'b0;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] chain_in = '0;
  wire  [CHAINS-1:0] chain_out;
  bit                shifting = 0;
  int                failures = 0;
  int unsigned       state = 32'h2545_f491;

  task automatic fail(string message);
    failures++;
    $display("FAIL %s", message);
  endtask

  function automatic logic [31:0] random_word();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

`ifdef FLUSH_CLUSTER
  logic         fab_rst_n = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic [255:0] trk_n_in, trk_s_in;
  logic [127:0] trk_e_in, trk_w_in;
  logic         cfg_valid, cfg_sync;
  logic [31:0]  cfg_data;
  logic         apb_psel, apb_penable, apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic         pwr_fab_ack;
  wire  [255:0] trk_n_out, trk_s_out;
  wire  [127:0] trk_e_out, trk_w_out;
  wire  [31:0]  apb_prdata;
  wire          cfg_ready, cfg_reload, apb_pready, apb_pslverr, pwr_fab_req;

  cluster dut (
    .fab_clk    (fab_clk),
    .fab_rst_n  (fab_rst_n),
    .apb_clk    (apb_clk),
    .apb_rst_n  (apb_rst_n),
    .trk_n_in   (trk_n_in),
    .trk_n_out  (trk_n_out),
    .trk_s_in   (trk_s_in),
    .trk_s_out  (trk_s_out),
    .trk_e_in   (trk_e_in),
    .trk_e_out  (trk_e_out),
    .trk_w_in   (trk_w_in),
    .trk_w_out  (trk_w_out),
    .cfg_valid  (cfg_valid),
    .cfg_data   (cfg_data),
    .cfg_ready  (cfg_ready),
    .cfg_sync   (cfg_sync),
    .cfg_reload (cfg_reload),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .pwr_fab_req(pwr_fab_req),
    .pwr_fab_ack(pwr_fab_ack),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (chain_in),
    .scan_out   (chain_out)
  );

  task automatic set_resets(logic value);
    fab_rst_n = value;
    apb_rst_n = value;
  endtask

  task automatic drive_functional();
    for (int i = 0; i < 8; i++) begin
      trk_n_in[32 * i +: 32] = random_word();
      trk_s_in[32 * i +: 32] = random_word();
    end
    for (int i = 0; i < 4; i++) begin
      trk_e_in[32 * i +: 32] = random_word();
      trk_w_in[32 * i +: 32] = random_word();
    end
    {cfg_valid, cfg_sync, apb_psel, apb_penable, apb_pwrite, pwr_fab_ack, apb_paddr} = 18'(random_word());
    cfg_data = random_word();
    apb_pwdata = random_word();
  endtask
`else
  logic        rst_n = 1'b0;
  logic [63:0] trk_n_in, trk_e_in, trk_s_in, trk_w_in;
  logic [3:0]  seq_ptr;
  logic        seq_run, cfg_we;
  logic [1:0]  cfg_side;
  logic [2:0]  cfg_track, cfg_pair;
  logic [15:0] cfg_wdata;
  wire  [63:0] trk_n_out, trk_e_out, trk_s_out, trk_w_out;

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
    .scan_en  (scan_en),
    .scan_in  (chain_in[0]),
    .scan_out (chain_out[0])
  );

  task automatic set_resets(logic value);
    rst_n = value;
  endtask

  task automatic drive_functional();
    for (int i = 0; i < 2; i++) begin
      trk_n_in[32 * i +: 32] = random_word();
      trk_e_in[32 * i +: 32] = random_word();
      trk_s_in[32 * i +: 32] = random_word();
      trk_w_in[32 * i +: 32] = random_word();
    end
    {seq_ptr, seq_run, cfg_we, cfg_side, cfg_track, cfg_pair, cfg_wdata} = 30'(random_word());
  endtask
`endif

  `include "plant.svh"

  // One vector of the tester: inputs move at 0 ns, scan_out is strobed at 6 ns, and a pulsed
  // clock rises at 8 ns and falls at 10 ns, the next vector's 0 ns.
  task automatic vector(logic [CHAINS-1:0] scan_bits, output logic [CHAINS-1:0] strobed);
    fab_clk = 1'b0;
    apb_clk = 1'b0;
    chain_in = scan_bits;
    drive_functional();
    #6;
    strobed = chain_out;
    #2;
    fab_clk = 1'b1;
    apb_clk = 1'b1;
    #2;
  endtask

  function automatic bit flush_bit(int t);
    return t % 4 >= 2;
  endfunction

  initial begin
    logic [CHAINS-1:0] strobed;
    int longest;
    int length;
    int wrong [CHAINS];
    int unknown [CHAINS];
    int first_wrong [CHAINS];
    bit expected;

    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (LENGTH[i] > longest)
        longest = LENGTH[i];
      wrong[i] = 0;
      unknown[i] = 0;
      first_wrong[i] = -1;
    end
    length = longest + EXTRA;
    $display("NOTE flush of %0d bits (0011 repeated) into %0d chains, longest %0d", length, CHAINS, longest);

    // setup: resets low through the regulator wait, then high while the synchronizers settle
    set_resets(1'b0);
    repeat (SETUP_CYCLES) vector('0, strobed);
    set_resets(1'b1);
    repeat (SETTLE_CYCLES) vector('0, strobed);

    shifting = 1;
    for (int t = 0; t < length; t++) begin
      vector({CHAINS{flush_bit(t)}}, strobed);
      for (int i = 0; i < CHAINS; i++) begin
        if (t < LENGTH[i])
          continue;
        expected = flush_bit(t - LENGTH[i]) ^ PARITY[i];
        if ($isunknown(strobed[i])) begin
          unknown[i]++;
        end else if (strobed[i] !== expected) begin
          wrong[i]++;
        end
        if (first_wrong[i] < 0 && strobed[i] !== expected)
          first_wrong[i] = t - LENGTH[i];
      end
    end
    shifting = 0;
    fab_clk = 1'b0;
    apb_clk = 1'b0;

    for (int i = 0; i < CHAINS; i++) begin
      if (LENGTH[i] == 0)
        fail($sformatf("%s: not traced, so not flushed", CHAIN_NAME[i]));
      else if (wrong[i] > 0 || unknown[i] > 0)
        fail($sformatf("%s: %0d of %0d bits wrong and %0d unknown after %0d shifts, first at bit %0d",
                       CHAIN_NAME[i], wrong[i], length - LENGTH[i], unknown[i], LENGTH[i], first_wrong[i]));
      else
        $display("PASS %s: %0d flops, %0d bits of the flush after exactly %0d shifts%s", CHAIN_NAME[i],
                 LENGTH[i], length - LENGTH[i], LENGTH[i], PARITY[i] ? ", inverted" : "");
    end
    plant_report();
    $display("END %0d failures", failures);
    $finish;
  end

endmodule
