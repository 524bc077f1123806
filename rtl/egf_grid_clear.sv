module egf_grid_clear (
  input  logic       clk,
  input  logic       rst,
  output logic       clear_write,
  output logic [7:0] clear_address,
  output logic       clearing
);

  logic [8:0] count;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      clearing <= 1'b1;
    end else if (clearing) begin
      count <= count + 9'd1;
      // hold clearing through the cycle in which the last word is written
      if (count[8]) begin
        clearing <= 1'b0;
      end
    end
  end

  assign clear_write = clearing & ~count[8];
  assign clear_address = count[7:0];

endmodule
