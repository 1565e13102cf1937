`timescale 1ns / 1ps

module nbic_tb;

  import nbic_env_pkg::*;

  real period_ns;

  // CLOCKS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  // reg_clk rises with every other rising edge of clk.
  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk     = 1'b1;
      reg_clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
      clk     = 1'b1;
      reg_clk = 1'b0;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // BENCH SIGNALS
  nbic_tb_if bench (.clk(clk), .reg_clk(reg_clk));
  axil_if    axi (.clk(clk), .reg_clk(reg_clk));

  assign axi.cycle     = bench.cycle;
  assign axi.reg_cycle = bench.reg_cycle;

  logic [3:0]  scan_aon_out;
  logic [15:0] scan_tile_out;

  // DESIGN
  nbic_top dut (
    .clk            (clk),
    .reg_clk        (reg_clk),
    .rst_n          (bench.rst_n),
    .reg_rst_n      (bench.reg_rst_n),
    .pair0_in_data  (bench.in_data[0]),
    .pair0_in_valid (bench.in_valid[0]),
    .pair0_err_data (bench.err_data[0]),
    .pair0_err_valid(bench.err_valid[0]),
    .pair0_out_data (bench.out_data[0]),
    .pair0_out_valid(bench.out_valid[0]),
    .pair1_in_data  (bench.in_data[1]),
    .pair1_in_valid (bench.in_valid[1]),
    .pair1_err_data (bench.err_data[1]),
    .pair1_err_valid(bench.err_valid[1]),
    .pair1_out_data (bench.out_data[1]),
    .pair1_out_valid(bench.out_valid[1]),
    .pair2_in_data  (bench.in_data[2]),
    .pair2_in_valid (bench.in_valid[2]),
    .pair2_err_data (bench.err_data[2]),
    .pair2_err_valid(bench.err_valid[2]),
    .pair2_out_data (bench.out_data[2]),
    .pair2_out_valid(bench.out_valid[2]),
    .pair3_in_data  (bench.in_data[3]),
    .pair3_in_valid (bench.in_valid[3]),
    .pair3_err_data (bench.err_data[3]),
    .pair3_err_valid(bench.err_valid[3]),
    .pair3_out_data (bench.out_data[3]),
    .pair3_out_valid(bench.out_valid[3]),
    .pair4_in_data  (bench.in_data[4]),
    .pair4_in_valid (bench.in_valid[4]),
    .pair4_err_data (bench.err_data[4]),
    .pair4_err_valid(bench.err_valid[4]),
    .pair4_out_data (bench.out_data[4]),
    .pair4_out_valid(bench.out_valid[4]),
    .pair5_in_data  (bench.in_data[5]),
    .pair5_in_valid (bench.in_valid[5]),
    .pair5_err_data (bench.err_data[5]),
    .pair5_err_valid(bench.err_valid[5]),
    .pair5_out_data (bench.out_data[5]),
    .pair5_out_valid(bench.out_valid[5]),
    .pair6_in_data  (bench.in_data[6]),
    .pair6_in_valid (bench.in_valid[6]),
    .pair6_err_data (bench.err_data[6]),
    .pair6_err_valid(bench.err_valid[6]),
    .pair6_out_data (bench.out_data[6]),
    .pair6_out_valid(bench.out_valid[6]),
    .pair7_in_data  (bench.in_data[7]),
    .pair7_in_valid (bench.in_valid[7]),
    .pair7_err_data (bench.err_data[7]),
    .pair7_err_valid(bench.err_valid[7]),
    .pair7_out_data (bench.out_data[7]),
    .pair7_out_valid(bench.out_valid[7]),
    .s_axil_awaddr  (axi.awaddr),
    .s_axil_awvalid (axi.awvalid),
    .s_axil_awready (axi.awready),
    .s_axil_wdata   (axi.wdata),
    .s_axil_wstrb   (axi.wstrb),
    .s_axil_wvalid  (axi.wvalid),
    .s_axil_wready  (axi.wready),
    .s_axil_bresp   (axi.bresp),
    .s_axil_bvalid  (axi.bvalid),
    .s_axil_bready  (axi.bready),
    .s_axil_araddr  (axi.araddr),
    .s_axil_arvalid (axi.arvalid),
    .s_axil_arready (axi.arready),
    .s_axil_rdata   (axi.rdata),
    .s_axil_rresp   (axi.rresp),
    .s_axil_rvalid  (axi.rvalid),
    .s_axil_rready  (axi.rready),
    .tile_rail_en   (bench.tile_rail_en),
    .tile_rail_good (bench.tile_rail_good),
    .irq            (bench.irq),
    .test_mode      (1'b0),
    .scan_en_aon    (1'b0),
    .scan_en_tile   (1'b0),
    .scan_aon_in    (4'h0),
    .scan_aon_out   (scan_aon_out),
    .scan_tile_in   (16'h0000),
    .scan_tile_out  (scan_tile_out)
  );

  // RUN
  nbic_env env;

  initial begin
    #0;
    env = new(bench, axi, period_ns);
    env.run();
  end

  always @(negedge clk) if (env != null) env.tick();

endmodule
