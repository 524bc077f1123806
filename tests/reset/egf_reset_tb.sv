module egf_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 0.937;
  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 600;

  // clk_cfg rises on every other rising edge of clk
  logic clk = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_n = 1'b0;
  logic rst_cfg_n = 1'b0;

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
  wire [7:0] scan_out;

  egf dut (
    .clk(clk),
    .clk_cfg(clk_cfg),
    .rst_n(rst_n),
    .rst_cfg_n(rst_cfg_n),
    .det_tvalid(1'b0),
    .det_tready(det_tready),
    .det_tdata(128'b0),
    .det_tid(2'b0),
    .det_tlast(1'b0),
    .grid_tvalid(grid_tvalid),
    .grid_tready(1'b1),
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
    .cfg_bready(1'b1),
    .cfg_bresp(cfg_bresp),
    .cfg_arvalid(1'b0),
    .cfg_arready(cfg_arready),
    .cfg_araddr(12'b0),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rready(1'b1),
    .cfg_rdata(cfg_rdata),
    .cfg_rresp(cfg_rresp),
    .scan_en(1'b0),
    .scan_in(8'b0),
    .scan_out(scan_out)
  );

  initial begin
    forever begin
      #(PERIOD_NS / 2);
      clk = 1'b1;
      clk_cfg = ~clk_cfg;
      #(PERIOD_NS / 2);
      clk = 1'b0;
    end
  end

  // control outputs by name, in the order of the list below
  localparam int OUTPUTS = 21;
  localparam string NAMES [OUTPUTS] = '{
    "det_tready", "grid_tvalid", "grid_tlast", "grid_tuser",
    "cfg_awready", "cfg_wready", "cfg_bvalid", "cfg_bresp[0]", "cfg_bresp[1]",
    "cfg_arready", "cfg_rvalid", "cfg_rresp[0]", "cfg_rresp[1]",
    "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]",
    "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"
  };
  wire [OUTPUTS-1:0] controls = {
    scan_out, cfg_rresp, cfg_rvalid, cfg_arready, cfg_bresp, cfg_bvalid, cfg_wready, cfg_awready,
    grid_tuser, grid_tlast, grid_tvalid, det_tready
  };

  int unknown_cycles [OUTPUTS];
  int first_unknown [OUTPUTS];

  initial begin
    int failures;

    // both resets at their minimum lengths, from the unknown state of power-up
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge clk_cfg);
        @(negedge clk);
        rst_cfg_n = 1'b1;
      end
    join

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < OUTPUTS; index++)
        if ($isunknown(controls[index])) begin
          if (unknown_cycles[index] == 0)
            first_unknown[index] = cycle;
          unknown_cycles[index]++;
        end
    end

    failures = 0;
    for (int index = 0; index < OUTPUTS; index++)
      if (unknown_cycles[index] > 0) begin
        failures++;
        $display("%s unknown in %0d of %0d cycles after reset, first in cycle %0d", NAMES[index],
                 unknown_cycles[index], CHECK_CYCLES, first_unknown[index]);
      end
    $display("%0d control outputs checked for %0d cycles of clk after both resets", OUTPUTS, CHECK_CYCLES);
    if (failures == 0)
      $display("RESET PASS");
    else begin
      $display("RESET FAIL");
      $error("%0d control outputs unknown after reset", failures);
    end
    $finish;
  end

endmodule
