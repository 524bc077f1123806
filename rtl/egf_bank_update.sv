module egf_bank_update #(
  parameter int         LANES = egf_pkg::LANES,
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   issue_valid,
  input  logic [1:0]             issue_bank,
  input  logic [7:0]             issue_address_a,
  input  logic [7:0]             issue_address_b,
  input  logic                   issue_enable_a,
  input  logic                   issue_enable_b,
  input  logic [4:0]             issue_offset,

  input  logic                   lane_valid,
  input  logic [1:0]             lane_bank,
  input  logic                   lane_pass,
  input  logic [LANES-1:0][7:0]  lane_delta,

  input  logic                   clear_write,
  input  logic [7:0]             clear_address,

  input  logic                   pass_read,
  input  logic [1:0]             pass_read_bank,
  input  logic [7:0]             pass_read_address,
  input  logic                   pass_write,
  input  logic [1:0]             pass_write_bank,
  input  logic [7:0]             pass_write_address,
  input  logic [255:0]           pass_write_data,

  input  logic [255:0]           rdata,
  output logic                   ce,
  output logic                   we,
  output logic [7:0]             address,
  output logic [255:0]           wdata
);

  localparam int PASSES = 8 / LANES;
  localparam int SLOTS = (PASSES == 1) ? 3 : 5;

  logic                 row_issue;
  logic                 row_clk;
  logic                 delta_load;
  logic [SLOTS-1:0]     slot;
  logic [7:0]           address_a;
  logic [7:0]           address_b;
  logic                 enable_a;
  logic                 enable_b;
  logic [4:0]           offset;
  logic [7:0][7:0]      delta;

  logic                 load_read_b;
  logic                 load_write_a;
  logic                 load_write_b;
  logic                 update_word_b;
  logic                 update_second;

  logic [7:0][7:0]      pass_delta;
  logic [255:0]         spread;
  logic [255:0]         placed;
  logic [255:0]         base;
  logic [255:0]         updated;

  logic                 ce_next;
  logic                 we_next;
  logic [7:0]           address_next;

  assign row_issue = issue_valid & (issue_bank == BANK);

  // slot sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= '0;
    end else begin
      slot <= {slot[SLOTS-2:0], row_issue};
    end
  end

  egf_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_issue),
    .test_enable (scan_en),
    .force_open  (rst),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    address_a <= issue_address_a;
    address_b <= issue_address_b;
    enable_a <= issue_enable_a;
    enable_b <= issue_enable_b;
    offset <= issue_offset;
  end

  // lane results of this bank's row
  assign delta_load = lane_valid & (lane_bank == BANK);

  generate
    if (PASSES == 1) begin : g_one_pass_delta
      logic delta_clk;

      egf_clock_gate u_delta_gate (
        .clk         (clk),
        .enable      (delta_load & ~lane_pass),
        .test_enable (scan_en),
        .force_open  (rst),
        .gated_clk   (delta_clk)
      );

      always_ff @(posedge delta_clk) begin
        delta <= lane_delta;
      end
    end else begin : g_two_pass_delta
      logic first_clk;
      logic second_clk;
      logic [LANES-1:0][7:0] first_delta;
      logic [LANES-1:0][7:0] second_delta;

      egf_clock_gate u_first_gate (
        .clk         (clk),
        .enable      (delta_load & ~lane_pass),
        .test_enable (scan_en),
        .force_open  (rst),
        .gated_clk   (first_clk)
      );

      egf_clock_gate u_second_gate (
        .clk         (clk),
        .enable      (delta_load & lane_pass),
        .test_enable (scan_en),
        .force_open  (rst),
        .gated_clk   (second_clk)
      );

      always_ff @(posedge first_clk) begin
        first_delta <= lane_delta;
      end

      always_ff @(posedge second_clk) begin
        second_delta <= lane_delta;
      end

      assign delta = {second_delta, first_delta};
    end
  endgenerate

  // with two passes each word is updated twice in a row, the second pass
  // taking the result of the first from the update register
  generate
    if (PASSES == 1) begin : g_one_pass
      assign load_read_b = slot[0];
      assign load_write_a = slot[1];
      assign load_write_b = slot[2];
      assign update_word_b = slot[2];
      assign update_second = 1'b0;
    end else begin : g_two_passes
      assign load_read_b = slot[1];
      assign load_write_a = slot[2];
      assign load_write_b = slot[4];
      assign update_word_b = slot[3] | slot[4];
      assign update_second = slot[2] | slot[4];
    end
  endgenerate

  // lane n lands on byte (offset + n) mod 32, in word A at or above the offset
  // and in word B where it wraps below it
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      if (PASSES == 1 || (lane >= 4) == update_second) begin
        pass_delta[lane] = delta[lane];
      end else begin
        pass_delta[lane] = '0;
      end
    end
  end

  assign spread = {192'b0, pass_delta};
  assign placed = (spread << {offset, 3'b000}) | (spread >> (9'd256 - {1'b0, offset, 3'b000}));
  assign base = update_second ? wdata : rdata;

  // saturating adds
  always_comb begin
    for (int position = 0; position < 32; position++) begin
      logic signed [7:0] cell_delta;
      logic signed [8:0] sum;
      if ((position < int'(offset)) == update_word_b) begin
        cell_delta = placed[8*position +: 8];
      end else begin
        cell_delta = '0;
      end
      sum = $signed({base[8*position + 7], base[8*position +: 8]}) + $signed({cell_delta[7], cell_delta});
      if (sum > 9'sd127) begin
        updated[8*position +: 8] = 8'sd127;
      end else if (sum < -9'sd127) begin
        updated[8*position +: 8] = -8'sd127;
      end else begin
        updated[8*position +: 8] = sum[7:0];
      end
    end
  end

  // port registers, driven straight into the macro
  always_comb begin
    ce_next = 1'b0;
    we_next = 1'b0;
    address_next = address;
    if (clear_write) begin
      ce_next = 1'b1;
      we_next = 1'b1;
      address_next = clear_address;
    end else if (pass_write && pass_write_bank == BANK) begin
      ce_next = 1'b1;
      we_next = 1'b1;
      address_next = pass_write_address;
    end else if (pass_read && pass_read_bank == BANK) begin
      ce_next = 1'b1;
      address_next = pass_read_address;
    end else if (row_issue) begin
      ce_next = issue_enable_a;
      address_next = issue_address_a;
    end else if (load_read_b) begin
      ce_next = enable_b;
      address_next = address_b;
    end else if (load_write_a) begin
      ce_next = enable_a;
      we_next = 1'b1;
      address_next = address_a;
    end else if (load_write_b) begin
      ce_next = enable_b;
      we_next = 1'b1;
      address_next = address_b;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ce <= 1'b0;
      we <= 1'b0;
    end else begin
      ce <= ce_next;
      we <= we_next;
    end
  end

  always_ff @(posedge clk) begin
    address <= address_next;
  end

  // the update register is also the write data, and every value loaded is
  // used in the next cycle, so it needs no hold
  always_ff @(posedge clk) begin
    if (clear_write) begin
      wdata <= '0;
    end else if (pass_write && pass_write_bank == BANK) begin
      wdata <= pass_write_data;
    end else begin
      wdata <= updated;
    end
  end

endmodule
