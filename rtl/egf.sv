module egf (
  input  logic         clk,
  input  logic         clk_cfg,
  input  logic         rst_n,
  input  logic         rst_cfg_n,

  input  logic         det_tvalid,
  output logic         det_tready,
  input  logic [127:0] det_tdata,
  input  logic [1:0]   det_tid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         det_tlast,
  // verilator lint_on UNUSEDSIGNAL

  output logic         grid_tvalid,
  input  logic         grid_tready,
  output logic [255:0] grid_tdata,
  output logic         grid_tlast,
  output logic         grid_tuser,

  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  input  logic [11:0]  cfg_awaddr,
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  output logic [1:0]   cfg_bresp,
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  input  logic [11:0]  cfg_araddr,
  output logic         cfg_rvalid,
  input  logic         cfg_rready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out
);

  // resets
  logic rst_cfg;
  logic rst_clk_sync;
  logic rst;

  egf_reset_sync u_sync_cfg (
    .clk(clk_cfg),
    .rst_n_async(rst_cfg_n),
    .rst(rst_cfg)
  );

  egf_reset_sync u_sync_clk (
    .clk(clk),
    .rst_n_async(rst_n),
    .rst(rst_clk_sync)
  );

  // a clk_cfg reset also resets the whole clk side
  always_ff @(posedge clk) begin
    rst <= rst_clk_sync | rst_cfg;
  end

  // chains are stitched after placement
  assign scan_out = '0;

  // registers to the clk side
  logic [31:0]           epoch_end0;
  logic [19:0]           epoch_len;
  logic [23:0]           timeout;
  logic [7:0]            aging;
  logic signed [17:0]    grid_origin_x;
  logic signed [17:0]    grid_origin_y;
  logic signed [15:0]    ego_vx;
  logic signed [15:0]    ego_vy;
  logic signed [15:0]    ego_yaw_rate;
  logic [3:0][31:0]      time_offset;
  logic [3:0][31:0]      time_drift;
  logic [3:0][31:0]      time_ref;
  logic [3:0][7:0]       snr_min;
  logic [3:0][17:0]      mount_x;
  logic [3:0][17:0]      mount_y;
  logic [3:0][15:0]      mount_yaw;
  logic [7:0][7:0]       row_weight;
  logic [7:0][7:0]       col_weight;
  logic [3:0][15:0][7:0] increment;
  logic                  start_req;
  logic                  drain_req;
  logic [3:0]            radar_enable;

  // clk side status
  logic                  start_ack;
  logic                  drain_ack;
  logic                  armed;
  logic                  passing;
  logic                  draining;
  logic                  all_silent;
  logic                  clearing;
  logic [7:0]            latency;
  logic [15:0]           epoch_count;
  logic [15:0]           release_count;
  logic [3:0][15:0]      drop_old;
  logic [3:0][15:0]      drop_weak;
  logic [3:0][15:0]      drop_late;
  logic [31:0]           update_rows;
  logic [31:0]           update_cycles;

  egf_regs u_regs (
    .clk_cfg(clk_cfg),
    .rst_cfg(rst_cfg),
    .scan_en(scan_en),
    .cfg_awvalid(cfg_awvalid),
    .cfg_awready(cfg_awready),
    .cfg_awaddr(cfg_awaddr),
    .cfg_wvalid(cfg_wvalid),
    .cfg_wready(cfg_wready),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_bvalid(cfg_bvalid),
    .cfg_bready(cfg_bready),
    .cfg_bresp(cfg_bresp),
    .cfg_arvalid(cfg_arvalid),
    .cfg_arready(cfg_arready),
    .cfg_araddr(cfg_araddr),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rready(cfg_rready),
    .cfg_rdata(cfg_rdata),
    .cfg_rresp(cfg_rresp),
    .epoch_end0(epoch_end0),
    .epoch_len(epoch_len),
    .timeout(timeout),
    .aging(aging),
    .grid_origin_x(grid_origin_x),
    .grid_origin_y(grid_origin_y),
    .ego_vx(ego_vx),
    .ego_vy(ego_vy),
    .ego_yaw_rate(ego_yaw_rate),
    .time_offset(time_offset),
    .time_drift(time_drift),
    .time_ref(time_ref),
    .snr_min(snr_min),
    .mount_x(mount_x),
    .mount_y(mount_y),
    .mount_yaw(mount_yaw),
    .row_weight(row_weight),
    .col_weight(col_weight),
    .increment(increment),
    .start_req(start_req),
    .drain_req(drain_req),
    .radar_enable(radar_enable),
    .clk_in_reset(rst),
    .start_ack(start_ack),
    .drain_ack(drain_ack),
    .armed(armed),
    .passing(passing),
    .draining(draining),
    .all_silent(all_silent),
    .clearing(clearing),
    .latency(latency),
    .epoch_count(epoch_count),
    .release_count(release_count),
    .drop_old(drop_old),
    .drop_weak(drop_weak),
    .drop_late(drop_late),
    .update_rows(update_rows),
    .update_cycles(update_cycles)
  );

  // ingress and queues
  logic                  pop_valid;
  logic [1:0]            pop_radar;
  logic [23:0]           timeout_cycles;
  logic                  write_valid;
  logic                  write_ready;
  logic [1:0]            write_radar;
  logic [31:0]           write_time;
  logic [15:0]           write_azimuth;
  logic [16:0]           write_range;
  logic [3:0][31:0]      watermark;
  logic [3:0]            watermark_valid;
  logic [3:0]            timed_out;

  egf_ingress u_ingress (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .armed(armed),
    .clearing(clearing),
    .det_tvalid(det_tvalid),
    .det_tready(det_tready),
    .det_tdata(det_tdata),
    .det_tid(det_tid),
    .time_offset(time_offset),
    .time_drift(time_drift),
    .time_ref(time_ref),
    .snr_min(snr_min),
    .radar_enable(radar_enable),
    .timeout_cycles(timeout_cycles),
    .pop_valid(pop_valid),
    .pop_radar(pop_radar),
    .wr_valid(write_valid),
    .wr_ready(write_ready),
    .wr_radar(write_radar),
    .wr_time(write_time),
    .wr_azimuth(write_azimuth),
    .wr_range(write_range),
    .watermark(watermark),
    .watermark_valid(watermark_valid),
    .radar_timed_out(timed_out),
    .drop_old(drop_old),
    .drop_weak(drop_weak)
  );

  logic [3:0]            head_valid;
  logic [3:0][31:0]      head_time;
  logic [3:0][15:0]      head_azimuth;
  logic [3:0][16:0]      head_range;
  logic [3:0][7:0]       pending;

  egf_queues u_queues (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .wr_valid(write_valid),
    .wr_ready(write_ready),
    .wr_radar(write_radar),
    .wr_time(write_time),
    .wr_azimuth(write_azimuth),
    .wr_range(write_range),
    .pop_valid(pop_valid),
    .pop_radar(pop_radar),
    .head_valid(head_valid),
    .head_time(head_time),
    .head_azimuth(head_azimuth),
    .head_range(head_range),
    .pending(pending)
  );

  // merger
  logic                  pass_done;
  logic                  rel_valid;
  logic                  rel_close;
  logic [1:0]            rel_radar;
  logic [31:0]           rel_time;
  logic [16:0]           rel_range;
  logic [15:0]           rel_azimuth;
  logic [31:0]           rel_epoch_end;
  logic signed [15:0]    epoch_vx;
  logic signed [15:0]    epoch_vy;
  logic signed [15:0]    epoch_yaw_rate;

  egf_merger u_merger (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .start_req(start_req),
    .start_ack(start_ack),
    .drain_req(drain_req),
    .drain_ack(drain_ack),
    .clearing(clearing),
    .pass_done(pass_done),
    .armed(armed),
    .passing(passing),
    .draining(draining),
    .all_silent(all_silent),
    .epoch_end0(epoch_end0),
    .epoch_len(epoch_len),
    .timeout(timeout),
    .ego_vx(ego_vx),
    .ego_vy(ego_vy),
    .ego_yaw_rate(ego_yaw_rate),
    .timeout_cycles(timeout_cycles),
    .head_valid(head_valid),
    .head_time(head_time),
    .head_azimuth(head_azimuth),
    .head_range(head_range),
    .pending(pending),
    .watermark(watermark),
    .watermark_valid(watermark_valid),
    .timed_out(timed_out),
    .pop_valid(pop_valid),
    .pop_radar(pop_radar),
    .rel_valid(rel_valid),
    .rel_close(rel_close),
    .rel_radar(rel_radar),
    .rel_time(rel_time),
    .rel_range(rel_range),
    .rel_azimuth(rel_azimuth),
    .rel_epoch_end(rel_epoch_end),
    .epoch_vx(epoch_vx),
    .epoch_vy(epoch_vy),
    .epoch_yaw_rate(epoch_yaw_rate),
    .epoch_count(epoch_count),
    .release_count(release_count),
    .drop_late(drop_late)
  );

  // latency record
  logic                  first_row_written;

  egf_latency u_latency (
    .clk(clk),
    .rst(rst),
    .release_pulse(rel_valid & ~rel_close),
    .first_row_written(first_row_written),
    .latency(latency)
  );

  // compensation and sensor model
  logic                  cm_valid;
  logic                  cm_close;
  logic signed [9:0]     cm_row;
  logic signed [9:0]     cm_col;
  logic signed [7:0]     cm_inc;

  egf_compensation u_comp (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .rel_valid(rel_valid),
    .rel_close(rel_close),
    .rel_radar(rel_radar),
    .rel_time(rel_time),
    .rel_range(rel_range),
    .rel_azimuth(rel_azimuth),
    .rel_epoch_end(rel_epoch_end),
    .epoch_vx(epoch_vx),
    .epoch_vy(epoch_vy),
    .epoch_yaw_rate(epoch_yaw_rate),
    .mount_x(mount_x),
    .mount_y(mount_y),
    .mount_yaw(mount_yaw),
    .grid_origin_x(grid_origin_x),
    .grid_origin_y(grid_origin_y),
    .increment(increment),
    .cm_valid(cm_valid),
    .cm_close(cm_close),
    .cm_row(cm_row),
    .cm_col(cm_col),
    .cm_inc(cm_inc)
  );

  logic                  sm_valid;
  logic                  sm_close;
  logic signed [9:0]     sm_row0;
  logic signed [9:0]     sm_col0;
  logic [7:0][7:0]       sm_rowp;
  logic [7:0]            sm_row_in;

  egf_sensor_model u_sensor (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cm_valid(cm_valid),
    .cm_close(cm_close),
    .cm_row(cm_row),
    .cm_col(cm_col),
    .cm_inc(cm_inc),
    .row_weight(row_weight),
    .sm_valid(sm_valid),
    .sm_close(sm_close),
    .sm_row0(sm_row0),
    .sm_col0(sm_col0),
    .sm_rowp(sm_rowp),
    .sm_row_in(sm_row_in)
  );

  // rasterizer, grid banks and stream-out
  egf_grid u_grid (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .sm_valid(sm_valid),
    .sm_close(sm_close),
    .sm_row0(sm_row0),
    .sm_col0(sm_col0),
    .sm_rowp(sm_rowp),
    .sm_row_in(sm_row_in),
    .col_weight(col_weight),
    .aging(aging),
    .grid_tvalid(grid_tvalid),
    .grid_tready(grid_tready),
    .grid_tdata(grid_tdata),
    .grid_tlast(grid_tlast),
    .grid_tuser(grid_tuser),
    .clearing(clearing),
    .pass_done(pass_done),
    .first_row_written(first_row_written),
    .update_rows(update_rows),
    .update_cycles(update_cycles)
  );

endmodule
