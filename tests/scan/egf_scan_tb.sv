module egf_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 256;
  localparam real HALF_PERIOD_NS = 5.0;

  // both clocks at the shift rate
  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  wire det_tready;
  wire grid_tvalid;
  wire [255:0] grid_tdata;
  wire grid_tlast;
  wire grid_tuser;
  wire cfg_awready;
  wire cfg_wready;
  wire cfg_bvalid;
  wire [1:0] cfg_bresp;
  wire cfg_arready;
  wire cfg_rvalid;
  wire [31:0] cfg_rdata;
  wire [1:0] cfg_rresp;

  egf dut (
    .clk(clk),
    .clk_cfg(clk),
    .rst_n(1'b1),
    .rst_cfg_n(1'b1),
    .det_tvalid(1'b0),
    .det_tready(det_tready),
    .det_tdata(128'b0),
    .det_tid(2'b0),
    .det_tlast(1'b0),
    .grid_tvalid(grid_tvalid),
    .grid_tready(1'b0),
    .grid_tdata(grid_tdata),
    .grid_tlast(grid_tlast),
    .grid_tuser(grid_tuser),
    .cfg_awvalid(1'b0),
    .cfg_awready(cfg_awready),
    .cfg_awaddr(12'b0),
    .cfg_wvalid(1'b0),
    .cfg_wready(cfg_wready),
    .cfg_wdata(32'b0),
    .cfg_wstrb(4'b0),
    .cfg_bvalid(cfg_bvalid),
    .cfg_bready(1'b0),
    .cfg_bresp(cfg_bresp),
    .cfg_arvalid(1'b0),
    .cfg_arready(cfg_arready),
    .cfg_araddr(12'b0),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rready(1'b0),
    .cfg_rdata(cfg_rdata),
    .cfg_rresp(cfg_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(HALF_PERIOD_NS) clk = ~clk;

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][PATTERN_BITS];
  int matched [CHAINS];
  int errors = 0;

  // chain lengths and polarities from the trace of the netlist
  initial begin
    int seed;
    int longest;
    int value;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("chain_invert_%0d=%%d", chain), value)
          || length[chain] < 1) begin
        $display("SCAN FAIL: no length or polarity given for chain %0d", chain);
        $error("chain %0d has no trace", chain);
        $finish;
      end
      invert[chain] = value[0];
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < PATTERN_BITS; position++)
        pattern[chain][position] = $urandom_range(1);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      longest = length[chain] > longest ? length[chain] : longest;

    // Inputs change at falling edges, so the bit driven before rising edge n has reached the last flop after
    // rising edge n + length - 1 and is seen on scan_out at the falling edge that follows.
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern[chain][0];
    for (int edge_count = 0; edge_count < longest + PATTERN_BITS; edge_count++) begin
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = edge_count - (length[chain] - 1);
        if (position >= 0 && position < PATTERN_BITS) begin
          if (scan_out[chain] === (pattern[chain][position] ^ invert[chain]))
            matched[chain]++;
          else begin
            errors++;
            if (errors <= 16)
              $display("chain %0d: bit %0d came out as %b after %0d edges, expected %b", chain, position,
                       scan_out[chain], length[chain], pattern[chain][position] ^ invert[chain]);
          end
        end
        scan_in[chain] = edge_count + 1 < PATTERN_BITS ? pattern[chain][edge_count + 1] : 1'b0;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d: %0d flops, %0d of %0d bits out in order", chain, length[chain], matched[chain],
               PATTERN_BITS);
    if (errors == 0)
      $display("SCAN PASS");
    else begin
      $display("SCAN FAIL");
      $error("%0d bits lost or changed", errors);
    end
    $finish;
  end

endmodule
