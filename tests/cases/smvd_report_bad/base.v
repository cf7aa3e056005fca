module cabac (clk,
    se,
    scan_in,
    scan_out);
 input clk;
 input se;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire si0;
 wire q0;
 wire q1;
 wire si1;
 wire q2;
 wire h2;
 wire d0;
 wire d1;
 wire d2;

 BUFx2_ASAP7_75t_R input1 (.A(scan_in[0]),
    .Y(si0));
 SDFHx1_ASAP7_75t_R \gen_lanes[0].u_lane.u_binarizer.flag$_DFF_P_  (.CLK(clk),
    .D(d0),
    .QN(q0),
    .SE(se),
    .SI(si0));
 SDFHx1_ASAP7_75t_R \gen_lanes[0].u_lane.u_config.mode$_DFF_P_  (.CLK(clk),
    .D(d1),
    .QN(q1),
    .SE(se),
    .SI(q0));
 BUFx2_ASAP7_75t_R output1 (.A(q1),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R input2 (.A(scan_in[1]),
    .Y(si1));
 SDFHx1_ASAP7_75t_R \gen_lanes[1].u_lane.u_cu_queue.count$_DFF_P_  (.CLK(clk),
    .D(d2),
    .QN(q2),
    .SE(se),
    .SI(si1));
 BUFx2_ASAP7_75t_R hold10 (.A(q2),
    .Y(h2));
 BUFx2_ASAP7_75t_R output2 (.A(h2),
    .Y(scan_out[1]));
 NAND2xp5_ASAP7_75t_R _001_ (.A(q0),
    .B(q1),
    .Y(d2));
 INVx1_ASAP7_75t_R _002_ (.A(q2),
    .Y(d0));
 INVx1_ASAP7_75t_R _003_ (.A(q0),
    .Y(d1));
endmodule
