// Reset, link and bitstream path test

`timescale 1ps/1ps

module shared_path_tb;

  localparam int LANES = 3;
  localparam int CORE_PS = 1167;
  localparam int OUT_PS = 1666;
  localparam int CORE_FIRST_EDGE_PS = 584;
  localparam int OUT_FIRST_EDGE_PS = 1210;
  localparam int MIN_RESET_CYCLES = 16;
  localparam int OPEN_CYCLES = 20;
  localparam int ROUNDS = 3;

  logic core_clk = 1'b0;
  logic out_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic out_rst_n = 1'b0;
  int   errors = 0;
  int   core_cycle = 0;

  logic                   core_reset;
  logic                   out_reset;
  logic                   core_ports_enable;
  logic                   out_ports_enable;
  logic                   cu_ready_register;
  logic                   bin_ready_register;
  logic                   bs_tvalid_register;
  logic                   cu_valid = 1'b0;
  logic                   cu_ready;
  logic [127:0]           cu_data = '0;
  logic                   bin_valid = 1'b0;
  logic                   bin_ready;
  logic [63:0]            bin_data = '0;
  logic [LANES-1:0]       cu_push_valid;
  logic [LANES-1:0]       cu_push_ready;
  logic [125:0]           cu_push_data;
  logic [LANES-1:0]       bin_push_valid;
  logic [LANES-1:0]       bin_push_ready;
  logic [59:0]            bin_push_data;
  logic [LANES-1:0]       queue_cu_valid;
  logic [LANES-1:0]       queue_word_valid;
  logic [LANES-1:0]       fifo_valid = '0;
  logic [LANES-1:0]       fifo_ready;
  logic [LANES-1:0][63:0] fifo_data;
  logic [LANES-1:0][3:0]  fifo_count;
  logic [LANES-1:0]       fifo_last;
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0]       lane_ready;
  logic [LANES-1:0][63:0] lane_data;
  logic [LANES-1:0][7:0]  lane_keep;
  logic [LANES-1:0]       lane_last;
  logic                   bs_tvalid;
  logic                   bs_tready = 1'b1;
  logic [63:0]            bs_tdata;
  logic [7:0]             bs_tkeep;
  logic                   bs_tlast;
  logic [1:0]             bs_tid;

  always begin
    #584 core_clk = 1'b1;
    #583 core_clk = 1'b0;
  end

  initial begin
    #377;
    forever begin
      #833 out_clk = 1'b1;
      #833 out_clk = 1'b0;
    end
  end

  cabac_reset_control u_reset_control (
    .core_clk           (core_clk),
    .out_clk            (out_clk),
    .core_rst_n         (core_rst_n),
    .out_rst_n          (out_rst_n),
    .test_mode          (1'b0),
    .core_reset         (core_reset),
    .out_reset          (out_reset),
    .core_ports_enable  (core_ports_enable),
    .out_ports_enable   (out_ports_enable),
    .cu_ready_register  (cu_ready_register),
    .bin_ready_register (bin_ready_register),
    .bs_tvalid_register (bs_tvalid_register),
    .cu_ready           (cu_ready),
    .bin_ready          (bin_ready),
    .bs_tvalid          (bs_tvalid)
  );

  cabac_link_input #(
    .LANES (LANES)
  ) u_link_input (
    .clk            (core_clk),
    .reset          (core_reset),
    .scan_en        (1'b0),
    .enable         (core_ports_enable),
    .cu_valid       (cu_valid),
    .cu_ready       (cu_ready_register),
    .cu_data        (cu_data),
    .bin_valid      (bin_valid),
    .bin_ready      (bin_ready_register),
    .bin_data       (bin_data),
    .cu_push_valid  (cu_push_valid),
    .cu_push_ready  (cu_push_ready),
    .cu_push_data   (cu_push_data),
    .bin_push_valid (bin_push_valid),
    .bin_push_ready (bin_push_ready),
    .bin_push_data  (bin_push_data)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic [125:0] cu_head;
    logic [59:0]  word_head;

    cabac_cu_queue u_cu_queue (
      .clk        (core_clk),
      .reset      (core_reset),
      .scan_en    (1'b0),
      .push_valid (cu_push_valid[lane]),
      .push_ready (cu_push_ready[lane]),
      .push_data  (cu_push_data),
      .cu_valid   (queue_cu_valid[lane]),
      .cu_ready   (1'b1),
      .cu_data    (cu_head)
    );

    cabac_bin_queue u_bin_queue (
      .clk         (core_clk),
      .reset       (core_reset),
      .scan_en     (1'b0),
      .push_valid  (bin_push_valid[lane]),
      .push_ready  (bin_push_ready[lane]),
      .push_data   (bin_push_data),
      .word_valid  (queue_word_valid[lane]),
      .word_ready  (1'b1),
      .word_fields (word_head)
    );

    cabac_byte_fifo u_byte_fifo (
      .clk        (core_clk),
      .reset      (core_reset),
      .out_clk    (out_clk),
      .out_reset  (out_reset),
      .scan_en    (1'b0),
      .fifo_valid (fifo_valid[lane]),
      .fifo_ready (fifo_ready[lane]),
      .fifo_data  (fifo_data[lane]),
      .fifo_count (fifo_count[lane]),
      .fifo_last  (fifo_last[lane]),
      .valid      (lane_valid[lane]),
      .ready      (lane_ready[lane]),
      .data       (lane_data[lane]),
      .keep       (lane_keep[lane]),
      .last       (lane_last[lane])
    );
  end

  cabac_output_arbiter #(
    .LANES (LANES)
  ) u_output_arbiter (
    .clk        (out_clk),
    .reset      (out_reset),
    .scan_en    (1'b0),
    .enable     (out_ports_enable),
    .lane_valid (lane_valid),
    .lane_ready (lane_ready),
    .lane_data  (lane_data),
    .lane_keep  (lane_keep),
    .lane_last  (lane_last),
    .bs_tvalid  (bs_tvalid_register),
    .bs_tready  (bs_tready),
    .bs_tdata   (bs_tdata),
    .bs_tkeep   (bs_tkeep),
    .bs_tlast   (bs_tlast),
    .bs_tid     (bs_tid)
  );

  // Link senders, always offering, and holding a word until it is taken
  logic cu_taken = 1'b0;
  logic bin_taken = 1'b0;
  int   cu_accepted = 0;
  int   bin_accepted = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    cu_taken <= cu_valid && cu_ready;
    bin_taken <= bin_valid && bin_ready;
    if (cu_valid && cu_ready) begin
      cu_accepted <= cu_accepted + 1;
    end
    if (bin_valid && bin_ready) begin
      bin_accepted <= bin_accepted + 1;
    end
  end

  always @(negedge core_clk) begin
    if (!cu_valid || cu_taken) begin
      cu_valid <= 1'b1;
      cu_data <= {2'($urandom_range(LANES - 1)), 126'({$urandom, $urandom, $urandom, $urandom})};
    end
    if (!bin_valid || bin_taken) begin
      bin_valid <= 1'b1;
      bin_data <= {2'($urandom_range(LANES - 1)), 2'b00, 60'({$urandom, $urandom})};
    end
  end

  // Byte producers stand in for the packers, which the core reset clears
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_producer
    logic [72:0] expected [$];
    logic        taken = 1'b0;

    always @(posedge core_clk) begin
      taken <= fifo_valid[lane] && fifo_ready[lane];
      if (fifo_valid[lane] && fifo_ready[lane] && !core_reset) begin
        expected.push_back({fifo_last[lane], 8'hff >> (8 - fifo_count[lane]), fifo_data[lane]});
      end
    end

    always @(negedge core_clk) begin
      if (core_reset) begin
        fifo_valid[lane] <= 1'b0;
      end else if (!fifo_valid[lane] || taken) begin
        fifo_valid[lane] <= ($urandom_range(3) == 0);
        fifo_data[lane] <= {$urandom, $urandom};
        fifo_count[lane] <= 4'($urandom_range(8, 1));
        fifo_last[lane] <= ($urandom_range(7) == 0);
      end
    end
  end

  // Clear the expected words of every lane
  task automatic forget_words();
    for (int lane = 0; lane < LANES; lane++) begin
      case (lane)
        0: gen_producer[0].expected.delete();
        1: gen_producer[1].expected.delete();
        default: gen_producer[2].expected.delete();
      endcase
    end
  endtask

  // Drop the expected words once both domains are in reset
  // A word sent before the output port closes is still checked, and one written after it is lost with the reset.
  always @(posedge core_clk) begin
    if (core_reset && out_reset) begin
      forget_words();
    end
  end

  always @(posedge out_clk) begin
    if (core_reset && out_reset) begin
      forget_words();
    end
  end

  // Bitstream checks: lane order, contents and the valid rule
  int          words_out = 0;
  int          lane_switches = 0;
  logic [1:0]  previous_tid = '0;
  logic        held = 1'b0;
  logic [74:0] held_word;

  always @(negedge out_clk) begin
    bs_tready <= ($urandom_range(4) != 0);
  end

  always @(posedge out_clk) begin
    if (held && !(bs_tvalid && {bs_tid, bs_tlast, bs_tkeep, bs_tdata} == held_word)
        && core_rst_n && out_rst_n && !out_reset) begin
      $display("FAIL bs_tvalid dropped or the word changed before the transfer");
      errors++;
    end
    held <= bs_tvalid && !bs_tready;
    held_word <= {bs_tid, bs_tlast, bs_tkeep, bs_tdata};
    if (bs_tvalid && bs_tready) begin
      words_out <= words_out + 1;
      if (bs_tid != previous_tid) begin
        lane_switches <= lane_switches + 1;
      end
      previous_tid <= bs_tid;
      case (bs_tid)
        2'd0: check_word(gen_producer[0].expected);
        2'd1: check_word(gen_producer[1].expected);
        2'd2: check_word(gen_producer[2].expected);
        default: begin
          $display("FAIL bs_tid %0d names no lane", bs_tid);
          errors++;
        end
      endcase
    end
  end

  task automatic check_word(ref logic [72:0] expected [$]);
    if (expected.size() == 0) begin
      $display("FAIL lane %0d sent a word that was never written", bs_tid);
      errors++;
    end else begin
      if ({bs_tlast, bs_tkeep, bs_tdata} !== expected[0]) begin
        $display("FAIL lane %0d sent %b %h %h, expected %b %h %h", bs_tid, bs_tlast, bs_tkeep, bs_tdata,
                 expected[0][72], expected[0][71:64], expected[0][63:0]);
        errors++;
      end
      void'(expected.pop_front());
    end
  endtask

  // Rising edges of both clocks, as the generators above place them
  function automatic bit on_rising_edge(longint at);
    return (at >= CORE_FIRST_EDGE_PS && (at - CORE_FIRST_EDGE_PS) % CORE_PS == 0)
        || (at >= OUT_FIRST_EDGE_PS && (at - OUT_FIRST_EDGE_PS) % OUT_PS == 0);
  endfunction

  // Record the time step of each rising edge
  time core_edge_time = 0;
  time out_edge_time = 0;
  int  port_changes = 0;

  always @(posedge core_clk) begin
    core_edge_time = $time;
    if (!on_rising_edge($time)) begin
      $fatal(1, "core_clk rose at %0t ps, which the bench does not count as an edge", $time);
    end
  end

  always @(posedge out_clk) begin
    out_edge_time = $time;
    if (!on_rising_edge($time)) begin
      $fatal(1, "out_clk rose at %0t ps, which the bench does not count as an edge", $time);
    end
  end

  // Require each port to change only in the time step of a rising edge of its own clock
  // A change between edges reaches the sender at an arbitrary point of its cycle, where it can miss setup.
  task automatic check_change(string name, time edge_time, string clock);
    port_changes++;
    if ($time != 0 && $time != edge_time) begin
      $display("FAIL %s changed at %0t ps, between %s edges (the last at %0t ps)", name, $time, clock, edge_time);
      errors++;
    end
  endtask

  always @(cu_ready) check_change("cu_ready", core_edge_time, "core_clk");
  always @(bin_ready) check_change("bin_ready", core_edge_time, "core_clk");
  always @(bs_tvalid) check_change("bs_tvalid", out_edge_time, "out_clk");

  // Port closing and domain reset, counted in edges of each port's own clock from the assertion
  logic tracking = 1'b0;
  int   core_edges_after = 0;
  int   out_edges_after = 0;
  int   core_reset_edge = 0;
  int   out_reset_edge = 0;
  logic core_ports_were_open = 1'b0;
  logic out_port_was_open = 1'b0;
  int   closing_link_transfers = 0;
  int   closing_bitstream_words = 0;

  // Values are sampled at the edge, before it updates them, so edge k shows the port as edge k - 1 left it.
  task automatic check_closing(string name, logic port, logic port_register, int edge_index, string clock);
    if (edge_index <= 2 && port !== port_register) begin
      $display("FAIL %s closed before the second %s edge after the assertion (seen at edge %0d)", name, clock,
               edge_index);
      errors++;
    end
    if (edge_index >= 4 && port !== 1'b0) begin
      $display("FAIL %s open at %s edge %0d after the assertion, later than the second or third edge", name, clock,
               edge_index);
      errors++;
    end
  endtask

  always @(posedge core_clk) begin
    if (core_reset && (cu_ready || bin_ready)) begin
      $display("FAIL cu_ready %b, bin_ready %b at a core_clk edge where core_reset is high", cu_ready, bin_ready);
      errors++;
    end
    if (core_rst_n && out_rst_n && out_reset && (cu_ready || bin_ready)) begin
      $display("FAIL a link is ready after the release while out_reset is still high");
      errors++;
    end
    if (tracking) begin
      core_edges_after++;
      check_closing("cu_ready", cu_ready, cu_ready_register, core_edges_after, "core_clk");
      check_closing("bin_ready", bin_ready, bin_ready_register, core_edges_after, "core_clk");
      if (core_edges_after <= 3) begin
        closing_link_transfers += int'(cu_valid && cu_ready) + int'(bin_valid && bin_ready);
      end
      if (core_reset && core_reset_edge == 0) begin
        core_reset_edge = core_edges_after;
        if (core_reset_edge < 4 || core_reset_edge > 5) begin
          $display("FAIL core_reset applied at core_clk edge %0d after the assertion, not the fourth or fifth",
                   core_reset_edge);
          errors++;
        end
        if (core_reset_edge == 1 || core_ports_were_open) begin
          $display("FAIL the links were open at the core_clk edge before core_reset was applied");
          errors++;
        end
      end
      core_ports_were_open = cu_ready || bin_ready;
    end
  end

  always @(posedge out_clk) begin
    if (out_reset && bs_tvalid) begin
      $display("FAIL bs_tvalid high at an out_clk edge where out_reset is high");
      errors++;
    end
    if (core_rst_n && out_rst_n && core_reset && bs_tvalid) begin
      $display("FAIL bs_tvalid high after the release while core_reset is still high");
      errors++;
    end
    if (tracking) begin
      out_edges_after++;
      check_closing("bs_tvalid", bs_tvalid, bs_tvalid_register, out_edges_after, "out_clk");
      if (out_edges_after <= 3 && bs_tvalid && bs_tready) begin
        closing_bitstream_words++;
      end
      if (out_reset && out_reset_edge == 0) begin
        out_reset_edge = out_edges_after;
        if (out_reset_edge < 4 || out_reset_edge > 5) begin
          $display("FAIL out_reset applied at out_clk edge %0d after the assertion, not the fourth or fifth",
                   out_reset_edge);
          errors++;
        end
        if (out_reset_edge == 1 || out_port_was_open) begin
          $display("FAIL bs_tvalid was high at the out_clk edge before out_reset was applied");
          errors++;
        end
      end
      out_port_was_open = bs_tvalid;
    end
  end

  // Move to an assertion point, never in the time step of a rising edge, where the order of events is a race
  string placement_names [5] = '{"at a random point", "1 ps after a core_clk edge", "1 ps before a core_clk edge",
                                 "1 ps after an out_clk edge", "1 ps before an out_clk edge"};

  task automatic move_to_assertion(int placement);
    case (placement)
      0: #($urandom_range(CORE_PS * 7, 1));
      1: begin
        @(posedge core_clk);
        #1;
      end
      2: begin
        @(posedge core_clk);
        #(CORE_PS - 1);
      end
      3: begin
        @(posedge out_clk);
        #1;
      end
      default: begin
        @(posedge out_clk);
        #(OUT_PS - 1);
      end
    endcase
    while (on_rising_edge($time)) begin
      #1;
    end
  endtask

  // Assert one or both resets now, release each after its hold, and time the first transfer
  int resets_checked = 0;

  task automatic pulse_reset(bit core_pin, bit out_pin, int core_hold_ps, int out_hold_ps);
    int accepted_before;
    int cycles;

    if ((core_pin && core_hold_ps < MIN_RESET_CYCLES * CORE_PS)
        || (out_pin && out_hold_ps < MIN_RESET_CYCLES * CORE_PS)) begin
      $fatal(1, "a reset pulse shorter than %0d core_clk cycles breaks the specification's minimum",
             MIN_RESET_CYCLES);
    end

    // Count edges from the assertion
    core_edges_after = 0;
    out_edges_after = 0;
    core_reset_edge = 0;
    out_reset_edge = 0;
    core_ports_were_open = 1'b0;
    out_port_was_open = 1'b0;
    tracking = 1'b1;
    if (core_pin) begin
      core_rst_n = 1'b0;
    end
    if (out_pin) begin
      out_rst_n = 1'b0;
    end

    fork
      begin
        if (core_pin) begin
          #(core_hold_ps);
          core_rst_n = 1'b1;
        end
      end
      begin
        if (out_pin) begin
          #(out_hold_ps);
          out_rst_n = 1'b1;
        end
      end
    join
    tracking = 1'b0;
    resets_checked++;
    if (core_reset_edge == 0 || out_reset_edge == 0) begin
      $display("FAIL a domain was not in reset by the release (core_reset edge %0d, out_reset edge %0d)",
               core_reset_edge, out_reset_edge);
      errors++;
    end

    // Wait for the first transfer on either link
    accepted_before = cu_accepted + bin_accepted;
    cycles = 0;
    while (cu_accepted + bin_accepted == accepted_before && cycles < OPEN_CYCLES * 2) begin
      @(posedge core_clk);
      cycles++;
    end
    $display("  core_reset at core_clk edge %0d, out_reset at out_clk edge %0d, first transfer %0d cycles later",
             core_reset_edge, out_reset_edge, cycles);
    if (cycles > OPEN_CYCLES) begin
      $display("FAIL the links took more than %0d cycles to open", OPEN_CYCLES);
      errors++;
    end
  endtask

  initial begin
    int expected_resets;

    if ($test$plusargs("seed")) begin
      int seed;
      void'($value$plusargs("seed=%d", seed));
      void'($urandom(seed));
    end

    // Power-up: both pins low from time 0, core_rst_n released first
    $display("power-up: both resets held, core_rst_n released after 20 core_clk cycles and out_rst_n after 24");
    pulse_reset(1'b1, 1'b1, 20 * CORE_PS, 24 * CORE_PS);
    repeat (3000) @(posedge core_clk);
    $display("  %0d words on the bitstream, %0d lane changes", words_out, lane_switches);
    expected_resets = 1;

    // Each reset alone and both together, at each assertion point, in mid-traffic
    for (int round = 0; round < ROUNDS; round++) begin
      for (int placement = 0; placement < 5; placement++) begin
        for (int pins = 1; pins <= 3; pins++) begin
          int core_hold;
          int out_hold;

          // Hold the minimum at the second placement, and random longer pulses elsewhere
          core_hold = (placement == 2) ? MIN_RESET_CYCLES * CORE_PS
                                       : $urandom_range(40 * CORE_PS, MIN_RESET_CYCLES * CORE_PS);
          out_hold = (placement == 2) ? MIN_RESET_CYCLES * CORE_PS
                                      : $urandom_range(40 * CORE_PS, MIN_RESET_CYCLES * CORE_PS);
          move_to_assertion(placement);
          case (pins)
            1: $display("round %0d: core_rst_n alone %s at %0t ps, held %0d ps", round, placement_names[placement],
                        $time, core_hold);
            2: $display("round %0d: out_rst_n alone %s at %0t ps, held %0d ps", round, placement_names[placement],
                        $time, out_hold);
            default: $display("round %0d: both resets %s at %0t ps, held %0d ps (core) and %0d ps (out)", round,
                              placement_names[placement], $time, core_hold, out_hold);
          endcase
          pulse_reset(pins[0], pins[1], core_hold, out_hold);
          expected_resets++;
          repeat ($urandom_range(1500, 300)) @(posedge core_clk);
        end
      end
    end

    $display("drain");
    wait (fifo_valid == '0);
    @(negedge core_clk);
    force fifo_valid = '0;
    bs_tready = 1'b1;
    repeat (400) @(posedge out_clk);
    for (int lane = 0; lane < LANES; lane++) begin
      int owed;
      owed = (lane == 0) ? gen_producer[0].expected.size() :
             (lane == 1) ? gen_producer[1].expected.size() : gen_producer[2].expected.size();
      if (owed != 0) begin
        $display("FAIL lane %0d still owes %0d words", lane, owed);
        errors++;
      end
    end
    $display("  %0d CU words and %0d bin words taken, %0d bitstream words checked, %0d lane changes",
             cu_accepted, bin_accepted, words_out, lane_switches);
    $display("  %0d resets checked, %0d port changes timed, %0d link and %0d bitstream transfers before closing",
             resets_checked, port_changes, closing_link_transfers, closing_bitstream_words);
    if (words_out < 1000 || lane_switches < words_out / 2) begin
      $display("FAIL too little traffic, or the arbiter did not rotate between lanes");
      errors++;
    end
    if (resets_checked != expected_resets || closing_link_transfers == 0 || closing_bitstream_words == 0) begin
      $display("FAIL the resets did not meet traffic on both links and the bitstream");
      errors++;
    end
    if (errors == 0) begin
      $display("reset and shared path: PASS");
    end else begin
      $fatal(1, "reset and shared path: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
