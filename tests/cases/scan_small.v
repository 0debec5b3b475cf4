// Small scan netlist
module scan_small (clk, rst_n, scan_en, scan_in, scan_out, d, q);
 input clk;
 input rst_n;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input d;
 output q;

 wire clk_buffered;
 wire gated_clk;
 wire scan_in0_buffered;
 wire f0_qn;
 wire f1_qn;
 wire f1_qn_inverted;
 wire f2_qn;
 wire g0_qn;
 wire g1_qn;
 wire d_reset;
 wire f1_d;

 BUFx4_ASAP7_75t_R clock_buffer (.A(clk), .Y(clk_buffered));
 ICGx1_ASAP7_75t_R clock_gate (.CLK(clk_buffered), .ENA(d), .SE(scan_en), .GCLK(gated_clk));
 AND2x2_ASAP7_75t_R reset_gate (.A(d), .B(rst_n), .Y(d_reset));
 NAND2xp5_ASAP7_75t_R f1_logic (.A(f0_qn), .B(d), .Y(f1_d));

 BUFx2_ASAP7_75t_R scan_in0_buffer (.A(scan_in[0]), .Y(scan_in0_buffered));
 SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(d_reset), .SE(scan_en), .SI(scan_in0_buffered), .QN(f0_qn));
 SDFHx1_ASAP7_75t_R f1 (.CLK(clk_buffered), .D(f1_d), .SE(scan_en), .SI(f0_qn), .QN(f1_qn));
 INVx1_ASAP7_75t_R chain_inverter (.A(f1_qn), .Y(f1_qn_inverted));
 SDFHx1_ASAP7_75t_R f2 (.CLK(clk), .D(f1_qn), .SE(scan_en), .SI(f1_qn_inverted), .QN(f2_qn));
 BUFx2_ASAP7_75t_R scan_out0_buffer (.A(f2_qn), .Y(scan_out[0]));
 INVx1_ASAP7_75t_R q_driver (.A(f2_qn), .Y(q));

 SDFHx1_ASAP7_75t_R g0 (.CLK(gated_clk), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(g0_qn));
 SDFHx1_ASAP7_75t_R g1 (.CLK(gated_clk), .D(d), .SE(scan_en), .SI(g0_qn), .QN(g1_qn));
 BUFx2_ASAP7_75t_R scan_out1_buffer (.A(g1_qn), .Y(scan_out[1]));
endmodule
