// Two gated macros, with scan_en through a buffer and an inverter pair
module cabac (core_clk, scan_en, wen, ren, ce);
 input core_clk;
 input scan_en;
 input wen;
 input ren;
 input ce;

 wire clk_leaf;
 wire se_a;
 wire se_b;
 wire se_c;
 wire wclk_gated;
 wire rclk_gated;
 wire ram_clk_gated;

 BUFx12f_ASAP7_75t_R clkbuf_macro_0 (.A(core_clk),
    .Y(clk_leaf));
 BUFx4_ASAP7_75t_R scan_en_buf (.A(scan_en),
    .Y(se_a));
 INVx2_ASAP7_75t_R scan_en_inv0 (.A(se_a),
    .Y(se_b));
 INVx2_ASAP7_75t_R scan_en_inv1 (.A(se_b),
    .Y(se_c));
 ICGx8DC_ASAP7_75t_R \u_bank.u_write_gate.u_cell  (.GCLK(wclk_gated),
    .ENA(wen),
    .SE(se_c),
    .CLK(clk_leaf));
 ICGx8DC_ASAP7_75t_R \u_bank.u_read_gate.u_cell  (.GCLK(rclk_gated),
    .ENA(ren),
    .SE(se_c),
    .CLK(clk_leaf));
 ICGx8DC_ASAP7_75t_R \u_ram.u_gate.u_cell  (.GCLK(ram_clk_gated),
    .ENA(ce),
    .SE(se_a),
    .CLK(clk_leaf));
 fakeregfile_128x64 \u_bank.u_macro  (.rdata_out({_000001_,
    _000002_}),
    .wclk(wclk_gated),
    .wen_in(wen),
    .rclk(rclk_gated),
    .ren_in(ren));
 fakeram_256x64 \u_ram.u_macro  (.rd_out({_000003_,
    _000004_}),
    .clk(ram_clk_gated),
    .ce_in(ce));
endmodule
