// Two stitched chains of six scan flops, each ended by a lockup latch, in ASAP7 cells
module scan_pair (clk, scan_en, test_mode, data_in, data_out, scan_in, scan_out);
 input clk;
 input scan_en;
 input test_mode;
 input data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire in_0, in_1;
 wire a1, a2, a3, a4, a5, a6;
 wire b1, b2, b3, b4, b5, b6;
 wire mix, lock_0, lock_1;

 BUFx2_ASAP7_75t_L scan_in_buffer_0 (.A(scan_in[0]), .Y(in_0));
 BUFx2_ASAP7_75t_L scan_in_buffer_1 (.A(scan_in[1]), .Y(in_1));
 XOR2x2_ASAP7_75t_L mixer (.A(data_in), .B(b6), .Y(mix));

 SDFHx1_ASAP7_75t_L a_reg_1 (.CLK(clk), .D(mix), .SE(scan_en), .SI(in_0), .QN(a1));
 SDFHx1_ASAP7_75t_L a_reg_2 (.CLK(clk), .D(a1), .SE(scan_en), .SI(a1), .QN(a2));
 SDFHx1_ASAP7_75t_L a_reg_3 (.CLK(clk), .D(a2), .SE(scan_en), .SI(a2), .QN(a3));
 SDFHx1_ASAP7_75t_R a_reg_4 (.CLK(clk), .D(a3), .SE(scan_en), .SI(a3), .QN(a4));
 SDFHx2_ASAP7_75t_L a_reg_5 (.CLK(clk), .D(a4), .SE(scan_en), .SI(a4), .QN(a5));
 SDFHx1_ASAP7_75t_SL a_reg_6 (.CLK(clk), .D(a5), .SE(scan_en), .SI(a5), .QN(a6));
 DLLx1_ASAP7_75t_L scan_lockup_0 (.CLK(clk), .D(a6), .Q(lock_0));
 BUFx2_ASAP7_75t_L scan_out_buffer_0 (.A(lock_0), .Y(scan_out[0]));

 SDFHx1_ASAP7_75t_L b_reg_1 (.CLK(clk), .D(a6), .SE(scan_en), .SI(in_1), .QN(b1));
 SDFHx1_ASAP7_75t_L b_reg_2 (.CLK(clk), .D(b1), .SE(scan_en), .SI(b1), .QN(b2));
 SDFHx1_ASAP7_75t_L b_reg_3 (.CLK(clk), .D(b2), .SE(scan_en), .SI(b2), .QN(b3));
 SDFHx1_ASAP7_75t_L b_reg_4 (.CLK(clk), .D(b3), .SE(scan_en), .SI(b3), .QN(b4));
 SDFHx1_ASAP7_75t_L b_reg_5 (.CLK(clk), .D(b4), .SE(scan_en), .SI(b4), .QN(b5));
 SDFHx1_ASAP7_75t_L b_reg_6 (.CLK(clk), .D(b5), .SE(scan_en), .SI(b5), .QN(b6));
 DLLx1_ASAP7_75t_L scan_lockup_1 (.CLK(clk), .D(b6), .Q(lock_1));
 BUFx2_ASAP7_75t_L scan_out_buffer_1 (.A(lock_1), .Y(scan_out[1]));

 INVx1_ASAP7_75t_L output_inverter (.A(b6), .Y(data_out));
 TAPCELL_ASAP7_75t_L tap_0 ();
endmodule
