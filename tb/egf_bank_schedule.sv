module egf_bank_schedule (
  input logic       clk,
  input logic       ce,
  input logic       we,
  input logic [7:0] address
);

  // A read of a grid word starts its update, so the word has a write outstanding until it is written
  // back. The record is cleared while a reset port is low, because an update cut off by a reset never
  // writes.
  bit outstanding [0:255];
  longint read_cycle [0:255];

  // the schedule target counts these lines, so that a bind that matches no bank cannot pass
  initial
    $display("bank schedule check in %m");

  always @(posedge clk) begin
    if (!(egf_tb.rst_n && egf_tb.rst_cfg_n)) begin
      foreach (outstanding[word])
        outstanding[word] = 1'b0;
    end else if (ce === 1'b1 && !$isunknown(address)) begin
      if (we === 1'b0) begin
        if (outstanding[address])
          egf_tb.fail($sformatf("%m: word %0d read while its write is outstanding, since the read at clk cycle %0d",
                                address, read_cycle[address]));
        outstanding[address] = 1'b1;
        read_cycle[address] = egf_tb.clk_cycle;
      end else if (we === 1'b1) begin
        outstanding[address] = 1'b0;
      end
    end
  end

endmodule

// The wrapper's chip enable is what every macro of the bank takes, so one checker serves either macro set.
bind egf_sram_bank egf_bank_schedule u_schedule (
  .clk     (clk),
  .ce      (chip_enable),
  .we      (we),
  .address (addr)
);
