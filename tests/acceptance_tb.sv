`timescale 1ns / 1ps

// TILE PINS
interface acceptance_if;

  import nbic_pkg::*;

  logic                   rst_n       [PAIRS];
  logic                   seed_load   [PAIRS];
  logic [A_W*NOTCHES-1:0] seed_a      [PAIRS];
  logic [NOTCHES-1:0]     seed_valid  [PAIRS];
  logic [Y_W-1:0]         out_data    [PAIRS];
  logic                   out_valid   [PAIRS];
  logic [A_W*NOTCHES-1:0] coef_a      [PAIRS];
  logic [NOTCHES-1:0]     coef_active [PAIRS];
  logic                   isolate_n   [PAIRS];  // at the pair's clamp cells
  logic                   rail_off;

endinterface

// SWITCHED RAIL
// Bound into every tile. While the rail is off the tile's input buffers give
// X, and then the root of its clock tree rises from 0 to X, which the kit's
// flop models take as an edge that loads X. Every output pin is held at X.
// The root is let go a little after a falling edge at the tile's clock pin,
// once the root buffer has followed it low, so each flop still holds X when
// the rail returns.
module acceptance_tile_rail (
  input logic off,
  input logic clk  // the tile's own clock pin
);

  localparam real SETTLE_NS = 0.5;
  localparam real ROOT_LOW_NS = 0.1;

  int known;

  acceptance_tile_state tile ();

  initial forever begin
    wait (off === 1'b1);
    wait (clk === 1'b0);
    tile.clock_level = 1'b0;
    tile.hold();
    #(SETTLE_NS);
    tile.clock_level = 1'bx;
    wait (off === 1'b0);

    known = 0;
    for (int i = 0; i < tile.FLOPS; i++) begin
      if (!$isunknown(tile.state[i])) begin
        known++;
        if (known <= 4) $display("%m: flop %s is %b with the rail off", tile.flop_name(i), tile.state[i]);
      end
    end
    if (known > 0)
      acceptance_tb.env.problem($sformatf("%m"), $sformatf("%m: %0d flops known with the rail off", known));
    acceptance_tb.flops_unknown += tile.FLOPS - known;
    @(negedge clk);
    #(ROOT_LOW_NS);
    tile.let_go();
  end

endmodule

module acceptance_tb;

  import nbic_pkg::*;
  import nbic_tb_pkg::*;
  import nbic_model_pkg::*;
  import nbic_env_pkg::*;

  // POWER-CYCLE RUN
  class acceptance_env extends nbic_env;

    localparam int REACQUIRE    = 20000;  // cycles from the clamps opening
    localparam int WINDOW       = 4096;   // the bench's measure length
    localparam int WINDOW_STEP  = 512;
    localparam int WINDOWS      = (REACQUIRE - WINDOW) / WINDOW_STEP + 1;
    localparam int TONES        = 4;
    localparam int OFF_CYCLES   = 2000;   // with tile_rail_good low
    localparam int SWITCH_LIMIT = 4000;
    localparam int STOP_LIMIT   = 1000;

    typedef enum int {
      UP_IDLE,
      UP_BYPASS,
      UP_SWITCHED,
      UP_DONE
    } up_t;

    virtual acceptance_if pins;

    int     problems = 0;
    int     kinds[string];
    bit     completed = 0;
    longint unknown_cycles = 0;
    longint checked_cycles = 0;

    // Tile pins against the model's tile
    int     reset_low   [PAIRS];
    bit     pin_compare [PAIRS];
    longint pin_checked [PAIRS];

    // Power-up switch from the bypass to the tile
    up_t            up_state      [PAIRS];
    logic           isolate_seen  [PAIRS];
    longint         clamp_open    [PAIRS];
    longint         up_switch     [PAIRS];
    longint         up_bypass     [PAIRS];
    logic [Y_W-1:0] tile_previous [PAIRS];

    // Reacquisition windows, one every WINDOW_STEP from the clamps opening
    bit  windows_on = 0;
    real window_re [PAIRS][TONES][WINDOWS];
    real window_im [PAIRS][TONES][WINDOWS];

    function new(virtual nbic_tb_if vif, virtual axil_if vif_axi, virtual acceptance_if pins,
                 real period_ns);
      super.new(vif, vif_axi, period_ns);
      this.pins = pins;
      test_name = "acceptance";
      for (int p = 0; p < PAIRS; p++) begin
        reset_low[p]     = 0;
        pin_compare[p]   = 0;
        pin_checked[p]   = 0;
        up_state[p]      = UP_IDLE;
        isolate_seen[p]  = 1'b0;
        clamp_open[p]    = -1;
        up_switch[p]     = -1;
        up_bypass[p]     = 0;
        tile_previous[p] = '0;
        for (int t = 0; t < TONES; t++)
          for (int k = 0; k < WINDOWS; k++) begin
            window_re[p][t][k] = 0.0;
            window_im[p][t][k] = 0.0;
          end
      end
    endfunction

    // A kind of error is printed when it is first seen, and its later
    // cycles are counted for the summary.
    function void problem(string kind, string message);
      problems++;
      if (!kinds.exists(kind)) begin
        kinds[kind] = 0;
        $display("ERROR cycle %0d (%0t): %s", vif.cycle, $realtime, message);
      end
      kinds[kind]++;
      if (problems >= STOP_LIMIT) begin
        $display("%0d errors, run stopped", problems);
        report_problems();
        $finish;
      end
    endfunction

    function void report_problems();
      foreach (kinds[kind]) $display("errors: %0d of %s", kinds[kind], kind);
    endfunction

    // PER CYCLE, BEFORE THE BENCH'S OWN STEP
    function void before_tick();
      for (int p = 0; p < PAIRS; p++) begin
        logic [Y_W-1:0]         data;
        logic                   valid;
        logic [A_W*NOTCHES-1:0] coef;
        logic [NOTCHES-1:0]     active;

        model[p].tile.peek(data, valid, coef, active);

        // The tile is compared once its reset has acted with the rail up
        if (pins.rail_off !== 1'b0) begin
          reset_low[p]   = 0;
          pin_compare[p] = 0;
        end else if (pins.rst_n[p] === 1'b0) begin
          reset_low[p]++;
          if (reset_low[p] >= 3) pin_compare[p] = 1;
        end
        if (pin_compare[p]) begin
          pin_checked[p]++;
          if (pins.out_data[p] !== data || pins.out_valid[p] !== valid)
            problem($sformatf("pair %0d tile out_data", p),
                    $sformatf("pair %0d tile pins: out_data %0d valid %b, model's tile gives %0d valid %b",
                              p, $signed(pins.out_data[p]), pins.out_valid[p], $signed(data), valid));
          if (pins.coef_a[p] !== coef || pins.coef_active[p] !== active)
            problem($sformatf("pair %0d tile coef_a", p),
                    $sformatf("pair %0d tile pins: coef_a %h active %b, model's tile gives %h active %b",
                              p, pins.coef_a[p], pins.coef_active[p], coef, active));
        end

        // Clamps
        if (pins.isolate_n[p] === 1'b1 && isolate_seen[p] !== 1'b1) clamp_open[p] = vif.cycle;
        isolate_seen[p] = pins.isolate_n[p];

        check_power_up(p);
        tile_previous[p] = valid ? data : '0;

        model[p].tile.drive_ports(pins.rst_n[p], pins.seed_load[p], pins.seed_a[p],
                                  pins.seed_valid[p]);
      end
    endfunction

    // Until the first output that only the tile explains, every output is the
    // bypass. That output and every later one come from the tile, through the
    // model of the whole pair from the next cycle on.
    function void check_power_up(int p);
      logic [Y_W-1:0] got_data;
      logic [Y_W-1:0] bypass_data;
      int             slot;

      case (up_state[p])
        UP_BYPASS: begin
          got_data    = vif.out_data[p];
          slot        = int'((vif.cycle - TOP_LATENCY) % HISTORY);
          bypass_data = history_value[p][slot];
          if (got_data === bypass_data) begin
            up_bypass[p]++;
          end else if (got_data === tile_previous[p] && clamp_open[p] >= 0) begin
            up_switch[p] = vif.cycle;
            up_state[p]  = UP_SWITCHED;
            model[p].select_tile(1);
            equalizer[p].clear();
          end else begin
            problem($sformatf("pair %0d power-up output", p),
                    $sformatf("pair %0d power-up: out_data %0d is neither the bypass %0d nor the tile's %0d",
                              p, $signed(got_data), $signed(bypass_data), $signed(tile_previous[p])));
          end
        end
        UP_SWITCHED: begin
          expect_mode[p] = EXPECT_MODEL;
          up_state[p]    = UP_DONE;
        end
        default: ;
      endcase
    endfunction

    // PER CYCLE, AFTER THE BENCH'S OWN STEP
    function void after_tick();
      if (!windows_on) return;
      for (int p = 0; p < PAIRS; p++) begin
        longint index;
        if (clamp_open[p] < 0 || vif.out_valid[p] !== 1'b1) continue;
        index = outputs_seen[p] - 1;
        for (int k = 0; k < WINDOWS; k++) begin
          longint position;
          real    weight;
          position = vif.cycle - (clamp_open[p] + longint'(k) * WINDOW_STEP);
          if (position < 0 || position >= WINDOW) continue;
          weight = 0.5 - 0.5 * $cos(2.0 * PI * real'(position) / real'(WINDOW - 1));
          for (int t = 0; t < gen[p].tone_bin.size() && t < TONES; t++) begin
            real omega;
            omega = 2.0 * PI * gen[p].tone_bin[t] / 32.0;
            window_re[p][t][k] += weight * real'($signed(vif.out_data[p])) * $cos(omega * real'(index));
            window_im[p][t][k] -= weight * real'($signed(vif.out_data[p])) * $sin(omega * real'(index));
          end
        end
      end
    endfunction

    function real distance(real a, real b);
      return a > b ? a - b : b - a;
    endfunction

    function real residual_db(real re, real im, real amplitude);
      real reference;
      reference = amplitude * real'(WINDOW - 1);
      return to_db((re ** 2 + im ** 2) / (reference ** 2));
    endfunction

    // REACQUISITION
    // The pass mark is the bench's own measure over the last WINDOW cycles up
    // to REACQUIRE. A notch counts as reacquired from the end of the first
    // earlier window after which no window shows its tone less than 20 dB down.
    function void report_reacquisition();
      longint worst_cycles;
      real    worst_db;
      int     missed;

      worst_cycles = 0;
      worst_db     = -300.0;
      missed       = 0;
      for (int p = 0; p < PAIRS; p++) begin
        real notch_bin [NOTCHES];

        for (int i = 0; i < NOTCHES; i++) begin
          notch_bin[i] = bin_of_seed(int'($signed(pins.coef_a[p][A_W*i +: A_W])));
          if (pins.coef_active[p][i] !== 1'b1)
            problem($sformatf("pair %0d notch %0d", p, i),
                    $sformatf("pair %0d notch %0d inactive after the power-up", p, i));
        end

        foreach (gen[p].tone_bin[t]) begin
          real    level;
          int     nearest;
          longint reacquired;

          nearest = 0;
          for (int i = 1; i < NOTCHES; i++)
            if (distance(notch_bin[i], gen[p].tone_bin[t]) < distance(notch_bin[nearest], gen[p].tone_bin[t]))
              nearest = i;

          level = residual_db(measure_re[p][t], measure_im[p][t], gen[p].tone_amplitude[t]);
          reacquired = -1;
          if (level <= -20.0) begin
            reacquired = REACQUIRE;
            for (int k = WINDOWS - 1; k >= 0; k--) begin
              if (residual_db(window_re[p][t][k], window_im[p][t][k], gen[p].tone_amplitude[t]) > -20.0)
                break;
              reacquired = longint'(k) * WINDOW_STEP + WINDOW;
            end
          end
          $display("pair %0d notch %0d at bin %5.2f, tone at bin %5.2f amplitude %3.0f: %6.1f dB at %0d cycles, %s",
                   p, nearest, notch_bin[nearest], gen[p].tone_bin[t], gen[p].tone_amplitude[t], level,
                   REACQUIRE, reacquired < 0 ? "not reacquired" :
                   $sformatf("reacquired within %0d cycles", reacquired));
          if (level > worst_db) worst_db = level;
          if (reacquired < 0) missed++;
          else if (reacquired > worst_cycles) worst_cycles = reacquired;
          if (level > -20.0)
            problem($sformatf("pair %0d tone %0d", p, t),
                    $sformatf("pair %0d tone at bin %.2f down only %.1f dB %0d cycles after the clamps opened",
                              p, gen[p].tone_bin[t], -level, REACQUIRE));
        end
      end
      $display("FIGURE acceptance_worst_residual_db %.1f", worst_db);
      $display("FIGURE acceptance_reacquire_worst_cycles %0d", worst_cycles);
      $display("FIGURE acceptance_notches_not_reacquired %0d", missed);
    endfunction

    // SEQUENCE
    task run_acceptance();
      longint request_cycle;
      longint limit;
      longint opened;

      $display("run acceptance, clk period %.3f ns", period_ns);
      bring_up();

      // Tiles on and tracking under the workload
      run_workload();
      watchdog_cycles = vif.cycle + 2 * REACQUIRE + 20000;
      wait_cycles(1000);

      // Power-down: one switch from the tile to the bypass on every pair
      power_down_switch();
      wait_rail_down();
      for (int p = 0; p < PAIRS; p++)
        for (int i = 0; i < NOTCHES; i++)
          expect_reg(reg_coef(p, i), 32'h0, $sformatf("COEF_%0d of pair %0d with the rail off", i, p));
      wait_cycles(OFF_CYCLES);
      report_model_mismatches();

      // Power-up under the workload
      for (int p = 0; p < PAIRS; p++) begin
        expect_mode[p] = EXPECT_NONE;
        up_state[p]    = UP_BYPASS;
        clamp_open[p]  = -1;
      end
      request_cycle = vif.cycle;
      set_power_req(1);
      limit = request_cycle + SWITCH_LIMIT;
      while (vif.cycle < limit) begin
        bit all_done;
        all_done = 1;
        for (int p = 0; p < PAIRS; p++) if (up_state[p] != UP_DONE) all_done = 0;
        if (all_done) break;
        @(negedge vif.clk);
      end

      opened = -1;
      for (int p = 0; p < PAIRS; p++) begin
        if (up_state[p] != UP_DONE) begin
          problem($sformatf("pair %0d switch", p),
                  $sformatf("pair %0d: no switch to the tile within %0d cycles of the power request", p,
                            SWITCH_LIMIT));
          continue;
        end
        $display("pair %0d: power request in cycle %0d, clamps open in %0d, bypass until %0d (%0d outputs), tile from %0d",
                 p, request_cycle, clamp_open[p], up_switch[p] - 1, up_bypass[p], up_switch[p]);
        if (opened < 0 || clamp_open[p] < opened) opened = clamp_open[p];
      end
      if (opened < 0) return;

      // Reacquisition
      measure_length = WINDOW;
      measure_start  = opened + REACQUIRE - WINDOW;
      for (int p = 0; p < PAIRS; p++)
        for (int t = 0; t < 4; t++) begin
          measure_re[p][t] = 0.0;
          measure_im[p][t] = 0.0;
        end
      measure_on = 1;
      windows_on = 1;
      while (vif.cycle < opened + REACQUIRE) @(negedge vif.clk);
      measure_on = 0;
      windows_on = 0;
      report_model_mismatches();
      report_reacquisition();

      wait_cycles(TOP_LATENCY + MAX_DELAY);
      report_checked();
      begin
        string line;
        line = "tile pins checked against the model's tile, cycles:";
        for (int p = 0; p < PAIRS; p++) line = {line, $sformatf(" %0d", pin_checked[p])};
        $display("%s", line);
      end
      $display("FIGURE acceptance_checked_cycles %0d", checked_cycles);
      $display("FIGURE acceptance_unknown_cycles %0d", unknown_cycles);
      $display("FIGURE acceptance_cycles %0d", vif.cycle);
      report_problems();
      $display("run acceptance: %0d cycles, %0d bench errors, %0d acceptance errors", vif.cycle, errors,
               problems);
      completed = 1;
    endtask

  endclass

  // CLOCKS
  // The design's clocks, and the bench's copies of them, delayed by +lag_ns.
  // With cell delays the ports are timed from the clock inside the design,
  // well behind the pins, so the bench samples and drives on the same delay.
  real period_ns;
  real lag_ns;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic bench_clk = 1'b0;
  logic bench_reg_clk = 1'b0;

  initial begin
    period_ns = 1.25;
    lag_ns    = 0.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("lag_ns=%f", lag_ns));
    forever begin
      #(period_ns / 2.0);
      clk     = 1'b1;
      reg_clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
      clk     = 1'b1;
      reg_clk = 1'b0;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(clk) bench_clk <= #(lag_ns) clk;
  always @(reg_clk) bench_reg_clk <= #(lag_ns) reg_clk;

  // BENCH SIGNALS
  nbic_tb_if    bench (.clk(bench_clk), .reg_clk(bench_reg_clk));
  axil_if       axi (.clk(bench_clk), .reg_clk(bench_reg_clk));
  acceptance_if pins ();

  assign axi.cycle     = bench.cycle;
  assign axi.reg_cycle = bench.reg_cycle;

  logic [3:0]  scan_aon_out;
  logic [15:0] scan_tile_out;

  // DESIGN
  nbic_top dut (
    .clk            (clk),
    .reg_clk        (reg_clk),
    .rst_n          (bench.rst_n),
    .reg_rst_n      (bench.reg_rst_n),
    .pair0_in_data  (bench.in_data[0]),
    .pair0_in_valid (bench.in_valid[0]),
    .pair0_err_data (bench.err_data[0]),
    .pair0_err_valid(bench.err_valid[0]),
    .pair0_out_data (bench.out_data[0]),
    .pair0_out_valid(bench.out_valid[0]),
    .pair1_in_data  (bench.in_data[1]),
    .pair1_in_valid (bench.in_valid[1]),
    .pair1_err_data (bench.err_data[1]),
    .pair1_err_valid(bench.err_valid[1]),
    .pair1_out_data (bench.out_data[1]),
    .pair1_out_valid(bench.out_valid[1]),
    .pair2_in_data  (bench.in_data[2]),
    .pair2_in_valid (bench.in_valid[2]),
    .pair2_err_data (bench.err_data[2]),
    .pair2_err_valid(bench.err_valid[2]),
    .pair2_out_data (bench.out_data[2]),
    .pair2_out_valid(bench.out_valid[2]),
    .pair3_in_data  (bench.in_data[3]),
    .pair3_in_valid (bench.in_valid[3]),
    .pair3_err_data (bench.err_data[3]),
    .pair3_err_valid(bench.err_valid[3]),
    .pair3_out_data (bench.out_data[3]),
    .pair3_out_valid(bench.out_valid[3]),
    .pair4_in_data  (bench.in_data[4]),
    .pair4_in_valid (bench.in_valid[4]),
    .pair4_err_data (bench.err_data[4]),
    .pair4_err_valid(bench.err_valid[4]),
    .pair4_out_data (bench.out_data[4]),
    .pair4_out_valid(bench.out_valid[4]),
    .pair5_in_data  (bench.in_data[5]),
    .pair5_in_valid (bench.in_valid[5]),
    .pair5_err_data (bench.err_data[5]),
    .pair5_err_valid(bench.err_valid[5]),
    .pair5_out_data (bench.out_data[5]),
    .pair5_out_valid(bench.out_valid[5]),
    .pair6_in_data  (bench.in_data[6]),
    .pair6_in_valid (bench.in_valid[6]),
    .pair6_err_data (bench.err_data[6]),
    .pair6_err_valid(bench.err_valid[6]),
    .pair6_out_data (bench.out_data[6]),
    .pair6_out_valid(bench.out_valid[6]),
    .pair7_in_data  (bench.in_data[7]),
    .pair7_in_valid (bench.in_valid[7]),
    .pair7_err_data (bench.err_data[7]),
    .pair7_err_valid(bench.err_valid[7]),
    .pair7_out_data (bench.out_data[7]),
    .pair7_out_valid(bench.out_valid[7]),
    .s_axil_awaddr  (axi.awaddr),
    .s_axil_awvalid (axi.awvalid),
    .s_axil_awready (axi.awready),
    .s_axil_wdata   (axi.wdata),
    .s_axil_wstrb   (axi.wstrb),
    .s_axil_wvalid  (axi.wvalid),
    .s_axil_wready  (axi.wready),
    .s_axil_bresp   (axi.bresp),
    .s_axil_bvalid  (axi.bvalid),
    .s_axil_bready  (axi.bready),
    .s_axil_araddr  (axi.araddr),
    .s_axil_arvalid (axi.arvalid),
    .s_axil_arready (axi.arready),
    .s_axil_rdata   (axi.rdata),
    .s_axil_rresp   (axi.rresp),
    .s_axil_rvalid  (axi.rvalid),
    .s_axil_rready  (axi.rready),
    .tile_rail_en   (bench.tile_rail_en),
    .tile_rail_good (bench.tile_rail_good),
    .irq            (bench.irq),
    .test_mode      (1'b0),
    .scan_en_aon    (1'b0),
    .scan_en_tile   (1'b0),
    .scan_aon_in    (4'h0),
    .scan_aon_out   (scan_aon_out),
    .scan_tile_in   (16'h0000),
    .scan_tile_out  (scan_tile_out)
  );

  // PROBES
  `define TILE_PINS(P) \
    assign pins.rst_n[P]       = dut.u_tile``P.rst_n; \
    assign pins.seed_load[P]   = dut.u_tile``P.seed_load; \
    assign pins.seed_a[P]      = dut.u_tile``P.seed_a; \
    assign pins.seed_valid[P]  = dut.u_tile``P.seed_valid; \
    assign pins.out_data[P]    = dut.u_tile``P.out_data; \
    assign pins.out_valid[P]   = dut.u_tile``P.out_valid; \
    assign pins.coef_a[P]      = dut.u_tile``P.coef_a; \
    assign pins.coef_active[P] = dut.u_tile``P.coef_active;

  `TILE_PINS(0)
  `TILE_PINS(1)
  `TILE_PINS(2)
  `TILE_PINS(3)
  `TILE_PINS(4)
  `TILE_PINS(5)
  `TILE_PINS(6)
  `TILE_PINS(7)

  assign pins.isolate_n[0] = dut.\u_pair0.u_clamp.g_bit[0].u_cell .B;
  assign pins.isolate_n[1] = dut.\u_pair1.u_clamp.g_bit[0].u_cell .B;
  assign pins.isolate_n[2] = dut.\u_pair2.u_clamp.g_bit[0].u_cell .B;
  assign pins.isolate_n[3] = dut.\u_pair3.u_clamp.g_bit[0].u_cell .B;
  assign pins.isolate_n[4] = dut.\u_pair4.u_clamp.g_bit[0].u_cell .B;
  assign pins.isolate_n[5] = dut.\u_pair5.u_clamp.g_bit[0].u_cell .B;
  assign pins.isolate_n[6] = dut.\u_pair6.u_clamp.g_bit[0].u_cell .B;
  assign pins.isolate_n[7] = dut.\u_pair7.u_clamp.g_bit[0].u_cell .B;

  // RAIL
  // The rail is off from the start and again from the fall of tile_rail_en,
  // and back with the rise of tile_rail_good.
  logic tile_rail_off = 1'b1;
  int   rail_returns = 0;

  always @(negedge bench.tile_rail_en) tile_rail_off = 1'b1;

  always @(posedge bench.tile_rail_good) begin
    tile_rail_off = 1'b0;
    rail_returns++;
  end

  assign pins.rail_off = tile_rail_off;

  bind nbic_tile acceptance_tile_rail u_acceptance_rail (
    .off (acceptance_tb.tile_rail_off),
    .clk (clk)
  );

  // ALWAYS-ON STATE AND OUTPUTS
  acceptance_env        env;
  acceptance_aon_state  aon ();

  task automatic check_unknowns();
    int    count;
    string names;
    string ports[$];
    string values[$];

    env.checked_cycles++;
    if ($isunknown(aon.state)) begin
      count = 0;
      names = "";
      for (int i = 0; i < aon.FLOPS; i++) begin
        if ($isunknown(aon.state[i])) begin
          count++;
          if (count <= 4) names = {names, " ", aon.flop_name(i)};
        end
      end
      env.unknown_cycles++;
      env.problem("always-on flops", $sformatf("%0d always-on flops unknown:%s%s", count, names,
                                               count > 4 ? " ..." : ""));
    end
    aon.unknown_outputs(ports, values);
    foreach (ports[i])
      env.problem({"output ", ports[i]}, $sformatf("output %s unknown (%s)", ports[i], values[i]));
  endtask

  // ROUTED DELAYS
  string sdf_file;

  initial begin
    if ($value$plusargs("sdf=%s", sdf_file)) $sdf_annotate(sdf_file, dut, , , "MAXIMUM");
  end

  // RUN
  longint flops_unknown = 0;  // tile flops found at X, summed over the returns of the rail

  initial begin
    #0;
    env = new(bench, axi, pins, period_ns);
    env.run_acceptance();
    $display("FIGURE acceptance_tile_flops_unknown_at_return %0d", flops_unknown);
    $finish;
  end

  always @(negedge bench_clk) begin
    if (env != null) begin
      env.before_tick();
      if (env.check_enable) check_unknowns();
      env.tick();
      env.after_tick();
    end
  end

  final begin
    if (env != null && env.completed && env.errors == 0 && env.problems == 0)
      $display("ACCEPTANCE PASS");
    else
      $display("ACCEPTANCE FAIL");
  end

endmodule
