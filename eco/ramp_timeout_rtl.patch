diff -ruN a/rtl/axil_regs.sv b/rtl/axil_regs.sv
--- a/rtl/axil_regs.sv
+++ b/rtl/axil_regs.sv
@@ -31,6 +31,7 @@
   output logic                          seed_src,
   output logic [7:0]                    reset_cycles,
   output logic [7:0]                    fill_cycles,
+  output logic [7:0]                    ramp_timeout,
   output logic                          fft_run,
   output logic [2:0]                    frames_log2,
   output logic [3:0]                    threshold,
@@ -55,7 +56,8 @@
   input  logic                          rail_good,
   input  logic                          tiles_on,
   input  logic                          fault_held,
-  input  logic                          fault_event
+  input  logic                          fault_event,
+  input  logic                          timeout_event
 );
 
   // WORD ADDRESSES
@@ -77,6 +79,7 @@
   // DEFAULTS
   localparam logic [7:0]         RESET_CYCLES_INIT = 8'd16;
   localparam logic [7:0]         FILL_CYCLES_INIT  = 8'd24;
+  localparam logic [7:0]         RAMP_TIMEOUT_INIT = 8'd255;
   localparam logic [2:0]         FRAMES_LOG2_INIT  = 3'd4;
   localparam logic [3:0]         THRESHOLD_INIT    = 4'd1;
   localparam logic [K_W-1:0]     K_SEL_INIT        = 2'd2;
@@ -120,9 +123,11 @@
   logic                irq_en_q;
   logic                seed_src_q;
   logic                rail_fault_q;
+  logic                ramp_fault_q;
   logic                irq_q;
   logic [7:0]          reset_cycles_q;
   logic [7:0]          fill_cycles_q;
+  logic [7:0]          ramp_timeout_q;
   logic                fft_run_q;
   logic [2:0]          frames_log2_q;
   logic [3:0]          threshold_q;
@@ -207,6 +212,7 @@
       seed_src_q     <= 1'b0;
       reset_cycles_q <= RESET_CYCLES_INIT;
       fill_cycles_q  <= FILL_CYCLES_INIT;
+      ramp_timeout_q <= RAMP_TIMEOUT_INIT;
       fft_run_q      <= 1'b1;
       frames_log2_q  <= FRAMES_LOG2_INIT;
       threshold_q    <= THRESHOLD_INIT;
@@ -224,6 +230,8 @@
             reset_cycles_q <= wr_data_q[7:0];
           if (wr_strb_q[1])
             fill_cycles_q <= wr_data_q[15:8];
+          if (wr_strb_q[2])
+            ramp_timeout_q <= wr_data_q[23:16];
         end
         ADDR_FFT_CTRL: begin
           if (wr_strb_q[0]) begin
@@ -243,6 +251,7 @@
   always_ff @(posedge reg_clk) begin
     if (!reg_rst_n) begin
       rail_fault_q <= 1'b0;
+      ramp_fault_q <= 1'b0;
       seed_cmd_q   <= '0;
       irq_q        <= 1'b0;
     end else begin
@@ -250,11 +259,15 @@
         rail_fault_q <= 1'b1;
       else if (commit && wr_index_q == ADDR_FAULT && wr_strb_q[0] && wr_data_q[0])
         rail_fault_q <= 1'b0;
+      if (timeout_event)
+        ramp_fault_q <= 1'b1;
+      else if (commit && wr_index_q == ADDR_FAULT && wr_strb_q[0] && wr_data_q[1])
+        ramp_fault_q <= 1'b0;
       if (commit && wr_index_q == ADDR_SEED_CMD && wr_strb_q[0])
         seed_cmd_q <= wr_data_q[PAIRS-1:0];
       else
         seed_cmd_q <= '0;
-      irq_q <= rail_fault_q && irq_en_q;
+      irq_q <= (rail_fault_q || ramp_fault_q) && irq_en_q;
     end
   end
 
@@ -306,6 +319,7 @@
   assign seed_src     = seed_src_q;
   assign reset_cycles = reset_cycles_q;
   assign fill_cycles  = fill_cycles_q;
+  assign ramp_timeout = ramp_timeout_q;
   assign fft_run      = fft_run_q;
   assign frames_log2  = frames_log2_q;
   assign threshold    = threshold_q;
@@ -371,8 +385,8 @@
       ADDR_ID:         read_word = {ID_CODE, 8'(NOTCHES)};
       ADDR_CTRL:       read_word = {29'd0, seed_src_q, irq_en_q, power_req_q};
       ADDR_STATUS:     read_word = {26'd0, fault_held, tiles_on, rail_good, seq_state};
-      ADDR_FAULT:      read_word = {31'd0, rail_fault_q};
-      ADDR_SEQ_TIMING: read_word = {16'd0, fill_cycles_q, reset_cycles_q};
+      ADDR_FAULT:      read_word = {30'd0, ramp_fault_q, rail_fault_q};
+      ADDR_SEQ_TIMING: read_word = {8'd0, ramp_timeout_q, fill_cycles_q, reset_cycles_q};
       ADDR_FFT_CTRL:   read_word = {24'd0, threshold_q, frames_log2_q, fft_run_q};
       default: begin
       end
diff -ruN a/rtl/nbic_top.sv b/rtl/nbic_top.sv
--- a/rtl/nbic_top.sv
+++ b/rtl/nbic_top.sv
@@ -127,12 +127,14 @@
   logic       tiles_on;
   logic       fault_held;
   logic       fault_event;
+  logic       timeout_event;
 
   // REGISTER FILE
   logic                         power_req;
   logic                         seed_src;
   logic [7:0]                   reset_cycles;
   logic [7:0]                   fill_cycles;
+  logic [7:0]                   ramp_timeout;
   logic                         fft_run;
   logic [2:0]                   frames_log2;
   logic [3:0]                   threshold;
@@ -228,22 +230,24 @@
 
   // POWER SEQUENCER
   power_sequencer u_sequencer (
-    .clk          (clk),
-    .rst_n        (rst_sync_n),
-    .test_mode    (test_mode),
-    .rail_good    (rail_good_sync),
-    .power_req    (power_req),
-    .reset_cycles (reset_cycles),
-    .fill_cycles  (fill_cycles),
-    .tile_rail_en (tile_rail_en),
-    .isolate_n    (isolate_n),
-    .tile_rst_n   (tile_rst_n),
-    .bypass_sel   (bypass_sel),
-    .startup_load (startup_load),
-    .state        (seq_state),
-    .tiles_on     (tiles_on),
-    .fault_held   (fault_held),
-    .fault_event  (fault_event)
+    .clk           (clk),
+    .rst_n         (rst_sync_n),
+    .test_mode     (test_mode),
+    .rail_good     (rail_good_sync),
+    .power_req     (power_req),
+    .reset_cycles  (reset_cycles),
+    .fill_cycles   (fill_cycles),
+    .ramp_timeout  (ramp_timeout),
+    .tile_rail_en  (tile_rail_en),
+    .isolate_n     (isolate_n),
+    .tile_rst_n    (tile_rst_n),
+    .bypass_sel    (bypass_sel),
+    .startup_load  (startup_load),
+    .state         (seq_state),
+    .tiles_on      (tiles_on),
+    .fault_held    (fault_held),
+    .fault_event   (fault_event),
+    .timeout_event (timeout_event)
   );
 
   // REGISTER FILE
@@ -273,6 +277,7 @@
     .seed_src       (seed_src),
     .reset_cycles   (reset_cycles),
     .fill_cycles    (fill_cycles),
+    .ramp_timeout   (ramp_timeout),
     .fft_run        (fft_run),
     .frames_log2    (frames_log2),
     .threshold      (threshold),
@@ -293,7 +298,8 @@
     .rail_good      (rail_good_sync),
     .tiles_on       (tiles_on),
     .fault_held     (fault_held),
-    .fault_event    (fault_event)
+    .fault_event    (fault_event),
+    .timeout_event  (timeout_event)
   );
 
   // INGRESS SCANNER
diff -ruN a/rtl/power_sequencer.sv b/rtl/power_sequencer.sv
--- a/rtl/power_sequencer.sv
+++ b/rtl/power_sequencer.sv
@@ -7,6 +7,7 @@
   input  logic       power_req,
   input  logic [7:0] reset_cycles,
   input  logic [7:0] fill_cycles,
+  input  logic [7:0] ramp_timeout,  // units of 4,096 cycles, 0 for none
 
   output logic       tile_rail_en,
   output logic       isolate_n,     // low clamps the tile outputs
@@ -17,7 +18,8 @@
   output logic [2:0] state,
   output logic       tiles_on,
   output logic       fault_held,
-  output logic       fault_event    // two clk cycles, so that reg_clk sees it once
+  output logic       fault_event,   // two clk cycles, so that reg_clk sees it once
+  output logic       timeout_event  // the same for a ramp timeout
 );
 
   typedef enum logic [2:0] {
@@ -35,15 +37,20 @@
   localparam logic [7:0] DRAIN_RESET   = 8'd3;
   localparam logic [7:0] DRAIN_STEPS   = 8'd4;
 
-  seq_state_t state_q;
-  seq_state_t state_next;
-  logic [7:0] elapsed_q;     // cycles spent in the state, 1 in its first cycle
-  logic [7:0] elapsed_next;
-  logic       rail_low_seen_q;
-  logic       fault_held_q;
-  logic       fault_now;
-  logic       fault_first_q;
-  logic       fault_event_q;
+  seq_state_t  state_q;
+  seq_state_t  state_next;
+  logic [7:0]  elapsed_q;     // cycles spent in the state, 1 in its first cycle
+  logic [7:0]  elapsed_next;
+  logic [11:0] ramp_step_q;   // cycle within the unit, 0 in RAMP's first cycle
+  logic [7:0]  ramp_units_q;  // units completed in RAMP
+  logic        unit_end;
+  logic        timeout_now;
+  logic        fault_held_q;
+  logic        fault_now;
+  logic        fault_first_q;
+  logic        fault_event_q;
+  logic        timeout_first_q;
+  logic        timeout_event_q;
 
   logic       rail_en_q;
   logic       clamp_q;
@@ -59,17 +66,25 @@
   // RAIL LOSS
   assign fault_now = !rail_good && (state_q inside {RESET, WARM, ON, DRAIN});
 
+  // RAMP TIMEOUT
+  // Rail-good seen in the cycle of the timeout wins, so RESET follows then.
+  assign unit_end    = state_q == RAMP && ramp_step_q == 12'hFFF;
+  assign timeout_now = unit_end && ramp_timeout != 8'd0 && !rail_good
+                       && {1'b0, ramp_units_q} + 9'd1 >= {1'b0, ramp_timeout};
+
   // NEXT STATE
   always_comb begin
     state_next = state_q;
     case (state_q)
       OFF: begin
-        if (power_req && rail_low_seen_q && !fault_held_q)
+        if (power_req && !rail_good && !fault_held_q)
           state_next = RAMP;
       end
       RAMP: begin
         if (rail_good)
           state_next = RESET;
+        else if (timeout_now)
+          state_next = OFF;
       end
       RESET: begin
         if (elapsed_q >= reset_cycles)
@@ -156,29 +171,37 @@
     end
   end
 
-  // RAIL-GOOD LOW SINCE OFF
+  // RAMP COUNT
+  // The unit count stops at its top, so that a timeout switched off during
+  // RAMP never wraps it.
   always_ff @(posedge clk) begin
-    if (!rst_n)
-      rail_low_seen_q <= 1'b0;
-    else if (state_q == OFF && state_next == OFF)
-      rail_low_seen_q <= rail_low_seen_q || !rail_good;
-    else
-      rail_low_seen_q <= 1'b0;
+    if (!rst_n || state_q != RAMP) begin
+      ramp_step_q  <= '0;
+      ramp_units_q <= '0;
+    end else begin
+      ramp_step_q <= ramp_step_q + 12'd1;
+      if (unit_end && ramp_units_q != 8'hFF)
+        ramp_units_q <= ramp_units_q + 8'd1;
+    end
   end
 
-  // FAULT HOLD AND EVENT
+  // FAULT HOLD AND EVENTS
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      fault_held_q  <= 1'b0;
-      fault_first_q <= 1'b0;
-      fault_event_q <= 1'b0;
+      fault_held_q    <= 1'b0;
+      fault_first_q   <= 1'b0;
+      fault_event_q   <= 1'b0;
+      timeout_first_q <= 1'b0;
+      timeout_event_q <= 1'b0;
     end else begin
-      if (fault_now)
+      if (fault_now || timeout_now)
         fault_held_q <= 1'b1;
       else if (!power_req)
         fault_held_q <= 1'b0;
-      fault_first_q <= fault_now;
-      fault_event_q <= fault_now || fault_first_q;
+      fault_first_q   <= fault_now;
+      fault_event_q   <= fault_now || fault_first_q;
+      timeout_first_q <= timeout_now;
+      timeout_event_q <= timeout_now || timeout_first_q;
     end
   end
 
@@ -192,9 +215,10 @@
   assign startup_load = load_q;
 
   // STATUS
-  assign state       = state_q;
-  assign tiles_on    = !bypass_q;
-  assign fault_held  = fault_held_q;
-  assign fault_event = fault_event_q;
+  assign state         = state_q;
+  assign tiles_on      = !bypass_q;
+  assign fault_held    = fault_held_q;
+  assign fault_event   = fault_event_q;
+  assign timeout_event = timeout_event_q;
 
 endmodule
