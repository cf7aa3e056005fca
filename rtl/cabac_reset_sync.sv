// Reset synchronizer

module cabac_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset,
  output logic port_reset
);

  logic [1:0] stages;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stages <= 2'b11;
    end else begin
      stages <= {stages[0], 1'b0};
    end
  end

  // Take the pin directly in test mode so that the tester controls the reset
  assign reset = test_mode ? !reset_n : stages[1];

  // Leave test_mode off the port gates, which are timed only from the pins
  assign port_reset = stages[1];

endmodule
