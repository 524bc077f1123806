module egf_grid_offset
  import egf_pkg::*;
#(
  parameter bit SUBTRACT = 1'b0
) (
  input  logic                    clk,
  input  logic signed [POS_W+1:0] first,
  input  logic signed [POS_W+1:0] second,
  output logic [15:0]             offset
);

  // The clamp keeps the index within -64 to 383 and the division by the cell
  // size exact. Beyond those rows and columns the footprint is off the grid.
  localparam int SUM_WIDTH = POS_W + 3;
  localparam int LIMIT = 448 * CELL_UNITS - 1;

  logic signed [SUM_WIDTH-1:0] first_term;
  logic signed [SUM_WIDTH-1:0] second_term;
  logic signed [SUM_WIDTH-1:0] sum;

  always_comb begin
    first_term = SUM_WIDTH'(first);
    second_term = SUM_WIDTH'(second);
    if (SUBTRACT) begin
      sum = first_term - second_term;
    end else begin
      sum = first_term + second_term;
    end
  end

  always_ff @(posedge clk) begin
    if (sum < 0) begin
      offset <= '0;
    end else if (sum > SUM_WIDTH'(LIMIT)) begin
      offset <= 16'(LIMIT);
    end else begin
      offset <= sum[15:0];
    end
  end

endmodule
