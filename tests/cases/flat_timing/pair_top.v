// Top of the flat timing test: two copies of pair_block in series between top registers
module pair_top (clk, data_in, spare_in, data_out);
 input clk;
 input data_in;
 input spare_in;
 output data_out;

 wire input_n, between, between_n, block_0_out, block_1_in, block_1_out, output_n;

 DFFHQNx1_ASAP7_75t_L input_reg (.CLK(clk), .D(data_in), .QN(input_n));
 pair_block u_block0 (.clk(clk), .data_in(input_n), .data_out(block_0_out));
 DFFHQNx1_ASAP7_75t_L middle_reg (.CLK(clk), .D(block_0_out), .QN(between_n));
 INVx1_ASAP7_75t_L middle_inverter (.A(between_n), .Y(block_1_in));
 pair_block u_block1 (.clk(clk), .data_in(block_1_in), .data_out(block_1_out));
 DFFHQNx1_ASAP7_75t_L output_reg (.CLK(clk), .D(block_1_out), .QN(output_n));
 BUFx2_ASAP7_75t_L output_buffer (.A(output_n), .Y(data_out));
endmodule
