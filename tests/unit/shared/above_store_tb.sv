// Above-flag store test

`timescale 1ps/1ps

module above_store_tb;

  localparam int LANES = 3;
  localparam int LATENCY = 3;

  logic clk = 1'b0;
  logic reset = 1'b1;
  int   errors = 0;
  int   cycle = 0;

  logic [LANES-1:0]       above_request = '0;
  logic [LANES-1:0]       above_grant;
  logic [LANES-1:0]       above_write = '0;
  logic [LANES-1:0][8:0]  above_address = '0;
  logic [LANES-1:0][31:0] above_write_data = '0;
  logic [LANES-1:0]       above_read_valid;
  logic [31:0]            above_read_data;

  always begin
    #584 clk = 1'b1;
    #583 clk = 1'b0;
  end

  cabac_above_store #(
    .LANES (LANES)
  ) u_above_store (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (1'b0),
    .above_request    (above_request),
    .above_grant      (above_grant),
    .above_write      (above_write),
    .above_address    (above_address),
    .above_write_data (above_write_data),
    .above_read_valid (above_read_valid),
    .above_read_data  (above_read_data)
  );

  // Reference contents, and the reads in flight by the cycle their data is due
  logic [31:0] reference [512];
  logic        known [512];
  int          due_cycle [$];
  int          due_lane [$];
  logic [31:0] due_data [$];
  logic        due_known [$];
  int          waiting [LANES];
  int          longest_wait = 0;
  int          reads = 0;
  int          writes = 0;

  initial begin
    for (int address = 0; address < 512; address++) begin
      known[address] = 1'b0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      waiting[lane] = 0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if ($countones(above_grant) > 1) begin
      $display("FAIL cycle %0d: %0d grants at once", cycle, $countones(above_grant));
      errors++;
    end
    if ((above_grant & ~above_request) != '0) begin
      $display("FAIL cycle %0d: grant without a request", cycle);
      errors++;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (above_request[lane] && above_grant[lane]) begin
        if (above_write[lane]) begin
          reference[above_address[lane]] = above_write_data[lane];
          known[above_address[lane]] = 1'b1;
          writes++;
        end else begin
          due_cycle.push_back(cycle + LATENCY);
          due_lane.push_back(lane);
          due_data.push_back(reference[above_address[lane]]);
          due_known.push_back(known[above_address[lane]]);
          reads++;
        end
        waiting[lane] = 0;
      end else if (above_request[lane]) begin
        waiting[lane]++;
        longest_wait = (waiting[lane] > longest_wait) ? waiting[lane] : longest_wait;
      end
    end
    if (above_read_valid != '0) begin
      if (due_cycle.size() == 0 || due_cycle[0] != cycle) begin
        $display("FAIL cycle %0d: read data came at the wrong time", cycle);
        errors++;
      end else begin
        if (above_read_valid != LANES'(1 << due_lane[0])) begin
          $display("FAIL cycle %0d: read valid %b, expected lane %0d", cycle, above_read_valid, due_lane[0]);
          errors++;
        end
        if (due_known[0] && above_read_data !== due_data[0]) begin
          $display("FAIL cycle %0d: read %h, expected %h", cycle, above_read_data, due_data[0]);
          errors++;
        end
        void'(due_cycle.pop_front());
        void'(due_lane.pop_front());
        void'(due_data.pop_front());
        void'(due_known.pop_front());
      end
    end else if (due_cycle.size() != 0 && due_cycle[0] <= cycle) begin
      $display("FAIL cycle %0d: read data missing", cycle);
      errors++;
      void'(due_cycle.pop_front());
      void'(due_lane.pop_front());
      void'(due_data.pop_front());
      void'(due_known.pop_front());
    end
  end

  // Lanes request at random and hold the request until it is granted
  logic [LANES-1:0] granted_last = '0;

  always @(posedge clk) begin
    granted_last <= above_request & above_grant;
  end

  always @(negedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (reset) begin
        above_request[lane] <= 1'b0;
      end else if (!above_request[lane] || granted_last[lane]) begin
        above_request[lane] <= ($urandom_range(3) != 0);
        above_write[lane] <= ($urandom_range(1) == 0);
        above_address[lane] <= 9'({$urandom_range(1), 3'(lane), 5'($urandom_range(31))});
        above_write_data[lane] <= $urandom;
      end
    end
  end

  initial begin
    if ($test$plusargs("seed")) begin
      int seed;
      void'($value$plusargs("seed=%d", seed));
      void'($urandom(seed));
    end
    repeat (4) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;
    $display("random reads and writes from %0d lanes", LANES);
    repeat (20000) @(posedge clk);
    @(negedge clk);
    force above_request = '0;
    repeat (10) @(posedge clk);
    $display("  %0d reads and %0d writes, longest wait for a grant %0d cycles", reads, writes, longest_wait);
    if (longest_wait > LANES - 1) begin
      $display("FAIL a lane waited longer than a round of the other lanes");
      errors++;
    end
    if (reads < 1000 || writes < 1000) begin
      $display("FAIL too little traffic");
      errors++;
    end
    if (errors == 0) begin
      $display("above-flag store: PASS");
    end else begin
      $fatal(1, "above-flag store: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
