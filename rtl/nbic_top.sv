// Always-on top of the canceller with its eight tiles.
module nbic_top
  import nbic_pkg::*;
(
  // PAIR 0
  input  logic [X_W-1:0]  pair0_in_data,
  input  logic            pair0_in_valid,
  input  logic [E_W-1:0]  pair0_err_data,
  input  logic            pair0_err_valid,
  output logic [Y_W-1:0]  pair0_out_data,
  output logic            pair0_out_valid,

  // PAIR 1
  input  logic [X_W-1:0]  pair1_in_data,
  input  logic            pair1_in_valid,
  input  logic [E_W-1:0]  pair1_err_data,
  input  logic            pair1_err_valid,
  output logic [Y_W-1:0]  pair1_out_data,
  output logic            pair1_out_valid,

  // PAIR 2
  input  logic [X_W-1:0]  pair2_in_data,
  input  logic            pair2_in_valid,
  input  logic [E_W-1:0]  pair2_err_data,
  input  logic            pair2_err_valid,
  output logic [Y_W-1:0]  pair2_out_data,
  output logic            pair2_out_valid,

  // PAIR 3
  input  logic [X_W-1:0]  pair3_in_data,
  input  logic            pair3_in_valid,
  input  logic [E_W-1:0]  pair3_err_data,
  input  logic            pair3_err_valid,
  output logic [Y_W-1:0]  pair3_out_data,
  output logic            pair3_out_valid,

  // PAIR 4
  input  logic [X_W-1:0]  pair4_in_data,
  input  logic            pair4_in_valid,
  input  logic [E_W-1:0]  pair4_err_data,
  input  logic            pair4_err_valid,
  output logic [Y_W-1:0]  pair4_out_data,
  output logic            pair4_out_valid,

  // PAIR 5
  input  logic [X_W-1:0]  pair5_in_data,
  input  logic            pair5_in_valid,
  input  logic [E_W-1:0]  pair5_err_data,
  input  logic            pair5_err_valid,
  output logic [Y_W-1:0]  pair5_out_data,
  output logic            pair5_out_valid,

  // PAIR 6
  input  logic [X_W-1:0]  pair6_in_data,
  input  logic            pair6_in_valid,
  input  logic [E_W-1:0]  pair6_err_data,
  input  logic            pair6_err_valid,
  output logic [Y_W-1:0]  pair6_out_data,
  output logic            pair6_out_valid,

  // PAIR 7
  input  logic [X_W-1:0]  pair7_in_data,
  input  logic            pair7_in_valid,
  input  logic [E_W-1:0]  pair7_err_data,
  input  logic            pair7_err_valid,
  output logic [Y_W-1:0]  pair7_out_data,
  output logic            pair7_out_valid,

  // REGISTER PORT
  input  logic [11:0]     s_axil_awaddr,
  input  logic            s_axil_awvalid,
  output logic            s_axil_awready,
  input  logic [31:0]     s_axil_wdata,
  input  logic [3:0]      s_axil_wstrb,
  input  logic            s_axil_wvalid,
  output logic            s_axil_wready,
  output logic [1:0]      s_axil_bresp,
  output logic            s_axil_bvalid,
  input  logic            s_axil_bready,
  input  logic [11:0]     s_axil_araddr,
  input  logic            s_axil_arvalid,
  output logic            s_axil_arready,
  output logic [31:0]     s_axil_rdata,
  output logic [1:0]      s_axil_rresp,
  output logic            s_axil_rvalid,
  input  logic            s_axil_rready,

  // CLOCKS AND RESETS
  input  logic            clk,
  input  logic            reg_clk,
  input  logic            rst_n,
  input  logic            reg_rst_n,

  // POWER
  output logic            tile_rail_en,
  input  logic            tile_rail_good,
  output logic            irq,

  // TEST
  input  logic            test_mode,
  input  logic            scan_en_aon,
  input  logic            scan_en_tile,
  input  logic [3:0]      scan_aon_in,
  output logic [3:0]      scan_aon_out,
  input  logic [15:0]     scan_tile_in,
  output logic [15:0]     scan_tile_out
);

  localparam int PAIR_SEED_W = NOTCHES * A_W;

  // SYNCHRONIZED RESETS AND RAIL-GOOD
  logic rst_sync_n;
  logic reg_rst_sync_n;
  logic rail_good_sync;
  logic symbol_live_q;

  // SCAN ENABLE REGISTERS
  logic             scan_en_aon_q;
  logic [PAIRS-1:0] scan_en_tile_q;

  // SEQUENCER
  logic       isolate_n;
  logic       bypass_sel;
  logic       tile_rst_n;
  logic       startup_load;
  logic [2:0] seq_state;
  logic       tiles_on;
  logic       fault_held;
  logic       fault_event;
  logic       timeout_event;

  // REGISTER FILE
  logic                         power_req;
  logic                         seed_src;
  logic [7:0]                   reset_cycles;
  logic [7:0]                   fill_cycles;
  logic [7:0]                   ramp_timeout;
  logic                         fft_run;
  logic [2:0]                   frames_log2;
  logic [3:0]                   threshold;
  logic [PAIRS-1:0]             seed_cmd;
  logic [PAIRS*K_W-1:0]         cfg_k;
  logic [PAIRS*MU_W-1:0]        cfg_mu;
  logic [PAIRS*MU_W-1:0]        cfg_fir_mu;
  logic [PAIRS*DELAY_W-1:0]     cfg_delay;
  logic [PAIRS-1:0]             cfg_track;
  logic [PAIRS-1:0]             cfg_adapt;
  logic [PAIRS*PAIR_SEED_W-1:0] sw_seed_a;
  logic [PAIRS*NOTCHES-1:0]     sw_seed_valid;

  // INGRESS SCANNER
  logic [PAIRS*X_W-1:0]         sample_data;
  logic [PAIRS-1:0]             sample_valid;
  logic [PAIRS*PAIR_SEED_W-1:0] fft_seed_a;
  logic [PAIRS*NOTCHES-1:0]     fft_seed_valid;

  // CLAMPED READBACK
  logic [PAIRS*PAIR_SEED_W-1:0] coef_a;
  logic [PAIRS*NOTCHES-1:0]     coef_active;

  // TILE PORTS
  logic [X_W-1:0]         tile_in_data     [PAIRS];
  logic                   tile_in_valid    [PAIRS];
  logic [E_W-1:0]         tile_err_data    [PAIRS];
  logic                   tile_err_valid   [PAIRS];
  logic [Y_W-1:0]         tile_out_data    [PAIRS];
  logic                   tile_out_valid   [PAIRS];
  logic [PAIR_SEED_W-1:0] tile_coef_a      [PAIRS];
  logic [NOTCHES-1:0]     tile_coef_active [PAIRS];
  logic [K_W-1:0]         tile_cfg_k       [PAIRS];
  logic [MU_W-1:0]        tile_cfg_mu      [PAIRS];
  logic [MU_W-1:0]        tile_cfg_fir_mu  [PAIRS];
  logic [DELAY_W-1:0]     tile_cfg_delay   [PAIRS];
  logic                   tile_cfg_track   [PAIRS];
  logic                   tile_cfg_adapt   [PAIRS];
  logic [PAIR_SEED_W-1:0] tile_seed_a      [PAIRS];
  logic [NOTCHES-1:0]     tile_seed_valid  [PAIRS];
  logic                   tile_seed_load   [PAIRS];
  logic [SCAN_CHAINS-1:0] tile_scan_in     [PAIRS];
  logic [SCAN_CHAINS-1:0] tile_scan_out    [PAIRS];
  logic [SCAN_CHAINS-1:0] chain_out        [PAIRS];

  // RESET SYNCHRONIZERS
  sync_2ff #(
    .HAS_RESET (1'b0)
  ) u_rst_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (rst_n),
    .data_out (rst_sync_n)
  );

  sync_2ff #(
    .HAS_RESET (1'b0)
  ) u_reg_rst_sync (
    .clk      (reg_clk),
    .rst_n    (1'b1),
    .data_in  (reg_rst_n),
    .data_out (reg_rst_sync_n)
  );

  // RAIL-GOOD SYNCHRONIZER
  // No reset, so that a symbol-domain reset never shows a false low rail-good.
  sync_2ff #(
    .HAS_RESET (1'b0)
  ) u_rail_good_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (tile_rail_good),
    .data_out (rail_good_sync)
  );

  // SYMBOL RESET SEEN BY THE REGISTER PORT
  // A synchronized reset of one clk cycle falls between two reg_clk edges, so
  // the register port sees it widened to two cycles.
  always_ff @(posedge clk) begin
    if (!rst_sync_n)
      symbol_live_q <= 1'b0;
    else
      symbol_live_q <= 1'b1;
  end

  // SCAN ENABLE PIPELINE
  // These flops are kept off the chains and have no reset, because the reset
  // synchronizer holds shifted data while the chains shift.
  always_ff @(posedge clk) begin
    scan_en_aon_q  <= scan_en_aon;
    scan_en_tile_q <= {PAIRS{scan_en_tile}};
  end

  // POWER SEQUENCER
  power_sequencer u_sequencer (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .test_mode     (test_mode),
    .rail_good     (rail_good_sync),
    .power_req     (power_req),
    .reset_cycles  (reset_cycles),
    .fill_cycles   (fill_cycles),
    .ramp_timeout  (ramp_timeout),
    .tile_rail_en  (tile_rail_en),
    .isolate_n     (isolate_n),
    .tile_rst_n    (tile_rst_n),
    .bypass_sel    (bypass_sel),
    .startup_load  (startup_load),
    .state         (seq_state),
    .tiles_on      (tiles_on),
    .fault_held    (fault_held),
    .fault_event   (fault_event),
    .timeout_event (timeout_event)
  );

  // REGISTER FILE
  axil_regs u_regs (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_sync_n),
    .symbol_rst_n   (rst_sync_n && symbol_live_q),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .power_req      (power_req),
    .seed_src       (seed_src),
    .reset_cycles   (reset_cycles),
    .fill_cycles    (fill_cycles),
    .ramp_timeout   (ramp_timeout),
    .fft_run        (fft_run),
    .frames_log2    (frames_log2),
    .threshold      (threshold),
    .seed_cmd       (seed_cmd),
    .cfg_k          (cfg_k),
    .cfg_mu         (cfg_mu),
    .cfg_fir_mu     (cfg_fir_mu),
    .cfg_delay      (cfg_delay),
    .cfg_track      (cfg_track),
    .cfg_adapt      (cfg_adapt),
    .sw_seed_a      (sw_seed_a),
    .sw_seed_valid  (sw_seed_valid),
    .fft_seed_a     (fft_seed_a),
    .fft_seed_valid (fft_seed_valid),
    .coef_a         (coef_a),
    .coef_active    (coef_active),
    .seq_state      (seq_state),
    .rail_good      (rail_good_sync),
    .tiles_on       (tiles_on),
    .fault_held     (fault_held),
    .fault_event    (fault_event),
    .timeout_event  (timeout_event)
  );

  // INGRESS SCANNER
  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      sample_data[p*X_W +: X_W] = tile_in_data[p];
      sample_valid[p]           = tile_in_valid[p];
    end
  end

  ingress_fft u_fft (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .table_rst_n (reg_rst_sync_n),
    .in_data     (sample_data),
    .in_valid    (sample_valid),
    .run         (fft_run),
    .frames_log2 (frames_log2),
    .threshold   (threshold),
    .seed_a      (fft_seed_a),
    .seed_valid  (fft_seed_valid),
    .pair        ()
  );

  // TILE CHAINS
  // Column c chains k = 4c to 4c+3 pass the south tile 2c, then the north tile 2c+1.
  always_comb begin
    for (int c = 0; c < PAIRS/2; c++) begin
      tile_scan_in[2*c]                           = scan_tile_in[c*SCAN_CHAINS +: SCAN_CHAINS];
      tile_scan_in[2*c+1]                         = chain_out[2*c];
      scan_tile_out[c*SCAN_CHAINS +: SCAN_CHAINS] = chain_out[2*c+1];
    end
  end

  // The always-on chains are stitched after synthesis.
  assign scan_aon_out = '0;

  // PAIR SLICES AND TILES
  pair_bypass u_pair0 (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .scan_en          (scan_en_aon_q),
    .pin_in_data      (pair0_in_data),
    .pin_in_valid     (pair0_in_valid),
    .pin_err_data     (pair0_err_data),
    .pin_err_valid    (pair0_err_valid),
    .pin_out_data     (pair0_out_data),
    .pin_out_valid    (pair0_out_valid),
    .tile_in_data     (tile_in_data[0]),
    .tile_in_valid    (tile_in_valid[0]),
    .tile_err_data    (tile_err_data[0]),
    .tile_err_valid   (tile_err_valid[0]),
    .tile_out_data    (tile_out_data[0]),
    .tile_out_valid   (tile_out_valid[0]),
    .tile_coef_a      (tile_coef_a[0]),
    .tile_coef_active (tile_coef_active[0]),
    .tile_scan_out    (tile_scan_out[0]),
    .tile_cfg_k       (tile_cfg_k[0]),
    .tile_cfg_mu      (tile_cfg_mu[0]),
    .tile_cfg_fir_mu  (tile_cfg_fir_mu[0]),
    .tile_cfg_delay   (tile_cfg_delay[0]),
    .tile_cfg_track   (tile_cfg_track[0]),
    .tile_cfg_adapt   (tile_cfg_adapt[0]),
    .tile_seed_a      (tile_seed_a[0]),
    .tile_seed_valid  (tile_seed_valid[0]),
    .tile_seed_load   (tile_seed_load[0]),
    .isolate_n        (isolate_n),
    .bypass_sel       (bypass_sel),
    .startup_load     (startup_load),
    .reg_k            (cfg_k[0*K_W +: K_W]),
    .reg_mu           (cfg_mu[0*MU_W +: MU_W]),
    .reg_fir_mu       (cfg_fir_mu[0*MU_W +: MU_W]),
    .reg_delay        (cfg_delay[0*DELAY_W +: DELAY_W]),
    .reg_track        (cfg_track[0]),
    .reg_adapt        (cfg_adapt[0]),
    .seed_src         (seed_src),
    .seed_cmd         (seed_cmd[0]),
    .sw_seed_a        (sw_seed_a[0*PAIR_SEED_W +: PAIR_SEED_W]),
    .sw_seed_valid    (sw_seed_valid[0*NOTCHES +: NOTCHES]),
    .fft_seed_a       (fft_seed_a[0*PAIR_SEED_W +: PAIR_SEED_W]),
    .fft_seed_valid   (fft_seed_valid[0*NOTCHES +: NOTCHES]),
    .coef_a           (coef_a[0*PAIR_SEED_W +: PAIR_SEED_W]),
    .coef_active      (coef_active[0*NOTCHES +: NOTCHES]),
    .chain_out        (chain_out[0])
  );

  nbic_tile u_tile0 (
    .clk         (clk),
    .rst_n       (tile_rst_n),
    .in_data     (tile_in_data[0]),
    .in_valid    (tile_in_valid[0]),
    .err_data    (tile_err_data[0]),
    .err_valid   (tile_err_valid[0]),
    .out_data    (tile_out_data[0]),
    .out_valid   (tile_out_valid[0]),
    .cfg_k       (tile_cfg_k[0]),
    .cfg_mu      (tile_cfg_mu[0]),
    .cfg_fir_mu  (tile_cfg_fir_mu[0]),
    .cfg_delay   (tile_cfg_delay[0]),
    .cfg_track   (tile_cfg_track[0]),
    .cfg_adapt   (tile_cfg_adapt[0]),
    .seed_a      (tile_seed_a[0]),
    .seed_valid  (tile_seed_valid[0]),
    .seed_load   (tile_seed_load[0]),
    .coef_a      (tile_coef_a[0]),
    .coef_active (tile_coef_active[0]),
    .test_mode   (test_mode),
    .scan_en     (scan_en_tile_q[0]),
    .scan_in     (tile_scan_in[0]),
    .scan_out    (tile_scan_out[0])
  );

  pair_bypass u_pair1 (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .scan_en          (scan_en_aon_q),
    .pin_in_data      (pair1_in_data),
    .pin_in_valid     (pair1_in_valid),
    .pin_err_data     (pair1_err_data),
    .pin_err_valid    (pair1_err_valid),
    .pin_out_data     (pair1_out_data),
    .pin_out_valid    (pair1_out_valid),
    .tile_in_data     (tile_in_data[1]),
    .tile_in_valid    (tile_in_valid[1]),
    .tile_err_data    (tile_err_data[1]),
    .tile_err_valid   (tile_err_valid[1]),
    .tile_out_data    (tile_out_data[1]),
    .tile_out_valid   (tile_out_valid[1]),
    .tile_coef_a      (tile_coef_a[1]),
    .tile_coef_active (tile_coef_active[1]),
    .tile_scan_out    (tile_scan_out[1]),
    .tile_cfg_k       (tile_cfg_k[1]),
    .tile_cfg_mu      (tile_cfg_mu[1]),
    .tile_cfg_fir_mu  (tile_cfg_fir_mu[1]),
    .tile_cfg_delay   (tile_cfg_delay[1]),
    .tile_cfg_track   (tile_cfg_track[1]),
    .tile_cfg_adapt   (tile_cfg_adapt[1]),
    .tile_seed_a      (tile_seed_a[1]),
    .tile_seed_valid  (tile_seed_valid[1]),
    .tile_seed_load   (tile_seed_load[1]),
    .isolate_n        (isolate_n),
    .bypass_sel       (bypass_sel),
    .startup_load     (startup_load),
    .reg_k            (cfg_k[1*K_W +: K_W]),
    .reg_mu           (cfg_mu[1*MU_W +: MU_W]),
    .reg_fir_mu       (cfg_fir_mu[1*MU_W +: MU_W]),
    .reg_delay        (cfg_delay[1*DELAY_W +: DELAY_W]),
    .reg_track        (cfg_track[1]),
    .reg_adapt        (cfg_adapt[1]),
    .seed_src         (seed_src),
    .seed_cmd         (seed_cmd[1]),
    .sw_seed_a        (sw_seed_a[1*PAIR_SEED_W +: PAIR_SEED_W]),
    .sw_seed_valid    (sw_seed_valid[1*NOTCHES +: NOTCHES]),
    .fft_seed_a       (fft_seed_a[1*PAIR_SEED_W +: PAIR_SEED_W]),
    .fft_seed_valid   (fft_seed_valid[1*NOTCHES +: NOTCHES]),
    .coef_a           (coef_a[1*PAIR_SEED_W +: PAIR_SEED_W]),
    .coef_active      (coef_active[1*NOTCHES +: NOTCHES]),
    .chain_out        (chain_out[1])
  );

  nbic_tile u_tile1 (
    .clk         (clk),
    .rst_n       (tile_rst_n),
    .in_data     (tile_in_data[1]),
    .in_valid    (tile_in_valid[1]),
    .err_data    (tile_err_data[1]),
    .err_valid   (tile_err_valid[1]),
    .out_data    (tile_out_data[1]),
    .out_valid   (tile_out_valid[1]),
    .cfg_k       (tile_cfg_k[1]),
    .cfg_mu      (tile_cfg_mu[1]),
    .cfg_fir_mu  (tile_cfg_fir_mu[1]),
    .cfg_delay   (tile_cfg_delay[1]),
    .cfg_track   (tile_cfg_track[1]),
    .cfg_adapt   (tile_cfg_adapt[1]),
    .seed_a      (tile_seed_a[1]),
    .seed_valid  (tile_seed_valid[1]),
    .seed_load   (tile_seed_load[1]),
    .coef_a      (tile_coef_a[1]),
    .coef_active (tile_coef_active[1]),
    .test_mode   (test_mode),
    .scan_en     (scan_en_tile_q[1]),
    .scan_in     (tile_scan_in[1]),
    .scan_out    (tile_scan_out[1])
  );

  pair_bypass u_pair2 (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .scan_en          (scan_en_aon_q),
    .pin_in_data      (pair2_in_data),
    .pin_in_valid     (pair2_in_valid),
    .pin_err_data     (pair2_err_data),
    .pin_err_valid    (pair2_err_valid),
    .pin_out_data     (pair2_out_data),
    .pin_out_valid    (pair2_out_valid),
    .tile_in_data     (tile_in_data[2]),
    .tile_in_valid    (tile_in_valid[2]),
    .tile_err_data    (tile_err_data[2]),
    .tile_err_valid   (tile_err_valid[2]),
    .tile_out_data    (tile_out_data[2]),
    .tile_out_valid   (tile_out_valid[2]),
    .tile_coef_a      (tile_coef_a[2]),
    .tile_coef_active (tile_coef_active[2]),
    .tile_scan_out    (tile_scan_out[2]),
    .tile_cfg_k       (tile_cfg_k[2]),
    .tile_cfg_mu      (tile_cfg_mu[2]),
    .tile_cfg_fir_mu  (tile_cfg_fir_mu[2]),
    .tile_cfg_delay   (tile_cfg_delay[2]),
    .tile_cfg_track   (tile_cfg_track[2]),
    .tile_cfg_adapt   (tile_cfg_adapt[2]),
    .tile_seed_a      (tile_seed_a[2]),
    .tile_seed_valid  (tile_seed_valid[2]),
    .tile_seed_load   (tile_seed_load[2]),
    .isolate_n        (isolate_n),
    .bypass_sel       (bypass_sel),
    .startup_load     (startup_load),
    .reg_k            (cfg_k[2*K_W +: K_W]),
    .reg_mu           (cfg_mu[2*MU_W +: MU_W]),
    .reg_fir_mu       (cfg_fir_mu[2*MU_W +: MU_W]),
    .reg_delay        (cfg_delay[2*DELAY_W +: DELAY_W]),
    .reg_track        (cfg_track[2]),
    .reg_adapt        (cfg_adapt[2]),
    .seed_src         (seed_src),
    .seed_cmd         (seed_cmd[2]),
    .sw_seed_a        (sw_seed_a[2*PAIR_SEED_W +: PAIR_SEED_W]),
    .sw_seed_valid    (sw_seed_valid[2*NOTCHES +: NOTCHES]),
    .fft_seed_a       (fft_seed_a[2*PAIR_SEED_W +: PAIR_SEED_W]),
    .fft_seed_valid   (fft_seed_valid[2*NOTCHES +: NOTCHES]),
    .coef_a           (coef_a[2*PAIR_SEED_W +: PAIR_SEED_W]),
    .coef_active      (coef_active[2*NOTCHES +: NOTCHES]),
    .chain_out        (chain_out[2])
  );

  nbic_tile u_tile2 (
    .clk         (clk),
    .rst_n       (tile_rst_n),
    .in_data     (tile_in_data[2]),
    .in_valid    (tile_in_valid[2]),
    .err_data    (tile_err_data[2]),
    .err_valid   (tile_err_valid[2]),
    .out_data    (tile_out_data[2]),
    .out_valid   (tile_out_valid[2]),
    .cfg_k       (tile_cfg_k[2]),
    .cfg_mu      (tile_cfg_mu[2]),
    .cfg_fir_mu  (tile_cfg_fir_mu[2]),
    .cfg_delay   (tile_cfg_delay[2]),
    .cfg_track   (tile_cfg_track[2]),
    .cfg_adapt   (tile_cfg_adapt[2]),
    .seed_a      (tile_seed_a[2]),
    .seed_valid  (tile_seed_valid[2]),
    .seed_load   (tile_seed_load[2]),
    .coef_a      (tile_coef_a[2]),
    .coef_active (tile_coef_active[2]),
    .test_mode   (test_mode),
    .scan_en     (scan_en_tile_q[2]),
    .scan_in     (tile_scan_in[2]),
    .scan_out    (tile_scan_out[2])
  );

  pair_bypass u_pair3 (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .scan_en          (scan_en_aon_q),
    .pin_in_data      (pair3_in_data),
    .pin_in_valid     (pair3_in_valid),
    .pin_err_data     (pair3_err_data),
    .pin_err_valid    (pair3_err_valid),
    .pin_out_data     (pair3_out_data),
    .pin_out_valid    (pair3_out_valid),
    .tile_in_data     (tile_in_data[3]),
    .tile_in_valid    (tile_in_valid[3]),
    .tile_err_data    (tile_err_data[3]),
    .tile_err_valid   (tile_err_valid[3]),
    .tile_out_data    (tile_out_data[3]),
    .tile_out_valid   (tile_out_valid[3]),
    .tile_coef_a      (tile_coef_a[3]),
    .tile_coef_active (tile_coef_active[3]),
    .tile_scan_out    (tile_scan_out[3]),
    .tile_cfg_k       (tile_cfg_k[3]),
    .tile_cfg_mu      (tile_cfg_mu[3]),
    .tile_cfg_fir_mu  (tile_cfg_fir_mu[3]),
    .tile_cfg_delay   (tile_cfg_delay[3]),
    .tile_cfg_track   (tile_cfg_track[3]),
    .tile_cfg_adapt   (tile_cfg_adapt[3]),
    .tile_seed_a      (tile_seed_a[3]),
    .tile_seed_valid  (tile_seed_valid[3]),
    .tile_seed_load   (tile_seed_load[3]),
    .isolate_n        (isolate_n),
    .bypass_sel       (bypass_sel),
    .startup_load     (startup_load),
    .reg_k            (cfg_k[3*K_W +: K_W]),
    .reg_mu           (cfg_mu[3*MU_W +: MU_W]),
    .reg_fir_mu       (cfg_fir_mu[3*MU_W +: MU_W]),
    .reg_delay        (cfg_delay[3*DELAY_W +: DELAY_W]),
    .reg_track        (cfg_track[3]),
    .reg_adapt        (cfg_adapt[3]),
    .seed_src         (seed_src),
    .seed_cmd         (seed_cmd[3]),
    .sw_seed_a        (sw_seed_a[3*PAIR_SEED_W +: PAIR_SEED_W]),
    .sw_seed_valid    (sw_seed_valid[3*NOTCHES +: NOTCHES]),
    .fft_seed_a       (fft_seed_a[3*PAIR_SEED_W +: PAIR_SEED_W]),
    .fft_seed_valid   (fft_seed_valid[3*NOTCHES +: NOTCHES]),
    .coef_a           (coef_a[3*PAIR_SEED_W +: PAIR_SEED_W]),
    .coef_active      (coef_active[3*NOTCHES +: NOTCHES]),
    .chain_out        (chain_out[3])
  );

  nbic_tile u_tile3 (
    .clk         (clk),
    .rst_n       (tile_rst_n),
    .in_data     (tile_in_data[3]),
    .in_valid    (tile_in_valid[3]),
    .err_data    (tile_err_data[3]),
    .err_valid   (tile_err_valid[3]),
    .out_data    (tile_out_data[3]),
    .out_valid   (tile_out_valid[3]),
    .cfg_k       (tile_cfg_k[3]),
    .cfg_mu      (tile_cfg_mu[3]),
    .cfg_fir_mu  (tile_cfg_fir_mu[3]),
    .cfg_delay   (tile_cfg_delay[3]),
    .cfg_track   (tile_cfg_track[3]),
    .cfg_adapt   (tile_cfg_adapt[3]),
    .seed_a      (tile_seed_a[3]),
    .seed_valid  (tile_seed_valid[3]),
    .seed_load   (tile_seed_load[3]),
    .coef_a      (tile_coef_a[3]),
    .coef_active (tile_coef_active[3]),
    .test_mode   (test_mode),
    .scan_en     (scan_en_tile_q[3]),
    .scan_in     (tile_scan_in[3]),
    .scan_out    (tile_scan_out[3])
  );

  pair_bypass u_pair4 (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .scan_en          (scan_en_aon_q),
    .pin_in_data      (pair4_in_data),
    .pin_in_valid     (pair4_in_valid),
    .pin_err_data     (pair4_err_data),
    .pin_err_valid    (pair4_err_valid),
    .pin_out_data     (pair4_out_data),
    .pin_out_valid    (pair4_out_valid),
    .tile_in_data     (tile_in_data[4]),
    .tile_in_valid    (tile_in_valid[4]),
    .tile_err_data    (tile_err_data[4]),
    .tile_err_valid   (tile_err_valid[4]),
    .tile_out_data    (tile_out_data[4]),
    .tile_out_valid   (tile_out_valid[4]),
    .tile_coef_a      (tile_coef_a[4]),
    .tile_coef_active (tile_coef_active[4]),
    .tile_scan_out    (tile_scan_out[4]),
    .tile_cfg_k       (tile_cfg_k[4]),
    .tile_cfg_mu      (tile_cfg_mu[4]),
    .tile_cfg_fir_mu  (tile_cfg_fir_mu[4]),
    .tile_cfg_delay   (tile_cfg_delay[4]),
    .tile_cfg_track   (tile_cfg_track[4]),
    .tile_cfg_adapt   (tile_cfg_adapt[4]),
    .tile_seed_a      (tile_seed_a[4]),
    .tile_seed_valid  (tile_seed_valid[4]),
    .tile_seed_load   (tile_seed_load[4]),
    .isolate_n        (isolate_n),
    .bypass_sel       (bypass_sel),
    .startup_load     (startup_load),
    .reg_k            (cfg_k[4*K_W +: K_W]),
    .reg_mu           (cfg_mu[4*MU_W +: MU_W]),
    .reg_fir_mu       (cfg_fir_mu[4*MU_W +: MU_W]),
    .reg_delay        (cfg_delay[4*DELAY_W +: DELAY_W]),
    .reg_track        (cfg_track[4]),
    .reg_adapt        (cfg_adapt[4]),
    .seed_src         (seed_src),
    .seed_cmd         (seed_cmd[4]),
    .sw_seed_a        (sw_seed_a[4*PAIR_SEED_W +: PAIR_SEED_W]),
    .sw_seed_valid    (sw_seed_valid[4*NOTCHES +: NOTCHES]),
    .fft_seed_a       (fft_seed_a[4*PAIR_SEED_W +: PAIR_SEED_W]),
    .fft_seed_valid   (fft_seed_valid[4*NOTCHES +: NOTCHES]),
    .coef_a           (coef_a[4*PAIR_SEED_W +: PAIR_SEED_W]),
    .coef_active      (coef_active[4*NOTCHES +: NOTCHES]),
    .chain_out        (chain_out[4])
  );

  nbic_tile u_tile4 (
    .clk         (clk),
    .rst_n       (tile_rst_n),
    .in_data     (tile_in_data[4]),
    .in_valid    (tile_in_valid[4]),
    .err_data    (tile_err_data[4]),
    .err_valid   (tile_err_valid[4]),
    .out_data    (tile_out_data[4]),
    .out_valid   (tile_out_valid[4]),
    .cfg_k       (tile_cfg_k[4]),
    .cfg_mu      (tile_cfg_mu[4]),
    .cfg_fir_mu  (tile_cfg_fir_mu[4]),
    .cfg_delay   (tile_cfg_delay[4]),
    .cfg_track   (tile_cfg_track[4]),
    .cfg_adapt   (tile_cfg_adapt[4]),
    .seed_a      (tile_seed_a[4]),
    .seed_valid  (tile_seed_valid[4]),
    .seed_load   (tile_seed_load[4]),
    .coef_a      (tile_coef_a[4]),
    .coef_active (tile_coef_active[4]),
    .test_mode   (test_mode),
    .scan_en     (scan_en_tile_q[4]),
    .scan_in     (tile_scan_in[4]),
    .scan_out    (tile_scan_out[4])
  );

  pair_bypass u_pair5 (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .scan_en          (scan_en_aon_q),
    .pin_in_data      (pair5_in_data),
    .pin_in_valid     (pair5_in_valid),
    .pin_err_data     (pair5_err_data),
    .pin_err_valid    (pair5_err_valid),
    .pin_out_data     (pair5_out_data),
    .pin_out_valid    (pair5_out_valid),
    .tile_in_data     (tile_in_data[5]),
    .tile_in_valid    (tile_in_valid[5]),
    .tile_err_data    (tile_err_data[5]),
    .tile_err_valid   (tile_err_valid[5]),
    .tile_out_data    (tile_out_data[5]),
    .tile_out_valid   (tile_out_valid[5]),
    .tile_coef_a      (tile_coef_a[5]),
    .tile_coef_active (tile_coef_active[5]),
    .tile_scan_out    (tile_scan_out[5]),
    .tile_cfg_k       (tile_cfg_k[5]),
    .tile_cfg_mu      (tile_cfg_mu[5]),
    .tile_cfg_fir_mu  (tile_cfg_fir_mu[5]),
    .tile_cfg_delay   (tile_cfg_delay[5]),
    .tile_cfg_track   (tile_cfg_track[5]),
    .tile_cfg_adapt   (tile_cfg_adapt[5]),
    .tile_seed_a      (tile_seed_a[5]),
    .tile_seed_valid  (tile_seed_valid[5]),
    .tile_seed_load   (tile_seed_load[5]),
    .isolate_n        (isolate_n),
    .bypass_sel       (bypass_sel),
    .startup_load     (startup_load),
    .reg_k            (cfg_k[5*K_W +: K_W]),
    .reg_mu           (cfg_mu[5*MU_W +: MU_W]),
    .reg_fir_mu       (cfg_fir_mu[5*MU_W +: MU_W]),
    .reg_delay        (cfg_delay[5*DELAY_W +: DELAY_W]),
    .reg_track        (cfg_track[5]),
    .reg_adapt        (cfg_adapt[5]),
    .seed_src         (seed_src),
    .seed_cmd         (seed_cmd[5]),
    .sw_seed_a        (sw_seed_a[5*PAIR_SEED_W +: PAIR_SEED_W]),
    .sw_seed_valid    (sw_seed_valid[5*NOTCHES +: NOTCHES]),
    .fft_seed_a       (fft_seed_a[5*PAIR_SEED_W +: PAIR_SEED_W]),
    .fft_seed_valid   (fft_seed_valid[5*NOTCHES +: NOTCHES]),
    .coef_a           (coef_a[5*PAIR_SEED_W +: PAIR_SEED_W]),
    .coef_active      (coef_active[5*NOTCHES +: NOTCHES]),
    .chain_out        (chain_out[5])
  );

  nbic_tile u_tile5 (
    .clk         (clk),
    .rst_n       (tile_rst_n),
    .in_data     (tile_in_data[5]),
    .in_valid    (tile_in_valid[5]),
    .err_data    (tile_err_data[5]),
    .err_valid   (tile_err_valid[5]),
    .out_data    (tile_out_data[5]),
    .out_valid   (tile_out_valid[5]),
    .cfg_k       (tile_cfg_k[5]),
    .cfg_mu      (tile_cfg_mu[5]),
    .cfg_fir_mu  (tile_cfg_fir_mu[5]),
    .cfg_delay   (tile_cfg_delay[5]),
    .cfg_track   (tile_cfg_track[5]),
    .cfg_adapt   (tile_cfg_adapt[5]),
    .seed_a      (tile_seed_a[5]),
    .seed_valid  (tile_seed_valid[5]),
    .seed_load   (tile_seed_load[5]),
    .coef_a      (tile_coef_a[5]),
    .coef_active (tile_coef_active[5]),
    .test_mode   (test_mode),
    .scan_en     (scan_en_tile_q[5]),
    .scan_in     (tile_scan_in[5]),
    .scan_out    (tile_scan_out[5])
  );

  pair_bypass u_pair6 (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .scan_en          (scan_en_aon_q),
    .pin_in_data      (pair6_in_data),
    .pin_in_valid     (pair6_in_valid),
    .pin_err_data     (pair6_err_data),
    .pin_err_valid    (pair6_err_valid),
    .pin_out_data     (pair6_out_data),
    .pin_out_valid    (pair6_out_valid),
    .tile_in_data     (tile_in_data[6]),
    .tile_in_valid    (tile_in_valid[6]),
    .tile_err_data    (tile_err_data[6]),
    .tile_err_valid   (tile_err_valid[6]),
    .tile_out_data    (tile_out_data[6]),
    .tile_out_valid   (tile_out_valid[6]),
    .tile_coef_a      (tile_coef_a[6]),
    .tile_coef_active (tile_coef_active[6]),
    .tile_scan_out    (tile_scan_out[6]),
    .tile_cfg_k       (tile_cfg_k[6]),
    .tile_cfg_mu      (tile_cfg_mu[6]),
    .tile_cfg_fir_mu  (tile_cfg_fir_mu[6]),
    .tile_cfg_delay   (tile_cfg_delay[6]),
    .tile_cfg_track   (tile_cfg_track[6]),
    .tile_cfg_adapt   (tile_cfg_adapt[6]),
    .tile_seed_a      (tile_seed_a[6]),
    .tile_seed_valid  (tile_seed_valid[6]),
    .tile_seed_load   (tile_seed_load[6]),
    .isolate_n        (isolate_n),
    .bypass_sel       (bypass_sel),
    .startup_load     (startup_load),
    .reg_k            (cfg_k[6*K_W +: K_W]),
    .reg_mu           (cfg_mu[6*MU_W +: MU_W]),
    .reg_fir_mu       (cfg_fir_mu[6*MU_W +: MU_W]),
    .reg_delay        (cfg_delay[6*DELAY_W +: DELAY_W]),
    .reg_track        (cfg_track[6]),
    .reg_adapt        (cfg_adapt[6]),
    .seed_src         (seed_src),
    .seed_cmd         (seed_cmd[6]),
    .sw_seed_a        (sw_seed_a[6*PAIR_SEED_W +: PAIR_SEED_W]),
    .sw_seed_valid    (sw_seed_valid[6*NOTCHES +: NOTCHES]),
    .fft_seed_a       (fft_seed_a[6*PAIR_SEED_W +: PAIR_SEED_W]),
    .fft_seed_valid   (fft_seed_valid[6*NOTCHES +: NOTCHES]),
    .coef_a           (coef_a[6*PAIR_SEED_W +: PAIR_SEED_W]),
    .coef_active      (coef_active[6*NOTCHES +: NOTCHES]),
    .chain_out        (chain_out[6])
  );

  nbic_tile u_tile6 (
    .clk         (clk),
    .rst_n       (tile_rst_n),
    .in_data     (tile_in_data[6]),
    .in_valid    (tile_in_valid[6]),
    .err_data    (tile_err_data[6]),
    .err_valid   (tile_err_valid[6]),
    .out_data    (tile_out_data[6]),
    .out_valid   (tile_out_valid[6]),
    .cfg_k       (tile_cfg_k[6]),
    .cfg_mu      (tile_cfg_mu[6]),
    .cfg_fir_mu  (tile_cfg_fir_mu[6]),
    .cfg_delay   (tile_cfg_delay[6]),
    .cfg_track   (tile_cfg_track[6]),
    .cfg_adapt   (tile_cfg_adapt[6]),
    .seed_a      (tile_seed_a[6]),
    .seed_valid  (tile_seed_valid[6]),
    .seed_load   (tile_seed_load[6]),
    .coef_a      (tile_coef_a[6]),
    .coef_active (tile_coef_active[6]),
    .test_mode   (test_mode),
    .scan_en     (scan_en_tile_q[6]),
    .scan_in     (tile_scan_in[6]),
    .scan_out    (tile_scan_out[6])
  );

  pair_bypass u_pair7 (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .scan_en          (scan_en_aon_q),
    .pin_in_data      (pair7_in_data),
    .pin_in_valid     (pair7_in_valid),
    .pin_err_data     (pair7_err_data),
    .pin_err_valid    (pair7_err_valid),
    .pin_out_data     (pair7_out_data),
    .pin_out_valid    (pair7_out_valid),
    .tile_in_data     (tile_in_data[7]),
    .tile_in_valid    (tile_in_valid[7]),
    .tile_err_data    (tile_err_data[7]),
    .tile_err_valid   (tile_err_valid[7]),
    .tile_out_data    (tile_out_data[7]),
    .tile_out_valid   (tile_out_valid[7]),
    .tile_coef_a      (tile_coef_a[7]),
    .tile_coef_active (tile_coef_active[7]),
    .tile_scan_out    (tile_scan_out[7]),
    .tile_cfg_k       (tile_cfg_k[7]),
    .tile_cfg_mu      (tile_cfg_mu[7]),
    .tile_cfg_fir_mu  (tile_cfg_fir_mu[7]),
    .tile_cfg_delay   (tile_cfg_delay[7]),
    .tile_cfg_track   (tile_cfg_track[7]),
    .tile_cfg_adapt   (tile_cfg_adapt[7]),
    .tile_seed_a      (tile_seed_a[7]),
    .tile_seed_valid  (tile_seed_valid[7]),
    .tile_seed_load   (tile_seed_load[7]),
    .isolate_n        (isolate_n),
    .bypass_sel       (bypass_sel),
    .startup_load     (startup_load),
    .reg_k            (cfg_k[7*K_W +: K_W]),
    .reg_mu           (cfg_mu[7*MU_W +: MU_W]),
    .reg_fir_mu       (cfg_fir_mu[7*MU_W +: MU_W]),
    .reg_delay        (cfg_delay[7*DELAY_W +: DELAY_W]),
    .reg_track        (cfg_track[7]),
    .reg_adapt        (cfg_adapt[7]),
    .seed_src         (seed_src),
    .seed_cmd         (seed_cmd[7]),
    .sw_seed_a        (sw_seed_a[7*PAIR_SEED_W +: PAIR_SEED_W]),
    .sw_seed_valid    (sw_seed_valid[7*NOTCHES +: NOTCHES]),
    .fft_seed_a       (fft_seed_a[7*PAIR_SEED_W +: PAIR_SEED_W]),
    .fft_seed_valid   (fft_seed_valid[7*NOTCHES +: NOTCHES]),
    .coef_a           (coef_a[7*PAIR_SEED_W +: PAIR_SEED_W]),
    .coef_active      (coef_active[7*NOTCHES +: NOTCHES]),
    .chain_out        (chain_out[7])
  );

  nbic_tile u_tile7 (
    .clk         (clk),
    .rst_n       (tile_rst_n),
    .in_data     (tile_in_data[7]),
    .in_valid    (tile_in_valid[7]),
    .err_data    (tile_err_data[7]),
    .err_valid   (tile_err_valid[7]),
    .out_data    (tile_out_data[7]),
    .out_valid   (tile_out_valid[7]),
    .cfg_k       (tile_cfg_k[7]),
    .cfg_mu      (tile_cfg_mu[7]),
    .cfg_fir_mu  (tile_cfg_fir_mu[7]),
    .cfg_delay   (tile_cfg_delay[7]),
    .cfg_track   (tile_cfg_track[7]),
    .cfg_adapt   (tile_cfg_adapt[7]),
    .seed_a      (tile_seed_a[7]),
    .seed_valid  (tile_seed_valid[7]),
    .seed_load   (tile_seed_load[7]),
    .coef_a      (tile_coef_a[7]),
    .coef_active (tile_coef_active[7]),
    .test_mode   (test_mode),
    .scan_en     (scan_en_tile_q[7]),
    .scan_in     (tile_scan_in[7]),
    .scan_out    (tile_scan_out[7])
  );

endmodule
