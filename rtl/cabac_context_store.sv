// Context state store

module cabac_context_store (
  input  logic        clk,

  input  logic        state_read_enable,
  input  logic [7:0]  state_read_word,
  input  logic        state_write_enable,
  input  logic [8:0]  state_write_context,
  input  logic [31:0] state_write_data,

  input  logic        bulk_read_enable,
  input  logic [7:0]  bulk_read_word,
  input  logic        bulk_write_enable,
  input  logic [7:0]  bulk_write_word,
  input  logic [63:0] bulk_write_data,

  output logic [63:0] read_data
);

  logic        read_enable;
  logic [7:0]  read_word;
  logic        read_bank;
  logic [63:0] bank_a_data;
  logic [63:0] bank_b_data;
  logic        write_enable;
  logic [7:0]  write_word;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  // Select the requester
  // The coder and the snapshot engine never overlap, so the bulk port simply takes precedence.
  assign read_enable = state_read_enable || bulk_read_enable;
  assign read_word = bulk_read_enable ? bulk_read_word : state_read_word;
  assign write_enable = state_write_enable || bulk_write_enable;
  assign write_word = bulk_write_enable ? bulk_write_word : state_write_context[8:1];
  assign write_data = bulk_write_enable ? bulk_write_data : {state_write_data, state_write_data};

  // Write one half for a state, both for a bulk word
  assign write_mask[31:0] = {32{bulk_write_enable || !state_write_context[0]}};
  assign write_mask[63:32] = {32{bulk_write_enable || state_write_context[0]}};

  // Remember the bank of the last read
  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_bank <= read_word[7];
    end
  end

  assign read_data = read_bank ? bank_b_data : bank_a_data;

  // Contexts 0 to 255
  cabac_regfile_128x64 u_bank_a (
    .write_clk     (clk),
    .write_enable  (write_enable && !write_word[7]),
    .write_address (write_word[6:0]),
    .write_data    (write_data),
    .write_mask    (write_mask),
    .read_clk      (clk),
    .read_enable   (read_enable && !read_word[7]),
    .read_address  (read_word[6:0]),
    .read_data     (bank_a_data)
  );

  // Contexts 256 to 511
  cabac_regfile_128x64 u_bank_b (
    .write_clk     (clk),
    .write_enable  (write_enable && write_word[7]),
    .write_address (write_word[6:0]),
    .write_data    (write_data),
    .write_mask    (write_mask),
    .read_clk      (clk),
    .read_enable   (read_enable && read_word[7]),
    .read_address  (read_word[6:0]),
    .read_data     (bank_b_data)
  );

endmodule
