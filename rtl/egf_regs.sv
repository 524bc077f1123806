module egf_regs
  import egf_pkg::RADARS;
  import egf_pkg::LANES;
(
  input  logic                     clk_cfg,
  input  logic                     rst_cfg,
  input  logic                     scan_en,

  input  logic                     cfg_awvalid,
  output logic                     cfg_awready,
  input  logic [11:0]              cfg_awaddr,
  input  logic                     cfg_wvalid,
  output logic                     cfg_wready,
  input  logic [31:0]              cfg_wdata,
  input  logic [3:0]               cfg_wstrb,
  output logic                     cfg_bvalid,
  input  logic                     cfg_bready,
  output logic [1:0]               cfg_bresp,
  input  logic                     cfg_arvalid,
  output logic                     cfg_arready,
  input  logic [11:0]              cfg_araddr,
  output logic                     cfg_rvalid,
  input  logic                     cfg_rready,
  output logic [31:0]              cfg_rdata,
  output logic [1:0]               cfg_rresp,

  output logic [31:0]              epoch_end0,
  output logic [19:0]              epoch_len,
  output logic [23:0]              timeout,
  output logic [7:0]               aging,
  output logic signed [17:0]       grid_origin_x,
  output logic signed [17:0]       grid_origin_y,
  output logic signed [15:0]       ego_vx,
  output logic signed [15:0]       ego_vy,
  output logic signed [15:0]       ego_yaw_rate,
  output logic [3:0][31:0]         time_offset,
  output logic [3:0][31:0]         time_drift,
  output logic [3:0][31:0]         time_ref,
  output logic [3:0][7:0]          snr_min,
  output logic [3:0][17:0]         mount_x,
  output logic [3:0][17:0]         mount_y,
  output logic [3:0][15:0]         mount_yaw,
  output logic [7:0][7:0]          row_weight,
  output logic [7:0][7:0]          col_weight,
  output logic [3:0][15:0][7:0]    increment,
  output logic                     start_req,
  output logic                     drain_req,
  output logic [3:0]               radar_enable,

  input  logic                     clk_in_reset,
  input  logic                     start_ack,
  input  logic                     drain_ack,
  input  logic                     armed,
  input  logic                     all_silent,
  input  logic                     passing,
  input  logic                     draining,
  input  logic                     clearing,
  input  logic [7:0]               latency,
  input  logic [15:0]              epoch_count,
  input  logic [15:0]              release_count,
  input  logic [3:0][15:0]         drop_old,
  input  logic [3:0][15:0]         drop_weak,
  input  logic [3:0][15:0]         drop_late,
  input  logic [31:0]              update_rows,
  input  logic [31:0]              update_cycles
);

  // word addresses, byte address bits 11:2
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CONTROL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_EPOCH_END0 = 10'h003;
  localparam logic [9:0] WORD_EPOCH_LEN = 10'h004;
  localparam logic [9:0] WORD_TIMEOUT = 10'h005;
  localparam logic [9:0] WORD_AGING = 10'h006;
  localparam logic [9:0] WORD_GRID_ORIGIN_X = 10'h007;
  localparam logic [9:0] WORD_GRID_ORIGIN_Y = 10'h008;
  localparam logic [9:0] WORD_LATENCY = 10'h009;
  localparam logic [9:0] WORD_EPOCH_COUNT = 10'h00a;
  localparam logic [9:0] WORD_RELEASE_COUNT = 10'h00b;
  localparam logic [9:0] WORD_EGO_VX = 10'h00c;
  localparam logic [9:0] WORD_EGO_VY = 10'h00d;
  localparam logic [9:0] WORD_EGO_YAW_RATE = 10'h00e;
  localparam logic [9:0] WORD_RADAR_ENABLE = 10'h00f;
  localparam logic [9:0] WORD_UPDATE_ROWS = 10'h038;
  localparam logic [9:0] WORD_UPDATE_CYCLES = 10'h039;

  // per-radar block at 0x040 + 0x20 i
  localparam int WORD_RADAR_BASE = 'h010;
  localparam int WORD_RADAR_STRIDE = 8;
  localparam int FIELD_OFFSET = 0;
  localparam int FIELD_DRIFT = 1;
  localparam int FIELD_REF = 2;
  localparam int FIELD_SNR_MIN = 3;
  localparam int FIELD_MOUNT_X = 4;
  localparam int FIELD_MOUNT_Y = 5;
  localparam int FIELD_MOUNT_YAW = 6;

  localparam int WORD_DROPS = 'h030;
  localparam int WORD_DROP_WEAK = 'h034;
  localparam int WORD_ROW_WEIGHT = 'h040;
  localparam int WORD_COL_WEIGHT = 'h042;
  localparam int WORD_INCREMENT = 'h080;
  localparam int INCREMENT_WORDS = 4;

  localparam logic [31:0] ID_VALUE = 32'h4547_4601;
  localparam logic [19:0] EPOCH_LEN_RESET = 20'd100000;
  localparam logic [23:0] TIMEOUT_RESET = 24'd1000000;
  localparam logic [7:0] AGING_RESET = 8'd224;
  localparam logic [17:0] GRID_ORIGIN_X_RESET = -18'sd10240;
  localparam logic [17:0] GRID_ORIGIN_Y_RESET = -18'sd5120;
  localparam logic [31:0] WEIGHT_LOW_RESET = {8'd255, 8'd192, 8'd96, 8'd32};
  localparam logic [31:0] WEIGHT_HIGH_RESET = {8'd32, 8'd96, 8'd192, 8'd255};
  localparam logic [31:0] INCREMENT_RESET = {4{8'd8}};

  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic        write_full_strobe;
  logic        write_error;
  logic        write_drained;
  logic        write_apply;
  logic [9:0]  read_word;
  logic [31:0] read_value;
  logic        read_error;

  egf_regs_slave u_slave (
    .clk(clk_cfg),
    .rst(rst_cfg),
    .clk_in_reset(clk_in_reset),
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
    .write_word(write_word),
    .write_data(write_data),
    .write_full_strobe(write_full_strobe),
    .write_error(write_error),
    .write_drained(write_drained),
    .write_apply(write_apply),
    .read_word(read_word),
    .read_value(read_value),
    .read_error(read_error),
    .drain_req(drain_req),
    .drain_ack(drain_ack)
  );

  // write decode
  logic write_writable;
  logic write_table;
  logic write_epoch_len_illegal;
  logic write_timeout_illegal;

  always_comb begin
    write_writable = 1'b0;
    write_table = 1'b0;
    case (write_word)
      WORD_CONTROL,
      WORD_EPOCH_END0,
      WORD_EPOCH_LEN,
      WORD_TIMEOUT,
      WORD_AGING,
      WORD_EGO_VX,
      WORD_EGO_VY,
      WORD_EGO_YAW_RATE,
      WORD_RADAR_ENABLE: write_writable = 1'b1;
      WORD_GRID_ORIGIN_X,
      WORD_GRID_ORIGIN_Y: begin
        write_writable = 1'b1;
        write_table = 1'b1;
      end
      default: begin
      end
    endcase
    for (int radar = 0; radar < RADARS; radar++) begin
      for (int field = FIELD_OFFSET; field <= FIELD_MOUNT_YAW; field++) begin
        if (write_word == 10'(WORD_RADAR_BASE + WORD_RADAR_STRIDE * radar + field)) begin
          write_writable = 1'b1;
        end
      end
    end
    for (int word = 0; word < 2; word++) begin
      if (write_word == 10'(WORD_ROW_WEIGHT + word) || write_word == 10'(WORD_COL_WEIGHT + word)) begin
        write_writable = 1'b1;
        write_table = 1'b1;
      end
    end
    for (int word = 0; word < RADARS * INCREMENT_WORDS; word++) begin
      if (write_word == 10'(WORD_INCREMENT + word)) begin
        write_writable = 1'b1;
        write_table = 1'b1;
      end
    end
  end

  assign write_epoch_len_illegal = (write_word == WORD_EPOCH_LEN) & ((write_data[19:0] == '0) | (write_data[31:20] != '0));
  // a radar's beat needs up to 16 cycles to reach its watermark, so shorter timeouts are refused
  assign write_timeout_illegal = (write_word == WORD_TIMEOUT) & (write_data[23:0] < 24'd64);
  assign write_error = ~write_writable | ~write_full_strobe | write_epoch_len_illegal | write_timeout_illegal;

  // pose commits are drained like table writes
  assign write_drained = write_table | ((write_word == WORD_CONTROL) & write_data[3]);

  // control registers
  logic control_write;
  logic commit_time;
  logic commit_ego;
  logic commit_pose;

  assign control_write = write_apply & (write_word == WORD_CONTROL);
  assign commit_time = control_write & write_data[1];
  assign commit_ego = control_write & write_data[2];
  assign commit_pose = control_write & write_data[3];

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      epoch_end0 <= '0;
      epoch_len <= EPOCH_LEN_RESET;
      timeout <= TIMEOUT_RESET;
      aging <= AGING_RESET;
      grid_origin_x <= GRID_ORIGIN_X_RESET;
      grid_origin_y <= GRID_ORIGIN_Y_RESET;
    end else begin
      if (write_apply & (write_word == WORD_EPOCH_END0)) begin
        epoch_end0 <= write_data;
      end
      if (write_apply & (write_word == WORD_EPOCH_LEN)) begin
        epoch_len <= write_data[19:0];
      end
      if (write_apply & (write_word == WORD_TIMEOUT)) begin
        timeout <= write_data[23:0];
      end
      if (write_apply & (write_word == WORD_AGING)) begin
        aging <= write_data[7:0];
      end
      if (write_apply & (write_word == WORD_GRID_ORIGIN_X)) begin
        grid_origin_x <= write_data[17:0];
      end
      if (write_apply & (write_word == WORD_GRID_ORIGIN_Y)) begin
        grid_origin_y <= write_data[17:0];
      end
    end
  end

  // radar enable, taken by the clk side through registers of its own
  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      radar_enable <= 4'hf;
    end else if (write_apply & (write_word == WORD_RADAR_ENABLE)) begin
      radar_enable <= write_data[3:0];
    end
  end

  // start request, a level held until the clk side has armed
  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      start_req <= 1'b0;
    end else if (control_write & write_data[0]) begin
      start_req <= 1'b1;
    end else if (start_ack) begin
      start_req <= 1'b0;
    end
  end

  // ego shadow and committed set
  logic [15:0] ego_vx_shadow;
  logic [15:0] ego_vy_shadow;
  logic [15:0] ego_yaw_rate_shadow;

  egf_gated_register #(.WIDTH(16)) u_ego_vx_shadow (
    .clk(clk_cfg),
    .rst(rst_cfg),
    .scan_en(scan_en),
    .load(write_apply & (write_word == WORD_EGO_VX)),
    .data_in(write_data[15:0]),
    .data_out(ego_vx_shadow)
  );

  egf_gated_register #(.WIDTH(16)) u_ego_vy_shadow (
    .clk(clk_cfg),
    .rst(rst_cfg),
    .scan_en(scan_en),
    .load(write_apply & (write_word == WORD_EGO_VY)),
    .data_in(write_data[15:0]),
    .data_out(ego_vy_shadow)
  );

  egf_gated_register #(.WIDTH(16)) u_ego_yaw_rate_shadow (
    .clk(clk_cfg),
    .rst(rst_cfg),
    .scan_en(scan_en),
    .load(write_apply & (write_word == WORD_EGO_YAW_RATE)),
    .data_in(write_data[15:0]),
    .data_out(ego_yaw_rate_shadow)
  );

  egf_gated_register #(.WIDTH(48)) u_ego_committed (
    .clk(clk_cfg),
    .rst(rst_cfg),
    .scan_en(scan_en),
    .load(commit_ego),
    .data_in({ego_yaw_rate_shadow, ego_vy_shadow, ego_vx_shadow}),
    .data_out({ego_yaw_rate, ego_vy, ego_vx})
  );

  // per-radar shadows
  logic [3:0][31:0] offset_shadow;
  logic [3:0][31:0] drift_shadow;
  logic [3:0][31:0] ref_shadow;
  logic [3:0][17:0] mount_x_shadow;
  logic [3:0][17:0] mount_y_shadow;
  logic [3:0][15:0] mount_yaw_shadow;

  for (genvar radar = 0; radar < RADARS; radar++) begin : g_radar
    localparam logic [9:0] WORD_BASE = 10'(WORD_RADAR_BASE + WORD_RADAR_STRIDE * radar);

    egf_gated_register #(.WIDTH(32)) u_offset_shadow (
      .clk(clk_cfg),
      .rst(rst_cfg),
      .scan_en(scan_en),
      .load(write_apply & (write_word == WORD_BASE + 10'(FIELD_OFFSET))),
      .data_in(write_data),
      .data_out(offset_shadow[radar])
    );

    egf_gated_register #(.WIDTH(32)) u_drift_shadow (
      .clk(clk_cfg),
      .rst(rst_cfg),
      .scan_en(scan_en),
      .load(write_apply & (write_word == WORD_BASE + 10'(FIELD_DRIFT))),
      .data_in(write_data),
      .data_out(drift_shadow[radar])
    );

    egf_gated_register #(.WIDTH(32)) u_ref_shadow (
      .clk(clk_cfg),
      .rst(rst_cfg),
      .scan_en(scan_en),
      .load(write_apply & (write_word == WORD_BASE + 10'(FIELD_REF))),
      .data_in(write_data),
      .data_out(ref_shadow[radar])
    );

    egf_gated_register #(.WIDTH(18)) u_mount_x_shadow (
      .clk(clk_cfg),
      .rst(rst_cfg),
      .scan_en(scan_en),
      .load(write_apply & (write_word == WORD_BASE + 10'(FIELD_MOUNT_X))),
      .data_in(write_data[17:0]),
      .data_out(mount_x_shadow[radar])
    );

    egf_gated_register #(.WIDTH(18)) u_mount_y_shadow (
      .clk(clk_cfg),
      .rst(rst_cfg),
      .scan_en(scan_en),
      .load(write_apply & (write_word == WORD_BASE + 10'(FIELD_MOUNT_Y))),
      .data_in(write_data[17:0]),
      .data_out(mount_y_shadow[radar])
    );

    egf_gated_register #(.WIDTH(16)) u_mount_yaw_shadow (
      .clk(clk_cfg),
      .rst(rst_cfg),
      .scan_en(scan_en),
      .load(write_apply & (write_word == WORD_BASE + 10'(FIELD_MOUNT_YAW))),
      .data_in(write_data[15:0]),
      .data_out(mount_yaw_shadow[radar])
    );

    always_ff @(posedge clk_cfg) begin
      if (rst_cfg) begin
        snr_min[radar] <= '0;
      end else if (write_apply & (write_word == WORD_BASE + 10'(FIELD_SNR_MIN))) begin
        snr_min[radar] <= write_data[7:0];
      end
    end
  end

  // committed time set and live pose set
  egf_gated_register #(.WIDTH(3 * 4 * 32)) u_time_committed (
    .clk(clk_cfg),
    .rst(rst_cfg),
    .scan_en(scan_en),
    .load(commit_time),
    .data_in({ref_shadow, drift_shadow, offset_shadow}),
    .data_out({time_ref, time_drift, time_offset})
  );

  egf_gated_register #(.WIDTH(4 * (18 + 18 + 16))) u_pose_live (
    .clk(clk_cfg),
    .rst(rst_cfg),
    .scan_en(scan_en),
    .load(commit_pose),
    .data_in({mount_yaw_shadow, mount_y_shadow, mount_x_shadow}),
    .data_out({mount_yaw, mount_y, mount_x})
  );

  // kernel weights
  for (genvar word = 0; word < 2; word++) begin : g_weight
    egf_gated_register #(
      .WIDTH(32),
      .RESET_VALUE(word == 0 ? WEIGHT_LOW_RESET : WEIGHT_HIGH_RESET)
    ) u_row_weight (
      .clk(clk_cfg),
      .rst(rst_cfg),
      .scan_en(scan_en),
      .load(write_apply & (write_word == 10'(WORD_ROW_WEIGHT + word))),
      .data_in(write_data),
      .data_out(row_weight[4 * word +: 4])
    );

    egf_gated_register #(
      .WIDTH(32),
      .RESET_VALUE(word == 0 ? WEIGHT_LOW_RESET : WEIGHT_HIGH_RESET)
    ) u_col_weight (
      .clk(clk_cfg),
      .rst(rst_cfg),
      .scan_en(scan_en),
      .load(write_apply & (write_word == 10'(WORD_COL_WEIGHT + word))),
      .data_in(write_data),
      .data_out(col_weight[4 * word +: 4])
    );
  end

  // increment table, word q of radar i holds bins 4q to 4q + 3
  for (genvar radar = 0; radar < RADARS; radar++) begin : g_increment_radar
    for (genvar word = 0; word < INCREMENT_WORDS; word++) begin : g_increment_word
      egf_gated_register #(
        .WIDTH(32),
        .RESET_VALUE(INCREMENT_RESET)
      ) u_increment (
        .clk(clk_cfg),
        .rst(rst_cfg),
        .scan_en(scan_en),
        .load(write_apply & (write_word == 10'(WORD_INCREMENT + INCREMENT_WORDS * radar + word))),
        .data_in(write_data),
        .data_out(increment[radar][4 * word +: 4])
      );
    end
  end

  // read multiplexer
  logic [11:0] status;

  assign status = {4'(LANES), 1'b0, all_silent, drain_req | draining, clk_in_reset, start_req, passing, clearing, armed};

  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    case (read_word)
      WORD_ID: read_value = ID_VALUE;
      WORD_CONTROL: read_value = '0;
      WORD_STATUS: read_value = 32'(status);
      WORD_EPOCH_END0: read_value = epoch_end0;
      WORD_EPOCH_LEN: read_value = 32'(epoch_len);
      WORD_TIMEOUT: read_value = 32'(timeout);
      WORD_AGING: read_value = 32'(aging);
      WORD_GRID_ORIGIN_X: read_value = 32'(grid_origin_x);
      WORD_GRID_ORIGIN_Y: read_value = 32'(grid_origin_y);
      WORD_LATENCY: read_value = 32'(latency);
      WORD_EPOCH_COUNT: read_value = 32'(epoch_count);
      WORD_RELEASE_COUNT: read_value = 32'(release_count);
      WORD_EGO_VX: read_value = 32'(signed'(ego_vx_shadow));
      WORD_EGO_VY: read_value = 32'(signed'(ego_vy_shadow));
      WORD_EGO_YAW_RATE: read_value = 32'(signed'(ego_yaw_rate_shadow));
      WORD_RADAR_ENABLE: read_value = 32'(radar_enable);
      WORD_UPDATE_ROWS: read_value = update_rows;
      WORD_UPDATE_CYCLES: read_value = update_cycles;
      default: read_error = 1'b1;
    endcase
    for (int radar = 0; radar < RADARS; radar++) begin
      if (read_word == 10'(WORD_RADAR_BASE + WORD_RADAR_STRIDE * radar + FIELD_OFFSET)) begin
        read_value = offset_shadow[radar];
        read_error = 1'b0;
      end
      if (read_word == 10'(WORD_RADAR_BASE + WORD_RADAR_STRIDE * radar + FIELD_DRIFT)) begin
        read_value = drift_shadow[radar];
        read_error = 1'b0;
      end
      if (read_word == 10'(WORD_RADAR_BASE + WORD_RADAR_STRIDE * radar + FIELD_REF)) begin
        read_value = ref_shadow[radar];
        read_error = 1'b0;
      end
      if (read_word == 10'(WORD_RADAR_BASE + WORD_RADAR_STRIDE * radar + FIELD_SNR_MIN)) begin
        read_value = 32'(snr_min[radar]);
        read_error = 1'b0;
      end
      if (read_word == 10'(WORD_RADAR_BASE + WORD_RADAR_STRIDE * radar + FIELD_MOUNT_X)) begin
        read_value = 32'(signed'(mount_x_shadow[radar]));
        read_error = 1'b0;
      end
      if (read_word == 10'(WORD_RADAR_BASE + WORD_RADAR_STRIDE * radar + FIELD_MOUNT_Y)) begin
        read_value = 32'(signed'(mount_y_shadow[radar]));
        read_error = 1'b0;
      end
      if (read_word == 10'(WORD_RADAR_BASE + WORD_RADAR_STRIDE * radar + FIELD_MOUNT_YAW)) begin
        read_value = 32'(mount_yaw_shadow[radar]);
        read_error = 1'b0;
      end
      if (read_word == 10'(WORD_DROPS + radar)) begin
        read_value = {drop_late[radar], drop_old[radar]};
        read_error = 1'b0;
      end
      if (read_word == 10'(WORD_DROP_WEAK + radar)) begin
        read_value = 32'(drop_weak[radar]);
        read_error = 1'b0;
      end
    end
    for (int word = 0; word < 2; word++) begin
      if (read_word == 10'(WORD_ROW_WEIGHT + word)) begin
        read_value = row_weight[4 * word +: 4];
        read_error = 1'b0;
      end
      if (read_word == 10'(WORD_COL_WEIGHT + word)) begin
        read_value = col_weight[4 * word +: 4];
        read_error = 1'b0;
      end
    end
    for (int radar = 0; radar < RADARS; radar++) begin
      for (int word = 0; word < INCREMENT_WORDS; word++) begin
        if (read_word == 10'(WORD_INCREMENT + INCREMENT_WORDS * radar + word)) begin
          read_value = increment[radar][4 * word +: 4];
          read_error = 1'b0;
        end
      end
    end
  end

endmodule
