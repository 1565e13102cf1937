// Bit-accurate model of the ingress scanner's FFT, bin power and seeds.
package scanner_model_pkg;

  import nbic_pkg::*;

  // SIZES
  localparam int FRAME   = 32;
  localparam int BINS    = 17;
  localparam int POWER_W = 21;  // bin power of one frame
  localparam int ACC_W   = 28;  // accumulated bin power

  localparam real PI = 3.14159265358979323846;

  typedef logic [FRAME-1:0][X_W-1:0]  frame_t;  // sample n in element n
  typedef logic [BINS-1:0][ACC_W-1:0] power_t;  // bin k in element k

  typedef struct packed {
    logic [NOTCHES-1:0]          valid;
    logic [NOTCHES-1:0][A_W-1:0] a;  // section i in element i
  } seeds_t;

  // TABLES

  function automatic longint round_real(real value);
    return longint'($rtoi($floor(value + 0.5)));
  endfunction

  function automatic longint twiddle_cos(int exponent);
    return round_real(1024.0 * $cos(2.0 * PI * exponent / 32.0));
  endfunction

  function automatic longint twiddle_sin(int exponent);
    return round_real(1024.0 * $sin(2.0 * PI * exponent / 32.0));
  endfunction

  function automatic longint seed_of(int quarter);
    return round_real(-2.0 * $cos(2.0 * PI * quarter / 128.0) * 65536.0);
  endfunction

  // FFT STEPS

  function automatic void check_width(string step, longint re[FRAME], longint im[FRAME], int bits);
    longint limit;
    limit = longint'(1) << (bits - 1);
    for (int i = 0; i < FRAME; i++) begin
      if (re[i] >= limit || re[i] < -limit || im[i] >= limit || im[i] < -limit) begin
        $error("scanner model: %s position %0d (%0d, %0d) exceeds %0d bits", step, i, re[i], im[i], bits);
      end
    end
  endfunction

  function automatic void butterfly(inout longint re[FRAME], inout longint im[FRAME], input int delay,
                                    input bit minus_j);
    longint u_re;
    longint u_im;
    longint v_re;
    longint v_im;
    longint swap;
    for (int i = 0; i < FRAME; i++) begin
      if ((i & delay) == 0) begin
        u_re = re[i];
        u_im = im[i];
        v_re = re[i + delay];
        v_im = im[i + delay];
        if (minus_j && (i & (2 * delay)) != 0) begin
          swap = v_re;
          v_re = v_im;
          v_im = -swap;
        end
        re[i]         = u_re + v_re;
        im[i]         = u_im + v_im;
        re[i + delay] = u_re - v_re;
        im[i + delay] = u_im - v_im;
      end
    end
  endfunction

  function automatic void rotate(inout longint re, inout longint im, input int exponent);
    longint c;
    longint s;
    longint rotated_re;
    longint rotated_im;
    c = twiddle_cos(exponent);
    s = twiddle_sin(exponent);
    rotated_re = (re * c + im * s + 1024) >>> 11;
    rotated_im = (im * c - re * s + 1024) >>> 11;
    re = rotated_re;
    im = rotated_im;
  endfunction

  function automatic int bit_of(int value, int index);
    return (value >> index) & 1;
  endfunction

  function automatic int reverse5(int value);
    int reversed;
    reversed = 0;
    for (int b = 0; b < 5; b++) begin
      reversed |= bit_of(value, b) << (4 - b);
    end
    return reversed;
  endfunction

  // FRAME POWER
  // P_0 to P_16 of one frame, as the RTL forms them before accumulation.

  function automatic power_t frame_power(frame_t samples);
    longint re[FRAME];
    longint im[FRAME];
    power_t power;

    for (int n = 0; n < FRAME; n++) begin
      re[n] = longint'($signed(samples[n]));
      im[n] = 0;
    end

    butterfly(re, im, 16, 1'b0);
    check_width("stage 1", re, im, 13);
    butterfly(re, im, 8, 1'b1);
    check_width("stage 2", re, im, 14);
    for (int i = 0; i < FRAME; i++) begin
      rotate(re[i], im[i], (i % 8) * (bit_of(i, 4) + 2 * bit_of(i, 3)));
    end
    check_width("twiddle W32", re, im, 14);

    butterfly(re, im, 4, 1'b0);
    check_width("stage 3", re, im, 15);
    butterfly(re, im, 2, 1'b1);
    check_width("stage 4", re, im, 16);
    for (int i = 0; i < FRAME; i++) begin
      rotate(re[i], im[i], 4 * bit_of(i, 0) * (bit_of(i, 2) + 2 * bit_of(i, 1)));
    end
    check_width("twiddle W8", re, im, 15);

    butterfly(re, im, 1, 1'b0);
    check_width("stage 5", re, im, 16);

    power = '0;
    for (int t = 0; t < FRAME; t++) begin
      if (reverse5(t) < BINS) begin
        power[reverse5(t)] = ACC_W'((re[t] * re[t] + im[t] * im[t]) >>> 8);
      end
    end
    return power;
  endfunction

  // ACCUMULATION

  function automatic power_t accumulate(power_t total, power_t frame, bit first);
    power_t sum;
    for (int k = 0; k < BINS; k++) begin
      sum[k] = first ? frame[k] : total[k] + frame[k];
    end
    return sum;
  endfunction

  // PEAK PICK AND SEEDS
  // Written from the rule as stated: every candidate, largest first, with the
  // neighbours of a taken bin skipped.

  function automatic seeds_t pick_seeds(power_t power, logic [3:0] threshold);
    longint level[BINS + 2];  // level[k + 1] is P_k, P_-1 and P_17 mirrored
    bit     candidate[BINS];
    bit     blocked[BINS];
    longint total;
    seeds_t seeds;

    for (int k = 0; k < BINS; k++) begin
      level[k + 1] = longint'(power[k]);
    end
    level[0]        = level[2];
    level[BINS + 1] = level[BINS - 1];

    total = level[1] + level[BINS];
    for (int k = 1; k < BINS - 1; k++) begin
      total += 2 * level[k + 1];
    end

    for (int k = 0; k < BINS; k++) begin
      candidate[k] = level[k + 1] > level[k] && level[k + 1] >= level[k + 2];
      blocked[k]   = 1'b0;
    end

    seeds = '0;
    for (int notch = 0; notch < NOTCHES; notch++) begin
      int     best;
      longint peak;
      longint side;
      int     toward;
      int     step;
      int     quarter;

      best = -1;
      for (int k = 0; k < BINS; k++) begin
        if (candidate[k] && !blocked[k] && (best < 0 || level[k + 1] > level[best + 1])) begin
          best = k;
        end
      end
      if (best < 0) break;

      blocked[best] = 1'b1;
      if (best > 0) blocked[best - 1] = 1'b1;
      if (best < BINS - 1) blocked[best + 1] = 1'b1;

      peak = level[best + 1];
      if (level[best] >= level[best + 2]) begin
        side   = level[best];
        toward = -1;
      end else begin
        side   = level[best + 2];
        toward = 1;
      end

      // Both sides less the average bin power S / 32, scaled by 32
      if (128 * side >= 32 * peak + 3 * total) step = 2;
      else if (1024 * side >= 32 * peak + 31 * total) step = 1;
      else step = 0;

      quarter = 4 * best + toward * step;
      if (quarter < 1) quarter = 1;
      if (quarter > 63) quarter = 63;

      if ((peak << 5) >= (total << threshold)) begin
        seeds.valid[notch] = 1'b1;
        seeds.a[notch]     = A_W'(seed_of(quarter));
      end
    end
    return seeds;
  endfunction

endpackage
