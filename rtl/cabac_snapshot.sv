// Wavefront snapshot

module cabac_snapshot #(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic [11:0] row,
  input  logic        copy_request,
  output logic        copy_done,
  input  logic        load_request,
  output logic        load_done,

  output logic        bulk_read_enable,
  output logic [7:0]  bulk_read_word,
  input  logic [63:0] bulk_read_data,
  output logic        bulk_write_enable,
  output logic [7:0]  bulk_write_word,
  output logic [63:0] bulk_write_data,

  output logic [11:0] snapshot_tag,
  output logic        snapshot_complete,
  input  logic        snapshot_read_enable,
  input  logic [7:0]  snapshot_read_address,
  output logic [63:0] snapshot_read_data,
  input  logic [11:0] successor_started_row,

  input  logic [11:0] predecessor_snapshot_tag,
  input  logic        predecessor_snapshot_complete,
  output logic        predecessor_snapshot_read_enable,
  output logic [7:0]  predecessor_snapshot_read_address,
  input  logic [63:0] predecessor_snapshot_read_data
);

  typedef enum logic [2:0] {
    IDLE,
    COPY_WAIT,
    LOAD_WAIT,
    TRANSFER,
    DONE
  } transfer_state_t;

  transfer_state_t state;
  logic            loading;
  logic [8:0]      address;
  logic            reading;
  logic            first_valid;
  logic [7:0]      first_address;
  logic            second_valid;
  logic [7:0]      second_address;
  logic            successor_moved_on;
  logic            predecessor_ready;
  logic            copy_write;
  logic            capture_clk;

  // Wait until the successor has left the row that loaded the old snapshot
  // It must have started row (row - LANES + 1); rows wrap at 4096, so compare the sign of the difference.
  assign successor_moved_on = $signed(successor_started_row - row + 12'(LANES - 1)) >= 0;

  // Wait until the predecessor holds the whole snapshot of the row above
  assign predecessor_ready = predecessor_snapshot_complete && predecessor_snapshot_tag == row - 12'd1;

  // Sequence a copy or a load
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      snapshot_complete <= 1'b0;
      snapshot_tag <= 12'd0;
    end else begin
      case (state)
        IDLE: begin
          if (copy_request) begin
            state <= COPY_WAIT;
          end else if (load_request) begin
            state <= LOAD_WAIT;
          end
        end
        COPY_WAIT: begin
          if (successor_moved_on) begin
            state <= TRANSFER;
            snapshot_complete <= 1'b0;
            snapshot_tag <= row;
          end
        end
        LOAD_WAIT: begin
          if (predecessor_ready) begin
            state <= TRANSFER;
          end
        end
        TRANSFER: begin
          if (!loading && first_valid && first_address == 8'hFF) begin
            state <= DONE;
            snapshot_complete <= 1'b1;
          end
          if (loading && second_valid && second_address == 8'hFF) begin
            state <= DONE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      loading <= !copy_request;
    end
  end

  assign copy_done = state == DONE && !loading;
  assign load_done = state == DONE && loading;

  // Step through the 256 words
  always_ff @(posedge clk) begin
    if (state != TRANSFER) begin
      address <= 9'd0;
    end else if (reading) begin
      address <= address + 9'd1;
    end
  end

  assign reading = state == TRANSFER && !address[8];

  always_ff @(posedge clk) begin
    if (reset) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= reading;
      second_valid <= first_valid && loading;
    end
  end

  always_ff @(posedge clk) begin
    first_address <= address[7:0];
    second_address <= first_address;
  end

  // Copy: read the context store, write the snapshot a cycle later
  assign bulk_read_enable = reading && !loading;
  assign bulk_read_word = address[7:0];
  assign copy_write = first_valid && !loading;

  cabac_ram_256x64 u_store (
    .clk          (clk),
    .enable       (copy_write || snapshot_read_enable),
    .write_enable (copy_write),
    .address      (copy_write ? first_address : snapshot_read_address),
    .write_data   (bulk_read_data),
    .read_data    (snapshot_read_data)
  );

  // Load: read the predecessor's snapshot, capture the word, then write the context store
  assign predecessor_snapshot_read_enable = reading && loading;
  assign predecessor_snapshot_read_address = address[7:0];

  cabac_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (first_valid && loading),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    bulk_write_data <= predecessor_snapshot_read_data;
  end

  assign bulk_write_enable = second_valid;
  assign bulk_write_word = second_address;

endmodule
