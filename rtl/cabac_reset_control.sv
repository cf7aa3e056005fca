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

  logic [3:0] pin_resets;
  logic       core_request;
  logic       out_request;
  logic       core_port_closed;
  logic       out_port_closed;
  logic       core_reset_register;
  logic       out_reset_register;
  logic       core_running;
  logic       out_running;
  logic       core_sees_out_running;
  logic       out_sees_core_running;

  // Catch each reset pin in each domain
  cabac_reset_sync u_core_from_core (
    .clk     (core_clk),
    .reset_n (core_rst_n),
    .reset   (pin_resets[0])
  );

  cabac_reset_sync u_core_from_out (
    .clk     (core_clk),
    .reset_n (out_rst_n),
    .reset   (pin_resets[1])
  );

  cabac_reset_sync u_out_from_core (
    .clk     (out_clk),
    .reset_n (core_rst_n),
    .reset   (pin_resets[2])
  );

  cabac_reset_sync u_out_from_out (
    .clk     (out_clk),
    .reset_n (out_rst_n),
    .reset   (pin_resets[3])
  );

  // Close each domain's ports on an edge of its own clock
  // The caught reset sets between edges, so it passes a synchronizer before it reaches the port gate.
  assign core_request = pin_resets[0] | pin_resets[1];
  assign out_request = pin_resets[2] | pin_resets[3];

  cabac_sync u_core_gate (
    .clk      (core_clk),
    .reset    (1'b0),
    .data_in  (core_request),
    .data_out (core_port_closed)
  );

  cabac_sync u_out_gate (
    .clk      (out_clk),
    .reset    (1'b0),
    .data_in  (out_request),
    .data_out (out_port_closed)
  );

  // Reset each domain a cycle after its ports close
  // A transfer at the closing edge then lands in logic that is not yet in reset, and the other domain's ports
  // close before this domain's FIFO pointers jump back to zero.
  always_ff @(posedge core_clk) begin
    core_reset_register <= core_port_closed;
  end

  always_ff @(posedge out_clk) begin
    out_reset_register <= out_port_closed;
  end

  // Take the pins directly in test mode so that the tester controls the reset
  assign core_reset = test_mode ? !(core_rst_n && out_rst_n) : core_reset_register;
  assign out_reset = test_mode ? !(core_rst_n && out_rst_n) : out_reset_register;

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

  // Gate the handshakes with flops only, so that they change just after an edge of their own clock
  assign cu_ready = cu_ready_register & !core_port_closed;
  assign bin_ready = bin_ready_register & !core_port_closed;
  assign bs_tvalid = bs_tvalid_register & !out_port_closed;

endmodule
