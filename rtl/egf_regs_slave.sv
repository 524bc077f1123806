module egf_regs_slave (
  input  logic        clk,
  input  logic        rst,
  input  logic        clk_in_reset,

  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] cfg_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  output logic [1:0]  cfg_bresp,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] cfg_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,

  output logic [9:0]  write_word,
  output logic [31:0] write_data,
  output logic        write_full_strobe,
  input  logic        write_error,
  input  logic        write_drained,
  output logic        write_apply,
  output logic [9:0]  read_word,
  input  logic [31:0] read_value,
  input  logic        read_error,

  output logic        drain_req,
  input  logic        drain_ack
);

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_ACCEPT,
    READ_RESPONSE
  } read_state_t;

  typedef enum logic [2:0] {
    WRITE_IDLE,
    WRITE_ACCEPT,
    WRITE_DRAIN,
    WRITE_RESPONSE
  } write_state_t;

  read_state_t read_state;
  write_state_t write_state;
  logic write_slave_error;
  logic read_slave_error;
  logic drain_ack_seen;
  logic accept_apply;
  logic drain_apply;

  // responses are OKAY or SLVERR, so only bit 1 is stored
  assign cfg_bresp = {write_slave_error, 1'b0};
  assign cfg_rresp = {read_slave_error, 1'b0};

  // the acknowledge is registered before it reaches the wide write enables
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_ack_seen <= 1'b0;
    end else begin
      drain_ack_seen <= drain_ack;
    end
  end

  assign accept_apply = (write_state == WRITE_ACCEPT) & ~write_error & ~write_drained;
  assign drain_apply = (write_state == WRITE_DRAIN) & drain_req & drain_ack_seen;
  assign write_apply = accept_apply | drain_apply;

  // reads run beside writes, so a read is served while a drained write is
  // held; a read taken with a write samples the registers before the write
  // lands and returns the old value
  always_ff @(posedge clk) begin
    if (rst) begin
      read_state <= READ_IDLE;
      cfg_arready <= 1'b0;
      cfg_rvalid <= 1'b0;
      cfg_rdata <= '0;
      read_slave_error <= 1'b0;
      read_word <= '0;
    end else begin
      case (read_state)
        READ_IDLE: begin
          if (cfg_arvalid) begin
            cfg_arready <= 1'b1;
            read_word <= cfg_araddr[11:2];
            read_state <= READ_ACCEPT;
          end
        end

        READ_ACCEPT: begin
          cfg_arready <= 1'b0;
          cfg_rvalid <= 1'b1;
          cfg_rdata <= read_value;
          read_slave_error <= read_error;
          read_state <= READ_RESPONSE;
        end

        READ_RESPONSE: begin
          if (cfg_rready) begin
            cfg_rvalid <= 1'b0;
            read_state <= READ_IDLE;
          end
        end

        default: begin
          read_state <= READ_IDLE;
        end
      endcase
    end
  end

  // address and data are latched one cycle before the handshake, which is
  // safe because AXI holds them stable while valid is high
  always_ff @(posedge clk) begin
    if (rst) begin
      write_state <= WRITE_IDLE;
      cfg_awready <= 1'b0;
      cfg_wready <= 1'b0;
      cfg_bvalid <= 1'b0;
      write_slave_error <= 1'b0;
      drain_req <= 1'b0;
      write_word <= '0;
      write_data <= '0;
      write_full_strobe <= 1'b0;
    end else begin
      case (write_state)
        WRITE_IDLE: begin
          if (cfg_awvalid & cfg_wvalid & ~clk_in_reset) begin
            cfg_awready <= 1'b1;
            cfg_wready <= 1'b1;
            write_word <= cfg_awaddr[11:2];
            write_data <= cfg_wdata;
            write_full_strobe <= (cfg_wstrb == 4'hf);
            write_state <= WRITE_ACCEPT;
          end
        end

        WRITE_ACCEPT: begin
          cfg_awready <= 1'b0;
          cfg_wready <= 1'b0;
          if (write_error) begin
            cfg_bvalid <= 1'b1;
            write_slave_error <= 1'b1;
            write_state <= WRITE_RESPONSE;
          end else if (write_drained) begin
            write_state <= WRITE_DRAIN;
          end else begin
            cfg_bvalid <= 1'b1;
            write_slave_error <= 1'b0;
            write_state <= WRITE_RESPONSE;
          end
        end

        // request only once the previous acknowledge has dropped
        WRITE_DRAIN: begin
          if (~drain_req & ~drain_ack_seen) begin
            drain_req <= 1'b1;
          end
          if (drain_apply) begin
            drain_req <= 1'b0;
            cfg_bvalid <= 1'b1;
            write_slave_error <= 1'b0;
            write_state <= WRITE_RESPONSE;
          end
        end

        WRITE_RESPONSE: begin
          if (cfg_bready) begin
            cfg_bvalid <= 1'b0;
            write_state <= WRITE_IDLE;
          end
        end

        default: begin
          write_state <= WRITE_IDLE;
        end
      endcase
    end
  end

endmodule
