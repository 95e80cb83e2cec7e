// Small unit for the four-state check: a reset state machine, a memory read and a status flag
module xprop_unit (
  input  logic clk,
  input  logic rst_n,
  input  logic request,
  output logic busy,
  output logic done,
  output logic flag
);

  logic [1:0] count;
  logic read_valid;
  logic [63:0] read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count <= 2'd0;
    end else if (request && !busy) begin
      busy <= 1'b1;
      count <= 2'd3;
    end else if (busy) begin
      count <= count - 2'd1;
      busy <= count != 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= busy && count == 2'd1;
    end
  end

  // The memory starts unknown, so its data reach the flag only behind a valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= busy;
    end
  end

  fakeram_256x64 u_ram (
    .rd_out (read_data),
    .addr_in(8'd0),
    .we_in  (1'b0),
    .wd_in  (64'd0),
    .clk    (clk),
    .ce_in  (1'b1)
  );

  assign flag = read_valid && ^read_data;

endmodule
