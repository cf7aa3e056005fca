// Coder unit bench, three lanes in a ring

module coder_ring_tb;

  coder_tb #(
    .LANES (3)
  ) u_bench ();

endmodule
