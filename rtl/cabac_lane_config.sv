// Lane settings and context initialization

module cabac_lane_config (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         config_valid,
  output logic         config_ready,
  input  logic [125:0] config_data,

  output logic [1:0]   slice_type,
  output logic [3:0]   num_ref_idx_l0,
  output logic [3:0]   num_ref_idx_l1,
  output logic [2:0]   max_num_merge_cand,
  output logic [2:0]   max_num_subblock_merge_cand,
  output logic [2:0]   max_num_gpm_merge_cand,
  output logic         affine_enabled,
  output logic         six_param_affine_enabled,
  output logic         mmvd_enabled,
  output logic         gpm_enabled,

  output logic         init_valid,
  input  logic         init_ready,
  output logic [8:0]   init_index,
  output logic [31:0]  init_state,
  output logic         init_last
);

  localparam logic [1:0] KIND_SETTINGS = 2'd2;
  localparam logic [1:0] KIND_INIT = 2'd3;

  logic        settings_packet;
  logic        init_packet;
  logic        take_settings;
  logic        settings_clk;
  logic [5:0]  slice_qp;

  logic [3:0]  entry_index;
  logic        entry_last;
  logic        output_free;
  logic        issue;
  logic        staged_valid;
  logic        staged_free;
  logic        staged_clk;
  logic [8:0]  staged_index;
  logic [9:0]  staged_entry;
  logic        staged_last;
  logic        output_clk;
  logic [9:0]  entry;
  logic [5:0]  init_value;
  logic [3:0]  shift_index;
  logic signed [3:0] slope;
  logic signed [6:0] qp_offset;
  logic signed [10:0] product;
  logic signed [10:0] offset;
  logic signed [10:0] unclipped;
  logic [6:0]  pre_state;
  logic [6:0]  init_pre_state;
  logic [3:0]  init_shift_index;

  // Take an init packet after its last entry, and settings once no staged entry waits for the slice QP
  assign settings_packet = config_data[125:124] == KIND_SETTINGS;
  assign init_packet = config_data[125:124] == KIND_INIT;
  assign output_free = !init_valid || init_ready;
  assign staged_free = !staged_valid || output_free;
  assign entry_last = entry_index + 4'd1 >= config_data[113:110];
  assign config_ready = (settings_packet && !staged_valid) || (init_packet && staged_free && entry_last);
  assign take_settings = config_valid && settings_packet && !staged_valid;

  // Hold the slice settings
  cabac_clock_gate u_settings_gate (
    .clk        (clk),
    .enable     (take_settings),
    .test_enable(scan_en),
    .gated_clk  (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    slice_type <= config_data[123:122];
    slice_qp <= config_data[121:116];
    num_ref_idx_l0 <= config_data[115:112];
    num_ref_idx_l1 <= config_data[111:108];
    max_num_merge_cand <= config_data[107:105];
    max_num_subblock_merge_cand <= config_data[104:102];
    max_num_gpm_merge_cand <= config_data[101:99];
    affine_enabled <= config_data[98];
    six_param_affine_enabled <= config_data[97];
    mmvd_enabled <= config_data[96];
    gpm_enabled <= config_data[95];
  end

  // Walk the entries of the init packet at the queue head
  assign issue = config_valid && init_packet && staged_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_index <= 4'd0;
    end else if (issue) begin
      entry_index <= entry_last ? 4'd0 : entry_index + 4'd1;
    end
  end

  // Select the entry, zero past the eleventh
  always_comb begin
    entry = 10'd0;
    for (int index = 0; index < 11; index++) begin
      if (entry_index == 4'(index)) begin
        entry = config_data[100 - 10 * index +: 10];
      end
    end
  end

  // Stage the entry ahead of the state arithmetic
  always_ff @(posedge clk) begin
    if (reset) begin
      staged_valid <= 1'b0;
    end else if (issue) begin
      staged_valid <= 1'b1;
    end else if (output_free) begin
      staged_valid <= 1'b0;
    end
  end

  cabac_clock_gate u_staged_gate (
    .clk        (clk),
    .enable     (issue),
    .test_enable(scan_en),
    .gated_clk  (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged_index <= config_data[122:114] + 9'(entry_index);
    staged_entry <= entry;
    staged_last <= config_data[123] && entry_last;
  end

  // Turn the entry into a state with the slice QP
  assign init_value = staged_entry[9:4];
  assign shift_index = staged_entry[3:0];
  assign slope = $signed({1'b0, init_value[5:3]}) - 4'sd4;
  assign qp_offset = $signed({1'b0, slice_qp}) - 7'sd16;
  assign product = slope * qp_offset;
  assign offset = $signed({4'd0, init_value[2:0], 4'd0}) + $signed({7'd0, init_value[2:0], 1'b0}) + 11'sd1;
  assign unclipped = (product >>> 1) + offset;

  always_comb begin
    if (unclipped < 11'sd1) begin
      pre_state = 7'd1;
    end else if (unclipped > 11'sd127) begin
      pre_state = 7'd127;
    end else begin
      pre_state = unclipped[6:0];
    end
  end

  // Register the state write
  always_ff @(posedge clk) begin
    if (reset) begin
      init_valid <= 1'b0;
    end else if (staged_valid && output_free) begin
      init_valid <= 1'b1;
    end else if (init_ready) begin
      init_valid <= 1'b0;
    end
  end

  cabac_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (staged_valid && output_free),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    init_index <= staged_index;
    init_pre_state <= pre_state;
    init_shift_index <= shift_index;
    init_last <= staged_last;
  end

  assign init_state = {4'd0, init_shift_index, init_pre_state, 7'd0, init_pre_state, 3'd0};

endmodule
