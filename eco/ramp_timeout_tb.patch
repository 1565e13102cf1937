diff -ruN a/tb/nbic_env_pkg.sv b/tb/nbic_env_pkg.sv
--- a/tb/nbic_env_pkg.sv
+++ b/tb/nbic_env_pkg.sv
@@ -105,6 +105,26 @@
     bit      good_low_seen = 1;
     longint  rail_en_rises = 0;
 
+    // Rail-good pin driven by a run in place of the board model
+    bit      rail_manual = 0;
+    logic    rail_level = 1'b0;
+    longint  rail_low_at = -1;          // clk cycles whose falling edge sets the pin
+    longint  rail_high_at = -1;
+
+    // Reset pulses that start at the falling edge of a given clk cycle
+    longint  rst_pulse_at = -1;
+    int      rst_pulse_cycles = 20;
+    longint  reg_rst_pulse_at = -1;
+    int      reg_rst_pulse_cycles = 24;
+
+    // Pin edges, by the clk cycle in which the new level is first seen
+    longint  rail_en_rise_cycle = -1;
+    longint  rail_en_fall_cycle = -1;
+    logic    irq_seen = 1'b0;
+    longint  irq_rise_cycle = -1;
+    longint  irq_fall_cycle = -1;
+    int      reg_edge_parity = 0;       // clk edges of that parity are reg_clk edges
+
     logic [31:0] loaded_coef [PAIRS][NOTCHES];
 
     // Samples of every pair for the scanner check
@@ -238,6 +258,20 @@
     endfunction
 
     task engine_tick();
+      // Scheduled pins
+      if (vif.cycle == rst_pulse_at) rst_request = 1;
+      if (vif.cycle == rst_pulse_at + rst_pulse_cycles) rst_request = 0;
+      if (vif.cycle == reg_rst_pulse_at) reg_rst_request = 1;
+      if (vif.cycle == reg_rst_pulse_at + reg_rst_pulse_cycles) reg_rst_request = 0;
+      if (vif.cycle == rail_low_at) rail_level = 1'b0;
+      if (vif.cycle == rail_high_at) rail_level = 1'b1;
+      reg_edge_parity = int'((vif.reg_clk === 1'b1) ? vif.cycle % 2 : (vif.cycle + 1) % 2);
+      if (vif.irq !== irq_seen) begin
+        if (vif.irq === 1'b1) irq_rise_cycle = vif.cycle;
+        else irq_fall_cycle = vif.cycle;
+        irq_seen = vif.irq;
+      end
+
       // Resets
       if (rst_request && vif.rst_n) begin
         vif.rst_n      = 1'b0;
@@ -266,13 +300,16 @@
           if (!good_low_seen)
             fail("tile_rail_en rose while tile_rail_good had stayed high since the rail was last requested off");
           if (rail_en_forbidden)
-            fail("tile_rail_en rose while a rail fault was held");
+            fail("tile_rail_en rose while a fault was held");
         end
+        if (vif.tile_rail_en === 1'b1) rail_en_rise_cycle = vif.cycle;
+        else rail_en_fall_cycle = vif.cycle;
         if (vif.tile_rail_en !== 1'b1) good_low_seen = 0;
         rail_en_seen    = vif.tile_rail_en;
         rail_en_changed = $realtime;
       end
-      if (rail_fault) vif.tile_rail_good = 1'b0;
+      if (rail_manual) vif.tile_rail_good = rail_level;
+      else if (rail_fault) vif.tile_rail_good = 1'b0;
       else if (rail_en_seen === 1'b1 && $realtime - rail_en_changed >= rail_rise_ns)
         vif.tile_rail_good = 1'b1;
       else if (rail_en_seen !== 1'b1 && $realtime - rail_en_changed >= rail_fall_ns)
@@ -1589,6 +1626,10 @@
       cfg_expected[6] = 32'h0000_FF00;
       write_reg(REG_SEQ_TIMING, 32'h0000_3300, 4'b0010);
       expect_reg(REG_SEQ_TIMING, 32'h0000_3305, "SEQ_TIMING with strobe 0010");
+      write_reg(REG_SEQ_TIMING, 32'hFF07_0000, 4'b0100);
+      expect_reg(REG_SEQ_TIMING, 32'h0007_3305, "SEQ_TIMING with strobe 0100");
+      write_reg(REG_SEQ_TIMING, 32'h0000_0000, 4'b0100);
+      expect_reg(REG_SEQ_TIMING, 32'h0000_3305, "SEQ_TIMING with strobe 0100, RAMP_TIMEOUT 0");
 
       // Address and data on separate cycles, slow response ready
       begin
@@ -1695,6 +1736,639 @@
       expect_reg(reg_coef(3, 0), {1'b1, 13'h0, 18'(seed_of_quarter(44))}, "COEF after SEED_CMD");
     endtask
 
+    // RUN: RAMP TIMEOUT
+    // Cycles are clk cycles as the bench counts them. A pin set at the falling
+    // edge of cycle c reaches the sequencer through its synchronizer in cycle
+    // c + 2, and RAMP's first cycle is the first with tile_rail_en high.
+    localparam logic [31:0] RAMP_TIMERS = 32'h0000_1804;  // FILL_CYCLES 24, RESET_CYCLES 4
+
+    function logic [31:0] ramp_timing(int units, logic [31:0] timers = RAMP_TIMERS);
+      return timers | (32'(units) << 16);
+    endfunction
+
+    function bit reg_edge_ends(longint cycle);
+      return int'((cycle + 1) % 2) == reg_edge_parity;
+    endfunction
+
+    function logic [31:0] status_word(int state, bit held);
+      logic [31:0] word;
+      word = 32'(state);
+      if (rail_level) word |= STATUS_RAIL_GOOD;
+      if (state == STATE_ON) word |= STATUS_TILES_ON;
+      if (held) word |= STATUS_FAULT_HELD;
+      return word;
+    endfunction
+
+    task wait_until(input longint cycle);
+      while (vif.cycle < cycle) @(negedge vif.clk);
+    endtask
+
+    task set_rail(input logic level);
+      if (level) rail_high_at = vif.cycle + 1;
+      else rail_low_at = vif.cycle + 1;
+      wait_cycles(2);
+    endtask
+
+    task expect_status(input logic [31:0] expected, input string what);
+      logic [31:0] status;
+      read_reg(REG_STATUS, status);
+      if (status !== expected)
+        fail($sformatf("%s: STATUS 0x%08h, expected 0x%08h", what, status, expected));
+    endtask
+
+    task wait_rail_en_rise(input longint since, input int timeout_cycles, input string what,
+                           output longint ramp_start);
+      longint limit;
+      limit = vif.cycle + timeout_cycles;
+      while (rail_en_rise_cycle <= since && vif.cycle < limit) @(negedge vif.clk);
+      ramp_start = rail_en_rise_cycle;
+      if (rail_en_rise_cycle <= since) begin
+        fail($sformatf("%s: tile_rail_en did not rise within %0d cycles", what, timeout_cycles));
+        ramp_start = vif.cycle;
+      end
+    endtask
+
+    task start_ramp(input string what, output longint ramp_start);
+      longint since;
+      since = vif.cycle;
+      set_power_req(1);
+      wait_rail_en_rise(since, 200, what, ramp_start);
+    endtask
+
+    // Timeout in RAMP cycle 4,096 x units: tile_rail_en low from the next cycle,
+    // the event taken by one reg_clk edge, irq one reg_clk cycle after it, OFF
+    // and FAULT.RAMP_TIMEOUT.
+    task expect_timeout(input longint ramp_start, input int units, input bit held,
+                        input string what);
+      longint expiry;
+      longint event_edge;
+      expiry = ramp_start + longint'(RAMP_UNIT) * units - 1;
+      wait_until(expiry + 8);
+      if (rail_en_fall_cycle < ramp_start)
+        fail($sformatf("%s: tile_rail_en still high in RAMP cycle %0d, expected low from cycle %0d after the timeout in RAMP cycle %0d",
+                       what, vif.cycle - ramp_start + 1, expiry + 1, expiry - ramp_start + 1));
+      else if (rail_en_fall_cycle != expiry + 1)
+        fail($sformatf("%s: tile_rail_en fell in cycle %0d (after RAMP cycle %0d), expected %0d (after RAMP cycle %0d)",
+                       what, rail_en_fall_cycle, rail_en_fall_cycle - ramp_start,
+                       expiry + 1, expiry - ramp_start + 1));
+      event_edge = reg_edge_ends(expiry + 1) ? expiry + 2 : expiry + 3;
+      if (irq_rise_cycle != event_edge + 2)
+        fail($sformatf("%s: irq last rose in cycle %0d, expected %0d, a reg_clk cycle after the edge of cycle %0d that takes the event",
+                       what, irq_rise_cycle, event_edge + 2, event_edge));
+      $display("%s: RAMP from cycle %0d, tile_rail_en low from %0d, irq from %0d", what, ramp_start,
+               rail_en_fall_cycle, irq_rise_cycle);
+      expect_status(status_word(STATE_OFF, held), {what, ", after the timeout"});
+      expect_reg(REG_FAULT, FAULT_RAMP_TIMEOUT, {what, ", after the timeout"});
+    endtask
+
+    // Write 1 to clear, with writes that must leave the bits alone first.
+    task clear_fault(input logic [31:0] fault_bits, input string what);
+      write_reg(REG_FAULT, 32'h0);
+      expect_reg(REG_FAULT, fault_bits, {what, ", FAULT after a write of 0"});
+      write_reg(REG_FAULT, ~fault_bits & (FAULT_RAIL | FAULT_RAMP_TIMEOUT));
+      expect_reg(REG_FAULT, fault_bits, {what, ", FAULT after a write of 1 to the other bit"});
+      write_reg(REG_FAULT, fault_bits, 4'b0000);
+      expect_reg(REG_FAULT, fault_bits, {what, ", FAULT after a write with no strobe"});
+      write_reg(REG_FAULT, fault_bits);
+      expect_reg(REG_FAULT, 32'h0, {what, ", FAULT after a write of 1"});
+      wait_cycles(6);
+      if (vif.irq !== 1'b0) fail($sformatf("%s: irq high after FAULT was cleared", what));
+    endtask
+
+    // OFF kept with the request set, then released by clearing it.
+    task release_hold(input logic [31:0] fault_bits, input string what);
+      rail_en_forbidden = 1;
+      wait_cycles(300);
+      expect_status(status_word(STATE_OFF, 1), {what, ", request still set"});
+      set_power_req(0);
+      wait_cycles(8);
+      expect_status(status_word(STATE_OFF, 0), {what, ", request cleared"});
+      rail_en_forbidden = 0;
+      clear_fault(fault_bits, what);
+    endtask
+
+    task power_down_manual(input string what);
+      set_power_req(0);
+      wait_state(STATE_OFF, 500, {what, ", power-down"});
+      if (vif.tile_rail_en !== 1'b0) fail($sformatf("%s: tile_rail_en high in OFF", what));
+      wait_cycles(20);
+      set_rail(0);
+      wait_cycles(8);
+    endtask
+
+    // The rail comes good 40 cycles into RAMP.
+    task power_cycle(input string what);
+      longint ramp_start;
+      longint irq_before;
+      irq_before = irq_rise_cycle;
+      start_ramp(what, ramp_start);
+      rail_high_at = ramp_start + 40;
+      wait_state(STATE_ON, 2000, what);
+      expect_status(status_word(STATE_ON, 0), what);
+      expect_reg(REG_FAULT, 32'h0, what);
+      if (irq_rise_cycle != irq_before) fail($sformatf("%s: irq rose in cycle %0d", what, irq_rise_cycle));
+      wait_cycles(100);
+      power_down_manual(what);
+    endtask
+
+    // After a timeout, with the rail up late: the request cleared and set again
+    // must leave OFF only once the synchronized rail-good is low.
+    task late_rail_restart(input string what);
+      longint since;
+      longint low_cycle;
+      longint ramp_start;
+      set_power_req(0);
+      clear_fault(FAULT_RAMP_TIMEOUT, what);
+      set_power_req(1);
+      since = vif.cycle;
+      wait_cycles(300);
+      expect_status(status_word(STATE_OFF, 0), {what, ", request set again with rail-good high"});
+      if (rail_en_rise_cycle > since)
+        fail($sformatf("%s: tile_rail_en rose in cycle %0d with rail-good high", what,
+                       rail_en_rise_cycle));
+      low_cycle   = vif.cycle + 1;
+      rail_low_at = low_cycle;
+      wait_rail_en_rise(since, 200, what, ramp_start);
+      if (ramp_start != low_cycle + 3)
+        fail($sformatf("%s: RAMP began in cycle %0d, expected %0d after rail-good fell in cycle %0d",
+                       what, ramp_start, low_cycle + 3, low_cycle + 2));
+      rail_high_at = ramp_start + 40;
+      wait_state(STATE_ON, 2000, what);
+      expect_reg(REG_FAULT, 32'h0, {what, ", in ON"});
+      wait_cycles(50);
+      power_down_manual(what);
+    endtask
+
+    task ramp_timeout_case(input int units, input string what);
+      longint ramp_start;
+      write_reg(REG_SEQ_TIMING, ramp_timing(units));
+      start_ramp(what, ramp_start);
+      for (int unit = 1; unit < units; unit++) begin
+        wait_until(ramp_start + RAMP_UNIT * unit + 16);
+        expect_status(status_word(STATE_RAMP, 0), $sformatf("%s, after unit %0d", what, unit));
+      end
+      expect_timeout(ramp_start, units, 1, what);
+      release_hold(FAULT_RAMP_TIMEOUT, what);
+      power_cycle({what, ", power-up after the timeout"});
+    endtask
+
+    // Synchronized rail-good high from the expiry cycle plus offset, RAMP_TIMEOUT 1.
+    task ramp_edge_case(input int offset, input string what);
+      longint ramp_start;
+      longint expiry;
+      longint irq_before;
+      write_reg(REG_SEQ_TIMING, ramp_timing(1));
+      irq_before = irq_rise_cycle;
+      start_ramp(what, ramp_start);
+      expiry       = ramp_start + RAMP_UNIT - 1;
+      rail_high_at = expiry + offset - 2;
+      if (offset > 0) begin
+        expect_timeout(ramp_start, 1, 1, what);
+        late_rail_restart(what);
+        return;
+      end
+      wait_until(expiry + 8);
+      if (rail_en_fall_cycle >= ramp_start || vif.tile_rail_en !== 1'b1)
+        fail($sformatf("%s: tile_rail_en fell in cycle %0d, RAMP cycle %0d saw rail-good and must go to RESET",
+                       what, rail_en_fall_cycle, expiry + offset - ramp_start + 1));
+      wait_state(STATE_ON, 2000, what);
+      expect_status(status_word(STATE_ON, 0), what);
+      expect_reg(REG_FAULT, 32'h0, what);
+      if (irq_rise_cycle != irq_before) fail($sformatf("%s: irq rose in cycle %0d", what, irq_rise_cycle));
+      wait_cycles(50);
+      power_down_manual(what);
+    endtask
+
+    // The rail comes good 200 cycles after the timeout.
+    task late_rail_case(input string what);
+      longint ramp_start;
+      longint expiry;
+      write_reg(REG_SEQ_TIMING, ramp_timing(1));
+      start_ramp(what, ramp_start);
+      expiry       = ramp_start + RAMP_UNIT - 1;
+      rail_high_at = expiry + 200;
+      expect_timeout(ramp_start, 1, 1, what);
+      wait_until(expiry + 260);
+      expect_status(status_word(STATE_OFF, 1), {what, ", rail-good up late"});
+      late_rail_restart(what);
+    endtask
+
+    task no_timeout_case(input string what);
+      longint ramp_start;
+      longint irq_before;
+      write_reg(REG_SEQ_TIMING, ramp_timing(0));
+      irq_before = irq_rise_cycle;
+      start_ramp(what, ramp_start);
+      for (int unit = 1; unit <= 3; unit++) begin
+        wait_until(ramp_start + RAMP_UNIT * unit + 16);
+        expect_status(status_word(STATE_RAMP, 0), $sformatf("%s, after unit %0d", what, unit));
+      end
+      if (rail_en_fall_cycle >= ramp_start || vif.tile_rail_en !== 1'b1)
+        fail($sformatf("%s: tile_rail_en fell in cycle %0d", what, rail_en_fall_cycle));
+      expect_reg(REG_FAULT, 32'h0, what);
+      if (irq_rise_cycle != irq_before) fail($sformatf("%s: irq rose in cycle %0d", what, irq_rise_cycle));
+      set_rail(1);
+      wait_state(STATE_ON, 2000, what);
+      expect_reg(REG_FAULT, 32'h0, {what, ", in ON"});
+      wait_cycles(50);
+      power_down_manual(what);
+    endtask
+
+    // RAMP_TIMEOUT written from first to second in RAMP cycle write_at + 1.
+    task ramp_write_case(input int first, input int second, input longint write_at,
+                         input int expected_units, input string what);
+      longint ramp_start;
+      write_reg(REG_SEQ_TIMING, ramp_timing(first));
+      start_ramp(what, ramp_start);
+      wait_until(ramp_start + write_at);
+      write_reg(REG_SEQ_TIMING, ramp_timing(second));
+      expect_timeout(ramp_start, expected_units, 1, what);
+      release_hold(FAULT_RAMP_TIMEOUT, what);
+      power_cycle({what, ", power-up after the timeout"});
+    endtask
+
+    // Written to 0 in unit 1, then to 1 in unit 3, two units being done.
+    task ramp_write_zero_case(input string what);
+      longint ramp_start;
+      write_reg(REG_SEQ_TIMING, ramp_timing(1));
+      start_ramp(what, ramp_start);
+      wait_until(ramp_start + 1000);
+      write_reg(REG_SEQ_TIMING, ramp_timing(0));
+      for (int unit = 1; unit <= 2; unit++) begin
+        wait_until(ramp_start + RAMP_UNIT * unit + 16);
+        expect_status(status_word(STATE_RAMP, 0), $sformatf("%s, after unit %0d", what, unit));
+      end
+      wait_until(ramp_start + 2 * RAMP_UNIT + 500);
+      write_reg(REG_SEQ_TIMING, ramp_timing(1));
+      expect_timeout(ramp_start, 3, 1, what);
+      release_hold(FAULT_RAMP_TIMEOUT, what);
+      power_cycle({what, ", power-up after the timeout"});
+    endtask
+
+    // rst_n alone in RAMP: OFF, no fault, then a new RAMP with a fresh count.
+    task rst_ramp_case(input string what);
+      longint      ramp_start;
+      longint      fall_at;
+      longint      again;
+      longint      irq_before;
+      logic [31:0] value;
+      write_reg(REG_SEQ_TIMING, ramp_timing(1));
+      irq_before = irq_rise_cycle;
+      start_ramp(what, ramp_start);
+      fall_at          = ramp_start + 2000;
+      rst_pulse_cycles = 20;
+      rst_pulse_at     = fall_at;
+      wait_until(fall_at + 6);
+
+      // Read presented during the reset, taken once it ends
+      read_reg(REG_SEQ_TIMING, value);
+      if (value !== ramp_timing(1))
+        fail($sformatf("%s: SEQ_TIMING 0x%08h after rst_n, expected 0x%08h", what, value,
+                       ramp_timing(1)));
+      expect_reg(REG_CTRL, CTRL_IRQ_EN | CTRL_SEED_SRC | CTRL_POWER_REQ, {what, ", CTRL after rst_n"});
+      if (rail_en_fall_cycle != fall_at + 3)
+        fail($sformatf("%s: tile_rail_en fell in cycle %0d, expected %0d, where the rst_n pin of cycle %0d acts",
+                       what, rail_en_fall_cycle, fall_at + 3, fall_at));
+      wait_rail_en_rise(fall_at, 200, what, again);
+      if (again != rst_rise_cycle + 3)
+        fail($sformatf("%s: RAMP began again in cycle %0d, expected %0d after the rst_n pin rose in cycle %0d",
+                       what, again, rst_rise_cycle + 3, rst_rise_cycle));
+      expect_reg(REG_FAULT, 32'h0, {what, ", no fault after rst_n"});
+      if (irq_rise_cycle != irq_before) fail($sformatf("%s: irq rose in cycle %0d", what, irq_rise_cycle));
+      expect_timeout(again, 1, 1, {what, ", new RAMP"});
+      release_hold(FAULT_RAMP_TIMEOUT, what);
+    endtask
+
+    // reg_rst_n alone in RAMP: defaults, the count kept and now against the
+    // field written after the reset, and a held fault that ends at once.
+    task reg_rst_ramp_case(input string what);
+      longint ramp_start;
+      write_reg(REG_SEQ_TIMING, ramp_timing(3));
+      start_ramp(what, ramp_start);
+      reg_rst_pulse_cycles = 24;
+      reg_rst_pulse_at     = ramp_start + 2000;
+      wait_until(reg_rst_pulse_at + reg_rst_pulse_cycles + 1);
+      expect_reg(REG_SEQ_TIMING, SEQ_TIMING_DEFAULT, {what, ", SEQ_TIMING after reg_rst_n"});
+      expect_reg(REG_CTRL, CTRL_DEFAULT, {what, ", CTRL after reg_rst_n"});
+      wait_until(ramp_start + RAMP_UNIT + 1000);
+      expect_status(status_word(STATE_RAMP, 0), {what, ", unit 2"});
+      write_reg(REG_SEQ_TIMING, ramp_timing(2, SEQ_TIMING_DEFAULT & 32'h0000_FFFF));
+      expect_timeout(ramp_start, 2, 0, what);
+      clear_fault(FAULT_RAMP_TIMEOUT, what);
+      set_identity_tiles();
+    endtask
+
+    // reg_rst_n alone in RAMP, then a rail that comes good after what would
+    // have been the timeout: RESET, WARM, ON, straight to DRAIN, then OFF.
+    task reg_rst_good_case(input string what);
+      longint ramp_start;
+      longint good;
+      longint limit;
+      write_reg(REG_SEQ_TIMING, ramp_timing(1));
+      start_ramp(what, ramp_start);
+      reg_rst_pulse_cycles = 24;
+      reg_rst_pulse_at     = ramp_start + 1000;
+      wait_until(reg_rst_pulse_at + reg_rst_pulse_cycles + 1);
+      expect_reg(REG_CTRL, CTRL_DEFAULT, {what, ", CTRL after reg_rst_n"});
+
+      // Identity tiles again, request left clear
+      write_reg(REG_CTRL, CTRL_IRQ_EN | CTRL_SEED_SRC);
+      for (int p = 0; p < PAIRS; p++) write_pair_cfg(p);
+
+      wait_until(ramp_start + RAMP_UNIT + 200);
+      if (rail_en_fall_cycle >= ramp_start || vif.tile_rail_en !== 1'b1)
+        fail($sformatf("%s: tile_rail_en fell in cycle %0d (after RAMP cycle %0d) with RAMP_TIMEOUT back at 255",
+                       what, rail_en_fall_cycle, rail_en_fall_cycle - ramp_start));
+      expect_status(status_word(STATE_RAMP, 0), {what, ", past unit 1"});
+
+      // 16 RESET, 24 WARM, one ON and the fourth of DRAIN
+      good         = vif.cycle + 3;
+      rail_high_at = good - 2;
+      limit        = good + 200;
+      while (rail_en_fall_cycle < ramp_start && vif.cycle < limit) @(negedge vif.clk);
+      $display("%s: rail-good seen from cycle %0d, tile_rail_en low from %0d", what, good,
+               rail_en_fall_cycle);
+      if (rail_en_fall_cycle != good + 16 + 24 + 1 + 4)
+        fail($sformatf("%s: tile_rail_en fell in cycle %0d, expected %0d for rail-good seen in cycle %0d",
+                       what, rail_en_fall_cycle, good + 16 + 24 + 1 + 4, good));
+      wait_cycles(20);
+      expect_status(status_word(STATE_OFF, 0), {what, ", after the drain"});
+      expect_reg(REG_FAULT, 32'h0, {what, ", no fault"});
+      set_rail(0);
+      wait_cycles(8);
+      set_identity_tiles();
+    endtask
+
+    // rst_n first seen low in cycle E + offset, E being the first cycle of the
+    // timeout event. edge_ends_e puts a reg_clk edge at the end of E. A late
+    // rail keeps OFF once the reset ends, whatever the reset left of the hold.
+    task rst_event_case(input int offset, input bit edge_ends_e, input string what);
+      longint      since;
+      longint      low_cycle;
+      longint      ramp_start;
+      longint      expiry;
+      longint      event_edge;
+      longint      irq_before;
+      bit          expect_set;
+      logic [31:0] value;
+      write_reg(REG_SEQ_TIMING, ramp_timing(1));
+      set_rail(1);
+      wait_cycles(8);
+      set_power_req(1);
+      since = vif.cycle;
+      wait_cycles(40);
+      if (rail_en_rise_cycle > since)
+        fail($sformatf("%s: tile_rail_en rose in cycle %0d with rail-good high", what,
+                       rail_en_rise_cycle));
+
+      // RAMP begins three cycles after the pin falls, E 4,096 cycles later
+      low_cycle = vif.cycle + 4;
+      if (reg_edge_ends(low_cycle + 3 + RAMP_UNIT) != edge_ends_e) low_cycle++;
+      rail_low_at = low_cycle;
+      wait_rail_en_rise(since, 100, what, ramp_start);
+      if (ramp_start != low_cycle + 3)
+        fail($sformatf("%s: RAMP began in cycle %0d, expected %0d", what, ramp_start, low_cycle + 3));
+      expiry           = ramp_start + RAMP_UNIT - 1;
+      irq_before       = irq_rise_cycle;
+      rst_pulse_cycles = 20;
+      rst_pulse_at     = expiry + 1 + offset - 2;
+      rail_high_at     = expiry + 4;
+      wait_until(rst_pulse_at + rst_pulse_cycles + 1);
+
+      read_reg(REG_FAULT, value);
+      expect_set = offset > 0 || (offset == 0 && reg_edge_ends(expiry + 1));
+      $display("%s: E is cycle %0d, a reg_clk edge ends it: %0d, rst_n seen low from %0d, FAULT 0x%08h",
+               what, expiry + 1, reg_edge_ends(expiry + 1), expiry + 1 + offset, value);
+      if (value !== (expect_set ? FAULT_RAMP_TIMEOUT : 32'h0))
+        fail($sformatf("%s: FAULT 0x%08h after rst_n from cycle E%s%0d, expected 0x%08h", what,
+                       value, offset < 0 ? "" : "+", offset, expect_set ? FAULT_RAMP_TIMEOUT : 32'h0));
+      if (rail_en_fall_cycle != expiry + 1)
+        fail($sformatf("%s: tile_rail_en fell in cycle %0d, expected %0d", what,
+                       rail_en_fall_cycle, expiry + 1));
+      event_edge = reg_edge_ends(expiry + 1) ? expiry + 2 : expiry + 3;
+      if (expect_set && irq_rise_cycle != event_edge + 2)
+        fail($sformatf("%s: irq last rose in cycle %0d, expected %0d", what, irq_rise_cycle,
+                       event_edge + 2));
+      if (!expect_set && irq_rise_cycle != irq_before)
+        fail($sformatf("%s: irq rose in cycle %0d with no fault", what, irq_rise_cycle));
+      read_reg(REG_STATUS, value);
+      if ((value & ~STATUS_FAULT_HELD) !== status_word(STATE_OFF, 0))
+        fail($sformatf("%s: STATUS 0x%08h after rst_n, expected OFF with rail-good", what, value));
+      set_power_req(0);
+      wait_cycles(8);
+      expect_status(status_word(STATE_OFF, 0), {what, ", request cleared"});
+      if (expect_set) clear_fault(FAULT_RAMP_TIMEOUT, what);
+      set_rail(0);
+      wait_cycles(8);
+    endtask
+
+    // The same for a rail fault in ON, rst_n first seen low in cycle E + offset.
+    task rst_fault_case(input int offset, input bit edge_ends_e, input string what);
+      longint      ramp_start;
+      longint      low_cycle;
+      longint      event_edge;
+      longint      irq_before;
+      bit          expect_set;
+      logic [31:0] value;
+      write_reg(REG_SEQ_TIMING, ramp_timing(1));
+      start_ramp(what, ramp_start);
+      rail_high_at = ramp_start + 40;
+      wait_state(STATE_ON, 2000, what);
+      wait_cycles(50);
+
+      // Rail-good seen low in cycle low_cycle + 2, so E is low_cycle + 3
+      low_cycle = vif.cycle + 4;
+      if (reg_edge_ends(low_cycle + 3) != edge_ends_e) low_cycle++;
+      irq_before       = irq_rise_cycle;
+      rail_low_at      = low_cycle;
+      rail_high_at     = low_cycle + 8;
+      rst_pulse_cycles = 20;
+      rst_pulse_at     = low_cycle + 1 + offset;
+      wait_until(rst_pulse_at + rst_pulse_cycles + 1);
+
+      read_reg(REG_FAULT, value);
+      expect_set = offset > 0 || (offset == 0 && edge_ends_e);
+      $display("%s: E is cycle %0d, a reg_clk edge ends it: %0d, rst_n seen low from %0d, FAULT 0x%08h",
+               what, low_cycle + 3, reg_edge_ends(low_cycle + 3), low_cycle + 3 + offset, value);
+      if (value !== (expect_set ? FAULT_RAIL : 32'h0))
+        fail($sformatf("%s: FAULT 0x%08h after rst_n from cycle E%s%0d, expected 0x%08h", what,
+                       value, offset < 0 ? "" : "+", offset, expect_set ? FAULT_RAIL : 32'h0));
+      if (rail_en_fall_cycle != low_cycle + 3)
+        fail($sformatf("%s: tile_rail_en fell in cycle %0d, expected %0d", what,
+                       rail_en_fall_cycle, low_cycle + 3));
+      event_edge = reg_edge_ends(low_cycle + 3) ? low_cycle + 4 : low_cycle + 5;
+      if (expect_set && irq_rise_cycle != event_edge + 2)
+        fail($sformatf("%s: irq last rose in cycle %0d, expected %0d", what, irq_rise_cycle,
+                       event_edge + 2));
+      if (!expect_set && irq_rise_cycle != irq_before)
+        fail($sformatf("%s: irq rose in cycle %0d with no fault", what, irq_rise_cycle));
+      read_reg(REG_STATUS, value);
+      if ((value & ~STATUS_FAULT_HELD) !== status_word(STATE_OFF, 0))
+        fail($sformatf("%s: STATUS 0x%08h after rst_n, expected OFF with rail-good", what, value));
+      set_power_req(0);
+      wait_cycles(8);
+      expect_status(status_word(STATE_OFF, 0), {what, ", request cleared"});
+      if (expect_set) clear_fault(FAULT_RAIL, what);
+      set_rail(0);
+      wait_cycles(8);
+    endtask
+
+    // A timeout event lost to reg_rst_n. The pin falls so that the synchronized
+    // reset first acts at the reg_clk edge that takes the event, the third edge
+    // after the fall. RAMP_TIMEOUT is still 1 in the expiry cycle, because the
+    // field returns to 255 only at that edge.
+    task reg_rst_event_case(input string what);
+      longint      ramp_start;
+      longint      expiry;
+      longint      event_edge;
+      longint      irq_before;
+      logic [31:0] value;
+      write_reg(REG_SEQ_TIMING, ramp_timing(1));
+      irq_before = irq_rise_cycle;
+      start_ramp(what, ramp_start);
+      expiry               = ramp_start + RAMP_UNIT - 1;
+      event_edge           = reg_edge_ends(expiry + 1) ? expiry + 2 : expiry + 3;
+      reg_rst_pulse_cycles = 24;
+      reg_rst_pulse_at     = event_edge - 5;
+      wait_until(reg_rst_pulse_at + reg_rst_pulse_cycles + 1);
+
+      // Read presented during the reset, taken once it ends
+      read_reg(REG_FAULT, value);
+      $display("%s: E is cycle %0d, the event's reg_clk edge %0d, reg_rst_n pin low from %0d, FAULT 0x%08h",
+               what, expiry + 1, event_edge, reg_rst_pulse_at, value);
+      if (value !== 32'h0)
+        fail($sformatf("%s: FAULT 0x%08h after reg_rst_n, expected 0x00000000 with the event lost",
+                       what, value));
+      if (rail_en_fall_cycle != expiry + 1)
+        fail($sformatf("%s: tile_rail_en fell in cycle %0d, expected %0d after the timeout", what,
+                       rail_en_fall_cycle, expiry + 1));
+      expect_reg(REG_CTRL, CTRL_DEFAULT, {what, ", CTRL after reg_rst_n"});
+      wait_cycles(20);
+      if (irq_rise_cycle != irq_before || vif.irq !== 1'b0)
+        fail($sformatf("%s: irq rose in cycle %0d with the event lost", what, irq_rise_cycle));
+      expect_status(status_word(STATE_OFF, 0), {what, ", request cleared by reg_rst_n"});
+      expect_reg(REG_FAULT, 32'h0, {what, ", FAULT later"});
+      set_identity_tiles();
+    endtask
+
+    // A write of 1 to FAULT.RAMP_TIMEOUT that acts at the reg_clk edge taking a
+    // new timeout event. The write's latency comes from a clear with no event,
+    // whose reg_clk edge is that of the irq fall less one reg_clk cycle.
+    task clear_at_event_case(input string what);
+      longint ramp_start;
+      longint expiry;
+      longint event_edge;
+      longint accepted_reg_cycle;
+      longint accepted_cycle;
+      longint latency;
+      longint drive_edge;
+      write_reg(REG_SEQ_TIMING, ramp_timing(1));
+      start_ramp(what, ramp_start);
+      expect_timeout(ramp_start, 1, 1, what);
+      set_power_req(0);
+      wait_cycles(8);
+      axi_write_full(REG_FAULT, FAULT_RAMP_TIMEOUT, 4'hF, 0, 0, 0, accepted_reg_cycle,
+                     accepted_cycle);
+      wait_cycles(8);
+      if (irq_fall_cycle < accepted_cycle) begin
+        fail($sformatf("%s: irq did not fall after FAULT was cleared", what));
+        return;
+      end
+      latency = irq_fall_cycle - 2 - accepted_cycle;
+
+      // The write is taken in the cycle after the reg_clk edge that starts it
+      start_ramp(what, ramp_start);
+      expiry     = ramp_start + RAMP_UNIT - 1;
+      event_edge = reg_edge_ends(expiry + 1) ? expiry + 2 : expiry + 3;
+      drive_edge = event_edge - latency - 1;
+      if (!reg_edge_ends(drive_edge - 1))
+        fail($sformatf("%s: a write %0d cycles ahead of its effect cannot start at a reg_clk edge",
+                       what, latency + 1));
+      wait_until(drive_edge - 1);
+      axi_write_full(REG_FAULT, FAULT_RAMP_TIMEOUT, 4'hF, 0, 0, 0, accepted_reg_cycle,
+                     accepted_cycle);
+      $display("%s: clear taken in cycle %0d, acting at the edge of cycle %0d, the event's edge %0d",
+               what, accepted_cycle, accepted_cycle + latency, event_edge);
+      if (accepted_cycle + latency != event_edge)
+        fail($sformatf("%s: the clear acts at the edge of cycle %0d, not at the event's edge %0d",
+                       what, accepted_cycle + latency, event_edge));
+      wait_until(expiry + 12);
+      expect_reg(REG_FAULT, FAULT_RAMP_TIMEOUT, {what, ", FAULT after a clear with the event"});
+      if (irq_rise_cycle != event_edge + 2 || vif.irq !== 1'b1)
+        fail($sformatf("%s: irq last rose in cycle %0d and is %b, expected high from %0d", what,
+                       irq_rise_cycle, vif.irq, event_edge + 2));
+      release_hold(FAULT_RAMP_TIMEOUT, what);
+    endtask
+
+    task ramp_case(input string name);
+      case (name)
+        "timeout_1":         ramp_timeout_case(1, name);
+        "timeout_2":         ramp_timeout_case(2, name);
+        "good_before":       ramp_edge_case(-1, name);
+        "good_at":           ramp_edge_case(0, name);
+        "good_after":        ramp_edge_case(1, name);
+        "late_rail":         late_rail_case(name);
+        "timeout_0":         no_timeout_case(name);
+        "write_at":          ramp_write_case(3, 1, RAMP_UNIT + 1000, 2, name);
+        "write_larger":      ramp_write_case(1, 2, 1000, 2, name);
+        "write_zero":        ramp_write_zero_case(name);
+        "clear_at_event":    clear_at_event_case(name);
+        "rst_ramp":          rst_ramp_case(name);
+        "reg_rst_ramp":      reg_rst_ramp_case(name);
+        "reg_rst_good":      reg_rst_good_case(name);
+        "rst_event_before":  rst_event_case(-1, 1, name);
+        "rst_event_edge":    rst_event_case(0, 1, name);
+        "rst_event_no_edge": rst_event_case(0, 0, name);
+        "rst_event_after":   rst_event_case(1, 0, name);
+        "rst_fault_before":  rst_fault_case(-1, 1, name);
+        "rst_fault_edge":    rst_fault_case(0, 1, name);
+        "rst_fault_no_edge": rst_fault_case(0, 0, name);
+        "rst_fault_after":   rst_fault_case(1, 0, name);
+        "reg_rst_event":     reg_rst_event_case(name);
+        default:             fail($sformatf("unknown case %s", name));
+      endcase
+    endtask
+
+    task run_ramp_timeout();
+      string names[$] = '{"timeout_1", "timeout_2", "good_before", "good_at", "good_after",
+                          "late_rail", "timeout_0", "write_at", "write_larger", "write_zero",
+                          "clear_at_event", "rst_ramp", "reg_rst_ramp", "reg_rst_good", "rst_event_before",
+                          "rst_event_edge", "rst_event_no_edge", "rst_event_after",
+                          "rst_fault_before", "rst_fault_edge", "rst_fault_no_edge",
+                          "rst_fault_after", "reg_rst_event"};
+      string  only;
+      int     errors_before;
+      longint first_cycle;
+      longint checked_before [PAIRS];
+
+      watchdog_cycles = 160000;
+      only = "";
+      void'($value$plusargs("case=%s", only));
+      set_identity_tiles();
+      for (int p = 0; p < PAIRS; p++) gen[p].valid_percent = 90;
+      set_expect(EXPECT_BYPASS);
+      set_traffic(1);
+      rail_manual = 1;
+      wait_cycles(20);
+      first_cycle = vif.cycle;
+      for (int p = 0; p < PAIRS; p++) checked_before[p] = bypass_checked[p];
+      if (only != "") begin
+        names.delete();
+        names.push_back(only);
+      end
+      foreach (names[n]) begin
+        errors_before = errors;
+        $display("case %s from cycle %0d", names[n], vif.cycle);
+        ramp_case(names[n]);
+        $display("case %s: %0d errors", names[n], errors - errors_before);
+      end
+      // About 90% of the cycles carry a sample, less those dropped by rst_n
+      for (int p = 0; p < PAIRS; p++)
+        if (bypass_checked[p] - checked_before[p] < (vif.cycle - first_cycle) / 2)
+          fail($sformatf("pair %0d: only %0d outputs checked in %0d cycles", p,
+                         bypass_checked[p] - checked_before[p], vif.cycle - first_cycle));
+    endtask
+
     function new(virtual nbic_tb_if vif, virtual axil_if vif_axi, real period_ns);
       this.vif       = vif;
       this.vif_axi   = vif_axi;
@@ -1766,6 +2440,7 @@
         "bypass":       run_bypass();
         "registers":    run_registers();
         "fir_limits":   run_fir_limits();
+        "ramp_timeout": run_ramp_timeout();
         default:        fail($sformatf("unknown run %s", test_name));
       endcase
 
diff -ruN a/tb/nbic_tb_pkg.sv b/tb/nbic_tb_pkg.sv
--- a/tb/nbic_tb_pkg.sv
+++ b/tb/nbic_tb_pkg.sv
@@ -35,12 +35,12 @@
   // RESET VALUES AND WRITABLE BITS
   localparam logic [31:0] ID_VALUE           = {24'h4E4249, 8'(NOTCHES)};
   localparam logic [31:0] CTRL_DEFAULT       = 32'h0000_0002;
-  localparam logic [31:0] SEQ_TIMING_DEFAULT = 32'h0000_1810;
+  localparam logic [31:0] SEQ_TIMING_DEFAULT = 32'h00FF_1810;
   localparam logic [31:0] FFT_CTRL_DEFAULT   = 32'h0000_0019;
   localparam logic [31:0] PAIR_CFG_DEFAULT   = 32'h0006_0682;
 
   localparam logic [31:0] CTRL_MASK       = 32'h0000_0007;
-  localparam logic [31:0] SEQ_TIMING_MASK = 32'h0000_FFFF;
+  localparam logic [31:0] SEQ_TIMING_MASK = 32'h00FF_FFFF;
   localparam logic [31:0] FFT_CTRL_MASK   = 32'h0000_00FF;
   localparam logic [31:0] PAIR_CFG_MASK   = 32'h0007_FFF3;
   localparam logic [31:0] SW_SEED_MASK    = 32'h8003_FFFF;
@@ -49,6 +49,15 @@
   localparam logic [31:0] CTRL_IRQ_EN    = 32'h2;
   localparam logic [31:0] CTRL_SEED_SRC  = 32'h4;
 
+  localparam logic [31:0] FAULT_RAIL         = 32'h1;
+  localparam logic [31:0] FAULT_RAMP_TIMEOUT = 32'h2;
+
+  localparam logic [31:0] STATUS_RAIL_GOOD  = 32'h08;
+  localparam logic [31:0] STATUS_TILES_ON   = 32'h10;
+  localparam logic [31:0] STATUS_FAULT_HELD = 32'h20;
+
+  localparam int RAMP_UNIT = 4096;  // clk cycles in a unit of RAMP_TIMEOUT
+
   // SEQUENCER STATES
   localparam int STATE_OFF   = 0;
   localparam int STATE_RAMP  = 1;
