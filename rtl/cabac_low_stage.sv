// Low register and byte extraction

module cabac_low_stage (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        begin_substream,
  input  logic        step_valid,
  input  logic        step_flush,
  input  logic        step_preshifted,
  input  logic [2:0]  step_shift,
  input  logic [12:0] step_addend,
  output logic        busy,

  output logic        lead_valid,
  output logic        lead_has_byte,
  output logic        lead_carry,
  output logic [7:0]  lead_byte,
  output logic        lead_end
);

  typedef enum logic [1:0] {
    TAIL_IDLE,
    TAIL_STOP,
    TAIL_PAD
  } tail_state_t;

  tail_state_t tail;
  logic [17:0] low;
  logic [4:0]  carry_position;
  logic        active;
  logic [17:0] base;
  logic [2:0]  shift;
  logic [15:0] addend;
  logic [24:0] sum;
  logic [4:0]  position;
  logic        extract;
  logic [8:0]  lead;
  logic [17:0] remainder;
  logic [17:0] low_next;
  logic [4:0]  carry_position_next;
  logic        low_clk;

  // The low register holds the 10-bit ivlLow, the bits shifted out above it that do not yet
  // fill a byte, and one carry bit above those at carry_position. A substream starts with
  // carry_position at 9, so that the first bit written lands on the carry place of the first
  // byte and is dropped as the first bit must be.
  assign active = step_valid || tail != TAIL_IDLE;
  assign busy = tail != TAIL_IDLE;

  // Set the stop bit for the flush
  assign base = tail == TAIL_STOP ? {low[17:8], 1'b1, 7'd0} : low;

  // Choose the shift and the addend
  always_comb begin
    if (step_valid) begin
      shift = step_shift;
    end else if (tail == TAIL_STOP) begin
      shift = 3'd3;
    end else begin
      shift = 3'(5'd18 - carry_position);
    end
  end

  always_comb begin
    if (!step_valid) begin
      addend = 16'd0;
    end else if (step_preshifted) begin
      addend = {3'd0, step_addend};
    end else begin
      addend = {7'd0, step_addend[8:0]} << step_shift;
    end
  end

  // Shift and add
  assign sum = ({7'd0, base} << shift) + {9'd0, addend};
  assign position = carry_position + {2'd0, shift};
  assign extract = position >= 5'd18;

  // Take the top byte with its carry when eight bits stand above ivlLow
  always_comb begin
    case (position)
      5'd18: begin
        lead = sum[18:10];
        remainder = {8'd0, sum[9:0]};
      end
      5'd19: begin
        lead = sum[19:11];
        remainder = {7'd0, sum[10:0]};
      end
      5'd20: begin
        lead = sum[20:12];
        remainder = {6'd0, sum[11:0]};
      end
      5'd21: begin
        lead = sum[21:13];
        remainder = {5'd0, sum[12:0]};
      end
      5'd22: begin
        lead = sum[22:14];
        remainder = {4'd0, sum[13:0]};
      end
      5'd23: begin
        lead = sum[23:15];
        remainder = {3'd0, sum[14:0]};
      end
      default: begin
        lead = sum[24:16];
        remainder = {2'd0, sum[15:0]};
      end
    endcase
  end

  assign low_next = extract ? remainder : sum[17:0];
  assign carry_position_next = extract ? position - 5'd8 : position;

  // Update the low register
  cabac_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (active || begin_substream),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk) begin
    if (begin_substream) begin
      low <= 18'd0;
    end else begin
      low <= low_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || begin_substream) begin
      carry_position <= 5'd9;
    end else if (active) begin
      carry_position <= carry_position_next;
    end
  end

  // Flush: write the stop bit, then pad to a byte and end the substream
  always_ff @(posedge clk) begin
    if (reset) begin
      tail <= TAIL_IDLE;
    end else begin
      case (tail)
        TAIL_IDLE: begin
          if (step_valid && step_flush) begin
            tail <= TAIL_STOP;
          end
        end
        TAIL_STOP: begin
          tail <= TAIL_PAD;
        end
        default: begin
          tail <= TAIL_IDLE;
        end
      endcase
    end
  end

  // Hand the byte to the packer
  assign lead_valid = (active && extract) || tail == TAIL_PAD;
  assign lead_has_byte = active && extract;
  assign lead_carry = lead[8];
  assign lead_byte = lead[7:0];
  assign lead_end = tail == TAIL_PAD;

endmodule
