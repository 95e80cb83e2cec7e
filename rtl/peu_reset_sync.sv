// Reset synchroniser: clears at once with rst_n, releases two edges later
module peu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  output logic sync_n
);

  logic first_n;

  peu_scan_async_flop #(.RESET_VALUE(1'b0)) u_first (
    .clk(clk),
    .reset_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(1'b0),
    .d(1'b1),
    .q(first_n)
  );

  peu_scan_async_flop #(.RESET_VALUE(1'b0)) u_second (
    .clk(clk),
    .reset_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(1'b0),
    .d(first_n),
    .q(sync_n)
  );

endmodule
