// Two-clock byte FIFO test

`timescale 1ps/1ps

module byte_fifo_tb;

  int   core_ps = 1167;
  int   out_ps = 1666;
  int   words = 20000;
  logic clk = 1'b0;
  logic out_clk = 1'b0;
  logic reset = 1'b1;
  logic out_reset = 1'b1;
  int   errors = 0;

  logic        fifo_valid = 1'b0;
  logic        fifo_ready;
  logic [63:0] fifo_data = '0;
  logic [3:0]  fifo_count = 4'd8;
  logic        fifo_last = 1'b0;
  logic        valid;
  logic        ready = 1'b0;
  logic [63:0] data;
  logic [7:0]  keep;
  logic        last;

  cabac_byte_fifo u_byte_fifo (
    .clk        (clk),
    .reset      (reset),
    .out_clk    (out_clk),
    .out_reset  (out_reset),
    .scan_en    (1'b0),
    .fifo_valid (fifo_valid),
    .fifo_ready (fifo_ready),
    .fifo_data  (fifo_data),
    .fifo_count (fifo_count),
    .fifo_last  (fifo_last),
    .valid      (valid),
    .ready      (ready),
    .data       (data),
    .keep       (keep),
    .last       (last)
  );

  // Clocks of unrelated periods, the output one starting at an odd phase
  initial begin
    void'($value$plusargs("core_ps=%d", core_ps));
    void'($value$plusargs("out_ps=%d", out_ps));
    void'($value$plusargs("words=%d", words));
    $display("byte FIFO: core clock %0d ps, output clock %0d ps, %0d words", core_ps, out_ps, words);
    forever begin
      #(core_ps / 2) clk = 1'b1;
      #(core_ps - core_ps / 2) clk = 1'b0;
    end
  end

  initial begin
    #(out_ps / 3);
    forever begin
      #(out_ps / 2) out_clk = 1'b1;
      #(out_ps - out_ps / 2) out_clk = 1'b0;
    end
  end

  // Expected words
  logic [72:0] expected [$];
  int          sent = 0;
  int          received = 0;
  int          write_percent = 70;
  int          read_percent = 70;
  logic        write_taken = 1'b0;
  logic        read_taken = 1'b0;

  always @(posedge clk) begin
    write_taken <= fifo_valid && fifo_ready;
    if (fifo_valid && fifo_ready) begin
      expected.push_back({fifo_last, 8'hff >> (8 - fifo_count), fifo_data});
      sent <= sent + 1;
    end
  end

  always @(negedge clk) begin
    if (reset) begin
      fifo_valid <= 1'b0;
    end else if (!fifo_valid || write_taken) begin
      fifo_valid <= (sent < words) && (int'($urandom_range(99)) < write_percent);
      fifo_data <= {$urandom, $urandom};
      fifo_count <= 4'($urandom_range(8, 1));
      fifo_last <= ($urandom_range(9) == 0);
    end
  end

  always @(posedge out_clk) begin
    read_taken <= valid && ready;
    if (valid && ready) begin
      received <= received + 1;
      if (expected.size() == 0) begin
        $display("FAIL word %0d came out but was never written", received);
        errors++;
      end else begin
        if ({last, keep, data} !== expected[0]) begin
          $display("FAIL word %0d: last %b keep %h data %h, expected last %b keep %h data %h", received, last, keep,
                   data, expected[0][72], expected[0][71:64], expected[0][63:0]);
          errors++;
        end
        void'(expected.pop_front());
      end
    end
  end

  always @(negedge out_clk) begin
    ready <= (int'($urandom_range(99)) < read_percent);
  end

  // Each pointer that crosses changes one bit at a time
  logic [6:0] last_write_gray = '0;
  logic [6:0] last_read_gray = '0;

  always @(posedge clk) begin
    if ($countones(u_byte_fifo.write_gray ^ last_write_gray) > 1) begin
      $display("FAIL write pointer went from %b to %b", last_write_gray, u_byte_fifo.write_gray);
      errors++;
    end
    last_write_gray <= u_byte_fifo.write_gray;
  end

  always @(posedge out_clk) begin
    if ($countones(u_byte_fifo.read_gray ^ last_read_gray) > 1) begin
      $display("FAIL read pointer went from %b to %b", last_read_gray, u_byte_fifo.read_gray);
      errors++;
    end
    last_read_gray <= u_byte_fifo.read_gray;
  end

  int filled;
  int start_ps;
  int finish_ps;

  initial begin
    if ($test$plusargs("seed")) begin
      int seed;
      void'($value$plusargs("seed=%d", seed));
      void'($urandom(seed));
    end
    #(10 * core_ps + 10 * out_ps);
    @(negedge clk);
    reset = 1'b0;
    @(negedge out_clk);
    out_reset = 1'b0;

    $display("random traffic on both sides");
    wait (sent == words / 2);
    $display("  %0d words written, %0d read", sent, received);

    $display("full: reader stopped");
    read_percent = 0;
    write_percent = 100;
    repeat (300) @(posedge clk);
    filled = sent - received;
    $display("  the FIFO holds %0d words", filled);
    if (filled != 64 + 2) begin
      $display("FAIL expected 66: the macro's 64 words and the two output registers");
      errors++;
    end

    $display("full rate out: reader always ready");
    read_percent = 100;
    write_percent = 0;
    repeat (2) @(posedge out_clk);
    start_ps = received;
    repeat (60) @(posedge out_clk);
    $display("  %0d words in 60 output cycles", received - start_ps);
    if (received - start_ps != 60) begin
      $display("FAIL the read side fell below a word a cycle");
      errors++;
    end

    $display("random traffic to the end");
    read_percent = 60;
    write_percent = 60;
    wait (sent == words);
    finish_ps = 0;
    while (expected.size() != 0 && finish_ps < 2000) begin
      @(posedge out_clk);
      finish_ps++;
    end
    $display("  %0d words written, %0d read", sent, received);
    if (expected.size() != 0 || received != sent) begin
      $display("FAIL %0d words never came out", expected.size());
      errors++;
    end
    if (errors == 0) begin
      $display("byte FIFO: PASS");
    end else begin
      $fatal(1, "byte FIFO: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
