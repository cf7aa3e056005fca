// Unknowns after reset

module reset_unknowns_tb;

  localparam int MAX_CU_WORDS = 4096;
  localparam int MAX_BIN_WORDS = 4096;
  localparam int MAX_REPORTS = 4;
  localparam real CORE_PERIOD_NS = 1.167;
  localparam real OUT_PERIOD_NS = 1.666;
  localparam real DRIVE_DELAY_NS = 0.1;
  localparam int PROGRESS_INTERVAL = 500;
  localparam int CLOSING_EDGES = 3;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         out_clk = 1'b0;
  logic         out_rst_n = 1'b0;
  logic         cu_valid = 1'b0;
  wire          cu_ready;
  logic [127:0] cu_data = '0;
  logic         bin_valid = 1'b0;
  wire          bin_ready;
  logic [63:0]  bin_data = '0;
  wire          bs_tvalid;
  logic         bs_tready = 1'b1;
  wire  [63:0]  bs_tdata;
  wire  [7:0]   bs_tkeep;
  wire          bs_tlast;
  wire  [1:0]   bs_tid;
  wire  [7:0]   scan_out;

  // Functional mode, scan idle
  cabac dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .out_clk    (out_clk),
    .out_rst_n  (out_rst_n),
    .cu_valid   (cu_valid),
    .cu_ready   (cu_ready),
    .cu_data    (cu_data),
    .bin_valid  (bin_valid),
    .bin_ready  (bin_ready),
    .bin_data   (bin_data),
    .bs_tvalid  (bs_tvalid),
    .bs_tready  (bs_tready),
    .bs_tdata   (bs_tdata),
    .bs_tkeep   (bs_tkeep),
    .bs_tlast   (bs_tlast),
    .bs_tid     (bs_tid),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // Run settings
  string        cu_file;
  string        bin_file;
  string        received_file;
  int           cu_count;
  int           bin_count;
  int           expected_count;
  int           reset_cycles;
  int           idle_cycles;
  int           stream_cycles;
  int           received_handle;

  logic [127:0] cu_words [MAX_CU_WORDS];
  logic [95:0]  bin_words [MAX_BIN_WORDS];

  // Run state
  longint       core_cycle = 0;
  longint       out_cycle = 0;
  logic         streaming = 1'b0;
  int           cu_next = 0;
  int           bin_next = 0;
  int           received = 0;
  longint       core_edges_checked = 0;
  longint       out_edges_checked = 0;
  int           unknown_count [string];
  realtime      unknown_last [string];
  longint       reset_violations = 0;
  longint       held_core_edges = 0;
  longint       held_out_edges = 0;

  always #(CORE_PERIOD_NS / 2.0) core_clk = !core_clk;

  // Start out_clk at another phase, since the two clocks are asynchronous
  initial begin
    #(OUT_PERIOD_NS * 0.3);
    forever #(OUT_PERIOD_NS / 2.0) out_clk = !out_clk;
  end

  // Count and report an unknown output
  function automatic void note_unknown(string name, string value, string clock, longint cycle);
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
    end
    unknown_count[name]++;
    unknown_last[name] = $realtime;
    if (unknown_count[name] <= MAX_REPORTS) begin
      $display("four state: UNKNOWN %s = %s at %s edge %0d (%0t)", name, value, clock, cycle, $realtime);
    end
  endfunction

  // Check every control output at an edge of either clock
  // The ports close on the second or third edge of their own clock, so in reset each is checked from the fourth.
  task automatic check_edge(string clock, longint cycle);
    logic ports_closed;

    ports_closed = (clock == "core_clk") ? (cu_ready === 1'b0 && bin_ready === 1'b0) : (bs_tvalid === 1'b0);
    if (!core_rst_n || !out_rst_n) begin
      if (cycle > CLOSING_EDGES && !ports_closed) begin
        reset_violations++;
        if (reset_violations <= MAX_REPORTS) begin
          $display("four state: IN RESET cu_ready = %b, bin_ready = %b, bs_tvalid = %b at %s edge %0d (%0t)",
                   cu_ready, bin_ready, bs_tvalid, clock, cycle, $realtime);
        end
      end
    end else begin
      if ($isunknown(cu_ready)) note_unknown("cu_ready", $sformatf("%b", cu_ready), clock, cycle);
      if ($isunknown(bin_ready)) note_unknown("bin_ready", $sformatf("%b", bin_ready), clock, cycle);
      if ($isunknown(bs_tvalid)) note_unknown("bs_tvalid", $sformatf("%b", bs_tvalid), clock, cycle);
      if ($isunknown(bs_tlast)) note_unknown("bs_tlast", $sformatf("%b", bs_tlast), clock, cycle);
      if ($isunknown(bs_tkeep)) note_unknown("bs_tkeep", $sformatf("%b", bs_tkeep), clock, cycle);
      if ($isunknown(bs_tid)) note_unknown("bs_tid", $sformatf("%b", bs_tid), clock, cycle);
    end
  endtask

  always @(posedge core_clk) begin
    core_cycle++;
    check_edge("core_clk", core_cycle);
    if (!core_rst_n && !out_rst_n) begin
      held_core_edges++;
    end
    if (core_rst_n && out_rst_n) begin
      core_edges_checked++;
    end
  end

  // Log each word taken on the bitstream
  always @(posedge out_clk) begin
    out_cycle++;
    check_edge("out_clk", out_cycle);
    if (!core_rst_n && !out_rst_n) begin
      held_out_edges++;
    end
    if (core_rst_n && out_rst_n) begin
      out_edges_checked++;
      if (bs_tvalid === 1'b1 && bs_tready) begin
        $fwrite(received_handle, "%b %b %b %h\n", bs_tlast, bs_tid, bs_tkeep, bs_tdata);
        received++;
      end
    end
  end

  // Offer the case's words after the idle cycles, each bin word once its CU words are taken
  always @(posedge core_clk) begin
    if (cu_valid && cu_ready) begin
      cu_next++;
    end
    if (bin_valid && bin_ready) begin
      bin_next++;
    end
    cu_valid <= #(DRIVE_DELAY_NS) streaming && cu_next < cu_count;
    cu_data <= #(DRIVE_DELAY_NS) cu_next < cu_count ? cu_words[cu_next] : '0;
    bin_valid <= #(DRIVE_DELAY_NS) streaming && bin_next < bin_count && 32'(cu_next) >= bin_words[bin_next][95:64];
    bin_data <= #(DRIVE_DELAY_NS) bin_next < bin_count ? bin_words[bin_next][63:0] : '0;
  end

  initial begin
    if (!$value$plusargs("cu=%s", cu_file) || !$value$plusargs("bins=%s", bin_file)
        || !$value$plusargs("received=%s", received_file) || !$value$plusargs("cu_count=%d", cu_count)
        || !$value$plusargs("bin_count=%d", bin_count) || !$value$plusargs("expected=%d", expected_count)
        || !$value$plusargs("reset_cycles=%d", reset_cycles) || !$value$plusargs("idle_cycles=%d", idle_cycles)
        || !$value$plusargs("stream_cycles=%d", stream_cycles)) begin
      $fatal(1, "four state: +cu, +bins, +received, +cu_count, +bin_count, +expected, +reset_cycles, +idle_cycles and +stream_cycles are all needed");
    end
    if (cu_count > MAX_CU_WORDS || bin_count > MAX_BIN_WORDS) begin
      $fatal(1, "four state: the case holds more words than the bench takes");
    end
    $timeformat(-9, 3, " ns", 0);
    $readmemh(cu_file, cu_words, 0, cu_count - 1);
    $readmemh(bin_file, bin_words, 0, bin_count - 1);
    received_handle = $fopen(received_file, "w");
    if (received_handle == 0) begin
      $fatal(1, "four state: cannot write %s", received_file);
    end

    // Require unknown registers before the first edge, so that a two-state start cannot pass the check
    #(CORE_PERIOD_NS / 4.0);
    if (!$isunknown(dut.u_output_arbiter.last_served) || !$isunknown(dut.u_reset_control.core_running)) begin
      $fatal(1, "four state: registers do not start unknown");
    end
    $display("four state: registers start unknown");

    // Hold both resets with both clocks running, then release core_rst_n and later out_rst_n
    $display("four state: both resets asserted for %0d core_clk cycles", reset_cycles);
    repeat (reset_cycles) @(negedge core_clk);
    $display("four state: both resets held for %0d core_clk and %0d out_clk edges", held_core_edges, held_out_edges);
    $display("four state: at the release core_reset = %b, out_reset = %b", dut.u_reset_control.core_reset,
             dut.u_reset_control.out_reset);
    core_rst_n = 1'b1;
    $display("four state: core_rst_n released at %0t", $realtime);
    repeat (3) @(negedge out_clk);
    out_rst_n = 1'b1;
    $display("four state: out_rst_n released at %0t", $realtime);

    // Idle inputs, then the short stream
    repeat (idle_cycles) @(posedge core_clk);
    $display("four state: %0d idle core_clk cycles checked, streaming %0d CU and %0d bin words",
             idle_cycles, cu_count, bin_count);
    streaming = 1'b1;
    for (int cycle = 0; cycle < stream_cycles && received < expected_count; cycle++) begin
      @(posedge core_clk);
      if (cycle % PROGRESS_INTERVAL == 0) begin
        $display("four state: stream cycle %0d, CU words %0d, bin words %0d, output words %0d of %0d",
                 cycle, cu_next, bin_next, received, expected_count);
      end
    end
    streaming = 1'b0;
    repeat (idle_cycles) @(posedge core_clk);

    $fclose(received_handle);
    $display("four state: CU words %0d of %0d, bin words %0d of %0d, output words %0d of %0d",
             cu_next, cu_count, bin_next, bin_count, received, expected_count);
    $display("four state: checked %0d core_clk and %0d out_clk edges after release", core_edges_checked,
             out_edges_checked);
    $display("four state: %0d edges with a handshake not low in reset", reset_violations);
    foreach (unknown_count[name]) begin
      $display("four state: %s unknown at %0d edges, the last at %0t", name, unknown_count[name], unknown_last[name]);
    end
    $display("four state: done");
    $finish;
  end

endmodule
