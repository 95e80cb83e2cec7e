module tiny (clk,
    scan_en,
    test_mode,
    a,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input test_mode;
 input a;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire n1;
 wire q0;
 wire q1;
 wire q0_held;

 AND2x2_ASAP7_75t_L u_and (.A(a),
    .B(q0),
    .Y(n1));
 SDFHx1_ASAP7_75t_L f0 (.CLK(clk),
    .QN(q0),
    .D(n1),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L f1 (.CLK(clk),
    .QN(q1),
    .D(n1),
    .SE(scan_en),
    .SI(q0_held));
 DLLx1_ASAP7_75t_L u_lockup (.CLK(clk),
    .D(q0),
    .Q(q0_held));
 BUFx2_ASAP7_75t_L u_out (.A(q1),
    .Y(scan_out[0]));
endmodule
