module cabac (core_clk, scan_en, a, b, c, d, y, z);
  input core_clk;
  input scan_en;
  input a;
  input b;
  input c;
  input d;
  output y;
  output z;
  wire _000001_;
  wire _000002_;
  wire _000003_;
  wire _000004_;
  wire _000005_;
  wire _000006_;

  AND2x2_ASAP7_75t_R _000011_ (.A(a), .B(b), .Y(_000001_));
  OR2x2_ASAP7_75t_R _000012_ (.A(_000001_), .B(c), .Y(_000002_));
  BUFx2_ASAP7_75t_R hold1 (.A(_000002_), .Y(_000003_));
  SDFHx1_ASAP7_75t_R \gen_lanes[0].u_lane.u_binarizer.count[0]$_DFF_P_  (.CLK(core_clk), .D(_000003_), .QN(_000004_), .SE(scan_en), .SI(d));
  INVx1_ASAP7_75t_R _000013_ (.A(_000004_), .Y(y));
  AND2x2_ASAP7_75t_R _000014_ (.A(c), .B(d), .Y(_000005_));
  SDFHx1_ASAP7_75t_R \gen_lanes[0].u_lane.u_config.kept$_DFF_P_  (.CLK(core_clk), .D(_000005_), .QN(_000006_), .SE(scan_en), .SI(_000004_));
  INVx1_ASAP7_75t_R _000015_ (.A(_000006_), .Y(z));
endmodule
