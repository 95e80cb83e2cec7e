// SRAM macro with its BIST collar
// One collar serves the basis memories (T1 to T8, 64 bits) and the scalar
// memory (32 bits). The functional port and the March controller's port
// share the macro through a multiplexer, and the word read in a BIST read
// cycle is compared with the pattern one cycle later. WIDTH selects the
// macro. READ_RUNS adds the assertions on the basis memories' access order.
module peu_mem_collar #(
  parameter int WIDTH = 64,
  parameter bit READ_RUNS = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // functional port
  input  logic ce,
  input  logic we,
  input  logic [7:0] address,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] read_data,

  // BIST port
  input  logic bist_active,
  input  logic bist_ce,
  input  logic bist_we,
  input  logic [7:0] bist_address,
  input  logic bist_pattern,
  output logic bist_mismatch
);

  logic ram_ce;
  logic ram_we;
  logic [7:0] ram_address;
  logic [WIDTH-1:0] ram_write_data;

  // collar multiplexer
  // The macro is disabled in scan test so that shift and capture never disturb its contents.
  assign ram_ce = ~test_mode & (bist_active ? bist_ce : ce);
  assign ram_we = bist_active ? bist_we : we;
  assign ram_address = bist_active ? bist_address : address;
  assign ram_write_data = bist_active ? {WIDTH{bist_pattern}} : write_data;

  if (WIDTH == 64) begin : g_ram
    fakeram_256x64 u_ram (
      .clk    (clk),
      .ce_in  (ram_ce),
      .we_in  (ram_we),
      .addr_in(ram_address),
      .wd_in  (ram_write_data),
      .rd_out (read_data)
    );
  end else begin : g_ram
    fakeram7_256x32 u_ram (
      .clk    (clk),
      .ce_in  (ram_ce),
      .we_in  (ram_we),
      .addr_in(ram_address),
      .wd_in  (ram_write_data),
      .rd_out (read_data)
    );
  end

  // read compare in the cycle after the macro samples
  logic check;
  logic expected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= 1'b0;
      bist_mismatch <= 1'b0;
    end else begin
      check <= bist_active & bist_ce & ~bist_we;
      bist_mismatch <= check & (read_data != {WIDTH{expected}});
    end
    expected <= bist_pattern;
  end

  // read runs, kept only for the assertions below
  if (READ_RUNS) begin : g_read_runs
    logic functional_read;
    logic functional_write;
    logic run_open;
    logic [7:0] run_address;
    logic [3:0] run_reads;

    assign functional_read = ~bist_active & ce & ~we;
    assign functional_write = ~bist_active & ce & we;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        run_open <= 1'b0;
        run_address <= 8'd0;
        run_reads <= 4'd0;
      end else if (functional_read) begin
        run_open <= 1'b1;
        run_address <= address;
        run_reads <= (run_open && address == run_address) ? run_reads + 4'd1 : 4'd1;
      end
    end

    // every word is read eight times in a row, and replaced only after the eighth read
    assert property (@(posedge clk) disable iff (!rst_n)
      !(functional_read && run_open && address != run_address && run_reads != 4'd8));
    assert property (@(posedge clk) disable iff (!rst_n)
      !(functional_read && run_open && address == run_address && run_reads == 4'd8));
    assert property (@(posedge clk) disable iff (!rst_n)
      !(functional_write && run_open && address == run_address && run_reads != 4'd8));
  end

endmodule
