// Byte packer

module cabac_byte_packer (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        lead_valid,
  input  logic        lead_has_byte,
  input  logic        lead_carry,
  input  logic [7:0]  lead_byte,
  input  logic        lead_end,
  output logic [3:0]  level,

  output logic        fifo_valid,
  input  logic        fifo_ready,
  output logic [63:0] fifo_data,
  output logic [3:0]  fifo_count,
  output logic        fifo_last
);

  localparam int DEPTH = 8;
  localparam int RUN_BITS = 20;

  logic [10:0]         entries [DEPTH];
  logic [2:0]          write_pointer;
  logic [2:0]          read_pointer;
  logic [10:0]         head;
  logic                head_valid;
  logic                head_end;
  logic                head_has_byte;
  logic                head_carry;
  logic [7:0]          head_byte;
  logic                pop;

  logic                buffered_valid;
  logic [7:0]          buffered_byte;
  logic [RUN_BITS-1:0] run_length;
  logic                releasing;
  logic                release_carry;
  logic                ending;
  logic                run_update;
  logic [RUN_BITS-1:0] run_length_next;
  logic                run_clk;

  logic [63:0]         word;
  logic [3:0]          fill;
  logic                output_free;
  logic                emit_room;
  logic                emit;
  logic [7:0]          emit_byte;
  logic                close;
  logic                word_full_out;
  logic                load_output;
  logic                word_clk;
  logic                output_clk;

  // Queue the low stage's bytes
  // The coder only issues a group when the queue has room for every entry it may still cause,
  // so the queue takes every push.
  always_ff @(posedge clk) begin
    if (lead_valid) begin
      entries[write_pointer] <= {lead_end, lead_has_byte, lead_carry, lead_byte};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      level <= 4'd0;
    end else begin
      if (lead_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      level <= level + 4'(lead_valid) - 4'(pop);
    end
  end

  assign head = entries[read_pointer];
  assign head_valid = level != 4'd0;
  assign head_end = head[10];
  assign head_has_byte = head[9];
  assign head_carry = head[8];
  assign head_byte = head[7:0];

  // Word assembly room
  // A full word waits in the assembly register until the next byte or the substream end shows
  // whether it is the last.
  assign output_free = !fifo_valid || fifo_ready;
  assign emit_room = fill != 4'd8 || output_free;

  // Resolve carries over the buffered byte and the run of 0xFF bytes behind it
  always_comb begin
    pop = 1'b0;
    emit = 1'b0;
    emit_byte = buffered_byte;
    close = 1'b0;
    if (releasing) begin
      emit = emit_room;
      emit_byte = release_carry ? 8'h00 : 8'hFF;
    end else if (ending) begin
      if (buffered_valid) begin
        emit = emit_room;
      end else begin
        close = output_free;
      end
    end else if (head_valid) begin
      if (!head_has_byte || !buffered_valid || (!head_carry && head_byte == 8'hFF)) begin
        pop = 1'b1;
      end else begin
        pop = emit_room;
        emit = emit_room;
        emit_byte = buffered_byte + {7'd0, head_carry};
      end
    end
  end

  // Track the buffered byte, the run and the end
  always_ff @(posedge clk) begin
    if (reset) begin
      buffered_valid <= 1'b0;
      releasing <= 1'b0;
      ending <= 1'b0;
    end else if (releasing) begin
      if (emit && run_length == RUN_BITS'(1)) begin
        releasing <= 1'b0;
      end
    end else if (ending) begin
      if (emit) begin
        buffered_valid <= 1'b0;
        releasing <= run_length != '0;
        release_carry <= 1'b0;
      end else if (close) begin
        ending <= 1'b0;
      end
    end else if (pop) begin
      if (head_has_byte && !(buffered_valid && !head_carry && head_byte == 8'hFF)) begin
        buffered_valid <= 1'b1;
        buffered_byte <= head_byte;
      end
      if (emit) begin
        releasing <= run_length != '0;
        release_carry <= head_carry;
      end
      ending <= head_end;
    end
  end

  // Count the 0xFF bytes held back, and release them
  always_comb begin
    run_update = 1'b0;
    run_length_next = run_length;
    if (releasing) begin
      run_update = emit;
      run_length_next = run_length - RUN_BITS'(1);
    end else if (pop && head_has_byte && buffered_valid && !head_carry && head_byte == 8'hFF) begin
      run_update = 1'b1;
      run_length_next = run_length + RUN_BITS'(1);
    end
  end

  cabac_clock_gate u_run_gate (
    .clk         (clk),
    .enable      (run_update || reset),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  always_ff @(posedge run_clk) begin
    if (reset) begin
      run_length <= '0;
    end else begin
      run_length <= run_length_next;
    end
  end

  // Assemble the word, clearing the bytes above a new word's first
  assign word_full_out = emit && fill == 4'd8;
  assign load_output = word_full_out || close;

  cabac_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    for (int index = 0; index < 8; index++) begin
      if (fill == 4'd8 || fill == 4'd0) begin
        word[8*index +: 8] <= index == 0 ? emit_byte : 8'h00;
      end else if (fill == 4'(index)) begin
        word[8*index +: 8] <= emit_byte;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill <= 4'd0;
    end else if (close) begin
      fill <= 4'd0;
    end else if (emit) begin
      fill <= fill == 4'd8 ? 4'd1 : fill + 4'd1;
    end
  end

  // Hand words to the byte FIFO
  cabac_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load_output),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    fifo_data <= word;
    fifo_count <= fill;
    fifo_last <= close;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_valid <= 1'b0;
    end else if (load_output) begin
      fifo_valid <= 1'b1;
    end else if (fifo_ready) begin
      fifo_valid <= 1'b0;
    end
  end

endmodule
