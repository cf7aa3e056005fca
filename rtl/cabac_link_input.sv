// West link input stage

module cabac_link_input #(
  parameter int LANES = 3
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             enable,
  input  logic             cu_valid,
  output logic             cu_ready,
  input  logic [127:0]     cu_data,
  input  logic             bin_valid,
  output logic             bin_ready,
  input  logic [63:0]      bin_data,
  output logic [LANES-1:0] cu_push_valid,
  input  logic [LANES-1:0] cu_push_ready,
  output logic [125:0]     cu_push_data,
  output logic [LANES-1:0] bin_push_valid,
  input  logic [LANES-1:0] bin_push_ready,
  output logic [59:0]      bin_push_data
);

  // CU decision link
  cabac_link_channel #(
    .PAYLOAD (126),
    .LANES   (LANES)
  ) u_cu_channel (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .enable       (enable),
    .link_valid   (cu_valid),
    .link_ready   (cu_ready),
    .link_lane    (cu_data[127:126]),
    .link_payload (cu_data[125:0]),
    .push_valid   (cu_push_valid),
    .push_ready   (cu_push_ready),
    .push_data    (cu_push_data)
  );

  // Non-motion bin link, without the lane and reserved bits
  cabac_link_channel #(
    .PAYLOAD (60),
    .LANES   (LANES)
  ) u_bin_channel (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .enable       (enable),
    .link_valid   (bin_valid),
    .link_ready   (bin_ready),
    .link_lane    (bin_data[63:62]),
    .link_payload (bin_data[59:0]),
    .push_valid   (bin_push_valid),
    .push_ready   (bin_push_ready),
    .push_data    (bin_push_data)
  );

endmodule
