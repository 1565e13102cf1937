// Single-path delay feedback butterfly stage of the scanner's FFT.
module fft_butterfly #(
  parameter int DELAY     = 16,
  parameter int IN_W      = 12,
  parameter bit MINUS_J   = 1'b0,  // turn the second operand by -j in odd blocks
  parameter bit REAL_ONLY = 1'b0,
  localparam int OUT_W    = IN_W + 1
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

  localparam int HALF = $clog2(DELAY);

  // SECOND OPERAND
  logic                    second_half;
  logic                    turn;
  logic signed [OUT_W-1:0] term_re;

  assign second_half = in_position[HALF];
  assign turn        = MINUS_J && second_half && in_position[HALF+1];
  assign term_re     = turn ? OUT_W'(in_im) : OUT_W'(in_re);

  // REAL PART
  logic signed [OUT_W-1:0] line_re [DELAY];
  logic signed [OUT_W-1:0] head_re;
  logic signed [OUT_W-1:0] feed_re;
  logic signed [OUT_W-1:0] result_re;

  assign head_re   = line_re[DELAY-1];
  assign feed_re   = second_half ? head_re - term_re : term_re;
  assign result_re = second_half ? head_re + term_re : head_re;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < DELAY; i++) begin
        line_re[i] <= '0;
      end
      out_re <= '0;
    end else if (in_valid) begin
      line_re[0] <= feed_re;
      for (int i = 1; i < DELAY; i++) begin
        line_re[i] <= line_re[i-1];
      end
      out_re <= result_re;
    end
  end

  // IMAGINARY PART
  if (REAL_ONLY) begin : g_real
    assign out_im = '0;
  end else begin : g_complex
    logic signed [OUT_W-1:0] term_im;
    logic signed [OUT_W-1:0] line_im [DELAY];
    logic signed [OUT_W-1:0] head_im;
    logic signed [OUT_W-1:0] feed_im;
    logic signed [OUT_W-1:0] result_im;

    assign term_im   = turn ? -OUT_W'(in_re) : OUT_W'(in_im);
    assign head_im   = line_im[DELAY-1];
    assign feed_im   = second_half ? head_im - term_im : term_im;
    assign result_im = second_half ? head_im + term_im : head_im;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        for (int i = 0; i < DELAY; i++) begin
          line_im[i] <= '0;
        end
        out_im <= '0;
      end else if (in_valid) begin
        line_im[0] <= feed_im;
        for (int i = 1; i < DELAY; i++) begin
          line_im[i] <= line_im[i-1];
        end
        out_im <= result_im;
      end
    end
  end

  // POSITION
  // The output runs DELAY positions behind the input, and bit 5 keeps the
  // frame parity that selects the frame's tag at the end of the FFT.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid    <= 1'b0;
      out_position <= '0;
    end else begin
      out_valid <= in_valid;
      if (in_valid) begin
        out_position <= in_position - 6'(DELAY);
      end
    end
  end

endmodule
