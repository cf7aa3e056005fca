// Reset, link and bitstream path test

`timescale 1ps/1ps

module shared_path_tb;

  localparam int LANES = 3;
  localparam int CORE_PS = 1167;
  localparam int OUT_PS = 1666;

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
    if (held && !(bs_tvalid && {bs_tid, bs_tlast, bs_tkeep, bs_tdata} == held_word) && !out_reset) begin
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

  // No handshake may complete while either reset pin is low
  always @(posedge core_clk) begin
    if ((!core_rst_n || !out_rst_n) && (cu_ready || bin_ready)) begin
      $display("FAIL a link is ready at a core edge during reset");
      errors++;
    end
  end

  always @(posedge out_clk) begin
    if ((!core_rst_n || !out_rst_n) && bs_tvalid) begin
      $display("FAIL bs_tvalid is high at an output edge during reset");
      errors++;
    end
  end

  // Ports stay closed until both domains are out of reset
  always @(posedge core_clk) begin
    if ((core_reset || out_reset) && (cu_ready || bin_ready)) begin
      $display("FAIL a link is ready while a domain is still in reset");
      errors++;
    end
  end

  task automatic forget_words();
    for (int lane = 0; lane < LANES; lane++) begin
      case (lane)
        0: gen_producer[0].expected.delete();
        1: gen_producer[1].expected.delete();
        default: gen_producer[2].expected.delete();
      endcase
    end
  endtask

  // Assert one or both resets at an odd time, check the ports at once, release, and time the first transfer
  task automatic pulse_reset(bit core_pin, bit out_pin, int hold_ps, int gap_ps);
    int accepted_before;
    int cycles;

    #($urandom_range(CORE_PS * 7));
    if (core_pin) begin
      core_rst_n = 1'b0;
    end
    if (out_pin) begin
      out_rst_n = 1'b0;
    end
    #1;
    if (cu_ready || bin_ready || bs_tvalid) begin
      $display("FAIL ready or valid still high 1 ps after the reset asserted");
      errors++;
    end
    forget_words();
    #(hold_ps);
    if (core_pin) begin
      core_rst_n = 1'b1;
    end
    #(gap_ps);
    if (out_pin) begin
      out_rst_n = 1'b1;
    end
    accepted_before = cu_accepted + bin_accepted;
    cycles = 0;
    while (cu_accepted + bin_accepted == accepted_before && cycles < 40) begin
      @(posedge core_clk);
      cycles++;
    end
    $display("  first transfer %0d core cycles after the later release", cycles);
    if (cycles > 16) begin
      $display("FAIL the links took more than 16 cycles to open");
      errors++;
    end
  endtask

  initial begin
    if ($test$plusargs("seed")) begin
      int seed;
      void'($value$plusargs("seed=%d", seed));
      void'($urandom(seed));
    end

    $display("power-up: core reset released first");
    pulse_reset(1'b1, 1'b1, 5000, 3000);
    repeat (3000) @(posedge core_clk);
    $display("  %0d words on the bitstream, %0d lane changes", words_out, lane_switches);

    for (int round = 0; round < 6; round++) begin
      $display("core reset alone in mid-traffic, round %0d", round);
      pulse_reset(1'b1, 1'b0, $urandom_range(20000, 1), 0);
      repeat ($urandom_range(3000, 500)) @(posedge core_clk);

      $display("output reset alone in mid-traffic, round %0d", round);
      pulse_reset(1'b0, 1'b1, 0, $urandom_range(20000, 1));
      repeat ($urandom_range(3000, 500)) @(posedge core_clk);
    end

    $display("both resets for 1 ps");
    pulse_reset(1'b1, 1'b1, 0, 0);
    repeat (3000) @(posedge core_clk);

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
    if (words_out < 1000 || lane_switches < words_out / 2) begin
      $display("FAIL too little traffic, or the arbiter did not rotate between lanes");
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
