// Above-flag store

module cabac_above_store #(
  parameter int LANES = 3
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic [LANES-1:0]       above_request,
  output logic [LANES-1:0]       above_grant,
  input  logic [LANES-1:0]       above_write,
  input  logic [LANES-1:0][8:0]  above_address,
  input  logic [LANES-1:0][31:0] above_write_data,
  output logic [LANES-1:0]       above_read_valid,
  output logic [31:0]            above_read_data
);

  localparam int LANE_BITS = (LANES > 2) ? 2 : 1;

  logic [LANE_BITS-1:0] last_granted;
  logic [LANE_BITS-1:0] chosen;
  logic                 granted;
  logic                 access_valid;
  logic                 access_write;
  logic [LANE_BITS-1:0] access_lane;
  logic [8:0]           access_address;
  logic [31:0]          access_write_data;
  logic                 access_clk;
  logic                 read_pending;
  logic                 read_bank;
  logic [LANE_BITS-1:0] read_lane;
  logic [31:0]          bank_read_data [2];
  logic                 result_clk;
  logic                 selected_write;
  logic [8:0]           selected_address;
  logic [31:0]          selected_write_data;

  // Grant one request a cycle, starting after the lane served last
  always_comb begin
    granted = 1'b0;
    chosen = last_granted;
    for (int step = 1; step <= LANES; step++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane == (32'(last_granted) + step) % LANES && !granted && above_request[lane]) begin
          granted = 1'b1;
          chosen = LANE_BITS'(lane);
        end
      end
    end
  end

  always_comb begin
    above_grant = '0;
    selected_write = 1'b0;
    selected_address = '0;
    selected_write_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (chosen == LANE_BITS'(lane)) begin
        above_grant[lane] = granted;
        selected_write = above_write[lane];
        selected_address = above_address[lane];
        selected_write_data = above_write_data[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_granted <= LANE_BITS'(LANES - 1);
    end else if (granted) begin
      last_granted <= chosen;
    end
  end

  // Register the granted access
  always_ff @(posedge clk) begin
    if (reset) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= granted;
    end
  end

  cabac_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (granted),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= selected_write;
    access_lane <= chosen;
    access_address <= selected_address;
    access_write_data <= selected_write_data;
  end

  // Address bit 8 selects the bank
  cabac_ram_256x32 u_bank0 (
    .clk          (clk),
    .enable       (access_valid & !access_address[8]),
    .write_enable (access_write),
    .address      (access_address[7:0]),
    .write_data   (access_write_data),
    .read_data    (bank_read_data[0])
  );

  cabac_ram_256x32 u_bank1 (
    .clk          (clk),
    .enable       (access_valid & access_address[8]),
    .write_enable (access_write),
    .address      (access_address[7:0]),
    .write_data   (access_write_data),
    .read_data    (bank_read_data[1])
  );

  // Return read data to the lane three cycles after its grant
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= access_valid & !access_write;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= access_address[8];
    read_lane <= access_lane;
  end

  cabac_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    above_read_data <= bank_read_data[read_bank];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      above_read_valid <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        above_read_valid[lane] <= read_pending && read_lane == LANE_BITS'(lane);
      end
    end
  end

endmodule
