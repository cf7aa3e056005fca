// Two-clock byte FIFO

module cabac_byte_fifo (
  input  logic        clk,
  input  logic        reset,
  input  logic        out_clk,
  input  logic        out_reset,
  input  logic        scan_en,
  input  logic        fifo_valid,
  output logic        fifo_ready,
  input  logic [63:0] fifo_data,
  input  logic [3:0]  fifo_count,
  input  logic        fifo_last,
  output logic        valid,
  input  logic        ready,
  output logic [63:0] data,
  output logic [7:0]  keep,
  output logic        last
);

  localparam int DEPTH = 64;

  logic         push;
  logic [6:0]   write_pointer;
  logic [6:0]   write_pointer_next;
  logic [6:0]   write_gray;
  logic [6:0]   read_gray_synced;
  logic [3:0]   side [DEPTH];
  logic         pop;
  logic         issue;
  logic         landing;
  logic [6:0]   read_pointer;
  logic [6:0]   read_pointer_next;
  logic [6:0]   read_gray;
  logic [6:0]   write_gray_synced;
  logic [3:0]   side_pending;
  logic [63:0]  read_data;
  logic [67:0]  slots [2];
  logic [1:0]   slot_clk;
  logic [1:0]   slot_count;
  logic         slot_write;
  logic         slot_read;
  logic [67:0]  head;

  // Write side, on the core clock
  assign fifo_ready = (write_gray != {~read_gray_synced[6:5], read_gray_synced[4:0]});
  assign push = fifo_valid & fifo_ready;
  assign write_pointer_next = write_pointer + 7'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 7'd0;
      write_gray <= 7'd0;
    end else if (push) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // Keep the end flag and byte count of each word in flops beside the macro
  always_ff @(posedge clk) begin
    if (push) begin
      side[write_pointer[5:0]] <= {fifo_last, 3'(fifo_count - 4'd1)};
    end
  end

  cabac_sync #(
    .WIDTH (7)
  ) u_read_pointer_sync (
    .clk      (clk),
    .reset    (reset),
    .data_in  (read_gray),
    .data_out (read_gray_synced)
  );

  // Read side, on the output clock
  cabac_regfile_64x64 u_buffer (
    .write_clk     (clk),
    .write_enable  (push),
    .write_address (write_pointer[5:0]),
    .write_data    (fifo_data),
    .write_mask    ({64{1'b1}}),
    .read_clk      (out_clk),
    .read_enable   (issue),
    .read_address  (read_pointer[5:0]),
    .read_data     (read_data)
  );

  cabac_sync #(
    .WIDTH (7)
  ) u_write_pointer_sync (
    .clk      (out_clk),
    .reset    (out_reset),
    .data_in  (write_gray),
    .data_out (write_gray_synced)
  );

  // Read ahead while a slot will be free when the word arrives
  assign pop = valid & ready;
  assign issue = (read_gray != write_gray_synced) & ({1'b0, slot_count} + {2'b00, landing} <= 3'd1 + {2'b00, pop});
  assign read_pointer_next = read_pointer + 7'd1;

  always_ff @(posedge out_clk) begin
    if (out_reset) begin
      read_pointer <= 7'd0;
      read_gray <= 7'd0;
      landing <= 1'b0;
    end else begin
      landing <= issue;
      if (issue) begin
        read_pointer <= read_pointer_next;
        read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      end
    end
  end

  // Sample the side bits with the read, since the write pointer sync has shown them stable
  always_ff @(posedge out_clk) begin
    if (issue) begin
      side_pending <= side[read_pointer[5:0]];
    end
  end

  // Capture each word with its side bits
  for (genvar slot = 0; slot < 2; slot++) begin : gen_slot
    cabac_clock_gate u_slot_gate (
      .clk         (out_clk),
      .enable      (landing & (slot_write == 1'(slot))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[slot])
    );

    logic [67:0] stored;

    always_ff @(posedge slot_clk[slot]) begin
      stored <= {side_pending, read_data};
    end

    assign slots[slot] = stored;
  end

  always_ff @(posedge out_clk) begin
    if (out_reset) begin
      slot_count <= 2'd0;
      slot_write <= 1'b0;
      slot_read <= 1'b0;
    end else begin
      slot_count <= slot_count + 2'(landing) - 2'(pop);
      slot_write <= slot_write ^ landing;
      slot_read <= slot_read ^ pop;
    end
  end

  // Present the oldest word
  assign head = slots[slot_read];
  assign valid = (slot_count != 2'd0);
  assign data = head[63:0];
  assign last = head[67];
  assign keep = 8'hff >> (3'd7 - head[66:64]);

endmodule
