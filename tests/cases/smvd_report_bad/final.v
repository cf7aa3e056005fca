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
 wire qs;
 wire q1;
 wire si1;
 wire q2;
 wire h20;
 wire h2;
 wire d0;
 wire d1;
 wire smvd_net_0;

 BUFx2_ASAP7_75t_R input1 (.A(scan_in[0]),
    .Y(si0));
 SDFHx1_ASAP7_75t_R \gen_lanes[0].u_lane.u_binarizer.flag$_DFF_P_  (.CLK(clk),
    .D(d0),
    .QN(q0),
    .SE(se),
    .SI(si0));
 SDFHx1_ASAP7_75t_R \gen_lanes[0].u_lane.u_binarizer.sym$_DFF_P_  (.CLK(clk),
    .D(d0),
    .QN(qs),
    .SE(se),
    .SI(q0));
 SDFHx1_ASAP7_75t_R \gen_lanes[0].u_lane.u_config.mode$_DFF_P_  (.CLK(clk),
    .D(d1),
    .QN(q1),
    .SE(se),
    .SI(qs));
 BUFx2_ASAP7_75t_R output1 (.A(q1),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R input2 (.A(scan_in[1]),
    .Y(si1));
 SDFHx1_ASAP7_75t_R \gen_lanes[1].u_lane.u_cu_queue.count$_DFF_P_  (.CLK(clk),
    .D(smvd_net_0),
    .QN(q2),
    .SE(se),
    .SI(si1));
 BUFx2_ASAP7_75t_R hold20 (.A(q2),
    .Y(h20));
 BUFx2_ASAP7_75t_R hold10 (.A(h20),
    .Y(h2));
 BUFx2_ASAP7_75t_R output2 (.A(h2),
    .Y(scan_out[1]));
 AND2x2_ASAP7_75t_R smvd_cell_1 (.A(q0),
    .B(qs),
    .Y(smvd_net_0));
 INVx2_ASAP7_75t_R _002_ (.A(q2),
    .Y(d0));
 INVx1_ASAP7_75t_R _003_ (.A(q0),
    .Y(d1));
endmodule
