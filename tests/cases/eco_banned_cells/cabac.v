// Small netlist with banned and allowed cells
module select_pair (a, b, c, d, y);
 input a;
 input b;
 input c;
 input d;
 output y;

 AOI22xp5_ASAP7_75t_R u_aoi (.A1(a),
    .A2(b),
    .B1(c),
    .B2(d),
    .Y(y));
endmodule

module cabac (core_clk, in_a, in_b, in_c, in_d, out_y, out_z, out_w, out_v);
 input core_clk;
 input in_a;
 input in_b;
 input in_c;
 input in_d;
 output out_y;
 output out_z;
 output out_w;
 output out_v;

 wire select_0;
 wire select_1;
 wire \gen_lanes[0].u_lane.slow ;

 select_pair \gen_lanes[0].u_lane.u_select (.a(in_a),
    .b(in_b),
    .c(in_c),
    .d(in_d),
    .y(select_0));
 select_pair \gen_lanes[1].u_lane.u_select (.a(in_b),
    .b(in_a),
    .c(in_d),
    .d(in_c),
    .y(select_1));
 INVxp33_ASAP7_75t_SL \gen_lanes[0].u_lane.u_weak (.A(select_0),
    .Y(\gen_lanes[0].u_lane.slow ));
 INVx1_ASAP7_75t_SL u_unit (.A(\gen_lanes[0].u_lane.slow ),
    .Y(out_y));
 OAI22xp5_ASAP7_75t_R u_or_and (.A1(in_a),
    .A2(in_b),
    .B1(in_c),
    .B2(select_1),
    .Y(out_z));
 AOI221xp5_ASAP7_75t_R u_five (.A1(in_a),
    .A2(in_b),
    .B1(in_c),
    .B2(in_d),
    .C(select_1),
    .Y(out_w));
 INVxp33_ASAP7_75t_R u_weak_regular (.A(in_d),
    .Y(out_v));
endmodule
