// Twiddle rotation by W8 after the fourth butterfly of the scanner's FFT.
module fft_rotate_w8 #(
  parameter int IN_W  = 16,
  parameter int OUT_W = 15
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    in_valid,
  input  logic [5:0]              in_position,
  input  logic signed [IN_W-1:0]  in_re,
  input  logic signed [IN_W-1:0]  in_im,
  output logic                    out_valid,
  output logic [5:0]              out_position,
  output logic signed [OUT_W-1:0] out_re,
  output logic signed [OUT_W-1:0] out_im
);

  localparam int OP_W   = IN_W + 1;
  localparam int PROD_W = OP_W + 11;

  localparam logic signed [PROD_W-1:0] HALF = PROD_W'(1024);

  // OPERANDS
  // The twiddles here are W^0, W^4, W^8 and W^12 of the W32 table, with
  // (c, s) of (1024, 0), (724, 724), (0, 1024) and (-724, 724). Written with
  // these constants the rotation gives the same words as the general one.
  logic [1:0]             code;
  logic signed [OP_W-1:0] sum;
  logic signed [OP_W-1:0] diff;
  logic signed [OP_W-1:0] next_re;
  logic signed [OP_W-1:0] next_im;

  assign code = in_position[0] ? {in_position[1], in_position[2]} : 2'd0;
  assign sum  = OP_W'(in_re) + OP_W'(in_im);
  assign diff = OP_W'(in_im) - OP_W'(in_re);

  always_comb begin
    case (code)
      2'd1: begin
        next_re = sum;
        next_im = diff;
      end
      2'd2: begin
        next_re = OP_W'(in_im);
        next_im = -OP_W'(in_re);
      end
      2'd3: begin
        next_re = diff;
        next_im = -sum;
      end
      default: begin
        next_re = OP_W'(in_re);
        next_im = OP_W'(in_im);
      end
    endcase
  end

  // OPERAND REGISTER
  // The choice between 724 and 1024 is made ahead of the register. The
  // leading row is the operand, or twice the operand for 1024 = 2 x 512, and
  // the other four rows of 724 are zero for 1024.
  logic                   operand_valid;
  logic [5:0]             operand_position;
  logic signed [OP_W:0]   lead_re;
  logic signed [OP_W:0]   lead_im;
  logic signed [OP_W-1:0] rest_re;
  logic signed [OP_W-1:0] rest_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid    <= 1'b0;
      operand_position <= '0;
      lead_re          <= '0;
      lead_im          <= '0;
      rest_re          <= '0;
      rest_im          <= '0;
    end else begin
      operand_valid <= in_valid;
      if (in_valid) begin
        operand_position <= in_position;
        if (code[0]) begin
          lead_re <= (OP_W + 1)'(next_re);
          lead_im <= (OP_W + 1)'(next_im);
          rest_re <= next_re;
          rest_im <= next_im;
        end else begin
          lead_re <= (OP_W + 1)'(next_re) <<< 1;
          lead_im <= (OP_W + 1)'(next_im) <<< 1;
          rest_re <= '0;
          rest_im <= '0;
        end
      end
    end
  end

  // SCALE AND ROUND
  // 724 is 512 + 128 + 64 + 16 + 4.
  function automatic logic signed [PROD_W-1:0] scaled(logic signed [OP_W:0] lead, logic signed [OP_W-1:0] rest);
    logic signed [PROD_W-1:0] wide;
    wide = PROD_W'(rest);
    return (PROD_W'(lead) <<< 9) + (wide <<< 7) + (wide <<< 6) + (wide <<< 4) + (wide <<< 2) + HALF;
  endfunction

  logic signed [PROD_W-1:0] product_re;
  logic signed [PROD_W-1:0] product_im;

  assign product_re = scaled(lead_re, rest_re);
  assign product_im = scaled(lead_im, rest_im);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid    <= 1'b0;
      out_position <= '0;
      out_re       <= '0;
      out_im       <= '0;
    end else begin
      out_valid <= operand_valid;
      if (operand_valid) begin
        out_position <= operand_position;
        out_re       <= OUT_W'(product_re >>> 11);
        out_im       <= OUT_W'(product_im >>> 11);
      end
    end
  end

endmodule
