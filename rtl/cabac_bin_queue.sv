// Bin queue

module cabac_bin_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        push_valid,
  output logic        push_ready,
  input  logic [59:0] push_data,
  output logic        word_valid,
  input  logic        word_ready,
  output logic [59:0] word_fields
);

  localparam int DEPTH = 128;
  localparam int OUTPUT_SLOTS = 3;

  logic        push;
  logic        pop;
  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic [7:0]  count;
  logic        stored;
  logic        issue;
  logic        landing;
  logic [63:0] read_data;
  logic [59:0] slots [OUTPUT_SLOTS];
  logic [OUTPUT_SLOTS-1:0] slot_clk;
  logic [1:0]  slot_count;
  logic [1:0]  slot_write;
  logic [1:0]  slot_read;

  assign push = push_valid & push_ready;
  assign pop = word_valid & word_ready;

  // Hold exactly DEPTH words, counting those already read out into the slots
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 8'd0;
    end else begin
      count <= count + 8'(push) - 8'(pop);
    end
  end

  assign push_ready = (count != 8'(DEPTH));

  // Write each word into the macro
  cabac_regfile_128x64 u_buffer (
    .write_clk     (clk),
    .write_enable  (push),
    .write_address (write_pointer[6:0]),
    .write_data    ({4'b0000, push_data}),
    .write_mask    ({64{1'b1}}),
    .read_clk      (clk),
    .read_enable   (issue),
    .read_address  (read_pointer[6:0]),
    .read_data     (read_data)
  );

  // Read ahead while a slot will be free when the word arrives
  assign stored = (write_pointer != read_pointer);
  assign issue = stored & ({1'b0, slot_count} + {2'b00, landing} < 3'(OUTPUT_SLOTS));

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      landing <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 8'(push);
      read_pointer <= read_pointer + 8'(issue);
      landing <= issue;
    end
  end

  // Capture read data into the output slots
  for (genvar slot = 0; slot < OUTPUT_SLOTS; slot++) begin : gen_slot
    cabac_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (landing & (slot_write == 2'(slot))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[slot])
    );

    logic [59:0] word;

    always_ff @(posedge slot_clk[slot]) begin
      word <= read_data[59:0];
    end

    assign slots[slot] = word;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_count <= 2'd0;
      slot_write <= 2'd0;
      slot_read <= 2'd0;
    end else begin
      slot_count <= slot_count + 2'(landing) - 2'(pop);
      if (landing) begin
        slot_write <= (slot_write == 2'(OUTPUT_SLOTS - 1)) ? 2'd0 : slot_write + 2'd1;
      end
      if (pop) begin
        slot_read <= (slot_read == 2'(OUTPUT_SLOTS - 1)) ? 2'd0 : slot_read + 2'd1;
      end
    end
  end

  assign word_valid = (slot_count != 2'd0);
  always_comb begin
    word_fields = slots[0];
    for (int slot = 1; slot < OUTPUT_SLOTS; slot++) begin
      if (slot_read == 2'(slot)) begin
        word_fields = slots[slot];
      end
    end
  end

endmodule
