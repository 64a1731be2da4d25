// Made by make_spare_cases.py from good_block.v: a spare flop clocked and stitched into chain 1 between its second and third flop.
module scan_block (clk,
    pclk,
    rst_n,
    scan_en,
    test_mode,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input pclk;
 input rst_n;
 input scan_en;
 input test_mode;
 input data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire clknet_0_clk;
 wire clknet_0_pclk;
 wire enable;
 wire in_0;
 wire in_1;
 wire q_0;
 wire q_1;
 wire q_2;
 wire q_3;
 wire q_4;
 wire q_5;
 wire lockup_q;
 wire last_0;
 wire tail_0;
 wire d_1;
 wire d_2;
 wire spare_g00_low;
 wire q_spare;

 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 BUFx4_ASAP7_75t_R clkbuf_0_pclk (.A(pclk),
    .Y(clknet_0_pclk));
 BUFx2_ASAP7_75t_R scan_en_buffer (.A(scan_en),
    .Y(enable));
 BUFx2_ASAP7_75t_R input1 (.A(scan_in[0]),
    .Y(in_0));
 BUFx2_ASAP7_75t_L input2 (.A(scan_in[1]),
    .Y(in_1));
 FILLER_ASAP7_75t_R FILLER_0_1 ();
 TAPCELL_ASAP7_75t_R PHY_EDGE_ROW_0_Left_1 ();
 NAND2x1_ASAP7_75t_R _101_ (.A(q_0),
    .B(data_in),
    .Y(d_1));
 INVx1_ASAP7_75t_R _102_ (.A(q_3),
    .Y(d_2));
 SDFHx1_ASAP7_75t_R \flop_a[0]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(q_0),
    .D(data_in),
    .SE(enable),
    .SI(in_0));
 SDFHx1_ASAP7_75t_R \flop_a[1]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(q_1),
    .D(d_1),
    .SE(enable),
    .SI(q_0));
 DLLx1_ASAP7_75t_R scan_lockup_0 (.CLK(clknet_0_clk),
    .D(q_1),
    .Q(lockup_q));
 SDFHx2_ASAP7_75t_R \flop_p$_DFF_P_  (.CLK(clknet_0_pclk),
    .QN(q_2),
    .D(d_2),
    .SE(enable),
    .SI(lockup_q));
 INVx1_ASAP7_75t_R _103_ (.A(q_2),
    .Y(last_0));
 SDFHx1_ASAP7_75t_L \flop_b[0]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(q_3),
    .D(data_in),
    .SE(enable),
    .SI(in_1));
 SDFHx1_ASAP7_75t_R \flop_b[1]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(q_4),
    .D(d_2),
    .SE(enable),
    .SI(q_3));
 SDFHx1_ASAP7_75t_R \flop_b[2]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(q_5),
    .D(q_4),
    .SE(enable),
    .SI(q_spare));
 TIELOx1_ASAP7_75t_R spare_g00_tie (.L(spare_g00_low));
 SDFHx1_ASAP7_75t_R spare_g00_flop_0 (.CLK(clknet_0_clk),
    .QN(q_spare),
    .D(spare_g00_low),
    .SE(enable),
    .SI(q_4));
 BUFx2_ASAP7_75t_R data_buffer (.A(q_5),
    .Y(data_out));
 BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(last_0),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R scan_out_buffer_1 (.A(q_5),
    .Y(scan_out[1]));
endmodule
