// Arithmetic coder

module cabac_coder #(
  parameter int LANE = 0,
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        group_valid,
  output logic        group_ready,
  input  logic [1:0]  group_kind,
  input  logic [8:0]  group_context,
  input  logic        group_bin,
  input  logic [1:0]  group_bypass_count,
  input  logic [3:0]  group_bypass_bins,
  input  logic        group_ctu_end,
  input  logic        group_row_end,
  input  logic        group_sync,

  input  logic        init_valid,
  output logic        init_ready,
  input  logic [8:0]  init_index,
  input  logic [31:0] init_state,
  input  logic        init_last,

  output logic        state_read_enable,
  output logic [7:0]  state_read_word,
  input  logic [63:0] state_read_data,
  output logic        state_write_enable,
  output logic [8:0]  state_write_context,
  output logic [31:0] state_write_data,

  output logic [11:0] row,
  output logic [11:0] started_row,
  output logic        copy_request,
  input  logic        copy_done,
  output logic        load_request,
  input  logic        load_done,

  output logic        lead_valid,
  output logic        lead_has_byte,
  output logic        lead_carry,
  output logic [7:0]  lead_byte,
  output logic        lead_end,
  input  logic [3:0]  packer_level
);

  localparam logic [1:0] KIND_CONTEXT = 2'd0;
  localparam logic [1:0] KIND_BYPASS = 2'd1;
  localparam logic [1:0] KIND_TERMINATE = 2'd2;
  localparam logic [1:0] KIND_START = 2'd3;

  localparam int PACKER_DEPTH = 8;
  localparam logic [11:0] FIRST_ROW = 12'(LANE);
  localparam logic [11:0] ROW_STEP = 12'(LANES);
  localparam logic [11:0] STARTED_RESET = 12'(LANE - LANES);

  typedef enum logic [2:0] {
    RUN,
    FLUSH,
    COPY_DRAIN,
    COPY,
    START_DRAIN,
    LOAD,
    INIT
  } control_state_t;

  // Probability slice {valMps, five bits of the LPS probability} of a 32-bit state
  function automatic logic [5:0] probability_slice(input logic [31:0] state);
    logic [14:0] estimate;
    estimate = {1'b0, state[23:10]} + {1'b0, state[9:0], 4'd0};
    return {estimate[14], estimate[14] ? ~estimate[13:9] : estimate[13:9]};
  endfunction

  // Two-rate probability update of a 32-bit state
  function automatic logic [31:0] updated_state(input logic [31:0] state, input logic bin_value);
    logic [2:0]  shift0;
    logic [3:0]  shift1;
    logic [9:0]  estimate0;
    logic [13:0] estimate1;
    shift0 = {1'b0, state[27:26]} + 3'd2;
    shift1 = {2'b0, state[25:24]} + {1'b0, shift0} + 4'd3;
    estimate0 = state[9:0] - (state[9:0] >> shift0) + (bin_value ? (10'h3FF >> shift0) : 10'd0);
    estimate1 = state[23:10] - (state[23:10] >> shift1) + (bin_value ? (14'h3FFF >> shift1) : 14'd0);
    return {4'd0, state[27:24], estimate1, estimate0};
  endfunction

  // Bypass bins as a number, the first bin most significant
  function automatic logic [3:0] bypass_bins_value(input logic [3:0] values, input logic [1:0] count_minus_one);
    return values >> (2'd3 - count_minus_one);
  endfunction

  control_state_t control;
  control_state_t control_next;
  logic           accept;
  logic           accept_start;
  logic           accept_terminate;
  logic           init_accept;
  logic           pipeline_empty;
  logic           space_available;
  logic [4:0]     committed_leads;
  logic           begin_substream;
  logic           row_active;
  logic           row_copied;
  logic           row_end_pending;
  logic           advance_row;
  logic           start_row;
  logic           sync_pending;

  logic           state_stage_valid;
  logic [1:0]     state_stage_kind;
  logic [8:0]     state_stage_context;
  logic           state_stage_bin;
  logic [1:0]     state_stage_bypass_count;
  logic [3:0]     state_stage_bypass_bins;
  logic           state_stage_context_bin;
  logic           state_stage_clk;
  logic           accept_clk;

  logic           range_stage_valid;
  logic [1:0]     range_stage_kind;
  logic [8:0]     range_stage_context;
  logic           range_stage_bin;
  logic [1:0]     range_stage_bypass_count;
  logic [3:0]     range_stage_bypass_bins;
  logic           range_stage_context_bin;
  logic [31:0]    context_state;
  logic [5:0]     context_slice;
  logic           context_clk;

  logic           forward_near;
  logic           forward_far;
  logic [31:0]    stored_state;
  logic [31:0]    state_next;
  logic [5:0]     slice_next;
  logic [31:0]    new_state;
  logic [5:0]     new_slice;
  logic           written_valid;
  logic [8:0]     written_context;
  logic [31:0]    written_state;
  logic [5:0]     written_slice;
  logic           written_clk;

  logic [8:0]     range;
  logic [8:0]     range_next;
  logic [8:0]     lps_product;
  logic [7:0]     lps_range;
  logic [8:0]     mps_range;
  logic           lps_taken;
  logic [2:0]     lps_shift;
  logic [8:0]     lps_normalized;
  logic [8:0]     mps_normalized;
  logic [8:0]     terminate_range;
  logic [3:0]     bypass_value;
  logic [12:0]    bypass_addend;

  logic           decision_valid;
  logic           decision_flush;
  logic           decision_preshifted;
  logic [2:0]     decision_shift;
  logic [12:0]    decision_addend;
  logic           decision_flush_next;
  logic           decision_preshifted_next;
  logic [2:0]     decision_shift_next;
  logic [12:0]    decision_addend_next;
  logic           decision_clk;
  logic           low_busy;

  // Accept a group
  assign accept = group_valid && group_ready;
  assign accept_start = accept && group_kind == KIND_START;
  assign accept_terminate = accept && group_kind == KIND_TERMINATE;
  assign init_accept = init_valid && init_ready;

  // Read the context two cycles ahead of the range stage
  assign state_read_enable = accept && group_kind == KIND_CONTEXT;
  assign state_read_word = group_context[8:1];

  // Register the accepted group
  cabac_clock_gate u_accept_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (accept_clk)
  );

  always_ff @(posedge accept_clk) begin
    state_stage_kind <= group_kind;
    state_stage_context <= group_context;
    state_stage_bin <= group_bin;
    state_stage_bypass_count <= group_bypass_count;
    state_stage_bypass_bins <= group_bypass_bins;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state_stage_valid <= 1'b0;
    end else begin
      state_stage_valid <= accept && group_kind != KIND_START;
    end
  end

  assign state_stage_context_bin = state_stage_valid && state_stage_kind == KIND_CONTEXT;
  assign range_stage_context_bin = range_stage_valid && range_stage_kind == KIND_CONTEXT;

  // Forward the state written at this edge or at the one before
  // The macro returns the old word when its write and the read share an edge, so the
  // write of two cycles back is forwarded from a register.
  assign forward_near = range_stage_context_bin && range_stage_context == state_stage_context;
  assign forward_far = written_valid && written_context == state_stage_context;
  assign stored_state = state_stage_context[0] ? state_read_data[63:32] : state_read_data[31:0];

  always_comb begin
    if (forward_near) begin
      state_next = new_state;
      slice_next = new_slice;
    end else if (forward_far) begin
      state_next = written_state;
      slice_next = written_slice;
    end else begin
      state_next = stored_state;
      slice_next = probability_slice(stored_state);
    end
  end

  // Load the context state register
  cabac_clock_gate u_context_gate (
    .clk         (clk),
    .enable      (state_stage_context_bin),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge context_clk) begin
    context_state <= state_next;
    context_slice <= slice_next;
  end

  // Move the group to the range stage
  cabac_clock_gate u_state_stage_gate (
    .clk         (clk),
    .enable      (state_stage_valid),
    .test_enable (scan_en),
    .gated_clk   (state_stage_clk)
  );

  always_ff @(posedge state_stage_clk) begin
    range_stage_kind <= state_stage_kind;
    range_stage_context <= state_stage_context;
    range_stage_bin <= state_stage_bin;
    range_stage_bypass_count <= state_stage_bypass_count;
    range_stage_bypass_bins <= state_stage_bypass_bins;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      range_stage_valid <= 1'b0;
    end else begin
      range_stage_valid <= state_stage_valid;
    end
  end

  // Update the context state
  assign new_state = updated_state(context_state, range_stage_bin);
  assign new_slice = probability_slice(new_state);

  // Write the new state, or an init state while the window is open
  assign state_write_enable = range_stage_context_bin || init_accept;
  assign state_write_context = init_accept ? init_index : range_stage_context;
  assign state_write_data = init_accept ? init_state : new_state;

  // Keep the state written at this edge for the read that shares it
  cabac_clock_gate u_written_gate (
    .clk         (clk),
    .enable      (range_stage_context_bin),
    .test_enable (scan_en),
    .gated_clk   (written_clk)
  );

  always_ff @(posedge written_clk) begin
    written_context <= range_stage_context;
    written_state <= new_state;
    written_slice <= new_slice;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= range_stage_context_bin;
    end
  end

  // Split the range for a context bin
  assign lps_product = range[8:5] * context_slice[4:0];
  assign lps_range = 8'((lps_product + 9'd8) >> 1);
  assign mps_range = range - {1'b0, lps_range};
  assign lps_taken = range_stage_bin != context_slice[5];

  // Renormalize both outcomes in parallel
  always_comb begin
    if (lps_range[7]) begin
      lps_shift = 3'd1;
    end else if (lps_range[6]) begin
      lps_shift = 3'd2;
    end else if (lps_range[5]) begin
      lps_shift = 3'd3;
    end else if (lps_range[4]) begin
      lps_shift = 3'd4;
    end else if (lps_range[3]) begin
      lps_shift = 3'd5;
    end else begin
      lps_shift = 3'd6;
    end
  end

  assign lps_normalized = {lps_range, 1'b0} << (lps_shift - 3'd1);
  assign mps_normalized = mps_range[8] ? mps_range : {mps_range[7:0], 1'b0};

  // Terminate bins take 2 from the range
  assign terminate_range = range - 9'd2;

  // Weigh the bypass bins by the range
  assign bypass_value = bypass_bins_value(range_stage_bypass_bins, range_stage_bypass_count);
  assign bypass_addend = range * bypass_value;

  // Decide the next range and the low register's step
  always_comb begin
    range_next = range;
    decision_flush_next = 1'b0;
    decision_preshifted_next = 1'b0;
    decision_shift_next = 3'd0;
    decision_addend_next = 13'd0;
    if (begin_substream) begin
      range_next = 9'd510;
    end else if (range_stage_valid) begin
      case (range_stage_kind)
        KIND_CONTEXT: begin
          if (lps_taken) begin
            range_next = lps_normalized;
            decision_shift_next = lps_shift;
            decision_addend_next = {4'd0, mps_range};
          end else begin
            range_next = mps_normalized;
            decision_shift_next = {2'd0, !mps_range[8]};
          end
        end
        KIND_BYPASS: begin
          decision_preshifted_next = 1'b1;
          decision_shift_next = {1'b0, range_stage_bypass_count} + 3'd1;
          decision_addend_next = bypass_addend;
        end
        default: begin
          if (range_stage_bin) begin
            decision_flush_next = 1'b1;
            decision_shift_next = 3'd7;
            decision_addend_next = {4'd0, terminate_range};
          end else begin
            range_next = terminate_range[8] ? terminate_range : {terminate_range[7:0], 1'b0};
            decision_shift_next = {2'd0, !terminate_range[8]};
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      range <= 9'd510;
    end else begin
      range <= range_next;
    end
  end

  // Register the decision for the low register
  cabac_clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (range_stage_valid),
    .test_enable (scan_en),
    .gated_clk   (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    decision_flush <= decision_flush_next;
    decision_preshifted <= decision_preshifted_next;
    decision_shift <= decision_shift_next;
    decision_addend <= decision_addend_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= range_stage_valid;
    end
  end

  // Low register, carries and flush
  cabac_low_stage u_low_stage (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .begin_substream (begin_substream),
    .step_valid      (decision_valid),
    .step_flush      (decision_flush),
    .step_preshifted (decision_preshifted),
    .step_shift      (decision_shift),
    .step_addend     (decision_addend),
    .busy            (low_busy),
    .lead_valid      (lead_valid),
    .lead_has_byte   (lead_has_byte),
    .lead_carry      (lead_carry),
    .lead_byte       (lead_byte),
    .lead_end        (lead_end)
  );

  // Count the packer entries that groups in flight may still push
  // Each group pushes at most one entry, and a terminate bin of 1 two more for the flush.
  assign pipeline_empty = !state_stage_valid && !range_stage_valid && !decision_valid && !low_busy;
  assign committed_leads = {1'b0, packer_level} + 5'(state_stage_valid) + 5'(range_stage_valid)
                         + 5'(decision_valid) + 5'(accept) + 5'd3;
  assign space_available = committed_leads <= 5'(PACKER_DEPTH);

  // Sequence substreams, snapshots and the init window
  always_comb begin
    control_next = control;
    begin_substream = 1'b0;
    case (control)
      RUN: begin
        if (accept_start) begin
          control_next = START_DRAIN;
        end else if (accept_terminate && group_ctu_end && !row_copied) begin
          control_next = COPY_DRAIN;
        end else if (accept_terminate && group_bin) begin
          control_next = FLUSH;
        end
      end
      FLUSH: begin
        if (pipeline_empty) begin
          control_next = RUN;
        end
      end
      COPY_DRAIN: begin
        if (pipeline_empty) begin
          control_next = COPY;
        end
      end
      COPY: begin
        if (copy_done) begin
          control_next = RUN;
        end
      end
      START_DRAIN: begin
        if (pipeline_empty) begin
          begin_substream = 1'b1;
          control_next = sync_pending ? LOAD : INIT;
        end
      end
      LOAD: begin
        if (load_done) begin
          control_next = RUN;
        end
      end
      default: begin
        if (init_accept && init_last) begin
          control_next = RUN;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      control <= RUN;
      group_ready <= 1'b0;
    end else begin
      control <= control_next;
      group_ready <= control_next == RUN && space_available;
    end
  end

  assign init_ready = control == INIT;
  assign copy_request = control == COPY;
  assign load_request = control == LOAD;

  always_ff @(posedge clk) begin
    if (accept_start) begin
      sync_pending <= group_sync;
    end
  end

  // Count rows and note the first start and the snapshot of each
  assign start_row = !row_active && ((control == LOAD && load_done) || (control == INIT && init_accept && init_last));
  assign advance_row = (accept_terminate && group_row_end && !(group_ctu_end && !row_copied))
                     || (control == COPY && copy_done && row_end_pending);

  always_ff @(posedge clk) begin
    if (reset) begin
      row <= FIRST_ROW;
      started_row <= STARTED_RESET;
      row_active <= 1'b0;
      row_copied <= 1'b0;
      row_end_pending <= 1'b0;
    end else begin
      if (advance_row) begin
        row <= row + ROW_STEP;
        row_active <= 1'b0;
        row_copied <= 1'b0;
      end else begin
        if (start_row) begin
          started_row <= row;
          row_active <= 1'b1;
        end
        if (control == COPY && copy_done) begin
          row_copied <= 1'b1;
        end
      end
      if (accept_terminate && group_ctu_end && !row_copied) begin
        row_end_pending <= group_row_end;
      end
    end
  end

endmodule
