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

  fakeram7_256x256 u_ram (
    .clk(clk),
    .ce_in(chip_enable),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
