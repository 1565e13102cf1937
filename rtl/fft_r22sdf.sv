// Radix-2^2 single-path delay feedback FFT of 32 points for the ingress scanner.
module fft_r22sdf
  import nbic_pkg::*;
#(
  localparam int BIN_W = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    in_valid,
  input  logic [5:0]              in_position,  // frame parity and position
  input  logic signed [X_W-1:0]   in_sample,
  output logic                    out_valid,
  output logic [5:0]              out_position, // bin is the bit reversal of [4:0]
  output logic signed [BIN_W-1:0] out_re,
  output logic signed [BIN_W-1:0] out_im
);

  // FIRST PAIR OF STAGES
  logic                  first_valid;
  logic [5:0]            first_position;
  logic signed [X_W:0]   first_re;
  logic signed [X_W:0]   first_im;

  fft_butterfly #(
    .DELAY     (16),
    .IN_W      (X_W),
    .REAL_ONLY (1'b1)
  ) u_stage1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .in_position  (in_position),
    .in_re        (in_sample),
    .in_im        ('0),
    .out_valid    (first_valid),
    .out_position (first_position),
    .out_re       (first_re),
    .out_im       (first_im)
  );

  logic                  second_valid;
  logic [5:0]            second_position;
  logic signed [X_W+1:0] second_re;
  logic signed [X_W+1:0] second_im;

  fft_butterfly #(
    .DELAY   (8),
    .IN_W    (X_W + 1),
    .MINUS_J (1'b1)
  ) u_stage2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (first_valid),
    .in_position  (first_position),
    .in_re        (first_re),
    .in_im        (first_im),
    .out_valid    (second_valid),
    .out_position (second_position),
    .out_re       (second_re),
    .out_im       (second_im)
  );

  logic                  rotated_valid;
  logic [5:0]            rotated_position;
  logic signed [X_W+1:0] rotated_re;
  logic signed [X_W+1:0] rotated_im;

  fft_rotate #(
    .IN_W  (X_W + 2),
    .OUT_W (X_W + 2)
  ) u_rotate1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ahead_valid    (first_valid),
    .ahead_position (first_position[4:0] - 5'd8),
    .in_valid       (second_valid),
    .in_position    (second_position),
    .in_re          (second_re),
    .in_im          (second_im),
    .out_valid      (rotated_valid),
    .out_position   (rotated_position),
    .out_re         (rotated_re),
    .out_im         (rotated_im)
  );

  // SECOND PAIR OF STAGES
  logic                  third_valid;
  logic [5:0]            third_position;
  logic signed [X_W+2:0] third_re;
  logic signed [X_W+2:0] third_im;

  fft_butterfly #(
    .DELAY (4),
    .IN_W  (X_W + 2)
  ) u_stage3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (rotated_valid),
    .in_position  (rotated_position),
    .in_re        (rotated_re),
    .in_im        (rotated_im),
    .out_valid    (third_valid),
    .out_position (third_position),
    .out_re       (third_re),
    .out_im       (third_im)
  );

  logic                  fourth_valid;
  logic [5:0]            fourth_position;
  logic signed [X_W+3:0] fourth_re;
  logic signed [X_W+3:0] fourth_im;

  fft_butterfly #(
    .DELAY   (2),
    .IN_W    (X_W + 3),
    .MINUS_J (1'b1)
  ) u_stage4 (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (third_valid),
    .in_position  (third_position),
    .in_re        (third_re),
    .in_im        (third_im),
    .out_valid    (fourth_valid),
    .out_position (fourth_position),
    .out_re       (fourth_re),
    .out_im       (fourth_im)
  );

  logic                  rotated_w8_valid;
  logic [5:0]            rotated_w8_position;
  logic signed [X_W+2:0] rotated_w8_re;
  logic signed [X_W+2:0] rotated_w8_im;

  fft_rotate_w8 #(
    .IN_W  (X_W + 4),
    .OUT_W (X_W + 3)
  ) u_rotate2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (fourth_valid),
    .in_position  (fourth_position),
    .in_re        (fourth_re),
    .in_im        (fourth_im),
    .out_valid    (rotated_w8_valid),
    .out_position (rotated_w8_position),
    .out_re       (rotated_w8_re),
    .out_im       (rotated_w8_im)
  );

  // LAST STAGE
  fft_butterfly #(
    .DELAY (1),
    .IN_W  (X_W + 3)
  ) u_stage5 (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (rotated_w8_valid),
    .in_position  (rotated_w8_position),
    .in_re        (rotated_w8_re),
    .in_im        (rotated_w8_im),
    .out_valid    (out_valid),
    .out_position (out_position),
    .out_re       (out_re),
    .out_im       (out_im)
  );

endmodule
