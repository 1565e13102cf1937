// Frequency tracking and coefficient registers of one notch section.
module notch_tracker
  import nbic_pkg::*;
#(
  localparam int DIGITS = (B_W + 1) / 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [K_W-1:0]        cfg_k,
  input  logic [MU_W-1:0]       cfg_mu,
  input  logic                  cfg_track,
  input  logic                  seed_load,
  input  logic signed [A_W-1:0] seed_a,
  input  logic                  seed_valid,
  input  logic signed [E_W-1:0] err_data,    // aligned with the gradient read
  input  logic                  err_valid,
  input  logic signed [G_W-1:0] grad_data,
  input  logic                  grad_valid,
  output logic signed [A_W-1:0] coef_a,
  output logic                  active,
  output logic [DIGITS-1:0]     loop_neg,    // radix-4 digits of -b
  output logic [DIGITS-1:0]     loop_one,
  output logic [DIGITS-1:0]     loop_two
);

  localparam int PROD_W = E_W + G_W;
  localparam int STEP_W = PROD_W + 1;
  localparam int DIFF_W = A_W + 2;

  localparam logic signed [DIFF_W-1:0] A_HIGH = DIFF_W'(A_MAX);
  localparam logic signed [DIFF_W-1:0] A_LOW  = -DIFF_W'(A_MAX);

  // ERROR TIMES GRADIENT
  logic signed [PROD_W-1:0] step_product;
  logic                     step_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_product <= '0;
      step_valid   <= 1'b0;
    end else begin
      step_product <= PROD_W'(err_data) * PROD_W'(grad_data);
      step_valid   <= err_valid && grad_valid;
    end
  end

  // EDGE STEP SHIFT
  // The loop gain rises as 1/sin^2 toward the band edges, so the step shrinks there to
  // keep the delayed update stable.
  logic [A_W-1:0]  magnitude;
  logic [1:0]      edge_shift;
  logic [MU_W:0]   shift;

  assign magnitude = coef_a[A_W-1] ? A_W'(-coef_a) : A_W'(coef_a);

  always_comb begin
    if (magnitude >= A_W'(130048)) begin
      edge_shift = 2'd3;
    end else if (magnitude >= A_W'(126976)) begin
      edge_shift = 2'd2;
    end else if (magnitude >= A_W'(114688)) begin
      edge_shift = 2'd1;
    end else begin
      edge_shift = 2'd0;
    end
  end

  assign shift = (MU_W + 1)'(cfg_mu) + (MU_W + 1)'(edge_shift);

  // STEP SCALE AND ACCUMULATE
  logic signed [STEP_W-1:0] step_half;
  logic signed [STEP_W-1:0] step;
  logic signed [DIFF_W-1:0] difference;
  logic signed [A_W-1:0]    a_next;

  always_comb begin
    if (shift == '0) begin
      step_half = '0;
    end else begin
      step_half = STEP_W'(1) <<< (shift - (MU_W + 1)'(1));
    end
  end

  assign step       = (STEP_W'(step_product) + step_half) >>> shift;
  assign difference = DIFF_W'(coef_a) - DIFF_W'(step);

  always_comb begin
    if (difference > A_HIGH) begin
      a_next = A_HIGH[A_W-1:0];
    end else if (difference < A_LOW) begin
      a_next = A_LOW[A_W-1:0];
    end else begin
      a_next = difference[A_W-1:0];
    end
  end

  // A seed load in the same cycle as an update wins. An invalid seed leaves the section
  // inactive with a = 0, as after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_a <= '0;
      active <= 1'b0;
    end else if (seed_load) begin
      coef_a <= seed_valid ? seed_a : '0;
      active <= seed_valid;
    end else if (step_valid && cfg_track && active) begin
      coef_a <= a_next;
    end
  end

  // LOOP COEFFICIENT AND RECODE
  // b is Booth-recoded here so that the loop only selects rows. The digits are stored
  // negated because the loop subtracts b s[n-1].
  logic [2:0]            k_shift;
  logic signed [A_W:0]   rho_a;
  logic signed [B_W-1:0] b;
  logic [B_W:0]          b_window;

  assign k_shift  = 3'(cfg_k) + 3'd2;
  assign rho_a    = (A_W + 1)'(coef_a) - (A_W + 1)'(coef_a >>> k_shift);
  assign b        = B_W'(rho_a >>> 4);
  assign b_window = {b, 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_neg <= '0;
      loop_one <= '0;
      loop_two <= '0;
    end else begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        loop_neg[digit] <= !b_window[2 * digit + 2];
        loop_one[digit] <= b_window[2 * digit + 1] ^ b_window[2 * digit];
        loop_two[digit] <= (b_window[2 * digit + 2] && !b_window[2 * digit + 1] && !b_window[2 * digit])
                        || (!b_window[2 * digit + 2] && b_window[2 * digit + 1] && b_window[2 * digit]);
      end
    end
  end

endmodule
