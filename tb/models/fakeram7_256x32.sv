// 256x32 scalar macro, modelled by fakeram_model in fakeram_256x64.sv
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [31:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  fakeram_model #(.WIDTH(32)) u_model (.*);

endmodule
