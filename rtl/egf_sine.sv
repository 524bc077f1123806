module egf_sine (
  input  logic               point_clk,
  input  logic               part_clk,
  input  logic               sum_clk,
  input  logic [15:0]        angle,
  output logic signed [15:0] sine,
  output logic signed [15:0] cosine
);

  // table points of both functions
  logic [7:0] sine_point;
  logic [7:0] cosine_point;
  logic [7:0] fraction;

  always_comb begin
    sine_point = angle[15:8];
    cosine_point = angle[15:8] + 8'd64;
    fraction = angle[7:0];
  end

  logic signed [15:0] sine_base;
  logic signed [9:0] sine_step;
  logic signed [15:0] cosine_base;
  logic signed [9:0] cosine_step;

  egf_sine_point u_sine_point (
    .point(sine_point),
    .base (sine_base),
    .step (sine_step)
  );

  egf_sine_point u_cosine_point (
    .point(cosine_point),
    .base (cosine_base),
    .step (cosine_step)
  );

  logic signed [15:0] sine_base_held;
  logic signed [9:0] sine_step_held;
  logic signed [15:0] cosine_base_held;
  logic signed [9:0] cosine_step_held;
  logic [7:0] fraction_held;

  always_ff @(posedge point_clk) begin
    sine_base_held <= sine_base;
    sine_step_held <= sine_step;
    cosine_base_held <= cosine_base;
    cosine_step_held <= cosine_step;
    fraction_held <= fraction;
  end

  // interpolation
  egf_product #(
    .A_WIDTH(10),
    .B_WIDTH(9),
    .SLICE(5),
    .SHIFT(8),
    .ROUND(1'b1),
    .ADDEND_WIDTH(16),
    .RESULT_WIDTH(16)
  ) u_sine_interpolation (
    .part_clk(part_clk),
    .sum_clk (sum_clk),
    .a       (sine_step_held),
    .b       ({1'b0, fraction_held}),
    .addend  (sine_base_held),
    .result  (sine)
  );

  egf_product #(
    .A_WIDTH(10),
    .B_WIDTH(9),
    .SLICE(5),
    .SHIFT(8),
    .ROUND(1'b1),
    .ADDEND_WIDTH(16),
    .RESULT_WIDTH(16)
  ) u_cosine_interpolation (
    .part_clk(part_clk),
    .sum_clk (sum_clk),
    .a       (cosine_step_held),
    .b       ({1'b0, fraction_held}),
    .addend  (cosine_base_held),
    .result  (cosine)
  );

endmodule
