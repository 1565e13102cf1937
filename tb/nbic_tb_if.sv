interface nbic_tb_if
  import nbic_pkg::*;
(
  input logic clk,
  input logic reg_clk
);

  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  // PAIR STREAMS
  logic [X_W-1:0] in_data   [PAIRS];
  logic           in_valid  [PAIRS];
  logic [E_W-1:0] err_data  [PAIRS];
  logic           err_valid [PAIRS];
  logic [Y_W-1:0] out_data  [PAIRS];
  logic           out_valid [PAIRS];

  // POWER
  logic tile_rail_en;
  logic tile_rail_good = 1'b0;
  logic irq;

  // CYCLE COUNTS
  longint cycle = 0;
  longint reg_cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge reg_clk) reg_cycle <= reg_cycle + 1;

endinterface
