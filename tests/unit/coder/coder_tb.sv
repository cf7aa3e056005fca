// Coder unit bench

module coder_tb #(
  parameter int LANES = 1
);

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #5 clk = !clk;

  // Count cycles from the end of reset
  always_ff @(posedge clk) begin
    if (!reset) begin
      cycle_count <= cycle_count + 1;
    end
  end

  typedef struct {
    logic [1:0] kind;
    logic [8:0] index;
    logic       bin_value;
    logic [1:0] count;
    logic [3:0] values;
    logic       ctu_end;
    logic       row_end;
    logic       sync;
  } group_t;

  typedef struct {
    logic [8:0]  index;
    logic [31:0] state;
    logic        last;
  } init_t;

  typedef struct {
    logic [3:0]  count;
    logic        last;
    logic [63:0] data;
  } word_t;

  int    gap_percent = 20;
  int    stall_percent = 20;
  int    stagger = 0;
  int    cycle_count = 0;
  string stimulus_path;
  string expected_path;
  bit    files_named = 1'b0;

  // Lane ring signals
  logic [11:0]      snapshot_tag [LANES];
  logic [LANES-1:0] snapshot_complete;
  logic [LANES-1:0] snapshot_read_enable;
  logic [7:0]       snapshot_read_address [LANES];
  logic [63:0]      snapshot_read_data [LANES];
  logic [11:0]      started_row [LANES];
  logic [LANES-1:0] lane_done;
  int               lane_errors [LANES];
  int               lane_groups [LANES];
  int               lane_words [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lanes
    localparam int PREDECESSOR = (lane + LANES - 1) % LANES;
    localparam int SUCCESSOR = (lane + 1) % LANES;

    logic        group_valid;
    logic        group_ready;
    logic [1:0]  group_kind;
    logic [8:0]  group_context;
    logic        group_bin;
    logic [1:0]  group_bypass_count;
    logic [3:0]  group_bypass_bins;
    logic        group_ctu_end;
    logic        group_row_end;
    logic        group_sync;
    logic        init_valid;
    logic        init_ready;
    logic [8:0]  init_index;
    logic [31:0] init_state;
    logic        init_last;
    logic        state_read_enable;
    logic [7:0]  state_read_word;
    logic        state_write_enable;
    logic [8:0]  state_write_context;
    logic [31:0] state_write_data;
    logic [63:0] store_read_data;
    logic        bulk_read_enable;
    logic [7:0]  bulk_read_word;
    logic        bulk_write_enable;
    logic [7:0]  bulk_write_word;
    logic [63:0] bulk_write_data;
    logic [11:0] row;
    logic        copy_request;
    logic        copy_done;
    logic        load_request;
    logic        load_done;
    logic        lead_valid;
    logic        lead_has_byte;
    logic        lead_carry;
    logic [7:0]  lead_byte;
    logic        lead_end;
    logic [3:0]  packer_level;
    logic        fifo_valid;
    logic        fifo_ready;
    logic [63:0] fifo_data;
    logic [3:0]  fifo_count;
    logic        fifo_last;

    cabac_coder #(
      .LANE  (lane),
      .LANES (LANES)
    ) u_coder (
      .clk                 (clk),
      .reset               (reset),
      .scan_en             (1'b0),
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
      .started_row         (started_row[lane]),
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
      .scan_en                           (1'b0),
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
      .predecessor_snapshot_read_data    (snapshot_read_data[PREDECESSOR])
    );

    cabac_byte_packer u_packer (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (1'b0),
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

    group_t groups[$];
    init_t  inits[$];
    word_t  words[$];
    group_t group_next;
    init_t  init_next;
    int     group_position = 0;
    int     init_position = 0;
    int     word_position = 0;
    int     group_step;
    int     init_step;
    int     word_errors = 0;
    int     queue_errors = 0;
    int     carry_errors = 0;
    int     snapshot_errors = 0;
    int     near_forwards = 0;
    int     far_forwards = 0;
    int     longest_run = 0;
    int     run_carries = 0;
    int     loads = 0;
    int     copies = 0;

    // Read this lane's lines of the stimulus and the expected words
    initial begin : read_files
      int     file;
      int     fields;
      string  tag;
      group_t group;
      init_t  init;
      word_t  word;
      int     line_lane;
      int     kind;
      int     context_index;
      int     bin_value;
      int     count;
      int     values;
      int     ctu_end;
      int     row_end;
      int     sync;
      int     index;
      int     last;
      logic [31:0] state;
      logic [63:0] data;
      wait (files_named);
      file = $fopen(stimulus_path, "r");
      if (file == 0) begin
        $fatal(1, "coder_tb: cannot open %s", stimulus_path);
      end
      while (!$feof(file)) begin
        fields = $fscanf(file, "%s %d", tag, line_lane);
        if (fields != 2) begin
          break;
        end
        if (tag == "G") begin
          fields = $fscanf(file, "%d %d %d %d %d %d %d %d", kind, context_index, bin_value, count, values, ctu_end,
                           row_end, sync);
          group.kind = 2'(kind);
          group.index = 9'(context_index);
          group.bin_value = 1'(bin_value);
          group.count = 2'(count);
          group.values = 4'(values);
          group.ctu_end = 1'(ctu_end);
          group.row_end = 1'(row_end);
          group.sync = 1'(sync);
          if (line_lane == lane) begin
            groups.push_back(group);
          end
        end else if (tag == "I") begin
          fields = $fscanf(file, "%d %h %d", index, state, last);
          init.index = 9'(index);
          init.state = state;
          init.last = 1'(last);
          if (line_lane == lane) begin
            inits.push_back(init);
          end
        end else begin
          $fatal(1, "coder_tb: unknown stimulus line %s", tag);
        end
      end
      $fclose(file);
      file = $fopen(expected_path, "r");
      if (file == 0) begin
        $fatal(1, "coder_tb: cannot open %s", expected_path);
      end
      while (!$feof(file)) begin
        fields = $fscanf(file, "%s %d %d %d %h", tag, line_lane, count, last, data);
        if (fields != 5) begin
          break;
        end
        word.count = 4'(count);
        word.last = 1'(last);
        word.data = data;
        if (line_lane == lane) begin
          words.push_back(word);
        end
      end
      $fclose(file);
      $display("coder_tb: lane %0d: %0d groups, %0d init writes, %0d words expected", lane, groups.size(),
               inits.size(), words.size());
    end

    assign group_step = group_valid && group_ready ? 1 : 0;
    assign init_step = init_valid && init_ready ? 1 : 0;

    // Offer groups with random gaps
    always_ff @(posedge clk) begin
      if (reset) begin
        group_valid <= 1'b0;
      end else begin
        group_position <= group_position + group_step;
        if ((!group_valid || group_ready) && group_position + group_step < groups.size()
            && cycle_count >= lane * stagger && $urandom_range(99) >= gap_percent) begin
          group_next = groups[group_position + group_step];
          group_valid <= 1'b1;
          group_kind <= group_next.kind;
          group_context <= group_next.index;
          group_bin <= group_next.bin_value;
          group_bypass_count <= group_next.count;
          group_bypass_bins <= group_next.values;
          group_ctu_end <= group_next.ctu_end;
          group_row_end <= group_next.row_end;
          group_sync <= group_next.sync;
        end else if (group_step != 0) begin
          group_valid <= 1'b0;
        end
      end
    end

    // Offer init writes with random gaps
    always_ff @(posedge clk) begin
      if (reset) begin
        init_valid <= 1'b0;
      end else begin
        init_position <= init_position + init_step;
        if ((!init_valid || init_ready) && init_position + init_step < inits.size()
            && $urandom_range(99) >= gap_percent) begin
          init_next = inits[init_position + init_step];
          init_valid <= 1'b1;
          init_index <= init_next.index;
          init_state <= init_next.state;
          init_last <= init_next.last;
        end else if (init_step != 0) begin
          init_valid <= 1'b0;
        end
      end
    end

    // Take words with random stalls and compare them
    always_ff @(posedge clk) begin
      if (reset) begin
        fifo_ready <= 1'b0;
      end else begin
        fifo_ready <= $urandom_range(99) >= stall_percent;
        if (fifo_valid && fifo_ready) begin
          if (word_position >= words.size()) begin
            $error("coder_tb: lane %0d word %0d is not expected: %016h count %0d last %0d", lane, word_position,
                   fifo_data, fifo_count, fifo_last);
            word_errors <= word_errors + 1;
          end else if (fifo_data !== words[word_position].data || fifo_count !== words[word_position].count
                       || fifo_last !== words[word_position].last) begin
            $error("coder_tb: lane %0d word %0d is %016h count %0d last %0d, expected %016h count %0d last %0d",
                   lane, word_position, fifo_data, fifo_count, fifo_last, words[word_position].data,
                   words[word_position].count, words[word_position].last);
            word_errors <= word_errors + 1;
          end
          word_position <= word_position + 1;
        end
      end
    end

    // Check that the packer queue never overflows
    always_ff @(posedge clk) begin
      if (!reset && packer_level == 4'd8 && lead_valid && !u_packer.pop) begin
        $error("coder_tb: lane %0d packer queue overflow", lane);
        queue_errors <= queue_errors + 1;
      end
    end

    // Check that no carry is lost in the low register or the buffered byte
    always_ff @(posedge clk) begin
      if (!reset && u_coder.u_low_stage.active
          && (u_coder.u_low_stage.sum >> (u_coder.u_low_stage.position + 5'd1)) != '0) begin
        $error("coder_tb: lane %0d second carry above the low register", lane);
        carry_errors <= carry_errors + 1;
      end else if (!reset && u_packer.emit && !u_packer.releasing && !u_packer.ending && u_packer.head_carry
                   && u_packer.buffered_byte == 8'hFF) begin
        $error("coder_tb: lane %0d carry into a buffered 0xFF byte", lane);
        carry_errors <= carry_errors + 1;
      end
    end

    // Check that a load reads the snapshot of the row above, which no copy touches meanwhile
    always_ff @(posedge clk) begin
      if (!reset && u_snapshot.predecessor_snapshot_read_enable
          && !(snapshot_complete[PREDECESSOR] && snapshot_tag[PREDECESSOR] == row - 12'd1)) begin
        $error("coder_tb: lane %0d loads row %0d from a snapshot tagged %0d, complete %0d", lane, row - 12'd1,
               snapshot_tag[PREDECESSOR], snapshot_complete[PREDECESSOR]);
        snapshot_errors <= snapshot_errors + 1;
      end else if (!reset && u_snapshot.copy_write && snapshot_read_enable[SUCCESSOR]) begin
        $error("coder_tb: lane %0d writes its snapshot while the next lane reads it", lane);
        snapshot_errors <= snapshot_errors + 1;
      end
    end

    // Count the forwarding, carry and snapshot cases that the stream reached
    always_ff @(posedge clk) begin
      if (u_coder.state_stage_context_bin && u_coder.forward_near) begin
        near_forwards <= near_forwards + 1;
      end
      if (u_coder.state_stage_context_bin && !u_coder.forward_near && u_coder.forward_far) begin
        far_forwards <= far_forwards + 1;
      end
      if (int'(u_packer.run_length) > longest_run) begin
        longest_run <= int'(u_packer.run_length);
      end
      if (u_packer.emit && !u_packer.releasing && !u_packer.ending && u_packer.head_carry
          && u_packer.run_length != '0) begin
        run_carries <= run_carries + 1;
      end
      if (load_done) begin
        loads <= loads + 1;
      end
      if (copy_done) begin
        copies <= copies + 1;
      end
    end

    assign lane_done[lane] = groups.size() != 0 && word_position == words.size() && group_position == groups.size();
    assign lane_errors[lane] = word_errors + queue_errors + carry_errors + snapshot_errors
                             + (group_position != groups.size() ? 1 : 0)
                             + (init_position != inits.size() ? 1 : 0)
                             + (word_position != words.size() ? 1 : 0);
    assign lane_groups[lane] = group_position;
    assign lane_words[lane] = word_position;

    final begin
      $display("coder_tb: lane %0d: %0d of %0d groups, %0d of %0d init writes, %0d of %0d words", lane,
               group_position, groups.size(), init_position, inits.size(), word_position, words.size());
      $display("coder_tb: lane %0d: forwarded %0d states from the last bin and %0d from the one before; %0d loads, %0d copies; longest 0xFF run %0d, %0d carries over a run",
               lane, near_forwards, far_forwards, loads, copies, longest_run, run_carries);
    end
  end

  initial begin
    int cycles;
    int errors;
    if (!$value$plusargs("stimulus=%s", stimulus_path)) begin
      $fatal(1, "coder_tb: +stimulus=FILE is missing");
    end
    if (!$value$plusargs("expected=%s", expected_path)) begin
      $fatal(1, "coder_tb: +expected=FILE is missing");
    end
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("stagger=%d", stagger));
    files_named = 1'b1;
    repeat (4) @(posedge clk);
    reset <= 1'b0;
    cycles = 0;
    while (!(&lane_done) && cycles < 2000000) begin
      @(posedge clk);
      cycles = cycles + 1;
    end
    repeat (200) @(posedge clk);
    errors = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      errors = errors + lane_errors[lane];
    end
    if (!(&lane_done)) begin
      $error("coder_tb: the lanes did not finish within %0d cycles", cycles);
      errors = errors + 1;
    end
    if (errors != 0) begin
      $fatal(1, "coder_tb: FAIL, %0d errors", errors);
    end
    $display("coder_tb: PASS, %0d lanes in %0d cycles", LANES, cycles);
    $finish;
  end

endmodule
