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
  input  logic [LANES-1:0][11:0] lane_rows,
  input  logic [LANES-1:0][6:0]  lane_columns,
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
  logic         config_valid;
  logic         config_ready;
  logic [125:0] config_data;
  logic [1:0]   slice_type;
  logic [3:0]   num_ref_idx_l0;
  logic [3:0]   num_ref_idx_l1;
  logic [2:0]   max_num_merge_cand;
  logic [2:0]   max_num_subblock_merge_cand;
  logic [2:0]   max_num_gpm_merge_cand;
  logic         affine_enabled;
  logic         six_param_affine_enabled;
  logic         mmvd_enabled;
  logic         gpm_enabled;
  logic         init_valid;
  logic         init_ready;
  logic [8:0]   init_index;
  logic [31:0]  init_state;
  logic         init_last;
  logic         lookup_ready;
  logic         lookup_take;
  logic [4:0]   lookup_x0;
  logic [4:0]   lookup_y0;
  logic [2:0]   lookup_log2_width;
  logic [2:0]   lookup_log2_height;
  logic         lookup_last_cu;
  logic         lookup_last_ctu;
  logic         lookup_left_avail;
  logic         lookup_above_avail;
  logic         lookup_skip;
  logic         lookup_intra;
  logic         lookup_affine;
  logic         left_skip;
  logic         left_intra;
  logic         left_affine;
  logic         above_skip;
  logic         above_intra;
  logic         above_affine;
  logic         motion_valid;
  logic         motion_ready;
  logic         motion_kind;
  logic [9:0]   motion_payload;
  logic         motion_last;
  logic         motion_empty;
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
  logic         state_read_enable;
  logic [7:0]   state_read_word;
  logic         state_write_enable;
  logic [8:0]   state_write_context;
  logic [31:0]  state_write_data;
  logic [63:0]  store_read_data;
  logic         bulk_read_enable;
  logic [7:0]   bulk_read_word;
  logic         bulk_write_enable;
  logic [7:0]   bulk_write_word;
  logic [63:0]  bulk_write_data;
  logic [11:0]  row;
  logic         copy_request;
  logic         copy_done;
  logic         load_request;
  logic         load_done;
  logic         lead_valid;
  logic         lead_has_byte;
  logic         lead_carry;
  logic [7:0]   lead_byte;
  logic         lead_end;
  logic [3:0]   packer_level;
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
  cabac_lane_config u_config (
    .clk                         (clk),
    .reset                       (reset),
    .scan_en                     (scan_en),
    .config_valid                (config_valid),
    .config_ready                (config_ready),
    .config_data                 (config_data),
    .slice_type                  (slice_type),
    .num_ref_idx_l0              (num_ref_idx_l0),
    .num_ref_idx_l1              (num_ref_idx_l1),
    .max_num_merge_cand          (max_num_merge_cand),
    .max_num_subblock_merge_cand (max_num_subblock_merge_cand),
    .max_num_gpm_merge_cand      (max_num_gpm_merge_cand),
    .affine_enabled              (affine_enabled),
    .six_param_affine_enabled    (six_param_affine_enabled),
    .mmvd_enabled                (mmvd_enabled),
    .gpm_enabled                 (gpm_enabled),
    .init_valid                  (init_valid),
    .init_ready                  (init_ready),
    .init_index                  (init_index),
    .init_state                  (init_state),
    .init_last                   (init_last)
  );

  cabac_motion_binarizer u_binarizer (
    .clk                         (clk),
    .reset                       (reset),
    .scan_en                     (scan_en),
    .cu_valid                    (cu_valid),
    .cu_ready                    (cu_ready),
    .cu_data                     (cu_data),
    .config_valid                (config_valid),
    .config_ready                (config_ready),
    .config_data                 (config_data),
    .slice_type                  (slice_type),
    .num_ref_idx_l0              (num_ref_idx_l0),
    .num_ref_idx_l1              (num_ref_idx_l1),
    .max_num_merge_cand          (max_num_merge_cand),
    .max_num_subblock_merge_cand (max_num_subblock_merge_cand),
    .max_num_gpm_merge_cand      (max_num_gpm_merge_cand),
    .affine_enabled              (affine_enabled),
    .six_param_affine_enabled    (six_param_affine_enabled),
    .mmvd_enabled                (mmvd_enabled),
    .gpm_enabled                 (gpm_enabled),
    .lookup_ready                (lookup_ready),
    .lookup_take                 (lookup_take),
    .lookup_x0                   (lookup_x0),
    .lookup_y0                   (lookup_y0),
    .lookup_log2_width           (lookup_log2_width),
    .lookup_log2_height          (lookup_log2_height),
    .lookup_last_cu              (lookup_last_cu),
    .lookup_last_ctu             (lookup_last_ctu),
    .lookup_left_avail           (lookup_left_avail),
    .lookup_above_avail          (lookup_above_avail),
    .lookup_skip                 (lookup_skip),
    .lookup_intra                (lookup_intra),
    .lookup_affine               (lookup_affine),
    .left_skip                   (left_skip),
    .left_intra                  (left_intra),
    .left_affine                 (left_affine),
    .above_skip                  (above_skip),
    .above_intra                 (above_intra),
    .above_affine                (above_affine),
    .motion_valid                (motion_valid),
    .motion_ready                (motion_ready),
    .motion_kind                 (motion_kind),
    .motion_payload              (motion_payload),
    .motion_last                 (motion_last),
    .motion_empty                (motion_empty)
  );

  cabac_context_selector #(
    .LANE  (LANE),
    .LANES (LANES)
  ) u_context_select (
    .clk                (clk),
    .reset              (reset),
    .lookup_ready       (lookup_ready),
    .lookup_take        (lookup_take),
    .lookup_x0          (lookup_x0),
    .lookup_y0          (lookup_y0),
    .lookup_log2_width  (lookup_log2_width),
    .lookup_log2_height (lookup_log2_height),
    .lookup_last_cu     (lookup_last_cu),
    .lookup_last_ctu    (lookup_last_ctu),
    .lookup_left_avail  (lookup_left_avail),
    .lookup_above_avail (lookup_above_avail),
    .lookup_skip        (lookup_skip),
    .lookup_intra       (lookup_intra),
    .lookup_affine      (lookup_affine),
    .left_skip          (left_skip),
    .left_intra         (left_intra),
    .left_affine        (left_affine),
    .above_skip         (above_skip),
    .above_intra        (above_intra),
    .above_affine       (above_affine),
    .above_request      (above_request),
    .above_grant        (above_grant),
    .above_write        (above_write),
    .above_address      (above_address),
    .above_write_data   (above_write_data),
    .above_read_valid   (above_read_valid),
    .above_read_data    (above_read_data),
    .progress_row       (progress_row),
    .progress_columns   (progress_columns),
    .lane_rows          (lane_rows),
    .lane_columns       (lane_columns)
  );

  cabac_merge_stage u_merge (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .word_valid         (word_valid),
    .word_ready         (word_ready),
    .word_fields        (word_fields),
    .motion_valid       (motion_valid),
    .motion_ready       (motion_ready),
    .motion_kind        (motion_kind),
    .motion_payload     (motion_payload),
    .motion_last        (motion_last),
    .motion_empty       (motion_empty),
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
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .group_valid         (group_valid),
    .group_ready         (group_ready),
    .group_kind          (group_kind),
    .group_context       (group_context),
    .group_bin           (group_bin),
    .group_bypass_count  (group_bypass_count),
    .group_bypass_bins   (group_bypass_bins),
    .group_ctu_end       (group_ctu_end),
    .group_row_end       (group_row_end),
    .group_sync          (group_sync),
    .init_valid          (init_valid),
    .init_ready          (init_ready),
    .init_index          (init_index),
    .init_state          (init_state),
    .init_last           (init_last),
    .state_read_enable   (state_read_enable),
    .state_read_word     (state_read_word),
    .state_read_data     (store_read_data),
    .state_write_enable  (state_write_enable),
    .state_write_context (state_write_context),
    .state_write_data    (state_write_data),
    .row                 (row),
    .started_row         (started_row),
    .copy_request        (copy_request),
    .copy_done           (copy_done),
    .load_request        (load_request),
    .load_done           (load_done),
    .lead_valid          (lead_valid),
    .lead_has_byte       (lead_has_byte),
    .lead_carry          (lead_carry),
    .lead_byte           (lead_byte),
    .lead_end            (lead_end),
    .packer_level        (packer_level)
  );

  cabac_context_store u_context_store (
    .clk                 (clk),
    .state_read_enable   (state_read_enable),
    .state_read_word     (state_read_word),
    .state_write_enable  (state_write_enable),
    .state_write_context (state_write_context),
    .state_write_data    (state_write_data),
    .bulk_read_enable    (bulk_read_enable),
    .bulk_read_word      (bulk_read_word),
    .bulk_write_enable   (bulk_write_enable),
    .bulk_write_word     (bulk_write_word),
    .bulk_write_data     (bulk_write_data),
    .read_data           (store_read_data)
  );

  cabac_snapshot #(
    .LANES (LANES)
  ) u_snapshot (
    .clk                               (clk),
    .reset                             (reset),
    .scan_en                           (scan_en),
    .row                               (row),
    .copy_request                      (copy_request),
    .copy_done                         (copy_done),
    .load_request                      (load_request),
    .load_done                         (load_done),
    .bulk_read_enable                  (bulk_read_enable),
    .bulk_read_word                    (bulk_read_word),
    .bulk_read_data                    (store_read_data),
    .bulk_write_enable                 (bulk_write_enable),
    .bulk_write_word                   (bulk_write_word),
    .bulk_write_data                   (bulk_write_data),
    .snapshot_tag                      (snapshot_tag),
    .snapshot_complete                 (snapshot_complete),
    .snapshot_read_enable              (snapshot_read_enable),
    .snapshot_read_address             (snapshot_read_address),
    .snapshot_read_data                (snapshot_read_data),
    .successor_started_row             (successor_started_row),
    .predecessor_snapshot_tag          (predecessor_snapshot_tag),
    .predecessor_snapshot_complete     (predecessor_snapshot_complete),
    .predecessor_snapshot_read_enable  (predecessor_snapshot_read_enable),
    .predecessor_snapshot_read_address (predecessor_snapshot_read_address),
    .predecessor_snapshot_read_data    (predecessor_snapshot_read_data)
  );

  cabac_byte_packer u_packer (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .lead_valid    (lead_valid),
    .lead_has_byte (lead_has_byte),
    .lead_carry    (lead_carry),
    .lead_byte     (lead_byte),
    .lead_end      (lead_end),
    .level         (packer_level),
    .fifo_valid    (fifo_valid),
    .fifo_ready    (fifo_ready),
    .fifo_data     (fifo_data),
    .fifo_count    (fifo_count),
    .fifo_last     (fifo_last)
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
