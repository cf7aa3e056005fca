// Bin group merge

module cabac_merge_stage (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        word_valid,
  output logic        word_ready,
  input  logic [59:0] word_fields,

  input  logic        motion_valid,
  output logic        motion_ready,
  input  logic        motion_kind,
  input  logic [9:0]  motion_payload,
  input  logic        motion_last,
  input  logic        motion_empty,

  output logic        group_valid,
  input  logic        group_ready,
  output logic [1:0]  group_kind,
  output logic [8:0]  group_context,
  output logic        group_bin,
  output logic [1:0]  group_bypass_count,
  output logic [3:0]  group_bypass_bins,
  output logic        group_ctu_end,
  output logic        group_row_end,
  output logic        group_sync
);

  localparam logic [1:0] KIND_TERMINATE = 2'd2;
  localparam logic [1:0] KIND_CONTROL = 2'd3;
  localparam logic [1:0] CONTROL_MARKER = 2'd1;
  localparam logic [1:0] CONTROL_START = 2'd2;

  logic [59:0] words [4];
  logic [4:0]  masks [4];
  logic [3:0]  word_clk;
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [1:0]  second_pointer;
  logic [2:0]  count;
  logic        push;
  logic [4:0]  push_mask;

  logic [9:0]  candidates;
  logic        any_candidate;
  logic [3:0]  first;
  logic [11:0] field;
  logic        marker;
  logic        have_output;
  logic        output_free;
  logic        fire;
  logic        consume;
  logic [9:0]  remaining;
  logic        pop_head;
  logic        pop_second;
  logic [1:0]  pops;
  logic [1:0]  next_kind;
  logic [9:0]  next_payload;

  logic        output_valid;
  logic [1:0]  output_kind;
  logic [9:0]  output_payload;

  // Buffer up to four words, marking the fields that carry something
  assign word_ready = count != 3'd4;
  assign push = word_valid && word_ready;

  always_comb begin
    for (int index = 0; index < 5; index++) begin
      logic [1:0] kind;
      logic [1:0] control;

      kind = word_fields[12 * index + 10 +: 2];
      control = word_fields[12 * index + 8 +: 2];
      push_mask[index] = !(kind == KIND_CONTROL && control != CONTROL_MARKER && control != CONTROL_START);
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : gen_words
    logic [59:0] stored;

    cabac_clock_gate u_word_gate (
      .clk        (clk),
      .enable     (push && write_pointer == 2'(entry)),
      .test_enable(scan_en),
      .gated_clk  (word_clk[entry])
    );

    always_ff @(posedge word_clk[entry]) begin
      stored <= word_fields;
    end

    assign words[entry] = stored;
  end

  // Find the first field still to hand over in the two oldest words
  assign second_pointer = read_pointer + 2'd1;
  assign candidates[4:0] = count != 3'd0 ? masks[read_pointer] : 5'd0;
  assign candidates[9:5] = count > 3'd1 ? masks[second_pointer] : 5'd0;
  assign any_candidate = candidates != 10'd0;

  always_comb begin
    first = 4'd0;
    for (int index = 9; index >= 0; index--) begin
      if (candidates[index]) begin
        first = 4'(index);
      end
    end
  end

  always_comb begin
    if (first < 4'd5) begin
      field = words[read_pointer][12 * first +: 12];
    end else begin
      field = words[second_pointer][12 * (first - 4'd5) +: 12];
    end
  end

  // Hand over the field, or the motion groups of the CU at its marker
  assign marker = field[11:10] == KIND_CONTROL && field[9:8] == CONTROL_MARKER;
  assign output_free = !output_valid || group_ready;
  assign have_output = any_candidate && (!marker || (motion_valid && !motion_empty));
  assign fire = have_output && output_free;
  assign motion_ready = any_candidate && marker && (motion_empty || output_free);
  assign consume = marker ? motion_valid && motion_ready && motion_last : fire;

  always_comb begin
    if (marker) begin
      next_kind = {1'b0, motion_kind};
      next_payload = motion_payload;
    end else if (field[11:10] == KIND_CONTROL) begin
      next_kind = KIND_CONTROL;
      next_payload = {9'd0, field[0]};
    end else begin
      next_kind = field[11:10];
      next_payload = field[9:0];
    end
  end

  // Retire fields and the words they empty
  always_comb begin
    remaining = candidates;
    if (consume) begin
      remaining[first] = 1'b0;
    end
    pop_head = count != 3'd0 && remaining[4:0] == 5'd0;
    pop_second = pop_head && count > 3'd1 && remaining[9:5] == 5'd0;
    pops = {1'b0, pop_head} + {1'b0, pop_second};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      read_pointer <= read_pointer + pops;
      count <= count + {2'd0, push} - {1'b0, pops};
    end
  end

  always_ff @(posedge clk) begin
    if (count != 3'd0) begin
      masks[read_pointer] <= remaining[4:0];
    end
    if (count > 3'd1) begin
      masks[second_pointer] <= remaining[9:5];
    end
    if (push) begin
      masks[write_pointer] <= push_mask;
    end
  end

  // Register the group for the coder
  always_ff @(posedge clk) begin
    if (reset) begin
      output_valid <= 1'b0;
    end else if (fire) begin
      output_valid <= 1'b1;
    end else if (group_ready) begin
      output_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      output_kind <= next_kind;
      output_payload <= next_payload;
    end
  end

  assign group_valid = output_valid;
  assign group_kind = output_kind;
  assign group_context = output_payload[9:1];
  assign group_bin = output_payload[0];
  assign group_bypass_count = output_payload[9:8];
  assign group_bypass_bins = output_payload[3:0];
  assign group_ctu_end = output_kind == KIND_TERMINATE && output_payload[1];
  assign group_row_end = output_kind == KIND_TERMINATE && output_payload[2];
  assign group_sync = output_kind == KIND_CONTROL && output_payload[0];

endmodule
