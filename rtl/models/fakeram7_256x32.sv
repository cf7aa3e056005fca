// Single-port RAM model, 256 words of 32 bits

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] words [256];

  // Replace the word on a write and hold rd_out, read otherwise, and hold rd_out while ce_in is low
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      words[addr_in] <= wd_in;
    end else if (ce_in && !we_in) begin
      rd_out <= words[addr_in];
    end else if (ce_in !== 1'b0) begin
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        words[addr_in] <= 'x;
      end
    end
  end

endmodule
