// CABAC encoder

module cabac #(
  parameter int LANES = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         out_clk,
  input  logic         out_rst_n,
  input  logic         cu_valid,
  output logic         cu_ready,
  input  logic [127:0] cu_data,
  input  logic         bin_valid,
  output logic         bin_ready,
  input  logic [63:0]  bin_data,
  output logic         bs_tvalid,
  input  logic         bs_tready,
  output logic [63:0]  bs_tdata,
  output logic [7:0]   bs_tkeep,
  output logic         bs_tlast,
  output logic [1:0]   bs_tid,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic                         core_reset;
  logic                         out_reset;
  logic                         core_ports_enable;
  logic                         out_ports_enable;
  logic                         cu_ready_register;
  logic                         bin_ready_register;
  logic                         bs_tvalid_register;
  logic [LANES-1:0]             cu_push_valid;
  logic [LANES-1:0]             cu_push_ready;
  logic [125:0]                 cu_push_data;
  logic [LANES-1:0]             bin_push_valid;
  logic [LANES-1:0]             bin_push_ready;
  logic [59:0]                  bin_push_data;
  logic [LANES-1:0]             above_request;
  logic [LANES-1:0]             above_grant;
  logic [LANES-1:0]             above_write;
  logic [LANES-1:0][8:0]        above_address;
  logic [LANES-1:0][31:0]       above_write_data;
  logic [LANES-1:0]             above_read_valid;
  logic [31:0]                  above_read_data;
  logic [LANES-1:0][11:0]       progress_row;
  logic [LANES-1:0][6:0]        progress_columns;
  logic [LANES-1:0][11:0]       snapshot_tag;
  logic [LANES-1:0]             snapshot_complete;
  logic [LANES-1:0]             snapshot_read_enable;
  logic [LANES-1:0][7:0]        snapshot_read_address;
  logic [LANES-1:0][63:0]       snapshot_read_data;
  logic [LANES-1:0][11:0]       started_row;
  logic [LANES-1:0]             lane_valid;
  logic [LANES-1:0]             lane_ready;
  logic [LANES-1:0][63:0]       lane_data;
  logic [LANES-1:0][7:0]        lane_keep;
  logic [LANES-1:0]             lane_last;

  // Resets and port gating
  cabac_reset_control u_reset_control (
    .core_clk           (core_clk),
    .out_clk            (out_clk),
    .core_rst_n         (core_rst_n),
    .out_rst_n          (out_rst_n),
    .test_mode          (test_mode),
    .core_reset         (core_reset),
    .out_reset          (out_reset),
    .core_ports_enable  (core_ports_enable),
    .out_ports_enable   (out_ports_enable),
    .cu_ready_register  (cu_ready_register),
    .bin_ready_register (bin_ready_register),
    .bs_tvalid_register (bs_tvalid_register),
    .cu_ready           (cu_ready),
    .bin_ready          (bin_ready),
    .bs_tvalid          (bs_tvalid)
  );

  // West links
  cabac_link_input #(
    .LANES (LANES)
  ) u_link_input (
    .clk            (core_clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .enable         (core_ports_enable),
    .cu_valid       (cu_valid),
    .cu_ready       (cu_ready_register),
    .cu_data        (cu_data),
    .bin_valid      (bin_valid),
    .bin_ready      (bin_ready_register),
    .bin_data       (bin_data),
    .cu_push_valid  (cu_push_valid),
    .cu_push_ready  (cu_push_ready),
    .cu_push_data   (cu_push_data),
    .bin_push_valid (bin_push_valid),
    .bin_push_ready (bin_push_ready),
    .bin_push_data  (bin_push_data)
  );

  // Lanes, each on the rows that leave its number as the remainder
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lanes
    localparam int PREDECESSOR = (lane + LANES - 1) % LANES;
    localparam int SUCCESSOR = (lane + 1) % LANES;

    cabac_lane #(
      .LANE  (lane),
      .LANES (LANES)
    ) u_lane (
      .clk                               (core_clk),
      .reset                             (core_reset),
      .out_clk                           (out_clk),
      .out_reset                         (out_reset),
      .scan_en                           (scan_en),
      .cu_push_valid                     (cu_push_valid[lane]),
      .cu_push_ready                     (cu_push_ready[lane]),
      .cu_push_data                      (cu_push_data),
      .bin_push_valid                    (bin_push_valid[lane]),
      .bin_push_ready                    (bin_push_ready[lane]),
      .bin_push_data                     (bin_push_data),
      .above_request                     (above_request[lane]),
      .above_grant                       (above_grant[lane]),
      .above_write                       (above_write[lane]),
      .above_address                     (above_address[lane]),
      .above_write_data                  (above_write_data[lane]),
      .above_read_valid                  (above_read_valid[lane]),
      .above_read_data                   (above_read_data),
      .progress_row                      (progress_row[lane]),
      .progress_columns                  (progress_columns[lane]),
      .lane_rows                         (progress_row),
      .lane_columns                      (progress_columns),
      .snapshot_tag                      (snapshot_tag[lane]),
      .snapshot_complete                 (snapshot_complete[lane]),
      .snapshot_read_enable              (snapshot_read_enable[SUCCESSOR]),
      .snapshot_read_address             (snapshot_read_address[SUCCESSOR]),
      .snapshot_read_data                (snapshot_read_data[lane]),
      .successor_started_row             (started_row[SUCCESSOR]),
      .predecessor_snapshot_tag          (snapshot_tag[PREDECESSOR]),
      .predecessor_snapshot_complete     (snapshot_complete[PREDECESSOR]),
      .predecessor_snapshot_read_enable  (snapshot_read_enable[lane]),
      .predecessor_snapshot_read_address (snapshot_read_address[lane]),
      .predecessor_snapshot_read_data    (snapshot_read_data[PREDECESSOR]),
      .started_row                       (started_row[lane]),
      .out_valid                         (lane_valid[lane]),
      .out_ready                         (lane_ready[lane]),
      .out_data                          (lane_data[lane]),
      .out_keep                          (lane_keep[lane]),
      .out_last                          (lane_last[lane])
    );
  end

  // Shared above flags
  cabac_above_store #(
    .LANES (LANES)
  ) u_above_store (
    .clk              (core_clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .above_request    (above_request),
    .above_grant      (above_grant),
    .above_write      (above_write),
    .above_address    (above_address),
    .above_write_data (above_write_data),
    .above_read_valid (above_read_valid),
    .above_read_data  (above_read_data)
  );

  // Bitstream
  cabac_output_arbiter #(
    .LANES (LANES)
  ) u_output_arbiter (
    .clk        (out_clk),
    .reset      (out_reset),
    .scan_en    (scan_en),
    .enable     (out_ports_enable),
    .lane_valid (lane_valid),
    .lane_ready (lane_ready),
    .lane_data  (lane_data),
    .lane_keep  (lane_keep),
    .lane_last  (lane_last),
    .bs_tvalid  (bs_tvalid_register),
    .bs_tready  (bs_tready),
    .bs_tdata   (bs_tdata),
    .bs_tkeep   (bs_tkeep),
    .bs_tlast   (bs_tlast),
    .bs_tid     (bs_tid)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = 8'h00;

endmodule
