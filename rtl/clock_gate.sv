// Integrated clock gate of the kit behind a module of our own.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,  // scan enable of the domain, opens the gate in shift
  output logic gated_clk
);

  ICGx2_ASAP7_75t_R u_cell (
    .GCLK (gated_clk),
    .ENA  (enable),
    .SE   (test_enable),
    .CLK  (clk)
  );

endmodule
