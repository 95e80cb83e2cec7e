// Configuration decoder at the west end of the spine, taking beats in stream order.
// PROGRAM, SETTINGS and COMMIT are handled here, and the partitions' packets go on with their
// beat numbers. Data beats that the input register marked as the active job's go to the
// partitions, others are dropped, and a beat leaves only when all eight partitions have a
// credit.
module peu_decoder
  import peu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // beat from the input register
  input  logic in_valid,
  output logic in_ready,
  input  logic [447:0] in_data,
  input  logic [7:0] in_user,
  input  logic in_last,
  input  logic in_job,

  // beat to the distribution pipeline, data taken from in_data
  output logic send,
  output logic [7:0] send_user,
  output logic [6:0] send_index,
  input  logic [LANES-1:0] credit_return,

  // scheduler
  input  logic [31:0] program_select,
  output logic [31:0] program_instruction,
  output logic program_start,
  output logic program_running,
  input  logic program_done,
  output logic permit_pending,
  input  logic job_start,
  input  logic job_baby,
  input  logic job_active,
  output logic [1:0] limbs_minus_one,
  output logic [7:0] tiles_minus_one,
  output logic scalars_valid,
  output logic [21:0] job_beats,
  output logic hold_job,
  output logic hold_program,

  // memory BIST
  input  logic bist_request,
  input  logic bist_active,
  input  logic bist_run_start,
  output logic packet_open,

  // error pulses
  output logic error_bad_beat,
  output logic error_stray
);

  localparam int CREDIT_BITS = $clog2(OP_BUFFER_DEPTH + 1);

  logic [5:0] packet_type;
  logic [7:0] packet_index;

  // beat kind and packet type
  logic is_config;
  logic is_data;
  logic is_reserved;
  logic first;
  logic [5:0] beat_type;
  logic [7:0] beat_index;
  logic type_partition;
  logic type_program;
  logic type_settings;
  logic type_commit;
  logic type_unknown;
  logic in_size;

  assign is_config = in_user[7:6] == KIND_CONFIG;
  assign is_data = !in_user[7];
  assign is_reserved = in_user[7:6] == 2'b11;
  assign first = !packet_open;
  assign beat_type = first ? in_user[5:0] : packet_type;
  assign beat_index = first ? 8'd0 : packet_index;

  assign type_partition = beat_type == PKT_MODULI || beat_type == PKT_CONSTANTS
                       || beat_type == PKT_SCALARS || beat_type == PKT_STEP;
  assign type_program = beat_type == PKT_PROGRAM;
  assign type_settings = beat_type == PKT_SETTINGS;
  assign type_commit = beat_type == PKT_COMMIT;
  assign type_unknown = !(type_partition || type_program || type_settings || type_commit);

  // beats past the packet's size are dropped
  always_comb begin
    unique case (beat_type)
      PKT_MODULI: in_size = beat_index < 8'd2;
      PKT_CONSTANTS: in_size = beat_index < 8'd16;
      PKT_SCALARS: in_size = beat_index < 8'd128;
      PKT_STEP: in_size = beat_index < 8'd6;
      PKT_PROGRAM: in_size = beat_index < 8'd3;
      default: in_size = beat_index == 8'd0;
    endcase
  end

  // holding rules, checked at the first beat of a packet
  logic all_credit;
  logic held_job;
  logic held_program;
  logic hold;
  logic forward;
  logic take;

  assign hold_job = job_active || permit_pending;
  assign hold_program = program_running;
  assign held_job = is_config && first && (type_partition || type_commit) && hold_job;
  assign held_program = is_config && first && (type_program || type_settings) && hold_program;
  assign hold = bist_request || bist_active || held_job || held_program;
  assign forward = (is_data && in_job) || (is_config && type_partition && in_size);

  assign in_ready = !hold && (!forward || all_credit);
  assign take = in_valid && in_ready;
  assign send = take && forward;
  assign send_user = is_config ? {KIND_CONFIG, beat_type} : in_user;
  assign send_index = is_config ? beat_index[6:0] : 7'd0;

  // packet state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
      packet_type <= 6'd0;
      packet_index <= 8'd0;
    end else if (take && is_config) begin
      packet_open <= !in_last;
      packet_type <= beat_type;
      if (!beat_index[7]) begin
        packet_index <= beat_index + 8'd1;
      end
    end
  end

  // local packets and flags
  logic write_program;
  logic write_settings;
  logic program_stopped;

  assign write_program = take && is_config && type_program && in_size;
  assign write_settings = take && is_config && type_settings && in_size;

  // A program that reaches END has used a COMMIT for each of its jobs, so a permit still pending
  // at its status beat belongs to the next program. At program_done the scheduler still selects
  // the instruction that ended the program, and any opcode but END means it stopped on an error.
  assign program_stopped = program_done && program_instruction[31:28] != OP_END;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      program_start <= 1'b0;
      program_running <= 1'b0;
      permit_pending <= 1'b0;
      scalars_valid <= 1'b0;
      limbs_minus_one <= 2'd0;
      tiles_minus_one <= 8'd0;
    end else begin
      program_start <= take && is_config && type_program && in_last;
      if (take && is_config && type_program && in_last) begin
        program_running <= 1'b1;
      end else if (program_done) begin
        program_running <= 1'b0;
      end
      if (take && is_config && first && type_commit) begin
        permit_pending <= 1'b1;
      end else if (job_start || program_stopped) begin
        permit_pending <= 1'b0;
      end
      if (bist_run_start) begin
        scalars_valid <= 1'b0;
      end else if (take && is_config && beat_type == PKT_SCALARS && beat_index == 8'd127) begin
        scalars_valid <= 1'b1;
      end
      if (write_settings) begin
        limbs_minus_one <= in_data[1:0];
        tiles_minus_one <= in_data[9:2];
      end
    end
  end

  // data beats of the job that FETCH announces
  logic [10:0] limb_tiles;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limb_tiles <= 11'd1;
    end else begin
      limb_tiles <= ({3'd0, tiles_minus_one} + 11'd1) * ({9'd0, limbs_minus_one} + 11'd1);
    end
  end

  assign job_beats = job_baby ? {limb_tiles, 11'd0} : {2'd0, limb_tiles, 9'd0};

  // credits for the partitions' operand buffers
  // A send is taken from the counts one cycle later, so no count lies on the path from the
  // beat's decode to its send. The cycle's own send is allowed for in the check instead.
  logic sent;
  logic [LANES-1:0] credit_available;

  assign all_credit = &credit_available;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= 1'b0;
    end else begin
      sent <= send;
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_credit
    logic [CREDIT_BITS-1:0] count;

    assign credit_available[k] = count > CREDIT_BITS'(1) || (count == CREDIT_BITS'(1) && !sent);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= CREDIT_BITS'(OP_BUFFER_DEPTH);
      end else if (sent && !credit_return[k]) begin
        count <= count - 1'b1;
      end else if (!sent && credit_return[k]) begin
        count <= count + 1'b1;
      end
    end

    credit_no_underflow: assert property (@(posedge clk) disable iff (!rst_n) !sent || count != '0);
    credit_no_overflow: assert property (@(posedge clk) disable iff (!rst_n) count <= CREDIT_BITS'(OP_BUFFER_DEPTH));
  end

  // program memory, 14 instructions in each of the first two beats and 4 in the third
  logic [447:0] program_beat0;
  logic [447:0] program_beat1;
  logic [127:0] program_beat2;
  logic [31:0] program_valid;
  logic [2:0] program_write;
  logic [2:0] program_clock;

  assign program_write[0] = write_program && beat_index[1:0] == 2'd0;
  assign program_write[1] = write_program && beat_index[1:0] == 2'd1;
  assign program_write[2] = write_program && beat_index[1:0] == 2'd2;

  for (genvar g = 0; g < 3; g++) begin : g_program_gate
    peu_clock_gate u_gate (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .enable(program_write[g]),
      .gated_clk(program_clock[g])
    );
  end

  always_ff @(posedge program_clock[0]) begin
    program_beat0 <= in_data;
  end

  always_ff @(posedge program_clock[1]) begin
    program_beat1 <= in_data;
  end

  always_ff @(posedge program_clock[2]) begin
    program_beat2 <= in_data[127:0];
  end

  // instructions that the last packet did not carry read as END
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      program_valid <= 32'd0;
    end else if (program_write[0]) begin
      program_valid <= 32'h0000_3FFF;
    end else if (program_write[1]) begin
      program_valid[27:14] <= 14'h3FFF;
    end else if (program_write[2]) begin
      program_valid[31:28] <= 4'hF;
    end
  end

  logic [31:0] program_word [32];

  for (genvar n = 0; n < 32; n++) begin : g_program_word
    if (n < 14) begin : g_beat0
      assign program_word[n] = program_beat0[32 * n +: 32];
    end else if (n < 28) begin : g_beat1
      assign program_word[n] = program_beat1[32 * (n - 14) +: 32];
    end else begin : g_beat2
      assign program_word[n] = program_beat2[32 * (n - 28) +: 32];
    end
  end

  // The scheduler's program counter is one-hot, which keeps the read to an AND-OR of 32 words.
  always_comb begin
    program_instruction = 32'd0;
    for (int n = 0; n < 32; n++) begin
      if (program_select[n] && program_valid[n]) begin
        program_instruction = program_instruction | program_word[n];
      end
    end
  end

  // error pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_bad_beat <= 1'b0;
      error_stray <= 1'b0;
    end else begin
      error_bad_beat <= take && (is_reserved || (is_config && first && type_unknown));
      error_stray <= take && is_data && !in_job;
    end
  end

endmodule
