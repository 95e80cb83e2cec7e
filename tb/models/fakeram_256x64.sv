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
  // backslashes and spaces removed and / taken as a dot. Its names must match consecutive
  // names of the path, each equal to its path name or to the end of it after an underscore,
  // because a flattened netlist can prefix an instance's name (u_g_bank[5] for g_bank[5]). So one pattern finds the
  // macro in RTL and in netlists with escaped, flattened or prefixed names.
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

  function automatic int name_count(string path);
    int count;
    count = 1;
    for (int n = 0; n < path.len(); n++)
      if (path[n] == ".")
        count++;
    return count;
  endfunction

  function automatic string name_at(string path, int index);
    int first;
    int number;
    number = 0;
    first = 0;
    for (int n = 0; n <= path.len(); n++)
      if (n == path.len() || path[n] == ".") begin
        if (number == index && n > first)
          return path.substr(first, n - 1);
        if (number == index)
          return "";
        number++;
        first = n + 1;
      end
    return "";
  endfunction

  function automatic bit same_name(string name, string wanted);
    string tail;
    if (name == wanted)
      return 1;
    if (wanted.len() == 0 || name.len() <= wanted.len())
      return 0;
    tail = name.substr(name.len() - wanted.len() - 1, name.len() - 1);
    return tail == {"_", wanted};
  endfunction

  function automatic bit path_matches(string path, string pattern);
    bit found;
    for (int start = 0; start + name_count(pattern) <= name_count(path); start++) begin
      found = 1;
      for (int n = 0; n < name_count(pattern); n++)
        if (!same_name(name_at(path, start + n), name_at(pattern, n)))
          found = 0;
      if (found)
        return 1;
    end
    return 0;
  endfunction

  initial begin
    stuck_zero = '0;
    stuck_one = '0;
    flip = '0;
    instance_path = plain_path($sformatf("%m"));
    if (!$value$plusargs("fault_mem=%s", fault_pattern))
      fault_pattern = "";
    if (fault_pattern.len() > 0 && path_matches(instance_path, plain_path(fault_pattern))) begin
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
