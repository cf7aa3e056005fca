// Scan shift testbench

module scan_shift_tb;

  localparam int MAX_CYCLES = 65536;
  localparam real PERIOD_NS = 10.0;
  localparam int PROGRESS_INTERVAL = 500;

  logic         core_clk = 1'b0;
  logic         out_clk = 1'b0;
  wire          cu_ready;
  wire          bin_ready;
  wire          bs_tvalid;
  wire  [63:0]  bs_tdata;
  wire  [7:0]   bs_tkeep;
  wire          bs_tlast;
  wire  [1:0]   bs_tid;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  // Hold shift mode with both resets released and every functional input idle
  cabac dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .out_clk    (out_clk),
    .out_rst_n  (1'b1),
    .cu_valid   (1'b0),
    .cu_ready   (cu_ready),
    .cu_data    (128'd0),
    .bin_valid  (1'b0),
    .bin_ready  (bin_ready),
    .bin_data   (64'd0),
    .bs_tvalid  (bs_tvalid),
    .bs_tready  (1'b0),
    .bs_tdata   (bs_tdata),
    .bs_tkeep   (bs_tkeep),
    .bs_tlast   (bs_tlast),
    .bs_tid     (bs_tid),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Flop probes, written for the netlist under test
  `include "scan_probe.svh"

  logic [7:0] patterns [MAX_CYCLES];
  string      pattern_file;
  string      output_file;
  string      flop_file;
  int         cycles;
  int         snapshot;
  int         output_handle;
  int         flop_handle;

  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("outputs=%s", output_file)
        || !$value$plusargs("flops=%s", flop_file) || !$value$plusargs("cycles=%d", cycles)
        || !$value$plusargs("snapshot=%d", snapshot)) begin
      $fatal(1, "scan shift: give +patterns, +outputs, +flops, +cycles and +snapshot");
    end
    if (cycles < 1 || cycles > MAX_CYCLES || snapshot < 0 || snapshot > cycles) begin
      $fatal(1, "scan shift: %0d cycles with the snapshot at %0d is out of range", cycles, snapshot);
    end
    $readmemh(pattern_file, patterns, 0, cycles - 1);
    output_handle = $fopen(output_file, "w");
    flop_handle = $fopen(flop_file, "w");
    if (output_handle == 0 || flop_handle == 0) begin
      $fatal(1, "scan shift: cannot write %s or %s", output_file, flop_file);
    end

    // Sample scan_out and set scan_in while both clocks are low, away from every edge.
    // out_clk rises a quarter period after core_clk.
    #(PERIOD_NS * 0.375);
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      $fwrite(output_handle, "%b\n", scan_out);
      if (cycle == snapshot) begin
        dump_flops(flop_handle);
      end
      if (cycle == cycles) begin
        break;
      end
      if ($isunknown(patterns[cycle])) begin
        $fatal(1, "scan shift: pattern %0d is missing from %s", cycle, pattern_file);
      end
      scan_in = patterns[cycle];
      if (cycle % PROGRESS_INTERVAL == 0) begin
        $display("scan shift: cycle %0d of %0d", cycle, cycles);
      end
      #(PERIOD_NS * 0.125) core_clk = 1'b1;
      #(PERIOD_NS * 0.25) out_clk = 1'b1;
      #(PERIOD_NS * 0.25) core_clk = 1'b0;
      #(PERIOD_NS * 0.25) out_clk = 1'b0;
      #(PERIOD_NS * 0.125);
    end

    $fclose(output_handle);
    $fclose(flop_handle);
    $display("scan shift: %0d cycles done", cycles);
    $finish;
  end

endmodule
