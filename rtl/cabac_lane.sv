// Coding lane

module cabac_lane #(
  parameter int LANE = 0,
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         out_clk,
  input  logic         out_reset,
  input  logic         scan_en,
  input  logic         cu_push_valid,
  output logic         cu_push_ready,
  input  logic [125:0] cu_push_data,
  input  logic         bin_push_valid,
  output logic         bin_push_ready,
  input  logic [59:0]  bin_push_data,
  output logic         above_request,
  input  logic         above_grant,
  output logic         above_write,
  output logic [8:0]   above_address,
  output logic [31:0]  above_write_data,
  input  logic         above_read_valid,
  input  logic [31:0]  above_read_data,
  output logic [11:0]  progress_row,
  output logic [6:0]   progress_columns,
  input  logic [11:0]  previous_row,
  input  logic [6:0]   previous_columns,
  output logic [11:0]  snapshot_tag,
  output logic         snapshot_complete,
  input  logic         snapshot_read_enable,
  input  logic [7:0]   snapshot_read_address,
  output logic [63:0]  snapshot_read_data,
  input  logic [11:0]  successor_started_row,
  input  logic [11:0]  predecessor_snapshot_tag,
  input  logic         predecessor_snapshot_complete,
  output logic         predecessor_snapshot_read_enable,
  output logic [7:0]   predecessor_snapshot_read_address,
  input  logic [63:0]  predecessor_snapshot_read_data,
  output logic [11:0]  started_row,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [63:0]  out_data,
  output logic [7:0]   out_keep,
  output logic         out_last
);

  logic         cu_valid;
  logic         cu_ready;
  logic [125:0] cu_data;
  logic         word_valid;
  logic         word_ready;
  logic [59:0]  word_fields;
  logic         init_valid;
  logic         init_ready;
  logic [8:0]   init_index;
  logic [31:0]  init_state;
  logic         init_last;
  logic         group_valid;
  logic         group_ready;
  logic [1:0]   group_kind;
  logic [8:0]   group_context;
  logic         group_bin;
  logic [1:0]   group_bypass_count;
  logic [3:0]   group_bypass_bins;
  logic         group_ctu_end;
  logic         group_row_end;
  logic         group_sync;
  logic         fifo_valid;
  logic         fifo_ready;
  logic [63:0]  fifo_data;
  logic [3:0]   fifo_count;
  logic         fifo_last;

  // Queues
  cabac_cu_queue u_cu_queue (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .push_valid (cu_push_valid),
    .push_ready (cu_push_ready),
    .push_data  (cu_push_data),
    .cu_valid   (cu_valid),
    .cu_ready   (cu_ready),
    .cu_data    (cu_data)
  );

  cabac_bin_queue u_bin_queue (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .push_valid  (bin_push_valid),
    .push_ready  (bin_push_ready),
    .push_data   (bin_push_data),
    .word_valid  (word_valid),
    .word_ready  (word_ready),
    .word_fields (word_fields)
  );

  // Front end
  cabac_lane_config #(
    .LANE  (LANE),
    .LANES (LANES)
  ) u_config (
    .clk        (clk),
    .reset      (reset),
    .init_valid (init_valid),
    .init_ready (init_ready),
    .init_index (init_index),
    .init_state (init_state),
    .init_last  (init_last)
  );

  cabac_motion_binarizer #(
    .LANE  (LANE),
    .LANES (LANES)
  ) u_binarizer (
    .clk      (clk),
    .reset    (reset),
    .cu_valid (cu_valid),
    .cu_ready (cu_ready),
    .cu_data  (cu_data)
  );

  cabac_context_selector #(
    .LANE  (LANE),
    .LANES (LANES)
  ) u_context_select (
    .clk              (clk),
    .reset            (reset),
    .above_request    (above_request),
    .above_grant      (above_grant),
    .above_write      (above_write),
    .above_address    (above_address),
    .above_write_data (above_write_data),
    .above_read_valid (above_read_valid),
    .above_read_data  (above_read_data),
    .progress_row     (progress_row),
    .progress_columns (progress_columns),
    .previous_row     (previous_row),
    .previous_columns (previous_columns)
  );

  cabac_merge_stage u_merge (
    .clk                (clk),
    .reset              (reset),
    .word_valid         (word_valid),
    .word_ready         (word_ready),
    .word_fields        (word_fields),
    .group_valid        (group_valid),
    .group_ready        (group_ready),
    .group_kind         (group_kind),
    .group_context      (group_context),
    .group_bin          (group_bin),
    .group_bypass_count (group_bypass_count),
    .group_bypass_bins  (group_bypass_bins),
    .group_ctu_end      (group_ctu_end),
    .group_row_end      (group_row_end),
    .group_sync         (group_sync)
  );

  // Back end
  cabac_coder #(
    .LANE  (LANE),
    .LANES (LANES)
  ) u_coder (
    .clk                (clk),
    .reset              (reset),
    .group_valid        (group_valid),
    .group_ready        (group_ready),
    .group_kind         (group_kind),
    .group_context      (group_context),
    .group_bin          (group_bin),
    .group_bypass_count (group_bypass_count),
    .group_bypass_bins  (group_bypass_bins),
    .group_ctu_end      (group_ctu_end),
    .group_row_end      (group_row_end),
    .group_sync         (group_sync),
    .init_valid         (init_valid),
    .init_ready         (init_ready),
    .init_index         (init_index),
    .init_state         (init_state),
    .init_last          (init_last)
  );

  cabac_context_store u_context_store (
    .clk   (clk),
    .reset (reset)
  );

  cabac_snapshot #(
    .LANE  (LANE),
    .LANES (LANES)
  ) u_snapshot (
    .clk                   (clk),
    .reset                 (reset),
    .snapshot_tag          (snapshot_tag),
    .snapshot_complete     (snapshot_complete),
    .snapshot_read_enable  (snapshot_read_enable),
    .snapshot_read_address (snapshot_read_address),
    .snapshot_read_data    (snapshot_read_data),
    .successor_started_row (successor_started_row)
  );

  cabac_byte_packer u_packer (
    .clk        (clk),
    .reset      (reset),
    .fifo_valid (fifo_valid),
    .fifo_ready (fifo_ready),
    .fifo_data  (fifo_data),
    .fifo_count (fifo_count),
    .fifo_last  (fifo_last)
  );

  // Coded bytes to the output clock
  cabac_byte_fifo u_byte_fifo (
    .clk        (clk),
    .reset      (reset),
    .out_clk    (out_clk),
    .out_reset  (out_reset),
    .scan_en    (scan_en),
    .fifo_valid (fifo_valid),
    .fifo_ready (fifo_ready),
    .fifo_data  (fifo_data),
    .fifo_count (fifo_count),
    .fifo_last  (fifo_last),
    .valid      (out_valid),
    .ready      (out_ready),
    .data       (out_data),
    .keep       (out_keep),
    .last       (out_last)
  );

endmodule
