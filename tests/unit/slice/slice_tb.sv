// Smoke test of the partition: configuration, a baby-step job over two limb tiles with a
// result stall and a bad tag, a linear job, a March C- run and the parity check after it
`timescale 1ns/1ps

module slice_tb;
  import peu_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  real period_ns = 0.9434;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever
      #(period_ns / 2.0) clk = ~clk;
  end

  // ports
  logic [7:0] scan_out;
  logic op_valid = 1'b0;
  logic [7:0] op_user = '0;
  logic [6:0] op_index = '0;
  logic [55:0] op_data = '0;
  logic op_credit;
  logic res_valid;
  logic [7:0] res_user;
  logic res_last;
  logic [55:0] res_data;
  logic res_credit = 1'b0;
  logic ctl_start = 1'b0;
  logic ctl_kind = 1'b0;
  logic [1:0] ctl_limbs = '0;
  logic [7:0] ctl_tiles = '0;
  logic sts_busy;
  logic sts_done;
  logic sts_tag_error;
  logic sts_parity_error;
  logic bist_start = 1'b0;
  logic bist_done;
  logic [8:0] bist_fail;

  peu_slice dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out),
    .op_valid        (op_valid),
    .op_user         (op_user),
    .op_index        (op_index),
    .op_data         (op_data),
    .op_credit       (op_credit),
    .res_valid       (res_valid),
    .res_user        (res_user),
    .res_last        (res_last),
    .res_data        (res_data),
    .res_credit      (res_credit),
    .ctl_start       (ctl_start),
    .ctl_kind        (ctl_kind),
    .ctl_limbs       (ctl_limbs),
    .ctl_tiles       (ctl_tiles),
    .sts_busy        (sts_busy),
    .sts_done        (sts_done),
    .sts_tag_error   (sts_tag_error),
    .sts_parity_error(sts_parity_error),
    .bist_start      (bist_start),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail)
  );

  int errors = 0;
  longint unsigned cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // modular reference
  longint unsigned q [4];
  longint unsigned r_inverse [4];

  function automatic longint unsigned mulmod(longint unsigned a, longint unsigned b, longint unsigned m);
    return ((a % m) * (b % m)) % m;
  endfunction

  function automatic longint unsigned powmod(longint unsigned b, longint unsigned e, longint unsigned m);
    longint unsigned r = 1;
    b = b % m;
    while (e != 0) begin
      if (e[0]) r = mulmod(r, b, m);
      b = mulmod(b, b, m);
      e = e >> 1;
    end
    return r;
  endfunction

  function automatic longint unsigned mont(longint unsigned x, longint unsigned a, int l);
    return mulmod(mulmod(x, a, q[l]), r_inverse[l], q[l]);
  endfunction

  // operand lane source with credits
  typedef struct packed {
    logic [7:0] user;
    logic [6:0] index;
    logic [55:0] data;
  } beat_t;

  beat_t source [$];
  int credits;
  bit source_gaps = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      credits = OP_BUFFER_DEPTH;
      op_valid <= 1'b0;
    end else begin
      if (op_credit) credits++;
      if (credits > 0 && source.size() > 0 && !(source_gaps && $urandom_range(3) == 0)) begin
        beat_t b;
        b = source.pop_front();
        op_valid <= 1'b1;
        op_user <= b.user;
        op_index <= b.index;
        op_data <= b.data;
        credits--;
      end else begin
        op_valid <= 1'b0;
      end
    end
  end

  // result sink with credit return and optional stalls
  typedef struct packed {
    logic [7:0] user;
    logic last;
    logic [55:0] data;
  } result_t;

  result_t results [$];
  int pending;
  int stall_left;
  bit stalls = 0;

  always @(posedge clk) begin
    res_credit <= 1'b0;
    if (!rst_n) begin
      pending = 0;
      stall_left = 0;
    end else begin
      if (res_valid) begin
        results.push_back({res_user, res_last, res_data});
        pending++;
      end
      if (stall_left > 0) begin
        stall_left--;
      end else if (stalls && $urandom_range(99) == 0) begin
        stall_left = $urandom_range(300);
      end else if (pending > 0) begin
        res_credit <= 1'b1;
        pending--;
      end
    end
  end

  // status counters
  int tag_errors;
  int parity_errors;
  int dones;

  always @(posedge clk) begin
    if (!rst_n) begin
      tag_errors = 0;
      parity_errors = 0;
      dones = 0;
    end else begin
      tag_errors += int'(sts_tag_error);
      parity_errors += int'(sts_parity_error);
      dones += int'(sts_done);
    end
  end

  // configuration
  longint unsigned constant_k [4][8];
  longint unsigned scalar [4][8][8];
  longint unsigned step [4][3];

  task automatic send_config(input logic [5:0] kind, input int values, input longint unsigned value []);
    for (int b = 0; b < (values + 1) / 2; b++) begin
      beat_t beat;
      beat.user = {2'b10, kind};
      beat.index = 7'(b);
      beat.data = {28'(value[2*b+1]), 28'(value[2*b])};
      source.push_back(beat);
    end
  endtask

  task automatic configure();
    longint unsigned v [];
    int primes [4] = '{32'h8020001, 32'h80e0001, 32'hfd20001, 32'hffa0001};

    for (int l = 0; l < 4; l++) begin
      q[l] = primes[l];
      r_inverse[l] = powmod(powmod(2, 34, q[l]), q[l] - 2, q[l]);
    end

    v = new[4];
    for (int n = 0; n < 4; n++) v[n] = q[n];
    send_config(PKT_MODULI, 4, v);

    v = new[32];
    for (int n = 0; n < 32; n++) begin
      constant_k[n / 8][n % 8] = {$urandom, $urandom} % q[n / 8];
      v[n] = constant_k[n / 8][n % 8];
    end
    send_config(PKT_CONSTANTS, 32, v);

    v = new[256];
    for (int n = 0; n < 256; n++) begin
      int l = n / 64;
      scalar[l][(n / 8) % 8][n % 8] = {$urandom, $urandom} % q[l];
      v[n] = scalar[l][(n / 8) % 8][n % 8];
    end
    send_config(PKT_SCALARS, 256, v);

    v = new[12];
    for (int n = 0; n < 12; n++) begin
      step[n / 3][n % 3] = {$urandom, $urandom} % q[n / 3];
      v[n] = step[n / 3][n % 3];
    end
    send_config(PKT_STEP, 12, v);
  endtask

  task automatic start_job(input bit baby, input int limbs, input int tiles);
    @(posedge clk);
    ctl_start <= 1'b1;
    ctl_kind <= baby;
    ctl_limbs <= 2'(limbs - 1);
    ctl_tiles <= 8'(tiles - 1);
    @(posedge clk);
    ctl_start <= 1'b0;
  endtask

  task automatic wait_done(input int limit);
    int start_dones = dones;
    longint unsigned start = cycle;
    while (dones == start_dones) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        $error("job timed out after %0d cycles", limit);
        errors++;
        return;
      end
    end
  endtask

  // baby-step job with a bad tag on one beat
  task automatic baby_job(input int limbs, input int tiles, input int bad_beat);
    logic [55:0] t [][256][8];
    int expected_words = 0;
    longint unsigned last_tile_end = 0;

    t = new[limbs * tiles];
    for (int lt = 0; lt < limbs * tiles; lt++) begin
      for (int p = 0; p < 256; p++) begin
        for (int j = 0; j < 8; j++) begin
          beat_t beat;
          t[lt][p][j] = {$urandom, $urandom};
          beat.user = {2'b00, 3'(j), 1'b0, 2'(lt % limbs)};
          if (lt * 2048 + p * 8 + j == bad_beat) beat.user = beat.user ^ 8'h08;
          beat.index = '0;
          beat.data = t[lt][p][j];
          source.push_back(beat);
        end
      end
    end

    results.delete();
    start_job(1'b1, limbs, tiles);
    wait_done(40000 * limbs * tiles);

    if (results.size() != limbs * tiles * 2048) begin
      $error("baby job: %0d results, expected %0d", results.size(), limbs * tiles * 2048);
      errors++;
    end

    for (int lt = 0; lt < limbs * tiles && errors < 10; lt++) begin
      int l = lt % limbs;
      for (int p = 0; p < 256; p++) begin
        for (int i = 0; i < 8; i++) begin
          longint unsigned s0 = constant_k[l][i];
          longint unsigned s1 = 0;
          result_t r;
          for (int j = 0; j < 8; j++) begin
            s0 = (s0 + mont(t[lt][p][j][27:0], scalar[l][j][i], l)) % q[l];
            s1 = (s1 + mont(t[lt][p][j][55:28], scalar[l][j][i], l)) % q[l];
          end
          if (results.size() == 0) return;
          r = results.pop_front();
          if (r.data != {28'(s1), 28'(s0)} || r.user != {2'b00, 3'(i), 1'b0, 2'(l)}
              || r.last != (p == 255 && i == 7)) begin
            $error("baby lt %0d p %0d i %0d: got %h user %h last %b, expected %h",
                   lt, p, i, r.data, r.user, r.last, {28'(s1), 28'(s0)});
            errors++;
          end
        end
      end
    end
  endtask

  // linear job
  task automatic linear_job(input int limbs, input int tiles);
    logic [55:0] x [][256][2];

    x = new[limbs * tiles];
    for (int lt = 0; lt < limbs * tiles; lt++) begin
      for (int p = 0; p < 256; p++) begin
        for (int o = 0; o < 2; o++) begin
          beat_t beat;
          x[lt][p][o] = {$urandom, $urandom};
          beat.user = {2'b01, 3'b000, 1'(o), 2'(lt % limbs)};
          beat.index = '0;
          beat.data = x[lt][p][o];
          source.push_back(beat);
        end
      end
    end

    results.delete();
    start_job(1'b0, limbs, tiles);
    wait_done(4000 * limbs * tiles);

    if (results.size() != limbs * tiles * 256) begin
      $error("linear job: %0d results, expected %0d", results.size(), limbs * tiles * 256);
      errors++;
    end

    for (int lt = 0; lt < limbs * tiles && errors < 10; lt++) begin
      int l = lt % limbs;
      for (int p = 0; p < 256; p++) begin
        longint unsigned y0 = (step[l][0] + mont(x[lt][p][0][27:0], step[l][1], l)
                               + mont(x[lt][p][1][27:0], step[l][2], l)) % q[l];
        longint unsigned y1 = (mont(x[lt][p][0][55:28], step[l][1], l)
                               + mont(x[lt][p][1][55:28], step[l][2], l)) % q[l];
        result_t r;
        if (results.size() == 0) return;
        r = results.pop_front();
        if (r.data != {28'(y1), 28'(y0)} || r.user != {2'b01, 3'b000, 1'b0, 2'(l)} || r.last != (p == 255)) begin
          $error("linear lt %0d p %0d: got %h user %h last %b, expected %h",
                 lt, p, r.data, r.user, r.last, {28'(y1), 28'(y0)});
          errors++;
        end
      end
    end
  endtask

  // result words of the first limb tile, for the tile interval
  longint unsigned last_beats [$];

  always @(posedge clk) begin
    if (res_valid && res_last) last_beats.push_back(cycle);
  end

  // the fail bits keep the last run's result until the next start, whatever the memories read
  task automatic expect_bist_pass(string situation);
    if (bist_done !== 1'b1 || bist_fail !== 9'h000) begin
      $error("BIST status %s: done %b fail %b", situation, bist_done, bist_fail);
      errors++;
    end
  endtask

  initial begin
    longint unsigned start;

    // the partition's assertions wait for its reset, which follows rst_n a cycle later
    $assertoff;
    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    $asserton;
    repeat (5) @(posedge clk);

    if (bist_done !== 1'b0 || bist_fail !== 9'h1ff) begin
      $error("BIST status after reset: done %b fail %b", bist_done, bist_fail);
      errors++;
    end

    // March C- on clean memories
    start = cycle;
    @(posedge clk);
    bist_start <= 1'b1;
    @(posedge clk);
    bist_start <= 1'b0;
    repeat (3) @(posedge clk);
    while (bist_done !== 1'b1 && cycle - start < 4000) @(posedge clk);
    $display("BIST done after %0d cycles, fail %b", cycle - start, bist_fail);
    if (bist_done !== 1'b1 || bist_fail !== 9'h000) begin
      $error("BIST did not pass");
      errors++;
    end

    // a job on the memories that BIST left as zeros reports parity errors
    configure();
    source_gaps = 1;
    stalls = 1;
    last_beats.delete();
    baby_job(2, 1, 100);
    if (last_beats.size() == 2) $display("interval between limb tiles: %0d cycles", last_beats[1] - last_beats[0]);
    if (tag_errors != 1) begin
      $error("tag errors %0d, expected 1", tag_errors);
      errors++;
    end
    if (parity_errors != 0) begin
      $error("parity errors %0d, expected 0", parity_errors);
      errors++;
    end

    stalls = 0;
    source_gaps = 0;
    last_beats.delete();
    baby_job(1, 2, -1);
    if (last_beats.size() == 2) $display("FIGURE tile_cycles %0d", last_beats[1] - last_beats[0]);

    stalls = 1;
    linear_job(2, 2);
    stalls = 0;
    expect_bist_pass("after three jobs");

    // BIST again, then a job that reads the cleared memories
    @(posedge clk);
    bist_start <= 1'b1;
    @(posedge clk);
    bist_start <= 1'b0;
    repeat (3) @(posedge clk);
    while (bist_done !== 1'b1) @(posedge clk);
    parity_errors = 0;
    begin
      beat_t beat;
      for (int n = 0; n < 2048; n++) begin
        beat.user = {2'b00, 3'(n % 8), 1'b0, 2'b00};
        beat.index = '0;
        beat.data = '0;
        source.push_back(beat);
      end
    end
    start_job(1'b1, 1, 1);
    wait_done(40000);
    $display("parity errors after BIST: %0d", parity_errors);
    if (parity_errors != 256 * 64) begin
      $error("expected a parity error on every scalar read");
      errors++;
    end
    expect_bist_pass("after the second run and a job");

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $error("watchdog");
    $finish;
  end

endmodule
