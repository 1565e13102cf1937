package nbic_env_pkg;

  import nbic_pkg::*;
  import nbic_model_pkg::*;
  import scanner_model_pkg::frame_t;
  import scanner_model_pkg::power_t;
  import scanner_model_pkg::seeds_t;
  import nbic_tb_pkg::*;

  class nbic_env;

    localparam int HISTORY = 64;
    localparam int MAX_DELAY = 32;
    localparam int ASSERT_MARGIN = 3;       // clk cycles for a synchronized reset to act
    localparam int RELEASE_MARGIN = 3;      // clk cycles before samples are taken again
    localparam int ERROR_LIMIT = 10;

    virtual nbic_tb_if vif;
    virtual axil_if    vif_axi;
    axil_master        master;

    // RUN SETTINGS
    string  test_name;
    int     run_seed;
    real    period_ns;
    longint watchdog_cycles;
    int     errors;

    // RESULT
    task finish_run();
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL");
      $finish;
    endtask

    function void fail(string message);
      errors++;
      $display("ERROR cycle %0d (%0t): %s", vif.cycle, $realtime, message);
      if (errors >= ERROR_LIMIT) begin
        $display("%0d errors, run stopped", errors);
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    // PAIR ENGINE STATE
    typedef enum int {
      EXPECT_NONE,
      EXPECT_BYPASS,
      EXPECT_MODEL,
      EXPECT_MODEL_THEN_BYPASS
    } expect_t;

    // History entries: 0 no sample, 1 sample taken, 2 taken or dropped (reset edge)
    byte            history_state [PAIRS][HISTORY];
    logic [Y_W-1:0] history_value [PAIRS][HISTORY];
    int             history_symbol [PAIRS][HISTORY];
    logic [E_W-1:0] slicer_line_data  [PAIRS][MAX_DELAY];
    logic           slicer_line_valid [PAIRS][MAX_DELAY];

    stream_gen  gen          [PAIRS];
    pair_model  model        [PAIRS];
    tail_equalizer equalizer [PAIRS];
    pair_cfg_t  pair_cfg     [PAIRS];
    expect_t    expect_mode  [PAIRS];
    bit         traffic      [PAIRS];
    bit         switched     [PAIRS];
    int         mismatches   [PAIRS];
    longint     model_checked  [PAIRS];
    longint     bypass_checked [PAIRS];
    longint     switch_cycle   [PAIRS];
    longint     outputs_seen [PAIRS];
    longint     first_in_cycle  [PAIRS];
    longint     first_out_cycle [PAIRS];

    // Error port overrides
    bit             force_error   [PAIRS];  // forced_error in place of the slicer's on valid samples
    logic [E_W-1:0] forced_error  [PAIRS];
    int             bubble_errors [PAIRS];  // percent of bubbles that get a valid error all the same
    int             dropped_errors [PAIRS]; // percent of errors of valid samples sent invalid, with data
    prng            error_random;

    bit     engine_on = 0;
    bit     check_enable = 0;

    // Reset requests are applied by the engine so that it knows the exact cycle.
    bit     rst_request = 1;
    bit     reg_rst_request = 1;
    longint rst_fall_cycle = 0;
    longint rst_rise_cycle = 0;
    longint reg_rst_fall_cycle = 0;
    longint reg_rst_rise_cycle = 0;
    longint rst_hold_from = 0;    // reg_clk edges, numbered by the clk cycle they start
    longint rst_hold_to = 0;
    longint reg_hold_from = 0;
    longint reg_hold_to = 0;

    // Board model of the switched rail
    real     rail_rise_ns = 100.0;
    real     rail_fall_ns = 1000.0;
    bit      rail_fault = 0;
    bit      rail_en_forbidden = 0;
    logic    rail_en_seen = 1'b0;
    realtime rail_en_changed = 0;
    bit      good_low_seen = 1;
    longint  rail_en_rises = 0;

    // Rail-good pin driven by a run in place of the board model
    bit      rail_manual = 0;
    logic    rail_level = 1'b0;
    longint  rail_low_at = -1;          // clk cycles whose falling edge sets the pin
    longint  rail_high_at = -1;

    // Reset pulses that start at the falling edge of a given clk cycle
    longint  rst_pulse_at = -1;
    int      rst_pulse_cycles = 20;
    longint  reg_rst_pulse_at = -1;
    int      reg_rst_pulse_cycles = 24;

    // Pin edges, by the clk cycle in which the new level is first seen
    longint  rail_en_rise_cycle = -1;
    longint  rail_en_fall_cycle = -1;
    logic    irq_seen = 1'b0;
    longint  irq_rise_cycle = -1;
    longint  irq_fall_cycle = -1;
    int      reg_edge_parity = 0;       // clk edges of that parity are reg_clk edges

    logic [31:0] loaded_coef [PAIRS][NOTCHES];

    // Samples of every pair for the scanner check
    bit             record_on = 0;
    logic [X_W-1:0] recorded [PAIRS][$];

    // Tone measurement at the slicer
    bit     measure_on = 0;
    longint measure_start = 0;
    int     measure_length = 4096;
    real    measure_re [PAIRS][4];
    real    measure_im [PAIRS][4];

    // Edges are numbered by the clk cycle they start. Called at a falling clk edge.
    function longint next_reg_edge();
      return (vif.reg_clk === 1'b0) ? vif.cycle + 1 : vif.cycle + 2;
    endfunction

    // Whether the register port must refuse transfers at the next clk edge.
    // A pulse that ends before hold_from leaves no edge that must be refused.
    function bit port_held(logic pin, longint hold_from, longint hold_to);
      if (vif.cycle + 1 < hold_from) return 0;
      if (pin === 1'b1 && vif.cycle + 1 > hold_to) return 0;
      return 1;
    endfunction

    // PAIR ENGINE
    // Every clk cycle, at the falling edge: check the output of the cycle, form the
    // slicer error, drive the inputs and step the model.
    function void record_reset_fall();
      for (int p = 0; p < PAIRS; p++) begin
        for (longint k = vif.cycle - TOP_LATENCY + 1; k < vif.cycle; k++) begin
          int slot = int'(k % HISTORY);
          if (k < 0) continue;
          if (k + TOP_LATENCY <= vif.cycle + ASSERT_MARGIN)
            history_state[p][slot] = (history_state[p][slot] != 0) ? 2 : 0;
          else
            history_state[p][slot] = 0;
        end
      end
    endfunction

    function void check_output(int p, logic [Y_W-1:0] got_data, logic got_valid,
                                         logic [Y_W-1:0] model_data, logic model_valid);
      int             slot;
      byte            state;
      logic [Y_W-1:0] bypass_data;
      bit             bypass_match;
      bit             model_match;

      if (got_valid !== 1'b0 && got_valid !== 1'b1) begin
        fail($sformatf("pair %0d out_valid is %b", p, got_valid));
        return;
      end
      if (!got_valid && got_data !== '0) begin
        fail($sformatf("pair %0d out_data is %h while out_valid is low", p, got_data));
        return;
      end

      slot        = int'((vif.cycle - TOP_LATENCY) % HISTORY);
      state       = (vif.cycle >= TOP_LATENCY) ? history_state[p][slot] : 0;
      bypass_data = history_value[p][slot];

      if (state == 1 && !got_valid) begin
        fail($sformatf("pair %0d: sample presented in cycle %0d did not leave %0d cycles later",
                       p, vif.cycle - TOP_LATENCY, TOP_LATENCY));
        return;
      end
      if (state == 0 && got_valid) begin
        fail($sformatf("pair %0d: out_valid with no sample presented %0d cycles earlier (data %0d)",
                       p, TOP_LATENCY, $signed(got_data)));
        return;
      end
      if (!got_valid) return;

      bypass_match = (got_data === bypass_data);
      model_match  = (got_data === model_data) && (model_valid === 1'b1);
      if (expect_mode[p] == EXPECT_BYPASS || (expect_mode[p] == EXPECT_MODEL_THEN_BYPASS && switched[p]))
        bypass_checked[p]++;
      if (expect_mode[p] == EXPECT_MODEL || (expect_mode[p] == EXPECT_MODEL_THEN_BYPASS && !switched[p]))
        model_checked[p]++;

      case (expect_mode[p])
        EXPECT_BYPASS: begin
          if (!bypass_match) begin
            mismatches[p]++;
            fail($sformatf("pair %0d: out_data %0d, expected %0d (in_data of cycle %0d times 4)", p,
                           $signed(got_data), $signed(bypass_data), vif.cycle - TOP_LATENCY));
          end
        end
        EXPECT_MODEL: begin
          if (!model_match) begin
            mismatches[p]++;
            fail($sformatf("pair %0d: out_data %0d valid %b, model gives %0d valid %b", p,
                           $signed(got_data), got_valid, $signed(model_data), model_valid));
          end
        end
        EXPECT_MODEL_THEN_BYPASS: begin
          if (switched[p]) begin
            if (!bypass_match) begin
              mismatches[p]++;
              fail($sformatf("pair %0d: after the switch to the bypass out_data %0d, expected %0d",
                             p, $signed(got_data), $signed(bypass_data)));
            end
          end else if (!model_match) begin
            if (bypass_match) begin
              switched[p]     = 1;
              switch_cycle[p] = vif.cycle;
            end else begin
              mismatches[p]++;
              fail($sformatf("pair %0d: out_data %0d is neither the model's %0d nor the bypass %0d",
                             p, $signed(got_data), $signed(model_data), $signed(bypass_data)));
            end
          end
        end
        default: ;
      endcase
    endfunction

    function void measure_output(int p, logic [Y_W-1:0] got_data);
      longint position;
      real    window;
      real    omega;
      position = vif.cycle - measure_start;
      if (position < 0 || position >= measure_length) return;
      window = 0.5 - 0.5 * $cos(2.0 * PI * real'(position) / real'(measure_length - 1));
      for (int i = 0; i < gen[p].tone_bin.size() && i < 4; i++) begin
        omega = 2.0 * PI * gen[p].tone_bin[i] / 32.0;
        measure_re[p][i] += window * real'($signed(got_data)) * $cos(omega * real'(outputs_seen[p]));
        measure_im[p][i] -= window * real'($signed(got_data)) * $sin(omega * real'(outputs_seen[p]));
      end
    endfunction

    task engine_tick();
      // Scheduled pins
      if (vif.cycle == rst_pulse_at) rst_request = 1;
      if (vif.cycle == rst_pulse_at + rst_pulse_cycles) rst_request = 0;
      if (vif.cycle == reg_rst_pulse_at) reg_rst_request = 1;
      if (vif.cycle == reg_rst_pulse_at + reg_rst_pulse_cycles) reg_rst_request = 0;
      if (vif.cycle == rail_low_at) rail_level = 1'b0;
      if (vif.cycle == rail_high_at) rail_level = 1'b1;
      reg_edge_parity = int'((vif.reg_clk === 1'b1) ? vif.cycle % 2 : (vif.cycle + 1) % 2);
      if (vif.irq !== irq_seen) begin
        if (vif.irq === 1'b1) irq_rise_cycle = vif.cycle;
        else irq_fall_cycle = vif.cycle;
        irq_seen = vif.irq;
      end

      // Resets
      if (rst_request && vif.rst_n) begin
        vif.rst_n      = 1'b0;
        rst_fall_cycle = vif.cycle;
        rst_hold_from  = next_reg_edge() + 6;
        record_reset_fall();
      end else if (!rst_request && !vif.rst_n) begin
        vif.rst_n      = 1'b1;
        rst_rise_cycle = vif.cycle;
        rst_hold_to    = next_reg_edge();
      end
      if (reg_rst_request && vif.reg_rst_n) begin
        vif.reg_rst_n      = 1'b0;
        reg_rst_fall_cycle = vif.cycle;
        reg_hold_from      = next_reg_edge() + 6;
      end else if (!reg_rst_request && !vif.reg_rst_n) begin
        vif.reg_rst_n      = 1'b1;
        reg_rst_rise_cycle = vif.cycle;
        reg_hold_to        = next_reg_edge();
      end

      // Board rail
      if (vif.tile_rail_en !== rail_en_seen) begin
        if (vif.tile_rail_en === 1'b1 && check_enable) begin
          rail_en_rises++;
          if (!good_low_seen)
            fail("tile_rail_en rose while tile_rail_good had stayed high since the rail was last requested off");
          if (rail_en_forbidden)
            fail("tile_rail_en rose while a fault was held");
        end
        if (vif.tile_rail_en === 1'b1) rail_en_rise_cycle = vif.cycle;
        else rail_en_fall_cycle = vif.cycle;
        if (vif.tile_rail_en !== 1'b1) good_low_seen = 0;
        rail_en_seen    = vif.tile_rail_en;
        rail_en_changed = $realtime;
      end
      if (rail_manual) vif.tile_rail_good = rail_level;
      else if (rail_fault) vif.tile_rail_good = 1'b0;
      else if (rail_en_seen === 1'b1 && $realtime - rail_en_changed >= rail_rise_ns)
        vif.tile_rail_good = 1'b1;
      else if (rail_en_seen !== 1'b1 && $realtime - rail_en_changed >= rail_fall_ns)
        vif.tile_rail_good = 1'b0;
      if (vif.tile_rail_good == 1'b0) good_low_seen = 1;

      // Register port held off during either reset
      // Ready is low from the third reg_clk edge after a reset pin falls until
      // the pin has risen, so no transfer may happen at the reg_clk edges between.
      if (check_enable && vif.reg_clk === 1'b0) begin
        bit symbol_reset;
        bit register_reset;
        symbol_reset   = port_held(vif.rst_n, rst_hold_from, rst_hold_to);
        register_reset = port_held(vif.reg_rst_n, reg_hold_from, reg_hold_to);
        if ((symbol_reset || register_reset) &&
            (vif_axi.awready !== 1'b0 || vif_axi.wready !== 1'b0 || vif_axi.arready !== 1'b0))
          fail($sformatf("AXI ready high at a reg_clk edge in reset (rst_n pin fell in cycle %0d, reg_rst_n pin in cycle %0d): awready %b wready %b arready %b",
                         rst_fall_cycle, reg_rst_fall_cycle, vif_axi.awready, vif_axi.wready,
                         vif_axi.arready));
        if (register_reset && (vif_axi.bvalid !== 1'b0 || vif_axi.rvalid !== 1'b0))
          fail($sformatf("AXI response during reg_rst_n: bvalid %b rvalid %b", vif_axi.bvalid,
                         vif_axi.rvalid));
      end

      for (int p = 0; p < PAIRS; p++) begin
        logic [Y_W-1:0] got_data;
        logic           got_valid;
        logic [X_W-1:0] next_data;
        logic           next_valid;
        logic [E_W-1:0] next_err;
        logic           next_err_valid;
        logic [Y_W-1:0] model_data;
        logic           model_valid;
        int             slot;
        int             tap;

        got_data  = vif.out_data[p];
        got_valid = vif.out_valid[p];

        // Equalizer and slicer, error returned D cycles after the sample left
        slot = int'(vif.cycle % MAX_DELAY);
        slicer_line_valid[p][slot] = check_enable && (got_valid === 1'b1);
        slicer_line_data[p][slot]  = '0;
        if (got_valid === 1'b1)
          slicer_line_data[p][slot] = equalizer[p].error(
              got_data, history_symbol[p][int'((vif.cycle - TOP_LATENCY + HISTORY) % HISTORY)],
              gen[p].pam_scale);
        tap            = int'((vif.cycle - pair_cfg[p].delay + MAX_DELAY) % MAX_DELAY);
        next_err_valid = slicer_line_valid[p][tap];
        next_err       = next_err_valid ? slicer_line_data[p][tap] : '0;
        if (force_error[p] && next_err_valid) next_err = forced_error[p];

        // A valid error whose sample was a bubble must update nothing
        if (!next_err_valid && bubble_errors[p] > 0 && error_random.below(100) < bubble_errors[p]) begin
          next_err_valid = 1'b1;
          next_err       = E_W'(error_random.next());
        end

        // An invalid error must update nothing, whatever its data (odd, so never zero)
        if (slicer_line_valid[p][tap] && dropped_errors[p] > 0 &&
            error_random.below(100) < dropped_errors[p]) begin
          next_err_valid = 1'b0;
          next_err       = E_W'(error_random.next() | 1);
        end

        // Stimulus
        gen[p].next(traffic[p] && check_enable, next_data, next_valid);
        vif.in_data[p]   = next_data;
        vif.in_valid[p]  = next_valid;
        vif.err_data[p]  = next_err;
        vif.err_valid[p] = next_err_valid;
        if (next_valid && first_in_cycle[p] < 0) first_in_cycle[p] = vif.cycle;
        if (next_valid && record_on) recorded[p].push_back(next_data);

        // Model of the same cycle
        model[p].step(next_data, next_valid, next_err, next_err_valid, model_data, model_valid);

        if (check_enable) begin
          check_output(p, got_data, got_valid, model_data, model_valid);
          if (got_valid === 1'b1) begin
            if (first_out_cycle[p] < 0) first_out_cycle[p] = vif.cycle;
            if (measure_on) measure_output(p, got_data);
            outputs_seen[p]++;
          end
        end

        // Input history
        slot = int'(vif.cycle % HISTORY);
        history_value[p][slot]  = next_valid ? Y_W'($signed(next_data) * 4) : '0;
        history_symbol[p][slot] = next_valid ? gen[p].symbol : 0;
        if (!next_valid || !vif.rst_n) history_state[p][slot] = 0;
        else if (vif.cycle < rst_rise_cycle + RELEASE_MARGIN) history_state[p][slot] = 2;
        else history_state[p][slot] = 1;
      end
    endtask

    // Called at every falling edge of clk.
    task tick();
      if (watchdog_cycles > 0 && vif.cycle > watchdog_cycles) begin
        $display("ERROR watchdog: run %s did not finish within %0d cycles", test_name,
                 watchdog_cycles);
        $display("BENCH FAIL");
        $finish;
      end
      if (engine_on) engine_tick();
    endtask

    // REGISTER ACCESS
    function void check_axi(string what, logic [11:0] addr, axil_result_t result);
      if (result.timed_out)
        fail($sformatf("AXI %s of 0x%03h not completed in %0d reg_clk cycles", what, addr,
                       master.timeout));
      else if (result.response !== 2'b00)
        fail($sformatf("AXI %s of 0x%03h answered %b, not OKAY", what, addr, result.response));
      if (result.violation != "")
        fail($sformatf("AXI %s of 0x%03h: %s", what, addr, result.violation));
    endfunction

    task axi_write_full(input logic [11:0] addr, input logic [31:0] data,
                                  input logic [3:0] strb, input int aw_lag, input int w_lag,
                                  input int b_lag, output longint accepted_reg_cycle,
                                  output longint accepted_cycle);
      axil_result_t result;
      master.write(addr, data, strb, aw_lag, w_lag, b_lag, result);
      check_axi("write", addr, result);
      accepted_reg_cycle = result.accepted_reg_cycle;
      accepted_cycle     = result.accepted_cycle;
    endtask

    task axi_read_full(input logic [11:0] addr, output logic [31:0] data,
                                 input int r_lag, output longint accepted_reg_cycle);
      axil_result_t result;
      master.read(addr, r_lag, data, result);
      check_axi("read", addr, result);
      accepted_reg_cycle = result.accepted_reg_cycle;
    endtask

    task write_reg(input logic [11:0] addr, input logic [31:0] data,
                             input logic [3:0] strb = 4'hF);
      axil_result_t result;
      master.write(addr, data, strb, 0, 0, 0, result);
      check_axi("write", addr, result);
    endtask

    task read_reg(input logic [11:0] addr, output logic [31:0] data);
      axil_result_t result;
      master.read(addr, 0, data, result);
      check_axi("read", addr, result);
    endtask

    task expect_reg(input logic [11:0] addr, input logic [31:0] expected,
                              input string what);
      logic [31:0] value;
      read_reg(addr, value);
      if (value !== expected)
        fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, addr, value,
                       expected));
    endtask

    task read_state(output int state, output logic [31:0] status);
      read_reg(REG_STATUS, status);
      state = int'(status[2:0]);
    endtask

    task wait_state(input int target, input int timeout_cycles, input string what);
      int          state;
      logic [31:0] status;
      longint      limit;
      limit = vif.cycle + timeout_cycles;
      forever begin
        read_state(state, status);
        if (state == target) return;
        if (vif.cycle > limit) begin
          fail($sformatf("%s: sequencer in %s, not %s, after %0d cycles", what, state_name(state),
                         state_name(target), timeout_cycles));
          return;
        end
      end
    endtask

    task wait_cycles(input int count);
      repeat (count) @(negedge vif.clk);
    endtask

    // CONFIGURATION HELPERS
    task write_pair_cfg(input int p);
      write_reg(reg_pair_cfg(p), pack_pair_cfg(pair_cfg[p]));
    endtask

    task set_traffic(input bit on);
      for (int p = 0; p < PAIRS; p++) traffic[p] = on;
    endtask

    task set_expect(input expect_t mode);
      for (int p = 0; p < PAIRS; p++) begin
        expect_mode[p] = mode;
        switched[p]    = 0;
      end
    endtask

    // Stops the streams until every output and every error of them has passed.
    task quiet_pairs();
      set_traffic(0);
      wait_cycles(TOP_LATENCY + MAX_DELAY + 4);
    endtask

    task reset_both();
      rst_request     = 1;
      reg_rst_request = 1;
      wait_cycles(20);
      rst_request     = 0;
      reg_rst_request = 0;
      wait_cycles(8);
    endtask

    task bring_up();
      engine_on = 1;
      reset_both();
      check_enable = 1;
    endtask

    // Powers the tiles up with the streams stopped, so that the tile state at the
    // first sample after ON does not depend on the exact start-up cycles. The model
    // takes the loaded coefficients read back from COEF_i.
    task power_up_synced(output longint on_cycle);
      logic [31:0]            ctrl;
      logic [31:0]            coef;
      logic [A_W*NOTCHES-1:0] seed_a;
      logic [NOTCHES-1:0]     seed_valid;

      quiet_pairs();
      read_reg(REG_CTRL, ctrl);
      write_reg(REG_CTRL, ctrl | CTRL_POWER_REQ);
      wait_state(STATE_ON, 4000, "power-up");
      on_cycle = vif.cycle;
      for (int p = 0; p < PAIRS; p++) begin
        for (int i = 0; i < NOTCHES; i++) begin
          read_reg(reg_coef(p, i), coef);
          seed_a[A_W*i +: A_W] = coef[A_W-1:0];
          seed_valid[i]        = coef[31];
          loaded_coef[p][i]    = coef;
        end
        $display("pair %0d: %0d of %0d sections loaded active", p, $countones(seed_valid), NOTCHES);
        model[p].tile.reset();
        model[p].tile.set_config(pair_cfg[p].k_sel, pair_cfg[p].notch_mu, pair_cfg[p].fir_mu,
                                 pair_cfg[p].delay, pair_cfg[p].track, pair_cfg[p].adapt);
        model[p].tile.load_seeds(seed_a, seed_valid);
        model[p].select_tile(1);
        equalizer[p].clear();
        expect_mode[p]     = EXPECT_MODEL;
        first_in_cycle[p]  = -1;
        first_out_cycle[p] = -1;
      end
      set_traffic(1);
    endtask

    // Requests power-down and accepts one switch from the model's tile output to
    // the bypass on every pair.
    task power_down_switch();
      logic [31:0] ctrl;
      for (int p = 0; p < PAIRS; p++) begin
        expect_mode[p] = EXPECT_MODEL_THEN_BYPASS;
        switched[p]    = 0;
      end
      read_reg(REG_CTRL, ctrl);
      write_reg(REG_CTRL, ctrl & ~CTRL_POWER_REQ);
      wait_state(STATE_OFF, 2000, "power-down");
      wait_cycles(TOP_LATENCY + 2);
      for (int p = 0; p < PAIRS; p++)
        $display("pair %0d: tile output until cycle %0d, then the bypass", p, switch_cycle[p]);
      for (int p = 0; p < PAIRS; p++) begin
        model[p].select_tile(0);
        expect_mode[p] = EXPECT_BYPASS;
      end
    endtask

    task set_power_req(input bit on);
      logic [31:0] ctrl;
      read_reg(REG_CTRL, ctrl);
      write_reg(REG_CTRL, on ? (ctrl | CTRL_POWER_REQ) : (ctrl & ~CTRL_POWER_REQ));
    endtask

    // Tiles that pass their input unchanged: no valid seed, no adaptation.
    task set_identity_tiles();
      logic [31:0] ctrl;
      read_reg(REG_CTRL, ctrl);
      write_reg(REG_CTRL, ctrl | CTRL_SEED_SRC);
      for (int p = 0; p < PAIRS; p++) begin
        for (int i = 0; i < NOTCHES; i++) write_reg(reg_sw_seed(p, i), 32'h0);
        pair_cfg[p].adapt = 0;
        write_pair_cfg(p);
      end
    endtask

    // Waits until the board has taken the rail down after a power-down.
    task wait_rail_down();
      longint limit;
      limit = vif.cycle + longint'(2.0 * rail_fall_ns / period_ns) + 100;
      while (vif.tile_rail_good !== 1'b0 && vif.cycle < limit) @(negedge vif.clk);
      wait_cycles(8);
    endtask

    task wait_all_seeded(input int timeout_cycles);
      logic [31:0] seed;
      longint      limit;
      limit = vif.cycle + timeout_cycles;
      for (int p = 0; p < PAIRS; p++) begin
        forever begin
          read_reg(reg_seed(p, 0), seed);
          if (seed[31]) begin
            $display("pair %0d seeded by cycle %0d", p, vif.cycle);
            break;
          end
          if (vif.cycle > limit) begin
            fail($sformatf("pair %0d has no valid seed from the scanner after %0d cycles", p,
                           timeout_cycles));
            return;
          end
          wait_cycles(64);
        end
      end
    endtask

    // Compares every COEF_i with the model's coefficient. The streams must be
    // quiet, so that no update is in flight.
    task check_coef_model(input string what);
      logic [31:0] coef;
      logic [31:0] expected;
      for (int p = 0; p < PAIRS; p++) begin
        for (int i = 0; i < NOTCHES; i++) begin
          expected = {model[p].tile.active[i], 13'h0, 18'(model[p].tile.a[i])};
          read_reg(reg_coef(p, i), coef);
          if (coef !== expected)
            fail($sformatf("pair %0d COEF_%0d %s reads 0x%08h, model 0x%08h (K_SEL %0d)", p, i,
                           what, coef, expected, pair_cfg[p].k_sel));
        end
      end
    endtask

    function void report_model_mismatches();
      for (int p = 0; p < PAIRS; p++)
        if (mismatches[p] != 0) $display("pair %0d: %0d mismatching outputs", p, mismatches[p]);
    endfunction

    function void report_checked();
      string line;
      line = "outputs checked against the model / against in_data times 4:";
      for (int p = 0; p < PAIRS; p++)
        line = {line, $sformatf(" %0d/%0d", model_checked[p], bypass_checked[p])};
      $display("%s", line);
    endfunction

    // RUN: WORKLOAD
    task run_workload();
      real tone_bins[PAIRS][3] = '{
        '{1.3, 6.6, 11.9}, '{2.2, 7.5, 13.1}, '{3.4, 8.0, 14.6}, '{4.5, 9.7, 12.4},
        '{0.8, 5.2, 15.1}, '{2.9, 10.3, 14.0}, '{1.7, 6.1, 12.9}, '{3.8, 9.1, 13.6}};
      longint on_cycle;
      longint window_start;
      longint window_cycles;
      longint window_outputs [PAIRS];
      real    least;
      int     latency;

      watchdog_cycles = 12000;
      write_reg(REG_FFT_CTRL, 32'h0000_0003);  // RUN, 2 frames, threshold 0
      for (int p = 0; p < PAIRS; p++) begin
        pair_cfg[p].delay = 4 * p;
        write_pair_cfg(p);
        gen[p].clear_tones();
        gen[p].add_tone(tone_bins[p][0], 400.0);
        gen[p].add_tone(tone_bins[p][1], 300.0);
        gen[p].add_tone(tone_bins[p][2], 250.0);
      end
      set_expect(EXPECT_BYPASS);
      set_traffic(1);
      wait_all_seeded(4000);

      power_up_synced(on_cycle);
      for (int p = 0; p < PAIRS; p++)
        for (int i = 0; i < NOTCHES; i++)
          if (!loaded_coef[p][i][31])
            fail($sformatf("pair %0d section %0d not seeded, so not every loop tracks", p, i));
      wait_cycles(TOP_LATENCY + MAX_DELAY + 8);

      latency = 0;
      for (int p = 0; p < PAIRS; p++) begin
        if (first_in_cycle[p] < 0 || first_out_cycle[p] < 0)
          fail($sformatf("pair %0d: no sample went through after power-up", p));
        else if (first_out_cycle[p] - first_in_cycle[p] > latency)
          latency = int'(first_out_cycle[p] - first_in_cycle[p]);
      end

      window_start  = vif.cycle;
      window_cycles = 4000;
      for (int p = 0; p < PAIRS; p++) window_outputs[p] = outputs_seen[p];
      $display("FIGURE workload_window_start_ns %0d", longint'($realtime));
      wait_cycles(int'(window_cycles));
      $display("FIGURE workload_window_end_ns %0d", longint'($realtime));

      least = 1.0e9;
      for (int p = 0; p < PAIRS; p++) begin
        real rate;
        rate = real'(outputs_seen[p] - window_outputs[p]) / real'(window_cycles);
        if (rate < least) least = rate;
      end
      report_model_mismatches();
      $display("FIGURE pair_samples_per_cycle %.4f", least);
      $display("FIGURE sample_latency_cycles %0d", latency);
      if (least < 1.0) fail($sformatf("throughput %.4f samples per cycle, below 1", least));
      if (latency != TOP_LATENCY)
        fail($sformatf("sample latency %0d cycles, specified %0d", latency, TOP_LATENCY));
    endtask

    // RUN: VALID GAPS
    task run_gaps();
      int  delays[PAIRS]        = '{0, 31, 5, 17, 9, 24, 2, 13};
      int  valid_percent[PAIRS] = '{50, 60, 70, 80, 90, 55, 65, 75};
      real tone_bins[PAIRS][2]       = '{
        '{2.0, 9.5}, '{3.25, 11.0}, '{4.5, 12.75}, '{5.0, 14.0},
        '{1.5, 7.25}, '{6.0, 13.5}, '{8.0, 15.0}, '{10.25, 3.75}};
      longint on_cycle;

      watchdog_cycles = 12000;
      write_reg(REG_CTRL, CTRL_IRQ_EN | CTRL_SEED_SRC);
      for (int p = 0; p < PAIRS; p++) begin
        pair_cfg[p].k_sel = (p + 1) % 4;
        pair_cfg[p].delay = delays[p];
        write_pair_cfg(p);
        gen[p].valid_percent = valid_percent[p];
        bubble_errors[p]     = 70;
        dropped_errors[p]    = 20;
        gen[p].clear_tones();
        gen[p].add_tone(tone_bins[p][0], 350.0);
        gen[p].add_tone(tone_bins[p][1], 250.0);
        write_reg(reg_sw_seed(p, 0), {1'b1, 13'h0, 18'(seed_of_quarter(int'(tone_bins[p][0] * 4.0)))});
        write_reg(reg_sw_seed(p, 1), {1'b1, 13'h0, 18'(seed_of_quarter(int'(tone_bins[p][1] * 4.0) + 1))});
        for (int i = 2; i < NOTCHES; i++) write_reg(reg_sw_seed(p, i), 32'h0);
      end
      set_expect(EXPECT_BYPASS);
      set_traffic(1);
      wait_cycles(200);

      // Tiles on, then off, with gaps on every pair
      power_up_synced(on_cycle);
      wait_cycles(2500);
      quiet_pairs();
      check_coef_model("after tracking with gaps");
      set_traffic(1);
      wait_cycles(100);
      power_down_switch();
      wait_cycles(200);

      // Restart from reset. The second sample comes 3 to 7 cycles after the
      // first, so its error moves the FIR weight of that tap alone, and the
      // third sample meets there what reset cleared from tap 1 to 5. The
      // largest FIR step makes that weight show at the output. Taps 6 and 7
      // shift out before any weight can read them.
      wait_rail_down();
      quiet_pairs();
      for (int p = 0; p < PAIRS; p++) begin
        int gap;
        gap = 3 + p % 5;
        pair_cfg[p].fir_mu = 0;
        write_pair_cfg(p);
        gen[p].valid_pattern.delete();
        gen[p].valid_pattern.push_back(1);
        repeat (gap - 1) gen[p].valid_pattern.push_back(0);
        gen[p].valid_pattern.push_back(1);
        repeat (TOP_LATENCY + delays[p] + 8) gen[p].valid_pattern.push_back(0);
        gen[p].valid_pattern.push_back(1);
        force_error[p]  = 1;
        forced_error[p] = (p % 2 == 0) ? 8'sd120 : -8'sd120;
      end
      power_up_synced(on_cycle);
      wait_cycles(2 * (TOP_LATENCY + MAX_DELAY + 8));
      for (int p = 0; p < PAIRS; p++) force_error[p] = 0;
      wait_cycles(300);
      power_down_switch();
      wait_cycles(200);
      report_model_mismatches();

      // Identity tiles switched in and out during gaps
      set_identity_tiles();
      wait_rail_down();
      set_power_req(1);
      wait_state(STATE_ON, 4000, "identity power-up");
      wait_cycles(300);
      set_power_req(0);
      wait_state(STATE_OFF, 2000, "identity power-down");
      wait_cycles(100);
    endtask

    // RUN: SEEDING
    task check_seeds(input int p, input real tones[$], input int expect_valid,
                               output logic [31:0] seed_words[NOTCHES]);
      int  valid_count;
      bit  found;
      real seed_bin[NOTCHES];
      for (int i = 0; i < NOTCHES; i++) begin
        read_reg(reg_seed(p, i), seed_words[i]);
        seed_bin[i] = bin_of_seed(int'($signed(seed_words[i][17:0])));
        $display("pair %0d SEED_%0d 0x%08h: %s bin %.2f", p, i, seed_words[i],
                 seed_words[i][31] ? "valid" : "invalid", seed_bin[i]);
        if (seed_words[i][30:18] !== '0)
          fail($sformatf("pair %0d SEED_%0d has bits set outside [17:0] and [31]", p, i));
        if (seed_words[i][31]) begin
          if (quarter_of_seed(int'($signed(seed_words[i][17:0]))) < 0)
            fail($sformatf("pair %0d SEED_%0d a = %0d is not on the quarter-bin table", p, i,
                           $signed(seed_words[i][17:0])));
        end else if (seed_words[i][17:0] !== '0) begin
          fail($sformatf("pair %0d SEED_%0d is invalid with a = %0d, not 0", p, i,
                         $signed(seed_words[i][17:0])));
        end
      end

      // Every tone has its own notch within one bin
      foreach (tones[t]) begin
        found = 0;
        for (int i = 0; i < NOTCHES; i++)
          if (seed_words[i][31] && seed_bin[i] - tones[t] <= 1.0 && tones[t] - seed_bin[i] <= 1.0)
            found = 1;
        if (!found) fail($sformatf("pair %0d: no valid seed within one bin of the tone at %.2f", p,
                                   tones[t]));
      end

      // No tone takes two notches
      foreach (tones[t]) begin
        int near;
        near = 0;
        for (int i = 0; i < NOTCHES; i++)
          if (seed_words[i][31] && seed_bin[i] - tones[t] < 1.0 && tones[t] - seed_bin[i] < 1.0)
            near++;
        if (near > 1) fail($sformatf("pair %0d: %0d seeds within one bin of the tone at %.2f", p,
                                     near, tones[t]));
      end

      if (expect_valid >= 0) begin
        valid_count = 0;
        for (int i = 0; i < NOTCHES; i++) valid_count += seed_words[i][31];
        if (valid_count != expect_valid)
          fail($sformatf("pair %0d: %0d valid seeds, expected %0d", p, valid_count, expect_valid));
      end
    endtask

    // The seeds must equal the peak pick of 2^frames_log2 consecutive frames of
    // the pair. Frames begin every start_step samples of the record: 32 when the
    // pair's samples were taken from the first one recorded, 1 when gaps leave
    // the frame boundaries unknown.
    function void check_scanner_seeds(int p, logic [31:0] words[NOTCHES], int frames_log2,
                                      logic [3:0] threshold, int start_step = 32);
      power_t frame_powers[$];
      power_t total;
      seeds_t seeds;
      frame_t samples;
      int     starts;
      int     stride;
      int     span;
      bit     found;
      bit     same;

      starts = (recorded[p].size() >= 32) ? (recorded[p].size() - 32) / start_step + 1 : 0;
      stride = 32 / start_step;
      span   = 1 << frames_log2;
      for (int m = 0; m < starts; m++) begin
        for (int n = 0; n < 32; n++) samples[n] = recorded[p][start_step * m + n];
        frame_powers.push_back(scanner_model_pkg::frame_power(samples));
      end

      found = 0;
      for (int first = 0; first + (span - 1) * stride < starts && !found; first++) begin
        total = '0;
        for (int f = 0; f < span; f++)
          total = scanner_model_pkg::accumulate(total, frame_powers[first + f * stride], f == 0);
        seeds = scanner_model_pkg::pick_seeds(total, threshold);
        same  = 1;
        for (int i = 0; i < NOTCHES; i++) begin
          if (words[i][31] !== seeds.valid[i]) same = 0;
          if (words[i][17:0] !== (seeds.valid[i] ? seeds.a[i] : '0)) same = 0;
        end
        if (same) begin
          found = 1;
          $display("pair %0d seeds match the scanner model on recorded samples %0d to %0d", p,
                   start_step * first, start_step * first + 32 * span - 1);
        end
      end
      if (!found)
        fail($sformatf("pair %0d: no run of %0d frames in %0d recorded samples gives the seeds read from SEED_i",
                       p, span, recorded[p].size()));
    endfunction

    task run_seeds();
      real         tones[PAIRS][$];
      real         amplitudes[PAIRS][$];
      int          expect_valid[PAIRS];
      logic [31:0] seed_words[PAIRS][NOTCHES];
      logic [31:0] again;
      logic [31:0] coef;
      logic [31:0] software[NOTCHES];
      longint      on_cycle;

      watchdog_cycles = 16000;

      // Tone cases
      tones[0] = '{5.0, 9.0, 13.0};    amplitudes[0] = '{500.0, 300.0, 220.0};
      tones[1] = '{5.5, 11.0};         amplitudes[1] = '{500.0, 250.0};
      tones[2] = '{0.28, 15.68};       amplitudes[2] = '{400.0, 400.0};
      tones[3] = '{3.0};               amplitudes[3] = '{500.0};
      tones[4] = '{8.0, 12.25, 16.0};  amplitudes[4] = '{400.0, 300.0, 400.0};
      tones[5] = '{1.6, 7.3, 14.1};    amplitudes[5] = '{450.0, 300.0, 250.0};
      tones[6] = '{4.5, 10.0};         amplitudes[6] = '{700.0, 250.0};
      tones[7] = '{2.6, 6.4};          amplitudes[7] = '{450.0, 350.0};
      expect_valid = '{-1, -1, -1, 1, -1, -1, -1, -1};

      write_reg(REG_FFT_CTRL, 32'h0000_0007);  // RUN, 8 frames, threshold 0
      for (int p = 0; p < PAIRS; p++) begin
        gen[p].pam_scale = 16;
        gen[p].clear_tones();
        foreach (tones[p][t])
          gen[p].add_tone(tones[p][t], amplitudes[p][t], tones[p][t] == 16.0 ? 0.0 : -1.0);
      end
      set_expect(EXPECT_BYPASS);
      record_on = 1;
      set_traffic(1);
      wait_all_seeded(8000);

      // Freeze the tables, then check them
      record_on = 0;
      write_reg(REG_FFT_CTRL, 32'h0000_0006);
      wait_cycles(400);
      for (int p = 0; p < PAIRS; p++) begin
        check_seeds(p, tones[p], expect_valid[p], seed_words[p]);
        check_scanner_seeds(p, seed_words[p], 3, 4'd0);
      end
      for (int p = 0; p < PAIRS; p++)
        for (int i = 0; i < NOTCHES; i++) begin
          read_reg(reg_seed(p, i), again);
          if (again !== seed_words[p][i])
            fail($sformatf("pair %0d SEED_%0d changed from 0x%08h to 0x%08h with RUN clear", p, i,
                           seed_words[p][i], again));
        end

      // Start-up load takes the scanner's seeds
      quiet_pairs();
      set_power_req(1);
      wait_state(STATE_ON, 4000, "power-up");
      for (int p = 0; p < PAIRS; p++)
        for (int i = 0; i < NOTCHES; i++)
          expect_reg(reg_coef(p, i), seed_words[p][i], $sformatf("start-up seed of pair %0d", p));

      // SEED_CMD with software seeds on pairs 2 and 5
      software[0] = {1'b1, 13'h0, 18'(seed_of_quarter(10))};
      software[1] = 32'h0;
      software[2] = {1'b1, 13'h0, 18'(seed_of_quarter(50))};
      for (int i = 3; i < NOTCHES; i++) software[i] = {1'b1, 13'h0, 18'(seed_of_quarter(30 + i))};
      for (int i = 0; i < NOTCHES; i++) begin
        write_reg(reg_sw_seed(2, i), software[i]);
        write_reg(reg_sw_seed(5, i), software[i]);
      end
      write_reg(REG_CTRL, CTRL_IRQ_EN | CTRL_SEED_SRC | CTRL_POWER_REQ);
      write_reg(REG_SEED_CMD, 32'h0000_0024);
      expect_reg(REG_SEED_CMD, 32'h0, "SEED_CMD reads zero");
      wait_cycles(16);
      for (int p = 0; p < PAIRS; p++)
        for (int i = 0; i < NOTCHES; i++) begin
          read_reg(reg_coef(p, i), coef);
          if (p == 2 || p == 5) begin
            if (coef[31] !== software[i][31] || (software[i][31] && coef[17:0] !== software[i][17:0]))
              fail($sformatf("pair %0d COEF_%0d 0x%08h after SEED_CMD, software seed 0x%08h", p,
                             i, coef, software[i]));
          end else if (coef !== seed_words[p][i]) begin
            fail($sformatf("pair %0d COEF_%0d 0x%08h changed by a SEED_CMD for other pairs", p, i,
                           coef));
          end
        end

      // SEED_CMD back to the scanner's seeds on pair 5
      write_reg(REG_CTRL, CTRL_IRQ_EN | CTRL_POWER_REQ);
      write_reg(REG_SEED_CMD, 32'h0000_0020);
      wait_cycles(16);
      for (int i = 0; i < NOTCHES; i++)
        expect_reg(reg_coef(5, i), seed_words[5][i], "pair 5 reloaded from the scanner");
      for (int i = 0; i < NOTCHES; i++) begin
        read_reg(reg_coef(2, i), coef);
        if (coef[31] !== software[i][31])
          fail($sformatf("pair 2 COEF_%0d 0x%08h changed by a SEED_CMD for pair 5", i, coef));
      end
    endtask

    // RUN: SCANNER WITH VALID GAPS
    // One tone sounds at a time and hops to the next every few frames, so only
    // the specified number of frames can give the seeds that the model gives.
    task run_scan_gaps();
      int          valid_percent[PAIRS] = '{60, 85, 70, 95, 55, 75, 90, 65};
      real         first_bins[PAIRS][3] = '{
        '{2.0, 7.0, 12.0}, '{3.0, 8.5, 13.0}, '{4.0, 9.0, 14.25}, '{1.75, 6.0, 11.0},
        '{5.0, 10.0, 15.0}, '{2.5, 8.0, 12.75}, '{3.25, 6.5, 13.5}, '{4.5, 10.5, 14.0}};
      real         second_bins[PAIRS][3] = '{
        '{4.5, 9.5, 14.5}, '{5.5, 11.0, 15.5}, '{1.0, 6.5, 11.5}, '{3.5, 8.5, 13.5},
        '{2.25, 7.5, 12.0}, '{5.0, 10.25, 15.25}, '{1.5, 9.0, 15.0}, '{2.0, 7.75, 12.25}};
      logic [31:0] first_words[PAIRS][NOTCHES];
      logic [31:0] words[PAIRS][NOTCHES];
      longint      limit;

      watchdog_cycles = 12000;
      write_reg(REG_FFT_CTRL, 32'h0000_0003);  // RUN, 2 frames, threshold 0
      for (int p = 0; p < PAIRS; p++) begin
        gen[p].pam_scale     = 16;
        gen[p].valid_percent = valid_percent[p];
        gen[p].hop_samples   = 64;
        gen[p].clear_tones();
        for (int t = 0; t < 3; t++) gen[p].add_tone(first_bins[p][t], 500.0);
      end
      set_expect(EXPECT_BYPASS);
      record_on = 1;
      set_traffic(1);
      wait_all_seeded(3000);

      // Two frames a pair
      write_reg(REG_FFT_CTRL, 32'h0000_0002);
      record_on = 0;
      wait_cycles(50);
      for (int p = 0; p < PAIRS; p++) begin
        for (int i = 0; i < NOTCHES; i++) read_reg(reg_seed(p, i), first_words[p][i]);
        check_scanner_seeds(p, first_words[p], 1, 4'd0, 1);
      end

      // FRAMES_LOG2 changed while RUN is low, new tones
      write_reg(REG_FFT_CTRL, 32'h0000_0004);
      wait_cycles(40);
      for (int p = 0; p < PAIRS; p++) begin
        gen[p].hop_samples = 128;
        gen[p].clear_tones();
        for (int t = 0; t < 3; t++) gen[p].add_tone(second_bins[p][t], 500.0);
        recorded[p].delete();
      end
      record_on = 1;
      write_reg(REG_FFT_CTRL, 32'h0000_0005);

      // Every pair rescanned
      limit = vif.cycle + 4000;
      for (int p = 0; p < PAIRS; p++) begin
        forever begin
          bit changed;
          changed = 0;
          for (int i = 0; i < NOTCHES; i++) begin
            read_reg(reg_seed(p, i), words[p][i]);
            if (words[p][i] !== first_words[p][i]) changed = 1;
          end
          if (changed) break;
          if (vif.cycle > limit) begin
            fail($sformatf("pair %0d not rescanned within 4000 cycles after RUN returned", p));
            break;
          end
          wait_cycles(32);
        end
      end

      // Four frames a pair
      write_reg(REG_FFT_CTRL, 32'h0000_0004);
      record_on = 0;
      wait_cycles(50);
      for (int p = 0; p < PAIRS; p++) begin
        for (int i = 0; i < NOTCHES; i++) read_reg(reg_seed(p, i), words[p][i]);
        check_scanner_seeds(p, words[p], 2, 4'd0, 1);
      end

      scan_silent_pairs();
    endtask

    // SILENT PAIRS
    localparam int PASS_OVER_CYCLES = 1024;

    // A lone on-bin tone with no data leaves its neighbours empty, so the
    // first section seeds the bin itself and the others stay invalid.
    function void lone_tone_seeds(int bin, output logic [31:0] words[NOTCHES]);
      for (int i = 0; i < NOTCHES; i++) words[i] = 32'h0;
      words[0] = {1'b1, 13'h0, 18'(seed_of_quarter(4 * bin))};
    endfunction

    task wait_seed_words(input int p, input logic [31:0] expected[NOTCHES], input longint limit,
                         input string what, output bit seen);
      logic [31:0] words[NOTCHES];
      forever begin
        seen = 1;
        for (int i = 0; i < NOTCHES; i++) begin
          read_reg(reg_seed(p, i), words[i]);
          if (words[i] !== expected[i]) seen = 0;
        end
        if (seen) begin
          $display("pair %0d SEED_i show %s by cycle %0d", p, what, vif.cycle);
          return;
        end
        if (vif.cycle > limit) begin
          for (int i = 0; i < NOTCHES; i++)
            if (words[i] !== expected[i])
              fail($sformatf("pair %0d SEED_%0d reads 0x%08h in cycle %0d, expected 0x%08h (%s) by cycle %0d",
                             p, i, words[i], vif.cycle, expected[i], what, limit));
          return;
        end
        wait_cycles(32);
      end
    endtask

    task expect_silent_seeds(input string what);
      for (int p = PAIRS / 2; p < PAIRS; p++)
        for (int i = 0; i < NOTCHES; i++)
          expect_reg(reg_seed(p, i), 32'h0, $sformatf("silent pair %0d %s", p, what));
    endtask

    // Pairs 4 to 7 never carry a sample. Every sweep then passes each of them
    // over once, so the tones moved on pairs 0 to 3 must reach their tables
    // within a bounded number of cycles.
    task scan_silent_pairs();
      logic [31:0] expected[NOTCHES];
      logic [31:0] words[NOTCHES];
      bit          rescanned[PAIRS];
      longint      sweep_cycles;
      longint      moved_cycle;

      $display("part silent_pairs from cycle %0d", vif.cycle);
      quiet_pairs();
      record_on = 0;
      reset_both();
      for (int p = 0; p < PAIRS; p++) pair_cfg[p] = default_pair_cfg();

      // A scanned pair takes its two frames within the first seven frames that
      // start after its move, and a silent pair costs one pass-over count.
      sweep_cycles    = (PAIRS / 2) * 7 * 32 + (PAIRS / 2) * PASS_OVER_CYCLES;
      watchdog_cycles = vif.cycle + 5 * sweep_cycles;

      // Tones on pairs 0 to 3, nothing on 4 to 7
      write_reg(REG_FFT_CTRL, 32'h0000_0003);  // RUN, 2 frames, threshold 0
      for (int p = 0; p < PAIRS; p++) begin
        gen[p].pam_scale     = 0;
        gen[p].valid_percent = 100;
        gen[p].hop_samples   = 0;
        gen[p].sample_index  = 0;
        gen[p].valid_pattern.delete();
        gen[p].clear_tones();
        traffic[p] = p < PAIRS / 2;
        if (traffic[p]) gen[p].add_tone(3 + p, 900.0, 0.0);
      end
      set_expect(EXPECT_BYPASS);

      // First sweep
      for (int p = 0; p < PAIRS / 2; p++) begin
        lone_tone_seeds(3 + p, expected);
        wait_seed_words(p, expected, vif.cycle + sweep_cycles, $sformatf("bin %0d", 3 + p),
                        rescanned[p]);
      end
      expect_silent_seeds("after the first sweep");

      // Tones moved by eight bins
      for (int p = 0; p < PAIRS / 2; p++) begin
        gen[p].clear_tones();
        gen[p].add_tone(11 + p, 900.0, 0.0);
        recorded[p].delete();
      end
      record_on   = 1;
      moved_cycle = vif.cycle;
      $display("tones moved in cycle %0d, sweep bound %0d cycles", moved_cycle, sweep_cycles);
      for (int p = 0; p < PAIRS / 2; p++) begin
        lone_tone_seeds(11 + p, expected);
        wait_seed_words(p, expected, moved_cycle + 3 * sweep_cycles, $sformatf("bin %0d", 11 + p),
                        rescanned[p]);
      end

      record_on = 0;
      for (int p = 0; p < PAIRS / 2; p++) begin
        if (!rescanned[p]) continue;
        for (int i = 0; i < NOTCHES; i++) read_reg(reg_seed(p, i), words[i]);
        check_scanner_seeds(p, words, 1, 4'd0, 1);
      end
      expect_silent_seeds("after the tones moved");
    endtask

    // RUN: CONVERGENCE
    task run_converge(input int delay);
      localparam int REACQUIRE = 20000;
      real    tone_bins[PAIRS][$];
      real    amplitudes[PAIRS][$];
      longint on_cycle;
      real    worst;

      // Tones across the band, a strong one midway between bins on pair 2
      tone_bins[0] = '{1.25};            amplitudes[0] = '{500.0};
      tone_bins[1] = '{3.0, 11.6};       amplitudes[1] = '{400.0, 300.0};
      tone_bins[2] = '{4.5};             amplitudes[2] = '{600.0};
      tone_bins[3] = '{6.4, 9.0, 13.7};  amplitudes[3] = '{350.0, 300.0, 300.0};
      tone_bins[4] = '{8.0};             amplitudes[4] = '{500.0};
      tone_bins[5] = '{2.3, 10.4};       amplitudes[5] = '{300.0, 450.0};
      tone_bins[6] = '{12.0, 14.8};      amplitudes[6] = '{500.0, 350.0};
      tone_bins[7] = '{5.1, 7.6, 15.2};  amplitudes[7] = '{300.0, 300.0, 300.0};

      watchdog_cycles = 40000;
      write_reg(REG_FFT_CTRL, 32'h0000_0009);  // RUN, 16 frames, threshold 0
      for (int p = 0; p < PAIRS; p++) begin
        pair_cfg[p].delay = delay;
        write_pair_cfg(p);
        gen[p].clear_tones();
        foreach (tone_bins[p][t]) gen[p].add_tone(tone_bins[p][t], amplitudes[p][t]);
      end
      set_expect(EXPECT_BYPASS);
      set_traffic(1);
      wait_all_seeded(12000);

      power_up_synced(on_cycle);
      measure_length = 4096;
      measure_start  = on_cycle + REACQUIRE - measure_length;
      for (int p = 0; p < PAIRS; p++)
        for (int t = 0; t < 4; t++) begin
          measure_re[p][t] = 0.0;
          measure_im[p][t] = 0.0;
        end
      measure_on = 1;
      while (vif.cycle < on_cycle + REACQUIRE) @(negedge vif.clk);
      measure_on = 0;
      report_model_mismatches();
      for (int p = 0; p < PAIRS; p++) begin
        string line;
        line = $sformatf("pair %0d notches, seed bin to final bin:", p);
        for (int i = 0; i < NOTCHES; i++) begin
          logic [31:0] coef;
          read_reg(reg_coef(p, i), coef);
          if (loaded_coef[p][i][31])
            line = {line, $sformatf(" %.2f to %.2f",
                                    bin_of_seed(int'($signed(loaded_coef[p][i][17:0]))),
                                    bin_of_seed(int'($signed(coef[17:0]))))};
          else
            line = {line, " inactive"};
        end
        $display("%s", line);
      end

      worst = -300.0;
      for (int p = 0; p < PAIRS; p++) begin
        foreach (tone_bins[p][t]) begin
          real level;
          real reference;
          reference = amplitudes[p][t] * real'(measure_length - 1);
          level     = to_db((measure_re[p][t] ** 2 + measure_im[p][t] ** 2) / (reference ** 2));
          $display("pair %0d tone at bin %5.2f amplitude %4.0f: residual %6.1f dB at %0d cycles",
                   p, tone_bins[p][t], amplitudes[p][t], level, REACQUIRE);
          if (level > worst) worst = level;
          if (level > -20.0)
            fail($sformatf("D = %0d pair %0d tone at bin %.2f down only %.1f dB after %0d cycles",
                           delay, p, tone_bins[p][t], -level, REACQUIRE));
        end
      end
      $display("FIGURE converge_d%0d_worst_residual_db %.1f", delay, worst);
    endtask

    // RUN: FIR WEIGHT LIMITS
    // A forced error on a constant input drives every FIR weight to one limit and
    // then the other, and impulses in between show each weight at the output. The
    // impulse stays below 1024 so that a weight of -2 does not saturate out_data.
    task drive_constant(input int p, input real level);
      gen[p].pam_scale     = 0;
      gen[p].impulse_every = 0;
      gen[p].clear_tones();
      gen[p].add_tone(0.0, level, 0.0);
    endtask

    task drive_impulses(input int p);
      gen[p].pam_scale     = 0;
      gen[p].impulse_every = 16;
      gen[p].impulse_level = 1000;
      gen[p].clear_tones();
    endtask

    task set_adapt(input int p, input bit on);
      pair_cfg[p].adapt = on;
      write_pair_cfg(p);
      model[p].tile.set_config(pair_cfg[p].k_sel, pair_cfg[p].notch_mu, pair_cfg[p].fir_mu,
                               pair_cfg[p].delay, pair_cfg[p].track, pair_cfg[p].adapt);
    endtask

    task run_fir_limits();
      longint on_cycle;

      watchdog_cycles = 8000;
      write_reg(REG_CTRL, CTRL_IRQ_EN | CTRL_SEED_SRC);
      for (int p = 0; p < PAIRS; p++) begin
        pair_cfg[p].fir_mu   = (p / 2) % 2;
        pair_cfg[p].delay    = 3 * p;
        write_pair_cfg(p);
        gen[p].valid_percent = (p < 4) ? 100 : 80;
        bubble_errors[p]     = (p < 4) ? 0 : 50;
        force_error[p]       = 1;
        forced_error[p]      = (p % 2 == 0) ? 8'sd127 : -8'sd127;
        drive_constant(p, 2000.0);
      end
      power_up_synced(on_cycle);
      wait_cycles(300);

      // Weights at the first limit
      for (int p = 0; p < PAIRS; p++) begin
        forced_error[p] = '0;
        drive_impulses(p);
      end
      wait_cycles(200);

      // Adaptation off on half the pairs while the error is zero, so the exact
      // cycle at which the tile takes the new configuration does not matter.
      for (int p = 0; p < PAIRS; p++)
        if (p % 4 < 2) set_adapt(p, 0);
      wait_cycles(40);
      for (int p = 0; p < PAIRS; p++) begin
        forced_error[p] = (p % 2 == 0) ? -8'sd127 : 8'sd127;
        drive_constant(p, 2000.0);
      end
      wait_cycles(300);

      // Weights at the other limit, or held
      for (int p = 0; p < PAIRS; p++) begin
        forced_error[p] = '0;
        drive_impulses(p);
      end
      wait_cycles(200);

      // Adaptation on again everywhere, small steps on the impulses
      for (int p = 0; p < PAIRS; p++)
        if (p % 4 < 2) set_adapt(p, 1);
      wait_cycles(40);
      for (int p = 0; p < PAIRS; p++) forced_error[p] = (p % 2 == 0) ? 8'sd20 : -8'sd20;
      wait_cycles(300);
      for (int p = 0; p < PAIRS; p++) forced_error[p] = '0;
      report_model_mismatches();
    endtask

    // RUN: RESETS
    localparam logic [11:0] REG_SW_SEED_SPARE = 12'h1D4;  // SW_SEED_0 of pair 7

    task run_resets();
      logic [31:0] status;
      longint      accepted_reg_cycle;
      longint      accepted_cycle;
      int          state;
      pair_cfg_t   written;

      watchdog_cycles = 12000;
      rail_fall_ns    = 400.0;
      written = '{k_sel: 1, notch_mu: 7, fir_mu: 10, delay: 5, track: 0, adapt: 0};
      write_reg(REG_SEQ_TIMING, 32'h0000_1404);
      write_reg(REG_FFT_CTRL, 32'h0000_0013);
      for (int p = 0; p < PAIRS; p++) begin
        pair_cfg[p].notch_mu = 5 + p % 4;
        pair_cfg[p].delay    = 3 * p;
      end
      set_identity_tiles();
      for (int p = 0; p < PAIRS; p++) gen[p].valid_percent = 85;
      set_expect(EXPECT_BYPASS);
      set_traffic(1);
      set_power_req(1);
      wait_state(STATE_ON, 4000, "power-up");
      wait_cycles(100);

      // rst_n alone with a write response held back: the response still comes
      fork
        begin
          wait_cycles(6);
          rst_request = 1;
          wait_cycles(30);
          rst_request = 0;
        end
        begin
          axi_write_full(REG_SEQ_TIMING, 32'h0000_1404, 4'hF, 0, 0, 40, accepted_reg_cycle,
                         accepted_cycle);
          if (accepted_cycle < 0 || accepted_cycle >= rst_fall_cycle)
            fail($sformatf("write meant to be accepted before rst_n fell was accepted in cycle %0d",
                           accepted_cycle));
        end
      join
      wait_state(STATE_ON, 4000, "power-up after rst_n with a pending response");
      wait_cycles(50);

      // rst_n alone, with a write waiting on the port
      fork
        begin
          rst_request = 1;
          wait_cycles(40);
          rst_request = 0;
        end
        begin
          wait_cycles(8);
          axi_write_full(reg_pair_cfg(3), pack_pair_cfg(written), 4'hF, 0, 0, 0,
                         accepted_reg_cycle, accepted_cycle);
          if (accepted_cycle < rst_rise_cycle || vif.rst_n !== 1'b1)
            fail($sformatf("write during rst_n accepted in cycle %0d, rst_n released in cycle %0d",
                           accepted_cycle, rst_rise_cycle));
        end
      join
      if (vif.tile_rail_en !== 1'b0) fail("tile_rail_en still high after rst_n");
      read_state(state, status);
      if (state != STATE_OFF)
        fail($sformatf("sequencer in %s right after rst_n, expected OFF", state_name(state)));
      if (status[4] !== 1'b0) fail("STATUS.TILES_ON set right after rst_n");
      pair_cfg[3] = written;
      for (int p = 0; p < PAIRS; p++)
        expect_reg(reg_pair_cfg(p), pack_pair_cfg(pair_cfg[p]), "PAIR_CFG kept through rst_n");
      expect_reg(REG_CTRL, CTRL_IRQ_EN | CTRL_SEED_SRC | CTRL_POWER_REQ, "CTRL kept through rst_n");
      expect_reg(REG_SEQ_TIMING, 32'h0000_1404, "SEQ_TIMING kept through rst_n");
      expect_reg(REG_FFT_CTRL, 32'h0000_0013, "FFT_CTRL kept through rst_n");

      // The request survived, so the tiles come back once the rail has dropped
      wait_state(STATE_ON, 4000, "power-up after rst_n");
      expect_reg(REG_FAULT, 32'h0, "no rail fault after rst_n");

      // rst_n alone with an access in its first cycle after release
      wait_cycles(50);
      rst_request = 1;
      wait_cycles(30);
      rst_request = 0;
      read_reg(REG_STATUS, status);
      if (status[2:0] != STATE_OFF)
        fail($sformatf("STATUS read right after rst_n gives %s", state_name(int'(status[2:0]))));
      wait_state(STATE_ON, 4000, "second power-up after rst_n");

      // reg_rst_n alone in mid-traffic with the tiles on, a write response pending
      wait_cycles(50);
      begin
        axil_result_t result;
        master.write_unanswered(REG_SW_SEED_SPARE, 32'h0, result);
        check_axi("write", REG_SW_SEED_SPARE, result);
      end
      reg_rst_request = 1;
      wait_cycles(24);
      reg_rst_request = 0;
      repeat (12) begin
        @(negedge vif.clk);
        if (vif_axi.bvalid !== 1'b0) fail("write response still pending after reg_rst_n");
      end
      write_reg(reg_pair_cfg(5), 32'h0004_3A51);
      expect_reg(reg_pair_cfg(5), 32'h0004_3A51, "write in the first cycle after reg_rst_n");
      expect_reg(REG_CTRL, CTRL_DEFAULT, "CTRL after reg_rst_n");
      expect_reg(REG_SEQ_TIMING, SEQ_TIMING_DEFAULT, "SEQ_TIMING after reg_rst_n");
      expect_reg(REG_FFT_CTRL, FFT_CTRL_DEFAULT, "FFT_CTRL after reg_rst_n");
      for (int p = 0; p < PAIRS; p++) begin
        if (p != 5) expect_reg(reg_pair_cfg(p), PAIR_CFG_DEFAULT, "PAIR_CFG after reg_rst_n");
        for (int i = 0; i < NOTCHES; i++)
          expect_reg(reg_sw_seed(p, i), 32'h0, "SW_SEED after reg_rst_n");
      end
      wait_state(STATE_OFF, 2000, "power-down after reg_rst_n");
      wait_cycles(40);
      if (vif.tile_rail_en !== 1'b0) fail("tile_rail_en high after reg_rst_n cleared the request");

      seed_table_resets();
    endtask

    // SEED TABLE THROUGH EACH RESET
    task read_seed_table(output logic [31:0] words[PAIRS][NOTCHES]);
      for (int p = 0; p < PAIRS; p++)
        for (int i = 0; i < NOTCHES; i++) read_reg(reg_seed(p, i), words[p][i]);
    endtask

    // Every word is read before the count starts, because the simulator loses a
    // count kept across register reads inside nested loops.
    task compare_seed_table(input logic [31:0] expected[PAIRS][NOTCHES], input string what);
      logic [31:0] words[PAIRS][NOTCHES];
      int          differ;
      read_seed_table(words);
      differ = 0;
      for (int p = 0; p < PAIRS; p++)
        for (int i = 0; i < NOTCHES; i++)
          if (words[p][i] !== expected[p][i]) begin
            differ++;
            $display("pair %0d SEED_%0d reads 0x%08h %s, expected 0x%08h", p, i, words[p][i],
                     what, expected[p][i]);
          end
      if (differ != 0)
        fail($sformatf("%0d of %0d SEED_i words wrong %s", differ, PAIRS * NOTCHES, what));
    endtask

    // Tracking is off, so COEF_i holds the loaded seeds while samples flow.
    task expect_start_up_load(input logic [31:0] seeds[PAIRS][NOTCHES], input string what);
      logic [A_W*NOTCHES-1:0] seed_a;
      logic [NOTCHES-1:0]     seed_valid;
      for (int p = 0; p < PAIRS; p++) begin
        for (int i = 0; i < NOTCHES; i++) begin
          seed_a[A_W*i +: A_W] = seeds[p][i][A_W-1:0];
          seed_valid[i]        = seeds[p][i][31];
        end
        model[p].tile.set_config(pair_cfg[p].k_sel, pair_cfg[p].notch_mu, pair_cfg[p].fir_mu,
                                 pair_cfg[p].delay, pair_cfg[p].track, pair_cfg[p].adapt);
        model[p].tile.load_seeds(seed_a, seed_valid);
      end
      check_coef_model(what);
    endtask

    task seed_table_resets();
      int          tone_bins[PAIRS][2] = '{
        '{2, 9}, '{3, 10}, '{4, 11}, '{5, 12}, '{6, 13}, '{7, 14}, '{8, 15}, '{1, 12}};
      logic [31:0] scanned[PAIRS][NOTCHES];
      logic [31:0] cleared[PAIRS][NOTCHES];
      longint      on_cycle;
      longint      reset_cycle;

      $display("part seed_table from cycle %0d", vif.cycle);
      quiet_pairs();
      reset_both();
      watchdog_cycles = vif.cycle + 12000;
      rail_rise_ns    = 40.0 * period_ns;
      rail_fall_ns    = 20.0 * period_ns;

      // Pure tones, so that every rescan writes the same seeds
      write_reg(REG_FFT_CTRL, 32'h0000_0003);  // RUN, 2 frames, threshold 0
      for (int p = 0; p < PAIRS; p++) begin
        pair_cfg[p]       = default_pair_cfg();
        pair_cfg[p].track = 0;
        write_pair_cfg(p);
        gen[p].pam_scale     = 0;
        gen[p].valid_percent = 100;
        gen[p].clear_tones();
        gen[p].add_tone(tone_bins[p][0], 700.0);
        gen[p].add_tone(tone_bins[p][1], 400.0);
      end
      set_expect(EXPECT_BYPASS);
      set_traffic(1);
      wait_all_seeded(4000);
      for (int p = 0; p < PAIRS; p++) begin
        real tones[$];
        tones = '{real'(tone_bins[p][0]), real'(tone_bins[p][1])};
        check_seeds(p, tones, 2, scanned[p]);
      end

      power_up_synced(on_cycle);
      for (int p = 0; p < PAIRS; p++)
        for (int i = 0; i < NOTCHES; i++)
          if (loaded_coef[p][i] !== scanned[p][i])
            fail($sformatf("pair %0d COEF_%0d 0x%08h after the first power-up, SEED_%0d 0x%08h",
                           p, i, loaded_coef[p][i], i, scanned[p][i]));
      wait_cycles(3000);

      // rst_n alone with the tiles on and the request kept
      set_expect(EXPECT_NONE);
      read_seed_table(scanned);
      reset_cycle      = vif.cycle + 2;
      rst_pulse_cycles = 4;
      rst_pulse_at     = reset_cycle;
      wait_until(reset_cycle + rst_pulse_cycles + 1);
      $display("rst_n low in cycles %0d to %0d, %0d cycles after ON", reset_cycle,
               reset_cycle + rst_pulse_cycles - 1, reset_cycle - on_cycle);
      compare_seed_table(scanned, "right after rst_n alone");
      wait_state(STATE_ON, 2000, "power-up after rst_n alone");
      $display("sequencer back in ON by cycle %0d", vif.cycle);
      if (rail_en_fall_cycle < reset_cycle)
        fail($sformatf("tile_rail_en did not fall after rst_n of cycle %0d", reset_cycle));
      expect_reg(REG_FAULT, 32'h0, "no fault after rst_n alone");
      expect_start_up_load(scanned, "after the start-up load that follows rst_n");

      // reg_rst_n alone
      // The streams stop first and any peak pick ends, so that no scan can
      // write the table between the reset and the reads.
      quiet_pairs();
      wait_cycles(256);
      reg_rst_pulse_cycles = 24;
      reg_rst_pulse_at     = vif.cycle + 2;
      wait_until(reg_rst_pulse_at + reg_rst_pulse_cycles + 1);
      $display("reg_rst_n low in cycles %0d to %0d", reg_rst_pulse_at,
               reg_rst_pulse_at + reg_rst_pulse_cycles - 1);
      for (int p = 0; p < PAIRS; p++)
        for (int i = 0; i < NOTCHES; i++) cleared[p][i] = 32'h0;
      compare_seed_table(cleared, "after reg_rst_n alone");
      wait_state(STATE_OFF, 2000, "power-down after reg_rst_n");
      for (int p = 0; p < PAIRS; p++) pair_cfg[p] = default_pair_cfg();
    endtask

    // RUN: POWER CYCLE
    task run_power();
      logic [31:0] status;
      int          state;

      watchdog_cycles = 16000;
      rail_rise_ns    = 100.0;
      rail_fall_ns    = 1000.0;
      write_reg(REG_SEQ_TIMING, 32'h0000_1208);
      set_identity_tiles();
      for (int p = 0; p < PAIRS; p++) begin
        gen[p].clear_tones();
        gen[p].add_tone(2.5 + p, 300.0);
      end
      set_expect(EXPECT_BYPASS);
      set_traffic(1);

      // Power-up
      set_power_req(1);
      wait_state(STATE_ON, 4000, "power-up");
      read_reg(REG_STATUS, status);
      if (status[4] !== 1'b1 || status[3] !== 1'b1)
        fail($sformatf("STATUS 0x%08h in ON: TILES_ON and RAIL_GOOD expected", status));
      wait_cycles(200);

      // Power-down, then on again before the rail-good has fallen
      set_power_req(0);
      wait_state(STATE_OFF, 2000, "power-down");
      if (vif.tile_rail_good !== 1'b1) fail("board rail-good fell before the quick off-on was made");
      set_power_req(1);
      wait_cycles(100);
      read_state(state, status);
      if (state != STATE_OFF)
        fail($sformatf("sequencer in %s while the old rail-good is still high", state_name(state)));
      wait_state(STATE_ON, 4000, "power-up after the quick off-on");
      expect_reg(REG_FAULT, 32'h0, "no fault after the quick off-on");
      if (vif.irq !== 1'b0) fail("irq raised by the quick off-on");
      wait_cycles(200);

      // Short rst_n pulse with the rail-good still high
      rst_request = 1;
      wait_cycles(20);
      rst_request = 0;
      wait_cycles(60);
      if (vif.tile_rail_en !== 1'b0) fail("tile_rail_en high shortly after the rst_n pulse");
      read_state(state, status);
      if (state != STATE_OFF)
        fail($sformatf("sequencer in %s after the rst_n pulse with the old rail-good high",
                       state_name(state)));
      wait_state(STATE_ON, 4000, "power-up after the rst_n pulse");
      expect_reg(REG_FAULT, 32'h0, "no fault after the rst_n pulse");
      wait_cycles(200);

      // Rail fault with the request left set
      rail_fault = 1;
      wait_cycles(12);
      if (vif.tile_rail_en !== 1'b0) fail("tile_rail_en still high 12 cycles after the rail fault");
      rail_en_forbidden = 1;
      wait_cycles(40);
      rail_fault = 0;
      read_reg(REG_STATUS, status);
      if (status[2:0] != STATE_OFF || status[5] !== 1'b1)
        fail($sformatf("STATUS 0x%08h after the rail fault: OFF with FAULT_HELD expected", status));
      expect_reg(REG_FAULT, 32'h1, "RAIL_FAULT after the rail fault");
      wait_cycles(4);
      if (vif.irq !== 1'b1) fail("irq low with RAIL_FAULT and IRQ_EN set");
      wait_cycles(int'(2000.0 / period_ns));
      write_reg(REG_FAULT, 32'h1);
      expect_reg(REG_FAULT, 32'h0, "RAIL_FAULT cleared by writing 1");
      wait_cycles(4);
      if (vif.irq !== 1'b0) fail("irq high after RAIL_FAULT was cleared");
      wait_cycles(200);
      read_reg(REG_STATUS, status);
      if (status[2:0] != STATE_OFF || status[5] !== 1'b1)
        fail($sformatf("STATUS 0x%08h: the held fault was released without clearing the request",
                       status));

      // Clearing the request releases the hold
      set_power_req(0);
      wait_cycles(20);
      read_reg(REG_STATUS, status);
      if (status[5] !== 1'b0) fail("FAULT_HELD still set after the request was cleared");
      rail_en_forbidden = 0;
      set_power_req(1);
      wait_state(STATE_ON, 4000, "power-up after the fault");
      wait_cycles(100);

      // A rail that never comes good holds RAMP until rst_n
      set_power_req(0);
      wait_state(STATE_OFF, 2000, "power-down");
      wait_rail_down();
      rail_rise_ns = 1.0e9;
      set_power_req(1);
      wait_cycles(300);
      read_state(state, status);
      if (state != STATE_RAMP)
        fail($sformatf("sequencer in %s with a rail that never comes good, expected RAMP",
                       state_name(state)));
      set_power_req(0);
      wait_cycles(100);
      read_state(state, status);
      if (state != STATE_RAMP)
        fail($sformatf("sequencer in %s after the request was cleared in RAMP, expected RAMP",
                       state_name(state)));
      rst_request = 1;
      wait_cycles(20);
      rst_request = 0;
      wait_cycles(20);
      read_state(state, status);
      if (state != STATE_OFF || vif.tile_rail_en !== 1'b0)
        fail($sformatf("sequencer in %s, tile_rail_en %b after rst_n ended the RAMP",
                       state_name(state), vif.tile_rail_en));
      expect_reg(REG_FAULT, 32'h0, "no fault after the held RAMP");
      rail_rise_ns = 100.0;

      // A rail fault that begins in either clk cycle of a reg_clk period
      for (int phase = 0; phase < 2; phase++) begin
        longint fault_cycle;
        set_power_req(1);
        wait_state(STATE_ON, 4000, "power-up before a rail fault");
        while (vif.cycle % 2 != phase) @(negedge vif.clk);
        fault_cycle = vif.cycle;
        rail_fault  = 1;
        wait_cycles(12);
        rail_fault = 0;
        read_reg(REG_STATUS, status);
        if (status[2:0] != STATE_OFF || status[5] !== 1'b1)
          fail($sformatf("STATUS 0x%08h after the rail fault of cycle %0d: OFF with FAULT_HELD expected",
                         status, fault_cycle));
        expect_reg(REG_FAULT, 32'h1, $sformatf("RAIL_FAULT after the rail fault of cycle %0d",
                                               fault_cycle));
        wait_cycles(4);
        if (vif.irq !== 1'b1)
          fail($sformatf("irq low after the rail fault of cycle %0d with IRQ_EN set", fault_cycle));
        write_reg(REG_FAULT, 32'h1);
        set_power_req(0);
        wait_cycles(20);
      end
    endtask

    // RUN: BYPASS SWITCH
    task run_bypass();
      watchdog_cycles = 12000;
      rail_rise_ns    = 40.0;
      rail_fall_ns    = 60.0;
      write_reg(REG_SEQ_TIMING, 32'h0000_1201);
      for (int p = 0; p < PAIRS; p++) pair_cfg[p].delay = 7 * p % 32;
      set_identity_tiles();
      set_expect(EXPECT_BYPASS);
      set_traffic(1);
      for (int round = 0; round < 4; round++) begin
        wait_cycles(37 + 13 * round);
        set_power_req(1);
        wait_state(STATE_ON, 4000, "power-up");
        wait_cycles(51 + 7 * round);
        set_power_req(0);
        wait_state(STATE_OFF, 2000, "power-down");
        wait_rail_down();
      end
      if (rail_en_rises != 4)
        fail($sformatf("tile_rail_en rose %0d times in 4 power cycles", rail_en_rises));
    endtask

    // Reads back every PAIR_CFG and SW_SEED.
    task check_pair_registers(input logic [31:0] cfg_expected[PAIRS],
                              input logic [31:0] sw_expected[PAIRS][NOTCHES], input string what);
      for (int p = 0; p < PAIRS; p++) begin
        expect_reg(reg_pair_cfg(p), cfg_expected[p], $sformatf("PAIR_CFG of pair %0d %s", p, what));
        for (int i = 0; i < NOTCHES; i++)
          expect_reg(reg_sw_seed(p, i), sw_expected[p][i],
                     $sformatf("SW_SEED_%0d of pair %0d %s", i, p, what));
      end
    endtask

    // RUN: REGISTERS
    task run_registers();
      logic [11:0] unmapped[] = '{12'h01C, 12'h020, 12'h0FC, 12'h13C, 12'h300, 12'h7F0,
                                         12'hFFC};
      logic [31:0] value;
      logic [31:0] read_value;
      logic [31:0] status;
      longint      read_accepted;
      longint      write_accepted;
      longint      write_cycle;
      logic [31:0] cfg_expected[PAIRS];
      logic [31:0] sw_expected[PAIRS][NOTCHES];

      watchdog_cycles = 16000;
      rail_fall_ns    = 100.0;

      // Reset values
      expect_reg(REG_ID, ID_VALUE, "ID");
      expect_reg(REG_CTRL, CTRL_DEFAULT, "CTRL reset value");
      expect_reg(REG_STATUS, 32'h0, "STATUS reset value");
      expect_reg(REG_FAULT, 32'h0, "FAULT reset value");
      expect_reg(REG_SEQ_TIMING, SEQ_TIMING_DEFAULT, "SEQ_TIMING reset value");
      expect_reg(REG_FFT_CTRL, FFT_CTRL_DEFAULT, "FFT_CTRL reset value");
      expect_reg(REG_SEED_CMD, 32'h0, "SEED_CMD reads zero");
      for (int p = 0; p < PAIRS; p++) begin
        expect_reg(reg_pair_cfg(p), PAIR_CFG_DEFAULT, "PAIR_CFG reset value");
        for (int i = 0; i < NOTCHES; i++) begin
          expect_reg(reg_sw_seed(p, i), 32'h0, "SW_SEED reset value");
          expect_reg(reg_coef(p, i), 32'h0, "COEF while clamped");
        end
      end
      if (vif.irq !== 1'b0) fail("irq high after reset");

      // Read-write fields
      write_reg(REG_CTRL, 32'hFFFF_FFFE);
      expect_reg(REG_CTRL, 32'hFFFF_FFFE & CTRL_MASK, "CTRL written with ones");
      write_reg(REG_SEQ_TIMING, 32'hFFFF_FFFF);
      expect_reg(REG_SEQ_TIMING, SEQ_TIMING_MASK, "SEQ_TIMING written with ones");
      write_reg(REG_FFT_CTRL, 32'hFFFF_FFFE);
      expect_reg(REG_FFT_CTRL, 32'hFFFF_FFFE & FFT_CTRL_MASK, "FFT_CTRL written with ones");
      for (int p = 0; p < PAIRS; p++) begin
        write_reg(reg_pair_cfg(p), 32'hFFFF_FFFF ^ (32'h1111 << p));
        for (int i = 0; i < NOTCHES; i++)
          write_reg(reg_sw_seed(p, i), 32'hFFFF_FFFF ^ (32'h0101 << (p + i)));
      end
      for (int p = 0; p < PAIRS; p++) begin
        expect_reg(reg_pair_cfg(p), (32'hFFFF_FFFF ^ (32'h1111 << p)) & PAIR_CFG_MASK,
                   "PAIR_CFG written");
        for (int i = 0; i < NOTCHES; i++)
          expect_reg(reg_sw_seed(p, i), (32'hFFFF_FFFF ^ (32'h0101 << (p + i))) & SW_SEED_MASK,
                     "SW_SEED written");
      end
      for (int p = 0; p < PAIRS; p++) begin
        cfg_expected[p] = (32'hFFFF_FFFF ^ (32'h1111 << p)) & PAIR_CFG_MASK;
        for (int i = 0; i < NOTCHES; i++)
          sw_expected[p][i] = (32'hFFFF_FFFF ^ (32'h0101 << (p + i))) & SW_SEED_MASK;
      end
      write_reg(REG_CTRL, 32'h0);
      expect_reg(REG_CTRL, 32'h0, "CTRL written with zeros");
      write_reg(REG_SEQ_TIMING, 32'h0000_0A05);
      expect_reg(REG_SEQ_TIMING, 32'h0000_0A05, "SEQ_TIMING");
      write_reg(REG_FFT_CTRL, 32'h0);
      expect_reg(REG_FFT_CTRL, 32'h0, "FFT_CTRL written with zeros");

      // Address bits [1:0] are ignored
    write_reg(REG_SEQ_TIMING | 12'h3, 32'h0000_1A07);
    expect_reg(REG_SEQ_TIMING | 12'h1, 32'h0000_1A07, "SEQ_TIMING at address 0x011");
    expect_reg(REG_ID | 12'h2, ID_VALUE, "ID at address 0x002");
    write_reg(REG_SEQ_TIMING | 12'h2, 32'h0000_0A05);
    expect_reg(REG_SEQ_TIMING, 32'h0000_0A05, "SEQ_TIMING written at address 0x012");

      // Read-only registers ignore writes
      write_reg(REG_ID, 32'h0);
      expect_reg(REG_ID, ID_VALUE, "ID after a write");
      write_reg(REG_STATUS, 32'hFFFF_FFFF);
      expect_reg(REG_STATUS, 32'h0, "STATUS after a write");
      write_reg(REG_SEED_CMD, 32'h0);
      for (int p = 0; p < PAIRS; p++) begin
        read_reg(reg_seed(p, 0), value);
        write_reg(reg_seed(p, 0), ~value);
        expect_reg(reg_seed(p, 0), value, "SEED_0 after a write, scanner stopped");
        write_reg(reg_coef(p, 0), 32'h8000_1234);
        expect_reg(reg_coef(p, 0), 32'h0, "COEF_0 after a write");
      end
      check_pair_registers(cfg_expected, sw_expected, "after writes to read-only registers");

      // Byte strobes
      write_reg(reg_sw_seed(1, 0), 32'h0);
      write_reg(reg_sw_seed(1, 0), 32'hA5A5_A5A5, 4'b0001);
      expect_reg(reg_sw_seed(1, 0), 32'h0000_00A5, "SW_SEED with strobe 0001");
      write_reg(reg_sw_seed(1, 0), 32'hFFFF_5A00, 4'b0010);
      expect_reg(reg_sw_seed(1, 0), 32'h0000_5AA5, "SW_SEED with strobe 0010");
      write_reg(reg_sw_seed(1, 0), 32'hFFFF_FFFF, 4'b0100);
      expect_reg(reg_sw_seed(1, 0), 32'h0003_5AA5, "SW_SEED with strobe 0100");
      write_reg(reg_sw_seed(1, 0), 32'h8000_0000, 4'b1000);
      expect_reg(reg_sw_seed(1, 0), 32'h8003_5AA5, "SW_SEED with strobe 1000");
      write_reg(reg_sw_seed(1, 0), 32'h0000_0000, 4'b0000);
      expect_reg(reg_sw_seed(1, 0), 32'h8003_5AA5, "SW_SEED with no strobe");
      write_reg(reg_sw_seed(1, 0), 32'h0001_0000, 4'b0101);
      expect_reg(reg_sw_seed(1, 0), 32'h8001_5A00, "SW_SEED with strobe 0101");
      sw_expected[1][0] = 32'h8001_5A00;
      write_reg(reg_pair_cfg(6), 32'h0);
      write_reg(reg_pair_cfg(6), 32'hFFFF_FFFF, 4'b1010);
      expect_reg(reg_pair_cfg(6), 32'h0000_FF00, "PAIR_CFG with strobe 1010");
      cfg_expected[6] = 32'h0000_FF00;
      write_reg(REG_SEQ_TIMING, 32'h0000_3300, 4'b0010);
      expect_reg(REG_SEQ_TIMING, 32'h0000_3305, "SEQ_TIMING with strobe 0010");
      write_reg(REG_SEQ_TIMING, 32'hFF07_0000, 4'b0100);
      expect_reg(REG_SEQ_TIMING, 32'h0007_3305, "SEQ_TIMING with strobe 0100");
      write_reg(REG_SEQ_TIMING, 32'h0000_0000, 4'b0100);
      expect_reg(REG_SEQ_TIMING, 32'h0000_3305, "SEQ_TIMING with strobe 0100, RAMP_TIMEOUT 0");

      // Address and data on separate cycles, slow response ready
      begin
        longint accepted_reg_cycle;
        longint accepted_cycle;
        axi_write_full(reg_pair_cfg(7), 32'h0002_1234, 4'hF, 0, 3, 5, accepted_reg_cycle,
                       accepted_cycle);
        expect_reg(reg_pair_cfg(7), 32'h0002_1234 & PAIR_CFG_MASK, "PAIR_CFG, data after address");
        axi_write_full(reg_pair_cfg(7), 32'h0004_4321, 4'hF, 4, 0, 0, accepted_reg_cycle,
                       accepted_cycle);
        expect_reg(reg_pair_cfg(7), 32'h0004_4321 & PAIR_CFG_MASK, "PAIR_CFG, address after data");
        axi_read_full(reg_pair_cfg(7), read_value, 6, accepted_reg_cycle);
        if (read_value !== (32'h0004_4321 & PAIR_CFG_MASK))
          fail($sformatf("read with rready held low gave 0x%08h", read_value));
        cfg_expected[7] = 32'h0004_4321 & PAIR_CFG_MASK;
      end

      // Read and write of one address together
      write_reg(reg_sw_seed(4, 1), 32'h0000_1111);
      fork
        begin
          longint accepted_cycle;
          axi_write_full(reg_sw_seed(4, 1), 32'h0000_2222, 4'hF, 0, 0, 0, write_accepted,
                         accepted_cycle);
        end
        axi_read_full(reg_sw_seed(4, 1), read_value, 0, read_accepted);
      join
      if (read_accepted == write_accepted) begin
        if (read_value !== 32'h0000_1111)
          fail($sformatf("read accepted with a write of the same address returned 0x%08h, not the old 0x00001111",
                         read_value));
      end else if (read_accepted < write_accepted) begin
        if (read_value !== 32'h0000_1111)
          fail($sformatf("read accepted before the write returned 0x%08h", read_value));
      end
      $display("read and write of one address: read accepted in reg cycle %0d, write in %0d",
               read_accepted, write_accepted);
      expect_reg(reg_sw_seed(4, 1), 32'h0000_2222, "SW_SEED after the concurrent write");
      sw_expected[4][1] = 32'h0000_2222;

      // Unmapped addresses
      foreach (unmapped[u]) begin
        write_reg(unmapped[u], 32'hFFFF_FFFF);
        expect_reg(unmapped[u], 32'h0, "unmapped address");
      end
      for (int p = 0; p < PAIRS; p++) begin
        logic [11:0] spare[$];
        spare = '{reg_pair_cfg(p) + 12'h34, reg_pair_cfg(p) + 12'h3C};
        if (NOTCHES == 3) spare = '{reg_seed(p, 3), reg_sw_seed(p, 3), reg_coef(p, 3),
                                    reg_pair_cfg(p) + 12'h3C};
        foreach (spare[u]) begin
          write_reg(spare[u], 32'hFFFF_FFFF);
          expect_reg(spare[u], 32'h0, "unmapped pair address");
        end
      end

      // Unmapped addresses whose low bits decode as PAIR_CFG of each pair
      for (int p = 0; p < PAIRS; p++) begin
        write_reg(12'h500 + 12'(32'h40 * p), 32'hFFFF_FFFF);
        expect_reg(12'h500 + 12'(32'h40 * p), 32'h0, "unmapped address above the pairs");
      end
      check_pair_registers(cfg_expected, sw_expected, "after unmapped writes");
      expect_reg(REG_CTRL, 32'h0, "CTRL after unmapped writes");
      expect_reg(REG_SEQ_TIMING, 32'h0000_3305, "SEQ_TIMING after unmapped writes");
      expect_reg(REG_FFT_CTRL, 32'h0, "FFT_CTRL after unmapped writes");
      expect_reg(reg_pair_cfg(6), 32'h0000_FF00, "PAIR_CFG after unmapped writes");

      // Rail fault, W1C and the interrupt
      set_identity_tiles();
      write_reg(REG_CTRL, CTRL_IRQ_EN | CTRL_SEED_SRC | CTRL_POWER_REQ);
      wait_state(STATE_ON, 4000, "power-up");
      rail_fault = 1;
      wait_cycles(20);
      rail_fault = 0;
      expect_reg(REG_FAULT, 32'h1, "RAIL_FAULT after a rail fault");
      wait_cycles(4);
      if (vif.irq !== 1'b1) fail("irq low with RAIL_FAULT and IRQ_EN");
      write_reg(REG_CTRL, CTRL_SEED_SRC | CTRL_POWER_REQ);
      wait_cycles(4);
      if (vif.irq !== 1'b0) fail("irq high with IRQ_EN clear");
      write_reg(REG_CTRL, CTRL_IRQ_EN | CTRL_SEED_SRC | CTRL_POWER_REQ);
      wait_cycles(4);
      if (vif.irq !== 1'b1) fail("irq low after IRQ_EN was set again");
      write_reg(REG_FAULT, 32'h0);
      expect_reg(REG_FAULT, 32'h1, "RAIL_FAULT after writing 0");
      write_reg(REG_FAULT, 32'h1, 4'b0000);
      expect_reg(REG_FAULT, 32'h1, "RAIL_FAULT after writing 1 with no strobe");
      write_reg(REG_FAULT, 32'hFFFF_FFFF);
      expect_reg(REG_FAULT, 32'h0, "RAIL_FAULT after writing 1");
      wait_cycles(4);
      if (vif.irq !== 1'b0) fail("irq high after RAIL_FAULT was cleared");

      // SEED_CMD loads software seeds into a running tile
      write_reg(REG_CTRL, CTRL_IRQ_EN | CTRL_SEED_SRC);
      wait_rail_down();
      write_reg(reg_sw_seed(3, 0), {1'b1, 13'h0, 18'(seed_of_quarter(20))});
      write_reg(REG_CTRL, CTRL_IRQ_EN | CTRL_SEED_SRC | CTRL_POWER_REQ);
      wait_state(STATE_ON, 4000, "power-up after the fault");
      expect_reg(reg_coef(3, 0), {1'b1, 13'h0, 18'(seed_of_quarter(20))}, "start-up software seed");
      write_reg(reg_sw_seed(3, 0), {1'b1, 13'h0, 18'(seed_of_quarter(44))});
      expect_reg(reg_coef(3, 0), {1'b1, 13'h0, 18'(seed_of_quarter(20))}, "COEF before SEED_CMD");
      write_reg(REG_SEED_CMD, 32'h0000_0008);
      wait_cycles(16);
      expect_reg(reg_coef(3, 0), {1'b1, 13'h0, 18'(seed_of_quarter(44))}, "COEF after SEED_CMD");
    endtask

    // RUN: RAMP TIMEOUT
    // Cycles are clk cycles as the bench counts them. A pin set at the falling
    // edge of cycle c reaches the sequencer through its synchronizer in cycle
    // c + 2, and RAMP's first cycle is the first with tile_rail_en high.
    localparam logic [31:0] RAMP_TIMERS = 32'h0000_1804;  // FILL_CYCLES 24, RESET_CYCLES 4

    function logic [31:0] ramp_timing(int units, logic [31:0] timers = RAMP_TIMERS);
      return timers | (32'(units) << 16);
    endfunction

    function bit reg_edge_ends(longint cycle);
      return int'((cycle + 1) % 2) == reg_edge_parity;
    endfunction

    function logic [31:0] status_word(int state, bit held);
      logic [31:0] word;
      word = 32'(state);
      if (rail_level) word |= STATUS_RAIL_GOOD;
      if (state == STATE_ON) word |= STATUS_TILES_ON;
      if (held) word |= STATUS_FAULT_HELD;
      return word;
    endfunction

    task wait_until(input longint cycle);
      while (vif.cycle < cycle) @(negedge vif.clk);
    endtask

    task set_rail(input logic level);
      if (level) rail_high_at = vif.cycle + 1;
      else rail_low_at = vif.cycle + 1;
      wait_cycles(2);
    endtask

    task expect_status(input logic [31:0] expected, input string what);
      logic [31:0] status;
      read_reg(REG_STATUS, status);
      if (status !== expected)
        fail($sformatf("%s: STATUS 0x%08h, expected 0x%08h", what, status, expected));
    endtask

    task wait_rail_en_rise(input longint since, input int timeout_cycles, input string what,
                           output longint ramp_start);
      longint limit;
      limit = vif.cycle + timeout_cycles;
      while (rail_en_rise_cycle <= since && vif.cycle < limit) @(negedge vif.clk);
      ramp_start = rail_en_rise_cycle;
      if (rail_en_rise_cycle <= since) begin
        fail($sformatf("%s: tile_rail_en did not rise within %0d cycles", what, timeout_cycles));
        ramp_start = vif.cycle;
      end
    endtask

    task start_ramp(input string what, output longint ramp_start);
      longint since;
      since = vif.cycle;
      set_power_req(1);
      wait_rail_en_rise(since, 200, what, ramp_start);
    endtask

    // Timeout in RAMP cycle 4,096 x units: tile_rail_en low from the next cycle,
    // the event taken by one reg_clk edge, irq one reg_clk cycle after it, OFF
    // and FAULT.RAMP_TIMEOUT.
    task expect_timeout(input longint ramp_start, input int units, input bit held,
                        input string what);
      longint expiry;
      longint event_edge;
      expiry = ramp_start + longint'(RAMP_UNIT) * units - 1;
      wait_until(expiry + 8);
      if (rail_en_fall_cycle < ramp_start)
        fail($sformatf("%s: tile_rail_en still high in RAMP cycle %0d, expected low from cycle %0d after the timeout in RAMP cycle %0d",
                       what, vif.cycle - ramp_start + 1, expiry + 1, expiry - ramp_start + 1));
      else if (rail_en_fall_cycle != expiry + 1)
        fail($sformatf("%s: tile_rail_en fell in cycle %0d (after RAMP cycle %0d), expected %0d (after RAMP cycle %0d)",
                       what, rail_en_fall_cycle, rail_en_fall_cycle - ramp_start,
                       expiry + 1, expiry - ramp_start + 1));
      event_edge = reg_edge_ends(expiry + 1) ? expiry + 2 : expiry + 3;
      if (irq_rise_cycle != event_edge + 2)
        fail($sformatf("%s: irq last rose in cycle %0d, expected %0d, a reg_clk cycle after the edge of cycle %0d that takes the event",
                       what, irq_rise_cycle, event_edge + 2, event_edge));
      $display("%s: RAMP from cycle %0d, tile_rail_en low from %0d, irq from %0d", what, ramp_start,
               rail_en_fall_cycle, irq_rise_cycle);
      expect_status(status_word(STATE_OFF, held), {what, ", after the timeout"});
      expect_reg(REG_FAULT, FAULT_RAMP_TIMEOUT, {what, ", after the timeout"});
    endtask

    // Write 1 to clear, with writes that must leave the bits alone first.
    task clear_fault(input logic [31:0] fault_bits, input string what);
      write_reg(REG_FAULT, 32'h0);
      expect_reg(REG_FAULT, fault_bits, {what, ", FAULT after a write of 0"});
      write_reg(REG_FAULT, ~fault_bits & (FAULT_RAIL | FAULT_RAMP_TIMEOUT));
      expect_reg(REG_FAULT, fault_bits, {what, ", FAULT after a write of 1 to the other bit"});
      write_reg(REG_FAULT, fault_bits, 4'b0000);
      expect_reg(REG_FAULT, fault_bits, {what, ", FAULT after a write with no strobe"});
      write_reg(REG_FAULT, fault_bits);
      expect_reg(REG_FAULT, 32'h0, {what, ", FAULT after a write of 1"});
      wait_cycles(6);
      if (vif.irq !== 1'b0) fail($sformatf("%s: irq high after FAULT was cleared", what));
    endtask

    // OFF kept with the request set, then released by clearing it.
    task release_hold(input logic [31:0] fault_bits, input string what);
      rail_en_forbidden = 1;
      wait_cycles(300);
      expect_status(status_word(STATE_OFF, 1), {what, ", request still set"});
      set_power_req(0);
      wait_cycles(8);
      expect_status(status_word(STATE_OFF, 0), {what, ", request cleared"});
      rail_en_forbidden = 0;
      clear_fault(fault_bits, what);
    endtask

    task power_down_manual(input string what);
      set_power_req(0);
      wait_state(STATE_OFF, 500, {what, ", power-down"});
      if (vif.tile_rail_en !== 1'b0) fail($sformatf("%s: tile_rail_en high in OFF", what));
      wait_cycles(20);
      set_rail(0);
      wait_cycles(8);
    endtask

    // The rail comes good 40 cycles into RAMP.
    task power_cycle(input string what);
      longint ramp_start;
      longint irq_before;
      irq_before = irq_rise_cycle;
      start_ramp(what, ramp_start);
      rail_high_at = ramp_start + 40;
      wait_state(STATE_ON, 2000, what);
      expect_status(status_word(STATE_ON, 0), what);
      expect_reg(REG_FAULT, 32'h0, what);
      if (irq_rise_cycle != irq_before) fail($sformatf("%s: irq rose in cycle %0d", what, irq_rise_cycle));
      wait_cycles(100);
      power_down_manual(what);
    endtask

    // After a timeout, with the rail up late: the request cleared and set again
    // must leave OFF only once the synchronized rail-good is low.
    task late_rail_restart(input string what);
      longint since;
      longint low_cycle;
      longint ramp_start;
      set_power_req(0);
      clear_fault(FAULT_RAMP_TIMEOUT, what);
      set_power_req(1);
      since = vif.cycle;
      wait_cycles(300);
      expect_status(status_word(STATE_OFF, 0), {what, ", request set again with rail-good high"});
      if (rail_en_rise_cycle > since)
        fail($sformatf("%s: tile_rail_en rose in cycle %0d with rail-good high", what,
                       rail_en_rise_cycle));
      low_cycle   = vif.cycle + 1;
      rail_low_at = low_cycle;
      wait_rail_en_rise(since, 200, what, ramp_start);
      if (ramp_start != low_cycle + 3)
        fail($sformatf("%s: RAMP began in cycle %0d, expected %0d after rail-good fell in cycle %0d",
                       what, ramp_start, low_cycle + 3, low_cycle + 2));
      rail_high_at = ramp_start + 40;
      wait_state(STATE_ON, 2000, what);
      expect_reg(REG_FAULT, 32'h0, {what, ", in ON"});
      wait_cycles(50);
      power_down_manual(what);
    endtask

    task ramp_timeout_case(input int units, input string what);
      longint ramp_start;
      write_reg(REG_SEQ_TIMING, ramp_timing(units));
      start_ramp(what, ramp_start);
      for (int unit = 1; unit < units; unit++) begin
        wait_until(ramp_start + RAMP_UNIT * unit + 16);
        expect_status(status_word(STATE_RAMP, 0), $sformatf("%s, after unit %0d", what, unit));
      end
      expect_timeout(ramp_start, units, 1, what);
      release_hold(FAULT_RAMP_TIMEOUT, what);
      power_cycle({what, ", power-up after the timeout"});
    endtask

    // Synchronized rail-good high from the expiry cycle plus offset, RAMP_TIMEOUT 1.
    task ramp_edge_case(input int offset, input string what);
      longint ramp_start;
      longint expiry;
      longint irq_before;
      write_reg(REG_SEQ_TIMING, ramp_timing(1));
      irq_before = irq_rise_cycle;
      start_ramp(what, ramp_start);
      expiry       = ramp_start + RAMP_UNIT - 1;
      rail_high_at = expiry + offset - 2;
      if (offset > 0) begin
        expect_timeout(ramp_start, 1, 1, what);
        late_rail_restart(what);
        return;
      end
      wait_until(expiry + 8);
      if (rail_en_fall_cycle >= ramp_start || vif.tile_rail_en !== 1'b1)
        fail($sformatf("%s: tile_rail_en fell in cycle %0d, RAMP cycle %0d saw rail-good and must go to RESET",
                       what, rail_en_fall_cycle, expiry + offset - ramp_start + 1));
      wait_state(STATE_ON, 2000, what);
      expect_status(status_word(STATE_ON, 0), what);
      expect_reg(REG_FAULT, 32'h0, what);
      if (irq_rise_cycle != irq_before) fail($sformatf("%s: irq rose in cycle %0d", what, irq_rise_cycle));
      wait_cycles(50);
      power_down_manual(what);
    endtask

    // The rail comes good 200 cycles after the timeout.
    task late_rail_case(input string what);
      longint ramp_start;
      longint expiry;
      write_reg(REG_SEQ_TIMING, ramp_timing(1));
      start_ramp(what, ramp_start);
      expiry       = ramp_start + RAMP_UNIT - 1;
      rail_high_at = expiry + 200;
      expect_timeout(ramp_start, 1, 1, what);
      wait_until(expiry + 260);
      expect_status(status_word(STATE_OFF, 1), {what, ", rail-good up late"});
      late_rail_restart(what);
    endtask

    task no_timeout_case(input string what);
      longint ramp_start;
      longint irq_before;
      write_reg(REG_SEQ_TIMING, ramp_timing(0));
      irq_before = irq_rise_cycle;
      start_ramp(what, ramp_start);
      for (int unit = 1; unit <= 3; unit++) begin
        wait_until(ramp_start + RAMP_UNIT * unit + 16);
        expect_status(status_word(STATE_RAMP, 0), $sformatf("%s, after unit %0d", what, unit));
      end
      if (rail_en_fall_cycle >= ramp_start || vif.tile_rail_en !== 1'b1)
        fail($sformatf("%s: tile_rail_en fell in cycle %0d", what, rail_en_fall_cycle));
      expect_reg(REG_FAULT, 32'h0, what);
      if (irq_rise_cycle != irq_before) fail($sformatf("%s: irq rose in cycle %0d", what, irq_rise_cycle));
      set_rail(1);
      wait_state(STATE_ON, 2000, what);
      expect_reg(REG_FAULT, 32'h0, {what, ", in ON"});
      wait_cycles(50);
      power_down_manual(what);
    endtask

    // RAMP_TIMEOUT written from first to second in RAMP cycle write_at + 1.
    task ramp_write_case(input int first, input int second, input longint write_at,
                         input int expected_units, input string what);
      longint ramp_start;
      write_reg(REG_SEQ_TIMING, ramp_timing(first));
      start_ramp(what, ramp_start);
      wait_until(ramp_start + write_at);
      write_reg(REG_SEQ_TIMING, ramp_timing(second));
      expect_timeout(ramp_start, expected_units, 1, what);
      release_hold(FAULT_RAMP_TIMEOUT, what);
      power_cycle({what, ", power-up after the timeout"});
    endtask

    // Written to 0 in unit 1, then to 1 in unit 3, two units being done.
    task ramp_write_zero_case(input string what);
      longint ramp_start;
      write_reg(REG_SEQ_TIMING, ramp_timing(1));
      start_ramp(what, ramp_start);
      wait_until(ramp_start + 1000);
      write_reg(REG_SEQ_TIMING, ramp_timing(0));
      for (int unit = 1; unit <= 2; unit++) begin
        wait_until(ramp_start + RAMP_UNIT * unit + 16);
        expect_status(status_word(STATE_RAMP, 0), $sformatf("%s, after unit %0d", what, unit));
      end
      wait_until(ramp_start + 2 * RAMP_UNIT + 500);
      write_reg(REG_SEQ_TIMING, ramp_timing(1));
      expect_timeout(ramp_start, 3, 1, what);
      release_hold(FAULT_RAMP_TIMEOUT, what);
      power_cycle({what, ", power-up after the timeout"});
    endtask

    // rst_n alone in RAMP: OFF, no fault, then a new RAMP with a fresh count.
    task rst_ramp_case(input string what);
      longint      ramp_start;
      longint      fall_at;
      longint      again;
      longint      irq_before;
      logic [31:0] value;
      write_reg(REG_SEQ_TIMING, ramp_timing(1));
      irq_before = irq_rise_cycle;
      start_ramp(what, ramp_start);
      fall_at          = ramp_start + 2000;
      rst_pulse_cycles = 20;
      rst_pulse_at     = fall_at;
      wait_until(fall_at + 6);

      // Read presented during the reset, taken once it ends
      read_reg(REG_SEQ_TIMING, value);
      if (value !== ramp_timing(1))
        fail($sformatf("%s: SEQ_TIMING 0x%08h after rst_n, expected 0x%08h", what, value,
                       ramp_timing(1)));
      expect_reg(REG_CTRL, CTRL_IRQ_EN | CTRL_SEED_SRC | CTRL_POWER_REQ, {what, ", CTRL after rst_n"});
      if (rail_en_fall_cycle != fall_at + 3)
        fail($sformatf("%s: tile_rail_en fell in cycle %0d, expected %0d, where the rst_n pin of cycle %0d acts",
                       what, rail_en_fall_cycle, fall_at + 3, fall_at));
      wait_rail_en_rise(fall_at, 200, what, again);
      if (again != rst_rise_cycle + 3)
        fail($sformatf("%s: RAMP began again in cycle %0d, expected %0d after the rst_n pin rose in cycle %0d",
                       what, again, rst_rise_cycle + 3, rst_rise_cycle));
      expect_reg(REG_FAULT, 32'h0, {what, ", no fault after rst_n"});
      if (irq_rise_cycle != irq_before) fail($sformatf("%s: irq rose in cycle %0d", what, irq_rise_cycle));
      expect_timeout(again, 1, 1, {what, ", new RAMP"});
      release_hold(FAULT_RAMP_TIMEOUT, what);
    endtask

    // reg_rst_n alone in RAMP: defaults, the count kept and now against the
    // field written after the reset, and a held fault that ends at once.
    task reg_rst_ramp_case(input string what);
      longint ramp_start;
      write_reg(REG_SEQ_TIMING, ramp_timing(3));
      start_ramp(what, ramp_start);
      reg_rst_pulse_cycles = 24;
      reg_rst_pulse_at     = ramp_start + 2000;
      wait_until(reg_rst_pulse_at + reg_rst_pulse_cycles + 1);
      expect_reg(REG_SEQ_TIMING, SEQ_TIMING_DEFAULT, {what, ", SEQ_TIMING after reg_rst_n"});
      expect_reg(REG_CTRL, CTRL_DEFAULT, {what, ", CTRL after reg_rst_n"});
      wait_until(ramp_start + RAMP_UNIT + 1000);
      expect_status(status_word(STATE_RAMP, 0), {what, ", unit 2"});
      write_reg(REG_SEQ_TIMING, ramp_timing(2, SEQ_TIMING_DEFAULT & 32'h0000_FFFF));
      expect_timeout(ramp_start, 2, 0, what);
      clear_fault(FAULT_RAMP_TIMEOUT, what);
      set_identity_tiles();
    endtask

    // reg_rst_n alone in RAMP, then a rail that comes good after what would
    // have been the timeout: RESET, WARM, ON, straight to DRAIN, then OFF.
    task reg_rst_good_case(input string what);
      longint ramp_start;
      longint good;
      longint limit;
      write_reg(REG_SEQ_TIMING, ramp_timing(1));
      start_ramp(what, ramp_start);
      reg_rst_pulse_cycles = 24;
      reg_rst_pulse_at     = ramp_start + 1000;
      wait_until(reg_rst_pulse_at + reg_rst_pulse_cycles + 1);
      expect_reg(REG_CTRL, CTRL_DEFAULT, {what, ", CTRL after reg_rst_n"});

      // Identity tiles again, request left clear
      write_reg(REG_CTRL, CTRL_IRQ_EN | CTRL_SEED_SRC);
      for (int p = 0; p < PAIRS; p++) write_pair_cfg(p);

      wait_until(ramp_start + RAMP_UNIT + 200);
      if (rail_en_fall_cycle >= ramp_start || vif.tile_rail_en !== 1'b1)
        fail($sformatf("%s: tile_rail_en fell in cycle %0d (after RAMP cycle %0d) with RAMP_TIMEOUT back at 255",
                       what, rail_en_fall_cycle, rail_en_fall_cycle - ramp_start));
      expect_status(status_word(STATE_RAMP, 0), {what, ", past unit 1"});

      // 16 RESET, 24 WARM, one ON and the fourth of DRAIN
      good         = vif.cycle + 3;
      rail_high_at = good - 2;
      limit        = good + 200;
      while (rail_en_fall_cycle < ramp_start && vif.cycle < limit) @(negedge vif.clk);
      $display("%s: rail-good seen from cycle %0d, tile_rail_en low from %0d", what, good,
               rail_en_fall_cycle);
      if (rail_en_fall_cycle != good + 16 + 24 + 1 + 4)
        fail($sformatf("%s: tile_rail_en fell in cycle %0d, expected %0d for rail-good seen in cycle %0d",
                       what, rail_en_fall_cycle, good + 16 + 24 + 1 + 4, good));
      wait_cycles(20);
      expect_status(status_word(STATE_OFF, 0), {what, ", after the drain"});
      expect_reg(REG_FAULT, 32'h0, {what, ", no fault"});
      set_rail(0);
      wait_cycles(8);
      set_identity_tiles();
    endtask

    // rst_n first seen low in cycle E + offset, E being the first cycle of the
    // timeout event. edge_ends_e puts a reg_clk edge at the end of E. A late
    // rail keeps OFF once the reset ends, whatever the reset left of the hold.
    task rst_event_case(input int offset, input bit edge_ends_e, input string what);
      longint      since;
      longint      low_cycle;
      longint      ramp_start;
      longint      expiry;
      longint      event_edge;
      longint      irq_before;
      bit          expect_set;
      logic [31:0] value;
      write_reg(REG_SEQ_TIMING, ramp_timing(1));
      set_rail(1);
      wait_cycles(8);
      set_power_req(1);
      since = vif.cycle;
      wait_cycles(40);
      if (rail_en_rise_cycle > since)
        fail($sformatf("%s: tile_rail_en rose in cycle %0d with rail-good high", what,
                       rail_en_rise_cycle));

      // RAMP begins three cycles after the pin falls, E 4,096 cycles later
      low_cycle = vif.cycle + 4;
      if (reg_edge_ends(low_cycle + 3 + RAMP_UNIT) != edge_ends_e) low_cycle++;
      rail_low_at = low_cycle;
      wait_rail_en_rise(since, 100, what, ramp_start);
      if (ramp_start != low_cycle + 3)
        fail($sformatf("%s: RAMP began in cycle %0d, expected %0d", what, ramp_start, low_cycle + 3));
      expiry           = ramp_start + RAMP_UNIT - 1;
      irq_before       = irq_rise_cycle;
      rst_pulse_cycles = 20;
      rst_pulse_at     = expiry + 1 + offset - 2;
      rail_high_at     = expiry + 4;
      wait_until(rst_pulse_at + rst_pulse_cycles + 1);

      read_reg(REG_FAULT, value);
      expect_set = offset > 0 || (offset == 0 && reg_edge_ends(expiry + 1));
      $display("%s: E is cycle %0d, a reg_clk edge ends it: %0d, rst_n seen low from %0d, FAULT 0x%08h",
               what, expiry + 1, reg_edge_ends(expiry + 1), expiry + 1 + offset, value);
      if (value !== (expect_set ? FAULT_RAMP_TIMEOUT : 32'h0))
        fail($sformatf("%s: FAULT 0x%08h after rst_n from cycle E%s%0d, expected 0x%08h", what,
                       value, offset < 0 ? "" : "+", offset, expect_set ? FAULT_RAMP_TIMEOUT : 32'h0));
      if (rail_en_fall_cycle != expiry + 1)
        fail($sformatf("%s: tile_rail_en fell in cycle %0d, expected %0d", what,
                       rail_en_fall_cycle, expiry + 1));
      event_edge = reg_edge_ends(expiry + 1) ? expiry + 2 : expiry + 3;
      if (expect_set && irq_rise_cycle != event_edge + 2)
        fail($sformatf("%s: irq last rose in cycle %0d, expected %0d", what, irq_rise_cycle,
                       event_edge + 2));
      if (!expect_set && irq_rise_cycle != irq_before)
        fail($sformatf("%s: irq rose in cycle %0d with no fault", what, irq_rise_cycle));
      read_reg(REG_STATUS, value);
      if ((value & ~STATUS_FAULT_HELD) !== status_word(STATE_OFF, 0))
        fail($sformatf("%s: STATUS 0x%08h after rst_n, expected OFF with rail-good", what, value));
      set_power_req(0);
      wait_cycles(8);
      expect_status(status_word(STATE_OFF, 0), {what, ", request cleared"});
      if (expect_set) clear_fault(FAULT_RAMP_TIMEOUT, what);
      set_rail(0);
      wait_cycles(8);
    endtask

    // The same for a rail fault in ON, rst_n first seen low in cycle E + offset.
    task rst_fault_case(input int offset, input bit edge_ends_e, input string what);
      longint      ramp_start;
      longint      low_cycle;
      longint      event_edge;
      longint      irq_before;
      bit          expect_set;
      logic [31:0] value;
      write_reg(REG_SEQ_TIMING, ramp_timing(1));
      start_ramp(what, ramp_start);
      rail_high_at = ramp_start + 40;
      wait_state(STATE_ON, 2000, what);
      wait_cycles(50);

      // Rail-good seen low in cycle low_cycle + 2, so E is low_cycle + 3
      low_cycle = vif.cycle + 4;
      if (reg_edge_ends(low_cycle + 3) != edge_ends_e) low_cycle++;
      irq_before       = irq_rise_cycle;
      rail_low_at      = low_cycle;
      rail_high_at     = low_cycle + 8;
      rst_pulse_cycles = 20;
      rst_pulse_at     = low_cycle + 1 + offset;
      wait_until(rst_pulse_at + rst_pulse_cycles + 1);

      read_reg(REG_FAULT, value);
      expect_set = offset > 0 || (offset == 0 && edge_ends_e);
      $display("%s: E is cycle %0d, a reg_clk edge ends it: %0d, rst_n seen low from %0d, FAULT 0x%08h",
               what, low_cycle + 3, reg_edge_ends(low_cycle + 3), low_cycle + 3 + offset, value);
      if (value !== (expect_set ? FAULT_RAIL : 32'h0))
        fail($sformatf("%s: FAULT 0x%08h after rst_n from cycle E%s%0d, expected 0x%08h", what,
                       value, offset < 0 ? "" : "+", offset, expect_set ? FAULT_RAIL : 32'h0));
      if (rail_en_fall_cycle != low_cycle + 3)
        fail($sformatf("%s: tile_rail_en fell in cycle %0d, expected %0d", what,
                       rail_en_fall_cycle, low_cycle + 3));
      event_edge = reg_edge_ends(low_cycle + 3) ? low_cycle + 4 : low_cycle + 5;
      if (expect_set && irq_rise_cycle != event_edge + 2)
        fail($sformatf("%s: irq last rose in cycle %0d, expected %0d", what, irq_rise_cycle,
                       event_edge + 2));
      if (!expect_set && irq_rise_cycle != irq_before)
        fail($sformatf("%s: irq rose in cycle %0d with no fault", what, irq_rise_cycle));
      read_reg(REG_STATUS, value);
      if ((value & ~STATUS_FAULT_HELD) !== status_word(STATE_OFF, 0))
        fail($sformatf("%s: STATUS 0x%08h after rst_n, expected OFF with rail-good", what, value));
      set_power_req(0);
      wait_cycles(8);
      expect_status(status_word(STATE_OFF, 0), {what, ", request cleared"});
      if (expect_set) clear_fault(FAULT_RAIL, what);
      set_rail(0);
      wait_cycles(8);
    endtask

    // A timeout event lost to reg_rst_n. The pin falls so that the synchronized
    // reset first acts at the reg_clk edge that takes the event, the third edge
    // after the fall. RAMP_TIMEOUT is still 1 in the expiry cycle, because the
    // field returns to 255 only at that edge.
    task reg_rst_event_case(input string what);
      longint      ramp_start;
      longint      expiry;
      longint      event_edge;
      longint      irq_before;
      logic [31:0] value;
      write_reg(REG_SEQ_TIMING, ramp_timing(1));
      irq_before = irq_rise_cycle;
      start_ramp(what, ramp_start);
      expiry               = ramp_start + RAMP_UNIT - 1;
      event_edge           = reg_edge_ends(expiry + 1) ? expiry + 2 : expiry + 3;
      reg_rst_pulse_cycles = 24;
      reg_rst_pulse_at     = event_edge - 5;
      wait_until(reg_rst_pulse_at + reg_rst_pulse_cycles + 1);

      // Read presented during the reset, taken once it ends
      read_reg(REG_FAULT, value);
      $display("%s: E is cycle %0d, the event's reg_clk edge %0d, reg_rst_n pin low from %0d, FAULT 0x%08h",
               what, expiry + 1, event_edge, reg_rst_pulse_at, value);
      if (value !== 32'h0)
        fail($sformatf("%s: FAULT 0x%08h after reg_rst_n, expected 0x00000000 with the event lost",
                       what, value));
      if (rail_en_fall_cycle != expiry + 1)
        fail($sformatf("%s: tile_rail_en fell in cycle %0d, expected %0d after the timeout", what,
                       rail_en_fall_cycle, expiry + 1));
      expect_reg(REG_CTRL, CTRL_DEFAULT, {what, ", CTRL after reg_rst_n"});
      wait_cycles(20);
      if (irq_rise_cycle != irq_before || vif.irq !== 1'b0)
        fail($sformatf("%s: irq rose in cycle %0d with the event lost", what, irq_rise_cycle));
      expect_status(status_word(STATE_OFF, 0), {what, ", request cleared by reg_rst_n"});
      expect_reg(REG_FAULT, 32'h0, {what, ", FAULT later"});
      set_identity_tiles();
    endtask

    // A write of 1 to FAULT.RAMP_TIMEOUT that acts at the reg_clk edge taking a
    // new timeout event. The write's latency comes from a clear with no event,
    // whose reg_clk edge is that of the irq fall less one reg_clk cycle.
    task clear_at_event_case(input string what);
      longint ramp_start;
      longint expiry;
      longint event_edge;
      longint accepted_reg_cycle;
      longint accepted_cycle;
      longint latency;
      longint drive_edge;
      write_reg(REG_SEQ_TIMING, ramp_timing(1));
      start_ramp(what, ramp_start);
      expect_timeout(ramp_start, 1, 1, what);
      set_power_req(0);
      wait_cycles(8);
      axi_write_full(REG_FAULT, FAULT_RAMP_TIMEOUT, 4'hF, 0, 0, 0, accepted_reg_cycle,
                     accepted_cycle);
      wait_cycles(8);
      if (irq_fall_cycle < accepted_cycle) begin
        fail($sformatf("%s: irq did not fall after FAULT was cleared", what));
        return;
      end
      latency = irq_fall_cycle - 2 - accepted_cycle;

      // The write is taken in the cycle after the reg_clk edge that starts it
      start_ramp(what, ramp_start);
      expiry     = ramp_start + RAMP_UNIT - 1;
      event_edge = reg_edge_ends(expiry + 1) ? expiry + 2 : expiry + 3;
      drive_edge = event_edge - latency - 1;
      if (!reg_edge_ends(drive_edge - 1))
        fail($sformatf("%s: a write %0d cycles ahead of its effect cannot start at a reg_clk edge",
                       what, latency + 1));
      wait_until(drive_edge - 1);
      axi_write_full(REG_FAULT, FAULT_RAMP_TIMEOUT, 4'hF, 0, 0, 0, accepted_reg_cycle,
                     accepted_cycle);
      $display("%s: clear taken in cycle %0d, acting at the edge of cycle %0d, the event's edge %0d",
               what, accepted_cycle, accepted_cycle + latency, event_edge);
      if (accepted_cycle + latency != event_edge)
        fail($sformatf("%s: the clear acts at the edge of cycle %0d, not at the event's edge %0d",
                       what, accepted_cycle + latency, event_edge));
      wait_until(expiry + 12);
      expect_reg(REG_FAULT, FAULT_RAMP_TIMEOUT, {what, ", FAULT after a clear with the event"});
      if (irq_rise_cycle != event_edge + 2 || vif.irq !== 1'b1)
        fail($sformatf("%s: irq last rose in cycle %0d and is %b, expected high from %0d", what,
                       irq_rise_cycle, vif.irq, event_edge + 2));
      release_hold(FAULT_RAMP_TIMEOUT, what);
    endtask

    task ramp_case(input string name);
      case (name)
        "timeout_1":         ramp_timeout_case(1, name);
        "timeout_2":         ramp_timeout_case(2, name);
        "good_before":       ramp_edge_case(-1, name);
        "good_at":           ramp_edge_case(0, name);
        "good_after":        ramp_edge_case(1, name);
        "late_rail":         late_rail_case(name);
        "timeout_0":         no_timeout_case(name);
        "write_at":          ramp_write_case(3, 1, RAMP_UNIT + 1000, 2, name);
        "write_larger":      ramp_write_case(1, 2, 1000, 2, name);
        "write_zero":        ramp_write_zero_case(name);
        "clear_at_event":    clear_at_event_case(name);
        "rst_ramp":          rst_ramp_case(name);
        "reg_rst_ramp":      reg_rst_ramp_case(name);
        "reg_rst_good":      reg_rst_good_case(name);
        "rst_event_before":  rst_event_case(-1, 1, name);
        "rst_event_edge":    rst_event_case(0, 1, name);
        "rst_event_no_edge": rst_event_case(0, 0, name);
        "rst_event_after":   rst_event_case(1, 0, name);
        "rst_fault_before":  rst_fault_case(-1, 1, name);
        "rst_fault_edge":    rst_fault_case(0, 1, name);
        "rst_fault_no_edge": rst_fault_case(0, 0, name);
        "rst_fault_after":   rst_fault_case(1, 0, name);
        "reg_rst_event":     reg_rst_event_case(name);
        default:             fail($sformatf("unknown case %s", name));
      endcase
    endtask

    task run_ramp_timeout();
      string names[$] = '{"timeout_1", "timeout_2", "good_before", "good_at", "good_after",
                          "late_rail", "timeout_0", "write_at", "write_larger", "write_zero",
                          "clear_at_event", "rst_ramp", "reg_rst_ramp", "reg_rst_good", "rst_event_before",
                          "rst_event_edge", "rst_event_no_edge", "rst_event_after",
                          "rst_fault_before", "rst_fault_edge", "rst_fault_no_edge",
                          "rst_fault_after", "reg_rst_event"};
      string  only;
      int     errors_before;
      longint first_cycle;
      longint checked_before [PAIRS];

      watchdog_cycles = 160000;
      only = "";
      void'($value$plusargs("case=%s", only));
      set_identity_tiles();
      for (int p = 0; p < PAIRS; p++) gen[p].valid_percent = 90;
      set_expect(EXPECT_BYPASS);
      set_traffic(1);
      rail_manual = 1;
      wait_cycles(20);
      first_cycle = vif.cycle;
      for (int p = 0; p < PAIRS; p++) checked_before[p] = bypass_checked[p];
      if (only != "") begin
        names.delete();
        names.push_back(only);
      end
      foreach (names[n]) begin
        errors_before = errors;
        $display("case %s from cycle %0d", names[n], vif.cycle);
        ramp_case(names[n]);
        $display("case %s: %0d errors", names[n], errors - errors_before);
      end
      // About 90% of the cycles carry a sample, less those dropped by rst_n
      for (int p = 0; p < PAIRS; p++)
        if (bypass_checked[p] - checked_before[p] < (vif.cycle - first_cycle) / 2)
          fail($sformatf("pair %0d: only %0d outputs checked in %0d cycles", p,
                         bypass_checked[p] - checked_before[p], vif.cycle - first_cycle));
    endtask

    function new(virtual nbic_tb_if vif, virtual axil_if vif_axi, real period_ns);
      this.vif       = vif;
      this.vif_axi   = vif_axi;
      this.period_ns = period_ns;
      master         = new(vif_axi);
      test_name       = "workload";
      run_seed        = 1;
      watchdog_cycles = 20000;
      errors          = 0;
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", run_seed));
      error_random = new(32'h2545_F491 * run_seed + 32'h6C8E_9CF5);

      vif.rst_n          = 1'b0;
      vif.reg_rst_n      = 1'b0;
      vif.tile_rail_good = 1'b0;
      for (int p = 0; p < PAIRS; p++) begin
        gen[p]             = new(32'h9E37_79B9 * (p + 1) + 32'h85EB_CA6B * run_seed);
        model[p]           = new();
        equalizer[p]       = new();
        pair_cfg[p]        = default_pair_cfg();
        expect_mode[p]     = EXPECT_NONE;
        traffic[p]         = 0;
        switched[p]        = 0;
        mismatches[p]      = 0;
        force_error[p]     = 0;
        forced_error[p]    = '0;
        bubble_errors[p]   = 0;
        dropped_errors[p]  = 0;
        model_checked[p]   = 0;
        bypass_checked[p]  = 0;
        switch_cycle[p]    = -1;
        outputs_seen[p]    = 0;
        first_in_cycle[p]  = -1;
        first_out_cycle[p] = -1;
        vif.in_data[p]     = '0;
        vif.in_valid[p]    = 1'b0;
        vif.err_data[p]    = '0;
        vif.err_valid[p]   = 1'b0;
        for (int k = 0; k < HISTORY; k++) begin
          history_state[p][k] = 0;
          history_value[p][k]  = '0;
          history_symbol[p][k] = 0;
        end
        for (int k = 0; k < MAX_DELAY; k++) begin
          slicer_line_data[p][k]  = '0;
          slicer_line_valid[p][k] = 1'b0;
        end
        for (int t = 0; t < 4; t++) begin
          measure_re[p][t] = 0.0;
          measure_im[p][t] = 0.0;
        end
      end
    endfunction

    task run();
      $display("run %s, seed %0d, clk period %.3f ns", test_name, run_seed, period_ns);
      bring_up();

      case (test_name)
        "workload":     run_workload();
        "gaps":         run_gaps();
        "seeds":        run_seeds();
        "scan_gaps":    run_scan_gaps();
        "converge_d0":  run_converge(0);
        "converge_d31": run_converge(31);
        "resets":       run_resets();
        "power":        run_power();
        "bypass":       run_bypass();
        "registers":    run_registers();
        "fir_limits":   run_fir_limits();
        "ramp_timeout": run_ramp_timeout();
        default:        fail($sformatf("unknown run %s", test_name));
      endcase

      wait_cycles(TOP_LATENCY + MAX_DELAY);
      report_checked();
      $display("run %s: %0d cycles, %0d errors", test_name, vif.cycle, errors);
      finish_run();
    endtask

  endclass

endpackage
