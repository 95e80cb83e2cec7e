// IEEE 1149.1 TAP driver of the PEU testbench
module peu_tb_tap (
  input  logic tck,
  input  logic clk,
  input  logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  // times in ps of the last Update-xR and Capture-DR edges
  real update_ps;
  real capture_ps;

  // trst_n ends the operation in progress; the next one starts from Test-Logic-Reset
  int epoch;

  // with test_mode = 1 the TAP runs from clk, and so does this driver
  bit core_clock;

  always @(negedge trst_n)
    epoch++;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
    update_ps = 0.0;
    capture_ps = 0.0;
    epoch = 0;
    core_clock = 0;
  end

  task automatic falling_edge();
    if (core_clock)
      @(negedge clk);
    else
      @(negedge tck);
  endtask

  task automatic rising_edge();
    if (core_clock)
      @(posedge clk);
    else
      @(posedge tck);
  endtask

  // TMS and TDI change on the falling edge, TDO is read on the rising edge
  task automatic step(input int start, input logic tms_value, input logic tdi_value, input bit mark_update,
                      input bit mark_capture, output logic tdo_value);
    tdo_value = 1'bx;
    if (epoch != start)
      return;
    falling_edge();
    if (epoch != start)
      return;
    if (mark_update)
      update_ps = $realtime / 1ps;
    tms <= tms_value;
    tdi <= tdi_value;
    rising_edge();
    if (epoch != start)
      return;
    if (mark_capture)
      capture_ps = $realtime / 1ps;
    tdo_value = tdo;
  endtask

  task automatic move(input logic tms_value);
    logic ignored;
    step(epoch, tms_value, 1'b0, 0, 0, ignored);
  endtask

  // five TCK edges with TMS high, then Run-Test/Idle
  task automatic reset_by_tms();
    repeat (5)
      move(1'b1);
    move(1'b0);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle; returns the shifted-out bits. With pause_cycles
  // above 0 the scan rests in Pause before bit pause_at and after the last bit, and leaves
  // each Pause through Exit2.
  task automatic scan(input bit instruction_register, input logic [127:0] value, input int length,
                      input int pause_at, input int pause_cycles, output logic [127:0] captured);
    logic bit_out;
    int start;
    bit pause;
    start = epoch;
    captured = '0;
    step(start, 1'b1, 1'b0, 0, 0, bit_out);
    if (instruction_register)
      step(start, 1'b1, 1'b0, 0, 0, bit_out);
    step(start, 1'b0, 1'b0, 0, 0, bit_out);
    step(start, 1'b0, 1'b0, 0, !instruction_register, bit_out);
    for (int n = 0; n < length; n++) begin
      pause = pause_cycles > 0 && (n == pause_at - 1 || n == length - 1);
      step(start, pause || n == length - 1, value[n], 0, 0, bit_out);
      captured[n] = bit_out;
      if (pause) begin
        repeat (pause_cycles)
          step(start, 1'b0, 1'b0, 0, 0, bit_out);
        step(start, 1'b1, 1'b0, 0, 0, bit_out);
        step(start, n == length - 1, 1'b0, 0, 0, bit_out);
      end
    end
    if (pause_cycles == 0)
      step(start, 1'b1, 1'b0, 0, 0, bit_out);
    step(start, 1'b0, 1'b0, 1, 0, bit_out);
  endtask

  task automatic scan_ir(input logic [7:0] value, input int length, output logic [7:0] captured);
    logic [127:0] bits;
    scan(1, 128'(value), length, 0, 0, bits);
    captured = bits[7:0];
  endtask

  task automatic scan_dr(input logic [127:0] value, input int length, output logic [127:0] captured);
    scan(0, value, length, 0, 0, captured);
  endtask

  // Capture-xR straight to Exit1-xR and Update-xR, with no shift
  task automatic capture_only(input bit instruction_register);
    logic bit_out;
    int start;
    start = epoch;
    step(start, 1'b1, 1'b0, 0, 0, bit_out);
    if (instruction_register)
      step(start, 1'b1, 1'b0, 0, 0, bit_out);
    step(start, 1'b0, 1'b0, 0, 0, bit_out);
    step(start, 1'b1, 1'b0, 0, !instruction_register, bit_out);
    step(start, 1'b1, 1'b0, 0, 0, bit_out);
    step(start, 1'b0, 1'b0, 1, 0, bit_out);
  endtask

  // repeated Capture-DR of the selected register until its bit 0 reads 1
  task automatic poll_bit0(input int limit, output bit found, output int polls);
    logic bit_out;
    int start;
    start = epoch;
    found = 0;
    polls = 0;
    step(start, 1'b1, 1'b0, 0, 0, bit_out);
    while (!found && polls < limit && epoch == start) begin
      step(start, 1'b0, 1'b0, 0, 0, bit_out);
      step(start, 1'b0, 1'b0, 0, 1, bit_out);
      step(start, 1'b1, 1'b0, 0, 0, bit_out);
      found = (bit_out === 1'b1);
      polls++;
      step(start, 1'b1, 1'b0, 0, 0, bit_out);
      step(start, !found && polls < limit, 1'b0, 0, 0, bit_out);
    end
    if (!found)
      step(start, 1'b0, 1'b0, 0, 0, bit_out);
  endtask

endmodule
