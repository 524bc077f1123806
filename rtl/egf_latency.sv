module egf_latency (
  input  logic       clk,
  input  logic       rst,
  input  logic       release_pulse,
  input  logic       first_row_written,
  output logic [7:0] latency
);

  logic [7:0]      now;
  logic [3:0][7:0] stamp;
  logic [1:0]      write_index;
  logic [1:0]      read_index;
  logic [2:0]      fill;
  logic            push;
  logic            take;
  logic [7:0]      elapsed;

  // releases are eight cycles apart and the first row is written 17 cycles after, so four stamps cover the pipeline
  assign push = release_pulse & (fill != 3'd4);
  assign take = first_row_written & (fill != 3'd0);
  // the count runs from the edge that loads the release register to the edge
  // that writes word B, one edge after the cycle of first_row_written
  assign elapsed = now - stamp[read_index] + 8'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      now <= 8'd0;
      write_index <= 2'd0;
      read_index <= 2'd0;
      fill <= 3'd0;
      latency <= 8'd0;
    end else begin
      now <= now + 8'd1;
      write_index <= write_index + 2'(push);
      read_index <= read_index + 2'(take);
      fill <= fill + 3'(push) - 3'(take);
      if (take & (elapsed > latency)) begin
        latency <= elapsed;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      stamp[write_index] <= now;
    end
  end

endmodule
