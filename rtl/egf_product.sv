module egf_product #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int SLICE = 8,
  parameter int SHIFT = 14,
  parameter bit ROUND = 1'b1,
  parameter int ADDEND_WIDTH = 16,
  parameter int RESULT_WIDTH = 18,
  parameter int COPIES = 1
) (
  input  logic                           part_clk,
  input  logic                           sum_clk,
  input  logic signed [A_WIDTH-1:0]      a,
  input  logic signed [B_WIDTH-1:0]      b,
  input  logic signed [ADDEND_WIDTH-1:0] addend,
  output logic [COPIES-1:0][RESULT_WIDTH-1:0] result
);

  localparam int PARTS = (B_WIDTH + SLICE - 1) / SLICE;
  localparam int TOP_WIDTH = B_WIDTH - (PARTS - 1) * SLICE;
  localparam int PART_WIDTH = A_WIDTH + SLICE + 1;
  // sum bits above the result never reach it, so every row is cut there
  localparam int SUM_WIDTH = SHIFT + RESULT_WIDTH;

  // partial products, one for each slice of b
  logic signed [PART_WIDTH-1:0] a_wide;
  logic signed [PART_WIDTH-1:0] slice_value [PARTS];

  always_comb begin
    a_wide = PART_WIDTH'(a);
    for (int part = 0; part < PARTS - 1; part++) begin
      slice_value[part] = PART_WIDTH'({1'b0, b[part*SLICE +: SLICE]});
    end
    slice_value[PARTS-1] = PART_WIDTH'($signed(b[B_WIDTH-1 -: TOP_WIDTH]));
  end

  // addend and rounding bias as one term
  // The low bits of the shifted addend are zero, so the bias of one half less
  // the sign is placed there without an adder. The sign of the product is
  // taken from the operand signs. A zero product rounds to zero with either
  // bias.
  logic negative;
  logic signed [SUM_WIDTH-1:0] term;

  always_comb begin
    negative = a[A_WIDTH-1] ^ b[B_WIDTH-1];
    term = SUM_WIDTH'(addend) <<< SHIFT;
    if (ROUND) begin
      term[SHIFT-1] = ~negative;
      term[SHIFT-2:0] = {(SHIFT - 1){negative}};
    end
  end

  // The term joins the lowest partial product in the first cycle, so the
  // second cycle adds only the partial products.
  logic signed [SUM_WIDTH-1:0] low_row;
  logic signed [PART_WIDTH-1:0] part_product [1:PARTS-1];

  always_ff @(posedge part_clk) begin
    low_row <= SUM_WIDTH'(a_wide * slice_value[0]) + term;
    for (int part = 1; part < PARTS; part++) begin
      part_product[part] <= a_wide * slice_value[part];
    end
  end

  // sum of the rows
  // verilator lint_off UNUSEDSIGNAL
  logic signed [SUM_WIDTH-1:0] sum;
  // verilator lint_on UNUSEDSIGNAL

  always_comb begin
    sum = low_row;
    for (int part = 1; part < PARTS; part++) begin
      sum = sum + (SUM_WIDTH'(part_product[part]) <<< (part * SLICE));
    end
  end

  // Each copy of the result register serves its own reader, where the
  // readers are placed apart.
  always_ff @(posedge sum_clk) begin
    for (int copy = 0; copy < COPIES; copy++) begin
      result[copy] <= sum[SHIFT +: RESULT_WIDTH];
    end
  end

endmodule
