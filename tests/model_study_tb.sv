// Closed-loop study of the reference model with PAM16 data, ingress tones and a slicer.
module model_study_tb;

  import nbic_pkg::*;
  import nbic_model_pkg::*;

  localparam real PI         = 3.14159265358979323846;
  localparam int  PAIR_DELAY = TILE_LATENCY + 2;
  localparam int  SETTLE     = 512;
  localparam int  BEFORE_LEN = 4096;
  localparam int  TRACK_LEN  = 20000;
  localparam int  FINAL_LEN  = 4096;
  localparam int  TRACE_LEN  = 2048;
  localparam int  TRACE_HOP  = 256;
  localparam real DROP_DB    = 20.0;
  localparam int  DFE_TAPS   = 80;
  localparam real DFE_STEP   = 0.002;
  localparam real DATA_POWER = 5.57e6;  // PAM16 power in output LSB squared
  localparam int  TONES      = NOTCHES < 3 ? NOTCHES : 3;
  localparam int  SCAN_FRAMES = 16;

  // STUDY SETTINGS
  int    k_sel    = 2;
  int    notch_mu = 8;
  int    fir_mu   = 6;
  string slicer   = "training";

  int failures = 0;
  int checks   = 0;

  // RANDOM NUMBERS
  longint unsigned rng = 64'h9E37_79B9_7F4A_7C15;

  function automatic longint next_random();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return longint'(rng[47:16]);
  endfunction

  function automatic longint pam16_symbol();
    return (2 * (next_random() % 16) - 15) * 64;
  endfunction

  // SLICER
  function automatic longint decision(longint out);
    longint level;
    level = (out + 16 * 256) >>> 9;
    if (level < 0) level = 0;
    if (level > 15) level = 15;
    return (2 * level - 15) * 256;
  endfunction

  function automatic longint slicer_error(longint out, longint reference);
    return sat((out - reference) >>> 2, E_W);
  endfunction

  // HELPERS
  function automatic longint signed_y(logic [Y_W-1:0] value);
    return longint'($signed(value));
  endfunction

  function automatic longint round_real(real value);
    return longint'($rtoi(value < 0.0 ? value - 0.5 : value + 0.5));
  endfunction

  function automatic real a_for_bin(real bin);
    return -2.0 * $cos(2.0 * PI * bin / 32.0) * 65536.0;
  endfunction

  function automatic real bin_of_a(longint a);
    real cosine;
    cosine = -real'(a) / 131072.0;
    if (cosine > 1.0) cosine = 1.0;
    if (cosine < -1.0) cosine = -1.0;
    return 32.0 * $acos(cosine) / (2.0 * PI);
  endfunction

  function automatic real distance(real first, real second);
    return first > second ? first - second : second - first;
  endfunction

  function automatic real to_db(real ratio);
    if (ratio <= 1.0e-30) return -300.0;
    return 10.0 * $log10(ratio);
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %s", message);
    end
  endfunction

  // Hann-windowed power of one frequency, in output LSB squared
  function automatic real tone_power(ref longint samples[], input real bin, input int first,
                                     input int length);
    real omega;
    real window;
    real window_sum;
    real re;
    real im;
    real amplitude;
    omega      = 2.0 * PI * bin / 32.0;
    window_sum = 0.0;
    re         = 0.0;
    im         = 0.0;
    for (int n = 0; n < length; n++) begin
      window = 0.5 - 0.5 * $cos(2.0 * PI * real'(n) / real'(length - 1));
      window_sum += window;
      re += window * real'(samples[first + n]) * $cos(omega * real'(first + n));
      im -= window * real'(samples[first + n]) * $sin(omega * real'(first + n));
    end
    amplitude = 2.0 * $sqrt(re * re + im * im) / window_sum;
    return 0.5 * amplitude * amplitude;
  endfunction

  // BYPASS MATCH

  task automatic identity_run(string name, bit errors_valid, bit adapt, bit switching);
    pair_model      tile_pair;
    pair_model      bypass_pair;
    tile_model      tile;
    longint         sent_data[$];
    bit             sent_valid[$];
    logic [Y_W-1:0] tile_out;
    logic           tile_valid;
    logic [Y_W-1:0] bypass_out;
    logic           bypass_valid;
    logic [Y_W-1:0] bare_out;
    logic           bare_valid;
    logic [A_W*NOTCHES-1:0] coef_a;
    logic [NOTCHES-1:0]     coef_active;
    longint         bare_expected;
    bit             bare_expected_valid;
    longint         expected;
    bit             expected_valid;
    int             mismatches;
    int             compared;
    int             cycles;

    tile_pair   = new();
    bypass_pair = new();
    tile        = new();
    tile_pair.tile.set_config(2, 8, 6, 0, 1, adapt);
    tile.set_config(2, 8, 6, 0, 1, adapt);
    tile_pair.select_tile(!switching);
    bypass_pair.select_tile(0);
    mismatches = 0;
    compared   = 0;
    cycles     = 6000;

    for (int c = 0; c < cycles; c++) begin
      longint in_data;
      bit     in_valid;
      longint err_data;
      bit     err_valid;

      in_valid = next_random() % 10 < 7;
      case (next_random() % 8)
        0:       in_data = -2048;
        1:       in_data = 2047;
        default: in_data = next_random() % 4096 - 2048;
      endcase
      err_data  = next_random() % 256 - 128;
      err_valid = errors_valid && next_random() % 4 != 0;

      // Switch while samples are in flight
      if (switching && c % 1500 == 750) tile_pair.select_tile(!tile_pair.use_tile);

      tile_pair.step(X_W'(in_data), in_valid, E_W'(err_data), err_valid, tile_out, tile_valid);
      bypass_pair.step(X_W'(in_data), in_valid, E_W'(err_data), err_valid, bypass_out,
                       bypass_valid);
      tile.step(X_W'(in_data), in_valid, E_W'(err_data), err_valid, bare_out, bare_valid, coef_a,
                coef_active);
      sent_data.push_back(in_valid ? in_data * 4 : 0);
      sent_valid.push_back(in_valid);

      expected       = 0;
      expected_valid = 0;
      if (c >= PAIR_DELAY) begin
        expected       = sent_data[c - PAIR_DELAY];
        expected_valid = sent_valid[c - PAIR_DELAY];
      end
      bare_expected       = 0;
      bare_expected_valid = 0;
      if (c >= TILE_LATENCY) begin
        bare_expected       = sent_data[c - TILE_LATENCY];
        bare_expected_valid = sent_valid[c - TILE_LATENCY];
      end
      compared += expected_valid;
      if (signed_y(tile_out) != expected || tile_valid != expected_valid ||
          signed_y(bypass_out) != expected || bypass_valid != expected_valid ||
          signed_y(bare_out) != bare_expected || bare_valid != bare_expected_valid ||
          coef_active != 0) begin
        if (mismatches < 5)
          $display("  %s cycle %0d: pair with tile %0d/%0d, bypass %0d/%0d, expected %0d/%0d, tile alone %0d/%0d, expected %0d/%0d",
                   name, c, signed_y(tile_out), tile_valid, signed_y(bypass_out), bypass_valid,
                   expected, expected_valid, signed_y(bare_out), bare_valid, bare_expected,
                   bare_expected_valid);
        mismatches++;
      end
    end

    $display("identity, %s: %0d cycles, %0d samples compared at latency %0d (tile alone %0d), %0d mismatches",
             name, cycles, compared, PAIR_DELAY, TILE_LATENCY, mismatches);
    check(mismatches == 0, {"identity, ", name});
  endtask

  // PORT TIMING

  task automatic port_timing_run();
    tile_model              tile;
    logic [A_W*NOTCHES-1:0] seed_a;
    logic [NOTCHES-1:0]     seed_valid;
    logic [A_W*NOTCHES-1:0] coef_a;
    logic [NOTCHES-1:0]     coef_active;
    logic [A_W*NOTCHES-1:0] coef_before;
    logic [Y_W-1:0]         out_data;
    logic                   out_valid;
    longint                 b_before;
    int                     seed_cycle;
    int                     error_cycle;
    int                     reset_cycle;
    int                     seed_seen;
    int                     a_changed;
    int                     b_changed;
    int                     valid_gap_first;
    int                     valid_gap_last;
    int                     inactive_from;

    tile = new();
    tile.set_config(2, 0, 6, 0, 1, 0);
    seed_a          = '0;
    seed_valid      = '1;
    seed_cycle      = 20;
    error_cycle     = 200;
    reset_cycle     = 300;
    seed_seen       = -1;
    a_changed       = -1;
    b_changed       = -1;
    valid_gap_first = -1;
    valid_gap_last  = -1;
    inactive_from   = -1;

    for (int c = 0; c < reset_cycle + 40; c++) begin
      tile.peek(out_data, out_valid, coef_a, coef_active);

      // Seed load through the ports
      if (c > seed_cycle && seed_seen < 0 && coef_active != 0) seed_seen = c - seed_cycle;

      // Error to coefficient
      if (c == error_cycle) begin
        coef_before = coef_a;
        b_before    = tile.b[0];
      end
      if (c > error_cycle && a_changed < 0 && coef_a != coef_before) a_changed = c - error_cycle;
      if (c > error_cycle && b_changed < 0 && tile.b[0] != b_before) b_changed = c - error_cycle;

      // Reset for one cycle in mid-traffic
      if (c > reset_cycle && !out_valid) begin
        if (valid_gap_first < 0) valid_gap_first = c - reset_cycle;
        valid_gap_last = c - reset_cycle;
      end
      if (c > reset_cycle && inactive_from < 0 && coef_active == 0) inactive_from = c - reset_cycle;

      tile.drive_ports(c != reset_cycle, c == seed_cycle, seed_a, seed_valid);
      tile.step(X_W'(c % 2 == 0 ? 700 : -300), 1'b1, E_W'(c == error_cycle ? 100 : 0),
                c == error_cycle, out_data, out_valid, coef_a, coef_active);
    end

    $display("seed_load in cycle c: coef_active first set in cycle c + %0d", seed_seen);
    $display("error in cycle c: coef_a first differs in cycle c + %0d, b in cycle c + %0d",
             a_changed, b_changed);
    $display("rst_n low in cycle c: coef_active clear from c + %0d, out_valid low from c + %0d to c + %0d",
             inactive_from, valid_gap_first, valid_gap_last);
    check(seed_seen == 2, "seed load latency");
    check(a_changed == 4 && b_changed == 5, "error to coefficient latency");
    check(inactive_from == 2 && valid_gap_first == 2 && valid_gap_last == TILE_LATENCY + 1,
          "reset timing");
  endtask

  // SCANNER SEEDS
  // The scanner model's seeds from the frames just before the run, with the
  // same tones and fresh PAM16 data. The threshold is 0 because the weakest
  // tones here lie near the default one.
  function automatic scanner_model_pkg::seeds_t scan_seeds(real tone_bin[3], real tone_amplitude[3],
                                                           real phase[3]);
    scanner_model_pkg::power_t total;
    scanner_model_pkg::frame_t frame;
    for (int f = 0; f < SCAN_FRAMES; f++) begin
      for (int n = 0; n < 32; n++) begin
        int  c;
        real interference;
        c            = 32 * (f - SCAN_FRAMES) + n;
        interference = 0.0;
        for (int i = 0; i < TONES; i++)
          interference += tone_amplitude[i] * 2048.0 *
                          $cos(2.0 * PI * tone_bin[i] * real'(c) / 32.0 + phase[i]);
        frame[n] = X_W'(sat(pam16_symbol() + round_real(interference), X_W));
      end
      total = scanner_model_pkg::accumulate(total, scanner_model_pkg::frame_power(frame), f == 0);
    end
    return scanner_model_pkg::pick_seeds(total, 4'd0);
  endfunction

  // CONVERGENCE

  task automatic convergence_run(string name, real tone_bin[3], real tone_amplitude[3],
                                 real seed_offset[3], int delay, bit scanned = 0);
    pair_model              pair;
    scanner_model_pkg::seeds_t scanner_seeds;
    logic [A_W*NOTCHES-1:0] seed_a;
    logic [NOTCHES-1:0]     seed_valid;
    logic [Y_W-1:0]         out_data;
    logic                   out_valid;
    longint                 outputs[];
    longint                 sent[];
    longint                 errors[];
    bit                     errors_valid[];
    real                    dfe[DFE_TAPS];
    real                    phase[3];
    real                    power_raw[3];
    real                    power_before[3];
    real                    power_final[3];
    int                     converged_at[3];
    real                    residual_sum;
    int                     symbol_errors;
    int                     total;
    int                     track_start;
    bit                     run_pass;

    total       = SETTLE + BEFORE_LEN + TRACK_LEN;
    track_start = SETTLE + BEFORE_LEN;
    outputs      = new[total];
    sent         = new[total];
    errors       = new[total];
    errors_valid = new[total];
    foreach (dfe[j]) dfe[j] = 0.0;
    residual_sum  = 0.0;
    symbol_errors = 0;

    // Seeded notches, frozen until track_start
    pair = new();
    pair.tile.set_config(k_sel, notch_mu, fir_mu, delay, 0, 0);
    pair.select_tile(1);
    seed_a     = '0;
    seed_valid = '0;
    for (int i = 0; i < TONES; i++) begin
      seed_a[A_W*i +: A_W] = A_W'(round_real(a_for_bin(tone_bin[i] + seed_offset[i])));
      seed_valid[i]        = 1;
      phase[i]             = 2.0 * PI * real'(next_random() % 1000) / 1000.0;
      power_raw[i]         = 0.5 * (tone_amplitude[i] * 2048.0 * 4.0) ** 2;
    end
    if (scanned) begin
      scanner_seeds = scan_seeds(tone_bin, tone_amplitude, phase);
      for (int i = 0; i < NOTCHES; i++) begin
        seed_a[A_W*i +: A_W] = scanner_seeds.valid[i] ? scanner_seeds.a[i] : '0;
        seed_valid[i]        = scanner_seeds.valid[i];
      end
    end
    pair.tile.load_seeds(seed_a, seed_valid);

    for (int c = 0; c < total; c++) begin
      longint in_data;
      real    interference;
      longint err_data;
      bit     err_valid;

      if (c == track_start) pair.tile.set_config(k_sel, notch_mu, fir_mu, delay, 1, 1);

      // Slicer
      pair.peek(out_data, out_valid);
      outputs[c]      = signed_y(out_data);
      errors[c]       = 0;
      errors_valid[c] = out_valid;
      if (out_valid && c >= PAIR_DELAY) begin
        int     n;
        real    tail;
        longint reference;
        longint equalized;

        // The equalizer cancels the notch tail from the sent symbols, as in training.
        n    = c - PAIR_DELAY;
        tail = 0.0;
        for (int j = 1; j < DFE_TAPS && j <= n; j++) tail += dfe[j] * real'(sent[n - j] * 4);
        equalized = outputs[c] - round_real(tail);
        if (slicer == "decision") begin
          reference = decision(outputs[c]);
        end else begin
          reference = sent[n] * 4;
          for (int j = 1; j < DFE_TAPS && j <= n; j++)
            dfe[j] += DFE_STEP * real'(equalized - reference) * real'(sent[n - j] * 4) /
                      DATA_POWER;
        end
        errors[c] = slicer_error(slicer == "decision" ? outputs[c] : equalized, reference);
        if (c >= total - FINAL_LEN) begin
          longint residual;
          residual = slicer == "decision" ? outputs[c] - sent[n] * 4 : equalized - reference;
          residual_sum += real'(residual * residual) / 16.0;
          if (decision(slicer == "decision" ? outputs[c] : equalized) != sent[n] * 4)
            symbol_errors++;
        end
      end

      // Error returned D cycles after its sample left
      err_data  = 0;
      err_valid = 0;
      if (c >= delay) begin
        err_data  = errors[c - delay];
        err_valid = errors_valid[c - delay];
      end

      // PAM16 plus tones
      sent[c]      = pam16_symbol();
      interference = 0.0;
      for (int i = 0; i < TONES; i++)
        interference += tone_amplitude[i] * 2048.0 *
                        $cos(2.0 * PI * tone_bin[i] * real'(c) / 32.0 + phase[i]);
      in_data = sat(sent[c] + round_real(interference), X_W);

      pair.step(X_W'(in_data), 1'b1, E_W'(err_data), err_valid, out_data, out_valid);
    end

    // Residual tone at the slicer
    $display("");
    $display("%s, D = %0d, k = %0d, NOTCH_MU = %0d, FIR_MU = %0d, %s slicer%s", name, delay,
             k_sel + 2, notch_mu, fir_mu, slicer, scanned ? string'(", scanner seeds") : string'(""));
    $display("  tone   bin  ampl  seed bin  before dBc  final dBc  drop dB  converged  final a  ideal a  a in bins");
    run_pass = 1;
    for (int i = 0; i < TONES; i++) begin
      longint a_final;
      int     notch;
      real    seed_bin;

      // The notch that ended nearest the tone, which is notch i unless the scanner seeded
      notch = 0;
      for (int j = 1; j < NOTCHES; j++)
        if (distance(bin_of_a(pair.tile.a[j]), tone_bin[i]) < distance(bin_of_a(pair.tile.a[notch]), tone_bin[i]))
          notch = j;
      seed_bin = seed_valid[notch] ? bin_of_a(longint'($signed(seed_a[A_W*notch +: A_W]))) : -1.0;

      a_final         = pair.tile.a[notch];
      power_before[i] = tone_power(outputs, tone_bin[i], SETTLE, BEFORE_LEN);
      power_final[i]  = tone_power(outputs, tone_bin[i], total - FINAL_LEN, FINAL_LEN);
      converged_at[i] = -1;
      for (int last = track_start + TRACE_LEN; last <= total && converged_at[i] < 0;
           last += TRACE_HOP) begin
        if (tone_power(outputs, tone_bin[i], last - TRACE_LEN, TRACE_LEN) <=
            power_before[i] * 10.0 ** (-DROP_DB / 10.0))
          converged_at[i] = last - track_start;
      end
      $display("  %4d  %5.2f  %4.2f  %8.2f  %10.1f  %9.1f  %7.1f  %9s  %7d  %7d  %9.3f", i,
               tone_bin[i], tone_amplitude[i], seed_bin,
               to_db(power_before[i] / power_raw[i]), to_db(power_final[i] / power_raw[i]),
               to_db(power_before[i] / power_final[i]),
               converged_at[i] < 0 ? "no" : $sformatf("%0d", converged_at[i]), a_final,
               round_real(a_for_bin(tone_bin[i])), bin_of_a(a_final));
      if (to_db(power_before[i] / power_final[i]) < DROP_DB) run_pass = 0;
    end
    $display("  last %0d samples: residual %.1f input LSB rms, %0d symbol errors", FINAL_LEN,
             $sqrt(residual_sum / FINAL_LEN), symbol_errors);
    $display("  FIR w1 to w7: %0d %0d %0d %0d %0d %0d %0d", pair.tile.w[1], pair.tile.w[2],
             pair.tile.w[3], pair.tile.w[4], pair.tile.w[5], pair.tile.w[6], pair.tile.w[7]);
    check(run_pass, $sformatf("%s, D = %0d: a residual tone fell by less than %.0f dB", name,
                              delay, DROP_DB));
  endtask

  // RUNS

  initial begin
    static real edge_bins[3]      = '{0.5, 8.0, 15.5};
    static real edge_amplitude[3] = '{0.15, 0.10, 0.05};
    static real edge_offset[3]    = '{-0.25, 0.25, 0.25};
    static real mid_bins[3]       = '{4.5, 11.0, 2.25};
    static real mid_amplitude[3]  = '{0.15, 0.10, 0.05};
    static real mid_offset[3]     = '{0.25, -0.25, 0.25};
    static real mix_bins[3]       = '{13.5, 1.0, 6.75};
    static real mix_amplitude[3]  = '{0.05, 0.15, 0.10};
    static real mix_offset[3]     = '{-0.25, 0.25, -0.25};
    static real weak_bins[3]      = '{5.1, 7.6, 15.2};
    static real weak_amplitude[3] = '{0.146, 0.146, 0.146};
    static real no_offset[3]      = '{0.0, 0.0, 0.0};
    static int  delays[2]         = '{0, 31};

    void'($value$plusargs("k_sel=%d", k_sel));
    void'($value$plusargs("notch_mu=%d", notch_mu));
    void'($value$plusargs("fir_mu=%d", fir_mu));
    void'($value$plusargs("slicer=%s", slicer));

    identity_run("no errors, adaptation on", 0, 1, 0);
    identity_run("errors, adaptation off", 1, 0, 0);
    identity_run("switching bypass and tile", 1, 0, 1);
    port_timing_run();

    foreach (delays[d]) begin
      convergence_run("edges", edge_bins, edge_amplitude, edge_offset, delays[d]);
      convergence_run("mid-band", mid_bins, mid_amplitude, mid_offset, delays[d]);
      convergence_run("mixed", mix_bins, mix_amplitude, mix_offset, delays[d]);
      convergence_run("weak, scanned", weak_bins, weak_amplitude, no_offset, delays[d], 1);
    end

    $display("");
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) $fatal(1, "model study failed");
    $finish;
  end

endmodule
