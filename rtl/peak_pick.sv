// Sequential peak pick and seed computation over the accumulated bin power.
module peak_pick
  import nbic_pkg::*;
#(
  parameter int  ACC_W = 28,
  localparam int BINS  = 17
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  input  logic                   abort,
  input  logic [3:0]             threshold,
  output logic [4:0]             read_bin,
  input  logic [ACC_W-1:0]       read_power,
  output logic                   done,
  output logic [NOTCHES*A_W-1:0] seed_a,
  output logic [NOTCHES-1:0]     seed_valid
);

  localparam int SUM_W   = ACC_W + 5;
  localparam int LIMIT_W = SUM_W + 1;
  localparam int LAST    = BINS + 1;  // sweep step that grades bin 16
  localparam int NOTCH_W = NOTCHES > 1 ? $clog2(NOTCHES) : 1;

  // SEED TABLE
  // a = round(-2 cos(2 pi q / 128) 2^16) for the quarter bins q = 0 to 63,
  // from the first 33 values and the table's odd symmetry about q = 32.
  typedef logic signed [A_W-1:0] seed_table_t [64];

  function automatic int quarter_seed(int q);
    case (q)
      0:       return -131072;
      1:       return -130914;
      2:       return -130441;
      3:       return -129653;
      4:       return -128553;
      5:       return -127144;
      6:       return -125428;
      7:       return -123410;
      8:       return -121095;
      9:       return -118488;
      10:      return -115595;
      11:      return -112424;
      12:      return -108982;
      13:      return -105278;
      14:      return -101320;
      15:      return -97118;
      16:      return -92682;
      17:      return -88023;
      18:      return -83151;
      19:      return -78079;
      20:      return -72820;
      21:      return -67384;
      22:      return -61787;
      23:      return -56041;
      24:      return -50159;
      25:      return -44157;
      26:      return -38048;
      27:      return -31848;
      28:      return -25571;
      29:      return -19232;
      30:      return -12847;
      31:      return -6431;
      default: return 0;
    endcase
  endfunction

  function automatic seed_table_t build_seed_table();
    seed_table_t values;
    for (int q = 0; q < 64; q++) begin
      if (q <= 32) begin
        values[q] = A_W'(quarter_seed(q));
      end else begin
        values[q] = A_W'(-quarter_seed(64 - q));
      end
    end
    return values;
  endfunction

  localparam seed_table_t SEED_TABLE = build_seed_table();

  // SEQUENCE
  // One sweep over the bins per notch, then a cycle each to place the best
  // candidate between quarter bins, to grade it and to store its seed.
  typedef enum logic [2:0] {
    IDLE,
    SWEEP,
    OFFSET,
    GRADE,
    STORE
  } phase_t;

  phase_t             phase;
  logic [4:0]         step;
  logic [NOTCH_W-1:0] notch;

  assign read_bin = step;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      phase <= IDLE;
      step  <= '0;
      notch <= '0;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= SWEEP;
            step  <= '0;
            notch <= '0;
          end
        end
        SWEEP: begin
          if (step == 5'(LAST)) begin
            phase <= OFFSET;
          end else begin
            step <= step + 5'd1;
          end
        end
        OFFSET: begin
          phase <= GRADE;
        end
        GRADE: begin
          phase <= STORE;
        end
        default: begin
          step <= '0;
          if (notch == NOTCH_W'(NOTCHES - 1)) begin
            phase <= IDLE;
            done  <= 1'b1;
          end else begin
            phase <= SWEEP;
            notch <= notch + 1'b1;
          end
        end
      endcase
    end
  end

  // WINDOW
  // The sweep reads one bin per cycle and grades bin step - 2 from three
  // registered powers, with the mirrored neighbour at bins 0 and 16.
  logic [ACC_W-1:0] lower;
  logic [ACC_W-1:0] middle;
  logic [ACC_W-1:0] upper;
  logic [4:0]       bin;
  logic [ACC_W-1:0] below;
  logic [ACC_W-1:0] above;
  logic             grading;

  assign bin     = step - 5'd2;
  assign grading = phase == SWEEP && step >= 5'd2;
  assign below   = bin == 5'd0 ? upper : lower;
  assign above   = bin == 5'd16 ? lower : upper;

  // CANDIDATE
  // Two neighbouring bins are never both local maxima, so leaving out the
  // taken bins also leaves out their neighbours.
  logic             candidate;
  logic             toward_up;
  logic [ACC_W-1:0] side;

  assign candidate = middle > below && middle >= above;
  assign toward_up = above > below;
  assign side      = toward_up ? above : below;

  // BEST CANDIDATE AND TOTAL
  logic [BINS-1:0]  taken;
  logic             found;
  logic [4:0]       best_bin;
  logic [ACC_W-1:0] best_power;
  logic [ACC_W-1:0] best_side;
  logic             best_up;
  logic [1:0]       best_offset;
  logic             better;
  logic [SUM_W-1:0] total;

  assign better = grading && candidate && (taken & (BINS'(1) << bin)) == '0 && (!found || middle > best_power);

  // OFFSET
  // The average bin power S / 32 is taken off the peak and its larger neighbour
  // before the quarter-bin comparisons, because the data's own power in the
  // neighbour would otherwise pull a weak tone's seed toward it. Both sides are
  // scaled by 32 so that the comparisons stay exact.
  localparam int SCALED_W = SUM_W + 6;

  logic [SCALED_W-1:0] side_half;
  logic [SCALED_W-1:0] side_quarter;
  logic [SCALED_W-1:0] peak_term;       // 32 P(k)
  logic [SCALED_W-1:0] peak_half;
  logic [SCALED_W-1:0] peak_quarter;
  logic [1:0]          offset;

  assign side_half    = SCALED_W'(best_side) << 7;
  assign side_quarter = SCALED_W'(best_side) << 10;
  assign peak_term    = SCALED_W'(best_power) << 5;
  assign peak_half    = peak_term + (SCALED_W'(total) << 1) + SCALED_W'(total);
  assign peak_quarter = peak_term + (SCALED_W'(total) << 5) - SCALED_W'(total);

  always_comb begin
    if (side_half >= peak_half) begin
      offset = 2'd2;
    end else if (side_quarter >= peak_quarter) begin
      offset = 2'd1;
    end else begin
      offset = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lower       <= '0;
      middle      <= '0;
      upper       <= '0;
      total       <= '0;
      found       <= 1'b0;
      best_bin    <= '0;
      best_power  <= '0;
      best_side   <= '0;
      best_up     <= 1'b0;
      best_offset <= '0;
      taken       <= '0;
    end else if (phase == IDLE) begin
      total <= '0;
      found <= 1'b0;
      taken <= '0;
    end else if (phase == SWEEP) begin
      lower  <= middle;
      middle <= upper;
      upper  <= read_power;
      if (grading && notch == '0) begin
        if (bin == 5'd0 || bin == 5'd16) begin
          total <= total + SUM_W'(middle);
        end else begin
          total <= total + (SUM_W'(middle) << 1);
        end
      end
      if (better) begin
        found      <= 1'b1;
        best_bin   <= bin;
        best_power <= middle;
        best_side  <= side;
        best_up    <= toward_up;
      end
    end else if (phase == OFFSET) begin
      best_offset <= offset;
    end else if (phase == STORE) begin
      found <= 1'b0;
      if (found) begin
        taken[best_bin] <= 1'b1;
      end
    end
  end

  // GRADE
  // The threshold level is registered here and compared in the store cycle,
  // because the shift and the compare do not fit one cycle together. A level
  // of 2^34 or more fails every peak, so it is held at 2^34 - 1.
  logic signed [7:0]   quarter_raw;
  logic [5:0]          quarter;
  logic [SUM_W+15:0]   total_scaled;
  logic [LIMIT_W-1:0]  limit;
  logic [5:0]          grade_quarter;

  assign quarter_raw  = best_up ? 8'(best_bin) * 8'sd4 + 8'(best_offset) : 8'(best_bin) * 8'sd4 - 8'(best_offset);
  assign total_scaled = (SUM_W + 16)'(total) << threshold;

  always_comb begin
    if (quarter_raw < 8'sd1) begin
      quarter = 6'd1;
    end else if (quarter_raw > 8'sd63) begin
      quarter = 6'd63;
    end else begin
      quarter = quarter_raw[5:0];
    end
  end

  // STORE
  logic [LIMIT_W-1:0] peak_scaled;
  logic               pass;

  assign peak_scaled = LIMIT_W'(best_power) << 5;
  assign pass        = found && peak_scaled >= limit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grade_quarter <= '0;
      limit         <= '0;
      seed_a        <= '0;
      seed_valid    <= '0;
    end else if (phase == GRADE) begin
      grade_quarter <= quarter;
      if (total_scaled[SUM_W+15:LIMIT_W] != '0) begin
        limit <= '1;
      end else begin
        limit <= total_scaled[LIMIT_W-1:0];
      end
    end else if (phase == STORE) begin
      // Written as a loop over constant slices, since one front end lost the
      // upper slices of a part-select with a variable base here.
      for (int i = 0; i < NOTCHES; i++) begin
        if (notch == NOTCH_W'(i)) begin
          seed_valid[i] <= pass;
          seed_a[i*A_W +: A_W] <= pass ? SEED_TABLE[grade_quarter] : '0;
        end
      end
    end
  end

endmodule
