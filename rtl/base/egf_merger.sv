module egf_merger
  import egf_pkg::RADARS;
  import egf_pkg::RELEASE_INTERVAL;
  import egf_pkg::DRAIN_CYCLES;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 start_req,
  output logic                 start_ack,
  input  logic                 drain_req,
  output logic                 drain_ack,
  input  logic                 clearing,
  input  logic                 pass_done,
  output logic                 armed,
  output logic                 passing,
  output logic                 draining,
  output logic                 all_silent,

  input  logic [31:0]          epoch_end0,
  input  logic [19:0]          epoch_len,
  input  logic [23:0]          timeout,
  input  logic signed [15:0]   ego_vx,
  input  logic signed [15:0]   ego_vy,
  input  logic signed [15:0]   ego_yaw_rate,
  output logic [23:0]          timeout_cycles,

  input  logic [3:0]           head_valid,
  input  logic [3:0][31:0]     head_time,
  input  logic [3:0][15:0]     head_azimuth,
  input  logic [3:0][16:0]     head_range,
  input  logic [3:0][7:0]      pending,
  input  logic [3:0][31:0]     watermark,
  input  logic [3:0]           watermark_valid,
  input  logic [3:0]           timed_out,
  output logic                 pop_valid,
  output logic [1:0]           pop_radar,

  output logic                 rel_valid,
  output logic                 rel_close,
  output logic [1:0]           rel_radar,
  output logic [31:0]          rel_time,
  output logic [16:0]          rel_range,
  output logic [15:0]          rel_azimuth,
  output logic [31:0]          rel_epoch_end,
  output logic signed [15:0]   epoch_vx,
  output logic signed [15:0]   epoch_vy,
  output logic signed [15:0]   epoch_yaw_rate,

  output logic [15:0]          epoch_count,
  output logic [15:0]          release_count,
  output logic [3:0][15:0]     drop_late
);

  localparam int SPACING_W = $clog2(RELEASE_INTERVAL);
  localparam int IDLE_W = $clog2(DRAIN_CYCLES + 1);

  // armed also marks the epoch end and the release floor valid, since both are loaded at arming
  logic [31:0] epoch_end;
  logic [31:0] floor_time;
  logic        arm;
  logic        flush;
  logic        release_now;
  logic        close_now;
  logic        drop_now;

  assign arm = start_req & ~armed & ~clearing;

  // stage A: pairwise order of the heads, lowest radar first among equal times
  logic [3:0][3:0] beats;
  logic [3:0]      wins;
  logic [3:0]      first;

  for (genvar i = 0; i < RADARS; i++) begin : g_row
    for (genvar j = 0; j < RADARS; j++) begin : g_column
      if (i < j) begin : g_lower
        assign beats[i][j] = ~head_valid[j] | ($signed(head_time[j] - head_time[i]) >= 0);
      end else if (i > j) begin : g_higher
        assign beats[i][j] = ~head_valid[j] | ($signed(head_time[i] - head_time[j]) < 0);
      end else begin : g_self
        assign beats[i][j] = head_valid[i];
      end
    end
    assign wins[i] = &beats[i];
  end

  assign first[0] = wins[0];
  assign first[1] = wins[1] & ~wins[0];
  assign first[2] = wins[2] & ~wins[1] & ~wins[0];
  assign first[3] = wins[3] & ~wins[2] & ~wins[1] & ~wins[0];

  logic        a_valid;
  logic        a_found;
  logic [1:0]  a_radar;
  logic [31:0] a_time;
  logic [3:0]  a_heads;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= ~flush;
    end
  end

  always_ff @(posedge clk) begin
    a_found <= |first;
    a_radar <= {first[3] | first[2], first[3] | first[1]};
    a_time <= ({32{first[0]}} & head_time[0]) | ({32{first[1]}} & head_time[1]) | ({32{first[2]}} & head_time[2]) | ({32{first[3]}} & head_time[3]);
    a_heads <= head_valid;
  end

  // stage B: the candidate against floor, epoch end and watermarks
  logic        b_valid;
  logic        b_found;
  logic [1:0]  b_radar;
  logic [31:0] b_time;
  logic [3:0]  b_heads;
  logic        b_late;
  logic        b_in_epoch;
  logic [3:0]  b_mark_valid;
  logic [3:0]  b_mark_past_candidate;
  logic [3:0]  b_mark_past_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    b_found <= a_found;
    b_radar <= a_radar;
    b_time <= a_time;
    b_heads <= a_heads;
    b_late <= armed & ($signed(a_time - floor_time) < 0);
    b_in_epoch <= $signed(a_time - epoch_end) < 0;
    b_mark_valid <= watermark_valid;
  end

  // a lower radar must be strictly past the candidate, a higher one at or past it
  for (genvar j = 0; j < RADARS; j++) begin : g_mark
    logic [31:0] lead;
    logic        strict;

    assign lead = watermark[j] - a_time;
    if (j == RADARS - 1) begin : g_last
      assign strict = 1'b0;
    end else begin : g_other
      assign strict = a_radar > 2'(j);
    end

    always_ff @(posedge clk) begin
      b_mark_past_candidate[j] <= ~lead[31] & ~(strict & (lead == 32'd0));
      b_mark_past_end[j] <= $signed(watermark[j] - epoch_end) >= 0;
    end
  end

  // decision on the current pending counts, timeouts and watermark valid bits
  logic [3:0] quiet;
  logic [3:0] release_clear;
  logic [3:0] close_clear;
  logic [3:0] beyond_end;
  logic       paused;
  logic [SPACING_W-1:0] spacing;
  logic       slot_free;

  for (genvar j = 0; j < RADARS; j++) begin : g_clear
    logic mark_usable;

    assign quiet[j] = pending[j] == 8'd0;
    assign mark_usable = quiet[j] & watermark_valid[j] & b_mark_valid[j];
    assign release_clear[j] = (b_radar == 2'(j)) | b_heads[j] | (quiet[j] & timed_out[j]) | (mark_usable & b_mark_past_candidate[j]);
    assign close_clear[j] = b_heads[j] | (quiet[j] & timed_out[j]) | (mark_usable & b_mark_past_end[j]);
    assign beyond_end[j] = b_heads[j] | (watermark_valid[j] & b_mark_valid[j] & b_mark_past_end[j]);
  end

  assign paused = ~armed | clearing | passing | drain_req;
  assign slot_free = spacing == '0;
  assign drop_now = b_valid & b_found & b_late;
  assign release_now = b_valid & b_found & ~b_late & b_in_epoch & (&release_clear) & ~paused & slot_free;
  assign close_now = b_valid & ~(b_found & (b_late | b_in_epoch)) & (&close_clear) & (|beyond_end) & ~paused & slot_free;
  assign pop_valid = drop_now | release_now;
  assign pop_radar = b_radar;
  assign flush = pop_valid | close_now | arm;

  // release interface
  always_ff @(posedge clk) begin
    if (rst) begin
      rel_valid <= 1'b0;
      rel_close <= 1'b0;
    end else begin
      rel_valid <= release_now | close_now;
      rel_close <= close_now;
    end
  end

  // The registers of the release, the epoch and the ego set below are clocked
  // only in the cycles that load them.
  logic release_clk;
  logic token_clk;

  egf_clock_gate u_release_gate (
    .clk         (clk),
    .enable      (release_now),
    .test_enable (scan_en),
    .force_open  (rst),
    .gated_clk   (release_clk)
  );

  egf_clock_gate u_token_gate (
    .clk         (clk),
    .enable      (release_now | close_now),
    .test_enable (scan_en),
    .force_open  (rst),
    .gated_clk   (token_clk)
  );

  always_ff @(posedge release_clk) begin
    rel_radar <= b_radar;
    rel_time <= b_time;
    rel_range <= head_range[b_radar];
    rel_azimuth <= head_azimuth[b_radar];
  end

  always_ff @(posedge token_clk) begin
    rel_epoch_end <= epoch_end;
  end

  // pacing and drain
  logic [IDLE_W-1:0] idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      spacing <= '0;
      idle <= IDLE_W'(DRAIN_CYCLES);
    end else if (release_now | close_now) begin
      spacing <= SPACING_W'(RELEASE_INTERVAL - 1);
      idle <= '0;
    end else begin
      if (spacing != '0) begin
        spacing <= spacing - 1'b1;
      end
      if (idle != IDLE_W'(DRAIN_CYCLES)) begin
        idle <= idle + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_ack <= 1'b0;
      draining <= 1'b0;
      start_ack <= 1'b0;
    end else begin
      drain_ack <= drain_req & (idle == IDLE_W'(DRAIN_CYCLES));
      draining <= drain_req;
      start_ack <= start_req & (armed | arm);
    end
  end

  // epoch state
  logic signed [15:0] next_vx;
  logic signed [15:0] next_vy;
  logic signed [15:0] next_yaw_rate;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      passing <= 1'b0;
    end else begin
      if (arm) begin
        armed <= 1'b1;
      end
      if (close_now) begin
        passing <= 1'b1;
      end else if (pass_done) begin
        passing <= 1'b0;
      end
    end
  end

  logic epoch_clk;
  logic floor_clk;
  logic next_ego_clk;
  logic epoch_ego_clk;

  egf_clock_gate u_epoch_gate (
    .clk         (clk),
    .enable      (arm | close_now),
    .test_enable (scan_en),
    .force_open  (rst),
    .gated_clk   (epoch_clk)
  );

  egf_clock_gate u_floor_gate (
    .clk         (clk),
    .enable      (arm | close_now | release_now),
    .test_enable (scan_en),
    .force_open  (rst),
    .gated_clk   (floor_clk)
  );

  egf_clock_gate u_next_ego_gate (
    .clk         (clk),
    .enable      (close_now),
    .test_enable (scan_en),
    .force_open  (rst),
    .gated_clk   (next_ego_clk)
  );

  egf_clock_gate u_epoch_ego_gate (
    .clk         (clk),
    .enable      (arm | (pass_done & passing)),
    .test_enable (scan_en),
    .force_open  (rst),
    .gated_clk   (epoch_ego_clk)
  );

  always_ff @(posedge epoch_clk) begin
    if (arm) begin
      epoch_end <= epoch_end0;
    end else begin
      epoch_end <= epoch_end + 32'(epoch_len);
    end
    timeout_cycles <= timeout;
  end

  always_ff @(posedge floor_clk) begin
    if (arm) begin
      floor_time <= epoch_end0 - 32'(epoch_len);
    end else if (close_now) begin
      floor_time <= epoch_end;
    end else begin
      floor_time <= b_time;
    end
  end

  // the ego set taken at a close is applied when the pass ends, after the last detection of the epoch has left compensation
  always_ff @(posedge next_ego_clk) begin
    next_vx <= ego_vx;
    next_vy <= ego_vy;
    next_yaw_rate <= ego_yaw_rate;
  end

  always_ff @(posedge epoch_ego_clk) begin
    if (arm) begin
      epoch_vx <= ego_vx;
      epoch_vy <= ego_vy;
      epoch_yaw_rate <= ego_yaw_rate;
    end else begin
      epoch_vx <= next_vx;
      epoch_vy <= next_vy;
      epoch_yaw_rate <= next_yaw_rate;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (rst) begin
      epoch_count <= 16'd0;
      release_count <= 16'd0;
    end else begin
      if (close_now) begin
        epoch_count <= epoch_count + 16'd1;
      end
      if (release_now) begin
        release_count <= release_count + 16'd1;
      end
    end
  end

  for (genvar j = 0; j < RADARS; j++) begin : g_late
    always_ff @(posedge clk) begin
      if (rst) begin
        drop_late[j] <= 16'd0;
      end else if (drop_now & (b_radar == 2'(j)) & (drop_late[j] != '1)) begin
        drop_late[j] <= drop_late[j] + 16'd1;
      end
    end
  end

  // status: no radar can close an epoch
  always_ff @(posedge clk) begin
    if (rst) begin
      all_silent <= 1'b0;
    end else begin
      all_silent <= &(quiet & timed_out);
    end
  end

endmodule
