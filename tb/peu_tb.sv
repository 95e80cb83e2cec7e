// Self-checking top-level testbench of the PEU (+test=NAME, +seed=N, +period_ns=T)
module peu_tb;
  import peu_tb_pkg::*;

  localparam logic [31:0] IDCODE_VALUE = 32'h10E70001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_CONTROL = 4'b1000;
  localparam logic [3:0] IR_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam int TCK_PS = 20000;
  localparam int MARCH_CYCLES = 2560;
  // A COMMIT held by a run is accepted within this many cycles after the run's 2,560 March
  // operations: the START crossing, the pipeline to the partitions and back, and the input
  // register. A run measures 14.
  localparam int RUN_MARGIN = 64;
  localparam int BIST_LIMIT = 3000;
  localparam int STREAM_LIMIT = 6000;
  // cycles from the falling TCK edge in Update-DR to a run that has stopped s_axis
  localparam int START_CYCLES = 8;
  localparam int COMMIT_FIRST = -8;

  // Both resets are asserted from time 0 and nothing changes at time 0, so a random start
  // state gives no edge before the first clock.
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic tck;
  logic tck_free = 1'b0;
  bit tck_held = 1'b0;
  bit tck_stopped = 1'b0;
  logic trst_n = 1'b0;

  logic [447:0] s_axis_tdata;
  logic [7:0] s_axis_tuser;
  logic s_axis_tlast;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic [447:0] m_axis_tdata;
  logic [7:0] m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic [63:0] cmd_data;
  logic cmd_valid;
  logic cmd_ready;
  logic [15:0] cpl_data;
  logic cpl_valid;
  logic cpl_ready;
  logic tms;
  logic tdi;
  logic tdo;
  logic scan_en;
  logic test_mode = 1'b0;
  logic [67:0] scan_in;
  logic [67:0] scan_out;

  string test;
  string fault_path;
  string fault_kind_name;
  logic [71:0] march_failures = '0;
  int seed;
  real period_ns;
  int period_ps;
  int high_ps;
  int tck_phase_ps;
  longint unsigned cycle_limit = 400000;
  longint unsigned tile;
  longint unsigned gap_limit;
  longint unsigned program_fetch_cycles = 64'(STREAM_LIMIT);
  real trst_fall_ps = -1.0;
  real tck_fall_ps = -1.0;
  real clk_fall_ps = -1.0;
  real release_ps = -1.0;
  real cpl_rise_ps = -1.0;
  bit tap_checking = 1'b0;
  bit tap_check_enabled = 1'b0;
  logic [3:0] ir_codes [6] = '{IR_BYPASS, 4'b0000, 4'b0010, 4'b0101, 4'b0111, 4'b1110};

  peu dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .cmd_data(cmd_data),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cpl_data(cpl_data),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  peu_tb_models u_models (.*);

  peu_tb_tap u_tap (.*);

  // scan shift held off in every run; test_mode rises only in the parity run
  assign scan_en = 1'b0;
  assign scan_in = '0;

  // clocks
  initial begin
    period_ns = 0.9434;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) * 1ps);
      clk = 1'b1;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    tck_phase_ps = 1000 + (seed * 7919) % 17000;
    #(tck_phase_ps * 1ps);
    forever begin
      tck_free = 1'b1;
      #((TCK_PS / 2) * 1ps);
      tck_free = 1'b0;
      #((TCK_PS / 2) * 1ps);
    end
  end

  // tck is held high in scan test mode, so a TAP that still followed it would stop
  assign tck = (tck_free && !tck_stopped) || tck_held;

  // TDO changes only on the falling edge of TCK, or when trst_n resets the TAP
  always @(negedge tck)
    tck_fall_ps = $realtime / 1ps;

  always @(negedge trst_n)
    trst_fall_ps = $realtime / 1ps;

  always @(negedge clk)
    clk_fall_ps = $realtime / 1ps;

  always @(posedge rst_n)
    release_ps = $realtime / 1ps;

  always @(posedge cpl_ready)
    cpl_rise_ps = $realtime / 1ps;

  // with test_mode = 1 the TAP runs from clk
  always @(tdo) begin
    real now;
    now = $realtime / 1ps;
    if (tap_checking && trst_n && now != tck_fall_ps && now != trst_fall_ps && !(test_mode && now == clk_fall_ps))
      fail($sformatf("[cycle %0d] tdo changed at %0.0f ps, away from a falling edge of the TAP clock", cycle, now));
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: %s still running after %0d cycles (segment %0d, fetches %0d, statuses %0d)", test,
                     cycle, segment_running, fetches, statuses));
      finish();
    end
  end

  // helpers

  task automatic finish();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures in %s", failures, test);
    $finish(0);
  endtask

  task automatic clocks(int count);
    repeat (count)
      @(posedge clk);
  endtask

  // rst_n stays low for exactly the given number of clock periods and rising edges
  task automatic hold_reset(int edges);
    real fall_ps;
    fall_ps = $realtime / 1ps;
    rst_n = 1'b0;
    repeat (edges)
      @(posedge clk);
    #((fall_ps + edges * period_ps - $realtime / 1ps) * 1ps);
    rst_n = 1'b1;
  endtask

  // rst_n falls between clock edges
  task automatic core_reset(int edges);
    @(posedge clk);
    #((period_ps / 3 + $urandom_range(period_ps / 3)) * 1ps);
    hold_reset(edges);
  endtask

  // test_mode changes while clk and tck are both high, so the TAP clock sees no extra edge
  task automatic enter_test_mode();
    @(posedge tck_free);
    tck_held = 1;
    @(posedge clk);
    #((period_ps / 4) * 1ps);
    test_mode = 1'b1;
    u_tap.core_clock = 1;
  endtask

  task automatic leave_test_mode();
    @(posedge clk);
    #((period_ps / 4) * 1ps);
    test_mode = 1'b0;
    u_tap.core_clock = 0;
    @(posedge tck_free);
    tck_held = 0;
  endtask

  task automatic tap_reset_pin();
    trst_n = 1'b0;
    #(TCK_PS * 1ps);
    trst_n = 1'b1;
  endtask

  // Both resets are held from time 0. The design's assertions are off until the core reset
  // ends, because the reset pipeline flops start at random and reach the units a few edges
  // after rst_n, so no unit state means anything before then.
  task automatic power_up();
    fork
      begin
        #(TCK_PS * 1ps);
        trst_n = 1'b1;
      end
      begin
        hold_reset(16);
        $asserton;
      end
    join
    tap_checking = tap_check_enabled;
  endtask

  task automatic run_segment(int number);
    segment_request = number;
    while (segment_running != number || segment_request >= 0)
      @(negedge clk);
  endtask

  task automatic wait_segment(int number);
    while (!(segment_running == number && segment_finished))
      @(negedge clk);
  endtask

  task automatic wait_source(int number);
    while (!source_events[number])
      @(negedge clk);
    source_events[number] = 0;
  endtask

  task automatic wait_beats(int count);
    while (job_operand_beats < count)
      @(negedge clk);
  endtask

  // TAP operations

  task automatic select(logic [3:0] instruction);
    logic [7:0] captured;
    u_tap.scan_ir({4'h0, instruction}, 4, captured);
    if (captured[3:0] != 4'b0001)
      fail($sformatf("[cycle %0d] Capture-IR gave %04b, expected 0001", cycle, captured[3:0]));
  endtask

  task automatic write_control(logic [1:0] value);
    logic [127:0] captured;
    u_tap.scan_dr({126'h0, value}, 2, captured);
  endtask

  task automatic clear_start();
    select(IR_CONTROL);
    write_control(2'b00);
  endtask

  // falling edge in Update-DR of a BIST_CONTROL scan that starts at this rising tck edge
  function automatic real update_after_scan();
    return $realtime / 1ps + TCK_PS / 2 + 6 * TCK_PS;
  endfunction

  task automatic read_status(output logic [73:0] status);
    logic [127:0] captured;
    u_tap.scan_dr('0, 74, captured);
    status = captured[73:0];
  endtask

  // Edge times are sums of reals, so they are compared to well inside the 1 ps precision
  function automatic bit same_edge(real actual_ps, real predicted_ps);
    return actual_ps - predicted_ps < 0.01 && predicted_ps - actual_ps < 0.01;
  endfunction

  // rising clk edges strictly between two times; the clock never stops, so they are on a fixed grid
  function automatic int clk_rises(real from_ps, real to_ps);
    real first;
    first = period_ps - high_ps;
    return int'($floor((to_ps - first - 0.5) / period_ps)) - int'($floor((from_ps - first) / period_ps));
  endfunction

  function automatic real last_clk_rise(real at_ps);
    real first;
    first = period_ps - high_ps;
    return first + $floor((at_ps - first + 0.5) / period_ps) * period_ps;
  endfunction

  function automatic string status_text(logic [73:0] status);
    return $sformatf("DONE %b REFUSED %b FAIL %018x", status[0], status[1], status[73:2]);
  endfunction

  task automatic expect_status(logic [73:0] status, logic done, logic refused, logic failed, string situation);
    if (status[0] != done || status[1] != refused || status[73:2] != {72{failed}})
      fail($sformatf("[cycle %0d] %s: BIST_STATUS %s, expected DONE %b REFUSED %b FAIL all %b", cycle, situation,
                     status_text(status), done, refused, failed));
  endtask

  // a finished run: DONE, and FAIL for each macro that the fault plusargs make faulty
  task automatic expect_result(logic [73:0] status, string situation);
    if (status != {march_failures, 2'b01})
      fail($sformatf("[cycle %0d] %s: BIST_STATUS %s, expected DONE 1 REFUSED 0 FAIL %018x", cycle, situation,
                     status_text(status), march_failures));
  endtask

  task automatic start_bist();
    select(IR_CONTROL);
    write_control(2'b00);
    write_control(2'b01);
  endtask

  // Capture-DR of BIST_STATUS every five TCK periods until DONE reads 1
  task automatic wait_done(string situation);
    bit found;
    int polls;
    select(IR_STATUS);
    u_tap.poll_bit0(60, found, polls);
    if (!found)
      fail($sformatf("[cycle %0d] %s: DONE not seen after %0d polls", cycle, situation, polls));
  endtask

  task automatic expect_pass(string situation);
    logic [73:0] status;
    wait_done(situation);
    read_status(status);
    expect_result(status, situation);
  endtask

  // a full March run through the TAP; returns the cycles from the START update to DONE seen at Capture-DR
  task automatic bist_run(string situation, output int cycles);
    real update_ps;
    logic [73:0] status;
    start_bist();
    update_ps = u_tap.update_ps;
    wait_done(situation);
    cycles = int'((u_tap.capture_ps - update_ps) / period_ps + 0.999);
    read_status(status);
    expect_result(status, situation);
  endtask

  // BIST_CONTROL: shifts in a value and checks the one that it held before
  task automatic expect_control(logic [1:0] written, logic [1:0] held, string situation);
    logic [127:0] captured;
    u_tap.scan_dr(128'(written), 2, captured);
    if (captured[1:0] != held)
      fail($sformatf("[cycle %0d] BIST_CONTROL %s read %02b, expected %02b", cycle, situation, captured[1:0], held));
  endtask

  // IDCODE must be selected
  task automatic expect_idcode(string situation);
    logic [127:0] captured;
    u_tap.scan_dr('0, 32, captured);
    if (captured[31:0] != IDCODE_VALUE)
      fail($sformatf("[cycle %0d] IDCODE %s read %08x", cycle, situation, captured[31:0]));
  endtask

  // BYPASS must be selected: one flop between tdi and tdo
  task automatic expect_bypass(string situation);
    logic [127:0] captured;
    u_tap.scan_dr(128'h2D, 8, captured);
    if (captured[7:0] != 8'h5A)
      fail($sformatf("[cycle %0d] BYPASS %s read %02x, expected 5a", cycle, situation, captured[7:0]));
  endtask

  // tests

  task automatic test_workload();
    int tiles;
    longint unsigned interval;
    longint unsigned worst;
    power_up();
    run_segment(0);
    wait_segment(0);
    worst = 0;
    for (int n = 1; n < tlast_cycles.size(); n++) begin
      interval = tlast_cycles[n] - tlast_cycles[n - 1];
      if (interval > worst)
        worst = interval;
    end
    if (tlast_cycles.size() < 3)
      fail($sformatf("workload saw %0d tile completions, needs 3 or more", tlast_cycles.size()));
    $display("FIGURE tile_cycles %0d", worst);
    if (worst > 64'(32768 / peu_pkg::MACS))
      fail($sformatf("tile_cycles %0d exceeds %0d", worst, 32768 / peu_pkg::MACS));
  endtask

  task automatic test_evaluate();
    power_up();
    run_segment(0);
    while (!segment_finished) begin
      clocks(500 + $urandom_range(1500));
      sink_stall = 1;
      clocks(50 + $urandom_range(250));
      sink_stall = 0;
    end

    // the next program's COMMIT against the status beat of the program before it
    engine_ready_percent = 100;
    engine_job_end_window = 0;
    sink_ready_percent = 100;
    source_gap_percent = 0;
    for (int number = 1; number < segment_count; number++)
      next_program_stream(number, number == segment_count - 1);
  endtask

  // The second program's COMMIT comes before its PROGRAM, so its FETCH waits only for the program
  // to reach the LIN. Segment 1, whose COMMIT follows the status beat, sets that time, and every
  // later stream must be as quick. A stall holds the first program's status beat on m_axis for
  // 100 cycles while the next COMMIT is taken.
  task automatic next_program_stream(int number, bit stall);
    longint unsigned start;
    core_reset(16);
    start = cycle;
    run_segment(number);
    if (stall) begin
      while (job_ends < 1 && cycle - start < STREAM_LIMIT)
        @(negedge clk);
      sink_stall = 1;
      clocks(100);
      sink_stall = 0;
    end
    while (!segment_finished && cycle - start < STREAM_LIMIT)
      @(negedge clk);
    if (!segment_finished) begin
      fail($sformatf("[cycle %0d] segment %0d hangs: %0d FETCH, %0d status beats, last COMMIT at cycle %0d, last PROGRAM at cycle %0d",
                     cycle, number, fetches, statuses, commit_cycle, program_cycle));
      return;
    end
    if (commit_cycle > program_cycle || fetch_cycle < program_cycle)
      fail($sformatf("[cycle %0d] segment %0d: COMMIT at cycle %0d, PROGRAM at %0d, FETCH at %0d; expected in that order",
                     cycle, number, commit_cycle, program_cycle, fetch_cycle));
    else if (number == 1)
      program_fetch_cycles = fetch_cycle - program_cycle;
    else if (fetch_cycle - program_cycle > program_fetch_cycles)
      fail($sformatf("[cycle %0d] segment %0d: FETCH %0d cycles after the PROGRAM, %0d in segment 1", cycle, number,
                     fetch_cycle - program_cycle, program_fetch_cycles));
    note($sformatf("[cycle %0d] segment %0d: FETCH %0d cycles after the PROGRAM", cycle, number,
                   fetch_cycle - program_cycle));
  endtask

  // long stalls of m_axis with positions in flight, across limb-tile boundaries, and random gaps
  task automatic test_stalls();
    power_up();
    run_segment(0);
    wait_beats(600);
    sink_stall = 1;
    clocks(3000);
    sink_stall = 0;
    wait_beats(2048 + 1024);
    source_gap_percent = 0;
    sink_stall = 1;
    clocks(1000);
    sink_stall = 0;
    wait_beats(2 * 2048 - 64);
    sink_stall = 1;
    clocks(2600);
    sink_stall = 0;

    // one result beat every 200 cycles, so a position can meet the result buffer at every fill level
    wait_beats(3 * 2048 - 1500);
    sink_ready_percent = 100;
    repeat (40) begin
      sink_stall = 1;
      clocks(199);
      sink_stall = 0;
      clocks(1);
    end
    sink_ready_percent = 55;
    source_gap_percent = 30;
    while (fetches < 2)
      @(negedge clk);
    wait_beats(1000);
    sink_stall = 1;
    clocks(700);
    sink_stall = 0;
    wait_segment(0);
  endtask

  task automatic test_completions();
    power_up();
    run_segment(0);
    while (statuses < 1)
      @(negedge clk);
    engine_delay_min = 1;
    engine_delay_max = 200;
    engine_hold_count = 16;
    engine_hold_cycles = 300;
    while (statuses < 3)
      @(negedge clk);
    if (engine_hold_count != 0)
      fail("the tag test never had 16 commands outstanding");
    engine_hold_count = 0;
    engine_delay_max = 40;

    // the linear job's last results wait on m_axis while the next MUL wants its destination
    while (fetches < 2 || job_result_beats < 252)
      @(negedge clk);
    sink_stall = 1;
    clocks(400);
    sink_stall = 0;
    wait_segment(0);
  endtask

  task automatic test_resets();
    logic [127:0] captured;
    int fall_ps;
    power_up();
    engine_slow_serial = 1;
    engine_slow_delay = 1000000;
    run_segment(0);

    // core reset alone, mid baby-step job with results backed up and a TAP scan running
    wait_beats(300 + $urandom_range(200));
    sink_stall = 1;
    wait_beats(800 + $urandom_range(300));
    u_tap.move(1'b0);
    fork
      expect_idcode("across a core reset");
      begin
        clocks(60);
        core_reset(16);
        engine_slow_serial = 0;
        run_segment(1);
      end
    join
    sink_stall = 0;

    // TAP reset alone, mid linear job and mid scan, then an access on the first TCK edge
    select(IR_CONTROL);
    wait_beats(100 + $urandom_range(200));
    fork
      u_tap.scan_dr(128'b10, 2, captured);
      begin
        #((3 * TCK_PS + 7000) * 1ps);
        tap_reset_pin();
        u_tap.move(1'b0);
        expect_idcode("after trst_n");
      end
    join
    select(IR_CONTROL);
    expect_control(2'b00, 2'b00, "after trst_n");
    wait_segment(1);

    // both resets together, mid linear job and mid scan
    run_segment(2);
    wait_beats(50 + $urandom_range(300));
    fall_ps = 200 + $urandom_range(4000);
    fork
      u_tap.scan_dr('0, 32, captured);
      begin
        #((2 * TCK_PS + 3000) * 1ps);
        fork
          begin
            tap_reset_pin();
            u_tap.move(1'b0);
            expect_idcode("after both resets");
          end
          begin
            #(fall_ps * 1ps);
            core_reset(16);
            run_segment(3);
          end
        join
      end
    join
    wait_segment(3);
  endtask

  task automatic test_reset_sweep();
    logic [73:0] status;
    logic [73:0] result;
    logic [127:0] captured;
    real first_fall_ps;
    real update_ps;
    real capture_ps;
    real fall_ps;
    real rise_ps;
    int cycles;
    int edges;
    int cpl_edges;
    bit held;
    bit cleared;
    string result_text = "the last run's result";
    string reset_text = "DONE 0 or every FAIL bit 1";
    power_up();
    u_tap.move(1'b0);

    // rst_n in each clk cycle around the START crossing
    select(IR_CONTROL);
    write_control(2'b00);
    for (int offset = -2; offset <= 6; offset++) begin
      @(posedge tck);
      first_fall_ps = $realtime / 1ps + TCK_PS / 2;
      update_ps = first_fall_ps + 6 * TCK_PS;
      fork
        write_control(2'b01);
        begin
          #((update_ps + offset * period_ps + period_ps / 2 - $realtime / 1ps) * 1ps);
          hold_reset(16);
        end
      join
      if (!same_edge(u_tap.update_ps, update_ps))
        fail($sformatf("bench: START update at %0.3f ps, predicted %0.3f ps", u_tap.update_ps, update_ps));
      clocks(40);
      select(IR_STATUS);
      read_status(status);
      expect_status(status, 1'b0, 1'b0, 1'b1, $sformatf("core reset %0d cycles after the START update", offset));
      select(IR_CONTROL);
      expect_control(2'b00, 2'b01, "after a core reset");
    end
    bist_run("run after the START sweep", cycles);
    note($sformatf("[cycle %0d] START crossing sweep done", cycle));

    // START written in each cycle of the last half TCK period of a core reset is ignored; a beat
    // offered 40 cycles after the release must go through
    for (int offset = 5; offset < 16; offset++) begin
      clear_start();
      @(posedge tck);
      update_ps = update_after_scan();
      fork
        write_control(2'b01);
        begin
          #((update_ps - (offset + 0.5) * period_ps - $realtime / 1ps) * 1ps);
          hold_reset(16);
        end
      join
      if (!same_edge(u_tap.update_ps, update_ps))
        fail($sformatf("bench: START update at %0.3f ps, predicted %0.3f ps", u_tap.update_ps, update_ps));
      clocks(40 - clk_rises(release_ps, $realtime / 1ps));
      run_segment(1);
      clocks(40);
      if (!segment_finished)
        fail($sformatf("[cycle %0d] START written %0d cycles into a core reset: a beat waited 40 cycles, so a run started",
                       cycle, offset));
      select(IR_STATUS);
      u_tap.scan_dr('0, 2, captured);
      if (captured[1:0] != 2'b00)
        fail($sformatf("[cycle %0d] START written %0d cycles into a core reset: DONE %b REFUSED %b, expected 0 and 0",
                       cycle, offset, captured[0], captured[1]));
    end
    note($sformatf("[cycle %0d] START in reset sweep done", cycle));

    // START written in the first cycle after cpl_ready rises is a request. The Update-DR edge
    // is placed in the middle of that cycle, by the distance from release to cpl_ready measured
    // at the last reset.
    cpl_edges = clk_rises(release_ps, cpl_rise_ps + 1.0);
    clear_start();
    do begin
      @(posedge tck);
      update_ps = update_after_scan();
      rise_ps = last_clk_rise(update_ps);
    end while (update_ps - rise_ps < period_ps / 4 || update_ps - rise_ps > 3 * period_ps / 4);
    fall_ps = rise_ps - (cpl_edges - 1 + 16) * period_ps - period_ps / 2;
    fork
      write_control(2'b01);
      begin
        #((fall_ps - $realtime / 1ps) * 1ps);
        hold_reset(16);
      end
    join
    if (!same_edge(u_tap.update_ps, update_ps) || !same_edge(cpl_rise_ps, rise_ps))
      fail($sformatf("bench: START update at %0.3f ps and cpl_ready at %0.3f ps, predicted %0.3f ps and %0.3f ps",
                     u_tap.update_ps, cpl_rise_ps, update_ps, rise_ps));
    expect_pass("START written in the first cycle after cpl_ready rose");

    // rst_n in each core cycle of the two TCK periods before a Capture-DR of BIST_STATUS. The
    // runs fail on the faulty macros, so a FAIL bit of 0 under DONE = 1 from the fourth clk edge
    // on is a false pass.
    result = {march_failures, 2'b01};
    for (int offset = 0; offset < 2 * TCK_PS / period_ps + 1; offset++) begin
      if (offset > 0) begin
        start_bist();
        wait_done($sformatf("run before reset offset %0d", offset));
      end
      @(posedge tck);
      capture_ps = $realtime / 1ps + 3 * TCK_PS;
      fall_ps = capture_ps - (offset + 0.5) * period_ps;
      fork
        read_status(status);
        begin
          #((fall_ps - $realtime / 1ps) * 1ps);
          hold_reset(16);
        end
      join
      if (!same_edge(u_tap.capture_ps, capture_ps))
        fail($sformatf("bench: capture at %0.3f ps, predicted %0.3f ps", u_tap.capture_ps, capture_ps));

      // an edge that coincides with the capture may land on either side of it
      edges = clk_rises(fall_ps, capture_ps);
      held = edges < 4;
      cleared = edges >= 4 || (edges == 3 && same_edge(last_clk_rise(capture_ps), capture_ps));
      if (status[1] != 1'b0)
        fail($sformatf("[cycle %0d] REFUSED read 1 with rst_n falling %0d cycles before Capture-DR", cycle, offset));
      else if (!(held && status == result) && !(cleared && (!status[0] || status[73:2] == {72{1'b1}})))
        fail($sformatf("[cycle %0d] rst_n fell %0d cycles (%0d clk edges) before Capture-DR and BIST_STATUS read %s, expected %s",
                       cycle, offset, edges, status_text(status), held ? result_text : reset_text));
      if (offset % 8 == 0) begin
        clocks(40);
        read_status(status);
        expect_status(status, 1'b0, 1'b0, 1'b1, "after a core reset");
      end
    end
    note($sformatf("[cycle %0d] Capture-DR sweep done", cycle));
    run_segment(0);
    wait_segment(0);
  endtask

  task automatic test_bist();
    logic [73:0] status;
    logic [127:0] captured;
    real update_ps;
    bit found;
    int polls;
    int cycles;
    int serial;
    int runs;
    int refusals;
    longint unsigned update_cycle;
    longint distance;
    power_up();
    run_segment(0);

    // first run, taken between SCALARS and COMMIT; COMMIT waits on the stream for its end
    wait_source(1);
    u_tap.move(1'b0);
    start_bist();
    update_ps = u_tap.update_ps;
    fork
      begin
        bist_window = 1;
        #((update_ps + MARCH_CYCLES * period_ps - $realtime / 1ps) * 1ps);
        bist_window = 0;
      end
      begin
        clocks(20);
        control_events[2] = 1;
      end
      begin
        wait_done("first run");
        cycles = int'((u_tap.capture_ps - update_ps) / period_ps + 0.999);
      end
    join
    $display("FIGURE bist_cycles %0d", cycles);
    if (cycles < MARCH_CYCLES || cycles > BIST_LIMIT + 8 * TCK_PS / period_ps)
      fail($sformatf("bist_cycles %0d outside %0d to %0d", cycles, MARCH_CYCLES, BIST_LIMIT));
    read_status(status);
    expect_status(status, 1'b1, 1'b0, 1'b0, "first run");

    // the March test invalidated the scalars and a 127-beat packet does not restore them, so the program stops
    wait_source(4);

    // a core reset with START held starts no run
    core_reset(16);
    clocks(40);
    read_status(status);
    expect_status(status, 1'b0, 1'b0, 1'b1, "core reset with START held");
    clocks(3000);
    read_status(status);
    expect_status(status, 1'b0, 1'b0, 1'b1, "3000 cycles after a core reset with START held");

    // a start during a job is refused and changes nothing else
    run_segment(1);
    while (fetches < 1)
      @(negedge clk);
    sink_stall = 1;
    start_bist();
    clocks(50);
    sink_stall = 0;
    select(IR_STATUS);
    read_status(status);
    expect_status(status, 1'b0, 1'b1, 1'b1, "start during a job");

    // trst_n during a run
    wait_source(1);
    start_bist();
    clocks(500);
    tap_reset_pin();
    u_tap.move(1'b0);
    select(IR_CONTROL);
    expect_control(2'b00, 2'b00, "after trst_n");
    expect_pass("run across trst_n");
    control_events[2] = 1;

    // A COMMIT at each cycle around the START crossing: a run is taken only if it ends before
    // the COMMIT is accepted, and refused only if the COMMIT came before the request. START
    // reaches the core about 3 cycles after the Update-DR edge, and the COMMIT is accepted 4
    // cycles after its event, so offsets -8 to 3 put it 4 cycles before to 7 cycles after the
    // edge. Each COMMIT is followed by a program that stops on an illegal opcode, so that its
    // status beat drops the permit.
    runs = 0;
    refusals = 0;
    for (int offset = COMMIT_FIRST; offset < COMMIT_FIRST + 12; offset++) begin
      serial = commit_serial;
      clear_start();
      @(posedge tck);
      update_ps = update_after_scan();
      fork
        write_control(2'b01);
        begin
          #((update_ps + offset * period_ps - $realtime / 1ps) * 1ps);
          control_events[3] = 1;
        end
        begin
          #((update_ps - $realtime / 1ps + 1) * 1ps);
          update_cycle = cycle;
        end
      join
      if (!same_edge(u_tap.update_ps, update_ps))
        fail($sformatf("bench: START update at %0.3f ps, predicted %0.3f ps", u_tap.update_ps, update_ps));
      select(IR_STATUS);
      u_tap.poll_bit0(60, found, polls);
      u_tap.scan_dr('0, 2, captured);
      while (commit_serial == serial)
        @(negedge clk);
      distance = longint'(commit_cycle) - longint'(update_cycle);
      if (!found || captured[0] != 1'b1)
        fail($sformatf("[cycle %0d] COMMIT %0d cycles from START: DONE not seen", cycle, distance));
      else if (!captured[1] && distance < MARCH_CYCLES)
        fail($sformatf("[cycle %0d] a run was taken with a COMMIT accepted %0d cycles from START", cycle, distance));
      else if (!captured[1] && distance > MARCH_CYCLES + RUN_MARGIN)
        fail($sformatf("[cycle %0d] a run held the COMMIT until %0d cycles from START, over %0d", cycle, distance,
                       MARCH_CYCLES + RUN_MARGIN));
      else if (captured[1] && distance > 2 * TCK_PS / period_ps)
        fail($sformatf("[cycle %0d] START refused with the COMMIT accepted %0d cycles after it", cycle, distance));
      note($sformatf("[cycle %0d] COMMIT %0d cycles from START: %s", cycle, distance, captured[1] ? "refused" : "run"));
      if (captured[1])
        refusals++;
      else
        runs++;
      control_events[4] = 1;
      while (statuses < offset - COMMIT_FIRST + 2)
        @(negedge clk);
    end
    if (runs == 0 || refusals == 0)
      fail($sformatf("the COMMIT sweep gave %0d runs and %0d refusals, so it missed the START crossing", runs, refusals));
    wait_segment(1);
  endtask

  task automatic test_parity();
    int cycles;
    power_up();
    run_segment(0);
    wait_source(1);
    u_tap.move(1'b0);
    bist_run("run before the reload", cycles);
    control_events[2] = 1;

    // scan test mode after the reload: the TAP runs from clk with tck held and trst_n held off,
    // and a SCALARS packet sent meanwhile leaves the scalar memories as they were
    wait_source(3);
    enter_test_mode();
    control_events[4] = 1;
    select(IR_IDCODE);
    expect_idcode("from clk in test mode");
    select(IR_BYPASS);
    tap_reset_pin();
    expect_bypass("after trst_n in test mode");
    wait_source(5);
    leave_test_mode();
    tap_reset_pin();
    u_tap.move(1'b0);
    expect_idcode("after test mode");
    control_events[6] = 1;
    wait_segment(0);
  endtask

  // a March run that finds the faulty macro alone, then a job that reads it and reports PARITY
  task automatic test_faults();
    logic [73:0] status;
    logic [71:0] expected;
    if (fault_lane < 0)
      fail("faults needs +fault_mem=u_sliceK.g_bank[M] or +fault_mem=u_sliceK.u_mem_scalar");
    power_up();
    run_segment(0);
    wait_source(1);
    u_tap.move(1'b0);
    start_bist();
    wait_done("March run with a faulty memory");
    read_status(status);
    expected = '0;
    if (fault_lane >= 0)
      expected[9 * fault_lane + fault_memory] = 1'b1;
    if (status[1:0] != 2'b01 || status[73:2] != expected)
      fail($sformatf("[cycle %0d] March run with memory %0d of partition %0d faulty: BIST_STATUS %s, expected DONE 1 REFUSED 0 FAIL %018x",
                     cycle, fault_memory, fault_lane, status_text(status), expected));
    control_events[2] = 1;
    wait_segment(0);
  endtask

  task automatic test_tap();
    logic [127:0] captured;
    logic [7:0] ir;
    real update_ps;
    power_up();
    run_segment(0);
    wait_source(1);

    // IDCODE after reset, and the register lengths
    u_tap.move(1'b0);
    u_tap.scan_dr(128'hA5, 40, captured);
    if (captured[39:0] != {8'hA5, IDCODE_VALUE})
      fail($sformatf("[cycle %0d] IDCODE scan read %010x, expected %010x", cycle, captured[39:0], {8'hA5, IDCODE_VALUE}));
    u_tap.scan_ir(8'b11_1111, 6, ir);
    if (ir[5:0] != 6'b11_0001)
      fail($sformatf("[cycle %0d] 6-bit IR scan read %06b, expected 110001", cycle, ir[5:0]));

    // BYPASS for its code and every unused one
    foreach (ir_codes[n]) begin
      select(ir_codes[n]);
      expect_bypass($sformatf("under IR %04b", ir_codes[n]));
    end

    // scans that rest in Pause-DR and Pause-IR keep their bits
    select(IR_IDCODE);
    u_tap.scan(0, 128'h0F, 32, 12, 3, captured);
    if (captured[31:0] != IDCODE_VALUE)
      fail($sformatf("[cycle %0d] IDCODE scan through Pause-DR read %08x", cycle, captured[31:0]));
    u_tap.scan(1, 128'(IR_CONTROL), 4, 1, 2, captured);
    if (captured[3:0] != 4'b0001)
      fail($sformatf("[cycle %0d] IR scan through Pause-IR captured %04b", cycle, captured[3:0]));
    u_tap.scan(0, 128'b10, 2, 1, 1, captured);
    u_tap.capture_only(0);
    expect_control(2'b00, 2'b10, "written through Pause-DR");

    // Update-IR with no shift after Capture-IR loads the captured 0001, which is IDCODE
    u_tap.capture_only(1);
    expect_idcode("after Capture-IR and Update-IR with no shift");

    // BIST_CONTROL captures its own value; the reserved bit reads back
    select(IR_CONTROL);
    u_tap.scan_dr(128'b1010, 4, captured);
    if (captured[3:0] != 4'b1000)
      fail($sformatf("[cycle %0d] BIST_CONTROL first scan read %04b, expected 1000", cycle, captured[3:0]));
    expect_control(2'b00, 2'b10, "after a 4-bit scan");
    expect_control(2'b10, 2'b00, "after a 2-bit scan");

    // BIST_STATUS after a core reset, and its length
    select(IR_STATUS);
    u_tap.scan_dr(128'h3C, 80, captured);
    expect_status(captured[73:0], 1'b0, 1'b0, 1'b1, "after power-up");
    if (captured[79:74] != 6'h3C)
      fail($sformatf("[cycle %0d] BIST_STATUS is not 74 bits long", cycle));

    // TMS reset clears BIST_CONTROL and selects IDCODE
    u_tap.reset_by_tms();
    expect_idcode("after TMS reset");
    select(IR_CONTROL);
    expect_control(2'b11, 2'b00, "after TMS reset");

    // START written with the reserved bit, then read back while the run goes on
    expect_control(2'b11, 2'b11, "with START and the reserved bit written");
    expect_pass("run started with the reserved bit set");

    // START with tck stopped at 0 after the falling edge in Update-DR; the PROGRAM sent meanwhile
    // must wait for the run
    select(IR_CONTROL);
    expect_control(2'b00, 2'b11, "before the stopped clock");
    @(posedge tck);
    update_ps = update_after_scan();
    fork
      write_control(2'b01);
      begin
        #((update_ps + 1000 - $realtime / 1ps) * 1ps);
        tck_stopped = 1;
        clocks(START_CYCLES);
        bist_window = 1;
        control_events[2] = 1;
        clocks(2000);
        bist_window = 0;
        @(negedge tck_free);
        tck_stopped = 0;
      end
    join
    if (!same_edge(u_tap.update_ps, update_ps))
      fail($sformatf("bench: START update at %0.3f ps, predicted %0.3f ps", u_tap.update_ps, update_ps));
    expect_pass("run started with tck stopped in Update-DR");
    wait_segment(0);
  endtask

  initial begin
    $assertoff;
    failures = 0;
    quiet = 0;
    trace = 0;
    cycle = 0;
    segment_request = -1;
    for (int n = 0; n < 16; n++) begin
      source_events[n] = 0;
      control_events[n] = 0;
    end
    sink_ready_percent = 100;
    sink_stall = 0;
    source_gap_percent = 0;
    source_gap_max = 1;
    engine_ready_percent = 100;
    engine_delay_min = 4;
    engine_delay_max = 40;
    engine_slow_serial = 0;
    engine_slow_delay = 0;
    engine_hold_count = 0;
    engine_hold_cycles = 0;
    engine_job_end_window = 0;
    engine_delay_sweep = 0;
    commit_serial = 0;
    bist_window = 0;
    test = "workload";
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    trace = $test$plusargs("trace");
    fault_lane = -1;
    fault_memory = -1;
    fault_bit = -1;
    fault_kind = -1;
    // u_mem.g_ram.u_ram matches the eight basis macros of every partition and no scalar macro
    if ($value$plusargs("fault_mem=%s", fault_path)) begin
      if (fault_path == "u_mem.g_ram.u_ram") begin
        for (int k = 0; k < 8; k++)
          march_failures[9 * k +: 8] = '1;
      end else begin
        if ($sscanf(fault_path, "u_slice%d.g_bank[%d]", fault_lane, fault_memory) != 2) begin
          fault_memory = 8;
          if ($sscanf(fault_path, "u_slice%d.u_mem_scalar", fault_lane) != 1)
            fault_lane = -1;
        end
        if (fault_lane < 0 || fault_lane > 7 || fault_memory < 0 || fault_memory > 8) begin
          fail($sformatf("+fault_mem=%s names no memory of a partition", fault_path));
          fault_lane = -1;
          fault_memory = -1;
        end else begin
          march_failures[9 * fault_lane + fault_memory] = 1'b1;
        end
      end
      fault_bit = 0;
      fault_kind_name = "stuck1";
      void'($value$plusargs("fault_bit=%d", fault_bit));
      void'($value$plusargs("fault_kind=%s", fault_kind_name));
      fault_kind = (fault_kind_name == "stuck0") ? 0 : (fault_kind_name == "stuck1") ? 1 :
                   (fault_kind_name == "flip_on_read") ? 2 : -1;
    end
    load_case({"tests/cases/", test, ".hex"});
    cycle_limit = 400000;
    tile = 64'(32768 / peu_pkg::MACS);
    case (test)
      "workload": begin
        cycle_limit = 4 * tile + 20000;
        test_workload();
      end
      "evaluate": begin
        engine_ready_percent = 70;
        engine_delay_max = 90;
        sink_ready_percent = 90;
        source_gap_percent = 10;
        source_gap_max = 3;
        engine_job_end_window = 9;
        cycle_limit = tile + 60000 + STREAM_LIMIT * segment_count;
        test_evaluate();
      end
      "two_jobs": begin
        cycle_limit = 2 * tile + 30000;
        power_up();
        run_segment(0);
        wait_segment(0);
        if (fetch_cycle - commit_cycle > 8)
          fail($sformatf("FETCH of the late job %0d cycles after its COMMIT, at most 8", fetch_cycle - commit_cycle));
        // MODULI, 2 beats of CONSTANTS, SCALARS at two cycles a beat, COMMIT, FETCH, one position, pipeline;
        // the 120 cycles of pipeline hold a 64-cycle position, which takes 128 cycles with one MAC
        gap_limit = 2 + 2 + 2 * 128 + 1 + 8 + 2 + 8 + 120 + 64 * (2 / peu_pkg::MACS - 1);
        if (job_first_cycles.size() < 2 || job_last_cycles.size() < 1)
          fail("two_jobs: no second job to measure the gap");
        else if (job_first_cycles[1] - job_last_cycles[0] > gap_limit)
          fail($sformatf("gap between the two baby-step jobs is %0d cycles, over %0d", job_first_cycles[1] -
                         job_last_cycles[0], gap_limit));
        else
          note($sformatf("gap between the two baby-step jobs %0d cycles", job_first_cycles[1] - job_last_cycles[0]));
      end
      "misorder": begin
        cycle_limit = tile + 25000;
        power_up();
        run_segment(0);
        wait_segment(0);
      end
      "stalls": begin
        sink_ready_percent = 55;
        source_gap_percent = 30;
        source_gap_max = 6;
        cycle_limit = 4 * tile + 40000;
        test_stalls();
      end
      "completions": begin
        engine_job_end_window = 3;
        engine_ready_percent = 60;
        engine_delay_min = 1;
        engine_delay_max = 40;
        engine_slow_serial = 1;
        engine_slow_delay = 600;
        cycle_limit = 250000;
        test_completions();
      end
      "resets": begin
        cycle_limit = 80000;
        tap_check_enabled = 1;
        test_resets();
      end
      "reset_sweep": begin
        cycle_limit = 400000;
        tap_check_enabled = 1;
        test_reset_sweep();
      end
      "bist": begin
        cycle_limit = 80000;
        tap_check_enabled = 1;
        test_bist();
      end
      "parity": begin
        cycle_limit = tile + 30000;
        tap_check_enabled = 1;
        test_parity();
      end
      "faults": begin
        cycle_limit = tile + 30000;
        tap_check_enabled = 1;
        test_faults();
      end
      "tap": begin
        cycle_limit = 60000;
        tap_check_enabled = 1;
        test_tap();
      end
      default: fail($sformatf("unknown test %s", test));
    endcase
    clocks(20);
    finish();
  end

endmodule
