module egf_grid_index
  import egf_pkg::*;
(
  input  logic                           part_clk,
  input  logic                           sum_clk,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]                    offset,
  // verilator lint_on UNUSEDSIGNAL
  output logic signed [GRID_INDEX_W-1:0] index
);

  // floor(offset / 80) is floor(w / 5) with w = offset / 16, and w is at most
  // 2239 after the clamp. 1639 is (2^13 + 3) / 5, and 3 * w < 2^13 for every
  // such w, so (w * 1639) >> 13 is exactly floor(w / 5). The addend removes
  // the bias of 64 cells.
  localparam int RECIPROCAL = 1639;
  localparam int RECIPROCAL_SHIFT = 13;

  egf_product #(
    .A_WIDTH(13),
    .B_WIDTH(12),
    .SLICE(6),
    .SHIFT(RECIPROCAL_SHIFT),
    .ROUND(1'b0),
    .ADDEND_WIDTH(8),
    .RESULT_WIDTH(GRID_INDEX_W)
  ) u_reciprocal (
    .part_clk(part_clk),
    .sum_clk (sum_clk),
    .a       ({1'b0, offset[15:4]}),
    .b       (12'(RECIPROCAL)),
    .addend  (-8'sd64),
    .result  (index)
  );

endmodule
