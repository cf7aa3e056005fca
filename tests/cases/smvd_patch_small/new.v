module cabac (core_clk, a, b, c, d, y, z);
  input core_clk;
  input a;
  input b;
  input c;
  input d;
  output y;
  output z;
  wire _000001_;
  wire _000002_;
  wire _000004_;
  wire _000005_;
  wire _000006_;

  OR2x2_ASAP7_75t_R _000021_ (.A(a), .B(b), .Y(_000001_));
  OR2x2_ASAP7_75t_R _000022_ (.A(_000001_), .B(c), .Y(_000002_));
  DFFHQNx1_ASAP7_75t_R \gen_lanes[0].u_lane.u_binarizer.count[0]$_DFF_P_  (.CLK(core_clk), .D(_000002_), .QN(_000004_));
  INVx1_ASAP7_75t_R _000023_ (.A(_000004_), .Y(y));
  AND2x2_ASAP7_75t_R _000024_ (.A(d), .B(c), .Y(_000005_));
  DFFHQNx1_ASAP7_75t_R \gen_lanes[0].u_lane.u_config.kept$_DFF_P_  (.CLK(core_clk), .D(_000005_), .QN(_000006_));
  INVx1_ASAP7_75t_R _000025_ (.A(_000006_), .Y(z));
endmodule
