// Clamp cells that hold tile outputs at 0 while isolation is on.
module iso_and #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] data_in,
  input  logic             isolate_n,  // low clamps
  output logic [WIDTH-1:0] data_out
);

  for (genvar index = 0; index < WIDTH; index++) begin : g_bit
    AND2x2_ASAP7_75t_R u_cell (
      .Y (data_out[index]),
      .A (data_in[index]),
      .B (isolate_n)
    );
  end

endmodule
