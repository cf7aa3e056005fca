// CU queue

module cabac_cu_queue (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         push_valid,
  output logic         push_ready,
  input  logic [125:0] push_data,
  output logic         cu_valid,
  input  logic         cu_ready,
  output logic [125:0] cu_data
);

  localparam int DEPTH = 4;

  logic [125:0] entries [DEPTH];
  logic [DEPTH-1:0] entry_clk;
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   count;
  logic         push;
  logic         pop;

  assign push = push_valid & push_ready;
  assign pop = cu_valid & cu_ready;

  // Store each packet in its own gated entry
  for (genvar slot = 0; slot < DEPTH; slot++) begin : gen_entry
    cabac_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == 2'(slot))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[slot])
    );

    logic [125:0] stored;

    always_ff @(posedge entry_clk[slot]) begin
      stored <= push_data;
    end

    assign entries[slot] = stored;
  end

  // Track the pointers and the fill
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      write_pointer <= write_pointer + 2'(push);
      read_pointer <= read_pointer + 2'(pop);
      count <= count + 3'(push) - 3'(pop);
    end
  end

  assign push_ready = (count != 3'(DEPTH));
  assign cu_valid = (count != 3'd0);
  assign cu_data = entries[read_pointer];

endmodule
