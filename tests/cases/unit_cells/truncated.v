// Made by make_cases.py from good.v: cut after 30 lines.
module top(clk, a, b, y, z);
  input clk;
  input a;
  input [1:0] b;
  output y;
  output z;
  wire _1_;
  wire _2_;
  wire _3_;
  wire _4_;
  wire _5_;
  wire _6_;
  DFFHQNx1_ASAP7_75t_R \u_inflight.line[0]$_DFF_P_  (
    .QN(_1_),
    .CLK(clk),
    .D(_3_)
  );
  DFFHQNx1_ASAP7_75t_R \g_queue[0].u_queue.slot[0]$_DFF_P_  (
    .QN(_2_),
    .CLK(clk),
    .D(_4_)
  );
  AND2x2_ASAP7_75t_R _7_ (
    .Y(_3_),
    .A(a),
    .B(b[0])
  );
  INVx1_ASAP7_75t_R _8_ (
    .Y(_4_),
    .A(_1_)
