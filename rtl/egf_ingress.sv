module egf_ingress
  import egf_pkg::RADARS;
  import egf_pkg::QUEUE_DEPTH;
  import egf_pkg::HEADS;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 armed,
  input  logic                 clearing,

  input  logic                 det_tvalid,
  output logic                 det_tready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0]         det_tdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [1:0]           det_tid,

  input  logic [3:0][31:0]     time_offset,
  input  logic [3:0][31:0]     time_drift,
  input  logic [3:0][31:0]     time_ref,
  input  logic [3:0][7:0]      snr_min,
  input  logic [3:0]           radar_enable,
  input  logic [23:0]          timeout_cycles,

  input  logic                 pop_valid,
  input  logic [1:0]           pop_radar,

  output logic                 wr_valid,
  input  logic                 wr_ready,
  output logic [1:0]           wr_radar,
  output logic [31:0]          wr_time,
  output logic [15:0]          wr_azimuth,
  output logic [16:0]          wr_range,

  output logic [3:0][31:0]     watermark,
  output logic [3:0]           watermark_valid,
  output logic [3:0]           radar_timed_out,
  output logic [3:0][15:0]     drop_old,
  output logic [3:0][15:0]     drop_weak
);

  localparam int ENTRY_LIMIT = QUEUE_DEPTH + HEADS;

  typedef struct packed {
    logic [1:0]  radar;
    logic [7:0]  snr;
    logic [16:0] range;
    logic [15:0] azimuth;
    logic [31:0] timestamp;
  } beat_t;

  beat_t       incoming;
  beat_t       slot_head;
  beat_t       slot_next;
  logic [1:0]  slot_count;
  logic [1:0]  slot_count_next;
  logic        accept;
  logic        leave;
  logic        pass;
  logic        discard;
  logic        head_on;
  logic [3:0]  radar_on;
  logic [3:0]  timed_out;
  logic [3:0]  disabled_empty;
  logic        faint;
  logic        stall;
  logic [3:0]  room;
  logic [3:0]  stale;
  logic [3:0]  popped;
  logic [3:0][7:0] occupancy;

  assign incoming.radar = det_tid;
  assign incoming.snr = det_tdata[79:72];
  assign incoming.range = det_tdata[64:48];
  assign incoming.azimuth = det_tdata[47:32];
  assign incoming.timestamp = det_tdata[31:0];

  // the enable, taken from the clk_cfg register into this clock
  always_ff @(posedge clk) begin
    radar_on <= radar_enable;
  end

  // input buffer of two beats
  // A beat of a disabled radar leaves at once and is dropped, whatever the
  // room in its queue, so that it never holds the detection stream.
  assign accept = det_tvalid & det_tready;
  assign faint = slot_head.snr < snr_min[slot_head.radar];
  assign head_on = radar_on[slot_head.radar];
  assign pass = (slot_count != 2'd0) & head_on & room[slot_head.radar] & ~stall;
  assign discard = (slot_count != 2'd0) & ~head_on;
  assign leave = pass | discard;

  always_comb begin
    slot_count_next = slot_count;
    if (accept & ~leave) begin
      slot_count_next = slot_count + 2'd1;
    end
    if (leave & ~accept) begin
      slot_count_next = slot_count - 2'd1;
    end
  end

  // det_tready is never high with two beats held, so accept implies slot_count below two
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_count <= 2'd0;
      det_tready <= 1'b0;
    end else begin
      slot_count <= slot_count_next;
      det_tready <= armed & ~clearing & (slot_count_next != 2'd2);
    end
  end

  logic take_incoming;
  logic head_load;
  logic next_load;
  logic head_clk;
  logic next_clk;

  assign take_incoming = accept & ((slot_count == 2'd0) | leave);
  assign head_load = take_incoming | leave;
  assign next_load = accept & (slot_count == 2'd1) & ~leave;

  egf_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .force_open  (rst),
    .gated_clk   (head_clk)
  );

  egf_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (next_load),
    .test_enable (scan_en),
    .force_open  (rst),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge head_clk) begin
    slot_head <= take_incoming ? incoming : slot_next;
  end

  always_ff @(posedge next_clk) begin
    slot_next <= incoming;
  end

  // entries per radar past the buffer, in the queue or still in flight here
  for (genvar r = 0; r < RADARS; r++) begin : g_occupancy
    logic enter;

    assign enter = pass & ~faint & (slot_head.radar == 2'(r));
    assign room[r] = occupancy[r] < 8'(ENTRY_LIMIT);

    always_ff @(posedge clk) begin
      if (rst) begin
        occupancy[r] <= 8'd0;
      end else begin
        occupancy[r] <= occupancy[r] + 8'(enter) - 8'(stale[r]) - 8'(popped[r]);
      end
    end
  end

  // stage clocks
  // A stage's data registers load only when a beat enters the stage (the valid
  // of the stage before, without a stall), since the data is read only with
  // the stage's own valid. pass already excludes a stall.
  logic        s1_clk;
  logic        s2_clk;
  logic        s3_clk;
  logic        s4_clk;
  logic        write_clk;
  logic        s1_valid;
  logic        s2_valid;
  logic        s3_valid;
  logic        s4_valid;
  logic        move;

  egf_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (pass),
    .test_enable (scan_en),
    .force_open  (rst),
    .gated_clk   (s1_clk)
  );

  egf_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid & ~stall),
    .test_enable (scan_en),
    .force_open  (rst),
    .gated_clk   (s2_clk)
  );

  egf_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid & ~stall),
    .test_enable (scan_en),
    .force_open  (rst),
    .gated_clk   (s3_clk)
  );

  egf_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (s3_valid & ~stall),
    .test_enable (scan_en),
    .force_open  (rst),
    .gated_clk   (s4_clk)
  );

  egf_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .force_open  (rst),
    .gated_clk   (write_clk)
  );

  // corrected time: the radar's committed set, taken whole at the buffer exit;
  // weak beats go through too, because they move the watermark before they are dropped
  logic        s1_faint;
  logic [1:0]  s1_radar;
  logic [15:0] s1_azimuth;
  logic [16:0] s1_range;
  logic [31:0] s1_since_ref;
  logic [31:0] s1_drift;
  logic [31:0] s1_shifted;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else if (~stall) begin
      s1_valid <= pass;
    end
  end

  always_ff @(posedge s1_clk) begin
    s1_radar <= slot_head.radar;
    s1_faint <= faint;
    s1_azimuth <= slot_head.azimuth;
    s1_range <= slot_head.range;
    s1_since_ref <= slot_head.timestamp - time_ref[slot_head.radar];
    s1_drift <= time_drift[slot_head.radar];
    s1_shifted <= slot_head.timestamp + time_offset[slot_head.radar];
  end

  // sixteen-by-eight partial products of the 32 by 32 signed drift product
  logic                   s2_faint;
  logic [1:0]             s2_radar;
  logic [15:0]            s2_azimuth;
  logic [16:0]            s2_range;
  logic [31:0]            s2_shifted;
  logic                   s2_negative;
  logic [1:0][3:0][25:0]  s2_product;
  logic [1:0][16:0]       since_half;
  logic [3:0][8:0]        drift_byte;

  // halves and bytes below the top one are unsigned, so they get a zero sign bit
  assign since_half[0] = {1'b0, s1_since_ref[15:0]};
  assign since_half[1] = {s1_since_ref[31], s1_since_ref[31:16]};
  assign drift_byte[0] = {1'b0, s1_drift[7:0]};
  assign drift_byte[1] = {1'b0, s1_drift[15:8]};
  assign drift_byte[2] = {1'b0, s1_drift[23:16]};
  assign drift_byte[3] = {s1_drift[31], s1_drift[31:24]};

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else if (~stall) begin
      s2_valid <= s1_valid;
    end
  end

  // the sign of the product is taken from the operands, since a zero product rounds to zero either way
  always_ff @(posedge s2_clk) begin
    s2_radar <= s1_radar;
    s2_faint <= s1_faint;
    s2_azimuth <= s1_azimuth;
    s2_range <= s1_range;
    s2_shifted <= s1_shifted;
    s2_negative <= s1_since_ref[31] ^ s1_drift[31];
    for (int h = 0; h < 2; h++) begin
      for (int k = 0; k < 4; k++) begin
        s2_product[h][k] <= 26'($signed(since_half[h]) * $signed(drift_byte[k]));
      end
    end
  end

  // the two half products
  logic                   s3_faint;
  logic [1:0]             s3_radar;
  logic [15:0]            s3_azimuth;
  logic [16:0]            s3_range;
  logic [31:0]            s3_shifted;
  logic                   s3_negative;
  logic [1:0][48:0]       s3_half;
  logic signed [48:0]     half_sum [2];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_sum[h] = '0;
      for (int k = 0; k < 4; k++) begin
        half_sum[h] = half_sum[h] + (49'($signed(s2_product[h][k])) <<< (8 * k));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else if (~stall) begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge s3_clk) begin
    s3_radar <= s2_radar;
    s3_faint <= s2_faint;
    s3_azimuth <= s2_azimuth;
    s3_range <= s2_range;
    s3_shifted <= s2_shifted;
    s3_negative <= s2_negative;
    s3_half[0] <= half_sum[0];
    s3_half[1] <= half_sum[1];
  end

  // product rounded and added to the shifted time
  logic signed [63:0] term_low;
  logic signed [63:0] term_high;
  logic signed [63:0] term_shifted;
  logic signed [63:0] term_bias;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [63:0] time_sum;
  // verilator lint_on UNUSEDSIGNAL
  logic [31:0]        time_corrected;

  always_comb begin
    term_low = 64'($signed(s3_half[0]));
    term_high = 64'($signed(s3_half[1])) <<< 16;
    term_shifted = $signed({s3_shifted, 32'd0});
    term_bias = 64'sh8000_0000 - 64'(s3_negative);
    time_sum = term_high + term_low + term_shifted + term_bias;
    time_corrected = time_sum[63:32];
  end

  logic        s4_faint;
  logic [1:0]  s4_radar;
  logic [15:0] s4_azimuth;
  logic [16:0] s4_range;
  logic [31:0] s4_time;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else if (~stall) begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge s4_clk) begin
    s4_radar <= s3_radar;
    s4_faint <= s3_faint;
    s4_azimuth <= s3_azimuth;
    s4_range <= s3_range;
    s4_time <= time_corrected;
  end

  // watermark check
  logic        old;

  assign old = watermark_valid[s4_radar] & ($signed(s4_time - watermark[s4_radar]) < 0);
  assign move = s4_valid & ~stall;
  assign stall = wr_valid & ~wr_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
    end else if (~stall) begin
      wr_valid <= s4_valid & ~old & ~s4_faint;
    end
  end

  // wr_radar is reset so that the queues' ready is known from the start
  always_ff @(posedge write_clk) begin
    if (rst) begin
      wr_radar <= 2'd0;
    end else begin
      wr_radar <= s4_radar;
    end
  end

  always_ff @(posedge write_clk) begin
    wr_time <= s4_time;
    wr_azimuth <= s4_azimuth;
    wr_range <= s4_range;
  end

  // per-radar watermark, timeout and drop counters
  for (genvar r = 0; r < RADARS; r++) begin : g_radar
    logic        mine;
    logic        mark_clk;
    logic [31:0] mark;
    logic        restart;
    logic [23:0] silence;
    logic [23:0] silence_next;

    assign mine = s4_radar == 2'(r);
    // a disabled radar's counter is held, as while disarmed, so it restarts when enabled again
    assign restart = ~armed | ~radar_on[r] | (leave & (slot_head.radar == 2'(r)));
    // a weak beat was never counted in the occupancy
    assign stale[r] = move & mine & old & ~s4_faint;
    assign popped[r] = pop_valid & (pop_radar == 2'(r));

    always_ff @(posedge clk) begin
      if (rst) begin
        watermark_valid[r] <= 1'b0;
      end else if (move & mine & ~old) begin
        watermark_valid[r] <= 1'b1;
      end else if (~armed | (radar_timed_out[r] & (occupancy[r] == 8'd0))) begin
        watermark_valid[r] <= 1'b0;
      end
    end

    egf_clock_gate u_mark_gate (
      .clk         (clk),
      .enable      (move & mine & ~old),
      .test_enable (scan_en),
      .force_open  (rst),
      .gated_clk   (mark_clk)
    );

    always_ff @(posedge mark_clk) begin
      mark <= s4_time;
    end

    assign watermark[r] = mark;

    always_comb begin
      silence_next = silence;
      if (silence != '1) begin
        silence_next = silence + 24'd1;
      end
      if (restart) begin
        silence_next = 24'd0;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        silence <= 24'd0;
        timed_out[r] <= 1'b0;
      end else begin
        silence <= silence_next;
        timed_out[r] <= armed & (silence_next >= timeout_cycles);
      end
    end

    // a disabled radar is timed out once nothing of it is past the input buffer
    always_ff @(posedge clk) begin
      if (rst) begin
        disabled_empty[r] <= 1'b0;
      end else begin
        disabled_empty[r] <= armed & ~radar_on[r] & (occupancy[r] == 8'd0);
      end
    end

    assign radar_timed_out[r] = timed_out[r] | disabled_empty[r];

    always_ff @(posedge clk) begin
      if (rst) begin
        drop_old[r] <= 16'd0;
      end else if (move & mine & old & (drop_old[r] != '1)) begin
        drop_old[r] <= drop_old[r] + 16'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        drop_weak[r] <= 16'd0;
      end else if (move & mine & ~old & s4_faint & (drop_weak[r] != '1)) begin
        drop_weak[r] <= drop_weak[r] + 16'd1;
      end
    end
  end

endmodule
