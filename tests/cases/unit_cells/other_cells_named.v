// Made by make_cases.py from good_named.v: one gate mapped to another cell.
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
  AND2x2_ASAP7_75t_R \u_inflight._7_  (
    .Y(_3_),
    .A(a),
    .B(b[0])
  );
  INVx1_ASAP7_75t_R \g_queue[0].u_queue._8_  (
    .Y(_4_),
    .A(_1_)
  );
  OA21x2_ASAP7_75t_R _9_ (
    .Y(_5_),
    .A1(_1_),
    .A2(b[1]),
    .B(_2_)
  );
  BUFx2_ASAP7_75t_R _10_ (
    .Y(y),
    .A(_5_)
  );
  TIELOx1_ASAP7_75t_R _11_ (
    .L(_6_)
  );
  blk u_block (
    .clk(clk),
    .in({ _5_, _6_ }),
    .out(z)
  );
  fakeregfile_64x64 \u_refetch_ram.g_rf64.u_macro  (
    .clk(clk),
    .wr_data(_4_)
  );
endmodule
