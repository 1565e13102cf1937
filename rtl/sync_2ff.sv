// Two-flop synchronizer for one asynchronous bit.
module sync_2ff #(
  parameter bit HAS_RESET   = 1'b1,  // 0 where a reset must never fake the synchronized value
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,                // synchronous, unused when HAS_RESET is 0
  input  logic data_in,
  output logic data_out
);

  logic first_stage;

  if (HAS_RESET) begin : g_reset
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        first_stage <= RESET_VALUE;
        data_out    <= RESET_VALUE;
      end else begin
        first_stage <= data_in;
        data_out    <= first_stage;
      end
    end
  end else begin : g_no_reset
    always_ff @(posedge clk) begin
      first_stage <= data_in;
      data_out    <= first_stage;
    end
  end

endmodule
