module scan_top (clk,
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
 output [1:0] data_out;
 input [4:0] scan_in;
 output [4:0] scan_out;

 wire clknet_0_clk;
 wire enable;
 wire q_0;
 wire q_1;
 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire net5;
 wire net6;

 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 BUFx2_ASAP7_75t_R scan_en_buffer (.A(scan_en),
    .Y(enable));
 SDFHx1_ASAP7_75t_R \own[0]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(q_0),
    .D(data_in),
    .SE(enable),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \own[1]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(q_1),
    .D(q_0),
    .SE(enable),
    .SI(q_0));
 BUFx2_ASAP7_75t_R output1 (.A(q_1),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R input1 (.A(scan_in[1]),
    .Y(net1));
 BUFx2_ASAP7_75t_R input2 (.A(scan_in[2]),
    .Y(net2));
 scan_block u_block0 (.clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .scan_en(enable),
    .test_mode(test_mode),
    .data_in(data_in),
    .data_out(data_out[0]),
    .scan_in({net2,
    net1}),
    .scan_out({net4,
    net3}));
 BUFx2_ASAP7_75t_R output2 (.A(net3),
    .Y(scan_out[1]));
 BUFx2_ASAP7_75t_R output3 (.A(net4),
    .Y(scan_out[2]));
 scan_block u_block1 (.clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .scan_en(enable),
    .test_mode(test_mode),
    .data_in(data_in),
    .data_out(data_out[1]),
    .scan_in(scan_in[4:3]),
    .scan_out({net6,
    net5}));
 INVx1_ASAP7_75t_R output4 (.A(net5),
    .Y(scan_out[3]));
 BUFx2_ASAP7_75t_R output5 (.A(net6),
    .Y(scan_out[4]));
endmodule
