module egf_port_record (
  input logic         clk,
  input logic         rst_n,
  input logic         rst_cfg_n,
  input logic         det_tready,
  input logic         grid_tvalid,
  input logic [255:0] grid_tdata,
  input logic         grid_tlast,
  input logic         grid_tuser,
  input logic         cfg_awready,
  input logic         cfg_wready,
  input logic         cfg_bvalid,
  input logic [1:0]   cfg_bresp,
  input logic         cfg_arready,
  input logic         cfg_rvalid,
  input logic [31:0]  cfg_rdata,
  input logic [1:0]   cfg_rresp,
  input logic [7:0]   scan_out
);

  int     record_file;
  longint cycle = 0;
  string  previous;
  string  sample;

  // record file, named by a plusarg that the bench does not read
  initial begin
    string path;
    record_file = 0;
    if ($value$plusargs("port_record=%s", path)) begin
      record_file = $fopen(path, "w");
      if (record_file == 0)
        $fatal(1, "port record: cannot write %s", path);
    end
  end

  // Outputs are sampled at each rising edge of clk, before that edge's updates, and a line is written only
  // when they differ from the line before. clk_cfg rises with every second edge of clk, so this also
  // samples the AXI4-Lite outputs at their own edges.
  always @(posedge clk) begin
    if (record_file != 0) begin
      sample = $sformatf("%b%b %b %b%b%b %h %b%b%b%h %b%b%h%h %h", rst_n, rst_cfg_n, det_tready, grid_tvalid,
                         grid_tlast, grid_tuser, grid_tdata, cfg_awready, cfg_wready, cfg_bvalid, cfg_bresp,
                         cfg_arready, cfg_rvalid, cfg_rresp, cfg_rdata, scan_out);
      if (sample != previous)
        $fwrite(record_file, "%0d %s\n", cycle, sample);
      previous = sample;
    end
    cycle = cycle + 1;
  end

  final begin
    if (record_file != 0)
      $fclose(record_file);
  end

endmodule

bind egf egf_port_record u_port_record (.*);
