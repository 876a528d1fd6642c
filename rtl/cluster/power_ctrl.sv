module power_ctrl #(
  parameter int TILES = 8,
  parameter int SEGMENTS = 12,
  parameter int BANDS = 4
) (
  input  logic                fab_clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                pwr_fab_ack,
  output logic                pwr_fab_req,
  input  logic                command_request,
  input  logic                command_standby,
  output logic                command_applied,
  input  logic                run_command,
  output logic                leave_on,
  output logic                cfg_reload,
  output logic                power_on,
  output logic [BANDS-1:0]    band_power_on,
  output logic [SEGMENTS-1:0] clamp,
  output logic [SEGMENTS-1:0] band_reset,
  output logic [TILES-1:0]    tile_reset,
  output logic [TILES-1:0]    tile_clock_enable,
  output logic [1:0]          status_code,
  output logic                ack_error
);

  typedef enum logic [3:0] {
    AFTER_RESET,
    OFF,
    WAKE_REQUEST,
    WAKE_RESET,
    WAKE_CLAMP,
    ON,
    STANDBY_CLAMP,
    STANDBY_RESET,
    STANDBY_CLOCK,
    STANDBY_RELEASE
  } power_state_t;

  localparam logic [9:0] QUIET_LAST = 10'd1023;
  localparam logic [9:0] WAKE_RESET_LAST = 10'd15;
  localparam logic [9:0] STANDBY_RESET_LAST = 10'd3;

  logic                ack_synced;
  logic                ack_filtered;
  logic [2:0]          ack_count;
  power_state_t        state;
  power_state_t        state_next;
  logic                fault;
  logic [9:0]          timer;
  logic                timer_clear;
  logic                timed;
  logic                request_next;
  logic                tile_reset_next;
  logic                tile_clock_next;
  logic                request;
  logic [SEGMENTS-1:0] clamp_on;
  logic [SEGMENTS-1:0] band_reset_on;
  logic [TILES-1:0]    reset_on;
  logic [TILES-1:0]    clock_on;

  // acknowledge filter
  sync_2ff u_ack_sync (
    .clk  (fab_clk),
    .rst_n(rst_n),
    .d    (pwr_fab_ack | test_mode),
    .q    (ack_synced)
  );

  always_ff @(posedge fab_clk) begin
    if (!rst_n) begin
      ack_filtered <= 1'b0;
      ack_count <= '0;
    end else if (ack_synced == ack_filtered) begin
      ack_count <= '0;
    end else if (ack_count == 3'd7) begin
      ack_filtered <= ack_synced;
      ack_count <= '0;
    end else begin
      ack_count <= ack_count + 3'd1;
    end
  end

  // state machine
  always_comb begin
    state_next = state;
    command_applied = 1'b0;
    fault = 1'b0;
    case (state)
      AFTER_RESET: begin
        if (!ack_filtered && timer == QUIET_LAST)
          state_next = WAKE_REQUEST;
      end
      OFF: begin
        if (command_request && command_standby) begin
          command_applied = 1'b1;
        end else if (command_request && !ack_filtered) begin
          command_applied = 1'b1;
          state_next = WAKE_REQUEST;
        end
      end
      WAKE_REQUEST: begin
        if (ack_filtered)
          state_next = WAKE_RESET;
      end
      WAKE_RESET: begin
        if (!ack_filtered)
          fault = 1'b1;
        else if (timer == WAKE_RESET_LAST)
          state_next = WAKE_CLAMP;
      end
      WAKE_CLAMP: begin
        if (!ack_filtered)
          fault = 1'b1;
        else
          state_next = ON;
      end
      ON: begin
        if (!ack_filtered) begin
          fault = 1'b1;
        end else if (command_request) begin
          command_applied = 1'b1;
          if (command_standby)
            state_next = STANDBY_CLAMP;
        end
      end
      STANDBY_CLAMP: begin
        state_next = STANDBY_RESET;
      end
      STANDBY_RESET: begin
        if (timer == STANDBY_RESET_LAST)
          state_next = STANDBY_CLOCK;
      end
      STANDBY_CLOCK: begin
        state_next = STANDBY_RELEASE;
      end
      STANDBY_RELEASE: begin
        if (!ack_filtered)
          state_next = OFF;
      end
      default: begin
        state_next = STANDBY_RELEASE;
      end
    endcase
    if (fault)
      state_next = STANDBY_RELEASE;
  end

  always_ff @(posedge fab_clk) begin
    if (!rst_n)
      state <= AFTER_RESET;
    else
      state <= state_next;
  end

  assign leave_on = state == ON && state_next != ON;

  // one timer for the quiet wait and both reset holds
  assign timer_clear = state_next != state || (state == AFTER_RESET && ack_filtered);
  assign timed = state == AFTER_RESET || state == WAKE_RESET || state == STANDBY_RESET;

  always_ff @(posedge fab_clk) begin
    if (!rst_n)
      timer <= '0;
    else if (timer_clear)
      timer <= '0;
    else if (timed)
      timer <= timer + 10'd1;
  end

  // flags
  always_ff @(posedge fab_clk) begin
    if (!rst_n)
      ack_error <= 1'b0;
    else if (fault)
      ack_error <= 1'b1;
  end

  always_ff @(posedge fab_clk) begin
    if (!rst_n)
      cfg_reload <= 1'b0;
    else if (leave_on || run_command)
      cfg_reload <= 1'b0;
    else if (state == WAKE_CLAMP && state_next == ON)
      cfg_reload <= 1'b1;
  end

  always_ff @(posedge fab_clk) begin
    if (!rst_n) begin
      power_on <= 1'b0;
      band_power_on <= '0;
    end else begin
      power_on <= state_next == ON;
      band_power_on <= {BANDS{state_next == ON}};
    end
  end

  always_comb begin
    case (state)
      OFF: status_code = 2'd0;
      ON: status_code = 2'd2;
      STANDBY_CLAMP: status_code = 2'd3;
      STANDBY_RESET: status_code = 2'd3;
      STANDBY_CLOCK: status_code = 2'd3;
      STANDBY_RELEASE: status_code = 2'd3;
      default: status_code = 2'd1;
    endcase
  end

  // outputs by the state they enter
  assign request_next = state_next != AFTER_RESET && state_next != OFF && state_next != STANDBY_RELEASE;
  assign tile_reset_next = state_next != WAKE_CLAMP && state_next != ON && state_next != STANDBY_CLAMP;
  assign tile_clock_next = state_next inside {WAKE_RESET, WAKE_CLAMP, ON, STANDBY_CLAMP, STANDBY_RESET};

  // outputs, asynchronously reset so that they hold safe values before any edge
  always_ff @(posedge fab_clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      clamp_on <= '1;
      band_reset_on <= '1;
      reset_on <= '1;
      clock_on <= '0;
    end else begin
      request <= request_next;
      clamp_on <= {SEGMENTS{state_next != ON}};
      band_reset_on <= {SEGMENTS{tile_reset_next}};
      reset_on <= {TILES{tile_reset_next}};
      clock_on <= {TILES{tile_clock_next}};
    end
  end

  // test mode overrides
  assign pwr_fab_req = request | test_mode;
  assign clamp = clamp_on & {SEGMENTS{!test_mode}};
  assign band_reset = band_reset_on & {SEGMENTS{!test_mode}};
  assign tile_reset = reset_on & {TILES{!test_mode}};
  assign tile_clock_enable = clock_on | {TILES{test_mode}};

endmodule
