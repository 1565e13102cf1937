// Unit testbench of the ingress scanner against the scanner model.
module ingress_fft_tb;

  import nbic_pkg::*;
  import scanner_model_pkg::*;

  localparam int  ROW_W     = NOTCHES * A_W;
  localparam int  CYCLE_CAP = 400000;
  localparam real TWO_PI    = 2.0 * PI;

  // DUT
  logic                         clk = 1'b0;
  logic                         rst_n = 1'b0;
  logic [PAIRS*X_W-1:0]         in_data = '0;
  logic [PAIRS-1:0]             in_valid = '0;
  logic                         run = 1'b1;
  logic [2:0]                   frames_log2 = 3'd2;
  logic [3:0]                   threshold = 4'd1;
  logic [PAIRS*NOTCHES*A_W-1:0] seed_a;
  logic [PAIRS*NOTCHES-1:0]     seed_valid;
  logic [2:0]                   pair;

  always #0.625 clk = ~clk;

  ingress_fft u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .table_rst_n (rst_n),
    .in_data     (in_data),
    .in_valid    (in_valid),
    .run         (run),
    .frames_log2 (frames_log2),
    .threshold   (threshold),
    .seed_a      (seed_a),
    .seed_valid  (seed_valid),
    .pair        (pair)
  );

  // RESULTS
  int passed = 0;
  int failed = 0;

  function automatic void check(bit ok, string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endfunction

  // SCENARIOS
  // Each pair carries up to three tones, PAM16 symbols of a given half
  // spacing and a constant. The expected tones are those that must get a
  // valid seed within expect_within bins, one unless a case asks for less,
  // and expect_count, if not negative, is the exact number of valid seeds.
  typedef struct {
    real tone_bin[3];
    real tone_amplitude[3];
    int  pam_spacing;
    int  offset;
    real expect_bin[3];
    real expect_within;
    int  expect_tones;
    int  expect_count;
  } scenario_t;

  scenario_t scenario[PAIRS];
  longint    stream_index[PAIRS];
  int        valid_percent = 100;

  function automatic scenario_t quiet();
    scenario_t s;
    for (int i = 0; i < 3; i++) begin
      s.tone_bin[i]       = 0.0;
      s.tone_amplitude[i] = 0.0;
      s.expect_bin[i]     = 0.0;
    end
    s.pam_spacing   = 0;
    s.offset        = 0;
    s.expect_within = 1.0;
    s.expect_tones  = 0;
    s.expect_count  = -1;
    return s;
  endfunction

  function automatic scenario_t tones(real bin0, real amplitude0, real bin1, real amplitude1, real bin2,
                                      real amplitude2);
    scenario_t s;
    s = quiet();
    s.tone_bin[0]       = bin0;
    s.tone_amplitude[0] = amplitude0;
    s.tone_bin[1]       = bin1;
    s.tone_amplitude[1] = amplitude1;
    s.tone_bin[2]       = bin2;
    s.tone_amplitude[2] = amplitude2;
    return s;
  endfunction

  function automatic scenario_t expect_tones(scenario_t base, int count, real bin0, real bin1, real bin2,
                                             int exact);
    scenario_t s;
    s = base;
    s.expect_tones  = count;
    s.expect_bin[0] = bin0;
    s.expect_bin[1] = bin1;
    s.expect_bin[2] = bin2;
    s.expect_count  = exact;
    return s;
  endfunction

  function automatic logic [X_W-1:0] next_sample(int p);
    real    value;
    longint n;
    int     level;
    int     symbol;
    n     = stream_index[p];
    value = real'(scenario[p].offset);
    for (int i = 0; i < 3; i++) begin
      value += scenario[p].tone_amplitude[i] * $cos(TWO_PI * scenario[p].tone_bin[i] * n / 32.0 + 0.4 + 1.3 * i);
    end
    if (scenario[p].pam_spacing != 0) begin
      symbol = int'($urandom_range(15, 0));
      value += real'((2 * symbol - 15) * scenario[p].pam_spacing);
    end
    level = $rtoi($floor(value + 0.5));
    if (level > 2047) level = 2047;
    if (level < -2048) level = -2048;
    stream_index[p] = n + 1;
    return X_W'(level);
  endfunction

  // INPUT DRIVE
  // A pair's stream advances only on its valid samples, so the tones are in
  // bins of the valid-sample rate. Data of idle cycles is random.
  bit force_valid = 1'b0;

  always @(posedge clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      if (force_valid || $urandom_range(99, 0) < valid_percent) begin
        in_valid[p]               <= 1'b1;
        in_data[p*X_W +: X_W]     <= next_sample(p);
      end else begin
        in_valid[p]               <= 1'b0;
        in_data[p*X_W +: X_W]     <= X_W'($urandom);
      end
    end
  end

  // REFERENCE
  // The frames that the scanner takes are rebuilt from the ports by the rule
  // of the plan's FFT arithmetic section, then the model gives the seeds.
  logic [ROW_W-1:0]   table_a [PAIRS];
  logic [NOTCHES-1:0] table_valid [PAIRS];
  int unsigned        taken;
  int                 scanned_pair;
  bit                 feeding;
  int                 frames_started;
  int                 frames_goal;
  bit                 collecting;
  int                 frame_index;
  frame_t             buffer;
  power_t             total;
  seeds_t             expected;
  bit                 expected_ready;
  int                 rows_checked;
  bit                 hold_reported;

  function automatic void restart_pair();
    feeding        = 1'b1;
    frames_started = 0;
    collecting     = 1'b0;
    expected_ready = 1'b0;
  endfunction

  function automatic void reset_reference();
    for (int p = 0; p < PAIRS; p++) begin
      table_a[p]     = '0;
      table_valid[p] = '0;
    end
    taken        = 0;
    scanned_pair = 0;
    restart_pair();
  endfunction

  function automatic int quarter_of(logic [A_W-1:0] a);
    for (int q = 0; q < 64; q++) begin
      if (A_W'(seed_of(q)) == a) return q;
    end
    return -1;
  endfunction

  function automatic string describe(seeds_t seeds);
    string text;
    text = "";
    for (int i = 0; i < NOTCHES; i++) begin
      if (seeds.valid[i]) begin
        text = {text, $sformatf(" %0.2f", real'(quarter_of(seeds.a[i])) / 4.0)};
      end else begin
        text = {text, " -"};
      end
    end
    return text;
  endfunction

  function automatic int min_int(int a, int b);
    return a < b ? a : b;
  endfunction

  // Expected tones are listed strongest first, so with fewer notches only
  // the leading ones are asked for.
  function automatic void check_bins(int p, seeds_t seeds);
    int count;
    count = 0;
    for (int i = 0; i < NOTCHES; i++) begin
      if (seeds.valid[i]) count++;
    end
    if (scenario[p].expect_count >= 0) begin
      check(count == min_int(scenario[p].expect_count, NOTCHES),
            $sformatf("pair %0d has %0d valid seeds, expected %0d", p, count, scenario[p].expect_count));
    end
    for (int t = 0; t < min_int(scenario[p].expect_tones, NOTCHES); t++) begin
      bit hit;
      hit = 1'b0;
      for (int i = 0; i < NOTCHES; i++) begin
        real seeded;
        seeded = real'(quarter_of(seeds.a[i])) / 4.0;
        if (seeds.valid[i] && seeded >= scenario[p].expect_bin[t] - scenario[p].expect_within &&
            seeded <= scenario[p].expect_bin[t] + scenario[p].expect_within) begin
          hit = 1'b1;
        end
      end
      check(hit, $sformatf("pair %0d has no valid seed within %0.3g bins of %0.2f", p, scenario[p].expect_within,
                           scenario[p].expect_bin[t]));
    end
  endfunction

  function automatic void finish_row(int p);
    seeds_t dut_seeds;
    check(expected_ready, $sformatf("pair %0d left before the reference had all its frames", p));
    table_a[p]     = expected.a;
    table_valid[p] = expected.valid;
    dut_seeds.a     = seed_a[p*ROW_W +: ROW_W];
    dut_seeds.valid = seed_valid[p*NOTCHES +: NOTCHES];
    check(dut_seeds == expected,
          $sformatf("pair %0d seeds %h valid %b, model %h valid %b", p, dut_seeds.a, dut_seeds.valid,
                    expected.a, expected.valid));
    check_bins(p, dut_seeds);
    rows_checked++;
    $display("pair %0d seeds %s", p, describe(dut_seeds));
  endfunction

  function automatic void take_sample(logic [X_W-1:0] sample);
    int position;
    position = int'(taken % 32);
    if (position == 0) begin
      collecting = feeding;
      if (feeding) begin
        frame_index = frames_started;
        if (frames_started == 0) frames_goal = 1 << frames_log2;
        frames_started++;
        if (frames_started == frames_goal) feeding = 1'b0;
      end
    end
    if (collecting) begin
      buffer[position] = sample;
      if (position == 31) begin
        total      = accumulate(total, frame_power(buffer), frame_index == 0);
        collecting = 1'b0;
        if (frame_index == frames_goal - 1) begin
          expected       = pick_seeds(total, threshold);
          expected_ready = 1'b1;
        end
      end
    end
    taken++;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_reference();
    end else begin
      if (int'(pair) != scanned_pair) begin
        finish_row(scanned_pair);
        scanned_pair = int'(pair);
        restart_pair();
      end

      for (int p = 0; p < PAIRS; p++) begin
        if (seed_a[p*ROW_W +: ROW_W] != table_a[p] || seed_valid[p*NOTCHES +: NOTCHES] != table_valid[p]) begin
          if (!hold_reported) begin
            check(1'b0, $sformatf("seed table row %0d changed outside its own scan", p));
            hold_reported = 1'b1;
          end
        end
      end

      // The accumulated power is compared when the peak pick starts.
      if (u_dut.pick_start) begin
        bit same;
        same = expected_ready;
        for (int k = 0; k < BINS; k++) begin
          if (u_dut.accumulator[k] != total[k]) same = 1'b0;
        end
        check(same, $sformatf("pair %0d accumulated bin power differs from the model", scanned_pair));
      end

      if (!run) begin
        restart_pair();
      end else if (in_valid[pair]) begin
        take_sample(in_data[int'(pair)*X_W +: X_W]);
      end
    end
  end

  // SEQUENCE
  int cycle = 0;

  always @(posedge clk) begin
    cycle++;
    if (cycle > CYCLE_CAP) begin
      check(1'b0, "time limit reached");
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end
  end

  task automatic wait_rows(int rows);
    int target;
    target = rows_checked + rows;
    while (rows_checked < target) @(posedge clk);
  endtask

  // Every pair has a valid sample in the first cycle after the reset ends.
  task automatic apply_reset(int cycles);
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (cycles - 1) @(posedge clk);
    force_valid <= 1'b1;
    @(posedge clk);
    rst_n       <= 1'b1;
    force_valid <= 1'b0;
    @(posedge clk);
    check(pair == 3'd0 && seed_valid == '0 && seed_a == '0, "reset leaves pair 0 and an empty seed table");
  endtask

  task automatic drop_run(int cycles);
    @(posedge clk);
    run <= 1'b0;
    repeat (cycles) @(posedge clk);
    run <= 1'b1;
  endtask

  function automatic void tone_round(bit strict);
    scenario[0] = expect_tones(tones(5.0, 700.0, 9.0, 500.0, 13.0, 350.0), 3, 5.0, 9.0, 13.0, 3);
    scenario[1] = expect_tones(tones(4.5, 800.0, 11.0, 350.0, 0.0, 0.0), 2, 4.5, 11.0, 0.0, 2);
    scenario[2] = expect_tones(tones(0.28, 900.0, 0.0, 0.0, 0.0, 0.0), 1, 0.28, 0.0, 0.0, 1);
    scenario[3] = expect_tones(tones(15.68, 900.0, 0.0, 0.0, 0.0, 0.0), 1, 15.68, 0.0, 0.0, 1);
    scenario[4] = expect_tones(tones(7.25, 900.0, 0.0, 0.0, 0.0, 0.0), 1, 7.25, 0.0, 0.0, 1);
    scenario[5] = quiet();
    scenario[5].pam_spacing = 64;
    // The data's power in the neighbours must not move an on-bin tone's seed.
    scenario[6] = expect_tones(tones(3.0, 1000.0, 0.0, 0.0, 0.0, 0.0), 1, 3.0, 0.0, 0.0, -1);
    scenario[6].pam_spacing   = 64;
    scenario[6].expect_within = 0.125;
    scenario[7] = expect_tones(quiet(), 0, 0.0, 0.0, 0.0, 0);
    if (!strict) begin
      for (int p = 0; p < PAIRS; p++) begin
        scenario[p].expect_tones = 0;
        scenario[p].expect_count = -1;
      end
    end
  endfunction

  function automatic scenario_t random_scenario();
    scenario_t s;
    s = quiet();
    for (int i = 0; i < 3; i++) begin
      if (i == 0 || $urandom_range(1, 0) == 1) begin
        s.tone_bin[i]       = real'($urandom_range(1600, 0)) / 100.0;
        s.tone_amplitude[i] = real'($urandom_range(600, 60));
      end
    end
    if ($urandom_range(1, 0) == 1) begin
      s.pam_spacing = int'($urandom_range(48, 4));
    end
    return s;
  endfunction

  // Inputs of the scanner change only by nonblocking assignment, so that the
  // scanner and the reference see them at the same edge.
  initial begin
    hold_reported = 1'b0;
    rows_checked  = 0;
    for (int p = 0; p < PAIRS; p++) begin
      stream_index[p] = 0;
    end

    // TONES, FOUR FRAMES, GAPS
    tone_round(1'b1);
    valid_percent = 80;
    frames_log2 <= 3'd2;
    threshold   <= 4'd1;
    apply_reset(4);
    wait_rows(PAIRS);

    // RUN DROPPED IN ACCUMULATION AND IN A PEAK PICK, ONE FRAME, HIGH THRESHOLD
    tone_round(1'b0);
    scenario[5] = expect_tones(scenario[5], 0, 0.0, 0.0, 0.0, 0);
    scenario[4] = expect_tones(scenario[4], 1, 7.25, 0.0, 0.0, 1);
    valid_percent = 60;
    wait (pair == 3'd2);
    repeat (40) @(posedge clk);
    run         <= 1'b0;
    frames_log2 <= 3'd0;
    threshold   <= 4'd3;
    repeat (3) @(posedge clk);
    run <= 1'b1;
    wait (pair == 3'd5);
    wait (u_dut.picking);
    repeat (20) @(posedge clk);
    drop_run(1);
    wait (pair == 3'd0);

    // RESET IN MID-SCAN, EIGHT FRAMES, NO GAPS
    tone_round(1'b1);
    valid_percent = 100;
    frames_log2 <= 3'd3;
    threshold   <= 4'd1;
    wait (pair == 3'd3);
    repeat (100) @(posedge clk);
    apply_reset(3);
    hold_reported = 1'b0;
    wait_rows(PAIRS);

    // FULL SCALE, 128 FRAMES
    for (int p = 0; p < PAIRS; p++) begin
      scenario[p] = quiet();
    end
    scenario[0] = tones(8.0, 2047.0, 0.0, 0.0, 0.0, 0.0);
    scenario[1].offset = -2048;
    scenario[1] = expect_tones(scenario[1], 1, 0.25, 0.0, 0.0, 1);
    scenario[2].pam_spacing = 136;
    frames_log2   <= 3'd7;
    threshold     <= 4'd4;
    valid_percent = 95;
    wait_rows(3);

    // RANDOM SPECTRA
    for (int round = 0; round < 4; round++) begin
      for (int p = 0; p < PAIRS; p++) begin
        scenario[p] = random_scenario();
      end
      @(posedge clk);
      run           <= 1'b0;
      frames_log2   <= 3'($urandom_range(2, 0));
      threshold     <= 4'($urandom_range(4, 0));
      valid_percent = 70 + 10 * round;
      @(posedge clk);
      run <= 1'b1;
      wait_rows(PAIRS);
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
