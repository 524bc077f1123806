module egf_lane (
  input  logic              clk,
  input  logic signed [7:0] rowp,
  input  logic        [7:0] weight,
  output logic signed [7:0] delta
);

  logic signed [16:0] product;
  logic signed [16:0] bias;

  // round half away from zero: a negative product gets one less than half
  assign product = rowp * $signed({1'b0, weight});
  assign bias = rowp[7] ? 17'sd127 : 17'sd128;

  always_ff @(posedge clk) begin
    delta <= 8'((product + bias) >>> 8);
  end

endmodule
