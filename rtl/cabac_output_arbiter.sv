// Output arbiter

module cabac_output_arbiter #(
  parameter int LANES = 3
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   enable,
  input  logic [LANES-1:0]       lane_valid,
  output logic [LANES-1:0]       lane_ready,
  input  logic [LANES-1:0][63:0] lane_data,
  input  logic [LANES-1:0][7:0]  lane_keep,
  input  logic [LANES-1:0]       lane_last,
  output logic                   bs_tvalid,
  input  logic                   bs_tready,
  output logic [63:0]            bs_tdata,
  output logic [7:0]             bs_tkeep,
  output logic                   bs_tlast,
  output logic [1:0]             bs_tid
);

  logic [1:0]  last_served;
  logic [1:0]  chosen;
  logic        found;
  logic        open;
  logic        load;
  logic        word_clk;
  logic [63:0] selected_data;
  logic [7:0]  selected_keep;
  logic        selected_last;

  // Pick the next lane with a word, after the lane served last
  always_comb begin
    found = 1'b0;
    chosen = last_served;
    for (int step = 1; step <= LANES; step++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane == (32'(last_served) + step) % LANES && !found && lane_valid[lane]) begin
          found = 1'b1;
          chosen = 2'(lane);
        end
      end
    end
  end

  // Load the output register when it is empty or its word is being taken
  assign open = enable & (!bs_tvalid | bs_tready);
  assign load = open & found;

  always_comb begin
    lane_ready = '0;
    selected_data = '0;
    selected_keep = '0;
    selected_last = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (chosen == 2'(lane)) begin
        lane_ready[lane] = load;
        selected_data = lane_data[lane];
        selected_keep = lane_keep[lane];
        selected_last = lane_last[lane];
      end
    end
  end

  // Reset the side signals too, so that none is unknown while no word is offered
  always_ff @(posedge clk) begin
    if (reset) begin
      bs_tvalid <= 1'b0;
      bs_tkeep <= '0;
      bs_tlast <= 1'b0;
      bs_tid <= '0;
      last_served <= 2'(LANES - 1);
    end else begin
      if (load) begin
        bs_tvalid <= 1'b1;
        bs_tkeep <= selected_keep;
        bs_tlast <= selected_last;
        bs_tid <= chosen;
        last_served <= chosen;
      end else if (bs_tready) begin
        bs_tvalid <= 1'b0;
      end
    end
  end

  cabac_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    bs_tdata <= selected_data;
  end

endmodule
