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

  logic        take;
  logic        take_settings;
  logic        take_init;
  logic        settings_clk;
  logic [5:0]  slice_qp;

  logic        packet_valid;
  logic        packet_last;
  logic [3:0]  packet_remaining;
  logic [8:0]  packet_index;
  logic [109:0] packet_entries;
  logic        packet_clk;
  logic        packet_enable;

  logic        issue;
  logic        output_clk;
  logic [9:0]  entry;
  logic [5:0]  init_value;
  logic [3:0]  shift_index;
  logic signed [3:0] slope;
  logic signed [6:0] qp_offset;
  logic signed [10:0] product;
  logic signed [10:0] unclipped;
  logic [6:0]  pre_state;

  // Accept one packet at a time
  assign config_ready = !packet_valid;
  assign take = config_valid && config_ready;
  assign take_settings = take && config_data[125:124] == KIND_SETTINGS;
  assign take_init = take && config_data[125:124] == KIND_INIT;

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

  // Walk the entries of the held init packet
  assign issue = packet_valid && (!init_valid || init_ready);
  assign packet_enable = take_init || issue;

  always_ff @(posedge clk) begin
    if (reset) begin
      packet_valid <= 1'b0;
    end else if (take_init) begin
      packet_valid <= 1'b1;
    end else if (issue && packet_remaining == 4'd1) begin
      packet_valid <= 1'b0;
    end
  end

  cabac_clock_gate u_packet_gate (
    .clk        (clk),
    .enable     (packet_enable),
    .test_enable(scan_en),
    .gated_clk  (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    if (take_init) begin
      packet_last <= config_data[123];
      packet_index <= config_data[122:114];
      packet_remaining <= config_data[113:110];
      packet_entries <= config_data[109:0];
    end else begin
      packet_index <= packet_index + 1'b1;
      packet_remaining <= packet_remaining - 1'b1;
      packet_entries <= {packet_entries[99:0], 10'd0};
    end
  end

  // Turn the entry into a state with the slice QP
  assign entry = packet_entries[109:100];
  assign init_value = entry[9:4];
  assign shift_index = entry[3:0];
  assign slope = $signed({1'b0, init_value[5:3]}) - 4'sd4;
  assign qp_offset = $signed({1'b0, slice_qp}) - 7'sd16;
  assign product = slope * qp_offset;
  assign unclipped = (product >>> 1) + $signed({4'd0, init_value[2:0], 4'd0}) + $signed({7'd0, init_value[2:0], 1'b0}) + 11'sd1;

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
    end else if (issue) begin
      init_valid <= 1'b1;
    end else if (init_ready) begin
      init_valid <= 1'b0;
    end
  end

  cabac_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (issue),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    init_index <= packet_index;
    init_state <= {4'd0, shift_index, pre_state, 7'd0, pre_state, 3'd0};
    init_last <= packet_last && packet_remaining == 4'd1;
  end

endmodule
