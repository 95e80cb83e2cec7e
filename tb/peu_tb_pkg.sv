// Testbench constants, case data, reference arithmetic and control shared by the bench models
package peu_tb_pkg;

  localparam int UNITS = 16;
  localparam int SLOT_WORDS = UNITS * 256 * 8;
  localparam int CASE_WORDS = 1 << 16;
  localparam int MAX_CONFIGS = 8;
  localparam int MAX_PROGRAMS = 640;
  localparam int MAX_SEGMENTS = 32;
  localparam int CONFIG_WORDS = 8 * (4 + 32 + 256 + 12);

  // case file records, as tests/gen_cases.py writes them
  localparam logic [7:0] REC_CONFIG = 8'h01;
  localparam logic [7:0] REC_PROGRAM = 8'h02;
  localparam logic [7:0] REC_COMMANDS = 8'h03;
  localparam logic [7:0] REC_STATUS = 8'h04;
  localparam logic [7:0] REC_JOBS = 8'h05;
  localparam logic [7:0] REC_SEGMENT = 8'h06;
  localparam logic [7:0] REC_END = 8'hFF;

  // source script operations
  localparam logic [7:0] SCR_INIT = 8'h01;
  localparam logic [7:0] SCR_CFG = 8'h02;
  localparam logic [7:0] SCR_PROGRAM = 8'h03;
  localparam logic [7:0] SCR_SETTINGS = 8'h04;
  localparam logic [7:0] SCR_COMMIT = 8'h05;
  localparam logic [7:0] SCR_OPERANDS = 8'h06;
  localparam logic [7:0] SCR_PERTURB = 8'h07;
  localparam logic [7:0] SCR_RAW = 8'h08;
  localparam logic [7:0] SCR_WAIT_STATUS = 8'h09;
  localparam logic [7:0] SCR_DELAY = 8'h0A;
  localparam logic [7:0] SCR_EVENT = 8'h0B;
  localparam logic [7:0] SCR_WAIT = 8'h0C;
  localparam logic [7:0] SCR_CPL_INJECT = 8'h0D;
  localparam logic [7:0] SCR_BIST_MARK = 8'h0E;
  localparam logic [7:0] SCR_END = 8'h0F;
  localparam logic [7:0] SCR_WAIT_JOB = 8'h10;
  localparam logic [7:0] SCR_DRAIN = 8'h11;
  localparam logic [7:0] SCR_HOLD = 8'h12;
  localparam logic [7:0] SCR_ENGINE = 8'h13;
  localparam logic [7:0] SCR_FAULT = 8'h14;
  localparam logic [7:0] SCR_CFG_UNWRITTEN = 8'h15;
  localparam logic [7:0] SCR_KEEP = 8'h16;

  // stream kinds and packet types
  localparam logic [1:0] KIND_TILE = 2'b00;
  localparam logic [1:0] KIND_LINEAR = 2'b01;
  localparam logic [1:0] KIND_CONFIG = 2'b10;
  localparam logic [5:0] PKT_MODULI = 6'h01;
  localparam logic [5:0] PKT_CONSTANTS = 6'h02;
  localparam logic [5:0] PKT_SCALARS = 6'h03;
  localparam logic [5:0] PKT_STEP = 6'h04;
  localparam logic [5:0] PKT_PROGRAM = 6'h10;
  localparam logic [5:0] PKT_SETTINGS = 6'h11;
  localparam logic [5:0] PKT_COMMIT = 6'h3F;

  // command link
  localparam logic [3:0] CMD_MUL = 4'd1;
  localparam logic [3:0] CMD_RESCALE = 4'd2;
  localparam logic [3:0] CMD_DROP = 4'd3;
  localparam logic [3:0] CMD_FETCH = 4'd4;

  typedef struct packed {
    logic [447:0] data;
    logic [7:0] user;
    logic last;
    logic commit;
    logic program_end;
  } beat_t;

  typedef struct packed {
    logic [447:0] data;
    logic [7:0] user;
    logic last;
    logic job_last;
    logic [4:0] slot;
    logic [3:0] unit;
    logic [7:0] position;
    logic [7:0] job;
    logic [7:0] unchecked;
  } result_t;

  // case contents
  logic [63:0] case_words [CASE_WORDS];
  int config_base [MAX_CONFIGS];
  int config_count;
  int program_base [MAX_PROGRAMS];
  int program_length [MAX_PROGRAMS];
  int command_base [MAX_PROGRAMS];
  int command_length [MAX_PROGRAMS];
  int program_count;
  logic [15:0] status_expected [MAX_PROGRAMS];
  bit program_stopped [MAX_PROGRAMS];
  int job_base;
  int job_count;
  int segment_base [MAX_SEGMENTS];
  int segment_length [MAX_SEGMENTS];
  int segment_count;

  // verdict
  int failures;
  bit quiet;
  bit trace;

  function automatic void fail(string message);
    failures++;
    if (failures <= 40)
      $display("BENCH FAIL %s", message);
  endfunction

  function automatic void note(string message);
    if (!quiet)
      $display("%s", message);
  endfunction

  // case loading

  function automatic void load_case(string path);
    int index;
    int kind;
    int number;
    int length;
    for (int n = 0; n < CASE_WORDS; n++)
      case_words[n] = {8'hFF, 56'h0};
    $readmemh(path, case_words);
    config_count = 0;
    program_count = 0;
    segment_count = 0;
    job_count = 0;
    index = 0;
    while (index < CASE_WORDS) begin
      kind = int'(case_words[index][63:56]);
      number = int'(case_words[index][55:40]);
      length = int'(case_words[index][31:0]);
      if (kind == int'(REC_END))
        break;
      if ((kind == int'(REC_CONFIG) && number >= MAX_CONFIGS) ||
          ((kind == int'(REC_PROGRAM) || kind == int'(REC_COMMANDS)) && number >= MAX_PROGRAMS) ||
          (kind == int'(REC_STATUS) && length > MAX_PROGRAMS) || (kind == int'(REC_SEGMENT) && number >= MAX_SEGMENTS)) begin
        fail($sformatf("case %s: record %02x number %0d length %0d exceeds the bench's tables", path, kind, number,
                       length));
        break;
      end
      case (kind)
        int'(REC_CONFIG): begin
          config_base[number] = index + 1;
          config_count = number + 1;
        end
        int'(REC_PROGRAM): begin
          program_base[number] = index + 1;
          program_length[number] = length;
          program_count = number + 1;
        end
        int'(REC_COMMANDS): begin
          command_base[number] = index + 1;
          command_length[number] = length;
        end
        int'(REC_STATUS): begin
          for (int n = 0; n < length; n++) begin
            status_expected[n] = case_words[index + 1 + n][15:0];
            program_stopped[n] = case_words[index + 1 + n][16];
          end
        end
        int'(REC_JOBS): begin
          job_base = index + 1;
          job_count = length / 3;
        end
        int'(REC_SEGMENT): begin
          segment_base[number] = index + 1;
          segment_length[number] = length;
          segment_count = number + 1;
        end
        default: fail($sformatf("case %s: unknown record %02x at word %0d", path, kind, index));
      endcase
      index += 1 + length;
    end
    if (segment_count == 0)
      fail($sformatf("case %s holds no segment", path));
  endfunction

  function automatic logic [27:0] case_value(int set, logic [5:0] packet, int lane, int number);
    int base;
    base = config_base[set];
    case (packet)
      PKT_MODULI: return case_words[base + lane * 4 + number][27:0];
      PKT_CONSTANTS: return case_words[base + 32 + lane * 32 + number][27:0];
      PKT_SCALARS: return case_words[base + 32 + 256 + lane * 256 + number][27:0];
      PKT_STEP: return case_words[base + 32 + 256 + 2048 + lane * 12 + number][27:0];
      default: return '0;
    endcase
  endfunction

  function automatic int packet_size(logic [5:0] packet);
    case (packet)
      PKT_MODULI: return 2;
      PKT_CONSTANTS: return 16;
      PKT_SCALARS: return 128;
      PKT_STEP: return 6;
      PKT_PROGRAM: return 3;
      PKT_SETTINGS: return 1;
      PKT_COMMIT: return 1;
      default: return 0;
    endcase
  endfunction

  // hashing and data

  function automatic logic [63:0] mix64(logic [63:0] z);
    z = z + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [27:0] special_value(int select, logic [27:0] q);
    case (select)
      0: return 28'd0;
      1: return 28'd1;
      2: return q - 28'd1;
      3: return q;
      4: return q + 28'd1;
      5: return 28'hFFFFFFF;
      6: return 28'hFFFFFFE;
      default: return q >> 1;
    endcase
  endfunction

  function automatic logic [55:0] data_word(logic [31:0] seed, int slot, int unit, int position, int lane,
                                             logic [27:0] q);
    logic [63:0] index;
    logic [63:0] z;
    logic [27:0] c0;
    logic [27:0] c1;
    index = 64'((((slot * UNITS + unit) * 256 + position) * 8) + lane);
    z = mix64(mix64({seed, 32'h0} ^ index));
    c0 = z[27:0];
    c1 = z[55:28];
    if (z[63:56] < 8'd16)
      c0 = special_value(int'(z[58:56]), q);
    else if (z[63:56] < 8'd32)
      c1 = special_value(int'(z[58:56]), q);
    return {c1, c0};
  endfunction

  function automatic logic [55:0] raw_word(logic [31:0] seed, int lane);
    return mix64(mix64({seed, 8'h0} ^ 64'(lane)))[55:0];
  endfunction

  function automatic int scratch_index(int slot, int unit, int position, int lane);
    return ((slot * UNITS + unit) * 256 + position) * 8 + lane;
  endfunction

  // modular arithmetic, computed directly rather than by Montgomery steps

  function automatic logic [27:0] mulmod(logic [27:0] x, logic [27:0] y, logic [27:0] q);
    logic [63:0] product;
    product = 64'(x) * 64'(y);
    return 28'(product % 64'(q));
  endfunction

  function automatic logic [27:0] addmod(logic [27:0] x, logic [27:0] y, logic [27:0] q);
    logic [28:0] sum;
    sum = 29'(x % q) + 29'(y % q);
    if (sum >= 29'(q))
      sum -= 29'(q);
    return sum[27:0];
  endfunction

  // 2^-34 mod q, from Fermat's little theorem
  function automatic logic [27:0] montgomery_inverse(logic [27:0] q);
    logic [27:0] result;
    logic [27:0] base;
    logic [27:0] exponent;
    result = 28'd1;
    base = 28'd2;
    exponent = q - 28'd35;
    while (exponent != 0) begin
      if (exponent[0])
        result = mulmod(result, base, q);
      base = mulmod(base, base, q);
      exponent >>= 1;
    end
    return result;
  endfunction

  function automatic logic [27:0] mulred(logic [27:0] x, logic [27:0] scalar, logic [27:0] q,
                                         logic [27:0] inverse);
    return mulmod(mulmod(x, scalar, q), inverse, q);
  endfunction

  // control between the test sequences and the bench models

  int segment_request;
  bit source_events [16];
  bit control_events [16];
  int sink_ready_percent;
  bit sink_stall;
  int source_gap_percent;
  int source_gap_max;
  int engine_ready_percent;
  int engine_delay_min;
  int engine_delay_max;
  int engine_slow_serial;
  int engine_slow_delay;
  int engine_hold_count;
  int engine_hold_cycles;
  int engine_job_end_window;
  int engine_delay_sweep;
  bit bist_window;

  // the memory fault of the run, from +fault_mem: partition and macro (8 is the scalar memory)
  int fault_lane;
  int fault_memory;
  int fault_bit;
  int fault_kind;

  // progress that the test sequences read
  int segment_running;
  bit segment_finished;
  int fetches;
  int job_ends;
  int statuses;
  int job_operand_beats;
  int job_result_beats;
  longint unsigned cycle;
  longint unsigned commit_cycle;
  int commit_serial;
  longint unsigned fetch_cycle;
  longint unsigned program_cycle;
  longint unsigned tlast_cycles [$];
  longint unsigned job_first_cycles [$];
  longint unsigned job_last_cycles [$];

endpackage
