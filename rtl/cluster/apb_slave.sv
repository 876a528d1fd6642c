module apb_slave
  import rtc_pkg::*;
(
  input  logic        apb_clk,
  input  logic        rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        fab_in_reset,
  input  logic        command_pending,
  output logic        command_write,
  output logic        command_standby,
  input  logic [1:0]  power_code,
  input  logic [1:0]  sequencer_state,
  input  logic        cfg_reload,
  input  logic        sync_error,
  input  logic        ack_error,
  input  logic [15:0] load_errors,
  input  logic [15:0] load_words
);

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CMD = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_LOAD_ERRORS = 12'h00c;
  localparam logic [11:0] ADDRESS_LOAD_WORDS = 12'h010;
  localparam logic [31:0] ID = {16'h5254, 8'h01, 8'(CONTEXTS)};

  logic        setup;
  logic        read_setup;
  logic        write_setup;
  logic        access;
  logic        to_id;
  logic        to_cmd;
  logic        to_status;
  logic        to_load_errors;
  logic        to_load_words;
  logic        listed;
  logic        command_valid;
  logic        read_id;
  logic        read_status;
  logic        read_load_errors;
  logic        read_load_words;
  logic        command_select;
  logic        request_error;
  logic        command_refused;
  logic [31:0] status;

  assign setup = apb_psel & !apb_penable;
  assign access = apb_psel & apb_penable;
  assign read_setup = setup & !apb_pwrite;
  assign write_setup = setup & apb_pwrite;

  assign to_id = apb_paddr == ADDRESS_ID;
  assign to_cmd = apb_paddr == ADDRESS_CMD;
  assign to_status = apb_paddr == ADDRESS_STATUS;
  assign to_load_errors = apb_paddr == ADDRESS_LOAD_ERRORS;
  assign to_load_words = apb_paddr == ADDRESS_LOAD_WORDS;
  assign listed = to_id | to_cmd | to_status | to_load_errors | to_load_words;
  assign command_valid = apb_pwdata == 32'd1 || apb_pwdata == 32'd2;

  // Address and data are decoded in the setup cycle, because the port budgets leave no
  // time for a path from the inputs to the outputs. The pending command and the fab_clk
  // reset are taken in the access cycle itself, from registers.
  // The decode has no reset and holds through the access phase, so a setup cycle that
  // falls in the last cycle of an apb reset still completes in the first cycle after it.
  always_ff @(posedge apb_clk) begin
    if (setup) begin
      read_id <= read_setup & to_id;
      read_status <= read_setup & to_status;
      read_load_errors <= read_setup & to_load_errors;
      read_load_words <= read_setup & to_load_words;
      command_select <= write_setup & to_cmd & command_valid;
      request_error <= (read_setup & !listed) | (write_setup & !(to_cmd & command_valid));
    end
  end

  assign command_refused = access & command_select & (command_pending | fab_in_reset);
  assign command_write = command_select & !command_refused & access;
  assign command_standby = apb_pwdata[1];

  // response
  assign status = {22'd0, ack_error, sync_error, cfg_reload, sequencer_state, fab_in_reset, command_pending, 1'b0, power_code};

  assign apb_pready = rst_n;
  assign apb_pslverr = rst_n & ((access & request_error) | command_refused);

  always_comb begin
    apb_prdata = '0;
    if (rst_n && access && read_id)
      apb_prdata = ID;
    if (rst_n && access && read_status)
      apb_prdata = status;
    if (rst_n && access && read_load_errors)
      apb_prdata = {16'd0, load_errors};
    if (rst_n && access && read_load_words)
      apb_prdata = {16'd0, load_words};
  end

endmodule
