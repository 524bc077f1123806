module egf_sensor_model
  import egf_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,

  input  logic                           cm_valid,
  input  logic                           cm_close,
  input  logic signed [GRID_INDEX_W-1:0] cm_row,
  input  logic signed [GRID_INDEX_W-1:0] cm_col,
  input  logic signed [7:0]              cm_inc,

  input  logic [7:0][7:0]                row_weight,

  output logic                           sm_valid,
  output logic                           sm_close,
  output logic signed [GRID_INDEX_W-1:0] sm_row0,
  output logic signed [GRID_INDEX_W-1:0] sm_col0,
  output logic [7:0][7:0]                sm_rowp,
  output logic [7:0]                     sm_row_in
);

  localparam int FOOTPRINT = 8;
  localparam int HALF_FOOTPRINT = FOOTPRINT / 2;

  // tokens
  always_ff @(posedge clk) begin
    if (rst) begin
      sm_valid <= 1'b0;
      sm_close <= 1'b0;
    end else begin
      sm_valid <= cm_valid;
      sm_close <= cm_valid & cm_close;
    end
  end

  // the row scheduler reads the data below only with a detection's token
  logic data_clk;

  egf_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (cm_valid),
    .test_enable (scan_en),
    .force_open  (rst),
    .gated_clk   (data_clk)
  );

  // footprint anchor
  always_ff @(posedge data_clk) begin
    sm_row0 <= cm_row - GRID_INDEX_W'(HALF_FOOTPRINT);
    sm_col0 <= cm_col - GRID_INDEX_W'(HALF_FOOTPRINT);
  end

  // row clipping, cleared for anything but a detection
  logic detection;
  logic [FOOTPRINT-1:0] row_in;

  always_comb begin
    detection = cm_valid & ~cm_close;
    for (int m = 0; m < FOOTPRINT; m++) begin
      row_in[m] = detection
        & (cm_row >= GRID_INDEX_W'(HALF_FOOTPRINT - m))
        & (cm_row <= GRID_INDEX_W'(GRID_ROWS - 1 + HALF_FOOTPRINT - m));
    end
  end

  always_ff @(posedge data_clk) begin
    sm_row_in <= row_in;
  end

  // row products
  // The bias is 127 for a negative increment and 128 otherwise, which rounds
  // ties away from zero. A zero weight gives zero with either bias.
  logic signed [16:0] bias;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [16:0] rounded [FOOTPRINT];
  // verilator lint_on UNUSEDSIGNAL

  always_comb begin
    bias = cm_inc[7] ? 17'sd127 : 17'sd128;
    for (int m = 0; m < FOOTPRINT; m++) begin
      rounded[m] = cm_inc * $signed({1'b0, row_weight[m]}) + bias;
    end
  end

  always_ff @(posedge data_clk) begin
    for (int m = 0; m < FOOTPRINT; m++) begin
      sm_rowp[m] <= rounded[m][15:8];
    end
  end

endmodule
