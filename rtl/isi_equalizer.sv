// Adaptive FIR with a fixed unit cursor that removes the post-cursor ISI of the notches.
module isi_equalizer
  import nbic_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [MU_W-1:0]              cfg_fir_mu,
  input  logic                         cfg_adapt,
  input  logic signed [SEC_W-1:0]      u_data,
  input  logic                         u_valid,
  input  logic signed [E_W-1:0]        err_data,    // aligned with the gradient read
  input  logic                         err_valid,
  input  logic [FIR_TAPS-1:1][G_W-1:0] grad_data,   // gu[n-j] at index j
  input  logic                         grad_valid,  // sample n was valid
  output logic signed [Y_W-1:0]        out_data,
  output logic                         out_valid
);

  localparam int PROD_W  = SEC_W + W_W;
  localparam int SUM_W   = PROD_W + 3;
  localparam int ROUND_W = SUM_W - 14;
  localparam int LMS_W   = E_W + G_W;
  localparam int STEP_W  = LMS_W + 2;
  localparam int DIFF_W  = W_W + 1;

  localparam logic signed [ROUND_W-1:0] OUT_MAX = ROUND_W'((1 << (Y_W - 1)) - 1);
  localparam logic signed [ROUND_W-1:0] OUT_MIN = -ROUND_W'(1 << (Y_W - 1));
  localparam logic signed [DIFF_W-1:0]  W_MAX   = DIFF_W'((1 << (W_W - 1)) - 1);
  localparam logic signed [DIFF_W-1:0]  W_MIN   = -DIFF_W'(1 << (W_W - 1));

  // TAP LINE AND WEIGHTS
  logic signed [SEC_W-1:0] taps [1:FIR_TAPS-1];     // u of the j-th previous valid sample
  logic signed [W_W-1:0]   weights [1:FIR_TAPS-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int tap = 1; tap < FIR_TAPS; tap++) begin
        taps[tap] <= '0;
      end
    end else if (u_valid) begin
      taps[1] <= u_data;
      for (int tap = 2; tap < FIR_TAPS; tap++) begin
        taps[tap] <= taps[tap - 1];
      end
    end
  end

  // PRODUCTS
  logic signed [PROD_W-1:0] products [1:FIR_TAPS-1];
  logic signed [SEC_W-1:0]  cursor;
  logic                     product_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int tap = 1; tap < FIR_TAPS; tap++) begin
        products[tap] <= '0;
      end
      cursor        <= '0;
      product_valid <= 1'b0;
    end else begin
      for (int tap = 1; tap < FIR_TAPS; tap++) begin
        products[tap] <= PROD_W'(weights[tap]) * PROD_W'(taps[tap]);
      end
      cursor        <= u_data;
      product_valid <= u_valid;
    end
  end

  // SUM
  logic signed [SUM_W-1:0] sum_next;
  logic signed [SUM_W-1:0] sum;
  logic                    sum_valid;

  always_comb begin
    sum_next = SUM_W'(cursor) <<< 14;
    for (int tap = 1; tap < FIR_TAPS; tap++) begin
      sum_next = sum_next + SUM_W'(products[tap]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum       <= '0;
      sum_valid <= 1'b0;
    end else begin
      sum       <= sum_next;
      sum_valid <= product_valid;
    end
  end

  // ROUNDING TO THE OUTPUT WORD
  logic signed [ROUND_W-1:0] rounded;

  assign rounded = ROUND_W'((sum + SUM_W'(1 << 13)) >>> 14);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data  <= '0;
      out_valid <= 1'b0;
    end else begin
      out_valid <= sum_valid;
      if (rounded > OUT_MAX) begin
        out_data <= OUT_MAX[Y_W-1:0];
      end else if (rounded < OUT_MIN) begin
        out_data <= OUT_MIN[Y_W-1:0];
      end else begin
        out_data <= rounded[Y_W-1:0];
      end
    end
  end

  // ERROR TIMES REGRESSOR
  logic signed [LMS_W-1:0] lms_products [1:FIR_TAPS-1];
  logic                    lms_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int tap = 1; tap < FIR_TAPS; tap++) begin
        lms_products[tap] <= '0;
      end
      lms_valid <= 1'b0;
    end else begin
      for (int tap = 1; tap < FIR_TAPS; tap++) begin
        lms_products[tap] <= LMS_W'(err_data) * LMS_W'(signed'(grad_data[tap]));
      end
      lms_valid <= err_valid && grad_valid;
    end
  end

  // WEIGHT UPDATE
  logic [MU_W:0]            lms_shift;
  logic signed [STEP_W-1:0] lms_half;
  logic signed [STEP_W-1:0] lms_steps [1:FIR_TAPS-1];
  logic signed [DIFF_W-1:0] weight_next [1:FIR_TAPS-1];

  assign lms_shift = (MU_W + 1)'(cfg_fir_mu) + (MU_W + 1)'(4);
  assign lms_half  = STEP_W'(1) <<< (lms_shift - (MU_W + 1)'(1));

  always_comb begin
    for (int tap = 1; tap < FIR_TAPS; tap++) begin
      lms_steps[tap]   = (STEP_W'(lms_products[tap]) + lms_half) >>> lms_shift;
      weight_next[tap] = DIFF_W'(weights[tap]) - DIFF_W'(lms_steps[tap]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int tap = 1; tap < FIR_TAPS; tap++) begin
        weights[tap] <= '0;
      end
    end else if (lms_valid && cfg_adapt) begin
      for (int tap = 1; tap < FIR_TAPS; tap++) begin
        if (weight_next[tap] > W_MAX) begin
          weights[tap] <= W_MAX[W_W-1:0];
        end else if (weight_next[tap] < W_MIN) begin
          weights[tap] <= W_MIN[W_W-1:0];
        end else begin
          weights[tap] <= weight_next[tap][W_W-1:0];
        end
      end
    end
  end

endmodule
