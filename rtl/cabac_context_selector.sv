// Neighbour flags and CTU interlock

module cabac_context_selector #(
  parameter int LANE = 0,
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        reset,

  output logic        lookup_ready,
  input  logic        lookup_take,
  input  logic [4:0]  lookup_x0,
  input  logic [4:0]  lookup_y0,
  input  logic [2:0]  lookup_log2_width,
  input  logic [2:0]  lookup_log2_height,
  input  logic        lookup_last_cu,
  input  logic        lookup_last_ctu,
  input  logic        lookup_left_avail,
  input  logic        lookup_above_avail,
  input  logic        lookup_skip,
  input  logic        lookup_intra,
  input  logic        lookup_affine,
  output logic        left_skip,
  output logic        left_intra,
  output logic        left_affine,
  output logic        above_skip,
  output logic        above_intra,
  output logic        above_affine,

  output logic        above_request,
  input  logic        above_grant,
  output logic        above_write,
  output logic [8:0]  above_address,
  output logic [31:0] above_write_data,
  input  logic        above_read_valid,
  input  logic [31:0] above_read_data,

  output logic [11:0] progress_row,
  output logic [6:0]  progress_columns,
  input  logic [LANES-1:0][11:0] lane_rows,
  input  logic [LANES-1:0][6:0]  lane_columns
);

  localparam logic [1:0] STATE_WAIT = 2'd0;
  localparam logic [1:0] STATE_LOAD = 2'd1;
  localparam logic [1:0] STATE_ACTIVE = 2'd2;
  localparam logic [1:0] STATE_STORE = 2'd3;

  logic [1:0]  state;
  logic [11:0] row;
  logic [5:0]  column;
  logic        row_end;
  logic [3:0]  issued;
  logic [2:0]  received;
  logic        granted;
  logic        allowed;
  logic        allowed_registered;

  logic [31:0] left_skip_flags;
  logic [31:0] left_intra_flags;
  logic [31:0] left_affine_flags;
  logic [31:0] above_skip_flags;
  logic [31:0] above_intra_flags;
  logic [31:0] above_affine_flags;
  logic [31:0] height_mask;
  logic [31:0] width_mask;
  logic [31:0] row_mask;
  logic [31:0] column_mask;
  logic        left_available;
  logic        above_available;

  // Look up the neighbours of the stage 1 CU
  assign left_available = lookup_x0 != 5'd0 || lookup_left_avail;
  assign above_available = lookup_y0 != 5'd0 || lookup_above_avail;
  assign left_skip = left_available && left_skip_flags[lookup_y0];
  assign left_intra = left_available && left_intra_flags[lookup_y0];
  assign left_affine = left_available && left_affine_flags[lookup_y0];
  assign above_skip = above_available && above_skip_flags[lookup_x0];
  assign above_intra = above_available && above_intra_flags[lookup_x0];
  assign above_affine = above_available && above_affine_flags[lookup_x0];
  assign lookup_ready = state == STATE_ACTIVE;

  // Mark the rows and columns that the CU covers
  function automatic logic [31:0] size_mask(input logic [2:0] log2_size);
    unique case (log2_size)
      3'd2: return 32'h0000_0001;
      3'd3: return 32'h0000_0003;
      3'd4: return 32'h0000_000f;
      3'd5: return 32'h0000_00ff;
      3'd6: return 32'h0000_ffff;
      default: return 32'hffff_ffff;
    endcase
  endfunction

  assign height_mask = size_mask(lookup_log2_height);
  assign width_mask = size_mask(lookup_log2_width);
  assign row_mask = height_mask << lookup_y0;
  assign column_mask = width_mask << lookup_x0;

  // Record the flags of every CU for its area
  always_ff @(posedge clk) begin
    for (int index = 0; index < 32; index++) begin
      if (lookup_take && row_mask[index]) begin
        left_skip_flags[index] <= lookup_skip;
        left_intra_flags[index] <= lookup_intra;
        left_affine_flags[index] <= lookup_affine;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 32; index++) begin
      if (lookup_take && column_mask[index]) begin
        above_skip_flags[index] <= lookup_skip;
        above_intra_flags[index] <= lookup_intra;
        above_affine_flags[index] <= lookup_affine;
      end else if (state == STATE_LOAD && above_read_valid && 3'(index / 4) == received) begin
        above_skip_flags[index] <= above_read_data[8 * (index % 4)];
        above_intra_flags[index] <= above_read_data[8 * (index % 4) + 1];
        above_affine_flags[index] <= above_read_data[8 * (index % 4) + 2];
      end
    end
  end

  // Wait until every earlier row has passed this column or ended
  always_comb begin
    logic [11:0] distance;

    allowed = 1'b1;
    for (int other = 0; other < LANES; other++) begin
      distance = row - lane_rows[other];
      if (other != LANE && !distance[11] && (distance >= 12'(LANES) || lane_columns[other] <= {1'b0, column})) begin
        allowed = 1'b0;
      end
    end
  end

  // Register the check, whose inputs come from every lane. It counts only after a whole cycle in the wait state,
  // because the column moves on the way in and the other lanes' progress only grows.
  always_ff @(posedge clk) begin
    if (reset) begin
      allowed_registered <= 1'b0;
    end else begin
      allowed_registered <= state == STATE_WAIT && allowed;
    end
  end

  // Load and store the eight above-flag words of the CTU
  assign above_request = (state == STATE_LOAD && !issued[3]) || state == STATE_STORE;
  assign above_write = state == STATE_STORE;
  assign above_address = {column, issued[2:0]};
  assign granted = above_request && above_grant;

  always_comb begin
    above_write_data = '0;
    for (int offset = 0; offset < 4; offset++) begin
      above_write_data[8 * offset] = above_skip_flags[4 * issued[2:0] + offset];
      above_write_data[8 * offset + 1] = above_intra_flags[4 * issued[2:0] + offset];
      above_write_data[8 * offset + 2] = above_affine_flags[4 * issued[2:0] + offset];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_WAIT;
      row <= 12'(LANE);
      column <= 6'd0;
      row_end <= 1'b0;
      issued <= 4'd0;
      received <= 3'd0;
    end else begin
      unique case (state)
        STATE_WAIT: begin
          issued <= 4'd0;
          received <= 3'd0;
          if (allowed_registered) begin
            state <= STATE_LOAD;
          end
        end
        STATE_LOAD: begin
          if (granted) begin
            issued <= issued + 4'd1;
          end
          if (above_read_valid) begin
            received <= received + 3'd1;
            if (received == 3'd7) begin
              state <= STATE_ACTIVE;
            end
          end
        end
        STATE_ACTIVE: begin
          issued <= 4'd0;
          if (lookup_take && lookup_last_cu) begin
            row_end <= lookup_last_ctu;
            state <= STATE_STORE;
          end
        end
        default: begin
          if (granted) begin
            issued <= issued + 4'd1;
            if (issued[2:0] == 3'd7) begin
              state <= STATE_WAIT;
              if (row_end) begin
                row <= row + 12'(LANES);
                column <= 6'd0;
              end else begin
                column <= column + 6'd1;
              end
            end
          end
        end
      endcase
    end
  end

  // Report how far this lane has written the above flags
  assign progress_row = row;
  assign progress_columns = {1'b0, column};

endmodule
