// Power sequencer for the switched tile rail.
module power_sequencer (
  input  logic       clk,
  input  logic       rst_n,         // synchronized symbol-domain reset
  input  logic       test_mode,
  input  logic       rail_good,     // synchronized tile_rail_good
  input  logic       power_req,
  input  logic [7:0] reset_cycles,
  input  logic [7:0] fill_cycles,
  input  logic [7:0] ramp_timeout,  // units of 4,096 cycles, 0 for none

  output logic       tile_rail_en,
  output logic       isolate_n,     // low clamps the tile outputs
  output logic       tile_rst_n,
  output logic       bypass_sel,
  output logic       startup_load,

  output logic [2:0] state,
  output logic       tiles_on,
  output logic       fault_held,
  output logic       fault_event,   // two clk cycles, so that reg_clk sees it once
  output logic       timeout_event  // the same for a ramp timeout
);

  typedef enum logic [2:0] {
    OFF   = 3'd0,
    RAMP  = 3'd1,
    RESET = 3'd2,
    WARM  = 3'd3,
    ON    = 3'd4,
    DRAIN = 3'd5
  } seq_state_t;

  localparam logic [7:0] RESET_RELEASE = 8'd2;  // WARM cycle in which the tile reset is released
  localparam logic [7:0] SEED_STEP     = 8'd4;  // WARM cycle of the start-up seed load
  localparam logic [7:0] DRAIN_CLAMP   = 8'd2;
  localparam logic [7:0] DRAIN_RESET   = 8'd3;
  localparam logic [7:0] DRAIN_STEPS   = 8'd4;

  seq_state_t  state_q;
  seq_state_t  state_next;
  logic [7:0]  elapsed_q;     // cycles spent in the state, 1 in its first cycle
  logic [7:0]  elapsed_next;
  logic [11:0] ramp_step_q;   // cycle within the unit, 0 in RAMP's first cycle
  logic [7:0]  ramp_units_q;  // units completed in RAMP
  logic        unit_end;
  logic        timeout_now;
  logic        fault_held_q;
  logic        fault_now;
  logic        fault_first_q;
  logic        fault_event_q;
  logic        timeout_first_q;
  logic        timeout_event_q;

  logic       rail_en_q;
  logic       clamp_q;
  logic       tile_reset_q;
  logic       bypass_q;
  logic       load_q;
  logic       rail_en_next;
  logic       clamp_next;
  logic       tile_reset_next;
  logic       bypass_next;
  logic       load_next;

  // RAIL LOSS
  assign fault_now = !rail_good && (state_q inside {RESET, WARM, ON, DRAIN});

  // RAMP TIMEOUT
  // Rail-good seen in the cycle of the timeout wins, so RESET follows then.
  assign unit_end    = state_q == RAMP && ramp_step_q == 12'hFFF;
  assign timeout_now = unit_end && ramp_timeout != 8'd0 && !rail_good
                       && {1'b0, ramp_units_q} + 9'd1 >= {1'b0, ramp_timeout};

  // NEXT STATE
  always_comb begin
    state_next = state_q;
    case (state_q)
      OFF: begin
        if (power_req && !rail_good && !fault_held_q)
          state_next = RAMP;
      end
      RAMP: begin
        if (rail_good)
          state_next = RESET;
        else if (timeout_now)
          state_next = OFF;
      end
      RESET: begin
        if (elapsed_q >= reset_cycles)
          state_next = WARM;
      end
      WARM: begin
        if (elapsed_q >= fill_cycles && elapsed_q >= SEED_STEP)
          state_next = ON;
      end
      ON: begin
        if (!power_req)
          state_next = DRAIN;
      end
      DRAIN: begin
        if (elapsed_q >= DRAIN_STEPS)
          state_next = OFF;
      end
      default: state_next = OFF;
    endcase

    if (fault_now)
      state_next = OFF;
  end

  // CYCLES IN STATE
  always_comb begin
    if (state_next != state_q)
      elapsed_next = 8'd1;
    else if (elapsed_q != 8'hFF)
      elapsed_next = elapsed_q + 8'd1;
    else
      elapsed_next = elapsed_q;
  end

  // OUTPUTS OF THE NEXT STATE
  always_comb begin
    rail_en_next    = 1'b1;
    clamp_next      = 1'b1;
    tile_reset_next = 1'b1;
    bypass_next     = 1'b1;
    load_next       = 1'b0;
    case (state_next)
      OFF: begin
        rail_en_next = 1'b0;
      end
      WARM: begin
        clamp_next      = 1'b0;
        tile_reset_next = elapsed_next < RESET_RELEASE;
        load_next       = elapsed_next == SEED_STEP;
      end
      ON: begin
        clamp_next      = 1'b0;
        tile_reset_next = 1'b0;
        bypass_next     = 1'b0;
      end
      DRAIN: begin
        rail_en_next    = elapsed_next < DRAIN_STEPS;
        clamp_next      = elapsed_next >= DRAIN_CLAMP;
        tile_reset_next = elapsed_next >= DRAIN_RESET;
      end
      default: begin
      end
    endcase
  end

  // STATE AND OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q      <= OFF;
      elapsed_q    <= 8'd1;
      rail_en_q    <= 1'b0;
      clamp_q      <= 1'b1;
      tile_reset_q <= 1'b1;
      bypass_q     <= 1'b1;
      load_q       <= 1'b0;
    end else begin
      state_q      <= state_next;
      elapsed_q    <= elapsed_next;
      rail_en_q    <= rail_en_next;
      clamp_q      <= clamp_next;
      tile_reset_q <= tile_reset_next;
      bypass_q     <= bypass_next;
      load_q       <= load_next;
    end
  end

  // RAMP COUNT
  // The unit count stops at its top, so that a timeout switched off during
  // RAMP never wraps it.
  always_ff @(posedge clk) begin
    if (!rst_n || state_q != RAMP) begin
      ramp_step_q  <= '0;
      ramp_units_q <= '0;
    end else begin
      ramp_step_q <= ramp_step_q + 12'd1;
      if (unit_end && ramp_units_q != 8'hFF)
        ramp_units_q <= ramp_units_q + 8'd1;
    end
  end

  // FAULT HOLD AND EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault_held_q    <= 1'b0;
      fault_first_q   <= 1'b0;
      fault_event_q   <= 1'b0;
      timeout_first_q <= 1'b0;
      timeout_event_q <= 1'b0;
    end else begin
      if (fault_now || timeout_now)
        fault_held_q <= 1'b1;
      else if (!power_req)
        fault_held_q <= 1'b0;
      fault_first_q   <= fault_now;
      fault_event_q   <= fault_now || fault_first_q;
      timeout_first_q <= timeout_now;
      timeout_event_q <= timeout_now || timeout_first_q;
    end
  end

  // TEST OVERRIDE
  // test_mode is static, so the override gates sit after the output registers
  // and still hold while those registers shift scan data.
  assign tile_rail_en = rail_en_q || test_mode;
  assign isolate_n    = !clamp_q || test_mode;
  assign tile_rst_n   = test_mode ? rst_n : !tile_reset_q;
  assign bypass_sel   = bypass_q;
  assign startup_load = load_q;

  // STATUS
  assign state         = state_q;
  assign tiles_on      = !bypass_q;
  assign fault_held    = fault_held_q;
  assign fault_event   = fault_event_q;
  assign timeout_event = timeout_event_q;

endmodule
