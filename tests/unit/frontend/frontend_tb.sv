// Front-end unit testbench

module frontend_tb #(
  parameter int LANES = 3,
  parameter int LANE = 0
);

  localparam int LIMIT = 1 << 19;
  localparam int READ_LATENCY = 3;

  // Case files
  logic [127:0] cu_words [LIMIT];
  logic [63:0]  bin_words [LIMIT];
  logic [11:0]  expected_groups [LIMIT];
  logic [41:0]  expected_inits [LIMIT];
  logic [31:0]  above_words [LIMIT];
  logic [31:0]  meta [8];
  string        directory;
  int           seed;
  int           ready_percent;
  int           cu_count;
  int           word_count;
  int           group_count;
  int           init_count;
  int           rows;
  int           columns;
  bit           publish_ahead;

  // Written progress of every lane, the emulated ones and the lane under test
  int           written_row [LANES];
  int           written_column [LANES];
  int           emulated_row [LANES];
  int           emulated_column [LANES];

  logic clk;
  logic reset = 1'b1;
  logic scan_en = 1'b0;

  // Lane configuration to binarizer
  logic         cu_valid;
  logic         cu_ready;
  logic [125:0] cu_data;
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

  // Binarizer to context selector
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
  logic         above_request;
  logic         above_grant;
  logic         above_write;
  logic [8:0]   above_address;
  logic [31:0]  above_write_data;
  logic         above_read_valid;
  logic [31:0]  above_read_data;
  logic [11:0]  progress_row;
  logic [6:0]   progress_columns;
  logic [LANES-1:0][11:0] lane_rows;
  logic [LANES-1:0][6:0]  lane_columns;

  // Binarizer to merge stage to coder
  logic         motion_valid;
  logic         motion_ready;
  logic         motion_kind;
  logic [9:0]   motion_payload;
  logic         motion_last;
  logic         motion_empty;
  logic         word_valid;
  logic         word_ready;
  logic [59:0]  word_fields;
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

  cabac_lane_config u_config (.*);
  cabac_motion_binarizer u_binarizer (.*);
  cabac_context_selector #(.LANE(LANE), .LANES(LANES)) u_context_select (.*);
  cabac_merge_stage u_merge (.*);

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Read the case
  initial begin
    if (!$value$plusargs("case=%s", directory)) begin
      $fatal(1, "frontend: no +case=DIR");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 100;
    end
    publish_ahead = $test$plusargs("publish_ahead");
    $readmemh({directory, "/meta.hex"}, meta);
    cu_count = int'(meta[0]);
    word_count = int'(meta[1]);
    group_count = int'(meta[2]);
    init_count = int'(meta[3]);
    rows = int'(meta[4]);
    columns = int'(meta[5]);
    if (int'(meta[6]) != LANES || int'(meta[7]) != LANE) begin
      $fatal(1, "frontend: case is for lane %0d of %0d", meta[7], meta[6]);
    end
    $readmemh({directory, "/cu.hex"}, cu_words, 0, cu_count - 1);
    $readmemh({directory, "/bin.hex"}, bin_words, 0, word_count - 1);
    $readmemh({directory, "/groups.hex"}, expected_groups, 0, group_count - 1);
    if (init_count > 0) begin
      $readmemh({directory, "/init.hex"}, expected_inits, 0, init_count - 1);
    end
    $readmemh({directory, "/above.hex"}, above_words, 0, rows * columns * 8 - 1);
    $display("frontend: %s: %0d CU-link words, %0d bin words, %0d groups, %0d init writes, ready %0d%%",
             directory, cu_count, word_count, group_count, init_count, ready_percent);
    void'($urandom(seed));
  end

  function automatic logic chance(input int percent);
    return $urandom_range(99) < percent;
  endfunction

  // Offer CU-link words and bin words, holding each until taken
  int cu_index;
  int word_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      cu_index <= 0;
      word_index <= 0;
      cu_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      if (cu_valid && cu_ready) begin
        cu_index <= cu_index + 1;
      end
      if (!cu_valid || cu_ready) begin
        cu_valid <= (cu_index + int'(cu_valid && cu_ready)) < cu_count && chance(ready_percent);
      end
      if (word_valid && word_ready) begin
        word_index <= word_index + 1;
      end
      if (!word_valid || word_ready) begin
        word_valid <= (word_index + int'(word_valid && word_ready)) < word_count && chance(ready_percent);
      end
    end
  end

  assign cu_data = cu_words[cu_index][125:0];
  assign word_fields = bin_words[word_index][59:0];

  // Take groups and init writes as the coder does
  int   group_index;
  int   init_index_seen;
  int   errors;
  logic window;
  logic ready_draw;
  logic [9:0] payload;

  always_ff @(posedge clk) begin
    ready_draw <= chance(ready_percent);
  end

  assign group_ready = !reset && !window && ready_draw;
  assign init_ready = !reset && window && ready_draw;

  always_comb begin
    unique case (group_kind)
      2'd0: payload = {group_context, group_bin};
      2'd1: payload = {group_bypass_count, 4'd0, group_bypass_bins};
      2'd2: payload = {7'd0, group_row_end, group_ctu_end, group_bin};
      default: payload = {9'd0, group_sync};
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      group_index <= 0;
      init_index_seen <= 0;
      window <= 1'b0;
      errors <= 0;
    end else begin
      if (group_valid && group_ready) begin
        if (group_index >= group_count) begin
          $error("frontend: group %0d beyond the %0d expected", group_index, group_count);
          errors <= errors + 1;
        end else if ({group_kind, payload} != expected_groups[group_index]) begin
          $error("frontend: group %0d is %03x, expected %03x", group_index, {group_kind, payload},
                 expected_groups[group_index]);
          errors <= errors + 1;
        end
        group_index <= group_index + 1;
        if (group_kind == 2'd3 && !group_sync) begin
          window <= 1'b1;
        end
      end
      if (init_valid && init_ready) begin
        if (init_index_seen >= init_count) begin
          $error("frontend: init write %0d beyond the %0d expected", init_index_seen, init_count);
          errors <= errors + 1;
        end else if ({init_last, init_index, init_state} != expected_inits[init_index_seen]) begin
          $error("frontend: init write %0d is %011x, expected %011x", init_index_seen,
                 {init_last, init_index, init_state}, expected_inits[init_index_seen]);
          errors <= errors + 1;
        end
        init_index_seen <= init_index_seen + 1;
        if (init_last) begin
          window <= 1'b0;
        end
      end
    end
  end

  // Serve the above-flag store with random grants and a fixed read latency
  logic [31:0] store [512];
  logic [READ_LATENCY-1:0] read_pipe;
  logic [31:0] read_data_pipe [READ_LATENCY];
  logic        grant_draw;
  int          store_writes;
  int          store_reads;
  int          store_errors;

  always_ff @(posedge clk) begin
    grant_draw <= chance(ready_percent);
  end

  assign above_grant = above_request && grant_draw;
  assign above_read_valid = read_pipe[READ_LATENCY-1];
  assign above_read_data = read_data_pipe[READ_LATENCY-1];

  // Check a lane's CTU against the written progress of every other lane
  function automatic logic interlock_allows(input int lane, input int row, input int column);
    for (int other = 0; other < LANES; other++) begin
      int distance;
      distance = row - written_row[other];
      if (other != lane && distance > 0 && (distance >= LANES || written_column[other] <= column)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pipe <= '0;
      store_writes <= 0;
      store_reads <= 0;
      store_errors <= 0;
    end else begin
      read_pipe <= {read_pipe[READ_LATENCY-2:0], above_grant && !above_write};
      read_data_pipe[0] <= store[above_address];
      for (int stage = 1; stage < READ_LATENCY; stage++) begin
        read_data_pipe[stage] <= read_data_pipe[stage - 1];
      end
      if (above_grant) begin
        if (!interlock_allows(LANE, int'(progress_row), int'(above_address[8:3]))) begin
          $error("frontend: above access of CTU (%0d, %0d) before an earlier row has passed its column",
                 progress_row, above_address[8:3]);
          store_errors <= store_errors + 1;
        end
        if (above_write) begin
          store_writes <= store_writes + 1;
          if (above_write_data != above_words[(int'(progress_row) * columns + int'(above_address[8:3])) * 8
                                              + int'(above_address[2:0])]) begin
            $error("frontend: above flags of CTU (%0d, %0d) word %0d are %08x, expected %08x", progress_row,
                   above_address[8:3], above_address[2:0], above_write_data,
                   above_words[(int'(progress_row) * columns + int'(above_address[8:3])) * 8
                               + int'(above_address[2:0])]);
            store_errors <= store_errors + 1;
          end
        end else begin
          store_reads <= store_reads + 1;
        end
      end
    end
  end

  // Emulate the other lanes, each of which writes CTU (r, c) once every earlier row has passed column c
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane == LANE) begin
        written_row[lane] = int'(progress_row);
        written_column[lane] = int'(progress_columns);
      end else begin
        written_row[lane] = emulated_row[lane];
        written_column[lane] = emulated_column[lane];
      end
    end
  end

  // Publish the emulated lanes' progress, one column early with +publish_ahead to break the rule on purpose
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_rows[lane] = 12'(written_row[lane]);
      lane_columns[lane] = 7'(written_column[lane] + int'(publish_ahead && lane != LANE));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int lane = 0; lane < LANES; lane++) begin
        emulated_row[lane] <= lane;
        emulated_column[lane] <= 0;
      end
    end else if (above_grant && above_write) begin
      store[above_address] <= above_write_data;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane != LANE && emulated_row[lane] < rows && chance(ready_percent)
            && interlock_allows(lane, emulated_row[lane], emulated_column[lane])) begin
          for (int word = 0; word < 8; word++) begin
            store[emulated_column[lane] * 8 + word] <= above_words[(emulated_row[lane] * columns + emulated_column[lane]) * 8 + word];
          end
          if (emulated_column[lane] == columns - 1) begin
            emulated_row[lane] <= emulated_row[lane] + LANES;
            emulated_column[lane] <= 0;
          end else begin
            emulated_column[lane] <= emulated_column[lane] + 1;
          end
          break;
        end
      end
    end
  end

  // Check that no control output is unknown after reset, nor data while its valid is high
  int unknown_errors;

  always_ff @(posedge clk) begin
    if (reset) begin
      unknown_errors <= 0;
    end else begin
      if ($isunknown({group_valid, init_valid, word_ready, motion_valid, above_request, lookup_ready, config_valid})) begin
        $error("frontend: a control output is unknown");
        unknown_errors <= unknown_errors + 1;
      end
      if (cu_valid && $isunknown(cu_ready)) begin
        $error("frontend: cu_ready is unknown while a word is offered");
        unknown_errors <= unknown_errors + 1;
      end
      if (group_valid && $isunknown({group_kind, payload})) begin
        $error("frontend: group %0d is unknown", group_index);
        unknown_errors <= unknown_errors + 1;
      end
      if (init_valid && $isunknown({init_index, init_state, init_last})) begin
        $error("frontend: init write %0d is unknown", init_index_seen);
        unknown_errors <= unknown_errors + 1;
      end
      if (above_request && $isunknown({above_write, above_address})) begin
        $error("frontend: above-flag request is unknown");
        unknown_errors <= unknown_errors + 1;
      end
    end
  end

  // Count the cycles in which the coder waits on the front end
  int cycles;
  int bubbles;
  int bubble_causes [6];
  logic started;

  always_ff @(posedge clk) begin
    if (reset) begin
      cycles <= 0;
      bubbles <= 0;
      started <= 1'b0;
    end else begin
      cycles <= cycles + 1;
      if (group_valid) begin
        started <= 1'b1;
      end
      if (started && !window && group_index < group_count && u_merge.output_free && !u_merge.fire) begin
        bubbles <= bubbles + 1;
        if (!u_merge.any_candidate) begin
          bubble_causes[0] <= bubble_causes[0] + 1;
        end else if (u_merge.first_marker && motion_valid && motion_empty) begin
          bubble_causes[1] <= bubble_causes[1] + 1;
        end else if (u_merge.first_marker && !lookup_ready) begin
          bubble_causes[2] <= bubble_causes[2] + 1;
        end else if (u_merge.first_marker && u_binarizer.active_valid) begin
          bubble_causes[3] <= bubble_causes[3] + 1;
        end else if (u_merge.first_marker) begin
          bubble_causes[4] <= bubble_causes[4] + 1;
        end else begin
          bubble_causes[5] <= bubble_causes[5] + 1;
        end
      end
    end
  end

  // Run until every group and init write is seen
  int final_errors;

  initial begin
    final_errors = 0;
    repeat (4) @(posedge clk);
    reset = 1'b0;
    while (group_index < group_count || init_index_seen < init_count) begin
      @(posedge clk);
      if (cycles % 20000 == 0 && cycles > 0) begin
        $display("frontend: cycle %0d, %0d of %0d groups, %0d of %0d init writes", cycles, group_index,
                 group_count, init_index_seen, init_count);
      end
      if (cycles > 50 * (group_count + init_count) + 10000) begin
        $display("frontend: stopped at cycle %0d with %0d of %0d groups, %0d of %0d init writes", cycles,
                 group_index, group_count, init_index_seen, init_count);
        $fatal(1, "frontend: FAIL (time-out)");
      end
    end
    repeat (20) @(posedge clk);
    if (cu_index != cu_count || word_index != word_count) begin
      $error("frontend: %0d of %0d CU-link words and %0d of %0d bin words taken", cu_index, cu_count, word_index,
             word_count);
      final_errors = final_errors + 1;
    end
    if (group_valid) begin
      $error("frontend: a group beyond the expected stream");
      final_errors = final_errors + 1;
    end
    $display("frontend: %0d groups, %0d init writes, %0d above writes, %0d above reads in %0d cycles, %0d bubbles",
             group_index, init_index_seen, store_writes, store_reads, cycles, bubbles);
    final_errors = final_errors + errors + store_errors + unknown_errors;
    if (final_errors != 0) begin
      $fatal(1, "frontend: FAIL (%0d errors)", final_errors);
    end
    $display("frontend: bubbles: %0d no field, %0d empty CU, %0d above flags, %0d binarizer busy, %0d no CU, %0d other",
             bubble_causes[0], bubble_causes[1], bubble_causes[2], bubble_causes[3], bubble_causes[4],
             bubble_causes[5]);
    $display("frontend: PASS");
    $finish;
  end

endmodule
