// Circular buffer that holds the gradients until their error returns.
module gradient_delay
  import nbic_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic [DELAY_W-1:0]                 cfg_delay,
  input  logic [NOTCHES-1:0][G_W-1:0]        notch_grad,
  input  logic [NOTCHES-1:0]                 notch_valid,
  input  logic [G_W-1:0]                     fir_grad,
  input  logic                               fir_valid,
  output logic [NOTCHES-1:0][G_W-1:0]        notch_grad_read,
  output logic [NOTCHES-1:0]                 notch_valid_read,
  output logic [FIR_TAPS-1:1][G_W-1:0]       fir_grad_read,   // gu[n-j] at index j
  output logic                               fir_valid_read
);

  function automatic int index_width(int count);
    int width;
    width = 0;
    while ((1 << width) < count) begin
      width++;
    end
    return width;
  endfunction

  localparam int INDEX_W = index_width(GRAD_ROWS);

  typedef struct packed {
    logic                        fir_valid;
    logic [G_W-1:0]              fir_grad;
    logic [NOTCHES-1:0]          notch_valid;
    logic [NOTCHES-1:0][G_W-1:0] notch_grad;
  } grad_row_t;

  // WRITE SIDE
  logic [INDEX_W-1:0] write_index;
  grad_row_t          write_row;
  grad_row_t          rows [GRAD_ROWS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
    end else begin
      write_index <= write_index + INDEX_W'(1);
    end
  end

  assign write_row.fir_valid   = fir_valid;
  assign write_row.fir_grad    = fir_grad;
  assign write_row.notch_valid = notch_valid;
  assign write_row.notch_grad  = notch_grad;

  // Each row has its own clock gate, opened in the cycle it is written. Reset opens every
  // gate so that all rows clear.
  for (genvar row = 0; row < GRAD_ROWS; row++) begin : g_row
    logic      row_clock;
    grad_row_t row_data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((write_index == INDEX_W'(row)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (row_clock)
    );

    always_ff @(posedge row_clock) begin
      if (!rst_n) begin
        row_data <= '0;
      end else begin
        row_data <= write_row;
      end
    end

    assign rows[row] = row_data;
  end

  // READ ADDRESSES
  // The address is formed one cycle ahead. In the cycle after the error register takes
  // the error at edge E, the row written at edge E - depth sits at write_index - depth - 1.
  logic [NOTCHES-1:0][INDEX_W-1:0] notch_index;
  logic [FIR_TAPS-1:0][INDEX_W-1:0] fir_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notch_index <= '0;
      fir_index   <= '0;
    end else begin
      for (int section = 0; section < NOTCHES; section++) begin
        notch_index[section] <= write_index - INDEX_W'(8 + 3 * (NOTCHES - 1 - section)) - INDEX_W'(cfg_delay);
      end
      for (int tap = 0; tap < FIR_TAPS; tap++) begin
        fir_index[tap] <= write_index - INDEX_W'(7 + tap) - INDEX_W'(cfg_delay);
      end
    end
  end

  // READ PORTS
  grad_row_t notch_rows [NOTCHES];
  grad_row_t fir_rows [FIR_TAPS];

  always_comb begin
    for (int section = 0; section < NOTCHES; section++) begin
      notch_rows[section] = rows[notch_index[section]];
    end
    for (int tap = 0; tap < FIR_TAPS; tap++) begin
      fir_rows[tap] = rows[fir_index[tap]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notch_grad_read  <= '0;
      notch_valid_read <= '0;
      fir_grad_read    <= '0;
      fir_valid_read   <= 1'b0;
    end else begin
      for (int section = 0; section < NOTCHES; section++) begin
        notch_grad_read[section]  <= notch_rows[section].notch_grad[section];
        notch_valid_read[section] <= notch_rows[section].notch_valid[section];
      end
      for (int tap = 1; tap < FIR_TAPS; tap++) begin
        fir_grad_read[tap] <= fir_rows[tap].fir_grad;
      end
      fir_valid_read <= fir_rows[0].fir_valid;
    end
  end

endmodule
