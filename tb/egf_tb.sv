module egf_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import egf_pkg::LANES;

  localparam int PASS_BEATS = 1024;
  localparam int SLOTS = 48;
  localparam int MAX_PASSES = 4096;
  localparam int REPORT_LIMIT = 12;

  // row passes and first-row latency of the configuration
  localparam int ROW_PASSES = 8 / LANES;
  localparam int FIRST_ROW_LATENCY = LANES == 8 ? 17 : LANES == 4 ? 19 : 0;

  // reset margins in edges of the named clock, from the synchronizers
  localparam int CLK_RESET_MARGIN = 6;
  localparam int CFG_RESET_MARGIN = 3;
  localparam int CFG_TO_CLK_RESET_MARGIN = 10;
  localparam int CLK_TO_CFG_WRITE_MARGIN = 8;

  // clocks and resets
  real period_ns;
  real high_ns;
  logic clk = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  // detection stream
  logic det_tvalid = 1'b0;
  logic det_tready;
  logic [127:0] det_tdata = '0;
  logic [1:0] det_tid = '0;
  logic det_tlast = 1'b0;

  // grid stream
  logic grid_tvalid;
  logic grid_tready = 1'b1;
  logic [255:0] grid_tdata;
  logic grid_tlast;
  logic grid_tuser;

  // register slave
  logic cfg_awvalid = 1'b0;
  logic cfg_awready;
  logic [11:0] cfg_awaddr = '0;
  logic cfg_wvalid = 1'b0;
  logic cfg_wready;
  logic [31:0] cfg_wdata = '0;
  logic [3:0] cfg_wstrb = '0;
  logic cfg_bvalid;
  logic cfg_bready = 1'b0;
  logic [1:0] cfg_bresp;
  logic cfg_arvalid = 1'b0;
  logic cfg_arready;
  logic [11:0] cfg_araddr = '0;
  logic cfg_rvalid;
  logic cfg_rready = 1'b0;
  logic [31:0] cfg_rdata;
  logic [1:0] cfg_rresp;

  // scan
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  egf dut (
    .clk(clk),
    .clk_cfg(clk_cfg),
    .rst_n(rst_n),
    .rst_cfg_n(rst_cfg_n),
    .det_tvalid(det_tvalid),
    .det_tready(det_tready),
    .det_tdata(det_tdata),
    .det_tid(det_tid),
    .det_tlast(det_tlast),
    .grid_tvalid(grid_tvalid),
    .grid_tready(grid_tready),
    .grid_tdata(grid_tdata),
    .grid_tlast(grid_tlast),
    .grid_tuser(grid_tuser),
    .cfg_awvalid(cfg_awvalid),
    .cfg_awready(cfg_awready),
    .cfg_awaddr(cfg_awaddr),
    .cfg_wvalid(cfg_wvalid),
    .cfg_wready(cfg_wready),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_bvalid(cfg_bvalid),
    .cfg_bready(cfg_bready),
    .cfg_bresp(cfg_bresp),
    .cfg_arvalid(cfg_arvalid),
    .cfg_arready(cfg_arready),
    .cfg_araddr(cfg_araddr),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rready(cfg_rready),
    .cfg_rdata(cfg_rdata),
    .cfg_rresp(cfg_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  bit trace;
  bit trace_bus;
  string test_name;
  int seed;
  int error_count = 0;
  longint clk_cycle = 0;
  bit checks_enabled = 1'b0;
  bit bench_armed = 1'b0;
  int clk_reset_edges = 0;
  int cfg_reset_edges = 0;
  int cfg_reset_clk_edges = 0;

  // handshake randomness of the random run
  int det_extra_gap = 0;
  int response_delay = 0;

  // grid passes that the stream timing check could not time
  int stream_untimed_passes = 0;

  // workload figures
  real lane_use_min = 0.0;
  int latency_max = 0;
  bit figures_taken = 1'b0;

  task automatic fail(input string message);
    error_count++;
    if (error_count <= REPORT_LIMIT)
      $display("ERROR at clk cycle %0d: %s", clk_cycle, message);
  endtask

  task automatic finish_run();
    if (stream_untimed_passes > 0)
      $display("%0d grid passes not timed, since their first beat followed the pass before at once", stream_untimed_passes);
    if (figures_taken) begin
      $display("FIGURE lane_cells_per_cycle %0.3f", lane_use_min);
      $display("FIGURE release_latency_cycles %0d", latency_max);
    end
    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors in run %s", error_count, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // clock generation
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.937;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      clk_cfg = ~clk_cfg;
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    clk_cycle <= clk_cycle + 1;

  // reset edge counts for the port checks
  int clk_settled = 0;

  always @(posedge clk) begin
    clk_reset_edges <= rst_n ? 0 : clk_reset_edges + 1;
    cfg_reset_clk_edges <= rst_cfg_n ? 0 : cfg_reset_clk_edges + 1;
    clk_settled <= rst_n && rst_cfg_n ? clk_settled + 1 : 0;
  end

  always @(posedge clk_cfg)
    cfg_reset_edges <= rst_cfg_n ? 0 : cfg_reset_edges + 1;

  // detection driver
  typedef struct {
    logic [1:0] radar;
    logic [127:0] data;
    int gap;
  } beat_t;

  beat_t det_queue[$];
  int det_wait = 0;
  int det_gap = 0;
  bit det_flush = 1'b0;

  function automatic logic [127:0] beat_data(input logic [31:0] timestamp, input logic [15:0] azimuth,
                                             input logic [16:0] range, input logic [7:0] snr);
    logic [127:0] data;
    data = {$urandom, $urandom, $urandom, $urandom};
    data[31:0] = timestamp;
    data[47:32] = azimuth;
    data[64:48] = range;
    data[79:72] = snr;
    return data;
  endfunction

  // the bench drives and samples at falling edges, so a handshake seen there completes at the next rising edge
  bit det_pending = 1'b0;

  // beats that must each be taken in the cycle they are presented, from the first of them on
  int strict_beats = 0;
  bit strict_started = 1'b0;

  always @(negedge clk) begin
    bit busy;
    beat_t next;
    busy = det_tvalid;
    if (det_pending) begin
      busy = 1'b0;
      det_wait = det_gap;
    end
    if (det_flush) begin
      det_queue.delete();
      det_flush = 1'b0;
      busy = 1'b0;
      det_wait = 0;
    end
    if (!busy) begin
      if (det_wait > 0 || det_queue.size() == 0) begin
        if (det_wait > 0)
          det_wait--;
        det_tvalid = 1'b0;
        det_tdata = {$urandom, $urandom, $urandom, $urandom};
        det_tid = 2'($urandom);
      end else begin
        next = det_queue.pop_front();
        det_tvalid = 1'b1;
        det_tdata = next.data;
        det_tid = next.radar;
        det_tlast = $urandom_range(1);
        det_gap = next.gap + (det_extra_gap > 0 ? $urandom_range(det_extra_gap) : 0);
      end
    end
    det_pending = det_tvalid && det_tready && rst_n;
    if (det_pending && !bench_armed && checks_enabled)
      fail("detection beat accepted while the block is disarmed");
    if (strict_started && strict_beats > 0 && det_tvalid && !det_tready) begin
      fail($sformatf("det_tready low with %0d beats of a burst into queues with room still to go", strict_beats));
      strict_beats = 0;
    end
    if (det_pending && strict_beats > 0) begin
      strict_started = 1'b1;
      strict_beats--;
    end
  end

  function automatic bit detections_idle();
    return det_queue.size() == 0 && !det_tvalid && det_wait == 0;
  endfunction

  // grid back-pressure
  int ready_mode = 0;
  int ready_arg = 0;
  int ready_count = 0;

  // The random share draws from a generator of its own (xorshift32, seeded from the seed). Drawn from
  // $urandom, it shared one stream with the detection driver at the same falling edge, so the pattern
  // followed the simulator's order of the two processes, which a netlist can change.
  bit [31:0] ready_state = 32'h1;

  function automatic int ready_draw();
    ready_state ^= ready_state << 13;
    ready_state ^= ready_state >> 17;
    ready_state ^= ready_state << 5;
    return int'(ready_state % 100);
  endfunction

  always @(negedge clk) begin
    case (ready_mode)
      0: grid_tready = 1'b1;
      1: grid_tready = ~grid_tready;
      2: grid_tready = ready_draw() < ready_arg;
      3: begin
        ready_count = (ready_count + 1) % ready_arg;
        grid_tready = ready_count == 0;
      end
      4: begin
        ready_count = (ready_count + 1) % (ready_arg + 64);
        grid_tready = ready_count < 64;
      end
      5: grid_tready = 1'b0;
      6: begin
        if (grid_tvalid && !grid_tready)
          ready_count++;
        else
          ready_count = 0;
        grid_tready = grid_tvalid && !grid_tready && ready_count >= ready_arg;
      end
      default: grid_tready = 1'b1;
    endcase
  end

  // expected passes
  logic [255:0] expected_grid [0:SLOTS * PASS_BEATS - 1];
  int pass_first_slot [0:MAX_PASSES - 1];
  int pass_slot_count [0:MAX_PASSES - 1];
  int expected_passes = 0;

  // grid stream monitor
  int pass_index = 0;
  int beat_index = 0;
  int passes_done = 0;
  bit [SLOTS - 1:0] slots_alive;
  bit pass_reported = 1'b0;

  // pass rate while grid_tready stays high
  longint pass_first_cycle = 0;
  bit pass_ready_held = 1'b0;
  int pass_first_gap = -1;
  int full_rate_passes = 0;

  // monitors look just after the falling edge, once the bench's drivers have moved
  localparam real SETTLE_NS = 0.01;

  always @(negedge clk) begin
    int last_alive;
    #(SETTLE_NS);
    if (beat_index > 0) begin
      if (!(grid_tready && rst_n && rst_cfg_n))
        pass_ready_held = 1'b0;
      else if (grid_tvalid !== 1'b1 && pass_first_gap < 0)
        pass_first_gap = beat_index;
    end
    if (grid_tvalid && grid_tready && rst_n && rst_cfg_n) begin
      if (!bench_armed && checks_enabled)
        fail("grid beat sent while the block is disarmed");
      if (beat_index == 0) begin
        if (pass_index >= expected_passes)
          fail($sformatf("unexpected grid pass %0d", pass_index));
        slots_alive = '0;
        pass_reported = 1'b0;
        pass_first_cycle = clk_cycle;
        pass_ready_held = 1'b1;
        pass_first_gap = -1;
        if (pass_index < expected_passes)
          for (int s = 0; s < pass_slot_count[pass_index]; s++)
            slots_alive[pass_first_slot[pass_index] + s] = 1'b1;
      end
      if (grid_tuser !== (beat_index == 0))
        fail($sformatf("grid_tuser is %b at pass %0d beat %0d", grid_tuser, pass_index, beat_index));
      if (grid_tlast !== (beat_index == PASS_BEATS - 1))
        fail($sformatf("grid_tlast is %b at pass %0d beat %0d", grid_tlast, pass_index, beat_index));
      last_alive = -1;
      for (int s = 0; s < SLOTS; s++)
        if (slots_alive[s]) begin
          last_alive = s;
          if (expected_grid[s * PASS_BEATS + beat_index] !== grid_tdata)
            slots_alive[s] = 1'b0;
        end
      if (slots_alive == '0 && !pass_reported && pass_index < expected_passes) begin
        pass_reported = 1'b1;
        fail($sformatf("pass %0d row %0d word %0d: expected %h, seen %h", pass_index, beat_index / 4,
                       beat_index % 4, expected_grid[last_alive * PASS_BEATS + beat_index], grid_tdata));
      end
      if (beat_index == PASS_BEATS - 1 && pass_ready_held) begin
        full_rate_passes++;
        if (clk_cycle - pass_first_cycle != PASS_BEATS - 1)
          fail($sformatf("pass %0d took %0d cycles from grid_tuser to grid_tlast with grid_tready high, not %0d (gap at beat %0d)",
                         pass_index, clk_cycle - pass_first_cycle + 1, PASS_BEATS, pass_first_gap));
      end
      beat_index++;
      if (beat_index == PASS_BEATS && trace && pass_index < expected_passes)
        $display("clk cycle %0d: pass %0d matched slots %b", clk_cycle, pass_index,
                 slots_alive >> pass_first_slot[pass_index]);
      if (beat_index == PASS_BEATS) begin
        beat_index = 0;
        pass_index++;
        passes_done++;
      end
    end
  end

  // grid stream timing
  // The start of a pass is not seen at the ports, so its first beat places the first read three cycles
  // earlier. A first beat that follows the last beat of the pass before at once leaves its read open, and
  // that pass is not timed.
  localparam int STREAM_HELD_WORDS = 4;
  localparam int STREAM_READ_DELAY = 3;

  longint stream_read[$];
  int stream_word[$];
  bit stream_reading = 1'b0;
  int stream_next_word = 0;
  int stream_bank_read [0:3];
  bit stream_untimed = 1'b0;
  longint stream_last_take = -8;

  function automatic int stream_bank(input int word);
    return (word / 4) % 4;
  endfunction

  task automatic stream_clear();
    stream_read.delete();
    stream_word.delete();
    stream_reading = 1'b0;
    stream_untimed = 1'b0;
    foreach (stream_bank_read[i])
      stream_bank_read[i] = -1;
  endtask

  initial
    stream_clear();

  always @(negedge clk) begin
    bit expected;
    int held;
    longint cycle;
    #(SETTLE_NS);
    cycle = clk_cycle;
    if (!(rst_n && rst_cfg_n) || clk_settled <= CFG_TO_CLK_RESET_MARGIN || !checks_enabled) begin
      stream_clear();
      stream_last_take = -8;
    end else begin
      expected = stream_read.size() > 0 && stream_read[0] + STREAM_READ_DELAY <= cycle;

      // first beat of a pass, or a beat out of time
      if (!stream_untimed && grid_tvalid === 1'b1 && !expected) begin
        if (!stream_reading && stream_read.size() == 0) begin
          if (stream_last_take >= cycle - 1) begin
            stream_untimed = 1'b1;
            stream_untimed_passes++;
          end else begin
            for (int word = 0; word < STREAM_READ_DELAY; word++) begin
              stream_read.push_back(cycle - STREAM_READ_DELAY + word);
              stream_word.push_back(word);
              stream_bank_read[(cycle - STREAM_READ_DELAY + word) % 4] = 0;
            end
            stream_bank_read[cycle % 4] = -1;
            stream_reading = 1'b1;
            stream_next_word = STREAM_READ_DELAY;
            expected = 1'b1;
          end
        end else begin
          fail($sformatf("grid beat presented in cycle %0d, where beat %0d of the pass is due in cycle %0d",
                         cycle, stream_word.size() > 0 ? stream_word[0] : stream_next_word,
                         stream_read.size() > 0 ? stream_read[0] + STREAM_READ_DELAY : -1));
          stream_clear();
          stream_untimed = 1'b1;
        end
      end else if (!stream_untimed && grid_tvalid !== 1'b1 && expected) begin
        fail($sformatf("beat %0d of the pass not presented in cycle %0d, %0d cycles after its read and after the beat before it was taken",
                       stream_word[0], cycle, cycle - stream_read[0]));
        stream_clear();
        stream_untimed = 1'b1;
      end

      // the beat taken at the next rising edge, and the read in this cycle
      held = stream_read.size();
      if (grid_tvalid === 1'b1 && grid_tready) begin
        stream_last_take = cycle;
        if (stream_untimed) begin
          if (grid_tlast === 1'b1)
            stream_clear();
        end else begin
          void'(stream_read.pop_front());
          void'(stream_word.pop_front());
        end
      end
      if (!stream_untimed) begin
        if (stream_reading && held < STREAM_HELD_WORDS && stream_bank_read[cycle % 4] != stream_bank(stream_next_word)) begin
          stream_read.push_back(cycle);
          stream_word.push_back(stream_next_word);
          stream_bank_read[cycle % 4] = stream_bank(stream_next_word);
          stream_next_word++;
          if (stream_next_word == PASS_BEATS)
            stream_reading = 1'b0;
        end else
          stream_bank_read[cycle % 4] = -1;
      end
    end
  end

  // stream and register protocol checks
  logic grid_waiting = 1'b0;
  logic [257:0] grid_held;
  logic response_waiting = 1'b0;
  logic [1:0] response_held;
  logic read_waiting = 1'b0;
  logic [33:0] read_held;

  always @(negedge clk) begin
    #(SETTLE_NS);
    if (checks_enabled) begin
      if (clk_settled > CFG_TO_CLK_RESET_MARGIN && grid_waiting && (grid_tvalid !== 1'b1 || {grid_tdata, grid_tlast, grid_tuser} !== grid_held))
        fail("grid beat changed or withdrawn while it waited for grid_tready");
      if ($isunknown({det_tready, grid_tvalid}))
        fail("unknown value on det_tready or grid_tvalid");
      if (grid_tvalid && $isunknown({grid_tdata, grid_tlast, grid_tuser}))
        fail("unknown grid beat");
    end
    grid_waiting = grid_tvalid && !grid_tready;
    grid_held = {grid_tdata, grid_tlast, grid_tuser};
    if (clk_reset_edges >= CLK_RESET_MARGIN && det_tready)
      fail("det_tready high while the clk domain is in reset");
    if (cfg_reset_clk_edges >= CFG_TO_CLK_RESET_MARGIN && det_tready)
      fail("det_tready high while the clk_cfg domain is in reset");
  end

  always @(negedge clk_cfg) begin
    #(SETTLE_NS);
    if (checks_enabled && rst_cfg_n) begin
      if (response_waiting && (cfg_bvalid !== 1'b1 || cfg_bresp !== response_held))
        fail("write response changed or withdrawn before cfg_bready");
      if (read_waiting && (cfg_rvalid !== 1'b1 || {cfg_rdata, cfg_rresp} !== read_held))
        fail("read data changed or withdrawn before cfg_rready");
      if ($isunknown({cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid}))
        fail("unknown value on an AXI4-Lite control output");
      if (cfg_bvalid && $isunknown(cfg_bresp))
        fail("unknown write response");
      if (cfg_rvalid && $isunknown({cfg_rdata, cfg_rresp}))
        fail("unknown read data");
      if (cfg_awvalid && cfg_wvalid && cfg_awready !== cfg_wready)
        fail("cfg_awready and cfg_wready differ while both channels are valid");
      if (cfg_awvalid && cfg_awready && !cfg_wvalid)
        fail("write address accepted without its data");
      if (cfg_wvalid && cfg_wready && !cfg_awvalid)
        fail("write data accepted without its address");
    end
    response_waiting = cfg_bvalid && !cfg_bready && rst_cfg_n;
    response_held = cfg_bresp;
    read_waiting = cfg_rvalid && !cfg_rready && rst_cfg_n;
    read_held = {cfg_rdata, cfg_rresp};
    if (cfg_reset_edges >= CFG_RESET_MARGIN && (cfg_awready || cfg_wready || cfg_arready || cfg_bvalid || cfg_rvalid))
      fail("AXI4-Lite slave not idle while the clk_cfg domain is in reset");
    if (clk_reset_edges >= CLK_TO_CFG_WRITE_MARGIN && cfg_awvalid && cfg_awready)
      fail("write accepted while the clk domain is in reset");
  end

  always @(negedge clk_cfg)
    if (trace_bus)
      $display("clk cycle %0d: aw %b%b w %b%b b %b%b ar %b%b r %b%b resets %b%b", clk_cycle, cfg_awvalid,
               cfg_awready, cfg_wvalid, cfg_wready, cfg_bvalid, cfg_bready, cfg_arvalid, cfg_arready,
               cfg_rvalid, cfg_rready, rst_n, rst_cfg_n);

  // AXI4-Lite master
  task automatic cfg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int data_delay, output logic [1:0] response);
    bit address_done;
    bit data_done;
    bit address_now;
    bit data_now;
    int cycles;
    address_done = 1'b0;
    data_done = 1'b0;
    cycles = 0;
    @(negedge clk_cfg);
    cfg_awvalid = 1'b1;
    cfg_awaddr = address;
    cfg_wvalid = data_delay == 0;
    cfg_wdata = cfg_wvalid ? data : $urandom;
    cfg_wstrb = cfg_wvalid ? strobe : 4'($urandom);
    forever begin
      address_now = cfg_awvalid && cfg_awready;
      data_now = cfg_wvalid && cfg_wready;
      if (address_now && address[11:2] == 10'h001 && data[0])
        bench_armed = 1'b1;
      @(negedge clk_cfg);
      cycles++;
      // an idle channel carries noise, which the slave must ignore
      if (address_now) begin
        address_done = 1'b1;
        cfg_awvalid = 1'b0;
        cfg_awaddr = 12'($urandom);
      end
      if (data_now) begin
        data_done = 1'b1;
        cfg_wvalid = 1'b0;
        cfg_wdata = $urandom;
        cfg_wstrb = 4'($urandom);
      end
      if (address_done && data_done)
        break;
      if (!data_done && cycles >= data_delay) begin
        cfg_wvalid = 1'b1;
        cfg_wdata = data;
        cfg_wstrb = strobe;
      end
    end
    if (response_delay > 0)
      repeat ($urandom_range(response_delay)) @(negedge clk_cfg);
    cfg_bready = 1'b1;
    while (cfg_bvalid !== 1'b1)
      @(negedge clk_cfg);
    response = cfg_bresp;
    @(negedge clk_cfg);
    cfg_bready = 1'b0;
  endtask

  task automatic cfg_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    @(negedge clk_cfg);
    cfg_arvalid = 1'b1;
    cfg_araddr = address;
    while (cfg_arready !== 1'b1)
      @(negedge clk_cfg);
    @(negedge clk_cfg);
    cfg_arvalid = 1'b0;
    cfg_araddr = 12'($urandom);
    if (response_delay > 0)
      repeat ($urandom_range(response_delay)) @(negedge clk_cfg);
    cfg_rready = 1'b1;
    while (cfg_rvalid !== 1'b1)
      @(negedge clk_cfg);
    data = cfg_rdata;
    response = cfg_rresp;
    @(negedge clk_cfg);
    cfg_rready = 1'b0;
  endtask

  task automatic check_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input int data_delay, input logic [1:0] expected);
    logic [1:0] response;
    cfg_write(address, data, strobe, data_delay, response);
    if (response !== expected)
      fail($sformatf("write %h to %h: response %b, expected %b", data, address, response, expected));
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0] response;
    cfg_read(address, data, response);
    if ((data & mask) !== (expected & mask) || response !== expected_response)
      fail($sformatf("read %h: %h response %b, expected %h under mask %h response %b", address, data,
                     response, expected, mask, expected_response));
  endtask

  // a read whose value may be any of several, where the case leaves an order free
  task automatic check_read_any(input logic [11:0] address, input logic [31:0] mask,
                                input logic [1:0] expected_response, input logic [31:0] allowed[$]);
    logic [31:0] data;
    logic [1:0] response;
    cfg_read(address, data, response);
    if (response !== expected_response)
      fail($sformatf("read %h: response %b, expected %b", address, response, expected_response));
    else if (!((data & mask) inside {allowed}))
      fail($sformatf("read %h: %h under mask %h, expected one of %p", address, data & mask, mask, allowed));
  endtask

  // a write with a detection beat queued some clk cycles after the write presents its address
  task automatic write_with_beat(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected,
                                 input int delay, input beat_t beat);
    logic [1:0] response;
    fork
      cfg_write(address, data, 4'hf, 0, response);
      begin
        @(negedge clk_cfg);
        repeat (delay) @(posedge clk);
        det_queue.push_back(beat);
      end
    join
    if (response !== expected)
      fail($sformatf("write %h to %h: response %b, expected %b", data, address, response, expected));
  endtask

  task automatic poll(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                      input int limit, input bit at_least);
    logic [31:0] data;
    logic [1:0] response;
    int start;
    start = int'(clk_cycle);
    forever begin
      cfg_read(address, data, response);
      if (response === 2'b00 && ((data & mask) === (expected & mask) || (at_least && (data & mask) > (expected & mask))))
        break;
      if (int'(clk_cycle) - start > limit) begin
        fail($sformatf("poll %h: %h after %0d cycles, expected %h under mask %h", address, data, limit,
                       expected, mask));
        break;
      end
    end
  endtask

  // read and write presented in the same cycle
  task automatic read_write(input logic [11:0] read_address, input logic [31:0] read_expected,
                            input logic [11:0] write_address, input logic [31:0] write_data);
    logic [31:0] data;
    logic [1:0] read_response;
    logic [1:0] write_response;
    @(posedge clk_cfg);
    #0.05;
    fork
      cfg_read(read_address, data, read_response);
      cfg_write(write_address, write_data, 4'hf, 0, write_response);
    join
    if (data !== read_expected || read_response !== 2'b00)
      fail($sformatf("read %h beside a write: %h, expected %h", read_address, data, read_expected));
    if (write_response !== 2'b00)
      fail($sformatf("write %h beside a read: response %b", write_address, write_response));
  endtask

  // a read served while a drained write is held
  task automatic write_then_read(input logic [11:0] write_address, input logic [31:0] write_data,
                                 input logic [11:0] read_address, input logic [31:0] read_expected);
    logic [1:0] write_response;
    logic [31:0] data;
    logic [1:0] read_response;
    bit write_done;
    write_done = 1'b0;
    fork
      begin
        cfg_write(write_address, write_data, 4'hf, 0, write_response);
        write_done = 1'b1;
      end
      begin
        do
          @(negedge clk_cfg);
        while (!(cfg_awvalid && cfg_awready));
        cfg_read(read_address, data, read_response);
        if (write_done)
          fail($sformatf("read %h not served while the drained write to %h was held", read_address,
                         write_address));
        if (data !== read_expected || read_response !== 2'b00)
          fail($sformatf("read %h during a held write: %h, expected %h", read_address, data, read_expected));
      end
    join
    if (write_response !== 2'b00)
      fail($sformatf("drained write %h to %h: response %b", write_data, write_address, write_response));
  endtask

  // a second write presented while a drained write waits for its response
  task automatic write_behind(input logic [11:0] first_address, input logic [31:0] first_data,
                              input logic [11:0] second_address, input logic [31:0] second_data);
    bit answered;
    bit accepted;
    int cycles;
    answered = 1'b0;
    accepted = 1'b0;
    cycles = 0;
    @(negedge clk_cfg);
    cfg_awvalid = 1'b1;
    cfg_awaddr = first_address;
    cfg_wvalid = 1'b1;
    cfg_wdata = first_data;
    cfg_wstrb = 4'hf;
    while (!(cfg_awready && cfg_wready))
      @(negedge clk_cfg);
    @(negedge clk_cfg);
    cfg_awaddr = second_address;
    cfg_wdata = second_data;
    if (cfg_bvalid)
      fail($sformatf("drained write to %h answered at once, so the case was not reached", first_address));
    while (!accepted) begin
      if (cfg_bvalid && !answered) begin
        answered = 1'b1;
        if (cfg_bresp !== 2'b00)
          fail($sformatf("drained write %h to %h: response %b", first_data, first_address, cfg_bresp));
        cfg_bready = 1'b1;
      end else
        cfg_bready = 1'b0;
      accepted = cfg_awready && cfg_wready;
      if (accepted && !answered)
        fail($sformatf("write to %h accepted while the drained write to %h waited", second_address,
                       first_address));
      @(negedge clk_cfg);
      if (++cycles > 400) begin
        fail($sformatf("write to %h not accepted after the drained write to %h", second_address, first_address));
        break;
      end
    end
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_awaddr = 12'($urandom);
    cfg_wdata = $urandom;
    cfg_bready = 1'b1;
    while (cfg_bvalid !== 1'b1)
      @(negedge clk_cfg);
    if (cfg_bresp !== 2'b00)
      fail($sformatf("write %h to %h behind a drained write: response %b", second_data, second_address, cfg_bresp));
    @(negedge clk_cfg);
    cfg_bready = 1'b0;
  endtask

  // resets
  task automatic wait_phase(input int phase);
    do
      @(posedge clk);
    while (clk_cfg !== (phase == 0));
    #0.1;
  endtask

  task automatic apply_reset(input int mask, input int clk_cycles, input int cfg_cycles, input int phase,
                             input int next_pass, input int start_pending);
    wait_phase(phase);
    if (mask[0])
      rst_n = 1'b0;
    if (mask[1])
      rst_cfg_n = 1'b0;
    det_flush = 1'b1;
    fork
      begin
        repeat (CFG_TO_CLK_RESET_MARGIN) @(posedge clk);
        #0.05;
        if (start_pending == 0)
          bench_armed = 1'b0;
        pass_index = next_pass;
        beat_index = 0;
      end
      if (mask[0]) begin
        repeat (clk_cycles) @(posedge clk);
        #0.1;
        rst_n = 1'b1;
      end
      if (mask[1]) begin
        repeat (cfg_cycles) @(posedge clk_cfg);
        #0.1;
        rst_cfg_n = 1'b1;
      end
    join
  endtask

  // clk reset while a write waits to be accepted, with reads answered meanwhile
  task automatic reset_access(input int clk_cycles, input logic [11:0] address, input logic [31:0] data,
                              input int next_pass);
    logic [1:0] response;
    wait_phase(0);
    rst_n = 1'b0;
    det_flush = 1'b1;
    repeat (CFG_TO_CLK_RESET_MARGIN) @(posedge clk);
    #0.05;
    bench_armed = 1'b0;
    pass_index = next_pass;
    beat_index = 0;
    check_read(12'h000, 32'h45474601, 32'hffffffff, 2'b00);
    check_read(12'h008, 32'h00000010, 32'h00000010, 2'b00);
    fork
      cfg_write(address, data, 4'hf, 0, response);
      begin
        while (clk_reset_edges < clk_cycles) @(posedge clk);
        #0.1;
        rst_n = 1'b1;
      end
    join
    if (response !== 2'b00)
      fail($sformatf("write %h to %h after a clk reset: response %b", data, address, response));
  endtask

  // clk reset while a drained write waits for its response
  task automatic reset_write(input logic [11:0] address, input logic [31:0] data, input int delay,
                             input int clk_cycles, input int next_pass);
    logic [1:0] response;
    bit accepted;
    accepted = 1'b0;
    fork
      cfg_write(address, data, 4'hf, 0, response);
      begin
        do
          @(negedge clk_cfg);
        while (!(cfg_awvalid && cfg_awready));
        repeat (delay) @(posedge clk);
        #0.1;
        if (cfg_bvalid)
          fail("drained write answered before the clk reset, so the case was not reached");
        rst_n = 1'b0;
        det_flush = 1'b1;
        repeat (clk_cycles) @(posedge clk);
        #0.1;
        rst_n = 1'b1;
        bench_armed = 1'b0;
        pass_index = next_pass;
        beat_index = 0;
      end
    join
    if (response !== 2'b00)
      fail($sformatf("drained write %h to %h across a clk reset: response %b", data, address, response));
  endtask


  task automatic take_figures(input int exact);
    logic [31:0] rows;
    logic [31:0] cycles;
    logic [31:0] latency;
    logic [1:0] response;
    real lane_use;
    cfg_read(12'h0e0, rows, response);
    cfg_read(12'h0e4, cycles, response);
    cfg_read(12'h024, latency, response);
    if (cycles == 0) begin
      fail("UPDATE_CYCLES is zero after an epoch with detections");
      return;
    end
    lane_use = 8.0 * rows / (LANES * cycles);
    $display("epoch figures: UPDATE_ROWS %0d UPDATE_CYCLES %0d LATENCY %0d", rows, cycles, latency);
    if (!figures_taken || lane_use < lane_use_min)
      lane_use_min = lane_use;
    if (latency > latency_max)
      latency_max = latency;
    figures_taken = 1'b1;
    // UPDATE_CYCLES starts at the first row's last write, so at four lanes the first pass of that row
    // is not counted and a saturated epoch gives 2 * rows - 1
    if (exact != 0 && cycles != ROW_PASSES * rows - (ROW_PASSES - 1))
      fail($sformatf("lane use %f, a stall in a saturated epoch (rows %0d, cycles %0d)", lane_use, rows, cycles));
  endtask

  // waits with limits
  task automatic wait_passes(input int count, input int limit);
    int start;
    start = int'(clk_cycle);
    while (passes_done < count) begin
      @(posedge clk);
      if (int'(clk_cycle) - start > limit) begin
        fail($sformatf("waited %0d cycles for pass %0d, %0d passes done", limit, count, passes_done));
        break;
      end
    end
  endtask

  task automatic wait_beats(input int count, input int limit);
    int start;
    start = int'(clk_cycle);
    while (beat_index < count) begin
      @(posedge clk);
      if (int'(clk_cycle) - start > limit) begin
        fail($sformatf("waited %0d cycles for beat %0d of a pass", limit, count));
        break;
      end
    end
  endtask

  task automatic wait_detections(input int limit);
    int start;
    start = int'(clk_cycle);
    while (!detections_idle()) begin
      @(posedge clk);
      if (int'(clk_cycle) - start > limit) begin
        fail($sformatf("detections not accepted within %0d cycles, %0d still queued", limit, det_queue.size()));
        det_flush = 1'b1;
        break;
      end
    end
  endtask

  // command interpreter
  // The case files of a patched copy are read from the project's root through the copy's folder, which
  // the copy's build names in CASE_DIR.
`ifdef CASE_DIR
  localparam string CASE_DIR = `CASE_DIR;
`else
  localparam string CASE_DIR = "tests/cases";
`endif
  longint watchdog_limit;
  string case_path;
  string grid_path;
  int file;

  bit parse_error = 1'b0;

  function automatic int next_number();
    int value;
    int count;
    count = $fscanf(file, "%h", value);
    if (count != 1) begin
      parse_error = 1'b1;
      return 0;
    end
    return value;
  endfunction

  task automatic run_case();
    string command;
    string line;
    int count;
    int a [0:8];
    logic [31:0] allowed[$];
    beat_t beat;
    bit ended;
    ended = 1'b0;
    while (!ended) begin
      count = $fscanf(file, "%s", command);
      if (count != 1) begin
        fail("case file ends without an end command");
        break;
      end
      if (parse_error) begin
        fail({"unreadable number in ", case_path});
        break;
      end
      if (command.substr(0, 0) == "#") begin
        count = $fgets(line, file);
        continue;
      end
      if (trace)
        $display("clk cycle %0d: %s", clk_cycle, command);
      case (command)
        "watchdog": begin
          a[0] = next_number();
          watchdog_limit = a[0];
        end
        "expect": begin
          for (int i = 0; i < 3; i++) a[i] = next_number();
          pass_first_slot[a[0]] = a[1];
          pass_slot_count[a[0]] = a[2];
          if (a[0] + 1 > expected_passes)
            expected_passes = a[0] + 1;
        end
        "write": begin
          for (int i = 0; i < 3; i++) a[i] = next_number();
          check_write(a[0], a[1], 4'hf, 0, a[2]);
        end
        "writestrb": begin
          for (int i = 0; i < 4; i++) a[i] = next_number();
          check_write(a[0], a[1], a[2], 0, a[3]);
        end
        "writeskew": begin
          for (int i = 0; i < 4; i++) a[i] = next_number();
          check_write(a[0], a[1], 4'hf, a[2], a[3]);
        end
        "read": begin
          for (int i = 0; i < 4; i++) a[i] = next_number();
          check_read(a[0], a[1], a[2], a[3]);
        end
        "readany": begin
          for (int i = 0; i < 4; i++) a[i] = next_number();
          allowed.delete();
          for (int i = 0; i < a[3]; i++) allowed.push_back(next_number());
          check_read_any(a[0], a[1], a[2], allowed);
        end
        "poll": begin
          for (int i = 0; i < 4; i++) a[i] = next_number();
          poll(a[0], a[1], a[2], a[3], 1'b0);
        end
        "pollmin": begin
          for (int i = 0; i < 4; i++) a[i] = next_number();
          poll(a[0], a[1], a[2], a[3], 1'b1);
        end
        "writeread": begin
          for (int i = 0; i < 4; i++) a[i] = next_number();
          write_then_read(a[0], a[1], a[2], a[3]);
        end
        "writebehind": begin
          for (int i = 0; i < 4; i++) a[i] = next_number();
          write_behind(a[0], a[1], a[2], a[3]);
        end
        "readwrite": begin
          for (int i = 0; i < 4; i++) a[i] = next_number();
          read_write(a[0], a[1], a[2], a[3]);
        end
        "det": begin
          for (int i = 0; i < 6; i++) a[i] = next_number();
          beat.radar = a[0];
          beat.data = beat_data(a[1], a[2], a[3], a[4]);
          beat.gap = a[5];
          det_queue.push_back(beat);
        end
        "burst": begin
          for (int i = 0; i < 8; i++) a[i] = next_number();
          for (int i = 0; i < a[1]; i++) begin
            beat.radar = a[0];
            beat.data = beat_data(a[2] + i * a[3], a[4], a[5], a[6]);
            beat.gap = a[7];
            det_queue.push_back(beat);
          end
        end
        "writedet": begin
          for (int i = 0; i < 9; i++) a[i] = next_number();
          beat.radar = a[4];
          beat.data = beat_data(a[5], a[6], a[7], a[8]);
          beat.gap = 0;
          write_with_beat(a[0], a[1], a[2], a[3], beat);
        end
        "strictready": begin
          a[0] = next_number();
          strict_beats = a[0];
          strict_started = 1'b0;
        end
        "sync": begin
          a[0] = next_number();
          wait_detections(a[0]);
        end
        "wait": begin
          a[0] = next_number();
          repeat (a[0]) @(posedge clk);
        end
        "waitpass": begin
          for (int i = 0; i < 2; i++) a[i] = next_number();
          wait_passes(a[0], a[1]);
        end
        "waitbeat": begin
          for (int i = 0; i < 2; i++) a[i] = next_number();
          wait_beats(a[0], a[1]);
        end
        "ready": begin
          for (int i = 0; i < 2; i++) a[i] = next_number();
          @(posedge clk);
          #0.05;
          ready_mode = a[0];
          ready_arg = a[1];
          ready_count = 0;
        end
        "reset": begin
          for (int i = 0; i < 6; i++) a[i] = next_number();
          apply_reset(a[0], a[1], a[2], a[3], a[4], a[5]);
        end
        "resetaccess": begin
          for (int i = 0; i < 4; i++) a[i] = next_number();
          reset_access(a[0], a[1], a[2], a[3]);
        end
        "resetwrite": begin
          for (int i = 0; i < 5; i++) a[i] = next_number();
          reset_write(a[0], a[1], a[2], a[3], a[4]);
        end
        "fullrate": begin
          a[0] = next_number();
          if (full_rate_passes < a[0])
            fail($sformatf("%0d grid passes ran with grid_tready held high, expected %0d, so their rate went unchecked",
                           full_rate_passes, a[0]));
        end
        "latency": begin
          a[0] = next_number();
          check_read(12'h024, a[0] != 0 ? FIRST_ROW_LATENCY : 0, 32'hffffffff, 2'b00);
        end
        "figure": begin
          a[0] = next_number();
          take_figures(a[0]);
        end
        "end": begin
          a[0] = next_number();
          if (passes_done != a[0])
            fail($sformatf("%0d grid passes completed, expected %0d", passes_done, a[0]));
          if (!detections_idle())
            fail("detections left unsent at the end of the run");
          ended = 1'b1;
        end
        default: begin
          fail($sformatf("unknown command %s in %s", command, case_path));
          ended = 1'b1;
        end
      endcase
    end
  endtask

  // main sequence
  initial begin
    int limit;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("watchdog=%d", limit))
      limit = 1000000;
    trace = $test$plusargs("trace");
    trace_bus = $test$plusargs("trace_bus");
    void'($urandom(seed));
    ready_state = 32'h9e3779b9 ^ 32'(seed);
    if (ready_state == 0)
      ready_state = 32'h1;
    if (test_name == "random") begin
      case_path = $sformatf("%s/random_%0d.cmd", CASE_DIR, seed);
      grid_path = $sformatf("%s/random_%0d.grid", CASE_DIR, seed);
      det_extra_gap = 3;
      response_delay = 3;
    end else begin
      case_path = {CASE_DIR, "/", test_name, ".cmd"};
      grid_path = {CASE_DIR, "/", test_name, ".grid"};
    end
    foreach (expected_grid[i])
      expected_grid[i] = '0;
    $readmemh(grid_path, expected_grid);
    file = $fopen(case_path, "r");
    if (file == 0) begin
      fail({"cannot open ", case_path});
      finish_run();
    end
    watchdog_limit = limit;
    fork
      begin
        while (clk_cycle < watchdog_limit)
          @(posedge clk);
        fail($sformatf("watchdog: run %s not finished after %0d cycles", test_name, watchdog_limit));
        finish_run();
      end
    join_none

    // both resets at their minimum length
    repeat (16) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (4) @(posedge clk_cfg);
    checks_enabled = 1'b1;
    if (FIRST_ROW_LATENCY == 0)
      fail($sformatf("no first-row latency is given for %0d lanes", LANES));
    check_read(12'h008, 32'(LANES) << 8, 32'h00000f00, 2'b00);

    run_case();
    $fclose(file);
    repeat (20) @(posedge clk);
    finish_run();
  end

endmodule
