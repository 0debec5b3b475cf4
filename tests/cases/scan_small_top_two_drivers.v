// Small scan top, one output driven by its gate and its chain
module scan_small_top (clk, rst_n, scan_en, scan_in, scan_out, d, q);
 input clk;
 input rst_n;
 input scan_en;
 input [4:0] scan_in;
 output [4:0] scan_out;
 input d;
 output [1:0] q;

 wire h0_qn;
 wire scan_en_buffered;
 wire [4:0] chain_out;

 scan_small u_block0 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .scan_in(scan_in[1:0]),
    .scan_out(chain_out[1:0]), .d(d), .q(q[0]));
 scan_small u_block1 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .scan_in({scan_in[3], scan_in[2]}),
    .scan_out({chain_out[3], scan_out[2]}), .d(d), .q(q[1]));
 SDFHx1_ASAP7_75t_L h0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[4]), .QN(h0_qn));
 assign chain_out[4] = h0_qn;

 // Scan outputs gated by the enable, one through a buffered enable
 BUFx2_ASAP7_75t_L enable_buffer (.A(scan_en), .Y(scan_en_buffered));
 AND2x2_ASAP7_75t_L scan_out_gate0 (.A(chain_out[0]), .B(scan_en), .Y(scan_out[0]));
 AND2x2_ASAP7_75t_L scan_out_gate1 (.A(chain_out[1]), .B(scan_en), .Y(scan_out[1]));
 AND2x2_ASAP7_75t_L scan_out_gate2 (.A(chain_out[2]), .B(scan_en), .Y(scan_out[2]));
 AND2x2_ASAP7_75t_L scan_out_gate3 (.A(chain_out[3]), .B(scan_en_buffered), .Y(scan_out[3]));
 AND2x2_ASAP7_75t_L scan_out_gate4 (.A(scan_en), .B(chain_out[4]), .Y(scan_out[4]));
endmodule
