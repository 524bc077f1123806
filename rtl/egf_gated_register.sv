module egf_gated_register #(
  parameter int WIDTH = 32,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic gated_clk;

  egf_clock_gate u_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .force_open(rst),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      data_out <= RESET_VALUE;
    end else begin
      data_out <= data_in;
    end
  end

endmodule
