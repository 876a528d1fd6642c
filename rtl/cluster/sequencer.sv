module sequencer
  import rtc_pkg::*;
#(
  parameter int POINTER_COPIES = 2,
  parameter int BAND_COPIES = 4
) (
  input  logic                           fab_clk,
  input  logic                           rst_n,
  input  logic                           cfg_sync,
  input  logic                           run_command,
  input  logic                           stop_command,
  input  logic                           leave_on,
  output logic [POINTER_COPIES-1:0][3:0] pointer,
  output logic [POINTER_COPIES-1:0]      run,
  output logic [BAND_COPIES-1:0]         boundary_run,
  output logic                           sync_error,
  output logic [1:0]                     status
);

  // kinds carry their status code
  typedef enum logic [1:0] {
    IDLE = 2'd0,
    PRIMING = 2'd2,
    RUNNING = 2'd3
  } cycle_kind_t;

  localparam logic [3:0] LAST_CONTEXT = 4'(CONTEXTS - 1);

  // upcoming_context names the context whose D stage is five cycles ahead, so a pulse
  // seen in cycle s+1 is on the wrap when it reads 6 mod C and relocks to 7 mod C.
  localparam logic [3:0] WRAP_CONTEXT = 4'(6 % CONTEXTS);
  localparam logic [3:0] LOCK_CONTEXT = 4'(7 % CONTEXTS);

  logic        sync_seen;
  logic        locked;
  logic        run_request;
  logic [3:0]  upcoming_context;
  cycle_kind_t last_kind;
  cycle_kind_t decision;
  cycle_kind_t current_kind;
  logic        boundary;
  logic        on_wrap;
  logic        relock;
  logic        sync_fault;
  logic [1:0]  run_delay;

  // input register
  always_ff @(posedge fab_clk) begin
    if (!rst_n)
      sync_seen <= 1'b0;
    else
      sync_seen <= cfg_sync;
  end

  // run request
  always_ff @(posedge fab_clk) begin
    if (!rst_n)
      run_request <= 1'b0;
    else if (stop_command || leave_on)
      run_request <= 1'b0;
    else if (run_command)
      run_request <= 1'b1;
  end

  // user cycle decision
  assign boundary = upcoming_context == 4'd0;

  always_comb begin
    if (!locked || !run_request)
      decision = IDLE;
    else if (last_kind == IDLE)
      decision = PRIMING;
    else
      decision = RUNNING;
  end

  assign current_kind = boundary ? decision : last_kind;

  always_ff @(posedge fab_clk) begin
    if (!rst_n)
      last_kind <= IDLE;
    else if (boundary)
      last_kind <= decision;
  end

  // lock to cfg_sync
  // A pulse that meets a decision in the same cycle is judged against that decision,
  // because a relock then would cut the user cycle just decided.
  assign on_wrap = upcoming_context == WRAP_CONTEXT;
  assign relock = sync_seen & (!locked | (!on_wrap & current_kind == IDLE));
  assign sync_fault = sync_seen & locked & !on_wrap & current_kind != IDLE;

  always_ff @(posedge fab_clk) begin
    if (!rst_n)
      locked <= 1'b0;
    else if (sync_seen)
      locked <= 1'b1;
  end

  always_ff @(posedge fab_clk) begin
    if (!rst_n)
      upcoming_context <= 4'd0;
    else if (relock)
      upcoming_context <= LOCK_CONTEXT;
    else if (upcoming_context == LAST_CONTEXT)
      upcoming_context <= 4'd0;
    else
      upcoming_context <= upcoming_context + 4'd1;
  end

  always_ff @(posedge fab_clk) begin
    if (!rst_n)
      sync_error <= 1'b0;
    else if (sync_fault)
      sync_error <= 1'b1;
  end

  // pointer register, four cycles ahead of the D stage
  for (genvar k = 0; k < POINTER_COPIES; k++) begin : g_pointer
    always_ff @(posedge fab_clk) begin
      if (!rst_n) begin
        pointer[k] <= NO_CONTEXT;
        run[k] <= 1'b0;
      end else begin
        pointer[k] <= current_kind == IDLE ? NO_CONTEXT : upcoming_context;
        run[k] <= current_kind == RUNNING;
      end
    end
  end

  // run bit toward the boundary bands, one cycle ahead of the D stage
  always_ff @(posedge fab_clk) begin
    if (!rst_n)
      run_delay <= '0;
    else
      run_delay <= {run_delay[0], run[0]};
  end

  always_ff @(posedge fab_clk) begin
    if (!rst_n)
      boundary_run <= '0;
    else
      boundary_run <= {BAND_COPIES{run_delay[1]}};
  end

  assign status = last_kind == IDLE ? {1'b0, run_request} : last_kind;

endmodule
