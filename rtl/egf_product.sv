module egf_product #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int SLICE = 8,
  parameter int SHIFT = 14,
  parameter bit ROUND = 1'b1,
  parameter int ADDEND_WIDTH = 16,
  parameter int RESULT_WIDTH = 18
) (
  input  logic                           clk,
  input  logic signed [A_WIDTH-1:0]      a,
  input  logic signed [B_WIDTH-1:0]      b,
  input  logic signed [ADDEND_WIDTH-1:0] addend,
  output logic signed [RESULT_WIDTH-1:0] result
);

  localparam int PARTS = (B_WIDTH + SLICE - 1) / SLICE;
  localparam int TOP_WIDTH = B_WIDTH - (PARTS - 1) * SLICE;
  localparam int PART_WIDTH = A_WIDTH + SLICE + 1;
  localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;
  localparam int SCALED_WIDTH = ADDEND_WIDTH + SHIFT;
  localparam int SUM_WIDTH = (PRODUCT_WIDTH > SCALED_WIDTH ? PRODUCT_WIDTH : SCALED_WIDTH) + 2;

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

  logic signed [PART_WIDTH-1:0] part_product [PARTS];
  logic signed [ADDEND_WIDTH-1:0] addend_held;
  logic negative;

  always_ff @(posedge clk) begin
    for (int part = 0; part < PARTS; part++) begin
      part_product[part] <= a_wide * slice_value[part];
    end
    addend_held <= addend;
    negative <= a[A_WIDTH-1] ^ b[B_WIDTH-1];
  end

  // sum with the rounding bias
  // The sign of the product is taken from the operand signs. A zero product
  // rounds to zero with either bias.
  logic signed [SUM_WIDTH-1:0] bias;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [SUM_WIDTH-1:0] sum;
  // verilator lint_on UNUSEDSIGNAL

  always_comb begin
    bias = '0;
    if (ROUND) begin
      bias[SHIFT-1] = 1'b1;
      bias = bias - SUM_WIDTH'(negative);
    end
    sum = (SUM_WIDTH'(addend_held) <<< SHIFT) + bias;
    for (int part = 0; part < PARTS; part++) begin
      sum = sum + (SUM_WIDTH'(part_product[part]) <<< (part * SLICE));
    end
  end

  always_ff @(posedge clk) begin
    result <= sum[SHIFT +: RESULT_WIDTH];
  end

endmodule
