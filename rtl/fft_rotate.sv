// Twiddle rotation by W32 after the second butterfly of the scanner's FFT.
module fft_rotate #(
  parameter int IN_W  = 14,
  parameter int OUT_W = 14
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    ahead_valid,     // butterfly input, a cycle ahead
  input  logic [4:0]              ahead_position,  // position the butterfly puts out next
  input  logic                    in_valid,
  input  logic [5:0]              in_position,
  input  logic signed [IN_W-1:0]  in_re,
  input  logic signed [IN_W-1:0]  in_im,
  output logic                    out_valid,
  output logic [5:0]              out_position,
  output logic signed [OUT_W-1:0] out_re,
  output logic signed [OUT_W-1:0] out_im
);

  localparam int DIGITS = 6;              // radix-4 digits of a 12-bit twiddle
  localparam int CODE_W = 3 * DIGITS;
  localparam int PROD_W = IN_W + 2 * DIGITS + 1;

  // TWIDDLE TABLE
  // Indexed by the position within the frame, with the exponent
  // (i mod 8) (i_4 + 2 i_3) and the values round(1024 cos) and round(1024 sin)
  // of 2 pi e / 32. Each value is held as radix-4 digits, three bits each
  // (negative, one, two), so that the multipliers start from selected rows.
  typedef logic [CODE_W-1:0] table_t [32];

  function automatic int exponent_of(int position);
    return (position % 8) * (((position >> 4) & 1) + 2 * ((position >> 3) & 1));
  endfunction

  function automatic logic [CODE_W-1:0] recode(int value);
    logic [CODE_W-1:0] code;
    int                rest;
    int                digit;
    code = '0;
    rest = value;
    for (int d = 0; d < DIGITS; d++) begin
      digit = rest % 4;
      if (digit < 0) digit += 4;
      if (digit > 1) digit -= 4;
      rest = (rest - digit) / 4;
      code[3*d]   = digit < 0;
      code[3*d+1] = digit == 1 || digit == -1;
      code[3*d+2] = digit == 2 || digit == -2;
    end
    return code;
  endfunction

  // round(1024 cos(2 pi e / 32)) from the first quarter wave, and the sine as
  // the cosine a quarter turn earlier.
  function automatic int quarter_cosine(int e);
    case (e)
      0:       return 1024;
      1:       return 1004;
      2:       return 946;
      3:       return 851;
      4:       return 724;
      5:       return 569;
      6:       return 392;
      7:       return 200;
      default: return 0;
    endcase
  endfunction

  function automatic int cosine_of(int e);
    int turn;
    turn = e % 32;
    if (turn <= 8) return quarter_cosine(turn);
    if (turn <= 16) return -quarter_cosine(16 - turn);
    if (turn <= 24) return -quarter_cosine(turn - 16);
    return quarter_cosine(32 - turn);
  endfunction

  function automatic int sine_of(int e);
    return cosine_of(e + 24);
  endfunction

  function automatic table_t cos_table();
    table_t codes;
    for (int i = 0; i < 32; i++) begin
      codes[i] = recode(cosine_of(exponent_of(i)));
    end
    return codes;
  endfunction

  function automatic table_t sin_table();
    table_t codes;
    for (int i = 0; i < 32; i++) begin
      codes[i] = recode(sine_of(exponent_of(i)));
    end
    return codes;
  endfunction

  localparam table_t COS = cos_table();
  localparam table_t SIN = sin_table();

  // TWIDDLE REGISTER
  // Loaded with the butterfly's output register, so that the lookup stays off
  // the multiplier path.
  logic [CODE_W-1:0] cosine;
  logic [CODE_W-1:0] sine;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cosine <= '0;
      sine   <= '0;
    end else if (ahead_valid) begin
      cosine <= COS[ahead_position];
      sine   <= SIN[ahead_position];
    end
  end

  // PRODUCTS
  // A negative row is the complement of its multiple, and the missing one is
  // added back at the row's lowest bit. The imaginary part subtracts the
  // sine rows by flipping the sign of every nonzero digit.
  function automatic logic [PROD_W-1:0] row(logic signed [IN_W-1:0] data, logic one, logic two, logic negate,
                                            int index);
    logic [PROD_W-1:0] multiple;
    if (one) begin
      multiple = PROD_W'(data);
    end else if (two) begin
      multiple = PROD_W'(data) << 1;
    end else begin
      multiple = '0;
    end
    if (negate) begin
      multiple = ~multiple;
    end
    return multiple << (2 * index);
  endfunction

  function automatic logic [PROD_W-1:0] carry_in(logic negate, int index);
    return PROD_W'(negate) << (2 * index);
  endfunction

  logic [PROD_W-1:0] sum_re;
  logic [PROD_W-1:0] sum_im;

  always_comb begin
    logic cos_negative;
    logic cos_one;
    logic cos_two;
    logic sin_negative;
    logic sin_one;
    logic sin_two;
    logic sin_flipped;
    sum_re = PROD_W'(1024);
    sum_im = PROD_W'(1024);
    for (int d = 0; d < DIGITS; d++) begin
      cos_negative = cosine[3*d];
      cos_one      = cosine[3*d+1];
      cos_two      = cosine[3*d+2];
      sin_negative = sine[3*d];
      sin_one      = sine[3*d+1];
      sin_two      = sine[3*d+2];
      sin_flipped  = (sin_one || sin_two) && !sin_negative;
      sum_re = sum_re + row(in_re, cos_one, cos_two, cos_negative, d) + carry_in(cos_negative, d)
                      + row(in_im, sin_one, sin_two, sin_negative, d) + carry_in(sin_negative, d);
      sum_im = sum_im + row(in_im, cos_one, cos_two, cos_negative, d) + carry_in(cos_negative, d)
                      + row(in_re, sin_one, sin_two, sin_flipped, d) + carry_in(sin_flipped, d);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid    <= 1'b0;
      out_position <= '0;
      out_re       <= '0;
      out_im       <= '0;
    end else begin
      out_valid <= in_valid;
      if (in_valid) begin
        out_position <= in_position;
        out_re       <= OUT_W'(sum_re >> 11);
        out_im       <= OUT_W'(sum_im >> 11);
      end
    end
  end

endmodule
