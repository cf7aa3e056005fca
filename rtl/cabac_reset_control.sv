// Reset control

module cabac_reset_control (
  input  logic core_clk,
  input  logic out_clk,
  input  logic core_rst_n,
  input  logic out_rst_n,
  input  logic test_mode,
  output logic core_reset,
  output logic out_reset,
  output logic core_ports_enable,
  output logic out_ports_enable,
  input  logic cu_ready_register,
  input  logic bin_ready_register,
  input  logic bs_tvalid_register,
  output logic cu_ready,
  output logic bin_ready,
  output logic bs_tvalid
);

  logic       core_reset_from_core;
  logic       core_reset_from_out;
  logic       out_reset_from_core;
  logic       out_reset_from_out;
  logic [3:0] port_resets;
  logic       core_port_reset;
  logic       out_port_reset;
  logic       core_running;
  logic       out_running;
  logic       core_sees_out_running;
  logic       out_sees_core_running;

  // Synchronize each reset pin into each domain
  cabac_reset_sync u_core_from_core (
    .clk        (core_clk),
    .reset_n    (core_rst_n),
    .test_mode  (test_mode),
    .reset      (core_reset_from_core),
    .port_reset (port_resets[0])
  );

  cabac_reset_sync u_core_from_out (
    .clk        (core_clk),
    .reset_n    (out_rst_n),
    .test_mode  (test_mode),
    .reset      (core_reset_from_out),
    .port_reset (port_resets[1])
  );

  cabac_reset_sync u_out_from_core (
    .clk        (out_clk),
    .reset_n    (core_rst_n),
    .test_mode  (test_mode),
    .reset      (out_reset_from_core),
    .port_reset (port_resets[2])
  );

  cabac_reset_sync u_out_from_out (
    .clk        (out_clk),
    .reset_n    (out_rst_n),
    .test_mode  (test_mode),
    .reset      (out_reset_from_out),
    .port_reset (port_resets[3])
  );

  // Reset each domain from either pin
  assign core_reset = core_reset_from_core | core_reset_from_out;
  assign out_reset = out_reset_from_core | out_reset_from_out;

  // Flag each domain's release to the other
  always_ff @(posedge core_clk) begin
    core_running <= !core_reset;
  end

  always_ff @(posedge out_clk) begin
    out_running <= !out_reset;
  end

  cabac_sync u_core_sees_out (
    .clk      (core_clk),
    .reset    (core_reset),
    .data_in  (out_running),
    .data_out (core_sees_out_running)
  );

  cabac_sync u_out_sees_core (
    .clk      (out_clk),
    .reset    (out_reset),
    .data_in  (core_running),
    .data_out (out_sees_core_running)
  );

  // Open the ports once both domains are out of reset
  assign core_ports_enable = core_sees_out_running & !core_reset;
  assign out_ports_enable = out_sees_core_running & !out_reset;

  // Drop the handshakes as soon as either pin asserts, and hold them low until the domain leaves reset,
  // because a pulse shorter than a clock period leaves the registers set until the next edge
  assign core_port_reset = port_resets[0] | port_resets[1];
  assign out_port_reset = port_resets[2] | port_resets[3];
  assign cu_ready = cu_ready_register & core_rst_n & out_rst_n & !core_port_reset;
  assign bin_ready = bin_ready_register & core_rst_n & out_rst_n & !core_port_reset;
  assign bs_tvalid = bs_tvalid_register & core_rst_n & out_rst_n & !out_port_reset;

endmodule
