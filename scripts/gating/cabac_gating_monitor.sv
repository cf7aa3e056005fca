// Macro clock gating monitor

module cabac_gating_monitor #(
  parameter string PIN = ""
) (
  input logic port_clock,
  input logic port_enable,
  input logic macro_clock
);

  longint cycles = 0;
  longint accesses = 0;
  longint edges = 0;
  realtime last_edge = -1.0;
  realtime shortest_period = 0.0;

  // Count cycles and accesses on the free-running port clock
  always @(posedge port_clock) begin
    cycles++;
    if (port_enable === 1'b1)
      accesses++;
    if (last_edge >= 0.0 && (shortest_period == 0.0 || $realtime - last_edge < shortest_period))
      shortest_period = $realtime - last_edge;
    last_edge = $realtime;
  end

  // Count rising edges at the macro pin
  always @(posedge macro_clock) begin
    edges++;
  end

  // Report after the bench's verdict, one line a pin
  final begin
    $display("gating: %m pin %s period_ps %0d cycles %0d accesses %0d edges %0d",
             PIN, longint'(shortest_period * 1000.0), cycles, accesses, edges);
  end

endmodule

bind cabac_regfile_128x64 cabac_gating_monitor #(.PIN("wclk")) u_gating_write (
  .port_clock  (write_clk),
  .port_enable (u_macro.wen_in),
  .macro_clock (u_macro.wclk)
);

bind cabac_regfile_128x64 cabac_gating_monitor #(.PIN("rclk")) u_gating_read (
  .port_clock  (read_clk),
  .port_enable (u_macro.ren_in),
  .macro_clock (u_macro.rclk)
);

bind cabac_regfile_64x64 cabac_gating_monitor #(.PIN("wclk")) u_gating_write (
  .port_clock  (write_clk),
  .port_enable (u_macro.wen_in),
  .macro_clock (u_macro.wclk)
);

bind cabac_regfile_64x64 cabac_gating_monitor #(.PIN("rclk")) u_gating_read (
  .port_clock  (read_clk),
  .port_enable (u_macro.ren_in),
  .macro_clock (u_macro.rclk)
);

bind cabac_ram_256x64 cabac_gating_monitor #(.PIN("clk")) u_gating (
  .port_clock  (clk),
  .port_enable (u_macro.ce_in),
  .macro_clock (u_macro.clk)
);

bind cabac_ram_256x32 cabac_gating_monitor #(.PIN("clk")) u_gating (
  .port_clock  (clk),
  .port_enable (u_macro.ce_in),
  .macro_clock (u_macro.clk)
);
