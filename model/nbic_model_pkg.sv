// Bit-accurate cycle model of the canceller tile and of one pair through the top.
package nbic_model_pkg;

  import nbic_pkg::*;

  // ARITHMETIC

  function automatic longint sat(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) << (bits - 1)) - 1;
    low  = -(longint'(1) << (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint round_shift(longint value, int shift);
    if (shift == 0) return value;
    return (value + (longint'(1) << (shift - 1))) >>> shift;
  endfunction

  function automatic longint clamp_a(longint value);
    longint limit;
    limit = longint'(A_MAX);
    if (value > limit) return limit;
    if (value < -limit) return -limit;
    return value;
  endfunction

  // Extra step shift toward the band edges, where the loop gain rises as 1/sin^2.
  function automatic int edge_shift(longint a);
    longint magnitude;
    magnitude = a < 0 ? -a : a;
    if (magnitude >= 130048) return 3;
    if (magnitude >= 126976) return 2;
    if (magnitude >= 114688) return 1;
    return 0;
  endfunction

  function automatic longint loop_coef(longint a, int k);
    return (a - (a >>> k)) >>> 4;
  endfunction

  // TILE

  class tile_model;

    localparam int STAGES = TILE_LATENCY;  // tile input register to tile output register
    localparam int LAST_Y = 3 * NOTCHES;   // stage holding the last section's y
    localparam int OUT    = STAGES - 1;

    // CONFIGURATION
    int k_sel;
    int mu;
    int fir_mu;
    int delay;
    bit track;
    bit adapt;

    // SAMPLE PIPELINE
    longint stage_data[STAGES];
    bit     stage_valid[STAGES];

    // SECTIONS
    longint a[NOTCHES];
    longint b[NOTCHES];
    bit     active[NOTCHES];
    longint s1[NOTCHES];  // s[n-1]
    longint s2[NOTCHES];  // s[n-2]

    // ISI EQUALIZER
    longint w[FIR_TAPS];      // w[0] unused, the cursor is fixed
    longint taps[FIR_TAPS];   // taps[j] is U_j

    // GRADIENT DELAY LINE
    int     edge_count;
    longint row_g[GRAD_ROWS][NOTCHES];
    bit     row_g_valid[GRAD_ROWS][NOTCHES];
    longint row_gu[GRAD_ROWS];
    bit     row_gu_valid[GRAD_ROWS];

    // UPDATE PIPELINE
    // Entry 0 was formed at the last edge, entry 2 three edges ago.
    bit     update_notch[3][NOTCHES];
    longint update_notch_product[3][NOTCHES];
    bit     update_fir[3];
    longint update_fir_product[3][FIR_TAPS];

    // RESET AND SEED PORTS
    // Port values given to drive_ports() hold for the next step only.
    bit                     port_reset;
    bit                     port_seed_load;
    logic [A_W*NOTCHES-1:0] port_seed_a;
    logic [NOTCHES-1:0]     port_seed_valid;
    bit                     reset_q;
    bit                     seed_load_q;
    logic [A_W*NOTCHES-1:0] seed_a_q;
    logic [NOTCHES-1:0]     seed_valid_q;

    function new();
      k_sel  = 2;
      mu     = 8;
      fir_mu = 6;
      delay  = 0;
      track  = 1;
      adapt  = 1;
      reset_q = 0;
      reset();
    endfunction

    function void reset();
      foreach (stage_data[i]) begin
        stage_data[i]  = 0;
        stage_valid[i] = 0;
      end

      foreach (a[i]) begin
        a[i]      = 0;
        b[i]      = 0;
        active[i] = 0;
        s1[i]     = 0;
        s2[i]     = 0;
      end

      foreach (w[j]) begin
        w[j]    = 0;
        taps[j] = 0;
      end

      edge_count = 0;
      for (int r = 0; r < GRAD_ROWS; r++) begin
        for (int i = 0; i < NOTCHES; i++) begin
          row_g[r][i]       = 0;
          row_g_valid[r][i] = 0;
        end
        row_gu[r]       = 0;
        row_gu_valid[r] = 0;
      end

      seed_load_q     = 0;
      seed_a_q        = '0;
      seed_valid_q    = '0;
      port_reset      = 0;
      port_seed_load  = 0;
      port_seed_a     = '0;
      port_seed_valid = '0;

      for (int p = 0; p < 3; p++) begin
        update_fir[p] = 0;
        for (int i = 0; i < NOTCHES; i++) begin
          update_notch[p][i]         = 0;
          update_notch_product[p][i] = 0;
        end
        for (int j = 0; j < FIR_TAPS; j++) update_fir_product[p][j] = 0;
      end
    endfunction

    function void set_config(int k_sel_value, int mu_value, int fir_mu_value, int delay_value,
                             bit track_value, bit adapt_value);
      k_sel  = k_sel_value;
      mu     = mu_value;
      fir_mu = fir_mu_value;
      delay  = delay_value;
      track  = track_value;
      adapt  = adapt_value;
    endfunction

    // Takes effect at the edge that ended the last stepped cycle, after that
    // edge's tracking update, so the seed wins over it.
    function void load_seeds(logic [A_W*NOTCHES-1:0] seed_a, logic [NOTCHES-1:0] seed_valid);
      for (int i = 0; i < NOTCHES; i++) begin
        if (seed_valid[i]) begin
          a[i]      = longint'($signed(seed_a[A_W*i +: A_W]));
          active[i] = 1;
        end else begin
          a[i]      = 0;
          active[i] = 0;
          s1[i]     = 0;
          s2[i]     = 0;
        end
      end
    endfunction

    // Port-level rst_n and seed_load, registered at the tile boundary like the
    // other ports. A low rst_n acts one edge after it is sampled, and a
    // seed_load in cycle c shows on coef_a in cycle c + 2.
    function void drive_ports(logic rst_n, logic seed_load, logic [A_W*NOTCHES-1:0] seed_a,
                              logic [NOTCHES-1:0] seed_valid);
      port_reset      = !rst_n;
      port_seed_load  = seed_load;
      port_seed_a     = seed_a;
      port_seed_valid = seed_valid;
    endfunction

    function void peek(output logic [Y_W-1:0] out_data, output logic out_valid,
                       output logic [A_W*NOTCHES-1:0] coef_a,
                       output logic [NOTCHES-1:0] coef_active);
      out_data  = Y_W'(stage_data[OUT]);
      out_valid = stage_valid[OUT];
      for (int i = 0; i < NOTCHES; i++) begin
        coef_a[A_W*i +: A_W] = A_W'(a[i]);
        coef_active[i]       = active[i];
      end
    endfunction

    function void step(input logic [X_W-1:0] in_data, input logic in_valid,
                       input logic [E_W-1:0] err_data, input logic err_valid,
                       output logic [Y_W-1:0] out_data, output logic out_valid,
                       output logic [A_W*NOTCHES-1:0] coef_a,
                       output logic [NOTCHES-1:0] coef_active);
      longint next_data[STAGES];
      bit     next_valid[STAGES];
      longint next_b[NOTCHES];
      int     k;
      int     row;
      longint error;
      longint z;
      longint u;

      peek(out_data, out_valid, coef_a, coef_active);

      // Registered reset overrides every other update
      if (reset_q) begin
        reset_q = port_reset;
        reset();
        return;
      end

      k = k_sel + 2;

      // Gradient row of this edge
      row = edge_count % GRAD_ROWS;
      for (int i = 0; i < NOTCHES; i++) begin
        row_g[row][i]       = sat(s1[i] >>> 8, G_W);
        row_g_valid[row][i] = stage_valid[3 * i + 1];
      end
      row_gu_valid[row] = stage_valid[LAST_Y - 1];
      row_gu[row]       = stage_valid[LAST_Y - 1] ? sat(stage_data[LAST_Y - 1] >>> 6, G_W) : 0;

      // Input register
      next_data[0]  = longint'($signed(in_data)) * 4;
      next_valid[0] = in_valid;

      // Notch sections
      for (int i = 0; i < NOTCHES; i++) begin
        longint x;
        longint r2;
        longint t;
        longint s;
        longint y;

        next_data[3 * i + 1]  = stage_data[3 * i];
        next_valid[3 * i + 1] = stage_valid[3 * i];

        x = stage_data[3 * i + 1];
        y = x;
        if (active[i] && stage_valid[3 * i + 1]) begin
          r2    = s2[i] - (s2[i] >>> (k - 1)) + (s2[i] >>> (2 * k));
          t     = x - r2;
          s     = sat(t - ((b[i] * s1[i]) >>> 12), S_W);
          y     = sat(s + ((a[i] * s1[i]) >>> 16) + s2[i], SEC_W);
          s2[i] = s1[i];
          s1[i] = s;
        end
        next_data[3 * i + 2]  = y;
        next_valid[3 * i + 2] = stage_valid[3 * i + 1];

        next_data[3 * i + 3]  = stage_data[3 * i + 2];
        next_valid[3 * i + 3] = stage_valid[3 * i + 2];
      end

      // FIR products, sum and rounding
      u = stage_data[LAST_Y];
      z = u * (longint'(1) << 14);
      for (int j = 1; j < FIR_TAPS; j++) z += w[j] * taps[j];
      next_data[LAST_Y + 1]  = sat((z + (longint'(1) << 13)) >>> 14, Y_W);
      next_valid[LAST_Y + 1] = stage_valid[LAST_Y];
      if (stage_valid[LAST_Y]) begin
        for (int j = FIR_TAPS - 1; j > 1; j--) taps[j] = taps[j - 1];
        taps[1] = u;
      end

      next_data[LAST_Y + 2]  = stage_data[LAST_Y + 1];
      next_valid[LAST_Y + 2] = stage_valid[LAST_Y + 1];
      next_data[LAST_Y + 3]  = stage_data[LAST_Y + 2];
      next_valid[LAST_Y + 3] = stage_valid[LAST_Y + 2];

      // Output register
      next_data[OUT]  = stage_valid[OUT - 1] ? stage_data[OUT - 1] : 0;
      next_valid[OUT] = stage_valid[OUT - 1];

      // Loop coefficient from the a held in this cycle
      for (int i = 0; i < NOTCHES; i++) next_b[i] = loop_coef(a[i], k);

      // Accumulate the update formed three edges ago
      for (int i = 0; i < NOTCHES; i++) begin
        if (update_notch[2][i] && active[i] && track)
          a[i] = clamp_a(a[i] - round_shift(update_notch_product[2][i], mu + edge_shift(a[i])));
      end
      if (update_fir[2] && adapt) begin
        for (int j = 1; j < FIR_TAPS; j++)
          w[j] = sat(w[j] - round_shift(update_fir_product[2][j], fir_mu + 4), W_W);
      end

      // Error register and products with the delayed gradients
      for (int p = 2; p > 0; p--) begin
        update_notch[p]         = update_notch[p - 1];
        update_notch_product[p] = update_notch_product[p - 1];
        update_fir[p]           = update_fir[p - 1];
        update_fir_product[p]   = update_fir_product[p - 1];
      end
      error = longint'($signed(err_data));
      for (int i = 0; i < NOTCHES; i++) begin
        int depth;
        depth = 8 + 3 * (NOTCHES - 1 - i) + delay;
        row   = (edge_count - depth + 4 * GRAD_ROWS) % GRAD_ROWS;
        update_notch[0][i]         = err_valid && row_g_valid[row][i];
        update_notch_product[0][i] = error * row_g[row][i];
      end
      row = (edge_count - (7 + delay) + 4 * GRAD_ROWS) % GRAD_ROWS;
      update_fir[0] = err_valid && row_gu_valid[row];
      update_fir_product[0][0] = 0;
      for (int j = 1; j < FIR_TAPS; j++) begin
        row = (edge_count - (7 + delay + j) + 4 * GRAD_ROWS) % GRAD_ROWS;
        update_fir_product[0][j] = error * row_gu[row];
      end

      // Registers take their new values
      stage_data  = next_data;
      stage_valid = next_valid;
      b           = next_b;
      edge_count++;

      // Seed load wins over this edge's tracking update
      if (seed_load_q) load_seeds(seed_a_q, seed_valid_q);
      capture_ports();
    endfunction

    function void capture_ports();
      reset_q         = port_reset;
      seed_load_q     = port_seed_load;
      seed_a_q        = port_seed_a;
      seed_valid_q    = port_seed_valid;
      port_reset      = 0;
      port_seed_load  = 0;
    endfunction

  endclass

  // PAIR SLICE

  class pair_model;

    tile_model tile;
    bit        use_tile;

    longint in_data_q;
    bit     in_valid_q;
    longint err_data_q;
    bit     err_valid_q;
    longint out_data_q;
    bit     out_valid_q;

    longint bypass_data[TILE_LATENCY];
    bit     bypass_valid[TILE_LATENCY];

    function new();
      tile = new();
      use_tile = 0;
      reset();
    endfunction

    // Clears the pair's own registers and the bypass line, and resets the tile.
    function void reset();
      in_data_q   = 0;
      in_valid_q  = 0;
      err_data_q  = 0;
      err_valid_q = 0;
      out_data_q  = 0;
      out_valid_q = 0;
      foreach (bypass_data[i]) begin
        bypass_data[i]  = 0;
        bypass_valid[i] = 0;
      end
      tile.reset();
    endfunction

    // Takes effect at the edge that ended the last stepped cycle.
    function void select_tile(bit on);
      use_tile = on;
    endfunction

    function void peek(output logic [Y_W-1:0] out_data, output logic out_valid);
      out_data  = Y_W'(out_data_q);
      out_valid = out_valid_q;
    endfunction

    function void step(input logic [X_W-1:0] in_data, input logic in_valid,
                       input logic [E_W-1:0] err_data, input logic err_valid,
                       output logic [Y_W-1:0] out_data, output logic out_valid);
      logic [Y_W-1:0]         tile_data;
      logic                   tile_valid;
      logic [A_W*NOTCHES-1:0] coef_a;
      logic [NOTCHES-1:0]     coef_active;
      longint                 selected_data;
      bit                     selected_valid;

      peek(out_data, out_valid);

      tile.step(X_W'(in_data_q), in_valid_q, E_W'(err_data_q), err_valid_q,
                tile_data, tile_valid, coef_a, coef_active);

      // Output select
      if (use_tile) begin
        selected_data  = longint'($signed(tile_data));
        selected_valid = tile_valid;
      end else begin
        selected_data  = bypass_data[TILE_LATENCY - 1];
        selected_valid = bypass_valid[TILE_LATENCY - 1];
      end

      // Bypass line
      for (int i = TILE_LATENCY - 1; i > 0; i--) begin
        bypass_data[i]  = bypass_data[i - 1];
        bypass_valid[i] = bypass_valid[i - 1];
      end
      bypass_data[0]  = in_valid_q ? in_data_q * 4 : 0;
      bypass_valid[0] = in_valid_q;

      // Port registers
      out_data_q  = selected_valid ? selected_data : 0;
      out_valid_q = selected_valid;
      in_data_q   = longint'($signed(in_data));
      in_valid_q  = in_valid;
      err_data_q  = longint'($signed(err_data));
      err_valid_q = err_valid;
    endfunction

  endclass

endpackage
