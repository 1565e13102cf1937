// Sizes and formats shared by the canceller's units.
package nbic_pkg;

  // SIZE
  localparam int NOTCHES = 3;
  localparam int PAIRS   = 8;

  // PORT WORDS
  localparam int X_W = 12;  // in_data, LSB 2^-11
  localparam int Y_W = 14;  // out_data, LSB 2^-13
  localparam int E_W = 8;   // err_data, LSB 2^-11

  // NOTCH SECTION
  localparam int SEC_W = 16;  // section input and output, LSB 2^-13
  localparam int S_W   = 20;  // loop state, LSB 2^-13
  localparam int T_W   = 22;  // precomputed term, LSB 2^-13
  localparam int A_W   = 18;  // coefficient a, LSB 2^-16
  localparam int B_W   = 14;  // loop coefficient rho*a, LSB 2^-12
  localparam int G_W   = 10;  // gradient word

  localparam int A_MAX = (1 << (A_W - 1)) - 1;

  // ISI EQUALIZER
  localparam int FIR_TAPS = 8;
  localparam int W_W      = 16;  // weight, LSB 2^-14

  // LATENCIES
  localparam int TILE_LATENCY = 3 * NOTCHES + 5;
  localparam int GRAD_ROWS    = 64;

  // CONFIGURATION FIELDS
  localparam int K_W     = 2;
  localparam int MU_W    = 4;
  localparam int DELAY_W = 5;

  localparam int SCAN_CHAINS = 4;

endpackage
