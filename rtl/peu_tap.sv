// IEEE 1149.1 TAP with IDCODE, BYPASS and the BIST control and status registers.
// Every flop sits on the TCK clock from the test clock mux and has an asynchronous reset on
// trst_n behind a scan mux. The data registers share one 74-bit shift register whose length
// follows the instruction. BIST_CONTROL updates and tdo changes on the falling edge of the clock.
module peu_tap
  import peu_pkg::*;
(
  input  logic tap_clock,
  input  logic trst_n,
  input  logic test_mode,
  input  logic scan_en,

  input  logic tms,
  input  logic tdi,
  output logic tdo,

  // BIST control in the TCK domain, status from the core domain
  output logic bist_start_request,
  input  logic bist_done,
  input  logic bist_refused,
  input  logic [71:0] bist_fail
);

  localparam int STATUS_BITS = 74;

  // controller states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE = 4'hC;
  localparam logic [3:0] SELECT_DR = 4'h7;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SHIFT_DR = 4'h2;
  localparam logic [3:0] EXIT1_DR = 4'h1;
  localparam logic [3:0] PAUSE_DR = 4'h3;
  localparam logic [3:0] EXIT2_DR = 4'h0;
  localparam logic [3:0] UPDATE_DR = 4'h5;
  localparam logic [3:0] SELECT_IR = 4'h4;
  localparam logic [3:0] CAPTURE_IR = 4'hE;
  localparam logic [3:0] SHIFT_IR = 4'hA;
  localparam logic [3:0] EXIT1_IR = 4'h9;
  localparam logic [3:0] PAUSE_IR = 4'hB;
  localparam logic [3:0] EXIT2_IR = 4'h8;
  localparam logic [3:0] UPDATE_IR = 4'hD;

  logic [3:0] state;
  logic [3:0] state_next;
  logic [3:0] instruction;
  logic [3:0] instruction_next;
  logic [3:0] instruction_shift;
  logic [3:0] instruction_shift_next;
  logic [STATUS_BITS-1:0] data_shift;
  logic [STATUS_BITS-1:0] data_shift_next;
  logic [1:0] control;
  logic [1:0] control_next;
  logic tdo_next;

  always_comb begin
    unique case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      default: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  // instruction register
  always_comb begin
    instruction_shift_next = instruction_shift;
    if (state == CAPTURE_IR) begin
      instruction_shift_next = 4'b0001;
    end else if (state == SHIFT_IR) begin
      instruction_shift_next = {tdi, instruction_shift[3:1]};
    end
  end

  always_comb begin
    instruction_next = instruction;
    if (state == TEST_LOGIC_RESET) begin
      instruction_next = IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction_next = instruction_shift;
    end
  end

  // data registers
  logic select_idcode;
  logic select_control;
  logic select_status;
  logic select_bypass;
  logic done_synchronised;

  assign select_idcode = instruction == IR_IDCODE;
  assign select_control = instruction == IR_BIST_CONTROL;
  assign select_status = instruction == IR_BIST_STATUS;
  assign select_bypass = !(select_idcode || select_control || select_status);

  peu_sync u_done_sync (
    .clk(tap_clock),
    .d(bist_done),
    .q(done_synchronised)
  );

  // FAIL and REFUSED are captured as they are and are read only once DONE shows 1.
  always_comb begin
    data_shift_next = data_shift;
    if (state == CAPTURE_DR) begin
      if (select_idcode) begin
        data_shift_next = STATUS_BITS'(IDCODE);
      end else if (select_control) begin
        data_shift_next = STATUS_BITS'(control);
      end else if (select_status) begin
        data_shift_next = {bist_fail, bist_refused, done_synchronised};
      end else begin
        data_shift_next = '0;
      end
    end else if (state == SHIFT_DR) begin
      for (int i = 0; i < STATUS_BITS; i++) begin
        if ((select_idcode && i == 31) || (select_control && i == 1)
            || (select_status && i == STATUS_BITS - 1) || (select_bypass && i == 0)) begin
          data_shift_next[i] = tdi;
        end else if (i < STATUS_BITS - 1) begin
          data_shift_next[i] = data_shift[i + 1];
        end
      end
    end
  end

  always_comb begin
    control_next = control;
    if (state == TEST_LOGIC_RESET) begin
      control_next = 2'b00;
    end else if (state == UPDATE_DR && select_control) begin
      control_next = data_shift[1:0];
    end
  end

  assign bist_start_request = control[0];

  // test data out, presented on the falling edge
  always_comb begin
    tdo_next = 1'b0;
    if (state == SHIFT_IR) begin
      tdo_next = instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo_next = data_shift[0];
    end
  end

  // flops
  localparam int FLOPS = 4 + 4 + 4 + STATUS_BITS + 2;
  localparam logic [FLOPS-1:0] RESET_VALUES = {TEST_LOGIC_RESET, IR_IDCODE, 4'b0000, {STATUS_BITS{1'b0}}, 2'b00};

  logic [FLOPS-1:0] flop_d;
  logic [FLOPS-1:0] flop_q;

  assign flop_d = {state_next, instruction_next, instruction_shift_next, data_shift_next, control_next};
  assign {state, instruction, instruction_shift, data_shift, control} = flop_q;

  // BIST_CONTROL (flops 1:0) is an update register on the falling edge in Update-DR, so START
  // changes while the TAP stands in Update-DR and holds with TCK stopped low there. It keeps its
  // place in the array, so the flop names stay those of the laid-out netlist.
  for (genvar i = 0; i < FLOPS; i++) begin : g_flop
    peu_scan_async_flop #(.RESET_VALUE(RESET_VALUES[i])) u_flop (
      .clk(i < 2 ? !tap_clock : tap_clock),
      .reset_n(trst_n),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .scan_in(1'b0),
      .d(flop_d[i]),
      .q(flop_q[i])
    );
  end

  peu_scan_async_flop #(.RESET_VALUE(1'b0)) u_tdo (
    .clk(!tap_clock),
    .reset_n(trst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(1'b0),
    .d(tdo_next),
    .q(tdo)
  );

endmodule
