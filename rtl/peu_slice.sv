// Partition of four limbs with nine memories and MACS multiply-add units. Operand beats go
// through the operand buffer to the configuration writer or the sequencer. A basis word and
// its scalar are selected and registered in their read cycle, checked for parity beside the
// data path, and accumulated eleven cycles after the read; with one MAC the c1 half follows
// one cycle later. Finished sums leave through the result buffer.
module peu_slice
  import peu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,

  // operand lane
  input  logic op_valid,
  input  logic [7:0] op_user,
  input  logic [6:0] op_index,
  input  logic [55:0] op_data,
  output logic op_credit,

  // result lane
  output logic res_valid,
  output logic [7:0] res_user,
  output logic res_last,
  output logic [55:0] res_data,
  input  logic res_credit,

  // job control and status
  input  logic ctl_start,
  input  logic ctl_kind,
  input  logic [1:0] ctl_limbs,
  input  logic [7:0] ctl_tiles,
  output logic sts_busy,
  output logic sts_done,
  output logic sts_tag_error,
  output logic sts_parity_error,

  // memory BIST
  input  logic bist_start,
  output logic bist_done,
  output logic [8:0] bist_fail
);

  localparam int COMPONENTS = (MACS == 1) ? 2 : 1;
  localparam int RING_DEPTH = BASIS * COMPONENTS;
  localparam int TAG_WIDTH = 9;

  // Chains are stitched by the flow.
  assign scan_out = 8'd0;

  // reset and job inputs
  logic reset_n;
  logic job_start;
  logic job_baby;
  logic [1:0] job_limbs;
  logic [7:0] job_tiles;
  logic bist_request;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      job_start <= 1'b0;
      bist_request <= 1'b0;
    end else begin
      job_start <= ctl_start;
      bist_request <= bist_start;
    end
    job_baby <= ctl_kind;
    job_limbs <= ctl_limbs;
    job_tiles <= ctl_tiles;
  end

  // operand buffer
  logic head_valid;
  logic head_pair;
  logic [7:0] head_user;
  logic [6:0] head_index;
  logic [55:0] head_data;
  logic config_pop;
  logic sequencer_pop;

  peu_operand_buffer #(
    .DEPTH(OP_BUFFER_DEPTH)
  ) u_operand_buffer (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .in_valid  (op_valid),
    .in_user   (op_user),
    .in_index  (op_index),
    .in_data   (op_data),
    .credit    (op_credit),
    .pop       (config_pop || sequencer_pop),
    .head_valid(head_valid),
    .head_pair (head_pair),
    .head_user (head_user),
    .head_index(head_index),
    .head_data (head_data)
  );

  // configuration
  logic scalar_hold;
  logic config_write;
  logic [7:0] config_address;
  logic [31:0] config_data;
  logic config_busy;
  logic [1:0] operand_limb;
  logic operand_second;
  logic [10:0] operand_c;
  logic [27:0] operand_step_scalar;
  logic late_baby;
  logic [1:0] late_limb;
  logic [2:0] late_sum;
  logic late_component;
  logic [27:0] start_constant;

  peu_slice_config u_config (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .head_valid         (head_valid),
    .head_user          (head_user),
    .head_index         (head_index),
    .head_data          (head_data),
    .scalar_hold        (scalar_hold),
    .pop                (config_pop),
    .scalar_write       (config_write),
    .scalar_address     (config_address),
    .scalar_data        (config_data),
    .busy               (config_busy),
    .operand_limb       (operand_limb),
    .operand_c          (operand_c),
    .operand_second     (operand_second),
    .operand_step_scalar(operand_step_scalar),
    .start_baby         (late_baby),
    .start_limb         (late_limb),
    .start_sum          (late_sum),
    .start_constant     (start_constant)
  );

  // sequencer
  logic room_position;
  logic room_linear;
  logic results_idle;
  logic reserve_position;
  logic reserve_linear;
  logic [7:0] bank_ce;
  logic [7:0] bank_we;
  logic [7:0][7:0] bank_address;
  logic [63:0] bank_write_data;
  logic scalar_ce;
  logic scalar_we;
  logic [7:0] scalar_address;
  logic [31:0] scalar_write_data;
  logic read_valid;
  logic [2:0] read_bank;
  logic [2:0] read_sum;
  logic [1:0] read_limb;
  logic read_end;
  logic linear_load;
  logic linear_second;
  logic [1:0] linear_limb;
  logic linear_end;

  peu_basis_sequencer #(
    .COMPONENTS(COMPONENTS)
  ) u_sequencer (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .job_start        (job_start),
    .job_baby         (job_baby),
    .job_limbs        (job_limbs),
    .job_tiles        (job_tiles),
    .busy             (sts_busy),
    .done             (sts_done),
    .tag_error        (sts_tag_error),
    .head_valid       (head_valid),
    .head_pair        (head_pair),
    .head_user        (head_user),
    .head_data        (head_data),
    .pop              (sequencer_pop),
    .room_position    (room_position),
    .room_linear      (room_linear),
    .results_idle     (results_idle),
    .reserve_position (reserve_position),
    .reserve_linear   (reserve_linear),
    .config_write     (config_write),
    .config_address   (config_address),
    .config_data      (config_data),
    .config_busy      (config_busy),
    .scalar_hold      (scalar_hold),
    .bank_ce          (bank_ce),
    .bank_we          (bank_we),
    .bank_address     (bank_address),
    .bank_write_data  (bank_write_data),
    .scalar_ce        (scalar_ce),
    .scalar_we        (scalar_we),
    .scalar_address   (scalar_address),
    .scalar_write_data(scalar_write_data),
    .read_valid       (read_valid),
    .read_bank        (read_bank),
    .read_sum         (read_sum),
    .read_limb        (read_limb),
    .read_end         (read_end),
    .linear_load      (linear_load),
    .linear_second    (linear_second),
    .linear_limb      (linear_limb),
    .linear_end       (linear_end)
  );

  // memories and March C-
  logic march_active;
  logic march_ce;
  logic march_we;
  logic [7:0] march_address;
  logic march_pattern;
  logic [8:0] march_mismatch;
  logic [63:0] bank_read_data [BASIS];
  logic [31:0] scalar_read_data;

  for (genvar b = 0; b < BASIS; b++) begin : g_bank
    peu_mem_collar #(
      .WIDTH(64),
      .READ_RUNS(1'b1)
    ) u_mem (
      .clk          (clk),
      .rst_n        (reset_n),
      .test_mode    (test_mode),
      .ce           (bank_ce[b]),
      .we           (bank_we[b]),
      .address      (bank_address[b]),
      .write_data   (bank_write_data),
      .read_data    (bank_read_data[b]),
      .bist_active  (march_active),
      .bist_ce      (march_ce),
      .bist_we      (march_we),
      .bist_address (march_address),
      .bist_pattern (march_pattern),
      .bist_mismatch(march_mismatch[b])
    );
  end

  peu_mem_collar #(
    .WIDTH(32),
    .READ_RUNS(1'b0)
  ) u_mem_scalar (
    .clk          (clk),
    .rst_n        (reset_n),
    .test_mode    (test_mode),
    .ce           (scalar_ce),
    .we           (scalar_we),
    .address      (scalar_address),
    .write_data   (scalar_write_data),
    .read_data    (scalar_read_data),
    .bist_active  (march_active),
    .bist_ce      (march_ce),
    .bist_we      (march_we),
    .bist_address (march_address),
    .bist_pattern (march_pattern),
    .bist_mismatch(march_mismatch[8])
  );

  peu_march #(
    .MEMORIES(9)
  ) u_march (
    .clk        (clk),
    .rst_n      (reset_n),
    .start      (bist_request),
    .mismatch   (march_mismatch),
    .active     (march_active),
    .ram_ce     (march_ce),
    .ram_we     (march_we),
    .ram_address(march_address),
    .ram_pattern(march_pattern),
    .done       (bist_done),
    .fail       (bist_fail)
  );

  // read cycle: the 8:1 bank select lands in the word register
  logic tag0_valid;
  logic [7:0] tag0_bank;
  logic [2:0] tag0_sum;
  logic [1:0] tag0_limb;
  logic tag0_end;
  logic [63:0] selected_word;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tag0_valid <= 1'b0;
    end else begin
      tag0_valid <= read_valid;
    end
    tag0_bank <= 8'd1 << read_bank;
    tag0_sum <= read_sum;
    tag0_limb <= read_limb;
    tag0_end <= read_end;
  end

  always_comb begin
    selected_word = 64'd0;
    for (int b = 0; b < BASIS; b++) begin
      selected_word = selected_word | (bank_read_data[b] & {64{tag0_bank[b]}});
    end
  end

  logic word_clk;
  logic [63:0] word;
  logic [31:0] scalar_word;

  peu_clock_gate u_word_gate (
    .clk      (clk),
    .rst_n    (reset_n),
    .scan_en  (scan_en),
    .enable   (tag0_valid || linear_load),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= tag0_valid ? selected_word : {8'd0, head_data};
    scalar_word <= scalar_read_data;
  end

  // operand tag {first, bypass, last, baby, sum, limb, end}
  logic tag1_valid;
  logic [9:0] tag1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tag1_valid <= 1'b0;
    end else begin
      tag1_valid <= tag0_valid || linear_load;
    end
    if (linear_load) begin
      tag1 <= {!linear_second, linear_second, linear_second, 1'b0, 3'd0, linear_limb, linear_end};
    end else begin
      tag1 <= {tag0_bank[0], 1'b0, tag0_bank[7], 1'b1, tag0_sum, tag0_limb, tag0_end};
    end
  end

  // operand cycle, c1 one cycle after c0 with one MAC
  logic operand_valid;
  logic operand_component;
  logic [9:0] operand_tag;
  logic operand_first;
  logic operand_bypass;
  logic operand_last;
  logic operand_baby;
  logic [2:0] operand_sum;
  logic operand_end;
  logic [27:0] operand_scalar;

  if (COMPONENTS == 2) begin : g_alternate
    logic tag2_valid;
    logic [9:0] tag2;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        tag2_valid <= 1'b0;
      end else begin
        tag2_valid <= tag1_valid;
      end
      tag2 <= tag1;
    end

    assign operand_valid = tag1_valid || tag2_valid;
    assign operand_component = tag2_valid;
    assign operand_tag = tag2_valid ? tag2 : tag1;
  end else begin : g_pair
    assign operand_valid = tag1_valid;
    assign operand_component = 1'b0;
    assign operand_tag = tag1;
  end

  assign {operand_first, operand_bypass, operand_last, operand_baby, operand_sum, operand_limb, operand_end} = operand_tag;
  assign operand_second = operand_bypass;
  assign operand_scalar = operand_baby ? scalar_word[27:0] : operand_step_scalar;

  // parity, checked once per read beside the data path
  logic basis_parity_error;
  logic scalar_parity_error;

  peu_parity_check #(
    .GROUPS(8)
  ) u_basis_check (
    .data  (word[55:0]),
    .parity(word[63:56]),
    .error (basis_parity_error)
  );

  peu_parity_check #(
    .GROUPS(4)
  ) u_scalar_check (
    .data  (scalar_word[27:0]),
    .parity(scalar_word[31:28]),
    .error (scalar_parity_error)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sts_parity_error <= 1'b0;
    end else begin
      sts_parity_error <= tag1_valid && tag1[6] && (basis_parity_error || scalar_parity_error);
    end
  end

  // MACs; the MAC tag is {last, baby, sum, limb, end, component}
  logic [TAG_WIDTH-1:0] mac_tag;
  logic [TAG_WIDTH-1:0] late_tag;
  logic [27:0] start_value;
  logic product_valid;
  logic [TAG_WIDTH-1:0] product_tag;
  logic sum_valid;
  logic [TAG_WIDTH-1:0] sum_tag;
  logic [27:0] sum_low;
  logic [27:0] sum_previous;
  logic [55:0] result_data;

  assign mac_tag = {operand_last, operand_baby, operand_sum, operand_limb, operand_end, operand_component};
  assign late_baby = late_tag[7];
  assign late_sum = late_tag[6:4];
  assign late_limb = late_tag[3:2];
  assign late_component = late_tag[0];

  // The constant k starts the c0 sums only. The lookup runs two cycles ahead of the accumulate
  // and is registered once, so the 32:1 select has a cycle of its own before the MAC's head
  // register takes it.
  always_ff @(posedge clk) begin
    start_value <= late_component ? 28'd0 : start_constant;
  end

  peu_mac #(
    .DEPTH     (RING_DEPTH),
    .BYPASS_AGE(COMPONENTS),
    .TAG_WIDTH (TAG_WIDTH)
  ) u_mac0 (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .in_valid     (operand_valid),
    .in_first     (operand_first),
    .in_bypass    (operand_bypass),
    .in_x         (operand_component ? word[55:28] : word[27:0]),
    .in_scalar    (operand_scalar),
    .in_c         (operand_c),
    .in_tag       (mac_tag),
    .late_tag     (late_tag),
    .start_value  (start_value),
    .product_valid(product_valid),
    .product_tag  (product_tag),
    .out_valid    (sum_valid),
    .out_tag      (sum_tag),
    .out_sum      (sum_low),
    .out_previous (sum_previous)
  );

  if (MACS == 2) begin : g_mac1
    logic [27:0] sum_high;

    peu_mac #(
      .DEPTH     (RING_DEPTH),
      .BYPASS_AGE(COMPONENTS),
      .TAG_WIDTH (1)
    ) u_mac1 (
      .clk          (clk),
      .rst_n        (reset_n),
      .scan_en      (scan_en),
      .in_valid     (operand_valid),
      .in_first     (operand_first),
      .in_bypass    (operand_bypass),
      .in_x         (word[55:28]),
      .in_scalar    (operand_scalar),
      .in_c         (operand_c),
      .in_tag       (1'b0),
      .late_tag     (),
      .start_value  (28'd0),
      .product_valid(),
      .product_tag  (),
      .out_valid    (),
      .out_tag      (),
      .out_sum      (sum_high),
      .out_previous ()
    );

    assign result_data = {sum_high, sum_low};
  end else begin : g_mac_single
    assign result_data = {sum_low, sum_previous};
  end

  // result buffer and lane
  logic sum_last;
  logic sum_component;
  logic result_write;

  assign sum_last = sum_tag[8];
  assign sum_component = sum_tag[0];
  assign result_write = sum_valid && sum_last && (COMPONENTS == 1 || sum_component);

  peu_result_fifo #(
    .DEPTH  (16),
    .CREDITS(RES_CREDITS)
  ) u_result_fifo (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .reserve_position(reserve_position),
    .reserve_linear  (reserve_linear),
    .room_position   (room_position),
    .room_linear     (room_linear),
    .idle            (results_idle),
    .write           (result_write),
    .write_data      (result_data),
    .write_tag       (sum_tag[7:1]),
    .res_valid       (res_valid),
    .res_user        (res_user),
    .res_last        (res_last),
    .res_data        (res_data),
    .res_credit      (res_credit)
  );

  // read history {read, last, sum}, kept only for the assertions below
  logic [11:0][4:0] read_history;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int n = 0; n < 12; n++) begin
        read_history[n] <= 5'd0;
      end
    end else begin
      read_history[0] <= {read_valid, read_bank == 3'd7, read_sum};
      for (int n = 1; n < 12; n++) begin
        read_history[n] <= read_history[n-1];
      end
    end
  end

  // Every baby-step product accumulates exactly 11 cycles after its own bank read, and with
  // one MAC its c1 half 12 cycles after.
  logic baby_product_c0;
  logic baby_product_c1;

  assign baby_product_c0 = product_valid && product_tag[7] && !product_tag[0];
  assign baby_product_c1 = product_valid && product_tag[7] && product_tag[0];

  assert property (@(posedge clk) disable iff (!reset_n) baby_product_c0 == read_history[10][4]);
  assert property (@(posedge clk) disable iff (!reset_n)
    !baby_product_c0 || read_history[10][3:0] == {product_tag[8], product_tag[6:4]});

  if (COMPONENTS == 2) begin : g_c1_distance
    assert property (@(posedge clk) disable iff (!reset_n) baby_product_c1 == read_history[11][4]);
    assert property (@(posedge clk) disable iff (!reset_n)
      !baby_product_c1 || read_history[11][3:0] == {product_tag[8], product_tag[6:4]});
  end else begin : g_no_c1
    assert property (@(posedge clk) disable iff (!reset_n) !baby_product_c1);
  end

endmodule
