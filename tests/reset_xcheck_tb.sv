// Four-state check that reset leaves no control output unknown, at the top and at a tile alone.
`timescale 1ns / 1ps

// Control outputs are those that start, qualify or accept a transfer, or act on the board:
// tile_rail_en, irq, pairP_out_valid and the AXI valids and readies, and out_valid and coef_active at the tile.

module reset_xcheck_tb;

  import nbic_pkg::*;

  localparam int  RESET_CYCLES    = 32;     // clk cycles with both reset pins low
  localparam int  ACTED_CYCLES    = 6;      // the third reg_clk edge after the pins fall has passed
  localparam int  MIN_CHECKED     = 400;
  localparam int  WAIT_LIMIT      = 400;    // reg_clk cycles for any one handshake or state
  localparam int  WATCHDOG_CYCLES = 6000;
  localparam int  REPORT_LIMIT    = 20;
  localparam real RAIL_RISE_NS    = 30.3;   // off the clock grid on purpose
  localparam real RAIL_FALL_NS    = 20.7;

  localparam logic [11:0] ADDR_ID       = 12'h000;
  localparam logic [11:0] ADDR_CTRL     = 12'h004;
  localparam logic [11:0] ADDR_STATUS   = 12'h008;
  localparam logic [11:0] ADDR_FAULT    = 12'h00C;
  localparam logic [11:0] ADDR_SEED_CMD = 12'h018;
  localparam logic [11:0] ADDR_SW_SEED0 = 12'h114;  // pair 0, section 0
  localparam logic [11:0] ADDR_COEF0    = 12'h124;  // pair 0, section 0
  localparam logic [11:0] ADDR_COEF1    = 12'h128;  // pair 0, section 1

  localparam logic [A_W-1:0] SEED_BIN5 = A_W'(-72820);

  // CLOCKS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always begin
    #0.625;
    clk     = 1'b1;
    reg_clk = !reg_clk;
    #0.625;
    clk = 1'b0;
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

  // UNKNOWN CHECK
  int  cycle;
  bit  checking;
  int  checked_cycles;
  int  unknowns;
  int  failures;
  int  samples_out;

  function automatic void expect_known(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT)
        $error("cycle %0d: %s is unknown (%h)", cycle, name, value);
    end
  endfunction

  function automatic void fail(string message);
    failures++;
    $error("cycle %0d: %s", cycle, message);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= WATCHDOG_CYCLES)
      $fatal(1, "watchdog: the sequence did not end in %0d cycles", WATCHDOG_CYCLES);
  end

  initial begin
    cycle = 0;
  end

  // Outputs are sampled between edges, after every register has settled.
  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      expect_known("tile_rail_en", tile_rail_en);
      expect_known("irq", irq);
      expect_known("s_axil_awready", s_axil_awready);
      expect_known("s_axil_wready", s_axil_wready);
      expect_known("s_axil_bvalid", s_axil_bvalid);
      expect_known("s_axil_arready", s_axil_arready);
      expect_known("s_axil_rvalid", s_axil_rvalid);
      if (s_axil_bvalid === 1'b1)
        expect_known("s_axil_bresp", s_axil_bresp);
      if (s_axil_rvalid === 1'b1) begin
        expect_known("s_axil_rdata", s_axil_rdata);
        expect_known("s_axil_rresp", s_axil_rresp);
      end
      for (int p = 0; p < PAIRS; p++) begin
        expect_known($sformatf("pair%0d_out_valid", p), out_valid[p]);
        expect_known($sformatf("pair%0d_out_data", p), out_data[p]);
        if (out_valid[p] === 1'b0 && out_data[p] !== '0)
          fail($sformatf("pair%0d_out_data is %h while out_valid is low", p, out_data[p]));
        if (out_valid[p] === 1'b1)
          samples_out++;
      end
    end
  end

  // STREAM TRAFFIC
  // Every stream input is unknown until the reset pins rise, then random with gaps.
  bit traffic;

  always @(negedge clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      if (traffic) begin
        in_valid[p]  = $urandom_range(3) != 0;
        in_data[p]   = X_W'($urandom);
        err_valid[p] = $urandom_range(3) != 0;
        err_data[p]  = E_W'($urandom);
      end else begin
        in_valid[p]  = 1'bx;
        in_data[p]   = 'x;
        err_valid[p] = 1'bx;
        err_data[p]  = 'x;
      end
    end
  end

  // BOARD RAIL
  // Rail-good follows tile_rail_en after the rail's rise or fall, and drops at
  // once on an injected fault.
  bit rail_fault;

  initial begin
    rail_fault     = 1'b0;
    tile_rail_good = 1'b0;
    forever begin
      wait (tile_rail_en === 1'b1 && !rail_fault);
      #(RAIL_RISE_NS);
      if (tile_rail_en === 1'b1 && !rail_fault)
        tile_rail_good = 1'b1;
      wait (tile_rail_en !== 1'b1 || rail_fault);
      if (!rail_fault)
        #(RAIL_FALL_NS);
      tile_rail_good = 1'b0;
    end
  end

  // REGISTER PORT
  // Requests change and are sampled at the clk falling edge just before a reg_clk edge.
  task automatic reg_cycle();
    do
      @(negedge clk);
    while (reg_clk);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit address_taken;
    bit data_taken;
    int waited;
    reg_cycle();
    s_axil_awaddr  = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'hF;
    s_axil_wvalid  = 1'b1;
    waited = 0;
    while (s_axil_awvalid || s_axil_wvalid) begin
      address_taken = s_axil_awvalid && s_axil_awready === 1'b1;
      data_taken    = s_axil_wvalid && s_axil_wready === 1'b1;
      reg_cycle();
      if (address_taken)
        s_axil_awvalid = 1'b0;
      if (data_taken)
        s_axil_wvalid = 1'b0;
      waited++;
      if (waited > WAIT_LIMIT)
        $fatal(1, "write to %h was never accepted", address);
    end
    s_axil_awaddr = '0;
    s_axil_wdata  = '0;
    while (s_axil_bvalid !== 1'b1) begin
      reg_cycle();
      waited++;
      if (waited > WAIT_LIMIT)
        $fatal(1, "write to %h got no response", address);
    end
    reg_cycle();
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    bit address_taken;
    int waited;
    reg_cycle();
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    waited = 0;
    do begin
      address_taken = s_axil_arready === 1'b1;
      reg_cycle();
      waited++;
      if (waited > WAIT_LIMIT)
        $fatal(1, "read of %h was never accepted", address);
    end while (!address_taken);
    s_axil_arvalid = 1'b0;
    s_axil_araddr  = '0;
    while (s_axil_rvalid !== 1'b1) begin
      reg_cycle();
      waited++;
      if (waited > WAIT_LIMIT)
        $fatal(1, "read of %h returned no data", address);
    end
    data = s_axil_rdata;
    reg_cycle();
  endtask

  task automatic wait_state(input logic [2:0] state);
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      axi_read(ADDR_STATUS, status);
      tries++;
      if (tries > WAIT_LIMIT / 4)
        $fatal(1, "the sequencer never reached state %0d (STATUS %h)", state, status);
    end while (status[2:0] !== state);
  endtask

  // SEQUENCE
  logic [31:0] word;

  initial begin
    checking       = 1'b0;
    checked_cycles = 0;
    unknowns       = 0;
    failures       = 0;
    samples_out    = 0;
    traffic        = 1'b0;

    // Reset pins low from the start, data and handshakes unknown
    rst_n          = 1'b0;
    reg_rst_n      = 1'b0;
    test_mode      = 1'b0;
    scan_en_aon    = 1'b0;
    scan_en_tile   = 1'b0;
    scan_aon_in    = '0;
    scan_tile_in   = '0;
    s_axil_awaddr  = 'x;
    s_axil_awvalid = 1'bx;
    s_axil_wdata   = 'x;
    s_axil_wstrb   = 'x;
    s_axil_wvalid  = 1'bx;
    s_axil_bready  = 1'bx;
    s_axil_araddr  = 'x;
    s_axil_arvalid = 1'bx;
    s_axil_rready  = 1'bx;

    repeat (ACTED_CYCLES) @(posedge clk);
    @(negedge clk);
    checking = 1'b1;

    // Release, register domain first, each off the clock edges
    repeat (RESET_CYCLES - ACTED_CYCLES) @(negedge clk);
    s_axil_awaddr  = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata   = '0;
    s_axil_wstrb   = '0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b1;
    s_axil_araddr  = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b1;
    traffic        = 1'b1;
    #0.3;
    reg_rst_n = 1'b1;
    repeat (5) @(negedge clk);
    #0.4;
    rst_n = 1'b1;

    // First access once the port is live
    axi_read(ADDR_ID, word);
    if (word !== {24'h4E4249, 8'(NOTCHES)})
      fail($sformatf("ID reads %h", word));

    // Power-up with the default seed source
    axi_write(ADDR_CTRL, 32'h0000_0003);
    wait_state(3'd4);

    // Software seed on pair 0, section 0, loaded by command
    axi_write(ADDR_SW_SEED0, {1'b1, 13'd0, SEED_BIN5});
    axi_write(ADDR_CTRL, 32'h0000_0007);
    axi_write(ADDR_SEED_CMD, 32'h0000_0001);
    repeat (200) @(negedge clk);
    axi_read(ADDR_COEF0, word);
    if (word[31] !== 1'b1)
      fail($sformatf("COEF_0 of pair 0 reads %h, section not active", word));
    axi_read(ADDR_COEF1, word);
    if (word[31] !== 1'b0)
      fail($sformatf("COEF_1 of pair 0 reads %h, section active", word));

    // Symbol reset alone in mid-traffic, after which the request still holds
    #0.4;
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    if (tile_rail_en !== 1'b0)
      fail("tile_rail_en stayed high in the symbol reset");
    #0.3;
    rst_n = 1'b1;
    wait_state(3'd4);
    repeat (100) @(negedge clk);

    // Rail loss while on
    #0.2;
    rail_fault = 1'b1;
    repeat (20) @(negedge clk);
    if (irq !== 1'b1)
      fail("irq did not rise after the rail loss");
    wait_state(3'd0);

    // Clear the request and the fault
    axi_write(ADDR_CTRL, 32'h0000_0002);
    axi_write(ADDR_FAULT, 32'h0000_0001);
    repeat (8) @(negedge clk);
    if (irq !== 1'b0)
      fail("irq did not fall after the fault was cleared");
    repeat (50) @(negedge clk);
    checking = 1'b0;

    // VERDICT
    if (checked_cycles < MIN_CHECKED)
      fail($sformatf("only %0d cycles were checked", checked_cycles));
    if (samples_out == 0)
      fail("no sample left the top");
    $display("reset_xcheck_tb: %0d cycles checked, %0d samples out, %0d unknown outputs, %0d other failures",
             checked_cycles, samples_out, unknowns, failures);
    if (unknowns == 0 && failures == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule

module reset_xcheck_tile_tb;

  import nbic_pkg::*;

  localparam int RESET_CYCLES     = 16;
  localparam int ACTED_CYCLES     = 2;   // a low rst_n acts one edge after it is sampled
  localparam int SEED_CYCLE       = 40;
  localparam int MID_RESET_CYCLE  = 340;
  localparam int MID_RESET_LENGTH = 4;
  localparam int LAST_CYCLE       = 480;
  localparam int MIN_CHECKED      = 400;
  localparam int REPORT_LIMIT     = 20;

  // CLOCK
  logic clk = 1'b0;

  always #0.625 clk = !clk;

  // PORTS
  logic [X_W-1:0]             in_data;
  logic                       in_valid;
  logic [E_W-1:0]             err_data;
  logic                       err_valid;
  logic [Y_W-1:0]             out_data;
  logic                       out_valid;
  logic [K_W-1:0]             cfg_k;
  logic [MU_W-1:0]            cfg_mu;
  logic [MU_W-1:0]            cfg_fir_mu;
  logic [DELAY_W-1:0]         cfg_delay;
  logic                       cfg_track;
  logic                       cfg_adapt;
  logic [A_W*NOTCHES-1:0]     seed_a;
  logic [NOTCHES-1:0]         seed_valid;
  logic                       seed_load;
  logic [A_W*NOTCHES-1:0]     coef_a;
  logic [NOTCHES-1:0]         coef_active;
  logic                       rst_n;
  logic                       test_mode;
  logic                       scan_en;
  logic [SCAN_CHAINS-1:0]     scan_in;
  logic [SCAN_CHAINS-1:0]     scan_out;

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

  // UNKNOWN CHECK
  int cycle;
  bit checking;
  int checked_cycles;
  int unknowns;
  int failures;
  int samples_out;

  function automatic void expect_known(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT)
        $error("cycle %0d: tile %s is unknown (%h)", cycle, name, value);
    end
  endfunction

  function automatic void fail(string message);
    failures++;
    $error("cycle %0d: tile %s", cycle, message);
  endfunction

  // Every output counts here, because reset clears the coefficients too.
  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      expect_known("out_valid", out_valid);
      expect_known("coef_active", coef_active);
      expect_known("out_data", out_data);
      expect_known("coef_a", coef_a);
      if (out_valid === 1'b0 && out_data !== '0)
        fail($sformatf("out_data is %h while out_valid is low", out_data));
      if (out_valid === 1'b1)
        samples_out++;
    end
  end

  // STIMULUS
  // Inputs are unknown until rst_n first rises and random with gaps after it.
  bit traffic;

  always @(negedge clk) begin
    if (traffic) begin
      in_valid  = $urandom_range(3) != 0;
      in_data   = X_W'($urandom);
      err_valid = $urandom_range(3) != 0;
      err_data  = E_W'($urandom);
    end
  end

  initial begin
    cycle          = 0;
    checking       = 1'b0;
    checked_cycles = 0;
    unknowns       = 0;
    failures       = 0;
    samples_out    = 0;
    traffic        = 1'b0;

    rst_n      = 1'b0;
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
    in_data    = 'x;
    in_valid   = 1'bx;
    err_data   = 'x;
    err_valid  = 1'bx;
    cfg_k      = 'x;
    cfg_mu     = 'x;
    cfg_fir_mu = 'x;
    cfg_delay  = 'x;
    cfg_track  = 1'bx;
    cfg_adapt  = 1'bx;
    seed_a     = 'x;
    seed_valid = 'x;
    seed_load  = 1'bx;

    repeat (ACTED_CYCLES) @(posedge clk);
    @(negedge clk);
    checking = 1'b1;

    // Release with the register defaults of the pair configuration
    repeat (RESET_CYCLES - ACTED_CYCLES) @(negedge clk);
    rst_n      = 1'b1;
    traffic    = 1'b1;
    cfg_k      = 2'd2;
    cfg_mu     = 4'd8;
    cfg_fir_mu = 4'd6;
    cfg_delay  = 5'd3;
    cfg_track  = 1'b1;
    cfg_adapt  = 1'b1;
    seed_a     = '0;
    seed_valid = '0;
    seed_load  = 1'b0;

    // Seeds for two of the sections
    repeat (SEED_CYCLE) @(negedge clk);
    seed_a     = {A_W'(0), A_W'(-34080), A_W'(-72820)};
    seed_valid = 3'b011;
    seed_load  = 1'b1;
    @(negedge clk);
    seed_load  = 1'b0;
    @(negedge clk);
    if (coef_active !== 3'b011)
      fail($sformatf("coef_active is %b after the seed load", coef_active));

    // Reset alone in mid-traffic
    repeat (MID_RESET_CYCLE - SEED_CYCLE - 2) @(negedge clk);
    rst_n = 1'b0;
    repeat (MID_RESET_LENGTH) @(negedge clk);
    rst_n = 1'b1;
    if (coef_active !== '0)
      fail($sformatf("coef_active is %b after the reset", coef_active));
    repeat (LAST_CYCLE - MID_RESET_CYCLE - MID_RESET_LENGTH) @(negedge clk);
    checking = 1'b0;

    // VERDICT
    if (checked_cycles < MIN_CHECKED)
      fail($sformatf("only %0d cycles were checked", checked_cycles));
    if (samples_out == 0)
      fail("no sample left the tile");
    $display("reset_xcheck_tile_tb: %0d cycles checked, %0d samples out, %0d unknown outputs, %0d other failures",
             checked_cycles, samples_out, unknowns, failures);
    if (unknowns == 0 && failures == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

endmodule
