`timescale 1ns / 1ps

module nbic_tile_tb;

  import nbic_pkg::*;
  import nbic_model_pkg::*;
  import nbic_tb_pkg::*;

  localparam int ERROR_LIMIT = 10;
  localparam int MAX_DELAY = 32;

  real    period_ns;
  string  test_name;
  int     run_seed;
  longint cycle = 0;
  int     errors = 0;

  // CLOCK
  logic clk = 1'b0;

  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // PORTS
  logic                   rst_n = 1'b0;
  logic [X_W-1:0]         in_data = '0;
  logic                   in_valid = 1'b0;
  logic [E_W-1:0]         err_data = '0;
  logic                   err_valid = 1'b0;
  logic [Y_W-1:0]         out_data;
  logic                   out_valid;
  logic [K_W-1:0]         cfg_k = 2'd2;
  logic [MU_W-1:0]        cfg_mu = 4'd8;
  logic [MU_W-1:0]        cfg_fir_mu = 4'd6;
  logic [DELAY_W-1:0]     cfg_delay = '0;
  logic                   cfg_track = 1'b1;
  logic                   cfg_adapt = 1'b1;
  logic [A_W*NOTCHES-1:0] seed_a = '0;
  logic [NOTCHES-1:0]     seed_valid = '0;
  logic                   seed_load = 1'b0;
  logic [A_W*NOTCHES-1:0] coef_a;
  logic [NOTCHES-1:0]     coef_active;
  logic [SCAN_CHAINS-1:0] scan_out;

  nbic_tile dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_data    (in_data),
    .in_valid   (in_valid),
    .err_data   (err_data),
    .err_valid  (err_valid),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .cfg_k      (cfg_k),
    .cfg_mu     (cfg_mu),
    .cfg_fir_mu (cfg_fir_mu),
    .cfg_delay  (cfg_delay),
    .cfg_track  (cfg_track),
    .cfg_adapt  (cfg_adapt),
    .seed_a     (seed_a),
    .seed_valid (seed_valid),
    .seed_load  (seed_load),
    .coef_a     (coef_a),
    .coef_active(coef_active),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  // RESULT
  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("%0d errors, run stopped", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  longint watchdog_cycles = 40000;

  always @(negedge clk) begin
    if (cycle > watchdog_cycles) begin
      $display("ERROR watchdog: run %s did not finish within %0d cycles", test_name,
               watchdog_cycles);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // STIMULUS AND CHECKS
  // Inputs change and outputs are sampled at the falling edge of clk.
  tile_model model;
  stream_gen gen;
  prng       random;

  bit     engine_on = 0;
  bit     compare_on = 0;
  bit     traffic = 0;
  int     error_mode = 0;        // 0 none, 1 slicer on the output, 2 random words
  int     loop_delay = 0;        // D of the slicer loop
  longint checked = 0;

  // A seed load presented in cycle c shows on coef_a in cycle c + 2, so the
  // model takes it after its step of cycle c + 1.
  localparam int SEED_LAG = 2;

  // A low rst_n acts one edge after it is sampled.
  bit reset_request = 1;
  bit reset_sampled = 1;
  longint resets = 0;

  int                     seed_lag = -1;      // first load, as observed
  longint                 seed_apply_cycle = -1;
  logic [A_W*NOTCHES-1:0] pending_seed_a;
  logic [NOTCHES-1:0]     pending_seed_valid;

  // Single sample and single error for the latency measurements
  bit             single_request = 0;
  longint         single_cycle = -1;
  longint         single_out_cycle = -1;
  bit             pulse_request = 0;
  logic [E_W-1:0] pulse_value = '0;
  longint         pulse_cycle = -1;

  logic [E_W-1:0] slicer_line_data  [MAX_DELAY];
  logic           slicer_line_valid [MAX_DELAY];

  task automatic engine_tick();
    logic [X_W-1:0]         next_data;
    logic                   next_valid;
    logic [E_W-1:0]         next_err;
    logic                   next_err_valid;
    logic [Y_W-1:0]         model_out;
    logic                   model_valid;
    logic [A_W*NOTCHES-1:0] model_coef;
    logic [NOTCHES-1:0]     model_active;
    int                     slot;
    int                     tap;

    // Slicer loop on the tile output
    slot                    = int'(cycle % MAX_DELAY);
    slicer_line_valid[slot] = (out_valid === 1'b1);
    slicer_line_data[slot]  = (out_valid === 1'b1) ? slicer_error(out_data) : '0;
    tap                     = int'((cycle - loop_delay + MAX_DELAY) % MAX_DELAY);

    next_err       = '0;
    next_err_valid = 1'b0;
    case (error_mode)
      1: begin
        next_err_valid = slicer_line_valid[tap];
        next_err       = next_err_valid ? slicer_line_data[tap] : '0;
      end
      2: begin
        next_err_valid = random.below(4) != 0;
        next_err       = E_W'(random.below(256));
      end
      default: ;
    endcase
    if (pulse_request) begin
      next_err       = pulse_value;
      next_err_valid = 1'b1;
      pulse_request  = 0;
      pulse_cycle    = cycle;
    end

    gen.next(traffic || single_request, next_data, next_valid);
    if (single_request) begin
      single_request   = 0;
      single_cycle     = cycle;
      single_out_cycle = -1;
    end
    if (out_valid === 1'b1 && single_cycle >= 0 && single_out_cycle < 0)
      single_out_cycle = cycle;
    in_data   = next_data;
    in_valid  = next_valid;
    err_data  = next_err;
    err_valid = next_err_valid;

    model.step(next_data, next_valid, next_err, next_err_valid, model_out, model_valid,
               model_coef, model_active);
    if (seed_apply_cycle == cycle) model.load_seeds(pending_seed_a, pending_seed_valid);
    if (reset_sampled) model.reset();
    reset_sampled = reset_request;
    if (reset_request && rst_n) resets++;
    rst_n = !reset_request;

    if (compare_on) begin
      checked++;
      if (out_valid !== model_valid || out_data !== model_out)
        fail($sformatf("out_data %0d valid %b, model gives %0d valid %b", $signed(out_data),
                       out_valid, $signed(model_out), model_valid));
      if (coef_a !== model_coef || coef_active !== model_active)
        fail($sformatf("coef_a %h active %b, model gives %h active %b", coef_a, coef_active,
                       model_coef, model_active));
    end
  endtask

  always @(negedge clk) if (engine_on) engine_tick();

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Stops samples and errors until nothing is in flight.
  task automatic quiet();
    traffic    = 0;
    error_mode = 0;
    wait_cycles(TILE_LATENCY + MAX_DELAY + 8);
  endtask

  task automatic apply_config(input pair_cfg_t cfg);
    cfg_k      = K_W'(cfg.k_sel);
    cfg_mu     = MU_W'(cfg.notch_mu);
    cfg_fir_mu = MU_W'(cfg.fir_mu);
    cfg_delay  = DELAY_W'(cfg.delay);
    cfg_track  = cfg.track;
    cfg_adapt  = cfg.adapt;
    loop_delay = cfg.delay;
    model.set_config(cfg.k_sel, cfg.notch_mu, cfg.fir_mu, cfg.delay, cfg.track, cfg.adapt);
    wait_cycles(4);
  endtask

  task automatic reset_tile(input int length);
    reset_request = 1;
    wait_cycles(length);
    reset_request = 0;
    wait_cycles(2);
  endtask

  // Presents seed_load for one cycle. The first load also reports when
  // coef_active shows it.
  task automatic load_seeds(input logic [A_W*NOTCHES-1:0] a, input logic [NOTCHES-1:0] valid);
    longint presented;
    seed_a             = a;
    seed_valid         = valid;
    pending_seed_a     = a;
    pending_seed_valid = valid;
    seed_load          = 1'b1;
    presented          = cycle;
    seed_apply_cycle   = cycle + SEED_LAG - 1;
    @(negedge clk);
    seed_load = 1'b0;

    if (seed_lag < 0 && coef_active !== valid) begin
      for (int lag = 1; lag <= 8; lag++) begin
        if (coef_active === valid) begin
          seed_lag = lag;
          break;
        end
        @(negedge clk);
      end
      $display("seed_load presented in cycle %0d shows on coef_active in cycle %0d", presented,
               presented + seed_lag);
    end
  endtask

  function automatic logic [A_W*NOTCHES-1:0] seeds_near(real tones[$], int offset_quarters);
    logic [A_W*NOTCHES-1:0] a;
    a = '0;
    for (int i = 0; i < NOTCHES && i < tones.size(); i++) begin
      int quarter;
      quarter = int'(tones[i] * 4.0) + offset_quarters;
      if (quarter < 1) quarter = 1;
      if (quarter > 63) quarter = 63;
      a[A_W*i +: A_W] = A_W'(seed_of_quarter(quarter));
    end
    return a;
  endfunction

  // RUN: LATENCY
  task automatic run_latency();
    pair_cfg_t              cfg;
    real                    tones[$];
    logic [A_W*NOTCHES-1:0] coef_before;
    longint                 in_cycle;
    longint                 out_cycle;
    int                     measured;
    int                     changed;

    // Sample latency from a single sample after a gap
    quiet();
    reset_tile(4);
    cfg          = default_pair_cfg();
    cfg.adapt    = 0;
    cfg.notch_mu = 0;
    cfg.delay    = 5;
    apply_config(cfg);
    tones = '{3.0, 7.0, 12.0};
    gen.clear_tones();
    foreach (tones[t]) gen.add_tone(tones[t], 500.0);
    load_seeds(seeds_near(tones, 1), '1);

    single_request = 1;
    wait_cycles(TILE_LATENCY + 8);
    in_cycle  = single_cycle;
    out_cycle = single_out_cycle;
    if (in_cycle < 0 || out_cycle - in_cycle != TILE_LATENCY)
      fail($sformatf("sample presented in cycle %0d left in cycle %0d, expected %0d cycles later",
                     in_cycle, out_cycle, TILE_LATENCY));
    $display("FIGURE tile_sample_latency_cycles %0d", out_cycle - in_cycle);

    // Error pulses with the notch states built up by tones
    traffic = 1;
    wait_cycles(400);
    measured = -1;
    changed  = 0;
    for (int pulse = 0; pulse < 12; pulse++) begin
      int change_cycle;
      coef_before        = coef_a;
      pulse_cycle   = -1;
      pulse_value   = (pulse % 2 == 0) ? 8'sd100 : -8'sd100;
      pulse_request = 1;
      change_cycle  = -1;
      for (int k = 0; k < 14; k++) begin
        @(negedge clk);
        if (pulse_cycle >= 0 && cycle > pulse_cycle && coef_a !== coef_before && change_cycle < 0)
          change_cycle = int'(cycle - pulse_cycle);
      end
      if (change_cycle >= 0) begin
        changed++;
        if (change_cycle != 4)
          fail($sformatf("error in cycle %0d changed coef_a in cycle %0d, expected cycle %0d",
                         pulse_cycle, pulse_cycle + change_cycle, pulse_cycle + 4));
        if (change_cycle > measured) measured = change_cycle;
      end
      wait_cycles(20);
    end
    if (changed < 6) fail($sformatf("only %0d of 12 error pulses changed coef_a", changed));
    $display("error on err_data in cycle c changes coef_a in cycle c + %0d (%0d pulses)",
             measured, changed);
    $display("FIGURE tile_error_to_coef_cycles %0d", measured);
    traffic = 0;
  endtask

  // RESTARTS WITH SPARSE SAMPLES
  // After a reset in mid-traffic, two samples some cycles apart step the weight
  // of that tap while the tap line holds only those two. The next sample then
  // reads the cleared taps further down through a weight that is not zero.
  task automatic sparse_restarts();
    pair_cfg_t cfg;

    quiet();
    cfg        = default_pair_cfg();
    cfg.fir_mu = random.below(2);
    cfg.delay  = random.below(30);
    cfg.track  = 0;
    apply_config(cfg);

    // Errors return as through the top's output and error registers, so each
    // meets its own sample's gradient row.
    loop_delay = cfg.delay + 2;

    // A level of 1000 lies between two slicer levels, so the first errors after
    // each reset are 40 or -40.
    gen.pam_scale     = 0;
    gen.valid_percent = 100;
    gen.clear_tones();
    gen.add_tone(0.0, (random.below(2) != 0) ? 1000.0 : -1000.0, 0.0);

    for (int spacing = 3; spacing < FIR_TAPS; spacing++) begin
      traffic = 1;
      wait_cycles(24);
      traffic = 0;
      reset_tile(2);
      error_mode = 1;
      wait_cycles(1 + random.below(4));

      single_request = 1;
      wait_cycles(spacing);
      single_request = 1;
      wait_cycles(TILE_LATENCY + loop_delay + 8);
      repeat (3) begin
        single_request = 1;
        wait_cycles(2 + random.below(3));
      end
      quiet();
    end
  endtask

  // RUN: RANDOM
  task automatic run_random();
    real tones[$];

    for (int phase = 0; phase < 8; phase++) begin
      pair_cfg_t              cfg;
      logic [A_W*NOTCHES-1:0] a;
      logic [NOTCHES-1:0]     valid;
      int                     count;

      quiet();
      if (phase % 3 == 0) reset_tile(1 + random.below(4));

      // Configuration and seeds
      cfg.k_sel    = random.below(4);
      cfg.notch_mu = 3 + random.below(8);
      cfg.fir_mu   = random.below(9);
      cfg.delay    = (phase == 1) ? 31 : random.below(32);
      cfg.track    = random.below(4) != 0;
      cfg.adapt    = random.below(4) != 0;
      apply_config(cfg);

      tones.delete();
      count = 1 + random.below(NOTCHES);
      for (int t = 0; t < count; t++) tones.push_back(0.5 + 14.5 * real'(random.below(1000)) / 1000.0);
      gen.clear_tones();
      foreach (tones[t]) gen.add_tone(tones[t], 150.0 + real'(random.below(350)));
      gen.pam_scale     = (phase == 5) ? 96 : 64;
      gen.valid_percent = (phase % 2 == 0) ? 100 : 40 + random.below(60);
      a     = seeds_near(tones, random.below(3) - 1);
      valid = NOTCHES'(random.next());
      if (phase == 0) valid = '1;
      if (phase == 4) begin
        a     = {NOTCHES{18'sd131071}};
        valid = '1;
      end
      load_seeds(a, valid);

      // Traffic with the slicer loop, then with random error words
      traffic    = 1;
      error_mode = 1;
      wait_cycles(1500 + random.below(500));
      if (phase % 2 == 1) begin
        error_mode = 2;
        wait_cycles(300);
        error_mode = 1;
      end

      // Seed loads while the notches track
      for (int r = 0; r < 4; r++) begin
        a     = seeds_near(tones, random.below(5) - 2);
        valid = NOTCHES'(random.next());
        load_seeds(a, valid);
        wait_cycles(60 + random.below(200));
      end

      // Reset in mid-traffic, then seeds again
      if (phase % 2 == 0) begin
        reset_tile(1 + random.below(6));
        wait_cycles(random.below(40));
        load_seeds(seeds_near(tones, 0), '1);
        wait_cycles(400);
      end
    end
    sparse_restarts();
    $display("%0d cycles compared with the tile model, %0d resets", checked, resets);
  endtask

  // MAIN
  initial begin
    test_name = "random";
    run_seed  = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", run_seed));
    model  = new();
    gen    = new(32'h2545_F491 * run_seed + 32'h9E37_79B9);
    random = new(32'h6A09_E667 + 32'h1000_0001 * run_seed);
    for (int k = 0; k < MAX_DELAY; k++) begin
      slicer_line_data[k]  = '0;
      slicer_line_valid[k] = 1'b0;
    end
    $display("run %s, seed %0d, clk period %.3f ns", test_name, run_seed, period_ns);

    engine_on = 1;
    reset_tile(8);
    compare_on = 1;
    case (test_name)
      "latency": run_latency();
      "random":  run_random();
      default:   fail($sformatf("unknown run %s", test_name));
    endcase
    $display("run %s: %0d cycles, %0d errors", test_name, cycle, errors);
    finish_run();
  end

endmodule
