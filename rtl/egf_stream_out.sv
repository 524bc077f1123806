module egf_stream_out (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic                pass_start,
  input  logic [7:0]          aging,
  output logic                busy,
  output logic                pass_done,

  output logic                read_valid,
  output logic [1:0]          read_bank,
  output logic [7:0]          read_address,
  input  logic [3:0][255:0]   bank_rdata,

  output logic                write_valid,
  output logic [1:0]          write_bank,
  output logic [7:0]          write_address,
  output logic [255:0]        write_data,

  output logic                grid_tvalid,
  input  logic                grid_tready,
  output logic [255:0]        grid_tdata,
  output logic                grid_tlast,
  output logic                grid_tuser
);

  // a read is granted only while the output register and the skid buffer can
  // take every word in flight, because a captured word is never stopped
  localparam logic [2:0] CAPACITY = 3'd4;

  logic         reading;
  logic [9:0]   index;
  logic [7:0]   aging_factor;
  logic [2:0]   owed;
  logic         pop;

  logic         read_first;
  logic         read_last;
  logic [3:0]   stage_valid;
  logic [1:0]   stage_first;
  logic [3:0]   stage_last;
  logic [3:0][1:0] stage_bank;
  logic [3:0][7:0] stage_address;
  logic         write_done;

  logic [255:0] read_word;
  logic         capture_clk;
  logic         age_clk;
  logic [31:0]  captured_sign;
  logic [31:0][6:0] captured_magnitude;
  logic [31:0]  aged_sign;
  logic [31:0][6:0] aged_magnitude;
  logic [31:0][6:0] aged_next;

  logic [2:0]   skid_clk;
  logic         out_clk;
  logic [2:0][255:0] skid_data;
  logic [2:0]   skid_first;
  logic [2:0]   skid_last;
  logic [255:0] skid_head_data;
  logic         skid_head_first;
  logic         skid_head_last;
  logic [1:0]   skid_head;
  logic [1:0]   skid_tail;
  logic [1:0]   skid_count;
  logic         out_free;
  logic         take_skid;
  logic         take_input;
  logic         push;
  logic         skid_held;
  logic         take_skid_wait;
  logic         take_input_wait;
  logic         push_ready;
  logic         push_wait;
  logic [2:0]   owed_kept;

  // read sequence, one bank at a time in raster order
  assign read_bank = index[3:2];
  assign read_address = {index[9:4], index[1:0]};
  assign read_first = index == 10'd0;
  assign read_last = index == 10'd1023;
  assign read_valid = reading & (owed < CAPACITY) & ~(stage_valid[3] & (stage_bank[3] == read_bank));

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      index <= '0;
    end else if (pass_start) begin
      reading <= 1'b1;
      index <= '0;
    end else if (read_valid) begin
      index <= index + 10'd1;
      if (read_last) begin
        reading <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      aging_factor <= aging;
    end
  end

  assign owed_kept = owed + {2'b0, read_valid};

  always_ff @(posedge clk) begin
    if (rst) begin
      owed <= '0;
    end else begin
      owed <= pop ? owed_kept - 3'd1 : owed_kept;
    end
  end

  // read, capture, age and write back, whatever the stream does
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      write_done <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[2:0], read_valid};
      write_done <= stage_valid[3] & stage_last[3];
      pass_done <= write_done;
    end
  end

  always_ff @(posedge clk) begin
    stage_first <= {stage_first[0], read_first};
    stage_last <= {stage_last[2:0], read_last};
    stage_bank <= {stage_bank[2:0], read_bank};
    stage_address <= {stage_address[2:0], read_address};
  end

  assign read_word = bank_rdata[stage_bank[1]];

  // aging works on sign and magnitude, so the product is unsigned and rounds
  // half up (a cell never holds -128)
  egf_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (stage_valid[1]),
    .test_enable (scan_en),
    .force_open  (rst),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    for (int position = 0; position < 32; position++) begin
      captured_sign[position] <= read_word[8*position + 7];
      captured_magnitude[position] <= read_word[8*position + 7] ? 7'(-read_word[8*position +: 7]) : read_word[8*position +: 7];
    end
  end

  always_comb begin
    for (int position = 0; position < 32; position++) begin
      aged_next[position] = 7'((15'(captured_magnitude[position]) * 15'(aging_factor) + 15'd128) >> 8);
    end
  end

  egf_clock_gate u_age_gate (
    .clk         (clk),
    .enable      (stage_valid[2]),
    .test_enable (scan_en),
    .force_open  (rst),
    .gated_clk   (age_clk)
  );

  always_ff @(posedge age_clk) begin
    aged_sign <= captured_sign;
    aged_magnitude <= aged_next;
  end

  always_comb begin
    for (int position = 0; position < 32; position++) begin
      if (aged_sign[position]) begin
        write_data[8*position +: 8] = -{1'b0, aged_magnitude[position]};
      end else begin
        write_data[8*position +: 8] = {1'b0, aged_magnitude[position]};
      end
    end
  end

  assign write_valid = stage_valid[3];
  assign write_bank = stage_bank[3];
  assign write_address = stage_address[3];
  assign busy = reading | (|stage_valid) | write_done;

  // output register and skid buffer
  // grid_tready arrives late in the cycle, so every load condition is formed
  // for both of its values and the port only selects between them.
  assign skid_held = skid_count != 2'd0;
  assign take_skid_wait = ~grid_tvalid & skid_held;
  assign take_input_wait = ~grid_tvalid & ~skid_held & stage_valid[1];
  assign push_ready = stage_valid[1] & skid_held;
  assign push_wait = stage_valid[1] & ~take_input_wait;

  assign pop = grid_tvalid & grid_tready;
  assign out_free = grid_tready | ~grid_tvalid;
  assign take_skid = grid_tready ? skid_held : take_skid_wait;
  assign take_input = grid_tready ? ~skid_held & stage_valid[1] : take_input_wait;
  assign push = grid_tready ? push_ready : push_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_head <= '0;
      skid_tail <= '0;
      skid_count <= '0;
    end else begin
      if (push) begin
        skid_tail <= (skid_tail == 2'd2) ? 2'd0 : skid_tail + 2'd1;
      end
      if (take_skid) begin
        skid_head <= (skid_head == 2'd2) ? 2'd0 : skid_head + 2'd1;
      end
      skid_count <= skid_count + {1'b0, push} - {1'b0, take_skid};
    end
  end

  for (genvar entry = 0; entry < 3; entry++) begin : g_skid
    egf_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (grid_tready ? push_ready && skid_tail == 2'(entry) : push_wait && skid_tail == 2'(entry)),
      .test_enable (scan_en),
      .force_open  (rst),
      .gated_clk   (skid_clk[entry])
    );

    always_ff @(posedge skid_clk[entry]) begin
      skid_data[entry] <= read_word;
      skid_first[entry] <= stage_first[1];
      skid_last[entry] <= stage_last[1];
    end
  end

  always_comb begin
    case (skid_head)
      2'd1: begin
        skid_head_data = skid_data[1];
        skid_head_first = skid_first[1];
        skid_head_last = skid_last[1];
      end
      2'd2: begin
        skid_head_data = skid_data[2];
        skid_head_first = skid_first[2];
        skid_head_last = skid_last[2];
      end
      default: begin
        skid_head_data = skid_data[0];
        skid_head_first = skid_first[0];
        skid_head_last = skid_last[0];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grid_tvalid <= 1'b0;
      grid_tuser <= 1'b0;
      grid_tlast <= 1'b0;
    end else if (take_skid) begin
      grid_tvalid <= 1'b1;
      grid_tuser <= skid_head_first;
      grid_tlast <= skid_head_last;
    end else if (take_input) begin
      grid_tvalid <= 1'b1;
      grid_tuser <= stage_first[1];
      grid_tlast <= stage_last[1];
    end else if (out_free) begin
      grid_tvalid <= 1'b0;
    end
  end

  // the output register loads only when a beat moves, and gating its clock
  // keeps the ready input off the enable of every data bit
  egf_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (grid_tready ? skid_held | stage_valid[1] : ~grid_tvalid & (skid_held | stage_valid[1])),
    .test_enable (scan_en),
    .force_open  (rst),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    grid_tdata <= (skid_count != 2'd0) ? skid_head_data : read_word;
  end

endmodule
