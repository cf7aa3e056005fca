// Link input channel

module cabac_link_channel #(
  parameter int PAYLOAD = 60,
  parameter int LANES = 3
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               enable,
  input  logic               link_valid,
  output logic               link_ready,
  input  logic [1:0]         link_lane,
  input  logic [PAYLOAD-1:0] link_payload,
  output logic [LANES-1:0]   push_valid,
  input  logic [LANES-1:0]   push_ready,
  output logic [PAYLOAD-1:0] push_data
);

  localparam int ENTRY = PAYLOAD + 2;

  logic             pin_valid;
  logic [ENTRY-1:0] pin_word;
  logic             pin_clk;
  logic [ENTRY-1:0] skid_word [2];
  logic [1:0]       skid_clk;
  logic [1:0]       skid_count;
  logic             skid_write;
  logic             skid_read;
  logic             head_valid;
  logic [ENTRY-1:0] head_word;
  logic [1:0]       head_lane;
  logic             head_taken;
  logic             enter;
  logic             leave;
  logic [1:0]       skid_count_next;

  // Register the pins
  cabac_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (link_ready),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_word <= {link_lane, link_payload};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= link_valid & link_ready;
    end
  end

  // Write every arriving word into the skid slot, and keep it only if the lane cannot take it now
  for (genvar slot = 0; slot < 2; slot++) begin : gen_skid
    cabac_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (pin_valid & (skid_write == 1'(slot))),
      .test_enable (scan_en),
      .gated_clk   (skid_clk[slot])
    );

    logic [ENTRY-1:0] stored;

    always_ff @(posedge skid_clk[slot]) begin
      stored <= pin_word;
    end

    assign skid_word[slot] = stored;
  end

  // Take the oldest word, from the skid buffer or else straight from the pin register
  assign head_valid = (skid_count != 2'd0) | pin_valid;
  assign head_word = (skid_count != 2'd0) ? skid_word[skid_read] : pin_word;
  assign head_lane = head_word[ENTRY-1:ENTRY-2];
  assign push_data = head_word[PAYLOAD-1:0];

  // Steer to the lane, and drop a word for a lane that does not exist
  always_comb begin
    head_taken = head_valid & (32'(head_lane) >= LANES);
    for (int lane = 0; lane < LANES; lane++) begin
      push_valid[lane] = head_valid & (32'(head_lane) == lane);
      if (push_valid[lane] & push_ready[lane]) begin
        head_taken = 1'b1;
      end
    end
  end

  // Count the skid buffer
  assign enter = pin_valid & ((skid_count != 2'd0) | !head_taken);
  assign leave = (skid_count != 2'd0) & head_taken;
  assign skid_count_next = skid_count + {1'b0, enter} - {1'b0, leave};

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_count <= 2'd0;
      skid_write <= 1'b0;
      skid_read <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      skid_write <= skid_write ^ enter;
      skid_read <= skid_read ^ leave;
    end
  end

  // Offer ready only while the skid buffer can absorb the word in the pin register and one more
  always_ff @(posedge clk) begin
    if (reset) begin
      link_ready <= 1'b0;
    end else begin
      link_ready <= enable & ({1'b0, skid_count_next} + {2'b00, link_ready} <= 3'd1);
    end
  end

endmodule
