// Link input and lane queue test

`timescale 1ps/1ps

module link_queues_tb;

  localparam int LANES = 3;

  logic clk = 1'b0;
  logic reset = 1'b1;
  int   errors = 0;
  int   cycle = 0;

  logic                  cu_valid = 1'b0;
  logic                  cu_ready;
  logic [127:0]          cu_data = '0;
  logic                  bin_valid = 1'b0;
  logic                  bin_ready;
  logic [63:0]           bin_data = '0;
  logic [LANES-1:0]      cu_push_valid;
  logic [LANES-1:0]      cu_push_ready;
  logic [125:0]          cu_push_data;
  logic [LANES-1:0]      bin_push_valid;
  logic [LANES-1:0]      bin_push_ready;
  logic [59:0]           bin_push_data;
  logic [LANES-1:0]      queue_cu_valid;
  logic [LANES-1:0]      queue_cu_ready = '0;
  logic [125:0]          queue_cu_data [LANES];
  logic [LANES-1:0]      queue_word_valid;
  logic [LANES-1:0]      queue_word_ready = '0;
  logic [59:0]           queue_word_fields [LANES];

  always begin
    #584 clk = 1'b1;
    #583 clk = 1'b0;
  end

  cabac_link_input #(
    .LANES (LANES)
  ) u_link_input (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (1'b0),
    .enable         (1'b1),
    .cu_valid       (cu_valid),
    .cu_ready       (cu_ready),
    .cu_data        (cu_data),
    .bin_valid      (bin_valid),
    .bin_ready      (bin_ready),
    .bin_data       (bin_data),
    .cu_push_valid  (cu_push_valid),
    .cu_push_ready  (cu_push_ready),
    .cu_push_data   (cu_push_data),
    .bin_push_valid (bin_push_valid),
    .bin_push_ready (bin_push_ready),
    .bin_push_data  (bin_push_data)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    cabac_cu_queue u_cu_queue (
      .clk        (clk),
      .reset      (reset),
      .scan_en    (1'b0),
      .push_valid (cu_push_valid[lane]),
      .push_ready (cu_push_ready[lane]),
      .push_data  (cu_push_data),
      .cu_valid   (queue_cu_valid[lane]),
      .cu_ready   (queue_cu_ready[lane]),
      .cu_data    (queue_cu_data[lane])
    );

    cabac_bin_queue u_bin_queue (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (1'b0),
      .push_valid  (bin_push_valid[lane]),
      .push_ready  (bin_push_ready[lane]),
      .push_data   (bin_push_data),
      .word_valid  (queue_word_valid[lane]),
      .word_ready  (queue_word_ready[lane]),
      .word_fields (queue_word_fields[lane])
    );
  end

  // Scoreboard, one expected queue per lane and link
  int   cu_accepted = 0;
  int   bin_accepted = 0;
  logic cu_taken = 1'b0;
  logic bin_taken = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    cu_taken <= cu_valid && cu_ready;
    bin_taken <= bin_valid && bin_ready;
    if (cu_valid && cu_ready) begin
      cu_accepted <= cu_accepted + 1;
    end
    if (bin_valid && bin_ready) begin
      bin_accepted <= bin_accepted + 1;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_check
    logic [125:0] cu_expected [$];
    logic [59:0]  bin_expected [$];
    int           cu_popped = 0;
    int           bin_popped = 0;

    always @(posedge clk) begin
      if (cu_valid && cu_ready && cu_data[127:126] == lane) begin
        cu_expected.push_back(cu_data[125:0]);
      end
      if (bin_valid && bin_ready && bin_data[63:62] == lane) begin
        bin_expected.push_back(bin_data[59:0]);
      end
      if (queue_cu_valid[lane] && queue_cu_ready[lane]) begin
        cu_popped <= cu_popped + 1;
        if (cu_expected.size() == 0) begin
          $display("FAIL cycle %0d: lane %0d CU queue gave a packet that was never sent", cycle, lane);
          errors++;
        end else begin
          if (queue_cu_data[lane] !== cu_expected[0]) begin
            $display("FAIL cycle %0d: lane %0d CU queue gave %h, expected %h", cycle, lane, queue_cu_data[lane],
                     cu_expected[0]);
            errors++;
          end
          void'(cu_expected.pop_front());
        end
      end
      if (queue_word_valid[lane] && queue_word_ready[lane]) begin
        bin_popped <= bin_popped + 1;
        if (bin_expected.size() == 0) begin
          $display("FAIL cycle %0d: lane %0d bin queue gave a word that was never sent", cycle, lane);
          errors++;
        end else begin
          if (queue_word_fields[lane] !== bin_expected[0]) begin
            $display("FAIL cycle %0d: lane %0d bin queue gave %h, expected %h", cycle, lane,
                     queue_word_fields[lane], bin_expected[0]);
            errors++;
          end
          void'(bin_expected.pop_front());
        end
      end
    end
  end

  // Senders keep valid and data until the transfer, as the link rule asks
  int  send_percent = 0;
  int  drop_lane_percent = 0;
  int  fixed_lane = -1;
  int  consume_percent = 100;

  function automatic logic [1:0] pick_lane();
    if (fixed_lane >= 0) begin
      return 2'(fixed_lane);
    end
    if (int'($urandom_range(99)) < drop_lane_percent) begin
      return 2'd3;
    end
    return 2'($urandom_range(LANES - 1));
  endfunction

  always @(negedge clk) begin
    if (reset) begin
      cu_valid <= 1'b0;
      bin_valid <= 1'b0;
    end else begin
      if (!cu_valid || cu_taken) begin
        cu_valid <= (int'($urandom_range(99)) < send_percent);
        cu_data <= {pick_lane(), 126'({$urandom, $urandom, $urandom, $urandom})};
      end
      if (!bin_valid || bin_taken) begin
        bin_valid <= (int'($urandom_range(99)) < send_percent);
        bin_data <= {pick_lane(), 2'b00, 60'({$urandom, $urandom})};
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      queue_cu_ready[lane] <= (int'($urandom_range(99)) < consume_percent);
      queue_word_ready[lane] <= (int'($urandom_range(99)) < consume_percent);
    end
  end

  // Phases
  int owed;

  task automatic drain();
    send_percent = 0;
    consume_percent = 100;
    repeat (300) @(posedge clk);
    owed = gen_check[0].cu_expected.size() + gen_check[0].bin_expected.size()
         + gen_check[1].cu_expected.size() + gen_check[1].bin_expected.size()
         + gen_check[2].cu_expected.size() + gen_check[2].bin_expected.size();
    if (owed != 0) begin
      $display("FAIL %0d packets and words still owed after the drain", owed);
      errors++;
    end
  endtask

  int cu_start;
  int bin_start;
  int streak;
  int longest;

  initial begin
    if ($test$plusargs("seed")) begin
      int seed;
      void'($value$plusargs("seed=%d", seed));
      void'($urandom(seed));
    end
    repeat (4) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;

    $display("full rate: both links always valid, every queue always ready");
    send_percent = 100;
    consume_percent = 100;
    repeat (20) @(posedge clk);
    cu_start = cu_accepted;
    bin_start = bin_accepted;
    repeat (1000) @(posedge clk);
    $display("  CU link took %0d words in 1000 cycles, bin link %0d", cu_accepted - cu_start, bin_accepted - bin_start);
    if (cu_accepted - cu_start != 1000 || bin_accepted - bin_start != 1000) begin
      $display("FAIL a link fell below one word a cycle");
      errors++;
    end
    drain();

    $display("back-pressure: random valid and ready, with words for a lane that does not exist");
    send_percent = 80;
    consume_percent = 40;
    drop_lane_percent = 5;
    repeat (20000) @(posedge clk);
    drop_lane_percent = 0;
    drain();
    $display("  took %0d CU words and %0d bin words so far", cu_accepted, bin_accepted);

    $display("depth: lane 1 stalled, both links offering to it");
    fixed_lane = 1;
    consume_percent = 0;
    send_percent = 100;
    cu_start = cu_accepted;
    bin_start = bin_accepted;
    repeat (400) @(posedge clk);
    $display("  CU link took %0d, bin link took %0d", cu_accepted - cu_start, bin_accepted - bin_start);
    if (cu_accepted - cu_start != 4 + 2 || bin_accepted - bin_start != 128 + 2) begin
      $display("FAIL expected 6 and 130: the queue depth plus the skid buffer");
      errors++;
    end

    $display("back to back: the full bin queue delivers a word every cycle");
    send_percent = 0;
    @(negedge clk);
    force queue_word_ready[1] = 1'b1;
    longest = 0;
    streak = 0;
    repeat (200) begin
      @(posedge clk);
      if (queue_word_valid[1]) begin
        streak++;
        longest = (streak > longest) ? streak : longest;
      end else begin
        streak = 0;
      end
    end
    release queue_word_ready[1];
    $display("  longest run of valid words: %0d", longest);
    if (longest < 130) begin
      $display("FAIL the bin queue left a gap while it held words");
      errors++;
    end
    fixed_lane = -1;
    drain();

    $display("  lane 0 popped %0d packets and %0d words", gen_check[0].cu_popped, gen_check[0].bin_popped);
    $display("  lane 1 popped %0d packets and %0d words", gen_check[1].cu_popped, gen_check[1].bin_popped);
    $display("  lane 2 popped %0d packets and %0d words", gen_check[2].cu_popped, gen_check[2].bin_popped);
    if (errors == 0) begin
      $display("link and queues: PASS");
    end else begin
      $fatal(1, "link and queues: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
