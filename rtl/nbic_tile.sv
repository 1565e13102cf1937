// Canceller tile for one wire pair: notch cascade, ISI equalizer and their adaptation.
module nbic_tile
  import nbic_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [X_W-1:0]           in_data,
  input  logic                     in_valid,
  input  logic [E_W-1:0]           err_data,
  input  logic                     err_valid,
  output logic [Y_W-1:0]           out_data,
  output logic                     out_valid,
  input  logic [K_W-1:0]           cfg_k,
  input  logic [MU_W-1:0]          cfg_mu,
  input  logic [MU_W-1:0]          cfg_fir_mu,
  input  logic [DELAY_W-1:0]       cfg_delay,
  input  logic                     cfg_track,
  input  logic                     cfg_adapt,
  input  logic [A_W*NOTCHES-1:0]   seed_a,
  input  logic [NOTCHES-1:0]       seed_valid,
  input  logic                     seed_load,
  output logic [A_W*NOTCHES-1:0]   coef_a,
  output logic [NOTCHES-1:0]       coef_active,
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  localparam int DIGITS = (B_W + 1) / 2;

  // RESET
  // The port is registered once and this copy resets every other flop of the tile.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // PORT REGISTERS
  logic signed [X_W-1:0]     in_data_q;
  logic                      in_valid_q;
  logic signed [E_W-1:0]     err_data_q;
  logic                      err_valid_q;
  logic [K_W-1:0]            cfg_k_q;
  logic [MU_W-1:0]           cfg_mu_q;
  logic [MU_W-1:0]           cfg_fir_mu_q;
  logic [DELAY_W-1:0]        cfg_delay_q;
  logic                      cfg_track_q;
  logic                      cfg_adapt_q;
  logic [NOTCHES-1:0][A_W-1:0] seed_a_q;
  logic [NOTCHES-1:0]        seed_valid_q;
  logic                      seed_load_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_data_q    <= '0;
      in_valid_q   <= 1'b0;
      err_data_q   <= '0;
      err_valid_q  <= 1'b0;
      cfg_k_q      <= '0;
      cfg_mu_q     <= '0;
      cfg_fir_mu_q <= '0;
      cfg_delay_q  <= '0;
      cfg_track_q  <= 1'b0;
      cfg_adapt_q  <= 1'b0;
      seed_a_q     <= '0;
      seed_valid_q <= '0;
      seed_load_q  <= 1'b0;
    end else begin
      in_data_q    <= in_data;
      in_valid_q   <= in_valid;
      err_data_q   <= err_data;
      err_valid_q  <= err_valid;
      cfg_k_q      <= cfg_k;
      cfg_mu_q     <= cfg_mu;
      cfg_fir_mu_q <= cfg_fir_mu;
      cfg_delay_q  <= cfg_delay;
      cfg_track_q  <= cfg_track;
      cfg_adapt_q  <= cfg_adapt;
      seed_a_q     <= seed_a;
      seed_valid_q <= seed_valid;
      seed_load_q  <= seed_load;
    end
  end

  // ERROR BESIDE THE GRADIENT READ
  logic signed [E_W-1:0] err_read;
  logic                  err_read_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      err_read       <= '0;
      err_read_valid <= 1'b0;
    end else begin
      err_read       <= err_data_q;
      err_read_valid <= err_valid_q;
    end
  end

  // NOTCH CASCADE
  logic [NOTCHES:0][SEC_W-1:0]   section_data;
  logic [NOTCHES:0]              section_valid;
  logic [NOTCHES-1:0][SEC_W-1:0] section_next;
  logic [NOTCHES-1:0]            section_next_valid;
  logic [NOTCHES-1:0][G_W-1:0]   notch_grad;
  logic [NOTCHES-1:0]            notch_grad_valid;
  logic [NOTCHES-1:0][G_W-1:0]   notch_grad_read;
  logic [NOTCHES-1:0]            notch_valid_read;

  assign section_data[0]  = SEC_W'(in_data_q) <<< 2;
  assign section_valid[0] = in_valid_q;

  for (genvar section = 0; section < NOTCHES; section++) begin : g_section
    logic signed [A_W-1:0] coef;
    logic                  active;
    logic [DIGITS-1:0]     loop_neg;
    logic [DIGITS-1:0]     loop_one;
    logic [DIGITS-1:0]     loop_two;

    notch_tracker u_tracker (
      .clk        (clk),
      .rst_n      (reset_n),
      .cfg_k      (cfg_k_q),
      .cfg_mu     (cfg_mu_q),
      .cfg_track  (cfg_track_q),
      .seed_load  (seed_load_q),
      .seed_a     (seed_a_q[section]),
      .seed_valid (seed_valid_q[section]),
      .err_data   (err_read),
      .err_valid  (err_read_valid),
      .grad_data  (notch_grad_read[section]),
      .grad_valid (notch_valid_read[section]),
      .coef_a     (coef),
      .active     (active),
      .loop_neg   (loop_neg),
      .loop_one   (loop_one),
      .loop_two   (loop_two)
    );

    notch_filter u_filter (
      .clk          (clk),
      .rst_n        (reset_n),
      .cfg_k        (cfg_k_q),
      .active       (active),
      .coef_a       (coef),
      .loop_neg     (loop_neg),
      .loop_one     (loop_one),
      .loop_two     (loop_two),
      .x_data       (section_data[section]),
      .x_valid      (section_valid[section]),
      .y_data       (section_data[section + 1]),
      .y_valid      (section_valid[section + 1]),
      .y_next       (section_next[section]),
      .y_next_valid (section_next_valid[section]),
      .grad_data    (notch_grad[section]),
      .grad_valid   (notch_grad_valid[section])
    );

    assign coef_a[A_W * section +: A_W] = coef;
    assign coef_active[section]         = active;
  end

  // FIR REGRESSOR
  // gu is taken from the last section's output before its register, so that its row is
  // written in the same cycle as that sample leaves the cascade.
  logic [G_W-1:0] fir_grad;

  assign fir_grad = section_next_valid[NOTCHES - 1] ? section_next[NOTCHES - 1][SEC_W-1:SEC_W-G_W] : '0;

  // GRADIENT DELAY LINE
  logic [FIR_TAPS-1:1][G_W-1:0] fir_grad_read;
  logic                         fir_valid_read;

  gradient_delay u_gradients (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .cfg_delay        (cfg_delay_q),
    .notch_grad       (notch_grad),
    .notch_valid      (notch_grad_valid),
    .fir_grad         (fir_grad),
    .fir_valid        (section_next_valid[NOTCHES - 1]),
    .notch_grad_read  (notch_grad_read),
    .notch_valid_read (notch_valid_read),
    .fir_grad_read    (fir_grad_read),
    .fir_valid_read   (fir_valid_read)
  );

  // ISI EQUALIZER
  logic signed [Y_W-1:0] equalized;
  logic                  equalized_valid;

  isi_equalizer u_equalizer (
    .clk        (clk),
    .rst_n      (reset_n),
    .cfg_fir_mu (cfg_fir_mu_q),
    .cfg_adapt  (cfg_adapt_q),
    .u_data     (section_data[NOTCHES]),
    .u_valid    (section_valid[NOTCHES]),
    .err_data   (err_read),
    .err_valid  (err_read_valid),
    .grad_data  (fir_grad_read),
    .grad_valid (fir_valid_read),
    .out_data   (equalized),
    .out_valid  (equalized_valid)
  );

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_data  <= '0;
      out_valid <= 1'b0;
    end else begin
      out_data  <= equalized_valid ? equalized : '0;
      out_valid <= equalized_valid;
    end
  end

  // SCAN
  // The chains are stitched after synthesis, and their outputs are held low until then.
  assign scan_out = '0;

endmodule
