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
  logic [4:0]  markers [4];
  logic [9:0]  window_markers;
  logic [3:0]  present;
  logic [3:0]  word_clk;
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [59:0] head_word;
  logic [59:0] next_word;
  logic        push;
  logic [4:0]  push_mask;
  logic [4:0]  push_markers;
  logic [3:0]  kept;
  logic [3:0]  push_here;
  logic [4:0]  kept_masks [4];
  logic [4:0]  source_masks [6];
  logic [5:0]  source_present;

  logic [9:0]  candidates;
  logic [9:0]  later_candidates;
  logic        any_candidate;
  logic [9:0]  first;
  logic [9:0]  second;
  logic [11:0] first_field;
  logic [11:0] second_field;
  logic        first_marker;
  logic        second_marker;
  logic        skip_first;
  logic [11:0] field;
  logic        have_output;
  logic        output_free;
  logic        fire;
  logic        consume_first;
  logic        consume_second;
  logic [9:0]  remaining;
  logic        pop_head;
  logic        pop_second;
  logic [1:0]  pops;
  logic [1:0]  next_kind;
  logic [9:0]  next_payload;

  logic        output_valid;
  logic [1:0]  output_kind;
  logic [9:0]  output_payload;

  // Buffer up to four words, marking the fields that carry something and dropping words without any
  assign word_ready = !present[3];
  assign push = word_valid && word_ready && push_mask != 5'd0;

  always_comb begin
    logic [1:0] kind;
    logic [1:0] control;

    for (int index = 0; index < 5; index++) begin
      kind = word_fields[12 * index + 10 +: 2];
      control = word_fields[12 * index + 8 +: 2];
      push_mask[index] = !(kind == KIND_CONTROL && control != CONTROL_MARKER && control != CONTROL_START);
      push_markers[index] = kind == KIND_CONTROL && control == CONTROL_MARKER;
    end
  end

  // Find the first two fields still to hand over in the two oldest words, as one-hot selects
  assign candidates = {masks[1], masks[0]};
  assign later_candidates = candidates & (candidates - 10'd1);
  assign any_candidate = candidates != 10'd0;

  function automatic logic [11:0] field_at(input logic [59:0] head, input logic [59:0] next, input logic [9:0] select);
    logic [11:0] value;

    value = '0;
    for (int index = 0; index < 5; index++) begin
      value = value | ({12{select[index]}} & head[12 * index +: 12]);
      value = value | ({12{select[index + 5]}} & next[12 * index +: 12]);
    end
    return value;
  endfunction

  assign first = candidates & ~(candidates - 10'd1);
  assign second = later_candidates & ~(later_candidates - 10'd1);
  assign head_word = words[read_pointer];
  assign next_word = words[read_pointer + 2'd1];
  assign first_field = field_at(head_word, next_word, first);
  assign second_field = field_at(head_word, next_word, second);
  assign window_markers = {markers[1], markers[0]};
  assign first_marker = (first & window_markers) != 10'd0;
  assign second_marker = (second & window_markers) != 10'd0;

  // Retire the marker of a CU without motion bins and hand over the next field in the same cycle
  assign skip_first = any_candidate && first_marker && motion_valid && motion_empty;
  assign field = skip_first ? second_field : first_field;
  assign output_free = !output_valid || group_ready;

  always_comb begin
    if (skip_first) begin
      have_output = later_candidates != 10'd0 && !second_marker;
    end else if (first_marker) begin
      have_output = any_candidate && motion_valid;
    end else begin
      have_output = any_candidate;
    end
  end

  assign fire = have_output && output_free;
  assign motion_ready = any_candidate && first_marker && (motion_empty || output_free);
  assign consume_first = first_marker ? motion_valid && motion_ready && motion_last : fire;
  assign consume_second = skip_first && fire;

  always_comb begin
    if (first_marker && !skip_first) begin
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

  // Retire the fields handed over
  always_comb begin
    remaining = candidates;
    if (consume_first) begin
      remaining = remaining & ~first;
    end
    if (consume_second) begin
      remaining = remaining & ~second;
    end
  end

  // Pop the words that were already used up when the cycle began, which keeps the pop off the late path
  assign pop_head = present[0] && masks[0] == 5'd0;
  assign pop_second = pop_head && present[1] && masks[1] == 5'd0;
  assign pops = {1'b0, pop_head} + {1'b0, pop_second};

  // Shift the field masks of the remaining words down and append the new word's
  assign source_masks = '{remaining[4:0], remaining[9:5], masks[2], masks[3], 5'd0, 5'd0};
  assign source_present = {2'b00, present};

  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      unique case (pops)
        2'd0: begin
          kept_masks[entry] = source_masks[entry];
          kept[entry] = source_present[entry];
        end
        2'd1: begin
          kept_masks[entry] = source_masks[entry + 1];
          kept[entry] = source_present[entry + 1];
        end
        default: begin
          kept_masks[entry] = source_masks[entry + 2];
          kept[entry] = source_present[entry + 2];
        end
      endcase
    end
    for (int entry = 0; entry < 4; entry++) begin
      push_here[entry] = push && !kept[entry] && (entry == 0 || kept[entry - 1]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      present <= 4'd0;
      for (int entry = 0; entry < 4; entry++) begin
        masks[entry] <= 5'd0;
      end
    end else begin
      present <= kept | push_here;
      for (int entry = 0; entry < 4; entry++) begin
        masks[entry] <= push_here[entry] ? push_mask : kept_masks[entry];
      end
    end
  end

  // Keep the marker flags beside the words, so the control path skips the field decode
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 4; entry++) begin
      if (push_here[entry]) begin
        markers[entry] <= push_markers;
      end else if (pops == 2'd1 && entry < 3) begin
        markers[entry] <= markers[entry + 1];
      end else if (pops == 2'd2 && entry < 2) begin
        markers[entry] <= markers[entry + 2];
      end
    end
  end

  // Write each word once, in arrival order, and read the window through the pointer
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
    end else begin
      write_pointer <= write_pointer + 2'(push);
      read_pointer <= read_pointer + pops;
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
