// Macro clock gate

// A 25 fF macro clock pin needs the strongest gate to keep its edge within the clock slew limit, since the
// flow never resizes a clock gate.
module cabac_macro_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx8DC_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
