module egf_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic force_open,
  output logic gated_clk
);

  logic gate_enable;

  // forced open in reset so that every register behind the gate is reset
  assign gate_enable = enable | force_open;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(gate_enable),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
