// Motion syntax binarizer

module cabac_motion_binarizer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         cu_valid,
  output logic         cu_ready,
  input  logic [125:0] cu_data,

  output logic         config_valid,
  input  logic         config_ready,
  output logic [125:0] config_data,

  input  logic [1:0]   slice_type,
  input  logic [3:0]   num_ref_idx_l0,
  input  logic [3:0]   num_ref_idx_l1,
  input  logic [2:0]   max_num_merge_cand,
  input  logic [2:0]   max_num_subblock_merge_cand,
  input  logic [2:0]   max_num_gpm_merge_cand,
  input  logic         affine_enabled,
  input  logic         six_param_affine_enabled,
  input  logic         mmvd_enabled,
  input  logic         gpm_enabled,

  input  logic         lookup_ready,
  output logic         lookup_take,
  output logic [4:0]   lookup_x0,
  output logic [4:0]   lookup_y0,
  output logic [2:0]   lookup_log2_width,
  output logic [2:0]   lookup_log2_height,
  output logic         lookup_last_cu,
  output logic         lookup_last_ctu,
  output logic         lookup_left_avail,
  output logic         lookup_above_avail,
  output logic         lookup_skip,
  output logic         lookup_intra,
  output logic         lookup_affine,
  input  logic         left_skip,
  input  logic         left_intra,
  input  logic         left_affine,
  input  logic         above_skip,
  input  logic         above_intra,
  input  logic         above_affine,

  output logic         motion_valid,
  input  logic         motion_ready,
  output logic         motion_kind,
  output logic [9:0]   motion_payload,
  output logic         motion_last,
  output logic         motion_empty
);

  // CU packet fields, bits 122:64 of the link word
  typedef struct packed {
    logic       last_cu;
    logic       last_ctu;
    logic       left_avail;
    logic       above_avail;
    logic [1:0] mode_type;
    logic [4:0] x0;
    logic [4:0] y0;
    logic [2:0] log2_width;
    logic [2:0] log2_height;
    logic [1:0] pred;
    logic       general_merge;
    logic [1:0] merge_type;
    logic [2:0] merge_idx;
    logic [2:0] gpm_idx1;
    logic [5:0] gpm_partition;
    logic       mmvd_cand;
    logic [2:0] mmvd_distance;
    logic [1:0] mmvd_direction;
    logic [1:0] inter_pred_idc;
    logic       affine;
    logic       affine_type;
    logic [3:0] ref_idx_l0;
    logic [3:0] ref_idx_l1;
    logic       mvp_l0;
    logic       mvp_l1;
  } cu_fields_t;

  localparam logic [1:0] KIND_CU = 2'd0;
  localparam logic [1:0] KIND_MVD = 2'd1;
  localparam logic [1:0] KIND_INIT = 2'd3;
  localparam logic [1:0] PRED_INTRA = 2'd0;
  localparam logic [1:0] PRED_SKIP = 2'd1;
  localparam logic [1:0] PRED_INTER = 2'd2;
  localparam logic [1:0] MERGE_REGULAR = 2'd0;
  localparam logic [1:0] MERGE_MMVD = 2'd1;
  localparam logic [1:0] MERGE_SUBBLOCK = 2'd2;
  localparam logic [1:0] MERGE_GPM = 2'd3;
  localparam logic [1:0] PRED_L0 = 2'd0;
  localparam logic [1:0] PRED_L1 = 2'd1;
  localparam logic [1:0] PRED_BI = 2'd2;
  localparam logic [1:0] SLICE_B = 2'd0;
  localparam logic [1:0] SLICE_I = 2'd2;
  localparam logic [1:0] MODE_ALL = 2'd0;
  localparam logic [1:0] MODE_INTRA = 2'd2;

  // Slot order of the motion syntax
  localparam int SLOT_SKIP = 0;
  localparam int SLOT_PRED_MODE = 1;
  localparam int SLOT_GENERAL_MERGE = 2;
  localparam int SLOT_SUBBLOCK_FLAG = 3;
  localparam int SLOT_SUBBLOCK_IDX = 4;
  localparam int SLOT_SUBBLOCK_SUFFIX = 5;
  localparam int SLOT_REGULAR_FLAG = 6;
  localparam int SLOT_MMVD_FLAG = 7;
  localparam int SLOT_MMVD_CAND = 8;
  localparam int SLOT_MMVD_DISTANCE = 9;
  localparam int SLOT_MMVD_RUN_0 = 10;
  localparam int SLOT_MMVD_RUN_1 = 11;
  localparam int SLOT_MERGE_IDX = 12;
  localparam int SLOT_MERGE_SUFFIX = 13;
  localparam int SLOT_GPM_PARTITION_0 = 14;
  localparam int SLOT_GPM_PARTITION_1 = 15;
  localparam int SLOT_GPM_IDX0 = 16;
  localparam int SLOT_GPM_IDX0_SUFFIX = 17;
  localparam int SLOT_GPM_IDX1 = 18;
  localparam int SLOT_GPM_IDX1_SUFFIX = 19;
  localparam int SLOT_IDC_0 = 20;
  localparam int SLOT_IDC_1 = 21;
  localparam int SLOT_AFFINE = 22;
  localparam int SLOT_AFFINE_TYPE = 23;
  localparam int SLOT_LIST0 = 24;
  localparam int SLOT_LIST1 = 31;
  localparam int LIST_REF_0 = 0;
  localparam int LIST_REF_1 = 1;
  localparam int LIST_REF_SUFFIX_0 = 2;
  localparam int LIST_REF_SUFFIX_1 = 3;
  localparam int LIST_REF_SUFFIX_2 = 4;
  localparam int LIST_MVD = 5;
  localparam int LIST_MVP = 6;
  localparam int SLOTS = 38;

  localparam logic [2:0] PHASE_ZERO_X = 3'd0;
  localparam logic [2:0] PHASE_ZERO_Y = 3'd1;
  localparam logic [2:0] PHASE_ONE_X = 3'd2;
  localparam logic [2:0] PHASE_ONE_Y = 3'd3;
  localparam logic [2:0] PHASE_RUN = 3'd4;

  localparam logic [8:0] CONTEXT_SKIP = 9'd0;
  localparam logic [8:0] CONTEXT_PRED_MODE = 9'd3;
  localparam logic [8:0] CONTEXT_GENERAL_MERGE = 9'd5;
  localparam logic [8:0] CONTEXT_SUBBLOCK_FLAG = 9'd6;
  localparam logic [8:0] CONTEXT_SUBBLOCK_IDX = 9'd9;
  localparam logic [8:0] CONTEXT_REGULAR_FLAG = 9'd10;
  localparam logic [8:0] CONTEXT_MMVD_FLAG = 9'd12;
  localparam logic [8:0] CONTEXT_MMVD_CAND = 9'd13;
  localparam logic [8:0] CONTEXT_MMVD_DISTANCE = 9'd14;
  localparam logic [8:0] CONTEXT_MERGE_IDX = 9'd15;
  localparam logic [8:0] CONTEXT_IDC = 9'd16;
  localparam logic [8:0] CONTEXT_AFFINE = 9'd22;
  localparam logic [8:0] CONTEXT_AFFINE_TYPE = 9'd25;
  localparam logic [8:0] CONTEXT_REF_IDX = 9'd26;
  localparam logic [8:0] CONTEXT_MVP = 9'd28;
  localparam logic [8:0] CONTEXT_GREATER0 = 9'd29;
  localparam logic [8:0] CONTEXT_GREATER1 = 9'd30;

  // Queue head, where a CU waits for its neighbour flags
  logic [1:0]  head_kind;
  cu_fields_t  head;
  logic        head_cu;
  logic [2:0]  head_points;
  logic [2:0]  head_mvds;

  // CU being coded
  logic        active_valid;
  logic        active_accept;
  logic        active_done;
  logic        active_clk;
  logic        mask_clk;
  logic        mask_enable;
  logic [SLOTS-1:0] active_mask;
  logic        active_skip;
  logic        active_intra;
  logic        active_general_merge;
  logic [1:0]  active_merge_type;
  logic [2:0]  active_merge_idx;
  logic [2:0]  active_gpm_idx1;
  logic [5:0]  active_gpm_partition;
  logic        active_mmvd_cand;
  logic [2:0]  active_mmvd_distance;
  logic [1:0]  active_mmvd_direction;
  logic [1:0]  active_idc;
  logic [2:0]  active_idc_increment;
  logic        active_affine;
  logic        active_affine_type;
  logic [3:0]  active_ref_idx [2];
  logic        active_mvp [2];
  logic [1:0]  active_points;
  logic [1:0]  active_skip_increment;
  logic        active_intra_increment;
  logic [1:0]  active_affine_increment;
  logic [1:0]  active_subblock_count;
  logic [3:0]  active_mmvd_count;
  logic [2:0]  active_merge_count;
  logic [2:0]  active_gpm0_count;
  logic [1:0]  active_gpm1_count;
  logic [3:0]  active_ref_count [2];

  // Plan of the CU at the queue head
  logic [SLOTS-1:0] plan_mask;
  logic        plan_p_or_b;
  logic        plan_b;
  logic        plan_4x4;
  logic        plan_skip;
  logic        plan_intra;
  logic        plan_inter;
  logic        plan_merged;
  logic        plan_amvp;
  logic        plan_affine_cu;
  logic [1:0]  plan_idc;
  logic        plan_width8;
  logic        plan_height8;
  logic        plan_width16;
  logic        plan_height16;
  logic [3:0]  plan_size_sum;
  logic        plan_regular_allowed;
  logic        plan_list_used [2];
  logic [3:0]  plan_num_ref [2];
  logic [3:0]  plan_ref_idx [2];
  logic [3:0]  plan_ref_count [2];
  logic [1:0]  plan_subblock_count;
  logic [3:0]  plan_mmvd_count;
  logic [2:0]  plan_merge_count;
  logic [2:0]  plan_gpm0_count;
  logic [1:0]  plan_gpm1_count;
  logic [2:0]  plan_idc_increment;
  logic [1:0]  plan_points;

  // MVD preparation from the packet at the queue head
  logic [2:0]  mvds_owed;
  logic [1:0]  packet_slot;
  logic        packet_done;
  logic        prepare;
  logic        next_clk;
  logic        next_valid;
  logic [17:0] prepared_abs [2];
  logic        prepared_sign [2];
  logic [17:0] next_abs [2];
  logic        next_sign [2];
  logic [4:0]  next_msb [2];

  // MVD coding
  logic [2:0]  mvd_phase;
  logic [1:0]  mvd_left;
  logic        current_clk;
  logic        run_clk;
  logic        run_enable;
  logic [17:0] current_abs [2];
  logic        current_sign [2];
  logic [4:0]  current_msb [2];
  logic [5:0]  run_remaining [2];
  logic signed [6:0] run_index [2];
  logic        run_bins [2][4];
  logic [6:0]  run_total;
  logic [2:0]  run_taken_x;
  logic [2:0]  run_taken_y;
  logic [3:0]  run_group;

  // Emission
  logic [5:0]  slot;
  logic [SLOTS-1:0] slot_bit;
  logic [SLOTS-1:0] remaining_mask;
  logic        mvd_slot;
  logic        list;
  logic        emit_valid;
  logic        emit;
  logic        emit_kind;
  logic [9:0]  emit_payload;
  logic        emit_last;
  logic        emit_empty;
  logic        coding_done;
  logic        list_done;
  logic        clear_slot;
  logic        push_ready;

  // Decode the queue head
  assign head_kind = cu_data[125:124];
  assign head = cu_data[122:64];
  assign head_cu = cu_valid && head_kind == KIND_CU;
  assign head_points = head.affine ? (head.affine_type ? 3'd3 : 3'd2) : 3'd1;
  assign head_mvds = !plan_p_or_b || !plan_amvp ? 3'd0 : plan_idc == PRED_BI ? {head_points[1:0], 1'b0} : head_points;

  // Pop the head into the coding registers, the MVD preparation or the lane configuration
  assign config_valid = cu_valid && head_kind[1] && (head_kind == KIND_INIT || !active_valid);
  assign config_data = cu_data;

  always_comb begin
    unique case (head_kind)
      KIND_CU: cu_ready = lookup_ready && active_accept;
      KIND_MVD: cu_ready = prepare && packet_done;
      KIND_INIT: cu_ready = config_ready;
      default: cu_ready = config_ready && !active_valid;
    endcase
  end

  // Count the MVDs of coded CUs that are not yet prepared
  always_ff @(posedge clk) begin
    if (reset) begin
      mvds_owed <= 3'd0;
      packet_slot <= 2'd0;
    end else if (lookup_take) begin
      mvds_owed <= mvds_owed + head_mvds;
    end else if (prepare) begin
      mvds_owed <= mvds_owed - 3'd1;
      packet_slot <= packet_done ? 2'd0 : packet_slot + 2'd1;
    end
  end

  // Offer the head CU to the context selector
  assign plan_skip = head.pred == PRED_SKIP;
  assign plan_intra = head.pred == PRED_INTRA;
  assign plan_inter = head.pred == PRED_INTER;
  assign plan_merged = plan_skip || (plan_inter && head.general_merge);
  assign plan_affine_cu = plan_merged ? head.merge_type == MERGE_SUBBLOCK : plan_inter && head.affine;

  assign lookup_take = head_cu && lookup_ready && active_accept;
  assign lookup_x0 = head.x0;
  assign lookup_y0 = head.y0;
  assign lookup_log2_width = head.log2_width;
  assign lookup_log2_height = head.log2_height;
  assign lookup_last_cu = head.last_cu;
  assign lookup_last_ctu = head.last_ctu;
  assign lookup_left_avail = head.left_avail;
  assign lookup_above_avail = head.above_avail;
  assign lookup_skip = plan_skip;
  assign lookup_intra = plan_intra;
  assign lookup_affine = plan_affine_cu;

  // Decide which slots the CU codes
  assign plan_p_or_b = slice_type != SLICE_I;
  assign plan_b = slice_type == SLICE_B;
  assign plan_4x4 = head.log2_width == 3'd2 && head.log2_height == 3'd2;
  assign plan_amvp = plan_inter && !head.general_merge;
  assign plan_idc = plan_b ? head.inter_pred_idc : PRED_L0;
  assign plan_width8 = head.log2_width >= 3'd3;
  assign plan_height8 = head.log2_height >= 3'd3;
  assign plan_width16 = head.log2_width >= 3'd4;
  assign plan_height16 = head.log2_height >= 3'd4;
  assign plan_size_sum = {1'b0, head.log2_width} + {1'b0, head.log2_height};
  assign plan_regular_allowed = head.log2_width != 3'd7 && head.log2_height != 3'd7 && gpm_enabled && plan_b
                              && plan_width8 && plan_height8
                              && {1'b0, head.log2_width} < {1'b0, head.log2_height} + 4'd3
                              && {1'b0, head.log2_height} < {1'b0, head.log2_width} + 4'd3
                              && max_num_gpm_merge_cand >= 3'd2;
  assign plan_list_used[0] = plan_amvp && plan_idc != PRED_L1;
  assign plan_list_used[1] = plan_amvp && plan_idc != PRED_L0;
  assign plan_num_ref[0] = num_ref_idx_l0;
  assign plan_num_ref[1] = num_ref_idx_l1;
  assign plan_ref_idx[0] = head.ref_idx_l0;
  assign plan_ref_idx[1] = head.ref_idx_l1;
  assign plan_points = head_points[1:0];
  assign plan_idc_increment = plan_size_sum > 4'd5 ? 3'd7 - 3'((plan_size_sum + 4'd1) >> 1) : 3'd5;

  // Count the bypass bins that follow the first context-coded bins
  always_comb begin
    logic [2:0] limit;

    limit = max_num_subblock_merge_cand - 3'd2;
    plan_subblock_count = 2'(head.merge_idx < limit ? head.merge_idx : limit);

    plan_mmvd_count = (head.mmvd_distance == 3'd7 ? 4'd6 : {1'b0, head.mmvd_distance}) + 4'd2;

    limit = max_num_merge_cand - 3'd2;
    plan_merge_count = head.merge_idx < limit ? head.merge_idx : limit;

    limit = max_num_gpm_merge_cand - 3'd2;
    plan_gpm0_count = head.merge_idx < limit ? head.merge_idx : limit;

    limit = max_num_gpm_merge_cand - 3'd3;
    plan_gpm1_count = 2'(head.gpm_idx1 < limit ? head.gpm_idx1 : limit);

    for (int index = 0; index < 2; index++) begin
      if (plan_ref_idx[index] >= 4'd2 && plan_num_ref[index] >= 4'd4) begin
        plan_ref_count[index] = plan_ref_idx[index] - 4'd1 < plan_num_ref[index] - 4'd3
                              ? plan_ref_idx[index] - 4'd1
                              : plan_num_ref[index] - 4'd3;
      end else begin
        plan_ref_count[index] = 4'd0;
      end
    end
  end

  always_comb begin
    logic merge_slots;
    logic subblock;
    logic mmvd;
    logic gpm;
    logic regular;
    logic used;
    int   base;

    merge_slots = plan_p_or_b && plan_merged;
    subblock = head.merge_type == MERGE_SUBBLOCK;
    mmvd = head.merge_type == MERGE_MMVD;
    gpm = head.merge_type == MERGE_GPM;
    regular = head.merge_type == MERGE_REGULAR;

    plan_mask = '0;
    plan_mask[SLOT_SKIP] = plan_p_or_b && !plan_4x4 && head.mode_type != MODE_INTRA;
    plan_mask[SLOT_PRED_MODE] = plan_p_or_b && !plan_skip && !plan_4x4 && head.mode_type == MODE_ALL;
    plan_mask[SLOT_GENERAL_MERGE] = plan_p_or_b && plan_inter;
    plan_mask[SLOT_SUBBLOCK_FLAG] = merge_slots && max_num_subblock_merge_cand != 3'd0 && plan_width8 && plan_height8;
    plan_mask[SLOT_SUBBLOCK_IDX] = merge_slots && subblock && max_num_subblock_merge_cand > 3'd1;
    plan_mask[SLOT_SUBBLOCK_SUFFIX] = plan_mask[SLOT_SUBBLOCK_IDX] && plan_subblock_count != 2'd0;
    plan_mask[SLOT_REGULAR_FLAG] = merge_slots && !subblock && plan_regular_allowed;
    plan_mask[SLOT_MMVD_FLAG] = merge_slots && (regular || mmvd) && mmvd_enabled;
    plan_mask[SLOT_MMVD_CAND] = merge_slots && mmvd && max_num_merge_cand > 3'd1;
    plan_mask[SLOT_MMVD_DISTANCE] = merge_slots && mmvd;
    plan_mask[SLOT_MMVD_RUN_0] = merge_slots && mmvd;
    plan_mask[SLOT_MMVD_RUN_1] = merge_slots && mmvd && plan_mmvd_count > 4'd4;
    plan_mask[SLOT_MERGE_IDX] = merge_slots && regular && max_num_merge_cand > 3'd1;
    plan_mask[SLOT_MERGE_SUFFIX] = plan_mask[SLOT_MERGE_IDX] && plan_merge_count != 3'd0;
    plan_mask[SLOT_GPM_PARTITION_0] = merge_slots && gpm;
    plan_mask[SLOT_GPM_PARTITION_1] = merge_slots && gpm;
    plan_mask[SLOT_GPM_IDX0] = merge_slots && gpm;
    plan_mask[SLOT_GPM_IDX0_SUFFIX] = merge_slots && gpm && plan_gpm0_count != 3'd0;
    plan_mask[SLOT_GPM_IDX1] = merge_slots && gpm && max_num_gpm_merge_cand > 3'd2;
    plan_mask[SLOT_GPM_IDX1_SUFFIX] = plan_mask[SLOT_GPM_IDX1] && plan_gpm1_count != 2'd0;
    plan_mask[SLOT_IDC_0] = plan_p_or_b && plan_amvp && plan_b;
    plan_mask[SLOT_IDC_1] = plan_mask[SLOT_IDC_0] && plan_size_sum > 4'd5 && plan_idc != PRED_BI;
    plan_mask[SLOT_AFFINE] = plan_p_or_b && plan_amvp && affine_enabled && plan_width16 && plan_height16;
    plan_mask[SLOT_AFFINE_TYPE] = plan_p_or_b && plan_amvp && head.affine && six_param_affine_enabled;
    for (int index = 0; index < 2; index++) begin
      used = plan_p_or_b && plan_list_used[index];
      base = index == 0 ? SLOT_LIST0 : SLOT_LIST1;
      plan_mask[base + LIST_REF_0] = used && plan_num_ref[index] > 4'd1;
      plan_mask[base + LIST_REF_1] = used && plan_num_ref[index] > 4'd2 && plan_ref_idx[index] != 4'd0;
      plan_mask[base + LIST_REF_SUFFIX_0] = used && plan_ref_count[index] != 4'd0;
      plan_mask[base + LIST_REF_SUFFIX_1] = used && plan_ref_count[index] > 4'd4;
      plan_mask[base + LIST_REF_SUFFIX_2] = used && plan_ref_count[index] > 4'd8;
      plan_mask[base + LIST_MVD] = used;
      plan_mask[base + LIST_MVP] = used;
    end
  end

  // Load the CU into the coding registers
  assign active_accept = !active_valid || active_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      active_valid <= 1'b0;
    end else if (lookup_take) begin
      active_valid <= 1'b1;
    end else if (active_done) begin
      active_valid <= 1'b0;
    end
  end

  cabac_clock_gate u_active_gate (
    .clk        (clk),
    .enable     (lookup_take),
    .test_enable(scan_en),
    .gated_clk  (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active_skip <= plan_skip;
    active_intra <= plan_intra;
    active_general_merge <= head.general_merge;
    active_merge_type <= head.merge_type;
    active_merge_idx <= head.merge_idx;
    active_gpm_idx1 <= head.gpm_idx1;
    active_gpm_partition <= head.gpm_partition;
    active_mmvd_cand <= head.mmvd_cand;
    active_mmvd_distance <= head.mmvd_distance;
    active_mmvd_direction <= head.mmvd_direction;
    active_idc <= plan_idc;
    active_idc_increment <= plan_idc_increment;
    active_affine <= head.affine;
    active_affine_type <= head.affine_type;
    active_ref_idx[0] <= head.ref_idx_l0;
    active_ref_idx[1] <= head.ref_idx_l1;
    active_mvp[0] <= head.mvp_l0;
    active_mvp[1] <= head.mvp_l1;
    active_points <= plan_points;
    active_skip_increment <= {1'b0, left_skip} + {1'b0, above_skip};
    active_intra_increment <= left_intra || above_intra;
    active_affine_increment <= {1'b0, left_affine} + {1'b0, above_affine};
    active_subblock_count <= plan_subblock_count;
    active_mmvd_count <= plan_mmvd_count;
    active_merge_count <= plan_merge_count;
    active_gpm0_count <= plan_gpm0_count;
    active_gpm1_count <= plan_gpm1_count;
    active_ref_count[0] <= plan_ref_count[0];
    active_ref_count[1] <= plan_ref_count[1];
  end

  // Prepare one difference a cycle, popping the packet after its last used slot
  assign prepare = cu_valid && head_kind == KIND_MVD && mvds_owed != 3'd0 && !next_valid;
  assign packet_done = packet_slot == 2'd2 || mvds_owed == 3'd1;

  // Take magnitude and sign of both components
  always_comb begin
    logic [17:0] value;

    for (int component = 0; component < 2; component++) begin
      unique case (packet_slot)
        2'd0: value = component == 0 ? cu_data[107:90] : cu_data[89:72];
        2'd1: value = component == 0 ? cu_data[71:54] : cu_data[53:36];
        default: value = component == 0 ? cu_data[35:18] : cu_data[17:0];
      endcase
      prepared_sign[component] = value[17];
      prepared_abs[component] = value[17] ? 18'(-value) : value;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      next_valid <= 1'b0;
    end else if (prepare) begin
      next_valid <= 1'b1;
    end else if (emit && mvd_slot && mvd_phase == PHASE_ZERO_X) begin
      next_valid <= 1'b0;
    end
  end

  cabac_clock_gate u_next_gate (
    .clk        (clk),
    .enable     (prepare),
    .test_enable(scan_en),
    .gated_clk  (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_abs <= prepared_abs;
    next_sign <= prepared_sign;
  end

  // Find the leading one of each magnitude
  always_comb begin
    for (int component = 0; component < 2; component++) begin
      next_msb[component] = 5'd0;
      for (int bit_index = 1; bit_index < 18; bit_index++) begin
        if (next_abs[component][bit_index]) begin
          next_msb[component] = 5'(bit_index);
        end
      end
    end
  end

  // Pick the first slot still to code
  always_comb begin
    slot = 6'd0;
    for (int index = SLOTS - 1; index >= 0; index--) begin
      if (active_mask[index]) begin
        slot = 6'(index);
      end
    end
  end

  assign slot_bit = SLOTS'(1) << slot;
  assign remaining_mask = active_mask & ~slot_bit;
  assign mvd_slot = slot == 6'(SLOT_LIST0 + LIST_MVD) || slot == 6'(SLOT_LIST1 + LIST_MVD);
  assign list = slot >= 6'(SLOT_LIST1);

  // Form the bins of the next bypass group of an MVD
  always_comb begin
    logic signed [6:0] index;
    logic [31:0] padded;

    for (int component = 0; component < 2; component++) begin
      for (int offset = 0; offset < 4; offset++) begin
        index = run_index[component] - 7'(offset);
        padded = {14'd0, current_abs[component]};
        if (index == -7'sd1) begin
          run_bins[component][offset] = current_sign[component];
        end else if (index > $signed({2'd0, current_msb[component]})) begin
          run_bins[component][offset] = 1'b1;
        end else if (index == $signed({2'd0, current_msb[component]})) begin
          run_bins[component][offset] = 1'b0;
        end else begin
          run_bins[component][offset] = padded[index[4:0]];
        end
      end
    end
  end

  always_comb begin
    logic [2:0] y_offset;

    run_total = {1'b0, run_remaining[0]} + {1'b0, run_remaining[1]};
    run_taken_x = run_remaining[0] > 6'd4 ? 3'd4 : run_remaining[0][2:0];
    run_taken_y = run_remaining[1] > 6'(3'd4 - run_taken_x) ? 3'd4 - run_taken_x : run_remaining[1][2:0];
    for (int offset = 0; offset < 4; offset++) begin
      y_offset = 3'(offset) - run_taken_x;
      if (3'(offset) < run_taken_x) begin
        run_group[3 - offset] = run_bins[0][offset];
      end else if (y_offset < run_taken_y) begin
        run_group[3 - offset] = run_bins[1][y_offset[1:0]];
      end else begin
        run_group[3 - offset] = 1'b0;
      end
    end
  end

  // Form the group of the selected slot
  function automatic logic [9:0] context_bin(input logic [8:0] context_index, input logic bin);
    return {context_index, bin};
  endfunction

  function automatic logic [9:0] bypass_group(input logic [2:0] count, input logic [3:0] values);
    return {2'(count - 3'd1), 4'd0, values};
  endfunction

  function automatic logic [3:0] unary_bins(input logic [3:0] value, input logic [3:0] first);
    logic [3:0] values;

    for (int offset = 0; offset < 4; offset++) begin
      values[3 - offset] = first + 4'(offset) < value;
    end
    return values;
  endfunction

  always_comb begin
    logic [7:0] mmvd_run;
    logic [2:0] mmvd_prefix;
    logic [3:0] ref_idx;
    logic [3:0] ref_count;

    mmvd_prefix = active_mmvd_distance == 3'd7 ? 3'd6 : active_mmvd_distance;
    for (int position = 0; position < 8; position++) begin
      if (4'(position) < {1'b0, mmvd_prefix}) begin
        mmvd_run[7 - position] = 4'(position + 1) < {1'b0, active_mmvd_distance};
      end else if (4'(position) == {1'b0, mmvd_prefix}) begin
        mmvd_run[7 - position] = active_mmvd_direction[1];
      end else if (4'(position) == {1'b0, mmvd_prefix} + 4'd1) begin
        mmvd_run[7 - position] = active_mmvd_direction[0];
      end else begin
        mmvd_run[7 - position] = 1'b0;
      end
    end

    ref_idx = active_ref_idx[list];
    ref_count = active_ref_count[list];

    emit_kind = 1'b0;
    emit_payload = '0;
    coding_done = 1'b0;
    unique case (slot)
      6'(SLOT_SKIP): emit_payload = context_bin(CONTEXT_SKIP + 9'(active_skip_increment), active_skip);
      6'(SLOT_PRED_MODE): emit_payload = context_bin(CONTEXT_PRED_MODE + 9'(active_intra_increment), active_intra);
      6'(SLOT_GENERAL_MERGE): emit_payload = context_bin(CONTEXT_GENERAL_MERGE, active_general_merge);
      6'(SLOT_SUBBLOCK_FLAG): begin
        emit_payload = context_bin(CONTEXT_SUBBLOCK_FLAG + 9'(active_affine_increment),
                                   active_merge_type == MERGE_SUBBLOCK);
      end
      6'(SLOT_SUBBLOCK_IDX): emit_payload = context_bin(CONTEXT_SUBBLOCK_IDX, active_merge_idx != 3'd0);
      6'(SLOT_SUBBLOCK_SUFFIX): begin
        emit_kind = 1'b1;
        emit_payload = bypass_group({1'b0, active_subblock_count}, unary_bins({1'b0, active_merge_idx}, 4'd1));
      end
      6'(SLOT_REGULAR_FLAG): begin
        emit_payload = context_bin(CONTEXT_REGULAR_FLAG + 9'(!active_skip), active_merge_type != MERGE_GPM);
      end
      6'(SLOT_MMVD_FLAG): emit_payload = context_bin(CONTEXT_MMVD_FLAG, active_merge_type == MERGE_MMVD);
      6'(SLOT_MMVD_CAND): emit_payload = context_bin(CONTEXT_MMVD_CAND, active_mmvd_cand);
      6'(SLOT_MMVD_DISTANCE): emit_payload = context_bin(CONTEXT_MMVD_DISTANCE, active_mmvd_distance != 3'd0);
      6'(SLOT_MMVD_RUN_0): begin
        emit_kind = 1'b1;
        emit_payload = bypass_group(active_mmvd_count > 4'd4 ? 3'd4 : active_mmvd_count[2:0], mmvd_run[7:4]);
      end
      6'(SLOT_MMVD_RUN_1): begin
        emit_kind = 1'b1;
        emit_payload = bypass_group(3'(active_mmvd_count - 4'd4), mmvd_run[3:0]);
      end
      6'(SLOT_MERGE_IDX): emit_payload = context_bin(CONTEXT_MERGE_IDX, active_merge_idx != 3'd0);
      6'(SLOT_MERGE_SUFFIX): begin
        emit_kind = 1'b1;
        emit_payload = bypass_group(active_merge_count, unary_bins({1'b0, active_merge_idx}, 4'd1));
      end
      6'(SLOT_GPM_PARTITION_0): begin
        emit_kind = 1'b1;
        emit_payload = bypass_group(3'd4, active_gpm_partition[5:2]);
      end
      6'(SLOT_GPM_PARTITION_1): begin
        emit_kind = 1'b1;
        emit_payload = bypass_group(3'd2, {active_gpm_partition[1:0], 2'd0});
      end
      6'(SLOT_GPM_IDX0): emit_payload = context_bin(CONTEXT_MERGE_IDX, active_merge_idx != 3'd0);
      6'(SLOT_GPM_IDX0_SUFFIX): begin
        emit_kind = 1'b1;
        emit_payload = bypass_group(active_gpm0_count, unary_bins({1'b0, active_merge_idx}, 4'd1));
      end
      6'(SLOT_GPM_IDX1): emit_payload = context_bin(CONTEXT_MERGE_IDX, active_gpm_idx1 != 3'd0);
      6'(SLOT_GPM_IDX1_SUFFIX): begin
        emit_kind = 1'b1;
        emit_payload = bypass_group({1'b0, active_gpm1_count}, unary_bins({1'b0, active_gpm_idx1}, 4'd1));
      end
      6'(SLOT_IDC_0): begin
        if (active_idc_increment == 3'd5) begin
          emit_payload = context_bin(CONTEXT_IDC + 9'd5, active_idc == PRED_L1);
        end else begin
          emit_payload = context_bin(CONTEXT_IDC + 9'(active_idc_increment), active_idc == PRED_BI);
        end
      end
      6'(SLOT_IDC_1): emit_payload = context_bin(CONTEXT_IDC + 9'd5, active_idc == PRED_L1);
      6'(SLOT_AFFINE): emit_payload = context_bin(CONTEXT_AFFINE + 9'(active_affine_increment), active_affine);
      6'(SLOT_AFFINE_TYPE): emit_payload = context_bin(CONTEXT_AFFINE_TYPE, active_affine_type);
      6'(SLOT_LIST0 + LIST_REF_0), 6'(SLOT_LIST1 + LIST_REF_0): begin
        emit_payload = context_bin(CONTEXT_REF_IDX, ref_idx != 4'd0);
      end
      6'(SLOT_LIST0 + LIST_REF_1), 6'(SLOT_LIST1 + LIST_REF_1): begin
        emit_payload = context_bin(CONTEXT_REF_IDX + 9'd1, ref_idx > 4'd1);
      end
      6'(SLOT_LIST0 + LIST_REF_SUFFIX_0), 6'(SLOT_LIST1 + LIST_REF_SUFFIX_0): begin
        emit_kind = 1'b1;
        emit_payload = bypass_group(ref_count > 4'd4 ? 3'd4 : ref_count[2:0], unary_bins(ref_idx, 4'd2));
      end
      6'(SLOT_LIST0 + LIST_REF_SUFFIX_1), 6'(SLOT_LIST1 + LIST_REF_SUFFIX_1): begin
        emit_kind = 1'b1;
        emit_payload = bypass_group(ref_count > 4'd8 ? 3'd4 : 3'(ref_count - 4'd4), unary_bins(ref_idx, 4'd6));
      end
      6'(SLOT_LIST0 + LIST_REF_SUFFIX_2), 6'(SLOT_LIST1 + LIST_REF_SUFFIX_2): begin
        emit_kind = 1'b1;
        emit_payload = bypass_group(3'(ref_count - 4'd8), unary_bins(ref_idx, 4'd10));
      end
      6'(SLOT_LIST0 + LIST_MVD), 6'(SLOT_LIST1 + LIST_MVD): begin
        unique case (mvd_phase)
          PHASE_ZERO_X: emit_payload = context_bin(CONTEXT_GREATER0, next_abs[0] != 18'd0);
          PHASE_ZERO_Y: begin
            emit_payload = context_bin(CONTEXT_GREATER0, current_abs[1] != 18'd0);
            coding_done = current_abs[0] == 18'd0 && current_abs[1] == 18'd0;
          end
          PHASE_ONE_X: emit_payload = context_bin(CONTEXT_GREATER1, current_abs[0] > 18'd1);
          PHASE_ONE_Y: emit_payload = context_bin(CONTEXT_GREATER1, current_abs[1] > 18'd1);
          default: begin
            emit_kind = 1'b1;
            emit_payload = bypass_group(run_total > 7'd4 ? 3'd4 : run_total[2:0], run_group);
            coding_done = run_total <= 7'd4;
          end
        endcase
      end
      6'(SLOT_LIST0 + LIST_MVP), 6'(SLOT_LIST1 + LIST_MVP): begin
        emit_payload = context_bin(CONTEXT_MVP, active_mvp[list]);
      end
      default: emit_payload = '0;
    endcase
  end

  // Emit one group a cycle, or the empty entry of a CU that codes nothing
  assign list_done = mvd_slot && coding_done && mvd_left == 2'd1;
  assign clear_slot = !mvd_slot || list_done;
  assign emit_valid = active_valid && (!mvd_slot || mvd_phase != PHASE_ZERO_X || next_valid);
  assign emit = emit_valid && push_ready;
  assign emit_empty = active_mask == '0;

  // Finish the CU on its last slot, which is never an MVD slot because the MVP flag follows each list
  assign emit_last = emit_empty || (active_mask & (active_mask - SLOTS'(1))) == '0;
  assign active_done = active_valid && push_ready && emit_last;

  // Clear each slot once it is coded
  assign mask_enable = lookup_take || (emit && clear_slot);

  cabac_clock_gate u_mask_gate (
    .clk        (clk),
    .enable     (mask_enable),
    .test_enable(scan_en),
    .gated_clk  (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    if (lookup_take) begin
      active_mask <= plan_mask;
    end else begin
      active_mask <= remaining_mask;
    end
  end

  // Step through each MVD: greater0 x and y, greater1 x and y, then the bypass run
  always_ff @(posedge clk) begin
    if (reset) begin
      mvd_phase <= PHASE_ZERO_X;
      mvd_left <= 2'd0;
    end else if (lookup_take) begin
      mvd_phase <= PHASE_ZERO_X;
      mvd_left <= plan_points;
    end else if (emit && mvd_slot) begin
      if (coding_done) begin
        mvd_phase <= PHASE_ZERO_X;
        mvd_left <= list_done ? active_points : mvd_left - 2'd1;
      end else begin
        unique case (mvd_phase)
          PHASE_ZERO_X: mvd_phase <= PHASE_ZERO_Y;
          PHASE_ZERO_Y: mvd_phase <= current_abs[0] != 18'd0 ? PHASE_ONE_X : PHASE_ONE_Y;
          PHASE_ONE_X: mvd_phase <= current_abs[1] != 18'd0 ? PHASE_ONE_Y : PHASE_RUN;
          default: mvd_phase <= PHASE_RUN;
        endcase
      end
    end
  end

  cabac_clock_gate u_current_gate (
    .clk        (clk),
    .enable     (emit && mvd_slot && mvd_phase == PHASE_ZERO_X),
    .test_enable(scan_en),
    .gated_clk  (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_abs <= next_abs;
    current_sign <= next_sign;
    current_msb <= next_msb;
  end

  assign run_enable = emit && mvd_slot && (mvd_phase == PHASE_ZERO_X || mvd_phase == PHASE_RUN);

  cabac_clock_gate u_run_gate (
    .clk        (clk),
    .enable     (run_enable),
    .test_enable(scan_en),
    .gated_clk  (run_clk)
  );

  always_ff @(posedge run_clk) begin
    if (mvd_phase == PHASE_ZERO_X) begin
      for (int component = 0; component < 2; component++) begin
        run_remaining[component] <= next_abs[component] == 18'd0 ? 6'd0 : {next_msb[component], 1'b1};
        run_index[component] <= $signed({1'b0, next_msb[component], 1'b0}) - 7'sd1;
      end
    end else begin
      run_remaining[0] <= run_remaining[0] - 6'(run_taken_x);
      run_remaining[1] <= run_remaining[1] - 6'(run_taken_y);
      run_index[0] <= run_index[0] - 7'(run_taken_x);
      run_index[1] <= run_index[1] - 7'(run_taken_y);
    end
  end

  // Queue the groups for the merge stage
  cabac_group_fifo #(
    .WIDTH(13),
    .DEPTH(16)
  ) u_group_fifo (
    .clk       (clk),
    .reset     (reset),
    .push_valid(emit_valid),
    .push_ready(push_ready),
    .push_data ({emit_empty, emit_last, emit_kind, emit_payload}),
    .pop_valid (motion_valid),
    .pop_ready (motion_ready),
    .pop_data  ({motion_empty, motion_last, motion_kind, motion_payload})
  );

endmodule
