module egf_compensation
  import egf_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,

  input  logic                                  rel_valid,
  input  logic                                  rel_close,
  input  logic [1:0]                            rel_radar,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [TIME_W-1:0]                     rel_time,
  input  logic [TIME_W-1:0]                     rel_epoch_end,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [RANGE_W-1:0]                    rel_range,
  input  logic [ANGLE_W-1:0]                    rel_azimuth,
  input  logic signed [15:0]                    epoch_vx,
  input  logic signed [15:0]                    epoch_vy,
  input  logic signed [15:0]                    epoch_yaw_rate,

  input  logic [RADARS-1:0][POS_W-1:0]          mount_x,
  input  logic [RADARS-1:0][POS_W-1:0]          mount_y,
  input  logic [RADARS-1:0][ANGLE_W-1:0]        mount_yaw,
  input  logic signed [POS_W-1:0]               grid_origin_x,
  input  logic signed [POS_W-1:0]               grid_origin_y,
  input  logic [RADARS-1:0][15:0][7:0]          increment,

  output logic                                  cm_valid,
  output logic                                  cm_close,
  output logic signed [GRID_INDEX_W-1:0]        cm_row,
  output logic signed [GRID_INDEX_W-1:0]        cm_col,
  output logic signed [7:0]                     cm_inc
);

  // a suffix names the cycle at whose end the register is loaded
  localparam int LAST_STAGE = 11;

  // valid and close tokens
  logic [LAST_STAGE:1] valid_stage;
  logic [LAST_STAGE:1] close_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_stage <= '0;
      close_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[LAST_STAGE-1:1], rel_valid};
      close_stage <= {close_stage[LAST_STAGE-1:1], rel_valid & rel_close};
    end
  end

  assign cm_valid = valid_stage[LAST_STAGE];
  assign cm_close = close_stage[LAST_STAGE];

  // stage clocks
  // The data registers loaded at the end of cycle k run on stage_clk[k], which
  // ticks only while a token is in cycle k. Each stage's data is read only with
  // its own token, so a stage without one can keep stale data.
  logic [LAST_STAGE:1] stage_load;
  logic [LAST_STAGE:1] stage_clk;

  assign stage_load = {valid_stage[LAST_STAGE-1:1], rel_valid};

  for (genvar stage = 1; stage <= LAST_STAGE; stage++) begin : g_stage_gate
    egf_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[stage]),
      .test_enable (scan_en),
      .force_open  (rst),
      .gated_clk   (stage_clk[stage])
    );
  end

  // cycle 1: pose, angle sum, time to the epoch end, range bin
  logic [ANGLE_W-1:0] phi_1;
  logic [DT_W:0] dt_1;
  logic [DT_W:0] dt_dy_1;
  logic [DT_W:0] dt_psi_1;
  logic [RANGE_W-1:0] range_1;
  logic signed [POS_W-1:0] mount_x_1;
  logic signed [POS_W-1:0] mount_y_1;
  logic [1:0] radar_1;
  logic [3:0] bin_1;

  // dt lies in 1 to EPOCH_LEN, so the low bits of the difference are exact
  logic [DT_W:0] dt;

  always_comb begin
    dt = {1'b0, rel_epoch_end[DT_W-1:0] - rel_time[DT_W-1:0]};
  end

  // dt_dy_1 and dt_psi_1 are copies of dt_1, one for each product, because
  // the three products are placed apart
  always_ff @(posedge stage_clk[1]) begin
    phi_1 <= rel_azimuth + mount_yaw[rel_radar];
    dt_1 <= dt;
    dt_dy_1 <= dt;
    dt_psi_1 <= dt;
    range_1 <= rel_range;
    mount_x_1 <= mount_x[rel_radar];
    mount_y_1 <= mount_y[rel_radar];
    radar_1 <= rel_radar;
    bin_1 <= rel_range[RANGE_W-1:15] != '0 ? 4'd15 : rel_range[14:11];
  end

  // cycles 2 and 3: ego displacement and yaw angle
  // The ego set is read in cycle 2 without a copy. It changes only at a close,
  // which the merger issues at least RELEASE_INTERVAL cycles behind the last
  // detection of the epoch.
  logic signed [15:0] dx_3;
  logic signed [15:0] dy_3;
  logic [ANGLE_W-1:0] psi_3;

  egf_product #(
    .A_WIDTH(16),
    .B_WIDTH(DT_W + 1),
    .SLICE(7),
    .SHIFT(21),
    .ROUND(1'b1),
    .ADDEND_WIDTH(2),
    .RESULT_WIDTH(16)
  ) u_dx (
    .part_clk(stage_clk[2]),
    .sum_clk (stage_clk[3]),
    .a       (epoch_vx),
    .b       (dt_1),
    .addend  (2'sd0),
    .result  (dx_3)
  );

  egf_product #(
    .A_WIDTH(16),
    .B_WIDTH(DT_W + 1),
    .SLICE(7),
    .SHIFT(21),
    .ROUND(1'b1),
    .ADDEND_WIDTH(2),
    .RESULT_WIDTH(16)
  ) u_dy (
    .part_clk(stage_clk[2]),
    .sum_clk (stage_clk[3]),
    .a       (epoch_vy),
    .b       (dt_dy_1),
    .addend  (2'sd0),
    .result  (dy_3)
  );

  // psi wraps modulo a turn, so only its low 16 bits are kept
  egf_product #(
    .A_WIDTH(16),
    .B_WIDTH(DT_W + 1),
    .SLICE(7),
    .SHIFT(20),
    .ROUND(1'b1),
    .ADDEND_WIDTH(2),
    .RESULT_WIDTH(ANGLE_W)
  ) u_psi (
    .part_clk(stage_clk[2]),
    .sum_clk (stage_clk[3]),
    .a       (epoch_yaw_rate),
    .b       (dt_psi_1),
    .addend  (2'sd0),
    .result  (psi_3)
  );

  // cycles 2 to 4: sine and cosine of the detection angle
  logic signed [15:0] sin_phi_4;
  logic signed [15:0] cos_phi_4;

  egf_sine u_phi (
    .point_clk(stage_clk[2]),
    .part_clk (stage_clk[3]),
    .sum_clk  (stage_clk[4]),
    .angle    (phi_1),
    .sine     (sin_phi_4),
    .cosine   (cos_phi_4)
  );

  logic [RANGE_W-1:0] range_2;
  logic [RANGE_W-1:0] range_3;
  logic [RANGE_W-1:0] range_4;
  logic signed [POS_W-1:0] mount_x_2;
  logic signed [POS_W-1:0] mount_y_2;
  logic signed [POS_W-1:0] mount_x_3;
  logic signed [POS_W-1:0] mount_y_3;

  always_ff @(posedge stage_clk[2]) begin
    range_2 <= range_1;
    mount_x_2 <= mount_x_1;
    mount_y_2 <= mount_y_1;
  end

  always_ff @(posedge stage_clk[3]) begin
    range_3 <= range_2;
    mount_x_3 <= mount_x_2;
    mount_y_3 <= mount_y_2;
  end

  always_ff @(posedge stage_clk[4]) begin
    range_4 <= range_3;
  end

  // cycle 4: mounting offset less the displacement
  logic signed [POS_W:0] offset_x_4;
  logic signed [POS_W:0] offset_y_4;

  always_ff @(posedge stage_clk[4]) begin
    offset_x_4 <= (POS_W + 1)'(mount_x_3) - (POS_W + 1)'(dx_3);
    offset_y_4 <= (POS_W + 1)'(mount_y_3) - (POS_W + 1)'(dy_3);
  end

  // cycles 4 to 6: sine and cosine of the yaw angle
  logic signed [15:0] sin_psi_6;
  logic signed [15:0] cos_psi_6;

  egf_sine u_psi_sine (
    .point_clk(stage_clk[4]),
    .part_clk (stage_clk[5]),
    .sum_clk  (stage_clk[6]),
    .angle    (psi_3),
    .sine     (sin_psi_6),
    .cosine   (cos_psi_6)
  );

  // cycles 5 and 6: position in the vehicle frame, moved to the epoch end
  // xr and yr are held twice, one register for each rotation product,
  // because the products are placed apart
  logic [1:0][POS_W+1:0] xr_6;
  logic [1:0][POS_W+1:0] yr_6;

  egf_product #(
    .A_WIDTH(16),
    .B_WIDTH(RANGE_W + 1),
    .SLICE(9),
    .SHIFT(14),
    .ROUND(1'b1),
    .ADDEND_WIDTH(POS_W + 1),
    .RESULT_WIDTH(POS_W + 2),
    .COPIES(2)
  ) u_xr (
    .part_clk(stage_clk[5]),
    .sum_clk (stage_clk[6]),
    .a       (cos_phi_4),
    .b       ({1'b0, range_4}),
    .addend  (offset_x_4),
    .result  (xr_6)
  );

  egf_product #(
    .A_WIDTH(16),
    .B_WIDTH(RANGE_W + 1),
    .SLICE(9),
    .SHIFT(14),
    .ROUND(1'b1),
    .ADDEND_WIDTH(POS_W + 1),
    .RESULT_WIDTH(POS_W + 2),
    .COPIES(2)
  ) u_yr (
    .part_clk(stage_clk[5]),
    .sum_clk (stage_clk[6]),
    .a       (sin_phi_4),
    .b       ({1'b0, range_4}),
    .addend  (offset_y_4),
    .result  (yr_6)
  );

  // cycles 7 and 8: rotation terms, each rounded on its own
  // The offset from the grid corner is biased by 64 cells, so that the clamp
  // and the division see a value that is never negative. The bias and the
  // origin enter as the addends of the cosine terms. They are registered
  // because the origin changes only while the pipeline is empty.
  localparam int GRID_BIAS = 64 * CELL_UNITS;

  logic signed [POS_W:0] row_bias_6;
  logic signed [POS_W:0] col_bias_6;

  always_ff @(posedge stage_clk[6]) begin
    row_bias_6 <= (POS_W + 1)'(GRID_BIAS) - (POS_W + 1)'(grid_origin_x);
    col_bias_6 <= (POS_W + 1)'(GRID_BIAS) - (POS_W + 1)'(grid_origin_y);
  end

  logic signed [POS_W+1:0] x_cos_8;
  logic signed [POS_W+1:0] y_sin_8;
  logic signed [POS_W+1:0] y_cos_8;
  logic signed [POS_W+1:0] x_sin_8;

  egf_product #(
    .A_WIDTH(POS_W + 2),
    .B_WIDTH(16),
    .SLICE(8),
    .SHIFT(14),
    .ROUND(1'b1),
    .ADDEND_WIDTH(POS_W + 1),
    .RESULT_WIDTH(POS_W + 2)
  ) u_x_cos (
    .part_clk(stage_clk[7]),
    .sum_clk (stage_clk[8]),
    .a       (xr_6[0]),
    .b       (cos_psi_6),
    .addend  (row_bias_6),
    .result  (x_cos_8)
  );

  egf_product #(
    .A_WIDTH(POS_W + 2),
    .B_WIDTH(16),
    .SLICE(8),
    .SHIFT(14),
    .ROUND(1'b1),
    .ADDEND_WIDTH(2),
    .RESULT_WIDTH(POS_W + 2)
  ) u_y_sin (
    .part_clk(stage_clk[7]),
    .sum_clk (stage_clk[8]),
    .a       (yr_6[0]),
    .b       (sin_psi_6),
    .addend  (2'sd0),
    .result  (y_sin_8)
  );

  egf_product #(
    .A_WIDTH(POS_W + 2),
    .B_WIDTH(16),
    .SLICE(8),
    .SHIFT(14),
    .ROUND(1'b1),
    .ADDEND_WIDTH(POS_W + 1),
    .RESULT_WIDTH(POS_W + 2)
  ) u_y_cos (
    .part_clk(stage_clk[7]),
    .sum_clk (stage_clk[8]),
    .a       (yr_6[1]),
    .b       (cos_psi_6),
    .addend  (col_bias_6),
    .result  (y_cos_8)
  );

  egf_product #(
    .A_WIDTH(POS_W + 2),
    .B_WIDTH(16),
    .SLICE(8),
    .SHIFT(14),
    .ROUND(1'b1),
    .ADDEND_WIDTH(2),
    .RESULT_WIDTH(POS_W + 2)
  ) u_x_sin (
    .part_clk(stage_clk[7]),
    .sum_clk (stage_clk[8]),
    .a       (xr_6[1]),
    .b       (sin_psi_6),
    .addend  (2'sd0),
    .result  (x_sin_8)
  );

  // cycle 9: biased offsets from the grid corner, clamped
  logic [15:0] row_offset_9;
  logic [15:0] col_offset_9;

  egf_grid_offset #(
    .SUBTRACT(1'b0)
  ) u_row_offset (
    .clk   (stage_clk[9]),
    .first (x_cos_8),
    .second(y_sin_8),
    .offset(row_offset_9)
  );

  egf_grid_offset #(
    .SUBTRACT(1'b1)
  ) u_col_offset (
    .clk   (stage_clk[9]),
    .first (y_cos_8),
    .second(x_sin_8),
    .offset(col_offset_9)
  );

  // cycles 10 and 11: division by the cell size
  egf_grid_index u_row_index (
    .part_clk(stage_clk[10]),
    .sum_clk (stage_clk[11]),
    .offset  (row_offset_9),
    .index   (cm_row)
  );

  egf_grid_index u_col_index (
    .part_clk(stage_clk[10]),
    .sum_clk (stage_clk[11]),
    .offset  (col_offset_9),
    .index   (cm_col)
  );

  // cycle 11: increment of the range bin
  logic [1:0] radar_stage [1:10];
  logic [3:0] bin_stage [1:10];

  assign radar_stage[1] = radar_1;
  assign bin_stage[1] = bin_1;

  for (genvar stage = 2; stage <= 10; stage++) begin : g_carry
    logic [1:0] radar;
    logic [3:0] bin;

    always_ff @(posedge stage_clk[stage]) begin
      radar <= radar_stage[stage-1];
      bin <= bin_stage[stage-1];
    end

    assign radar_stage[stage] = radar;
    assign bin_stage[stage] = bin;
  end

  always_ff @(posedge stage_clk[11]) begin
    cm_inc <= increment[radar_stage[10]][bin_stage[10]];
  end

endmodule
