// Scan shift through every chain of the stitched netlists, starting from the reset state.
`timescale 1ns / 1ps

package scan_shift_pkg;

  localparam real HALF_PERIOD  = 5.0;  // shift clock, 100 MHz
  localparam real CLK_PERIOD   = 1.25; // capture at speed
  localparam int  RESET_CYCLES = 16;
  localparam int  ENABLE_EDGES = 2;    // the top's enable passes a pipeline register
  localparam int  ALTERNATING  = 32;
  localparam int  LONGEST_WALK = 8;
  localparam int  MARGIN       = 64;   // pattern bits beyond the longest chain, and lags searched beyond it

  typedef bit   pattern_t[];
  typedef logic capture_t[];

  // Alternating bits, a walking one, a walking zero, then a pseudo-random
  // tail seeded by the chain, so that crossed chains are told apart.
  function automatic pattern_t make_pattern(int chain, int length);
    pattern_t    pattern = new[length];
    bit   [31:0] lfsr = 32'h1D87_2B41 ^ (32'h9E37_79B9 * (chain + 1));
    int          index = 0;

    for (int i = 0; i < ALTERNATING; i++) begin
      if (index < length)
        pattern[index++] = bit'((i + chain) % 2);
    end
    for (int level = 1; level >= 0; level--) begin
      for (int gap = 1; gap <= LONGEST_WALK; gap++) begin
        if (index < length)
          pattern[index++] = bit'(level);
        for (int i = 0; i < gap; i++) begin
          if (index < length)
            pattern[index++] = bit'(!level);
        end
      end
    end
    while (index < length) begin
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      pattern[index++] = lfsr[0];
    end
    return pattern;
  endfunction

  // The lag at which the pattern leaves the chain whole, in either polarity,
  // or -1. The first lag bits are the chain's reset state.
  function automatic void find_lag(capture_t captured, pattern_t pattern, int search,
                                   output int lag, output bit inverted);
    lag      = -1;
    inverted = 1'b0;
    for (int candidate = 0; candidate <= search && lag < 0; candidate++) begin
      for (int polarity = 0; polarity < 2 && lag < 0; polarity++) begin
        bit whole;
        whole = 1'b1;
        for (int i = 0; i < pattern.size() && whole; i++) begin
          if (captured[candidate + i] !== logic'(pattern[i] ^ bit'(polarity)))
            whole = 1'b0;
        end
        if (whole) begin
          lag      = candidate;
          inverted = bit'(polarity);
        end
      end
    end
  endfunction

  // Each scan flop passes its bit on from QN, so a chain of odd length
  // inverts. Every flop on a chain has a synchronous reset or samples a
  // driven pin, so no bit shifted out ahead of the pattern may be unknown.
  function automatic int check_chain(string name, capture_t captured, pattern_t pattern,
                                     int search, int expected);
    int lag;
    bit inverted;
    int unknown = 0;
    bit expected_inversion = bit'(expected % 2);

    find_lag(captured, pattern, search, lag, inverted);
    if (lag < 0) begin
      $error("%s: the pattern never came out whole within %0d shifts (expected length %0d)",
             name, search, expected);
      return 1;
    end
    for (int i = 0; i < lag; i++) begin
      if ($isunknown(captured[i]))
        unknown++;
    end
    $display("%s: length %0d, %s, reset state %0d of %0d bits unknown", name, lag,
             inverted ? "inverted" : "not inverted", unknown, lag);
    if (unknown > 0) begin
      $error("%s: %0d bits of the reset state are unknown", name, unknown);
      return 1;
    end
    if (lag != expected || inverted != expected_inversion) begin
      $error("%s: measured length %0d %s, the stitch record gives %0d %s", name, lag,
             inverted ? "inverted" : "not inverted", expected,
             expected_inversion ? "inverted" : "not inverted");
      return 1;
    end
    return 0;
  endfunction

  function automatic int plusarg_length(string name);
    int length;
    if (!$value$plusargs({name, "=%d"}, length) || length <= 0)
      $fatal(1, "no chain length +%s=N", name);
    return length;
  endfunction

  // The pattern, then the pattern inverted, so that the chains hold data
  // with transitions when the shift ends.
  function automatic bit load_bit(pattern_t pattern, int n);
    return n < pattern.size() ? pattern[n] : !pattern[n - pattern.size()];
  endfunction

  function automatic bit enable_held();
    return $test$plusargs("hold_scan_enable");
  endfunction

endpackage

// Scan enable at each chain's first and last flop in the launch-off-shift cycle.
module scan_enable_check #(
  parameter int ENDS = 8
) (
  input bit launch,
  input bit capture
);

  wire [ENDS-1:0] enable;
  wire [ENDS-1:0] clock;
  int             capture_edges [ENDS];
  int             failures = 0;

  // The flops are traced from the netlist when the run is built.
  scan_chain_ends #(.ENDS(ENDS)) ends (
    .enable (enable),
    .clock  (clock)
  );

  // EDGE CHECKS
  // Each flop is checked on its own clock pin, so a chain on reg_clk is
  // judged at its own capture edge. Values are sampled ahead of the edge,
  // as the flop samples them.
  for (genvar i = 0; i < ENDS; i++) begin : end_flop
    assert property (@(posedge clock[i]) launch |-> enable[i] === 1'b1)
      else begin
        failures++;
        $error("%s: scan enable %b at the launch edge", ends.flop_name(i), $sampled(enable[i]));
      end

    assert property (@(posedge clock[i]) capture |-> enable[i] === 1'b0)
      else begin
        failures++;
        $error("%s: scan enable %b at the capture edge", ends.flop_name(i), $sampled(enable[i]));
      end

    always @(posedge clock[i]) begin
      if (capture)
        capture_edges[i]++;
    end
  end

  function automatic int report();
    int captured = 0;
    foreach (capture_edges[i]) begin
      if (capture_edges[i] == 1)
        captured++;
      else
        $display("%s: %0d capture edges", ends.flop_name(i), capture_edges[i]);
    end
    $display("launch off shift: %0d of %0d chain ends captured once, scan enable failures %0d",
             captured, ENDS, failures);
    return failures + ENDS - captured;
  endfunction

endmodule

module scan_shift_tb;

  import nbic_pkg::*;
  import scan_shift_pkg::*;

  localparam int TILE_CHAINS = 16;
  localparam int AON_CHAINS  = 4;
  localparam int CHAINS      = TILE_CHAINS + AON_CHAINS;

  // CLOCKS
  // Both clocks run at the shift rate with rising edges together. In the
  // capture cycle each clock gives one more rising edge at its own period
  // after the last shift edge, clk at 1.25 ns and reg_clk at 2.5 ns.
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  bit   capture_cycle = 1'b0;

  always begin
    #HALF_PERIOD;
    clk     = 1'b1;
    reg_clk = 1'b1;
    if (capture_cycle) begin
      #(CLK_PERIOD / 2) clk = 1'b0;
      #(CLK_PERIOD / 2) clk = 1'b1;
      reg_clk = 1'b0;
      #(CLK_PERIOD / 2) clk = 1'b0;
      #(CLK_PERIOD / 2) reg_clk = 1'b1;
    end
    #HALF_PERIOD;
    clk     = 1'b0;
    reg_clk = 1'b0;
  end

  // PORTS
  logic [X_W-1:0] in_data   [PAIRS];
  logic           in_valid  [PAIRS];
  logic [E_W-1:0] err_data  [PAIRS];
  logic           err_valid [PAIRS];
  logic [Y_W-1:0] out_data  [PAIRS];
  logic           out_valid [PAIRS];

  logic [11:0] s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;

  logic        rst_n;
  logic        reg_rst_n;
  logic        tile_rail_en;
  logic        tile_rail_good;
  logic        irq;
  logic        test_mode;
  logic        scan_en_aon;
  logic        scan_en_tile;
  logic [3:0]  scan_aon_in;
  logic [3:0]  scan_aon_out;
  logic [15:0] scan_tile_in;
  logic [15:0] scan_tile_out;

  nbic_top dut (
    .pair0_in_data   (in_data[0]),
    .pair0_in_valid  (in_valid[0]),
    .pair0_err_data  (err_data[0]),
    .pair0_err_valid (err_valid[0]),
    .pair0_out_data  (out_data[0]),
    .pair0_out_valid (out_valid[0]),
    .pair1_in_data   (in_data[1]),
    .pair1_in_valid  (in_valid[1]),
    .pair1_err_data  (err_data[1]),
    .pair1_err_valid (err_valid[1]),
    .pair1_out_data  (out_data[1]),
    .pair1_out_valid (out_valid[1]),
    .pair2_in_data   (in_data[2]),
    .pair2_in_valid  (in_valid[2]),
    .pair2_err_data  (err_data[2]),
    .pair2_err_valid (err_valid[2]),
    .pair2_out_data  (out_data[2]),
    .pair2_out_valid (out_valid[2]),
    .pair3_in_data   (in_data[3]),
    .pair3_in_valid  (in_valid[3]),
    .pair3_err_data  (err_data[3]),
    .pair3_err_valid (err_valid[3]),
    .pair3_out_data  (out_data[3]),
    .pair3_out_valid (out_valid[3]),
    .pair4_in_data   (in_data[4]),
    .pair4_in_valid  (in_valid[4]),
    .pair4_err_data  (err_data[4]),
    .pair4_err_valid (err_valid[4]),
    .pair4_out_data  (out_data[4]),
    .pair4_out_valid (out_valid[4]),
    .pair5_in_data   (in_data[5]),
    .pair5_in_valid  (in_valid[5]),
    .pair5_err_data  (err_data[5]),
    .pair5_err_valid (err_valid[5]),
    .pair5_out_data  (out_data[5]),
    .pair5_out_valid (out_valid[5]),
    .pair6_in_data   (in_data[6]),
    .pair6_in_valid  (in_valid[6]),
    .pair6_err_data  (err_data[6]),
    .pair6_err_valid (err_valid[6]),
    .pair6_out_data  (out_data[6]),
    .pair6_out_valid (out_valid[6]),
    .pair7_in_data   (in_data[7]),
    .pair7_in_valid  (in_valid[7]),
    .pair7_err_data  (err_data[7]),
    .pair7_err_valid (err_valid[7]),
    .pair7_out_data  (out_data[7]),
    .pair7_out_valid (out_valid[7]),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .clk             (clk),
    .reg_clk         (reg_clk),
    .rst_n           (rst_n),
    .reg_rst_n       (reg_rst_n),
    .tile_rail_en    (tile_rail_en),
    .tile_rail_good  (tile_rail_good),
    .irq             (irq),
    .test_mode       (test_mode),
    .scan_en_aon     (scan_en_aon),
    .scan_en_tile    (scan_en_tile),
    .scan_aon_in     (scan_aon_in),
    .scan_aon_out    (scan_aon_out),
    .scan_tile_in    (scan_tile_in),
    .scan_tile_out   (scan_tile_out)
  );

  // CHAIN ENDS
  bit launch  = 1'b0;
  bit capture = 1'b0;

  scan_enable_check #(.ENDS(2 * CHAINS)) chain_ends (
    .launch  (launch),
    .capture (capture)
  );

  // EXPECTED LENGTHS
  // Top tile chain k passes chain k mod 4 of two identical tiles.
  int       expected [CHAINS];
  string    name     [CHAINS];
  pattern_t pattern  [CHAINS];
  capture_t captured [CHAINS];
  int       longest;
  int       search;
  int       cycles;
  int       failures;

  initial begin
    for (int k = 0; k < TILE_CHAINS; k++) begin
      expected[k] = 2 * plusarg_length($sformatf("tile_length%0d", k % SCAN_CHAINS));
      name[k]     = $sformatf("scan_tile chain %0d", k);
    end
    for (int k = 0; k < AON_CHAINS; k++) begin
      expected[TILE_CHAINS + k] = plusarg_length($sformatf("aon_length%0d", k));
      name[TILE_CHAINS + k]     = $sformatf("scan_aon chain %0d", k);
    end
    longest = 0;
    foreach (expected[c])
      longest = expected[c] > longest ? expected[c] : longest;
    search = longest + MARGIN;
    cycles = longest + MARGIN + search;
    foreach (pattern[c]) begin
      pattern[c]  = make_pattern(c, longest + MARGIN);
      captured[c] = new[cycles];
    end

    // RESET
    // test_mode opens the clamps, raises the rail request and hands the tile
    // reset to the synchronized rst_n.
    for (int p = 0; p < PAIRS; p++) begin
      in_data[p]   = '0;
      in_valid[p]  = 1'b0;
      err_data[p]  = '0;
      err_valid[p] = 1'b0;
    end
    s_axil_awaddr  = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata   = '0;
    s_axil_wstrb   = '0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b0;
    s_axil_araddr  = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b0;
    tile_rail_good = 1'b1;
    test_mode      = 1'b1;
    rst_n          = 1'b0;
    reg_rst_n      = 1'b0;
    scan_en_aon    = 1'b0;
    scan_en_tile   = 1'b0;
    scan_aon_in    = '0;
    scan_tile_in   = '0;
    repeat (RESET_CYCLES) @(posedge clk);

    // SHIFT
    // The resets stay asserted, so the first bits out are the reset state.
    @(negedge clk);
    scan_en_aon  = 1'b1;
    scan_en_tile = 1'b1;
    repeat (ENABLE_EDGES) @(posedge clk);
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      for (int k = 0; k < TILE_CHAINS; k++) begin
        captured[k][n]  = scan_tile_out[k];
        scan_tile_in[k] = load_bit(pattern[k], n);
      end
      for (int k = 0; k < AON_CHAINS; k++) begin
        captured[TILE_CHAINS + k][n] = scan_aon_out[k];
        scan_aon_in[k] = load_bit(pattern[TILE_CHAINS + k], n);
      end
    end

    // LAUNCH OFF SHIFT
    // The enable pins drop half a shift cycle ahead of the last shift edge.
    // Their pipeline registers keep the flops shifting on that edge, which
    // launches, and clear the flops' enables before the capture edges.
    capture_cycle = 1'b1;
    launch        = 1'b1;
    if (!enable_held()) begin
      scan_en_aon  = 1'b0;
      scan_en_tile = 1'b0;
    end
    @(posedge clk);
    @(negedge clk);
    launch  = 1'b0;
    capture = 1'b1;
    @(posedge reg_clk);
    #(CLK_PERIOD / 2);
    capture = 1'b0;

    // CHECK
    failures = 0;
    foreach (name[c])
      failures += check_chain(name[c], captured[c], pattern[c], search, expected[c]);
    if ($isunknown(tile_rail_en) || tile_rail_en !== 1'b1) begin
      $error("tile_rail_en is %b in test mode", tile_rail_en);
      failures++;
    end
    failures += chain_ends.report();
    $display("scan_shift_tb: %0d chains, %0d shifts, %0d failed", CHAINS, cycles, failures);
    if (failures == 0)
      $display("SCAN PASS");
    $finish;
  end

endmodule

module scan_shift_tile_tb;

  import nbic_pkg::*;
  import scan_shift_pkg::*;

  // CLOCK
  // In the capture cycle one rising edge follows the last shift edge at
  // 1.25 ns.
  logic clk = 1'b0;
  bit   capture_cycle = 1'b0;

  always begin
    #HALF_PERIOD;
    clk = 1'b1;
    if (capture_cycle) begin
      #(CLK_PERIOD / 2) clk = 1'b0;
      #(CLK_PERIOD / 2) clk = 1'b1;
    end
    #HALF_PERIOD;
    clk = 1'b0;
  end

  // PORTS
  logic [X_W-1:0]         in_data;
  logic                   in_valid;
  logic [E_W-1:0]         err_data;
  logic                   err_valid;
  logic [Y_W-1:0]         out_data;
  logic                   out_valid;
  logic [K_W-1:0]         cfg_k;
  logic [MU_W-1:0]        cfg_mu;
  logic [MU_W-1:0]        cfg_fir_mu;
  logic [DELAY_W-1:0]     cfg_delay;
  logic                   cfg_track;
  logic                   cfg_adapt;
  logic [A_W*NOTCHES-1:0] seed_a;
  logic [NOTCHES-1:0]     seed_valid;
  logic                   seed_load;
  logic [A_W*NOTCHES-1:0] coef_a;
  logic [NOTCHES-1:0]     coef_active;
  logic                   rst_n;
  logic                   test_mode;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  nbic_tile dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_data     (in_data),
    .in_valid    (in_valid),
    .err_data    (err_data),
    .err_valid   (err_valid),
    .out_data    (out_data),
    .out_valid   (out_valid),
    .cfg_k       (cfg_k),
    .cfg_mu      (cfg_mu),
    .cfg_fir_mu  (cfg_fir_mu),
    .cfg_delay   (cfg_delay),
    .cfg_track   (cfg_track),
    .cfg_adapt   (cfg_adapt),
    .seed_a      (seed_a),
    .seed_valid  (seed_valid),
    .seed_load   (seed_load),
    .coef_a      (coef_a),
    .coef_active (coef_active),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CHAIN ENDS
  bit launch  = 1'b0;
  bit capture = 1'b0;

  scan_enable_check #(.ENDS(2 * SCAN_CHAINS)) chain_ends (
    .launch  (launch),
    .capture (capture)
  );

  int       expected [SCAN_CHAINS];
  pattern_t pattern  [SCAN_CHAINS];
  capture_t captured [SCAN_CHAINS];
  int       longest;
  int       search;
  int       cycles;
  int       failures;

  initial begin
    longest = 0;
    foreach (expected[c]) begin
      expected[c] = plusarg_length($sformatf("length%0d", c));
      longest     = expected[c] > longest ? expected[c] : longest;
    end
    search = longest + MARGIN;
    cycles = longest + MARGIN + search;
    foreach (pattern[c]) begin
      pattern[c]  = make_pattern(c, longest + MARGIN);
      captured[c] = new[cycles];
    end

    // RESET
    in_data    = '0;
    in_valid   = 1'b0;
    err_data   = '0;
    err_valid  = 1'b0;
    cfg_k      = '0;
    cfg_mu     = '0;
    cfg_fir_mu = '0;
    cfg_delay  = '0;
    cfg_track  = 1'b0;
    cfg_adapt  = 1'b0;
    seed_a     = '0;
    seed_valid = '0;
    seed_load  = 1'b0;
    test_mode  = 1'b1;
    rst_n      = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
    repeat (RESET_CYCLES) @(posedge clk);

    // SHIFT
    @(negedge clk);
    scan_en = 1'b1;
    repeat (ENABLE_EDGES) @(posedge clk);
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      for (int c = 0; c < SCAN_CHAINS; c++) begin
        captured[c][n] = scan_out[c];
        scan_in[c]     = load_bit(pattern[c], n);
      end
    end

    // LAUNCH OFF SHIFT
    // At the top the enable comes from a pipeline register on clk, so here
    // it falls between the launch edge and the capture edge.
    capture_cycle = 1'b1;
    launch        = 1'b1;
    @(posedge clk);
    @(negedge clk);
    launch  = 1'b0;
    capture = 1'b1;
    if (!enable_held())
      scan_en = 1'b0;
    @(posedge clk);
    @(negedge clk);
    capture = 1'b0;

    // CHECK
    failures = 0;
    foreach (expected[c])
      failures += check_chain($sformatf("tile chain %0d", c), captured[c], pattern[c], search, expected[c]);
    failures += chain_ends.report();
    $display("scan_shift_tile_tb: %0d chains, %0d shifts, %0d failed", SCAN_CHAINS, cycles, failures);
    if (failures == 0)
      $display("SCAN PASS");
    $finish;
  end

endmodule
