// Operand source, result sink, engine and link monitors of the PEU testbench
//
// The engine model multiplies c0 with c0 and c1 with c1, element by element
// modulo the limb's prime, and leaves the data of RESCALE and DROP unchanged.
// The block never looks at product data, so this is enough to carry values
// through an evaluation. The engine reads its operands when its completion is
// accepted, as late as the protocol allows, and the source reads a job's
// operands only after the job's FETCH.
module peu_tb_models
  import peu_tb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  output logic [447:0] s_axis_tdata,
  output logic [7:0] s_axis_tuser,
  output logic s_axis_tlast,
  output logic s_axis_tvalid,
  input  logic s_axis_tready,

  input  logic [447:0] m_axis_tdata,
  input  logic [7:0] m_axis_tuser,
  input  logic m_axis_tlast,
  input  logic m_axis_tvalid,
  output logic m_axis_tready,

  input  logic [63:0] cmd_data,
  input  logic cmd_valid,
  output logic cmd_ready,
  output logic [15:0] cpl_data,
  output logic cpl_valid,
  input  logic cpl_ready
);

  // scratchpad of the accelerator and the state that the partitions hold
  logic [55:0] scratch [32 * SLOT_WORDS];
  int writer [32];
  logic [27:0] modulus [8][4];
  logic [27:0] inverse [8][4];
  logic [27:0] constant [8][32];
  logic [27:0] scalar [8][256];
  logic [27:0] step [8][12];

  // queues between the script and the stream models
  beat_t beats [$];
  result_t results [$];

  // segment bookkeeping
  int first_program;
  int first_job;
  logic [63:0] commands [$];
  int program_end [MAX_PROGRAMS];
  int command_pointer;
  int commits;
  int programs_sent;
  int statuses_presented;
  int operand_jobs;
  bit abort;
  logic [63:0] digest;

  // slot table as seen on the links
  int readers [32];
  int pending [32];
  logic [15:0] outstanding;
  logic [15:0] freed_previous;
  logic [15:0] freed_now;
  logic [63:0] tag_command [16];
  int tag_serial [16];
  int command_serial;
  bit job_active;
  int job_index;
  logic [63:0] job_fetch;

  // engine
  longint unsigned engine_due [16];
  bit engine_queued [16];
  bit cpl_presenting;
  bit cpl_stale;
  bit inject_request;
  longint unsigned hold_release;
  int keep_tag;
  int keep_until;
  int keep_cycles;
  bit keep_counting;
  longint unsigned keep_release;
  logic [15:0] stale_tags;

  // snapshots of the previous edge
  logic previous_cmd_valid;
  logic previous_cmd_ready;
  logic [63:0] previous_cmd_data;
  logic previous_m_valid;
  logic previous_m_ready;
  logic [447:0] previous_m_data;
  logic [7:0] previous_m_user;
  logic previous_m_last;
  logic previous_s_valid;
  logic previous_s_ready;
  bit in_packet;
  int release_cycles;
  bit cpl_ready_seen;
  bit status_seen;
  int gap;
  bit reset_seen;
  bit job_result_seen;
  int last_program;
  int perturb_kind [$];
  int perturb_index [$];
  int perturb_arg [$];
  logic [7:0] unchecked_lanes;

  function automatic string where();
    return $sformatf("[cycle %0d, segment %0d]", cycle, segment_running);
  endfunction

  function automatic int lowest_zero(logic [15:0] bits);
    for (int n = 0; n < 16; n++)
      if (!bits[n])
        return n;
    return -1;
  endfunction

  // bench view of configuration writes

  function automatic void write_values(logic [5:0] packet, int lane, int number, logic [27:0] value);
    case (packet)
      PKT_MODULI: if (number < 4) begin
        modulus[lane][number] = value;
        inverse[lane][number] = montgomery_inverse(value);
      end
      PKT_CONSTANTS: if (number < 32) constant[lane][number] = value;
      PKT_SCALARS: if (number < 256) scalar[lane][number] = value;
      PKT_STEP: if (number < 12) step[lane][number] = value;
      default: ;
    endcase
  endfunction

  // reference results

  function automatic void baby_results(logic [55:0] words [8][8], int limb, output logic [55:0] sums [8][8]);
    logic [27:0] q;
    logic [27:0] r;
    logic [27:0] c0;
    logic [27:0] c1;
    logic [27:0] a;
    for (int k = 0; k < 8; k++) begin
      q = modulus[k][limb];
      r = inverse[k][limb];
      for (int i = 0; i < 8; i++) begin
        c0 = constant[k][8 * limb + i] % q;
        c1 = '0;
        for (int j = 0; j < 8; j++) begin
          a = scalar[k][64 * limb + 8 * j + i];
          c0 = addmod(c0, mulred(words[j][k][27:0], a, q, r), q);
          c1 = addmod(c1, mulred(words[j][k][55:28], a, q, r), q);
        end
        sums[i][k] = {c1, c0};
      end
    end
  endfunction

  function automatic logic [447:0] linear_result(logic [447:0] x1, logic [447:0] x2, int limb);
    logic [447:0] y;
    logic [27:0] q;
    logic [27:0] r;
    logic [27:0] c0;
    logic [27:0] c1;
    for (int k = 0; k < 8; k++) begin
      q = modulus[k][limb];
      r = inverse[k][limb];
      c0 = addmod(step[k][3 * limb] % q, mulred(x1[56 * k +: 28], step[k][3 * limb + 1], q, r), q);
      c0 = addmod(c0, mulred(x2[56 * k +: 28], step[k][3 * limb + 2], q, r), q);
      c1 = addmod(mulred(x1[56 * k + 28 +: 28], step[k][3 * limb + 1], q, r),
                  mulred(x2[56 * k + 28 +: 28], step[k][3 * limb + 2], q, r), q);
      y[56 * k +: 56] = {c1, c0};
    end
    return y;
  endfunction

  // engine data, read when the completion is accepted

  function automatic void engine_execute(int tag);
    logic [63:0] command;
    int dst;
    int a;
    int b;
    int limb;
    logic [27:0] q;
    logic [55:0] x;
    logic [55:0] y;
    command = tag_command[tag];
    dst = int'(command[55:51]);
    a = int'(command[50:46]);
    b = int'(command[45:41]);
    if (writer[a] != 0 && writer[a] != tag_serial[tag])
      fail($sformatf("%s engine read slot %0d for tag %0d while it has a pending write", where(), a, tag));
    if (command[63:60] == CMD_MUL && writer[b] != 0 && writer[b] != tag_serial[tag])
      fail($sformatf("%s engine read slot %0d for tag %0d while it has a pending write", where(), b, tag));
    if (command[63:60] == CMD_MUL) begin
      for (int unit = 0; unit < UNITS; unit++) begin
        limb = unit % 4;
        for (int p = 0; p < 256; p++)
          for (int k = 0; k < 8; k++) begin
            q = modulus[k][limb];
            x = scratch[scratch_index(a, unit, p, k)];
            y = scratch[scratch_index(b, unit, p, k)];
            scratch[scratch_index(dst, unit, p, k)] = {mulmod(x[55:28], y[55:28], q), mulmod(x[27:0], y[27:0], q)};
          end
      end
    end else if (command[63:60] == CMD_RESCALE && dst != a) begin
      for (int n = 0; n < SLOT_WORDS; n++)
        scratch[dst * SLOT_WORDS + n] = scratch[a * SLOT_WORDS + n];
    end
    writer[dst] = 0;
  endfunction

  // segment start

  function automatic void clear_links();
    beats.delete();
    results.delete();
    outstanding = '0;
    freed_previous = '0;
    freed_now = '0;
    for (int s = 0; s < 32; s++) begin
      readers[s] = 0;
      pending[s] = 0;
      writer[s] = 0;
    end
    for (int t = 0; t < 16; t++)
      engine_queued[t] = 0;
    job_active = 0;
    digest = '0;
    job_result_seen = 0;
    job_result_beats = 0;
    cpl_presenting = 0;
    cpl_stale = 0;
    inject_request = 0;
    in_packet = 0;
    keep_tag = -1;
  endfunction

  function automatic void start_segment(int number);
    int base;
    base = segment_base[number];
    first_program = int'(case_words[base]);
    first_job = int'(case_words[base + 1]);
    last_program = (number + 1 < segment_count) ? int'(case_words[segment_base[number + 1]]) : program_count;
    commands.delete();
    for (int p = first_program; p < last_program; p++) begin
      for (int n = 0; n < command_length[p]; n++)
        commands.push_back(case_words[command_base[p] + n]);
      program_end[p] = commands.size();
    end
    command_pointer = 0;
    commits = 0;
    programs_sent = 0;
    statuses = 0;
    statuses_presented = 0;
    fetches = 0;
    job_ends = 0;
    operand_jobs = 0;
    job_operand_beats = 0;
    command_serial = 0;
    segment_running = number;
    segment_finished = 0;
    abort = 0;
    status_seen = 0;
  endfunction

  // link monitors, called at each rising edge with the values sampled before it

  // a command reads only slots with no pending write
  function automatic void check_source(logic [63:0] command, int slot);
    if (slot < 32 && pending[slot] != 0)
      fail($sformatf("%s command %016x reads slot %0d while it has a pending write", where(), command, slot));
  endfunction

  // a command writes only slots with no reader and no pending write
  function automatic void check_destination(logic [63:0] command, int slot);
    if (slot < 32 && (readers[slot] != 0 || pending[slot] != 0))
      fail($sformatf("%s command %016x writes slot %0d with readers %0d, pending %0d", where(), command, slot,
                     readers[slot], pending[slot]));
  endfunction

  function automatic void check_hazards(logic [63:0] command);
    int dst;
    int a;
    int b;
    dst = int'(command[55:51]);
    a = int'(command[50:46]);
    b = int'(command[45:41]);
    case (command[63:60])
      CMD_MUL: begin
        check_source(command, a);
        check_source(command, b);
        check_destination(command, dst);
      end
      CMD_RESCALE: begin
        check_source(command, a);
        check_destination(command, dst);
      end
      CMD_DROP: check_destination(command, dst);
      CMD_FETCH: begin
        if (command[40:39] == 2'b10) begin
          for (int j = 0; j < 8; j++) begin
            check_source(command, a + j);
            check_destination(command, dst + j);
          end
        end else begin
          check_source(command, a);
          check_source(command, b);
          check_destination(command, dst);
        end
        if (commits <= fetches)
          fail($sformatf("%s FETCH %016x with no COMMIT pending (%0d commits, %0d fetches)", where(), command,
                         commits, fetches));
        if (job_active)
          fail($sformatf("%s FETCH %016x while job %0d is still active", where(), command, job_index));
        if (bist_window)
          fail($sformatf("%s FETCH %016x during a BIST run", where(), command));
      end
      default: ;
    endcase
  endfunction

  function automatic void new_command(logic [63:0] command);
    logic [63:0] expected;
    int tag;
    int strict;
    int relaxed;
    int program_number;
    if (command_pointer >= commands.size()) begin
      fail($sformatf("%s unexpected command %016x", where(), command));
      return;
    end
    expected = commands[command_pointer];
    program_number = first_program;
    while (program_number < last_program - 1 && program_end[program_number] <= command_pointer)
      program_number++;
    if (program_number - first_program > statuses_presented)
      fail($sformatf("%s command %016x of program %0d before the status of program %0d", where(), command, program_number,
                     program_number - 1));
    if (command[63:60] == CMD_FETCH) begin
      if (command != expected)
        fail($sformatf("%s command %0d is %016x, expected %016x", where(), command_pointer, command, expected));
    end else begin
      if ({command[63:60], command[55:0]} != {expected[63:60], expected[55:0]})
        fail($sformatf("%s command %0d is %016x, expected %016x with any tag", where(), command_pointer, command,
                       expected));
      tag = int'(command[59:56]);
      strict = lowest_zero(outstanding);
      relaxed = lowest_zero(outstanding | freed_previous);
      if (strict < 0)
        fail($sformatf("%s command %016x issued with all 16 tags outstanding", where(), command));
      else if (tag != strict && tag != relaxed)
        fail($sformatf("%s command %016x has tag %0d, the lowest free tag is %0d (outstanding %04x)", where(),
                       command, tag, strict, outstanding));
    end
    if (command[63:60] == CMD_FETCH)
      fetch_cycle = cycle;
    check_hazards(command);
  endfunction

  function automatic void command_transfer(logic [63:0] command);
    int dst;
    int a;
    int b;
    int tag;
    dst = int'(command[55:51]);
    a = int'(command[50:46]);
    b = int'(command[45:41]);
    tag = int'(command[59:56]);
    command_pointer++;
    command_serial++;
    if (trace)
      $display("%s command %016x", where(), command);
    case (command[63:60])
      CMD_MUL, CMD_RESCALE, CMD_DROP: begin
        if (outstanding[tag]) begin
          fail($sformatf("%s command %016x reuses outstanding tag %0d", where(), command, tag));
          return;
        end
        outstanding[tag] = 1'b1;
        tag_command[tag] = command;
        tag_serial[tag] = command_serial;
        readers[a]++;
        if (command[63:60] == CMD_MUL)
          readers[b]++;
        pending[dst]++;
        writer[dst] = command_serial;
        engine_queued[tag] = 1;
        engine_due[tag] = cycle + longint'(engine_delay_min) +
          longint'($urandom_range(engine_delay_max - engine_delay_min));
        if (engine_delay_sweep > 0)
          engine_due[tag] = cycle + longint'(engine_delay_min + command_serial % engine_delay_sweep);
        if (command_serial == engine_slow_serial)
          engine_due[tag] = cycle + longint'(engine_slow_delay);
      end
      CMD_FETCH: begin
        job_active = 1;
        job_index = fetches;
        job_fetch = command;
        fetches++;
        job_references(command, 1);
      end
      default: fail($sformatf("%s command %016x has an unknown opcode", where(), command));
    endcase
  endfunction

  // A job reads eight basis slots and writes eight sums (baby step), or reads two slots and
  // writes one (linear), from its FETCH to its last result. The written slots have no engine
  // writer meanwhile (-1).
  function automatic void job_references(logic [63:0] fetch, int change);
    int dst;
    int a;
    int b;
    int count;
    dst = int'(fetch[55:51]);
    a = int'(fetch[50:46]);
    b = int'(fetch[45:41]);
    count = (fetch[40:39] == 2'b10) ? 8 : 1;
    for (int j = 0; j < count; j++) begin
      readers[a + j] += change;
      pending[dst + j] += change;
      writer[dst + j] = (change > 0) ? -1 : 0;
    end
    if (count == 1)
      readers[b] += change;
  endfunction

  function automatic void completion_accepted(logic [15:0] data);
    int tag;
    logic [63:0] command;
    tag = int'(data[3:0]);
    if (!outstanding[tag]) begin
      if (!cpl_stale)
        fail($sformatf("%s completion of tag %0d that is not outstanding, sent by the engine model", where(), tag));
      return;
    end
    if (cpl_stale)
      fail($sformatf("%s injected completion of tag %0d met a tag that the block had issued meanwhile", where(), tag));
    command = tag_command[tag];
    engine_execute(tag);
    readers[int'(command[50:46])]--;
    if (command[63:60] == CMD_MUL)
      readers[int'(command[45:41])]--;
    pending[int'(command[55:51])]--;
    outstanding[tag] = 1'b0;
    freed_now[tag] = 1'b1;
    engine_queued[tag] = 0;
  endfunction

  function automatic void job_end();
    logic [63:0] expected_digest;
    job_references(job_fetch, -1);
    expected_digest = case_words[job_base + 3 * (first_job + job_index) + 2];
    if (digest != expected_digest)
      fail($sformatf("%s job %0d results digest %016x, the reference model gives %016x", where(),
                     first_job + job_index, digest, expected_digest));
    digest = '0;
    job_active = 0;
    job_ends++;
    if (engine_job_end_window > 0)
      hold_release = cycle + longint'(job_ends % engine_job_end_window);
    if (trace)
      $display("%s job %0d ended", where(), first_job + job_index);
  endfunction

  function automatic void result_transfer(logic [447:0] data, logic [7:0] user, logic last);
    result_t expected;
    logic [15:0] status;
    logic [447:0] checked;
    int program_number;
    if (results.size() == 0) begin
      program_number = first_program + statuses;
      status = (program_number < last_program) ? status_expected[program_number] : 16'hFFFF;
      if (user != 8'h80 || last != 1'b1 || data != {432'h0, status})
        fail($sformatf("%s status beat of program %0d: tuser %02x tlast %b lane 0 %014x, rest %s; expected tuser 80, tlast 1, errors %03x",
                       where(), program_number, user, last, data[55:0], (data[447:16] == '0) ? "zero" : "not zero",
                       status));
      else
        note($sformatf("%s status of program %0d: errors %03x", where(), program_number, data[15:0]));
      statuses++;
      status_seen = 0;
      return;
    end
    expected = results.pop_front();
    checked = '1;
    if (trace && (expected.position == 0 || expected.job_last))
      $display("%s job %0d slot %0d unit %0d position %0d tuser %02x: %0s", where(), first_job + int'(expected.job),
               expected.slot, expected.unit, expected.position, user, lane_differences(data, ~data));
    for (int k = 0; k < 8; k++)
      if (expected.unchecked[k])
        checked[56 * k +: 56] = '0;
    expected.data &= checked;
    if (user != expected.user || last != expected.last || (data & checked) != expected.data)
      fail($sformatf("%s job %0d result slot %0d unit %0d position %0d: tuser %02x tlast %b, expected tuser %02x tlast %b%s",
                     where(), first_job + int'(expected.job), expected.slot, expected.unit, expected.position, user,
                     last, expected.user, expected.last, ((data & checked) == expected.data) ? "" :
                     $sformatf(", lane data %0s", lane_differences(data & checked, expected.data))));
    for (int k = 0; k < 8; k++) begin
      scratch[scratch_index(int'(expected.slot), int'(expected.unit), int'(expected.position), k)] = data[56 * k +: 56];
      digest = mix64(digest ^ {8'h0, data[56 * k +: 56] & checked[56 * k +: 56]});
    end
    if (last)
      tlast_cycles.push_back(cycle);
    if (!job_result_seen)
      job_first_cycles.push_back(cycle);
    job_result_seen = 1;
    job_result_beats++;
    if (expected.job_last) begin
      job_last_cycles.push_back(cycle);
      job_result_seen = 0;
      job_result_beats = 0;
      job_end();
    end
  endfunction

  function automatic string lane_differences(logic [447:0] got, logic [447:0] want);
    string text;
    text = "";
    for (int k = 0; k < 8; k++)
      if (got[56 * k +: 56] != want[56 * k +: 56])
        text = {text, $sformatf("%0d:%014x/%014x ", k, got[56 * k +: 56], want[56 * k +: 56])};
    return text;
  endfunction

  function automatic void status_presented();
    int program_number;
    program_number = first_program + statuses_presented;
    if (program_number >= last_program) begin
      fail($sformatf("%s status beat with no program left in the segment", where()));
      return;
    end
    if (command_pointer < program_end[program_number])
      fail($sformatf("%s status of program %0d before all of its commands (%0d of %0d issued)", where(), program_number,
                     command_pointer, program_end[program_number]));
    if (outstanding != 0)
      fail($sformatf("%s status of program %0d with tags %04x outstanding", where(), program_number, outstanding));
    if (job_active)
      fail($sformatf("%s status of program %0d while job %0d is active", where(), program_number, job_index));
    statuses_presented++;

    // A program that stopped on an error may leave a permit unused, and its status beat discards
    // it. One that reached END has used a COMMIT for each of its jobs, so a COMMIT taken since
    // then belongs to the next program and stays.
    if (program_stopped[program_number])
      commits = fetches;
  endfunction

  // the first beat of a configuration packet must wait while its packet may not take effect
  function automatic void source_transfer(beat_t beat);
    bit held;
    logic [5:0] packet;
    packet = beat.user[5:0];
    if (bist_window)
      fail($sformatf("%s operand stream beat accepted during a BIST run (tuser %02x)", where(), beat.user));
    held = 0;
    if (beat.user[7:6] == KIND_CONFIG && !in_packet) begin
      if (packet inside {PKT_MODULI, PKT_CONSTANTS, PKT_SCALARS, PKT_STEP, PKT_COMMIT})
        held = job_active || commits > fetches;
      else if (packet inside {PKT_PROGRAM, PKT_SETTINGS})
        held = programs_sent > statuses_presented;
      if (held)
        fail($sformatf("%s first beat of a configuration packet of type %02x accepted while it must be held (%s)",
                       where(), packet, job_active ? "job active" : (commits > fetches) ? "permit pending" :
                       "program running"));
    end
    if (trace && beat.user[7:6] == KIND_CONFIG)
      $display("%s configuration beat of type %02x taken%s", where(), packet, beat.last ? ", last" : "");
    in_packet = beat.user[7:6] == KIND_CONFIG && !beat.last;
    if (beat.commit) begin
      commits++;
      commit_serial++;
      commit_cycle = cycle;
    end
    if (beat.program_end) begin
      programs_sent++;
      program_cycle = cycle;
    end
  endfunction

  // no handshake completes while the block is in reset
  function automatic void expect_closed(string when);
    if (s_axis_tready || m_axis_tvalid || cmd_valid || cpl_ready)
      fail($sformatf("%s handshake output high %s: s_axis_tready %b m_axis_tvalid %b cmd_valid %b cpl_ready %b",
                     where(), when, s_axis_tready, m_axis_tvalid, cmd_valid, cpl_ready));
  endfunction

  // per-edge models

  always @(posedge clk) begin
    bit new_cmd;
    cycle++;
    freed_now = '0;

    // At power-up rst_n is low from time 0, so the outputs are judged from the first edge after
    // one in reset; nothing is judged before.
    if (!rst_n) begin
      if (reset_seen)
        expect_closed("in reset");
      reset_seen = 1;
      s_axis_tvalid <= 1'b0;
      cpl_valid <= 1'b0;
      release_cycles = 0;
      cpl_ready_seen = 0;
    end else if (reset_seen) begin
      release_cycles++;

      // held transfers
      if (previous_cmd_valid && !previous_cmd_ready && (!cmd_valid || cmd_data != previous_cmd_data))
        fail($sformatf("%s command %016x changed or withdrawn before its transfer", where(), previous_cmd_data));
      if (previous_m_valid && !previous_m_ready &&
          (!m_axis_tvalid || m_axis_tdata != previous_m_data || m_axis_tuser != previous_m_user ||
           m_axis_tlast != previous_m_last))
        fail($sformatf("%s result beat changed or withdrawn before its transfer", where()));

      // completion ready whenever out of reset
      if (cpl_ready)
        cpl_ready_seen = 1;
      else if (cpl_ready_seen || release_cycles > 40)
        fail($sformatf("%s cpl_ready low out of reset", where()));

      // new command, judged against the state before this edge
      new_cmd = cmd_valid && !(previous_cmd_valid && !previous_cmd_ready);
      if (new_cmd && segment_running >= 0)
        new_command(cmd_data);

      // a status beat is judged when it first shows
      if (m_axis_tvalid && !(previous_m_valid && !previous_m_ready) && results.size() == 0 && !status_seen) begin
        status_seen = 1;
        status_presented();
      end

      // transfers at this edge
      if (cpl_valid && cpl_ready) begin
        completion_accepted(cpl_data);
        cpl_valid <= 1'b0;
        cpl_presenting = 0;
        cpl_stale = 0;
      end
      if (cmd_valid && cmd_ready)
        command_transfer(cmd_data);
      if (m_axis_tvalid && m_axis_tready)
        result_transfer(m_axis_tdata, m_axis_tuser, m_axis_tlast);
      if (s_axis_tvalid && s_axis_tready) begin
        source_transfer(beats.pop_front());
        gap = ($urandom_range(99) < source_gap_percent) ? $urandom_range(source_gap_max, 1) : 0;
      end

      // operand stream
      if (!s_axis_tvalid || s_axis_tready) begin
        if (gap > 0)
          gap--;
        if (beats.size() > 0 && gap == 0) begin
          s_axis_tvalid <= 1'b1;
          s_axis_tdata <= beats[0].data;
          s_axis_tuser <= beats[0].user;
          s_axis_tlast <= beats[0].last;
        end else begin
          s_axis_tvalid <= 1'b0;
          s_axis_tdata <= {14{$urandom()}};
          s_axis_tuser <= 8'($urandom());
          s_axis_tlast <= 1'($urandom());
        end
      end

      // completions
      if (!cpl_presenting) begin
        int chosen;
        chosen = -1;
        if (inject_request) begin
          if (stale_tags != 0)
            chosen = lowest_zero(~stale_tags);
          else if (outstanding != 16'hFFFF)
            chosen = 15 - lowest_zero({<<{outstanding}});
          stale_tags = '0;
          inject_request = 0;
          if (chosen >= 0) begin
            cpl_stale = 1;
            cpl_presenting = 1;
            cpl_valid <= 1'b1;
            cpl_data <= {12'($urandom()), 4'(chosen)};
          end
        end else begin
          if (engine_hold_count > 0 && $countones(outstanding) >= engine_hold_count) begin
            hold_release = cycle + longint'(engine_hold_cycles);
            engine_hold_count = 0;
          end
        end
        // a kept tag completes only after the given number of commands and then a delay
        if (keep_tag >= 0 && keep_counting && command_pointer >= keep_until) begin
          keep_release = cycle + longint'(keep_cycles);
          keep_counting = 0;
        end
        if (keep_tag >= 0 && !keep_counting && cycle >= keep_release)
          keep_tag = -1;
        if (!cpl_stale && engine_hold_count == 0 && cycle >= hold_release &&
            !(engine_job_end_window > 0 && job_active)) begin
          for (int t = 0; t < 16; t++)
            if (engine_queued[t] && engine_due[t] <= cycle && t != keep_tag &&
                (chosen < 0 || engine_due[t] < engine_due[chosen]))
              chosen = t;
          if (chosen >= 0) begin
            cpl_presenting = 1;
            cpl_valid <= 1'b1;
            cpl_data <= {12'($urandom()), 4'(chosen)};
          end
        end
        if (chosen < 0) begin
          cpl_valid <= 1'b0;
          cpl_data <= 16'($urandom());
        end
      end
    end

    // ready signals of the sink and the engine
    m_axis_tready <= !sink_stall && ($urandom_range(99) < sink_ready_percent);
    cmd_ready <= $urandom_range(99) < engine_ready_percent;

    freed_previous = freed_now;
    previous_cmd_valid = cmd_valid;
    previous_cmd_ready = cmd_ready;
    previous_cmd_data = cmd_data;
    previous_m_valid = m_axis_tvalid;
    previous_m_ready = m_axis_tready;
    previous_m_data = m_axis_tdata;
    previous_m_user = m_axis_tuser;
    previous_m_last = m_axis_tlast;
  end

  // a core reset drops the state of every partner, as ARESETn does
  always @(negedge rst_n) begin
    reset_seen = 1;
    #(1ps);
    expect_closed("right after rst_n fell");
    stale_tags = outstanding;
    abort = 1;
    s_axis_tvalid <= 1'b0;
    cpl_valid <= 1'b0;
    clear_links();
    previous_cmd_valid = 0;
    previous_m_valid = 0;
  end

  always @(negedge clk) begin
    if (!rst_n && reset_seen)
      expect_closed("in reset between clock edges");
  end

  // source script

  task automatic wait_cycles(int count);
    repeat (count) begin
      @(negedge clk);
      if (abort)
        return;
    end
  endtask

  task automatic wait_room();
    while (beats.size() > 48 && !abort)
      @(negedge clk);
  endtask

  function automatic int progress(int which);
    case (which)
      0: return fetches;
      1: return statuses;
      default: return job_ends;
    endcase
  endfunction

  task automatic wait_for(string what, int which, int target);
    longint unsigned start;
    start = cycle;
    while (progress(which) < target && !abort) begin
      @(negedge clk);
      if (cycle - start > 400000) begin
        fail($sformatf("%s stuck waiting for %s", where(), what));
        abort = 1;
      end
    end
  endtask

  task automatic send_config(logic [5:0] packet, int set, int count, bit written);
    beat_t beat;
    int size;
    size = packet_size(packet);
    if (count == 0)
      count = size;
    for (int b = 0; b < count && !abort; b++) begin
      beat = '0;
      beat.user = {KIND_CONFIG, packet};
      beat.last = (b == count - 1);
      for (int k = 0; k < 8; k++) begin
        if (size == 0 || b >= size) begin
          beat.data[56 * k +: 56] = raw_word(32'(b * 8 + k), k);
        end else begin
          beat.data[56 * k +: 28] = case_value(set, packet, k, 2 * b);
          beat.data[56 * k + 28 +: 28] = case_value(set, packet, k, 2 * b + 1);
          if (written) begin
            write_values(packet, k, 2 * b, case_value(set, packet, k, 2 * b));
            write_values(packet, k, 2 * b + 1, case_value(set, packet, k, 2 * b + 1));
          end
        end
      end
      beats.push_back(beat);
      wait_room();
    end
  endtask

  task automatic send_program(int number, int count);
    beat_t beat;
    int n;
    if (count == 0)
      count = (program_length[number] + 13) / 14;
    if (count == 0)
      count = 1;
    for (int b = 0; b < count; b++) begin
      beat = '0;
      beat.user = {KIND_CONFIG, PKT_PROGRAM};
      beat.last = (b == count - 1);
      beat.program_end = beat.last;
      for (int slot = 0; slot < 14; slot++) begin
        n = 14 * b + slot;
        if (n < program_length[number])
          beat.data[32 * slot +: 32] = case_words[program_base[number] + n][31:0];
      end
      beats.push_back(beat);
    end
  endtask

  task automatic send_operands(int flags);
    logic [63:0] record;
    int job;
    int kind;
    int a;
    int b;
    int dst;
    int limbs;
    int tiles;
    int per_position;
    int outputs;
    int beat_number;
    int unit;
    beat_t position_beats [8];
    beat_t swap;
    logic [55:0] words [8][8];
    logic [55:0] sums [8][8];
    logic [447:0] linear;
    result_t result;

    wait_for("a FETCH", 0, operand_jobs + 1);
    if (abort)
      return;
    job = first_job + operand_jobs;
    record = case_words[job_base + 3 * job];
    kind = int'(record[63:56]);
    dst = int'(record[52:48]);
    a = int'(record[44:40]);
    b = int'(record[36:32]);
    limbs = int'(record[31:24]);
    tiles = int'(record[23:16]);
    per_position = (kind == 2) ? 8 : 2;
    outputs = (kind == 2) ? 8 : 1;
    beat_number = 0;
    job_operand_beats = 0;
    for (int s = 0; s < 32; s++)
      if ((kind == 2 && s >= a && s < a + 8) || (kind == 1 && (s == a || s == b)))
        if (writer[s] > 0)
          fail($sformatf("%s operands of job %0d read from slot %0d, which has a pending write", where(), job, s));

    for (int t = 0; t < tiles && !abort; t++)
      for (int limb = 0; limb < limbs && !abort; limb++) begin
        unit = 4 * t + limb;
        for (int p = 0; p < 256 && !abort; p++) begin
          for (int n = 0; n < per_position; n++) begin
            position_beats[n] = '0;
            if (kind == 2) begin
              position_beats[n].user = {KIND_TILE, 3'(n), 1'b0, 2'(limb)};
              for (int k = 0; k < 8; k++)
                position_beats[n].data[56 * k +: 56] = scratch[scratch_index(a + n, unit, p, k)];
            end else begin
              position_beats[n].user = {KIND_LINEAR, 3'b000, 1'(n), 2'(limb)};
              for (int k = 0; k < 8; k++)
                position_beats[n].data[56 * k +: 56] = scratch[scratch_index(n == 0 ? a : b, unit, p, k)];
            end
            position_beats[n].last = 1'($urandom());
          end
          for (int e = 0; e < perturb_kind.size(); e++) begin
            int local_index;
            local_index = perturb_index[e] - beat_number;
            if (local_index >= 0 && local_index < per_position) begin
              if (perturb_kind[e] == 1 && local_index + 1 < per_position) begin
                swap = position_beats[local_index];
                position_beats[local_index] = position_beats[local_index + 1];
                position_beats[local_index + 1] = swap;
              end else if (perturb_kind[e] == 2)
                position_beats[local_index].user[5:0] ^= 6'(perturb_arg[e]);
            end
          end
          beat_number += per_position;
          if (trace && p == 0)
            for (int n = 0; n < per_position; n++)
              $display("%s job %0d operand %0d: %0s", where(), job, n,
                       lane_differences(position_beats[n].data, ~position_beats[n].data));

          for (int n = 0; n < per_position; n++) begin
            beats.push_back(position_beats[n]);
            for (int k = 0; k < 8; k++)
              words[n][k] = position_beats[n].data[56 * k +: 56];
          end

          // eight sums of a baby step, or one linear result, for slots from dst on
          if (kind == 2) begin
            baby_results(words, limb, sums);
          end else begin
            linear = linear_result(position_beats[0].data, position_beats[1].data, limb);
            for (int k = 0; k < 8; k++)
              sums[0][k] = linear[56 * k +: 56];
          end
          for (int i = 0; i < outputs; i++) begin
            result = '0;
            for (int k = 0; k < 8; k++)
              result.data[56 * k +: 56] = sums[i][k];
            result.user = (kind == 2) ? {KIND_TILE, 3'(i), 1'b0, 2'(limb)} : {KIND_LINEAR, 3'b000, 1'b0, 2'(limb)};
            result.last = (p == 255 && i == outputs - 1);
            result.job_last = (t == tiles - 1 && limb == limbs - 1 && p == 255 && i == outputs - 1);
            result.slot = 5'(dst + i);
            result.unit = 4'(unit);
            result.position = 8'(p);
            result.job = 8'(operand_jobs);
            result.unchecked = unchecked_lanes;
            results.push_back(result);
          end
          job_operand_beats += per_position;
          wait_room();
        end
      end
    if (flags[0]) begin
      beat_t stray;
      stray = '0;
      stray.user = (kind == 2) ? {KIND_TILE, 3'd0, 1'b0, 2'd0} : {KIND_LINEAR, 3'd0, 1'b0, 2'd0};
      for (int k = 0; k < 8; k++)
        stray.data[56 * k +: 56] = raw_word(32'h5717, k);
      beats.push_back(stray);
    end
    perturb_kind.delete();
    perturb_index.delete();
    perturb_arg.delete();
    unchecked_lanes = '0;
    operand_jobs++;
  endtask

  task automatic run_segment(int number);
    logic [63:0] op;
    logic [7:0] code;
    int base;
    beat_t beat;
    base = segment_base[number];
    perturb_kind.delete();
    perturb_index.delete();
    perturb_arg.delete();
    unchecked_lanes = '0;
    for (int n = 2; n < segment_length[number] && !abort; n++) begin
      op = case_words[base + n];
      code = op[63:56];
      case (code)
        SCR_INIT: begin
          int first;
          int count;
          int set;
          first = int'(op[55:48]);
          count = int'(op[47:40]);
          set = int'(op[39:32]);
          for (int s = first; s < first + count; s++) begin
            for (int unit = 0; unit < UNITS; unit++)
              for (int p = 0; p < 256; p++)
                for (int k = 0; k < 8; k++)
                  scratch[scratch_index(s, unit, p, k)] =
                    data_word(op[31:0], s, unit, p, k, case_value(set, PKT_MODULI, k, unit % 4));
            writer[s] = 0;
          end
        end
        SCR_CFG: send_config(op[53:48], int'(op[47:40]), int'(op[31:0]), 1);
        SCR_CFG_UNWRITTEN: send_config(op[53:48], int'(op[47:40]), int'(op[31:0]), 0);
        SCR_PROGRAM: send_program(int'(op[55:40]), int'(op[31:0]));
        SCR_SETTINGS: begin
          beat = '0;
          beat.data = {14{$urandom()}};
          beat.data[9:0] = {8'(int'(op[15:8]) - 1), 2'(int'(op[7:0]) - 1)};
          beat.user = {KIND_CONFIG, PKT_SETTINGS};
          beat.last = 1'b1;
          beats.push_back(beat);
        end
        SCR_COMMIT: begin
          beat = '0;
          beat.data = {14{$urandom()}};
          beat.user = {KIND_CONFIG, PKT_COMMIT};
          beat.last = 1'b1;
          beat.commit = 1'b1;
          beats.push_back(beat);
        end
        SCR_OPERANDS: send_operands(int'(op[31:0]));
        SCR_PERTURB: begin
          perturb_kind.push_back(int'(op[55:48]));
          perturb_index.push_back(int'(op[47:24]));
          perturb_arg.push_back(int'(op[23:0]));
        end
        SCR_RAW: begin
          beat = '0;
          for (int k = 0; k < 8; k++)
            beat.data[56 * k +: 56] = raw_word(op[31:0], k);
          beat.user = op[55:48];
          beat.last = op[40];
          beats.push_back(beat);
        end
        SCR_WAIT_STATUS: wait_for("a status beat", 1, int'(op[31:0]) - first_program + 1);
        SCR_DELAY: wait_cycles(int'(op[31:0]));
        SCR_EVENT: source_events[int'(op[3:0])] = 1;
        SCR_WAIT: begin
          while (!control_events[int'(op[3:0])] && !abort)
            @(negedge clk);
          control_events[int'(op[3:0])] = 0;
        end
        SCR_DRAIN: begin
          while ((beats.size() > 0 || s_axis_tvalid) && !abort)
            @(negedge clk);
        end
        SCR_HOLD: begin
          engine_hold_count = int'(op[47:40]);
          engine_hold_cycles = int'(op[31:0]);
        end
        SCR_KEEP: begin
          keep_tag = int'(op[51:48]);
          keep_until = command_pointer + int'(op[47:40]);
          keep_cycles = int'(op[31:0]);
          keep_counting = 1;
        end
        SCR_ENGINE: begin
          engine_ready_percent = int'(op[55:48]);
          engine_delay_min = int'(op[47:40]);
          engine_delay_max = int'(op[39:32]);
          engine_delay_sweep = int'(op[31:0]);
        end
        SCR_FAULT: begin
          if (int'(op[47:40]) != fault_lane || int'(op[39:32]) != fault_memory || int'(op[15:8]) != fault_bit ||
              int'(op[7:0]) != fault_kind)
            fail($sformatf("%s the case expects bit %0d of memory %0d of partition %0d faulty (kind %0d), the plusargs give bit %0d of memory %0d of partition %0d (kind %0d)",
                           where(), int'(op[15:8]), int'(op[39:32]), int'(op[47:40]), int'(op[7:0]), fault_bit,
                           fault_memory, fault_lane, fault_kind));
          unchecked_lanes = 8'b1 << op[42:40];
        end
        SCR_CPL_INJECT: inject_request = 1;
        SCR_BIST_MARK: ;
        SCR_WAIT_JOB: wait_for("the end of a job", 2, int'(op[31:0]) - first_job + 1);
        SCR_END: break;
        default: fail($sformatf("%s unknown script operation %016x", where(), op));
      endcase
    end
  endtask

  initial begin
    int number;
    segment_running = -1;
    segment_finished = 0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    cmd_ready = 1'b0;
    cpl_valid = 1'b0;
    cpl_data = '0;
    digest = '0;
    stale_tags = '0;
    unchecked_lanes = '0;
    reset_seen = 0;
    abort = 0;
    first_program = 0;
    first_job = 0;
    last_program = 0;
    command_pointer = 0;
    commits = 0;
    programs_sent = 0;
    statuses_presented = 0;
    operand_jobs = 0;
    command_serial = 0;
    job_index = 0;
    job_fetch = '0;
    status_seen = 0;
    hold_release = 0;
    release_cycles = 0;
    cpl_ready_seen = 0;
    gap = 0;
    for (int k = 0; k < 8; k++)
      for (int l = 0; l < 4; l++) begin
        modulus[k][l] = 28'd134348801;
        inverse[k][l] = montgomery_inverse(28'd134348801);
      end
    clear_links();
    previous_cmd_valid = 0;
    previous_cmd_ready = 0;
    previous_m_valid = 0;
    previous_m_ready = 0;
    previous_cmd_data = '0;
    previous_m_data = '0;
    previous_m_user = '0;
    previous_m_last = 0;
    forever begin
      @(negedge clk);
      if (segment_request >= 0 && rst_n) begin
        number = segment_request;
        segment_request = -1;
        start_segment(number);
        run_segment(number);
        if (!abort)
          segment_finished = 1;
      end
    end
  end

endmodule
