module tiny (clk,
    scan_en,
    test_mode,
    a,
    b,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input test_mode;
 input a;
 input b;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire n1;
 wire n2;
 wire q0;
 wire q1;

 AND2x2_ASAP7_75t_L u_and (.A(a),
    .B(b),
    .Y(n1));
 OR2x2_ASAP7_75t_L u_or (.A(n1),
    .B(a),
    .Y(n2));
 SDFHx1_ASAP7_75t_L f0 (.CLK(clk),
    .QN(q0),
    .D(n2),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L f1 (.CLK(clk),
    .QN(q1),
    .D(q0),
    .SE(scan_en),
    .SI(q0));
 BUFx2_ASAP7_75t_L u_out (.A(q1),
    .Y(scan_out[0]));
endmodule
