// Motion bin group FIFO

module cabac_group_fifo #(
  parameter int WIDTH = 13,
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             reset,

  input  logic             push_valid,
  output logic             push_ready,
  input  logic [WIDTH-1:0] push_data,

  output logic             pop_valid,
  input  logic             pop_ready,
  output logic [WIDTH-1:0] pop_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]        entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    push;
  logic                    head_valid;
  logic [WIDTH-1:0]        head;
  logic                    head_load;
  logic                    from_store;
  logic                    bypass;
  logic                    store_push;

  // Handshakes, with the oldest group held in its own register
  assign push_ready = count != DEPTH[POINTER_BITS:0];
  assign push = push_valid && push_ready;
  assign pop_valid = head_valid;
  assign pop_data = head;

  // Refill the head from the store, or straight from the push when the store is empty
  assign head_load = !head_valid || pop_ready;
  assign from_store = head_load && count != '0;
  assign bypass = head_load && count == '0 && push;
  assign store_push = push && !bypass;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= from_store || bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (from_store) begin
      head <= entries[read_pointer];
    end else if (bypass) begin
      head <= push_data;
    end
  end

  // Pointers and count of the store
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (store_push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (from_store) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (store_push && !from_store) begin
        count <= count + 1'b1;
      end else if (from_store && !store_push) begin
        count <= count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store_push) begin
      entries[write_pointer] <= push_data;
    end
  end

endmodule
