// Behavioural model of the kit's memory macros: plain writes, registered reads, output held while disabled
module fakeram_model #(
  parameter int WIDTH = 64
) (
  output logic [WIDTH-1:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [WIDTH-1:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [WIDTH-1:0] mem [256];

  // One read bit can be made faulty for the bench: +fault_mem=PATH +fault_bit=N
  // +fault_kind=stuck0|stuck1|flip_on_read. PATH is matched against the instance path with
  // backslashes and spaces removed and / taken as a dot, so one pattern finds the macro in
  // RTL and in netlists with escaped or flattened names.
  logic [WIDTH-1:0] stuck_zero;
  logic [WIDTH-1:0] stuck_one;
  logic [WIDTH-1:0] flip;
  string fault_pattern;
  string fault_kind;
  string instance_path;
  int fault_position;

  function automatic string plain_path(string path);
    string text;
    text = "";
    for (int n = 0; n < path.len(); n++) begin
      if (path[n] == "/")
        text = {text, "."};
      else if (path[n] != "\\" && path[n] != " ")
        text = {text, path.substr(n, n)};
    end
    return text;
  endfunction

  function automatic bit path_contains(string path, string pattern);
    for (int n = 0; n + pattern.len() <= path.len(); n++)
      if (path.substr(n, n + pattern.len() - 1) == pattern)
        return 1;
    return 0;
  endfunction

  initial begin
    stuck_zero = '0;
    stuck_one = '0;
    flip = '0;
    instance_path = plain_path($sformatf("%m"));
    if (!$value$plusargs("fault_mem=%s", fault_pattern))
      fault_pattern = "";
    if (fault_pattern.len() > 0 && path_contains(instance_path, plain_path(fault_pattern))) begin
      fault_position = 0;
      fault_kind = "stuck1";
      void'($value$plusargs("fault_bit=%d", fault_position));
      void'($value$plusargs("fault_kind=%s", fault_kind));
      if (fault_position < 0 || fault_position >= WIDTH)
        $error("fault_bit=%0d is outside the %0d-bit word of %s", fault_position, WIDTH, instance_path);
      else if (fault_kind == "stuck0")
        stuck_zero[fault_position] = 1'b1;
      else if (fault_kind == "stuck1")
        stuck_one[fault_position] = 1'b1;
      else if (fault_kind == "flip_on_read")
        flip[fault_position] = 1'b1;
      else
        $error("fault_kind=%s is not stuck0, stuck1 or flip_on_read", fault_kind);
      $display("FAULT %s bit %0d %s", instance_path, fault_position, fault_kind);
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= ((mem[addr_in] & ~stuck_zero) | stuck_one) ^ flip;
    end
  end

endmodule

// 256x64 basis macro
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [63:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  fakeram_model #(.WIDTH(64)) u_model (.*);

endmodule
