module egf_row_scheduler #(
  parameter int LANES = egf_pkg::LANES
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   sm_valid,
  input  logic                   sm_close,
  input  logic signed [9:0]      sm_row0,
  input  logic signed [9:0]      sm_col0,
  input  logic [7:0][7:0]        sm_rowp,
  input  logic [7:0]             sm_row_in,
  input  logic [7:0][7:0]        col_weight,

  output logic                   issue_valid,
  output logic [1:0]             issue_bank,
  output logic [7:0]             issue_address_a,
  output logic [7:0]             issue_address_b,
  output logic                   issue_enable_a,
  output logic                   issue_enable_b,
  output logic [4:0]             issue_offset,

  output logic signed [7:0]      lane_rowp,
  output logic [LANES-1:0][7:0]  lane_weight,
  output logic                   lane_valid,
  output logic [1:0]             lane_bank,
  output logic                   lane_pass,

  output logic                   row_written,
  output logic                   first_row_written,
  output logic                   idle
);

  localparam int PASSES = 8 / LANES;
  localparam int STEPS = 8 * PASSES;
  localparam int STEP_W = $clog2(STEPS);
  localparam int WRITE_B_DELAY = (PASSES == 1) ? 4 : 6;

  logic                 start;
  logic                 active;
  logic                 busy;
  logic [STEP_W-1:0]    step;
  logic [1:0]           bank;
  logic                 pass;

  logic                 held_clk;
  logic signed [9:0]    held_row0;
  logic signed [9:0]    held_col0;
  logic [7:0][7:0]      held_rowp;
  logic [7:0]           held_row_in;
  logic [7:0][7:0]      weight;

  logic [2:0]           first_index;
  logic [2:0]           next_index;
  logic [2:0]           index;
  logic signed [9:0]    row0;
  logic signed [9:0]    col0;
  logic [7:0]           row_in;
  logic signed [9:0]    row;
  logic [5:0]           row_group;
  logic signed [4:0]    word_a;
  logic signed [4:0]    word_b;
  logic                 straddle;

  logic [WRITE_B_DELAY-1:0] written_pipe;
  logic [WRITE_B_DELAY-1:0] first_pipe;

  // detection intake
  assign start = sm_valid & ~sm_close;
  assign active = start | busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      step <= '0;
    end else if (start) begin
      busy <= 1'b1;
      step <= STEP_W'(1);
    end else if (busy) begin
      step <= step + STEP_W'(1);
      if (step == STEP_W'(STEPS - 1)) begin
        busy <= 1'b0;
      end
    end
  end

  egf_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .force_open  (rst),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_row0 <= sm_row0;
    held_col0 <= sm_col0;
    held_rowp <= sm_rowp;
    held_row_in <= sm_row_in;
  end

  generate
    if (PASSES == 1) begin : g_one_pass
      assign bank = start ? 2'd0 : step[1:0];
      assign pass = 1'b0;
      assign lane_weight = weight;
    end else begin : g_two_passes
      assign bank = start ? 2'd0 : step[2:1];
      assign pass = ~start & step[0];
      assign lane_weight = pass ? weight[7:LANES] : weight[LANES-1:0];
    end
  endgenerate

  // every detection takes exactly two turns of the bank rotation, so starting
  // each one at its row in bank 0 continues the rotation of the one before
  assign first_index = {1'b0, 2'(-sm_row0[1:0])};
  assign index = start ? first_index : next_index;

  always_ff @(posedge clk) begin
    if (active && (PASSES == 1 || pass)) begin
      next_index <= index + 3'd1;
    end else if (active) begin
      next_index <= index;
    end
  end

  // the first row comes straight from the sensor model, the rest from the held copy
  assign row0 = start ? sm_row0 : held_row0;
  assign col0 = start ? sm_col0 : held_col0;
  assign row_in = start ? sm_row_in : held_row_in;
  assign lane_rowp = start ? sm_rowp[first_index] : held_rowp[next_index];
  assign row = row0 + $signed({7'b0, index});
  assign row_group = 6'(row >>> 2);

  // word placement
  assign word_a = col0[9:5];
  assign word_b = word_a + 5'sd1;
  assign straddle = col0[4:0] > 5'd24;

  assign issue_valid = active & ~pass;
  assign issue_bank = bank;
  assign issue_address_a = {row_group, word_a[1:0]};
  assign issue_address_b = {row_group, word_b[1:0]};
  assign issue_enable_a = row_in[index] & (word_a[4:2] == 3'b000);
  assign issue_enable_b = row_in[index] & straddle & (word_b[4:2] == 3'b000);
  assign issue_offset = col0[4:0];

  // local copy of the column weights beside the lanes, which change only while
  // the pipeline is drained, so the extra cycle of delay is never seen
  always_ff @(posedge clk) begin
    weight <= col_weight;
  end

  // lane results are registered in the issue cycle and reach the banks one
  // cycle later, which leaves a whole cycle for the wires to the bank channels
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= active;
    end
  end

  always_ff @(posedge clk) begin
    lane_bank <= bank;
    lane_pass <= pass;
  end

  // write slot B of each row
  always_ff @(posedge clk) begin
    if (rst) begin
      written_pipe <= '0;
      first_pipe <= '0;
    end else begin
      written_pipe <= {written_pipe[WRITE_B_DELAY-2:0], issue_valid};
      first_pipe <= {first_pipe[WRITE_B_DELAY-2:0], start};
    end
  end

  assign row_written = written_pipe[WRITE_B_DELAY-1];
  assign first_row_written = first_pipe[WRITE_B_DELAY-1];
  assign idle = ~active & ~(|written_pipe);

endmodule
