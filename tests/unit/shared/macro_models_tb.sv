// Macro model test

`timescale 1ps/1ps

module macro_models_tb;

  logic        clk = 1'b0;
  int          errors = 0;

  logic [6:0]  rf_write_address;
  logic [6:0]  rf_read_address;
  logic        rf_write_enable = 1'b0;
  logic        rf_read_enable = 1'b0;
  logic [63:0] rf_write_data;
  logic [63:0] rf_write_mask;
  logic [63:0] rf_read_data;

  logic        ram_enable = 1'b0;
  logic        ram_write_enable = 1'b0;
  logic [7:0]  ram_address;
  logic [63:0] ram_write_data;
  logic [63:0] ram_read_data;
  logic [31:0] above_write_data;
  logic [31:0] above_read_data;

  always #500 clk = !clk;

  cabac_regfile_128x64 u_regfile (
    .write_clk     (clk),
    .write_enable  (rf_write_enable),
    .write_address (rf_write_address),
    .write_data    (rf_write_data),
    .write_mask    (rf_write_mask),
    .read_clk      (clk),
    .read_enable   (rf_read_enable),
    .read_address  (rf_read_address),
    .read_data     (rf_read_data)
  );

  cabac_ram_256x64 u_ram (
    .clk          (clk),
    .enable       (ram_enable),
    .write_enable (ram_write_enable),
    .address      (ram_address),
    .write_data   (ram_write_data),
    .read_data    (ram_read_data)
  );

  cabac_ram_256x32 u_above (
    .clk          (clk),
    .enable       (ram_enable),
    .write_enable (ram_write_enable),
    .address      (ram_address),
    .write_data   (above_write_data),
    .read_data    (above_read_data)
  );

  task automatic check64(string what, logic [63:0] seen, logic [63:0] expected);
    if (seen !== expected) begin
      $display("FAIL %s: read %h, expected %h", what, seen, expected);
      errors++;
    end else begin
      $display("ok   %s: %h", what, seen);
    end
  endtask

  // Drive between edges and look after the edge
  task automatic rf_cycle(logic write, logic [6:0] write_address, logic [63:0] data, logic [63:0] mask,
                          logic read, logic [6:0] read_address);
    @(negedge clk);
    rf_write_enable = write;
    rf_write_address = write_address;
    rf_write_data = data;
    rf_write_mask = mask;
    rf_read_enable = read;
    rf_read_address = read_address;
    @(negedge clk);
    rf_write_enable = 1'b0;
    rf_read_enable = 1'b0;
  endtask

  task automatic ram_cycle(logic write, logic [7:0] address, logic [63:0] data);
    @(negedge clk);
    ram_enable = 1'b1;
    ram_write_enable = write;
    ram_address = address;
    ram_write_data = data;
    above_write_data = data[31:0];
    @(negedge clk);
    ram_enable = 1'b0;
    ram_write_enable = 1'b0;
  endtask

  initial begin
    $display("register file: write one word twice");
    rf_cycle(1'b1, 7'd5, 64'hffff_0000_ffff_0000, '1, 1'b0, 7'd0);
    rf_cycle(1'b1, 7'd5, 64'h1234_5678_9abc_def0, '1, 1'b0, 7'd0);
    rf_cycle(1'b0, 7'd0, '0, '0, 1'b1, 7'd5);
    check64("second write replaces the first", rf_read_data, 64'h1234_5678_9abc_def0);

    $display("register file: bit mask");
    rf_cycle(1'b1, 7'd5, 64'haaaa_aaaa_5555_5555, 64'h0000_0000_ffff_ffff, 1'b0, 7'd0);
    rf_cycle(1'b0, 7'd0, '0, '0, 1'b1, 7'd5);
    check64("low half written, high half kept", rf_read_data, 64'h1234_5678_5555_5555);
    rf_cycle(1'b1, 7'd5, 64'h0f0f_0f0f_0f0f_0f0f, 64'hff00_ff00_ff00_ff00, 1'b0, 7'd0);
    rf_cycle(1'b0, 7'd0, '0, '0, 1'b1, 7'd5);
    check64("alternate bytes", rf_read_data, 64'h0f34_0f78_0f55_0f55);

    $display("register file: read and write of one word at one edge");
    rf_cycle(1'b1, 7'd5, 64'hdead_beef_dead_beef, 64'hffff_ffff_0000_0000, 1'b1, 7'd5);
    check64("same-edge read returns the stored word", rf_read_data, 64'h0f34_0f78_0f55_0f55);
    rf_cycle(1'b0, 7'd0, '0, '0, 1'b1, 7'd5);
    check64("next read returns the new word", rf_read_data, 64'hdead_beef_0f55_0f55);

    $display("register file: read data holds while the read enable is low");
    rf_cycle(1'b1, 7'd9, 64'h0000_0000_0000_0009, '1, 1'b0, 7'd0);
    rf_cycle(1'b1, 7'd5, 64'h0000_0000_0000_0005, '1, 1'b0, 7'd5);
    repeat (3) @(posedge clk);
    check64("held", rf_read_data, 64'hdead_beef_0f55_0f55);

    $display("RAM: write twice, read, hold during a write");
    ram_cycle(1'b1, 8'd200, 64'hffff_ffff_ffff_ffff);
    ram_cycle(1'b1, 8'd200, 64'h0123_4567_89ab_cdef);
    ram_cycle(1'b0, 8'd200, '0);
    check64("second write replaces the first", ram_read_data, 64'h0123_4567_89ab_cdef);
    check64("above RAM, second write replaces the first", {32'd0, above_read_data}, 64'h89ab_cdef);
    ram_cycle(1'b1, 8'd201, 64'h5555_5555_5555_5555);
    check64("a write leaves read data unchanged", ram_read_data, 64'h0123_4567_89ab_cdef);
    ram_cycle(1'b1, 8'd200, 64'h7777_7777_7777_7777);
    check64("a write to the read word leaves read data unchanged", ram_read_data, 64'h0123_4567_89ab_cdef);
    repeat (3) @(posedge clk);
    check64("held while disabled", ram_read_data, 64'h0123_4567_89ab_cdef);
    ram_cycle(1'b0, 8'd201, '0);
    check64("other word", ram_read_data, 64'h5555_5555_5555_5555);
    ram_cycle(1'b0, 8'd200, '0);
    check64("rewritten word", ram_read_data, 64'h7777_7777_7777_7777);

    if (errors == 0) begin
      $display("macro models: PASS");
    end else begin
      $fatal(1, "macro models: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
