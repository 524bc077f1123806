module egf_sine_point (
  input  logic [7:0]         point,
  output logic signed [15:0] base,
  output logic signed [9:0]  step
);

  // quarter table indexes
  logic [6:0] next_point;
  logic [6:0] index;
  logic [6:0] next_index;

  always_comb begin
    next_point = point[6:0] + 7'd1;
    index = point[6] ? 7'd64 - {1'b0, point[5:0]} : {1'b0, point[5:0]};
    next_index = next_point[6] ? 7'd64 - {1'b0, next_point[5:0]} : {1'b0, next_point[5:0]};
  end

  logic [14:0] magnitude;
  // verilator lint_off UNUSEDSIGNAL
  logic [14:0] next_magnitude;
  // verilator lint_on UNUSEDSIGNAL

  egf_sine_table u_table (
    .index(index),
    .value(magnitude)
  );

  egf_sine_table u_next_table (
    .index(next_index),
    .value(next_magnitude)
  );

  // S[k] and S[k + 1] take the sign of the lower half-turn, which also holds
  // where the next point crosses into the other half, because the table is
  // zero there. The step never exceeds 402, so ten bits of the difference are
  // exact.
  always_comb begin
    if (point[7]) begin
      base = -$signed({1'b0, magnitude});
      step = magnitude[9:0] - next_magnitude[9:0];
    end else begin
      base = $signed({1'b0, magnitude});
      step = next_magnitude[9:0] - magnitude[9:0];
    end
  end

endmodule
