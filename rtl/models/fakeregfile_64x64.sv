// Register file model, 64 words of 64 bits

module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic [5:0]  raddr_in,
  input  logic        ren_in,
  input  logic        rclk,
  input  logic [5:0]  waddr_in,
  input  logic        wen_in,
  input  logic        wclk,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] words [64];

  // Write the masked bits and keep the others
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      words[waddr_in] <= (wdata_in & wmask_in) | (words[waddr_in] & ~wmask_in);
    end else if (wen_in !== 1'b0) begin
      words[waddr_in] <= ({64{1'bx}} & wmask_in) | (words[waddr_in] & ~wmask_in);
    end
  end

  // Return the stored word, even when the same edge writes it, and hold while ren_in is low
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= words[raddr_in];
    end else if (ren_in !== 1'b0) begin
      rdata_out <= 'x;
    end
  end

endmodule
