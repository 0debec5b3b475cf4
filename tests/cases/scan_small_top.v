// Small scan top
module scan_small_top (clk, rst_n, scan_en, scan_in, scan_out, d, q);
 input clk;
 input rst_n;
 input scan_en;
 input [4:0] scan_in;
 output [4:0] scan_out;
 input d;
 output [1:0] q;

 wire h0_qn;

 scan_small u_block0 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0]), .d(d), .q(q[0]));
 scan_small u_block1 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .scan_in({scan_in[3], scan_in[2]}),
    .scan_out(scan_out[3:2]), .d(d), .q(q[1]));
 SDFHx1_ASAP7_75t_L h0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[4]), .QN(h0_qn));
 assign scan_out[4] = h0_qn;
endmodule
