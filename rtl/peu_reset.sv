// Core reset: synchroniser and an equal-depth pipeline to the partitions and the top's units.
// rst_n clears the synchroniser at once, and sync_n closes the handshake outputs from that
// moment. partition_rst_n is one stage shorter than unit_rst_n because each partition registers
// it once more, so the partitions and the top's units leave reset on the same edge.
module peu_reset #(
  parameter int COLUMNS = 4,
  parameter int UNITS = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  output logic sync_n,
  output logic west_sync_n,
  output logic east_sync_n,
  output logic [COLUMNS-1:0] partition_rst_n,
  output logic [UNITS-1:0] unit_rst_n
);

  logic central_n;
  logic [UNITS-1:0] unit_stage_n;

  // The stream handshakes at the west and east edges are closed by synchronisers of
  // their own beside the ports, because one copy cannot reach both edges and an output
  // budget of 470 ps. Each clears at once with rst_n and may release a cycle apart from
  // the others, which is harmless: the units leave reset three cycles later.
  peu_reset_sync u_central (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .sync_n   (sync_n)
  );

  peu_reset_sync u_west (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .sync_n   (west_sync_n)
  );

  peu_reset_sync u_east (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .sync_n   (east_sync_n)
  );

  // pipeline
  always_ff @(posedge clk) begin
    central_n <= sync_n;
    partition_rst_n <= {COLUMNS{central_n}};
    unit_stage_n <= {UNITS{central_n}};
    unit_rst_n <= unit_stage_n;
  end

endmodule
