module egf_sram_bank (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic chip_enable;

  // no access in reset or during scan shift, when the address and data registers hold arbitrary values
  assign chip_enable = ce & ~rst & ~scan_en;

  // cells 0 to 15 of the word in the lower macro, 16 to 31 in the upper one, both at the bank's address
  fakeram_256x128 u_ram_lo (
    .clk(clk),
    .ce_in(chip_enable),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata[127:0]),
    .rd_out(rdata[127:0])
  );

  fakeram_256x128 u_ram_hi (
    .clk(clk),
    .ce_in(chip_enable),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata[255:128]),
    .rd_out(rdata[255:128])
  );

endmodule
