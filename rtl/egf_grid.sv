module egf_grid #(
  parameter int LANES = egf_pkg::LANES
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 sm_valid,
  input  logic                 sm_close,
  input  logic signed [9:0]    sm_row0,
  input  logic signed [9:0]    sm_col0,
  input  logic [7:0][7:0]      sm_rowp,
  input  logic [7:0]           sm_row_in,

  input  logic [7:0][7:0]      col_weight,
  input  logic [7:0]           aging,

  output logic                 grid_tvalid,
  input  logic                 grid_tready,
  output logic [255:0]         grid_tdata,
  output logic                 grid_tlast,
  output logic                 grid_tuser,

  output logic                 clearing,
  output logic                 pass_done,
  output logic                 first_row_written,
  output logic [31:0]          update_rows,
  output logic [31:0]          update_cycles
);

  logic                     issue_valid;
  logic [1:0]               issue_bank;
  logic [7:0]               issue_address_a;
  logic [7:0]               issue_address_b;
  logic                     issue_enable_a;
  logic                     issue_enable_b;
  logic [4:0]               issue_offset;

  logic                     lane_valid;
  logic [1:0]               lane_bank;
  logic                     lane_pass;
  logic signed [7:0]        lane_rowp;
  logic [LANES-1:0][7:0]    lane_weight;
  logic [LANES-1:0][7:0]    lane_delta;

  logic                     row_written;
  logic                     rows_idle;

  logic                     clear_write;
  logic [7:0]               clear_address;

  logic                     pass_pending;
  logic                     pass_start;
  logic                     stream_busy;
  logic                     pass_read;
  logic [1:0]               pass_read_bank;
  logic [7:0]               pass_read_address;
  logic                     pass_write;
  logic [1:0]               pass_write_bank;
  logic [7:0]               pass_write_address;
  logic [255:0]             pass_write_data;

  logic [3:0]               bank_ce;
  logic [3:0]               bank_we;
  logic [3:0][7:0]          bank_address;
  logic [3:0][255:0]        bank_wdata;
  logic [3:0][255:0]        bank_rdata;

  logic                     epoch_started;
  logic [31:0]              epoch_cycle;
  logic [31:0]              rows_count;
  logic [31:0]              cycles_count;

  // row scheduler
  egf_row_scheduler #(
    .LANES (LANES)
  ) u_scheduler (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .sm_valid          (sm_valid),
    .sm_close          (sm_close),
    .sm_row0           (sm_row0),
    .sm_col0           (sm_col0),
    .sm_rowp           (sm_rowp),
    .sm_row_in         (sm_row_in),
    .col_weight        (col_weight),
    .issue_valid       (issue_valid),
    .issue_bank        (issue_bank),
    .issue_address_a   (issue_address_a),
    .issue_address_b   (issue_address_b),
    .issue_enable_a    (issue_enable_a),
    .issue_enable_b    (issue_enable_b),
    .issue_offset      (issue_offset),
    .lane_valid        (lane_valid),
    .lane_bank         (lane_bank),
    .lane_pass         (lane_pass),
    .lane_rowp         (lane_rowp),
    .lane_weight       (lane_weight),
    .row_written       (row_written),
    .first_row_written (first_row_written),
    .idle              (rows_idle)
  );

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    egf_lane u_lane (
      .clk    (clk),
      .rowp   (lane_rowp),
      .weight (lane_weight[lane]),
      .delta  (lane_delta[lane])
    );
  end

  // bank update units
  for (genvar bank = 0; bank < 4; bank++) begin : g_update
    egf_bank_update #(
      .LANES (LANES),
      .BANK  (2'(bank))
    ) u_update (
      .clk                (clk),
      .rst                (rst),
      .scan_en            (scan_en),
      .issue_valid        (issue_valid),
      .issue_bank         (issue_bank),
      .issue_address_a    (issue_address_a),
      .issue_address_b    (issue_address_b),
      .issue_enable_a     (issue_enable_a),
      .issue_enable_b     (issue_enable_b),
      .issue_offset       (issue_offset),
      .lane_valid         (lane_valid),
      .lane_bank          (lane_bank),
      .lane_pass          (lane_pass),
      .lane_delta         (lane_delta),
      .clear_write        (clear_write),
      .clear_address      (clear_address),
      .pass_read          (pass_read),
      .pass_read_bank     (pass_read_bank),
      .pass_read_address  (pass_read_address),
      .pass_write         (pass_write),
      .pass_write_bank    (pass_write_bank),
      .pass_write_address (pass_write_address),
      .pass_write_data    (pass_write_data),
      .rdata              (bank_rdata[bank]),
      .ce                 (bank_ce[bank]),
      .we                 (bank_we[bank]),
      .address            (bank_address[bank]),
      .wdata              (bank_wdata[bank])
    );
  end

  // grid banks
  egf_sram_bank u_bank0 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce      (bank_ce[0]),
    .we      (bank_we[0]),
    .addr    (bank_address[0]),
    .wdata   (bank_wdata[0]),
    .rdata   (bank_rdata[0])
  );

  egf_sram_bank u_bank1 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce      (bank_ce[1]),
    .we      (bank_we[1]),
    .addr    (bank_address[1]),
    .wdata   (bank_wdata[1]),
    .rdata   (bank_rdata[1])
  );

  egf_sram_bank u_bank2 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce      (bank_ce[2]),
    .we      (bank_we[2]),
    .addr    (bank_address[2]),
    .wdata   (bank_wdata[2]),
    .rdata   (bank_rdata[2])
  );

  egf_sram_bank u_bank3 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce      (bank_ce[3]),
    .we      (bank_we[3]),
    .addr    (bank_address[3]),
    .wdata   (bank_wdata[3]),
    .rdata   (bank_rdata[3])
  );

  // grid clear
  egf_grid_clear u_clear (
    .clk           (clk),
    .rst           (rst),
    .clear_write   (clear_write),
    .clear_address (clear_address),
    .clearing      (clearing)
  );

  // pass start once the rows of every earlier detection are written
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_pending <= 1'b0;
    end else if (sm_valid && sm_close) begin
      pass_pending <= 1'b1;
    end else if (pass_start) begin
      pass_pending <= 1'b0;
    end
  end

  assign pass_start = pass_pending & rows_idle & ~stream_busy & ~clearing;

  // stream-out
  egf_stream_out u_stream (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .pass_start    (pass_start),
    .aging         (aging),
    .busy          (stream_busy),
    .pass_done     (pass_done),
    .read_valid    (pass_read),
    .read_bank     (pass_read_bank),
    .read_address  (pass_read_address),
    .bank_rdata    (bank_rdata),
    .write_valid   (pass_write),
    .write_bank    (pass_write_bank),
    .write_address (pass_write_address),
    .write_data    (pass_write_data),
    .grid_tvalid   (grid_tvalid),
    .grid_tready   (grid_tready),
    .grid_tdata    (grid_tdata),
    .grid_tlast    (grid_tlast),
    .grid_tuser    (grid_tuser)
  );

  // update counters, latched at each pass start
  always_ff @(posedge clk) begin
    if (rst) begin
      epoch_started <= 1'b0;
      epoch_cycle <= '0;
      rows_count <= '0;
      cycles_count <= '0;
      update_rows <= '0;
      update_cycles <= '0;
    end else if (pass_start) begin
      epoch_started <= 1'b0;
      epoch_cycle <= '0;
      rows_count <= '0;
      cycles_count <= '0;
      update_rows <= rows_count;
      update_cycles <= cycles_count;
    end else begin
      if (epoch_started || row_written) begin
        epoch_started <= 1'b1;
        epoch_cycle <= epoch_cycle + 32'd1;
      end
      if (row_written) begin
        rows_count <= rows_count + 32'd1;
        cycles_count <= epoch_cycle + 32'd1;
      end
    end
  end

endmodule
