// One second-order constrained notch section of the cascade.
module notch_filter
  import nbic_pkg::*;
#(
  localparam int DIGITS = (B_W + 1) / 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [K_W-1:0]          cfg_k,
  input  logic                    active,
  input  logic signed [A_W-1:0]   coef_a,
  input  logic [DIGITS-1:0]       loop_neg,     // radix-4 digits of -b
  input  logic [DIGITS-1:0]       loop_one,
  input  logic [DIGITS-1:0]       loop_two,
  input  logic signed [SEC_W-1:0] x_data,
  input  logic                    x_valid,
  output logic signed [SEC_W-1:0] y_data,
  output logic                    y_valid,
  output logic signed [SEC_W-1:0] y_next,       // input of the y register
  output logic                    y_next_valid,
  output logic signed [G_W-1:0]   grad_data,
  output logic                    grad_valid
);

  localparam int LOOP_W  = T_W + 14;
  localparam int FWD_W   = S_W + 2;
  localparam int PROD_W  = A_W + S_W + 1;
  localparam int SUM_W   = LOOP_W - 12;

  localparam logic signed [LOOP_W-1:0] LOOP_FLOOR = (LOOP_W)'((1 << 12) - 1);

  localparam logic signed [SUM_W-1:0] S_MAX = (SUM_W)'((1 << (S_W - 1)) - 1);
  localparam logic signed [SUM_W-1:0] S_MIN = -(SUM_W)'(1 << (S_W - 1));
  localparam logic signed [FWD_W:0]   Y_MAX = (FWD_W + 1)'((1 << (SEC_W - 1)) - 1);
  localparam logic signed [FWD_W:0]   Y_MIN = -(FWD_W + 1)'(1 << (SEC_W - 1));
  localparam logic signed [S_W-9:0]   G_MAX = (S_W - 8)'((1 << (G_W - 1)) - 1);
  localparam logic signed [S_W-9:0]   G_MIN = -(S_W - 8)'(1 << (G_W - 1));

  // RECURSION STATE
  logic signed [S_W-1:0] s1;  // s[n-1] while s[n] is formed
  logic signed [S_W-1:0] s2;  // s[n-2] while s[n] is formed

  // T STAGE
  logic signed [T_W-1:0]   term;
  logic signed [SEC_W-1:0] term_x;
  logic                    term_valid;
  logic signed [T_W-1:0]   older;
  logic signed [T_W-1:0]   r2;
  logic [2:0]              shift_k_minus_1;
  logic [3:0]              shift_2k;

  // When the s stage holds a valid sample, s1 is s[n-2] of the sample entering t. After a
  // bubble that value is the held copy in s2.
  assign older = term_valid ? T_W'(s1) : T_W'(s2);

  assign shift_k_minus_1 = 3'(cfg_k) + 3'd1;
  assign shift_2k        = {1'b0, cfg_k, 1'b0} + 4'd4;

  assign r2 = older - (older >>> shift_k_minus_1) + (older >>> shift_2k);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term       <= '0;
      term_x     <= '0;
      term_valid <= 1'b0;
    end else begin
      term       <= T_W'(x_data) - r2;
      term_x     <= x_data;
      term_valid <= x_valid;
    end
  end

  // LOOP
  // The digits are those of -b, so the rows add up to -b s1. Adding 2^12 - 1 before the
  // shift makes the floor of the sum equal t - floor(b s1 / 2^12), with t in the same tree.
  logic signed [LOOP_W-1:0] loop_sum;
  logic signed [LOOP_W-1:0] loop_carry;  // the +1 of each negated row
  logic signed [S_W+1:0]    loop_multiple;
  logic signed [S_W+1:0]    loop_row;
  logic signed [SUM_W-1:0]  loop_shifted;
  logic signed [S_W-1:0]    s_next;

  always_comb begin
    loop_carry = '0;
    loop_sum   = (LOOP_W'(term) <<< 12) + LOOP_FLOOR;
    for (int digit = 0; digit < DIGITS; digit++) begin
      if (loop_two[digit]) begin
        loop_multiple = (S_W + 2)'(s1) <<< 1;
      end else if (loop_one[digit]) begin
        loop_multiple = (S_W + 2)'(s1);
      end else begin
        loop_multiple = '0;
      end
      loop_row              = loop_neg[digit] ? ~loop_multiple : loop_multiple;
      loop_carry[2 * digit] = loop_neg[digit];
      loop_sum              = loop_sum + (LOOP_W'(loop_row) <<< (2 * digit));
    end
    loop_sum = loop_sum + loop_carry;
  end

  assign loop_shifted = SUM_W'(loop_sum >>> 12);

  always_comb begin
    if (loop_shifted > S_MAX) begin
      s_next = S_MAX[S_W-1:0];
    end else if (loop_shifted < S_MIN) begin
      s_next = S_MIN[S_W-1:0];
    end else begin
      s_next = loop_shifted[S_W-1:0];
    end
  end

  // An inactive section keeps its state at zero whatever the valid bits do.
  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      s1 <= '0;
      s2 <= '0;
    end else if (term_valid) begin
      s1 <= s_next;
      s2 <= s1;
    end
  end

  // FEED-FORWARD PART
  // a s[n-1] / 2^16 + s[n-2] is formed beside the loop, with the a of the s cycle.
  logic signed [PROD_W-1:0] forward_product;
  logic signed [FWD_W-1:0]  forward;
  logic                     forward_valid;

  assign forward_product = PROD_W'(coef_a) * PROD_W'(s1) + (PROD_W'(s2) <<< 16);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward       <= '0;
      forward_valid <= 1'b0;
    end else begin
      forward_valid <= term_valid;
      if (active) begin
        forward <= FWD_W'(forward_product >>> 16);
      end else begin
        forward <= FWD_W'(term_x);
      end
    end
  end

  // Y STAGE
  // s1 holds s[n] here, or zero in an inactive section, where forward carries x.
  logic signed [FWD_W:0] y_sum;

  assign y_sum = (FWD_W + 1)'(s1) + (FWD_W + 1)'(forward);

  always_comb begin
    if (y_sum > Y_MAX) begin
      y_next = Y_MAX[SEC_W-1:0];
    end else if (y_sum < Y_MIN) begin
      y_next = Y_MIN[SEC_W-1:0];
    end else begin
      y_next = y_sum[SEC_W-1:0];
    end
  end

  assign y_next_valid = forward_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      y_data  <= '0;
      y_valid <= 1'b0;
    end else begin
      y_data  <= y_next;
      y_valid <= forward_valid;
    end
  end

  // GRADIENT
  logic signed [S_W-9:0] s1_coarse;

  assign s1_coarse = s1[S_W-1:8];

  always_comb begin
    if (s1_coarse > G_MAX) begin
      grad_data = G_MAX[G_W-1:0];
    end else if (s1_coarse < G_MIN) begin
      grad_data = G_MIN[G_W-1:0];
    end else begin
      grad_data = s1_coarse[G_W-1:0];
    end
  end

  assign grad_valid = term_valid;

endmodule
