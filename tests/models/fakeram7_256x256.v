module fakeram7_256x256 (
  output reg  [255:0] rd_out,
  input       [7:0]   addr_in,
  input               we_in,
  input       [255:0] wd_in,
  input               clk,
  input               ce_in
);

  reg [255:0] mem [0:255];
  integer word;

  // read data is defined only after a read, so that a design that samples it late is seen to fail
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= {256{1'bx}};
    end else if (ce_in === 1'b1 && ^{we_in, addr_in} !== 1'bx) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        rd_out <= {256{1'bx}};
      end else begin
        rd_out <= mem[addr_in];
      end
    end else begin
      // an unknown enable, write enable or address may have written any word
      for (word = 0; word < 256; word = word + 1) begin
        mem[word] <= {256{1'bx}};
      end
      rd_out <= {256{1'bx}};
    end
  end

endmodule
