module egf_queues
  import egf_pkg::RADARS;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 wr_valid,
  output logic                 wr_ready,
  input  logic [1:0]           wr_radar,
  input  logic [31:0]          wr_time,
  input  logic [15:0]          wr_azimuth,
  input  logic [16:0]          wr_range,

  input  logic                 pop_valid,
  input  logic [1:0]           pop_radar,

  output logic [3:0]           head_valid,
  output logic [3:0][31:0]     head_time,
  output logic [3:0][15:0]     head_azimuth,
  output logic [3:0][16:0]     head_range,
  output logic [3:0][7:0]      pending
);

  localparam int ENTRY_W = 65;

  typedef struct packed {
    logic [16:0] range;
    logic [15:0] azimuth;
    logic [31:0] time_stamp;
  } entry_t;

  entry_t      written;
  logic        accept;
  logic [3:0]  want_refill;
  logic [3:0]  refill;
  logic [3:0]  direct_ok;
  logic [3:0]  write_direct;
  logic [3:0]  write_stored;
  logic [3:0]  popped;
  logic [3:0]  read_issued;
  logic [3:0]  read_returning;
  logic [1:0]  port_busy;
  logic [1:0]  favour_odd;

  logic [3:0][1:0]       slot_valid;
  logic [3:0][1:0][ENTRY_W-1:0] slot_entry;
  logic [3:0][7:0]       stored_count;
  logic [3:0][6:0]       read_pointer;
  logic [3:0][6:0]       write_pointer;

  logic [1:0]            ram_ce;
  logic [1:0]            ram_we;
  logic [1:0][7:0]       ram_addr;
  logic [1:0][ENTRY_W-1:0] ram_wdata;
  // verilator lint_off UNUSEDSIGNAL
  logic [1:0][127:0]     ram_rdata;
  // verilator lint_on UNUSEDSIGNAL

  assign written.range = wr_range;
  assign written.azimuth = wr_azimuth;
  assign written.time_stamp = wr_time;

  // port arbitration from registered state only: a refill read wins, an SRAM write then waits
  for (genvar r = 0; r < RADARS; r++) begin : g_demand
    logic [1:0] reserved;

    assign reserved = 2'(slot_valid[r][0]) + 2'(slot_valid[r][1]) + 2'(read_issued[r]) + 2'(read_returning[r]);
    assign want_refill[r] = (stored_count[r] != 8'd0) & (reserved < 2'd2);
    assign direct_ok[r] = (stored_count[r] == 8'd0) & ~read_issued[r] & ~read_returning[r] & ~slot_valid[r][1];
  end

  for (genvar s = 0; s < 2; s++) begin : g_arbiter
    logic both;

    assign both = want_refill[2*s] & want_refill[2*s+1];
    assign refill[2*s] = want_refill[2*s] & ~(both & favour_odd[s]);
    assign refill[2*s+1] = want_refill[2*s+1] & ~(both & ~favour_odd[s]);
    assign port_busy[s] = want_refill[2*s] | want_refill[2*s+1];

    always_ff @(posedge clk) begin
      if (rst) begin
        favour_odd[s] <= 1'b0;
      end else if (both) begin
        favour_odd[s] <= ~favour_odd[s];
      end
    end
  end

  assign wr_ready = direct_ok[wr_radar] | ~port_busy[wr_radar[1]];
  assign accept = wr_valid & wr_ready;

  for (genvar r = 0; r < RADARS; r++) begin : g_queue
    logic mine;

    assign mine = accept & (wr_radar == 2'(r));
    assign write_direct[r] = mine & direct_ok[r];
    assign write_stored[r] = mine & ~direct_ok[r];
    assign popped[r] = pop_valid & (pop_radar == 2'(r));

    always_ff @(posedge clk) begin
      if (rst) begin
        read_issued[r] <= 1'b0;
        read_returning[r] <= 1'b0;
        stored_count[r] <= 8'd0;
        read_pointer[r] <= 7'd0;
        write_pointer[r] <= 7'd0;
        pending[r] <= 8'd0;
      end else begin
        read_issued[r] <= refill[r];
        read_returning[r] <= read_issued[r];
        stored_count[r] <= stored_count[r] + 8'(write_stored[r]) - 8'(refill[r]);
        read_pointer[r] <= read_pointer[r] + 7'(refill[r]);
        write_pointer[r] <= write_pointer[r] + 7'(write_stored[r]);
        pending[r] <= pending[r] + 8'(mine) - 8'(popped[r]);
      end
    end

    // head entries: shift on a pop, then fill the first free slot
    logic [1:0]         shifted_valid;
    logic [ENTRY_W-1:0] shifted_first;
    logic               arriving;
    logic [ENTRY_W-1:0] arrival;

    assign shifted_valid = popped[r] ? {1'b0, slot_valid[r][1]} : slot_valid[r];
    assign shifted_first = popped[r] ? slot_entry[r][1] : slot_entry[r][0];
    assign arriving = read_returning[r] | write_direct[r];
    assign arrival = read_returning[r] ? ram_rdata[r/2][ENTRY_W-1:0] : written;

    always_ff @(posedge clk) begin
      if (rst) begin
        slot_valid[r] <= 2'b00;
      end else begin
        slot_valid[r] <= shifted_valid;
        if (arriving) begin
          slot_valid[r][shifted_valid[0]] <= 1'b1;
        end
      end
    end

    // each head entry is clocked only when it changes: the first on a pop or an
    // arrival into an empty first slot, the second on an arrival behind the first
    logic               first_load;
    logic               second_load;
    logic               first_clk;
    logic               second_clk;
    logic [ENTRY_W-1:0] first_entry;
    logic [ENTRY_W-1:0] second_entry;

    assign first_load = popped[r] | (arriving & ~shifted_valid[0]);
    assign second_load = arriving & shifted_valid[0];

    egf_clock_gate u_first_gate (
      .clk         (clk),
      .enable      (first_load),
      .test_enable (scan_en),
      .force_open  (rst),
      .gated_clk   (first_clk)
    );

    egf_clock_gate u_second_gate (
      .clk         (clk),
      .enable      (second_load),
      .test_enable (scan_en),
      .force_open  (rst),
      .gated_clk   (second_clk)
    );

    always_ff @(posedge first_clk) begin
      first_entry <= (arriving & ~shifted_valid[0]) ? arrival : shifted_first;
    end

    always_ff @(posedge second_clk) begin
      second_entry <= arrival;
    end

    assign slot_entry[r] = {second_entry, first_entry};

    assign head_valid[r] = slot_valid[r][0];
    assign head_time[r] = slot_entry[r][0][31:0];
    assign head_azimuth[r] = slot_entry[r][0][47:32];
    assign head_range[r] = slot_entry[r][0][64:48];
  end

  // SRAM ports, driven from registers: radars 0 and 1 in the first macro, 2 and 3 in the second
  for (genvar s = 0; s < 2; s++) begin : g_port
    logic stored_here;
    logic address_load;
    logic data_load;
    logic address_clk;
    logic data_clk;

    assign stored_here = write_stored[2*s] | write_stored[2*s+1];
    assign address_load = refill[2*s] | refill[2*s+1] | stored_here;
    assign data_load = stored_here & ~refill[2*s] & ~refill[2*s+1];

    always_ff @(posedge clk) begin
      if (rst) begin
        ram_ce[s] <= 1'b0;
        ram_we[s] <= 1'b0;
      end else begin
        ram_ce[s] <= port_busy[s] | stored_here;
        ram_we[s] <= ~port_busy[s] & stored_here;
      end
    end

    egf_clock_gate u_address_gate (
      .clk         (clk),
      .enable      (address_load),
      .test_enable (scan_en),
      .force_open  (rst),
      .gated_clk   (address_clk)
    );

    egf_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (data_load),
      .test_enable (scan_en),
      .force_open  (rst),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge address_clk) begin
      if (refill[2*s]) begin
        ram_addr[s] <= {1'b0, read_pointer[2*s]};
      end else if (refill[2*s+1]) begin
        ram_addr[s] <= {1'b1, read_pointer[2*s+1]};
      end else begin
        ram_addr[s] <= {wr_radar[0], write_pointer[wr_radar]};
      end
    end

    always_ff @(posedge data_clk) begin
      ram_wdata[s] <= written;
    end
  end

  egf_sram_queue u_q0 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .ce(ram_ce[0]),
    .we(ram_we[0]),
    .addr(ram_addr[0]),
    .wdata({63'd0, ram_wdata[0]}),
    .rdata(ram_rdata[0])
  );

  egf_sram_queue u_q1 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .ce(ram_ce[1]),
    .we(ram_we[1]),
    .addr(ram_addr[1]),
    .wdata({63'd0, ram_wdata[1]}),
    .rdata(ram_rdata[1])
  );

endmodule
