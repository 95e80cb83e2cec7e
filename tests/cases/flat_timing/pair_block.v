// Block of the flat timing test: a registered input, three gates and a registered output
module pair_block (clk, data_in, data_out);
 input clk;
 input data_in;
 output data_out;

 wire launch_n, stage_1, stage_2, stage_3, capture_n;

 DFFHQNx1_ASAP7_75t_L launch_reg (.CLK(clk), .D(data_in), .QN(launch_n));
 INVx1_ASAP7_75t_L stage_1_inverter (.A(launch_n), .Y(stage_1));
 NAND2x1_ASAP7_75t_R stage_2_nand (.A(stage_1), .B(launch_n), .Y(stage_2));
 XOR2x2_ASAP7_75t_SL stage_3_xor (.A(stage_2), .B(stage_1), .Y(stage_3));
 DFFHQNx1_ASAP7_75t_L capture_reg (.CLK(clk), .D(stage_3), .QN(capture_n));
 BUFx2_ASAP7_75t_L output_buffer (.A(capture_n), .Y(data_out));
endmodule
