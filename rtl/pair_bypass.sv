// One pair's slice of the always-on spine beside its tile.
module pair_bypass
  import nbic_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,            // synchronized symbol-domain reset
  input  logic                      scan_en,          // always-on scan enable, registered

  // PAIR PINS
  input  logic [X_W-1:0]            pin_in_data,
  input  logic                      pin_in_valid,
  input  logic [E_W-1:0]            pin_err_data,
  input  logic                      pin_err_valid,
  output logic [Y_W-1:0]            pin_out_data,
  output logic                      pin_out_valid,

  // TILE PORTS
  output logic [X_W-1:0]            tile_in_data,
  output logic                      tile_in_valid,
  output logic [E_W-1:0]            tile_err_data,
  output logic                      tile_err_valid,
  input  logic [Y_W-1:0]            tile_out_data,
  input  logic                      tile_out_valid,
  input  logic [NOTCHES*A_W-1:0]    tile_coef_a,
  input  logic [NOTCHES-1:0]        tile_coef_active,
  input  logic [SCAN_CHAINS-1:0]    tile_scan_out,
  output logic [K_W-1:0]            tile_cfg_k,
  output logic [MU_W-1:0]           tile_cfg_mu,
  output logic [MU_W-1:0]           tile_cfg_fir_mu,
  output logic [DELAY_W-1:0]        tile_cfg_delay,
  output logic                      tile_cfg_track,
  output logic                      tile_cfg_adapt,
  output logic [NOTCHES*A_W-1:0]    tile_seed_a,
  output logic [NOTCHES-1:0]        tile_seed_valid,
  output logic                      tile_seed_load,

  // SEQUENCER
  input  logic                      isolate_n,        // low clamps the tile outputs
  input  logic                      bypass_sel,
  input  logic                      startup_load,

  // REGISTER FILE, REG_CLK
  input  logic [K_W-1:0]            reg_k,
  input  logic [MU_W-1:0]           reg_mu,
  input  logic [MU_W-1:0]           reg_fir_mu,
  input  logic [DELAY_W-1:0]        reg_delay,
  input  logic                      reg_track,
  input  logic                      reg_adapt,
  input  logic                      seed_src,
  input  logic                      seed_cmd,
  input  logic [NOTCHES*A_W-1:0]    sw_seed_a,
  input  logic [NOTCHES-1:0]        sw_seed_valid,

  // INGRESS SCANNER
  input  logic [NOTCHES*A_W-1:0]    fft_seed_a,
  input  logic [NOTCHES-1:0]        fft_seed_valid,

  // CLAMPED TILE OUTPUTS
  output logic [NOTCHES*A_W-1:0]    coef_a,
  output logic [NOTCHES-1:0]        coef_active,
  output logic [SCAN_CHAINS-1:0]    chain_out
);

  localparam int LAST     = TILE_LATENCY - 1;
  localparam int CLAMP_W  = SCAN_CHAINS + NOTCHES + NOTCHES*A_W + 1 + Y_W;

  logic [X_W-1:0]         sample_q;
  logic                   sample_valid_q;
  logic [E_W-1:0]         error_q;
  logic                   error_valid_q;

  logic [X_W-1:0]         line_data [TILE_LATENCY];
  logic [LAST:0]          line_valid;

  logic [Y_W-1:0]         clamped_data;
  logic                   clamped_valid;
  logic [Y_W-1:0]         select_data;
  logic                   select_valid;
  logic [Y_W-1:0]         out_data_q;
  logic                   out_valid_q;

  logic                   command_q;
  logic                   load_request_q;
  logic                   seed_load_q;
  logic                   seed_clk;
  logic [NOTCHES*A_W-1:0] seed_a_q;
  logic [NOTCHES-1:0]     seed_valid_q;

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_q       <= '0;
      sample_valid_q <= 1'b0;
      error_q        <= '0;
      error_valid_q  <= 1'b0;
    end else begin
      sample_q       <= pin_in_data;
      sample_valid_q <= pin_in_valid;
      error_q        <= pin_err_data;
      error_valid_q  <= pin_err_valid;
    end
  end

  assign tile_in_data   = sample_q;
  assign tile_in_valid  = sample_valid_q;
  assign tile_err_data  = error_q;
  assign tile_err_valid = error_valid_q;

  // BYPASS LINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < TILE_LATENCY; s++)
        line_data[s] <= '0;
      line_valid <= '0;
    end else begin
      line_data[0] <= sample_q;
      for (int s = 1; s < TILE_LATENCY; s++)
        line_data[s] <= line_data[s-1];
      line_valid <= {line_valid[LAST-1:0], sample_valid_q};
    end
  end

  // TILE CLAMPS
  iso_and #(
    .WIDTH (CLAMP_W)
  ) u_clamp (
    .data_in   ({tile_scan_out, tile_coef_active, tile_coef_a, tile_out_valid, tile_out_data}),
    .isolate_n (isolate_n),
    .data_out  ({chain_out, coef_active, coef_a, clamped_valid, clamped_data})
  );

  // OUTPUT SELECT
  assign select_valid = bypass_sel ? line_valid[LAST] : clamped_valid;
  assign select_data  = bypass_sel ? {line_data[LAST], 2'b00} : clamped_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_data_q  <= '0;
    end else begin
      out_valid_q <= select_valid;
      out_data_q  <= select_valid ? select_data : '0;
    end
  end

  assign pin_out_data  = out_data_q;
  assign pin_out_valid = out_valid_q;

  // CONFIGURATION RETIMING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_cfg_k      <= '0;
      tile_cfg_mu     <= '0;
      tile_cfg_fir_mu <= '0;
      tile_cfg_delay  <= '0;
      tile_cfg_track  <= 1'b0;
      tile_cfg_adapt  <= 1'b0;
    end else begin
      tile_cfg_k      <= reg_k;
      tile_cfg_mu     <= reg_mu;
      tile_cfg_fir_mu <= reg_fir_mu;
      tile_cfg_delay  <= reg_delay;
      tile_cfg_track  <= reg_track;
      tile_cfg_adapt  <= reg_adapt;
    end
  end

  // SEED LOAD STROBE
  // The register command lasts one reg_clk cycle and is never repeated in the
  // next, so its rising edge gives exactly one load.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_q      <= 1'b0;
      load_request_q <= 1'b0;
      seed_load_q    <= 1'b0;
    end else begin
      command_q      <= seed_cmd;
      load_request_q <= (seed_cmd && !command_q) || startup_load;
      seed_load_q    <= load_request_q;
    end
  end

  // SEED HOLD
  // The seeds are captured at the edge that raises the tile's strobe, so a
  // seed-table write at that same edge is not part of the load. The hold
  // register is clocked only then.
  clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (load_request_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    if (!rst_n) begin
      seed_a_q     <= '0;
      seed_valid_q <= '0;
    end else begin
      seed_a_q     <= seed_src ? sw_seed_a : fft_seed_a;
      seed_valid_q <= seed_src ? sw_seed_valid : fft_seed_valid;
    end
  end

  assign tile_seed_a     = seed_a_q;
  assign tile_seed_valid = seed_valid_q;
  assign tile_seed_load  = seed_load_q;

endmodule
