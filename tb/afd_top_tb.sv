module afd_top_tb;

  timeunit 1ns;
  timeprecision 100fs;

  import afd_pkg::ROWS;
  import afd_model_pkg::*;
  import afd_bench_pkg::*;
  import afd_top_bench_pkg::*;

  localparam real HCLK_PERIOD = 2.5;
  localparam real HCLK_PHASE = 0.3333;
  localparam real WATCHDOG_NS = 200000.0;

  // CLOCKS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  real period_ns = 1.149;

  initial begin
    int period_steps;
    real high_ns;
    real low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_steps = $rtoi(period_ns * 10000.0 + 0.5);
    high_ns = (period_steps / 2) / 10000.0;
    low_ns = (period_steps - period_steps / 2) / 10000.0;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // The phase keeps the two clocks' edges apart by a fraction of a picosecond.
  initial begin
    #(HCLK_PHASE);
    forever begin
      #(HCLK_PERIOD / 2.0) hclk = 1'b1;
      #(HCLK_PERIOD / 2.0) hclk = 1'b0;
    end
  end

  // PINS
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic desc_valid [PIPES];
  logic [63:0] desc_sig [PIPES];
  logic [5:0] desc_queue [PIPES];
  logic [13:0] desc_len [PIPES];
  logic [9:0] desc_tag [PIPES];
  logic dec_valid [PIPES];
  logic dec_drop [PIPES];
  logic [9:0] dec_tag [PIPES];
  logic depth_valid = 1'b0;
  logic [8:0] depth_queue = '0;
  logic [19:0] depth_value = '0;
  logic depth_ready;
  logic ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = '0;
  logic [3:0] ahb_hprot = '0;
  logic ahb_hmastlock = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [35:0] scan_out;

  initial begin
    for (int p = 0; p < PIPES; p++) begin
      desc_valid[p] = 1'b0;
      desc_sig[p] = '0;
      desc_queue[p] = '0;
      desc_len[p] = '0;
      desc_tag[p] = '0;
    end
  end

  // A single slave on the bus: its own ready is the bus ready.
  assign ahb_hready = ahb_hreadyout;

  afd_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .desc0_valid   (desc_valid[0]),
    .desc0_sig     (desc_sig[0]),
    .desc0_queue   (desc_queue[0]),
    .desc0_len     (desc_len[0]),
    .desc0_tag     (desc_tag[0]),
    .dec0_valid    (dec_valid[0]),
    .dec0_drop     (dec_drop[0]),
    .dec0_tag      (dec_tag[0]),
    .desc1_valid   (desc_valid[1]),
    .desc1_sig     (desc_sig[1]),
    .desc1_queue   (desc_queue[1]),
    .desc1_len     (desc_len[1]),
    .desc1_tag     (desc_tag[1]),
    .dec1_valid    (dec_valid[1]),
    .dec1_drop     (dec_drop[1]),
    .dec1_tag      (dec_tag[1]),
    .desc2_valid   (desc_valid[2]),
    .desc2_sig     (desc_sig[2]),
    .desc2_queue   (desc_queue[2]),
    .desc2_len     (desc_len[2]),
    .desc2_tag     (desc_tag[2]),
    .dec2_valid    (dec_valid[2]),
    .dec2_drop     (dec_drop[2]),
    .dec2_tag      (dec_tag[2]),
    .desc3_valid   (desc_valid[3]),
    .desc3_sig     (desc_sig[3]),
    .desc3_queue   (desc_queue[3]),
    .desc3_len     (desc_len[3]),
    .desc3_tag     (desc_tag[3]),
    .dec3_valid    (dec_valid[3]),
    .dec3_drop     (dec_drop[3]),
    .dec3_tag      (dec_tag[3]),
    .desc4_valid   (desc_valid[4]),
    .desc4_sig     (desc_sig[4]),
    .desc4_queue   (desc_queue[4]),
    .desc4_len     (desc_len[4]),
    .desc4_tag     (desc_tag[4]),
    .dec4_valid    (dec_valid[4]),
    .dec4_drop     (dec_drop[4]),
    .dec4_tag      (dec_tag[4]),
    .desc5_valid   (desc_valid[5]),
    .desc5_sig     (desc_sig[5]),
    .desc5_queue   (desc_queue[5]),
    .desc5_len     (desc_len[5]),
    .desc5_tag     (desc_tag[5]),
    .dec5_valid    (dec_valid[5]),
    .dec5_drop     (dec_drop[5]),
    .dec5_tag      (dec_tag[5]),
    .desc6_valid   (desc_valid[6]),
    .desc6_sig     (desc_sig[6]),
    .desc6_queue   (desc_queue[6]),
    .desc6_len     (desc_len[6]),
    .desc6_tag     (desc_tag[6]),
    .dec6_valid    (dec_valid[6]),
    .dec6_drop     (dec_drop[6]),
    .dec6_tag      (dec_tag[6]),
    .desc7_valid   (desc_valid[7]),
    .desc7_sig     (desc_sig[7]),
    .desc7_queue   (desc_queue[7]),
    .desc7_len     (desc_len[7]),
    .desc7_tag     (desc_tag[7]),
    .dec7_valid    (dec_valid[7]),
    .dec7_drop     (dec_drop[7]),
    .dec7_tag      (dec_tag[7]),
    .depth_valid   (depth_valid),
    .depth_queue   (depth_queue),
    .depth_value   (depth_value),
    .depth_ready   (depth_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (36'd0),
    .scan_out      (scan_out)
  );

  // SCOREBOARD
  top_board board;
  string test_name = "workload";

  // Inputs are driven at the falling edge and sampled at the rising edge that
  // takes them; outputs are sampled in the middle of their cycle.
  always @(posedge clk) begin
    if (board != null) begin
      board.s_rst_n = rst_n;
      for (int p = 0; p < PIPES; p++) begin
        board.s_desc_valid[p] = desc_valid[p];
        board.s_desc_sig[p] = desc_sig[p];
        board.s_desc_queue[p] = desc_queue[p];
        board.s_desc_len[p] = desc_len[p];
        board.s_desc_tag[p] = desc_tag[p];
      end
      board.s_depth_valid = depth_valid;
      board.s_depth_queue = depth_queue;
      board.s_depth_value = depth_value;
      board.core_edge();
    end
  end

  always @(negedge clk) begin
    if (board != null) begin
      for (int p = 0; p < PIPES; p++) begin
        board.s_dec_valid[p] = dec_valid[p];
        board.s_dec_drop[p] = dec_drop[p];
        board.s_dec_tag[p] = dec_tag[p];
      end
      board.s_depth_ready = depth_ready;
      board.drive_core();
      for (int p = 0; p < PIPES; p++) begin
        desc_valid[p] = board.o_desc_valid[p];
        desc_sig[p] = board.o_desc_sig[p];
        desc_queue[p] = board.o_desc_queue[p];
        desc_len[p] = board.o_desc_len[p];
        desc_tag[p] = board.o_desc_tag[p];
      end
      depth_valid = board.o_depth_valid;
      depth_queue = board.o_depth_queue;
      depth_value = board.o_depth_value;
    end
  end

  always @(negedge rst_n) begin
    if (board != null) board.reset_fall_time = $realtime;
  end

  always @(posedge hclk) begin
    if (board != null) begin
      board.f_rst_n = rst_n;
      board.f_hresetn = hresetn;
      board.f_hsel = ahb_hsel;
      board.f_haddr = ahb_haddr;
      board.f_htrans = ahb_htrans;
      board.f_hwrite = ahb_hwrite;
      board.f_hsize = ahb_hsize;
      board.f_hwdata = ahb_hwdata;
      board.fabric_edge();
    end
  end

  always @(negedge hclk) begin
    if (board != null) begin
      board.f_hready = ahb_hready;
      board.f_hreadyout = ahb_hreadyout;
      board.f_hresp = ahb_hresp;
      board.f_hrdata = ahb_hrdata;
      board.drive_fabric();
      ahb_hsel = board.o_hsel;
      ahb_haddr = board.o_haddr;
      ahb_htrans = board.o_htrans;
      ahb_hwrite = board.o_hwrite;
      ahb_hsize = board.o_hsize;
      ahb_hburst = board.o_hburst;
      ahb_hprot = board.o_hprot;
      ahb_hmastlock = board.o_hmastlock;
      ahb_hwdata = board.o_hwdata;
    end
  end

  // WAITS
  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  task automatic hcycles(input int count);
    repeat (count) @(posedge hclk);
    #0.1;
  endtask

  task automatic until_cycle(input longint target);
    while (board.cycle < target) cycles(1);
  endtask

  task automatic ahb_wait();
    int limit;
    limit = 0;
    while (board.ahb_pending() && limit < 1000) begin
      hcycles(1);
      limit++;
    end
    if (limit >= 1000) board.fail("AHB transfers never completed");
  endtask

  // REGISTER ACCESS
  task automatic write_register(input logic [11:0] offset, input logic [31:0] data);
    board.ahb_push(1'b1, offset, data);
    ahb_wait();
  endtask

  task automatic read_register(input logic [11:0] offset, output logic [31:0] data);
    board.ahb_push(1'b0, offset, '0);
    ahb_wait();
    data = board.last_read;
  endtask

  function automatic void push_config(input config_t c);
    board.ahb_push(1'b1, REG_CONTROL, (board.random.next() & 32'hFFFF_FFFE) | 32'(c.enable));
    board.ahb_push(1'b1, REG_INTERVAL, 32'(c.interval));
    board.ahb_push(1'b1, REG_FAIR_MIN, 32'(c.fair_min));
    board.ahb_push(1'b1, REG_FAIR_MAX, 32'(c.fair_max));
    board.ahb_push(1'b1, REG_PROBE, 32'(c.probe));
    for (int k = 0; k < 8; k++) begin
      board.ahb_push(1'b1, REG_CLASS + 12'(16 * k), 32'(c.gain_a[k]));
      board.ahb_push(1'b1, REG_CLASS + 12'(16 * k + 4), 32'(c.gain_b[k]));
      board.ahb_push(1'b1, REG_CLASS + 12'(16 * k + 8), 32'(c.reference[k]));
    end
  endfunction

  // Polls STATUS until the masked bits read zero.
  task automatic wait_status(input logic [31:0] mask);
    logic [31:0] status;
    int polls;
    polls = 0;
    status = mask;
    while ((status & mask) != 0 && polls < 400) begin
      read_register(REG_STATUS, status);
      polls++;
    end
    if (polls >= 400) board.fail($sformatf("STATUS bits 0x%02h never cleared", mask));
  endtask

  task automatic commit();
    write_register(REG_COMMIT, 32'd1);
    if (board.last_error) board.fail("commit refused");
    wait_status(32'h1);
  endtask

  task automatic snapshot();
    write_register(REG_SNAPSHOT, 32'd1);
    if (board.last_error) board.fail("snapshot refused");
    wait_status(32'h2);
    for (int w = 0; w < 16; w++) board.ahb_push(1'b0, REG_DROPS + 12'(4 * w), '0);
    board.ahb_push(1'b0, REG_OVERRUNS, '0);
    board.ahb_push(1'b0, REG_PROBE_SHARE, '0);
    board.ahb_push(1'b0, REG_PROBE_DEPTH, '0);
    ahb_wait();
  endtask

  // Returns once the command of kind k (0 commit, 1 snapshot) has been accepted.
  task automatic accept_command(input int k);
    longint previous;
    int limit;
    previous = board.commands[k].accepted_hcycle;
    board.ahb_push(1'b1, (k == 0) ? REG_COMMIT : REG_SNAPSHOT, 32'd1);
    limit = 0;
    while (board.commands[k].accepted_hcycle == previous && limit < 200) begin
      cycles(1);
      limit++;
    end
    if (limit >= 200) board.fail("command was not accepted");
  endtask

  // rst_n falls in the command's data phase (when data_phase is set) or right
  // after the edge that accepts it.
  task automatic command_meets_reset(input int k, input bit data_phase);
    logic [11:0] offset;
    longint previous;
    int limit;
    offset = (k == 0) ? REG_COMMIT : REG_SNAPSHOT;
    previous = board.commands[k].accepted_hcycle;
    board.ahb_push(1'b1, offset, 32'd1);
    limit = 0;
    while (limit < 200) begin
      @(posedge hclk);
      #0.05;
      if (data_phase && board.data_state == 1 && board.data_write && board.data_offset == offset) break;
      if (!data_phase && board.commands[k].accepted_hcycle != previous) break;
      limit++;
    end
    if (limit >= 200) board.fail("command never reached the bus");
    rst_n = 1'b0;
    core_reset_release(8);
  endtask

  // RESETS
  // rst_n changes at a random point of the clk cycle, as it is asynchronous.
  task automatic core_reset_assert();
    @(posedge clk);
    #(0.05 + 0.001 * board.random.below(1000));
    rst_n = 1'b0;
  endtask

  task automatic core_reset_release(input int length);
    repeat (length) @(posedge clk);
    #(0.05 + 0.001 * board.random.below(1000));
    rst_n = 1'b1;
  endtask

  task automatic core_reset(input int length);
    core_reset_assert();
    core_reset_release(length);
  endtask

  task automatic fabric_reset(input int length);
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (length) @(negedge hclk);
    hresetn = 1'b1;
  endtask

  // Registers are written while the core is still in reset, so that the commit
  // that follows its release is applied at the first interval start.
  task automatic start_core(input config_t settings, input int length);
    push_config(settings);
    ahb_wait();
    core_reset_release(length);
    wait_status(32'h4);
    commit();
  endtask

  // Commits are kept away from interval starts, where the spec leaves the outcome free.
  task automatic settle_interval();
    while (board.current_r < 0 || board.cycle < board.current_r + 20 || board.next_r - board.cycle < 300) cycles(1);
  endtask

  // After both resets only a few registers are written, so that the commit still
  // meets the first interval start.
  task automatic quick_start(input config_t settings);
    board.ahb_push(1'b1, REG_INTERVAL, 32'(settings.interval));
    board.ahb_push(1'b1, REG_CONTROL, 32'(settings.enable));
    board.ahb_push(1'b1, REG_FAIR_MAX, 32'(settings.fair_max));
    ahb_wait();
    wait_status(32'h4);
    commit();
  endtask

  task automatic bring_up(input config_t settings);
    hcycles(3);
    @(negedge hclk);
    hresetn = 1'b1;
    start_core(settings, 4);
  endtask

  // CONFIGURATIONS
  function automatic config_t random_config(input int fair_low, input int fair_high);
    config_t c;
    c = default_config();
    c.enable = 1'b1;
    c.interval = 6'd4;
    c.fair_min = 16'(board.random.range(fair_low, fair_low + 8));
    c.fair_max = 16'(board.random.range(fair_high - 32, fair_high));
    c.probe = 9'(board.random.next());
    for (int k = 0; k < 8; k++) begin
      c.gain_a[k] = 16'(board.random.range(16'h0040, 16'h0400));
      c.gain_b[k] = 16'(board.random.range(16'h0020, 16'h0300));
      c.reference[k] = 20'(board.random.range(256, 2048));
    end
    return c;
  endfunction

  // TESTS
  task automatic test_workload();
    config_t c;
    longint finish;
    c = random_config(8, 160);
    board.make_flows(48, 16, 64, 1500);
    board.traffic_percent = 100;
    board.depth_on = 1'b1;
    board.depth_low = 0;
    board.depth_high = 4096;
    bring_up(c);
    until_cycle(board.release_cycle + READY_AFTER_RELEASE + LATENCY + 4);
    board.window_from = board.cycle;
    finish = board.window_from + 5000;
    board.window_to = finish;
    while (board.cycle < finish - 400) begin
      logic [31:0] value;
      snapshot();
      read_register(REG_STATUS, value);
      read_register(12'(4 * board.random.below(11)), value);
      cycles(300);
    end
    until_cycle(finish + 1);
    $display("FIGURE decision_rate_pct %0d",
             (100 * board.window_decisions) / ((board.window_to - board.window_from + 1) * PIPES));
    $display("FIGURE latency_cycles %0d", board.largest_latency);
  endtask

  task automatic test_registers();
    logic [31:0] value;
    config_t c;
    logic [5:0] raw_interval [8];
    logic [11:0] unmapped [8];
    logic [11:0] read_only [8];
    raw_interval = '{6'd0, 6'd1, 6'd3, 6'd4, 6'd35, 6'd36, 6'd63, 6'd17};
    unmapped = '{12'h02C, 12'h030, 12'h03C, 12'h04C, 12'h0BC, 12'h0C0, 12'h140, 12'hFFC};
    read_only = '{REG_STATUS, REG_OVERRUNS, REG_PROBE_SHARE, REG_PROBE_DEPTH, 12'h100, 12'h104, 12'h138, 12'h13C};
    hcycles(3);
    @(negedge hclk);
    hresetn = 1'b1;

    // reset values, with the core still in reset
    for (int offset = 0; offset < 12'h02C; offset += 4) board.ahb_push(1'b0, 12'(offset), '0);
    for (int offset = 12'h040; offset < 12'h0C0; offset += 4) begin
      if (offset % 16 != 12) board.ahb_push(1'b0, 12'(offset), '0);
    end
    for (int offset = 12'h100; offset < 12'h140; offset += 4) board.ahb_push(1'b0, 12'(offset), '0);
    ahb_wait();

    // commit and snapshot during rst_n
    write_register(REG_COMMIT, 32'd1);
    if (!board.last_error) board.fail("commit during rst_n was not refused");
    write_register(REG_SNAPSHOT, 32'd1);
    if (!board.last_error) board.fail("snapshot during rst_n was not refused");

    // every writable bit, back to back, each read right after its write
    for (int round = 0; round < 3; round++) begin
      for (int offset = 0; offset < 12'h0C0; offset += 4) begin
        if (board.decode(12'(offset)) == 0) begin
          board.ahb_push(1'b1, 12'(offset), (round == 0) ? 32'hFFFF_FFFF : (round == 1) ? 32'h0 : board.random.next());
          board.ahb_push(1'b0, 12'(offset), '0);
        end
      end
    end
    ahb_wait();

    // INTERVAL clamp
    for (int k = 0; k < 8; k++) begin
      board.ahb_push(1'b1, REG_INTERVAL, {26'(board.random.next()), raw_interval[k]});
      board.ahb_push(1'b0, REG_INTERVAL, '0);
    end
    ahb_wait();

    // ERROR responses
    for (int k = 0; k < 8; k++) begin
      board.ahb_push(1'b0, unmapped[k], '0);
      board.ahb_push(1'b1, unmapped[k], board.random.next());
    end
    for (int k = 0; k < 8; k++) begin
      board.ahb_push(1'b1, read_only[k], board.random.next());
      board.ahb_push(1'b0, read_only[k], '0);
    end
    for (int size = 0; size < 8; size++) begin
      transfer_t t;
      if (size == 2) continue;
      t.select = 1'b1;
      t.trans = 2'b10;
      t.address = 32'(REG_FAIR_MAX);
      t.write = size[0];
      t.size = 3'(size);
      t.data = board.random.next();
      board.ahb_raw(t);
      board.ahb_push(1'b0, REG_FAIR_MAX, '0);
    end
    ahb_wait();

    // transfers that are not for this slave
    for (int i = 0; i < 16; i++) begin
      transfer_t t;
      t.select = (i % 2 == 0);
      t.trans = (i % 2 == 0) ? 2'(board.random.below(2)) : 2'b10;
      t.address = {20'(board.random.next()), 12'(4 * board.random.below(5))};
      t.write = 1'b1;
      t.size = 3'd2;
      t.data = board.random.next();
      board.ahb_raw(t);
    end
    for (int offset = 0; offset < 12'h014; offset += 4) board.ahb_push(1'b0, 12'(offset), '0);
    ahb_wait();

    // commands in the core's normal operation
    c = random_config(8, 160);
    board.make_flows(16, 8, 64, 1500);
    board.traffic_percent = 30;
    board.depth_on = 1'b1;
    start_core(c, 4);
    settle_interval();
    write_register(REG_COMMIT, 32'd0);
    if (board.last_error) board.fail("a commit write of 0 was refused");
    read_register(REG_STATUS, value);
    // a command right behind its own kind, and one while busy
    board.ahb_push(1'b1, REG_COMMIT, 32'd1);
    board.ahb_push(1'b1, REG_COMMIT, 32'd1);
    board.ahb_push(1'b1, REG_SNAPSHOT, 32'd1);
    board.ahb_push(1'b1, REG_SNAPSHOT, 32'd1);
    board.ahb_push(1'b0, REG_COMMIT, '0);
    board.ahb_push(1'b0, REG_SNAPSHOT, '0);
    ahb_wait();
    wait_status(32'h3);
    snapshot();
    board.ahb_push(1'b1, REG_COMMIT, 32'd1);
    board.ahb_push(1'b0, REG_STATUS, '0);
    board.ahb_push(1'b1, REG_COMMIT, 32'd1);
    board.ahb_push(1'b1, REG_SNAPSHOT, 32'd1);
    board.ahb_push(1'b0, REG_STATUS, '0);
    board.ahb_push(1'b1, REG_SNAPSHOT, 32'd1);
    ahb_wait();
    wait_status(32'h3);
    snapshot();
    until_cycle(board.release_cycle + 400);
  endtask

  task automatic test_commit();
    config_t c;
    config_t other;
    logic [31:0] value;
    c = random_config(4, 48);
    board.make_flows(24, 8, 64, 1500);
    board.traffic_percent = 100;
    board.depth_on = 1'b1;
    bring_up(c);

    // A: drop enable off and a longer interval at the second start
    until_cycle(board.current_r + 300);
    c.enable = 1'b0;
    c.interval = 6'd5;
    push_config(c);
    ahb_wait();
    commit();
    snapshot();

    // B: enable back on, probe moved, gains changed, with every register rewritten
    // in each hclk cycle while the commit is open
    until_cycle(board.current_r + 300);
    other = random_config(4, 48);
    other.enable = 1'b1;
    other.interval = 6'd4;
    push_config(other);
    ahb_wait();
    board.ahb_push(1'b1, REG_COMMIT, 32'd1);
    for (int i = 0; i < 4; i++) push_config(random_config(100, 300));
    ahb_wait();
    wait_status(32'h1);
    snapshot();
    until_cycle(board.current_r + 300);

    // C: the busy bit in every cycle of a commit, then a commit offered in every
    // other cycle, so one is taken in the first cycle in which busy reads low
    board.ahb_push(1'b1, REG_COMMIT, 32'd1);
    for (int i = 0; i < 24; i++) board.ahb_push(1'b0, REG_STATUS, '0);
    ahb_wait();
    wait_status(32'h1);
    until_cycle(board.current_r + 300);
    c = random_config(4, 48);
    c.interval = 6'd4;
    c.enable = 1'b0;
    push_config(c);
    board.ahb_push(1'b1, REG_COMMIT, 32'd1);
    board.ahb_push(1'b1, REG_CONTROL, 32'd1);
    board.ahb_push(1'b1, REG_INTERVAL, 32'd7);
    for (int i = 0; i < 12; i++) begin
      board.ahb_push(1'b0, REG_STATUS, '0);
      board.ahb_push(1'b1, REG_COMMIT, 32'd1);
    end
    ahb_wait();
    wait_status(32'h1);
    snapshot();
    until_cycle(board.next_r + 300);

    // D: hresetn alone during an open commit
    until_cycle(board.current_r + 300);
    c = random_config(4, 48);
    c.interval = 6'd6;
    push_config(c);
    board.ahb_push(1'b1, REG_COMMIT, 32'd1);
    ahb_wait();
    hcycles(2);
    fabric_reset(2);
    read_register(REG_INTERVAL, value);
    wait_status(32'h1);
    until_cycle(board.next_r + 200);
    snapshot();
    until_cycle(board.next_r + 100);
    snapshot();
  endtask

  task automatic test_snapshot();
    config_t c;
    logic [31:0] value;
    c = random_config(4, 24);
    board.make_flows(32, 8, 64, 1500);
    board.traffic_percent = 100;
    board.depth_on = 1'b1;
    bring_up(c);
    until_cycle(board.current_r + 200);
    for (int round = 0; round < 6; round++) begin
      board.ahb_push(1'b1, REG_SNAPSHOT, 32'd1);
      for (int i = 0; i < 20; i++) begin
        int slice;
        slice = int'(board.random.below(8));
        board.ahb_push(1'b0, REG_DROPS + 12'(8 * slice), '0);
        board.ahb_push(1'b0, REG_DROPS + 12'(8 * slice + 4), '0);
        if (i % 5 == 0) board.ahb_push(1'b0, REG_STATUS, '0);
      end
      board.ahb_push(1'b1, REG_SNAPSHOT, 32'd1);
      ahb_wait();
      wait_status(32'h2);
      for (int w = 0; w < 16; w++) board.ahb_push(1'b0, REG_DROPS + 12'(4 * w), '0);
      board.ahb_push(1'b0, REG_OVERRUNS, '0);
      board.ahb_push(1'b0, REG_PROBE_SHARE, '0);
      board.ahb_push(1'b0, REG_PROBE_DEPTH, '0);
      ahb_wait();
      cycles(int'(board.random.range(20, 200)));
    end
    until_cycle(board.next_r + 60);
    snapshot();
    read_register(REG_STATUS, value);
    control_counters(c);
  endtask

  task automatic read_counters(output logic [63:0] counts [PIPES]);
    logic [31:0] low;
    logic [31:0] high;
    snapshot();
    for (int p = 0; p < PIPES; p++) begin
      read_register(REG_DROPS + 12'(8 * p), low);
      read_register(REG_DROPS + 12'(8 * p + 4), high);
      counts[p] = {high, low};
    end
  endtask

  // Class 7 is never dropped, so a pipe whose flows are all of class 7 counts
  // nothing, while a pipe that mixes classes 6 and 7 counts its class 6 drops
  // whenever drop enable is on. The two halves of the pipes swap roles in the
  // last phase. The probe follows a class 7 queue, which the controller still
  // steps.
  task automatic control_counters(input config_t c);
    logic [5:0] mixed [6];
    logic [63:0] first [PIPES];
    logic [63:0] last [PIPES];
    mixed = '{6'd6, 6'd7, 6'd14, 6'd15, 6'd62, 6'd63};
    c.probe = {3'd5, 6'd15};
    for (int phase = 0; phase < 3; phase++) begin
      string counted;
      c.enable = phase != 1;
      push_config(c);
      ahb_wait();
      settle_interval();
      commit();
      board.make_flows(8, 8, 1500, 9000);
      for (int p = 0; p < PIPES; p++) begin
        for (int f = 0; f < 8; f++) begin
          board.flow_queue[p][f] = ((p < 4) == (phase == 2)) ? mixed[f % 6] : {3'(f), 3'd7};
        end
      end
      until_cycle(board.next_r + 60);
      read_counters(first);
      cycles(1000);
      read_counters(last);

      counted = "";
      for (int p = 0; p < PIPES; p++) begin
        bit mixing;
        mixing = (p < 4) == (phase == 2);
        counted = {counted, $sformatf(" %0d", last[p] - first[p])};
        if (c.enable && mixing && last[p] == first[p])
          board.fail($sformatf("pipe %0d mixes classes 6 and 7 with drop enable on, and its counter did not move", p));
        if ((!c.enable || !mixing) && last[p] != first[p])
          board.fail($sformatf("pipe %0d counted %0d drops with %s", p, last[p] - first[p],
                               c.enable ? "class 7 flows alone" : "drop enable off"));
      end
      $display("snapshot: drop enable %0d, pipes %0s mixed, the others class 7 alone: drops between the two snapshots%s",
               c.enable, (phase == 2) ? "0 to 3" : "4 to 7", counted);
    end
  endtask

  // Every queue is offered once, one a cycle, with the probe queue last in cycle
  // R - lead of the coming start R. A short sweep leaves one other queue out.
  // Samples are offered up to R - 1, the missing queue first, so that one taken
  // after the close would show in the counts.
  task automatic sweep_to_start(input logic [8:0] probe, input int lead, input bit short,
                                inout logic [31:0] overruns);
    logic [8:0] order [ALL_QUEUES];
    logic [8:0] left_out;
    logic [19:0] probe_depth;
    logic [31:0] model_overruns;
    logic [31:0] value;
    longint start;
    longint first;
    longint samples;
    int count;
    int repeats;
    int offered;
    string name;
    string rule;

    start = board.next_r;
    name = $sformatf("sweep ending in R - %0d", lead);
    rule = "a complete sweep is no overrun";
    if (short) begin
      name = {name, " with one queue missing"};
      rule = "a sweep still open at the interval start is one overrun";
    end
    if (start - board.current_r != 256 * 4) board.fail($sformatf("bench: %s needs an interval of 1024 cycles", name));

    // queue order, the probe last
    for (int q = 0; q < ALL_QUEUES; q++) order[q] = 9'(q);
    for (int q = ALL_QUEUES - 1; q > 0; q--) begin
      int other;
      logic [8:0] swap;
      other = int'(board.random.below(32'(q + 1)));
      swap = order[q];
      order[q] = order[other];
      order[other] = swap;
    end
    for (int q = 0; q < ALL_QUEUES - 1; q++) begin
      if (order[q] == probe) begin
        order[q] = order[ALL_QUEUES - 1];
        order[ALL_QUEUES - 1] = probe;
      end
    end
    left_out = order[board.random.below(ALL_QUEUES - 1)];
    count = short ? ALL_QUEUES - 1 : ALL_QUEUES;
    first = start - lead - count + 1;
    if (board.cycle >= first - 1) board.fail($sformatf("bench: %s planned too late", name));

    // samples by cycle
    do begin
      probe_depth = 20'(board.random.next());
    end while (probe_depth == board.controller.probe_depth);
    offered = 0;
    for (int q = 0; q < ALL_QUEUES; q++) begin
      if (short && order[q] == left_out) continue;
      board.depth_plan.push_back('{first + offered, order[q],
                                   (order[q] == probe) ? probe_depth : 20'(board.random.below(4096))});
      offered++;
    end
    for (longint t = start - lead + 1; t < start; t++) begin
      board.depth_plan.push_back('{t, (short && t == start - lead + 1) ? left_out : probe, 20'(board.random.next())});
    end

    samples = board.samples_taken;
    model_overruns = 32'(board.controller.overruns);
    until_cycle(start - SWEEP_CLOSE_LEAD);
    if (depth_ready !== 1'b0) board.fail($sformatf("%s: depth_ready high in cycle R - 17", name));
    until_cycle(start + 60);
    samples = board.samples_taken - samples;
    // A sweep that ends before R - 18 takes one more sample, a repeat that is discarded.
    repeats = (lead > SWEEP_CLOSE_LEAD + 1) ? 1 : 0;
    if (samples != count + repeats) begin
      board.fail($sformatf("%s: %0d samples taken, expected %0d", name, samples, count + repeats));
    end

    // overrun count and probe
    if (board.controller.overruns - model_overruns != 32'(short)) begin
      board.fail($sformatf("bench: %s: the model counted %0d overruns", name,
                           board.controller.overruns - model_overruns));
    end
    snapshot();
    read_register(REG_OVERRUNS, value);
    if (value - overruns != 32'(short)) begin
      board.fail($sformatf("%s: OVERRUNS went from %0d to %0d, but %s", name, overruns, value, rule));
    end
    overruns = value;
    read_register(REG_PROBE_DEPTH, value);
    if (value != 32'(probe_depth) || value != 32'(board.controller.probe_depth)) begin
      board.fail($sformatf("%s: PROBE_DEPTH read 0x%05h, expected 0x%05h from the probe's sample in cycle R - %0d",
                           name, value, probe_depth, lead));
    end
    read_register(REG_PROBE_SHARE, value);
    if (value != 32'(board.controller.probe_share)) begin
      board.fail($sformatf("%s: PROBE_SHARE read 0x%06h, expected 0x%06h", name, value,
                           board.controller.probe_share));
    end
    $display("depth: %s: %0d samples taken, OVERRUNS %0d, probe queue 0x%03h at depth 0x%05h", name, samples,
             overruns, probe, probe_depth);
  endtask

  task automatic test_depth();
    config_t c;
    logic [31:0] overruns;
    c = random_config(4, 40);
    c.probe = 9'h0C5;
    board.make_flows(16, 8, 64, 1500);
    board.traffic_percent = 40;
    board.depth_on = 1'b1;
    board.depth_percent = 100;
    board.depth_high = 3000;
    // pipe 3 sends one heavy flow of queue 5, offered first in each sweep
    board.focus_pipe = 3;
    board.focus_flow = 5;
    board.flow_queue[3][5] = 6'd5;
    bring_up(c);
    until_cycle(board.current_r + 700);
    snapshot();

    // repeats and gaps in the stream
    board.repeat_percent = 30;
    board.depth_percent = 70;
    until_cycle(board.next_r + 700);
    snapshot();

    // queues missing, so the sweep overruns
    board.repeat_percent = 10;
    board.missing = 5;
    until_cycle(board.next_r + 100);
    snapshot();

    // a stall past the interval end
    board.missing = 0;
    board.depth_percent = 100;
    board.stall_from = board.current_r + 100;
    board.stall_to = board.next_r + 40;
    until_cycle(board.next_r + 800);
    snapshot();

    // new gains reach a sample taken in cycle R - 32 but not one in R - 33
    board.stall_from = -1;
    board.stall_to = -1;
    board.repeat_percent = 0;
    board.missing = 3;
    board.held_queue = c.probe;
    until_cycle(board.next_r + 20);
    for (int round = 0; round < 2; round++) begin
      settle_interval();
      c = random_config(0, 32);
      c.probe = 9'h0C5;
      c.fair_min = 16'h0000;
      c.fair_max = 16'hFFFF;
      // Small gains with a above b keep the step off both clamps, so that every
      // set of gains gives its own share.
      for (int k = 0; k < 8; k++) begin
        c.gain_a[k] = 16'(board.random.range(16'h0030, 16'h0040));
        c.gain_b[k] = 16'(board.random.range(1, 8));
      end
      push_config(c);
      ahb_wait();
      commit();
      board.scheduled_cycle = board.next_r - STEP_CONFIG_LEAD - 1 + round;
      board.scheduled_depth = '0;
      until_cycle(board.next_r + 100);
      snapshot();
    end

    // sweeps that end at the close, one cycle before it, and one queue short
    board.depth_on = 1'b0;
    board.missing = 0;
    board.held_queue = -1;
    settle_interval();
    c = random_config(4, 40);
    c.interval = 6'd4;
    c.probe = 9'(board.random.next());
    push_config(c);
    ahb_wait();
    commit();
    until_cycle(board.next_r + 60);
    snapshot();
    read_register(REG_OVERRUNS, overruns);
    sweep_to_start(c.probe, SWEEP_CLOSE_LEAD + 1, 1'b0, overruns);
    sweep_to_start(c.probe, SWEEP_CLOSE_LEAD + 2, 1'b0, overruns);
    sweep_to_start(c.probe, SWEEP_CLOSE_LEAD + 1, 1'b1, overruns);
  endtask

  // rst_n falls between two clk edges while a sweep is open and a sample is
  // offered in every cycle. It falls in the first or the second half of the
  // cycle and stays low for exactly 8 cycles, the minimum length.
  task automatic reset_under_samples(input bit late);
    realtime offset;
    realtime fall;
    int limit;

    limit = 0;
    while (!(depth_ready === 1'b1 && board.depth_list.size() > 16 && board.cycle > board.current_r + 8)
           && limit < 4000) begin
      cycles(1);
      limit++;
    end
    if (limit >= 4000) board.fail("bench: no open sweep to reset");
    @(posedge clk);
    offset = period_ns * (late ? 0.55 + 0.4 * board.random.below(1000) / 1000.0
                               : 0.05 + 0.4 * board.random.below(1000) / 1000.0);
    #(offset);
    if (depth_valid !== 1'b1 || depth_ready !== 1'b1) board.fail("bench: no sample offered when rst_n falls");
    rst_n = 1'b0;
    fall = $realtime;

    #0.001;
    if (depth_ready !== 1'b0) begin
      board.fail($sformatf("depth_ready %b 1 ps after rst_n fell %.3f ns into the cycle", depth_ready, offset));
    end
    for (int edge_count = 1; edge_count <= 8; edge_count++) begin
      @(posedge clk);
      if (depth_valid !== 1'b1) board.fail($sformatf("bench: no sample offered at clk edge %0d of the reset", edge_count));
      if (depth_ready !== 1'b0) begin
        board.fail($sformatf("depth_ready %b at clk edge %0d after rst_n fell, so a sample was taken in reset",
                             depth_ready, edge_count));
      end
    end
    #(fall + 8 * period_ns - $realtime);
    rst_n = 1'b1;
  endtask

  task automatic test_reset_core();
    config_t c;
    logic [31:0] value;
    c = random_config(4, 48);
    board.make_flows(24, 8, 64, 1500);
    board.traffic_percent = 100;
    board.depth_on = 1'b1;
    bring_up(c);
    until_cycle(board.current_r + 300);
    snapshot();

    // mid-traffic, with registers read and commands refused meanwhile
    core_reset_assert();
    hcycles(8);
    read_register(REG_STATUS, value);
    write_register(REG_COMMIT, 32'd1);
    if (!board.last_error) board.fail("commit during rst_n was not refused");
    write_register(REG_SNAPSHOT, 32'd1);
    if (!board.last_error) board.fail("snapshot during rst_n was not refused");
    for (int w = 0; w < 16; w++) board.ahb_push(1'b0, REG_DROPS + 12'(4 * w), '0);
    ahb_wait();
    start_core(c, 4);
    until_cycle(board.current_r + 200);
    snapshot();

    // minimum length from a running state, twice
    for (int i = 0; i < 2; i++) begin
      core_reset(8);
      wait_status(32'h4);
      commit();
      until_cycle(board.current_r + 100);
      snapshot();
    end

    // samples offered while rst_n falls
    for (int half = 0; half < 2; half++) begin
      reset_under_samples(half[0]);
      wait_status(32'h4);
      commit();
      until_cycle(board.current_r + 100);
      snapshot();
    end
  endtask

  task automatic test_reset_fabric();
    config_t c;
    logic [31:0] value;
    c = random_config(4, 48);
    board.make_flows(24, 8, 64, 1500);
    board.traffic_percent = 100;
    board.depth_on = 1'b1;
    bring_up(c);
    until_cycle(board.current_r + 200);
    snapshot();

    // mid-traffic, with a transfer queued right behind the release
    for (int i = 0; i < 3; i++) begin
      for (int k = 0; k < 6; k++) begin
        board.ahb_push(1'b0, REG_DROPS + 12'(4 * k), '0);
        board.ahb_push(1'b1, 12'(4 * board.random.below(5)), board.random.next());
      end
      fork
        ahb_wait();
        fabric_reset((i == 0) ? 5 : 2);
      join
      for (int offset = 0; offset < 12'h014; offset += 4) board.ahb_push(1'b0, 12'(offset), '0);
      board.ahb_push(1'b1, REG_FAIR_MAX, board.random.next());
      board.ahb_push(1'b0, REG_FAIR_MAX, '0);
      board.ahb_push(1'b0, REG_DROPS, '0);
      ahb_wait();
      read_register(REG_STATUS, value);
      push_config(c);
      ahb_wait();
      snapshot();
      cycles(int'(board.random.range(50, 300)));
    end

    // a write and a read in the first cycles after the release
    @(negedge hclk);
    hresetn = 1'b0;
    @(negedge hclk);
    #0.1;
    board.ahb_push(1'b1, REG_PROBE, 32'h1AB);
    board.ahb_push(1'b0, REG_PROBE, '0);
    @(negedge hclk);
    hresetn = 1'b1;
    ahb_wait();
    if (board.first_taken_hcycle != board.release_hcycle) begin
      board.fail($sformatf("bench: first transfer taken in hclk cycle %0d, release in %0d", board.first_taken_hcycle,
                           board.release_hcycle));
    end
    until_cycle(board.next_r + 50);
    snapshot();
  endtask

  task automatic test_reset_both();
    config_t c;
    for (int i = 0; i < 3; i++) begin
      c = random_config(4, 48);
      board.make_flows(24, 8, 64, 1500);
      board.traffic_percent = int'(board.random.range(20, 100));
      board.depth_on = 1'b1;
      board.depth_percent = 80;
      if (i == 0) begin
        bring_up(c);
      end else begin
        fork
          core_reset(8);
          fabric_reset(2);
        join
        quick_start(c);
      end
      until_cycle(board.current_r + int'(board.random.range(100, 700)));
      board.ahb_push(1'b1, REG_SNAPSHOT, 32'd1);
      for (int k = 0; k < 4; k++) board.ahb_push(1'b0, REG_DROPS + 12'(4 * k), '0);
      push_config(random_config(4, 48));
      board.ahb_push(1'b1, REG_COMMIT, 32'd1);
      ahb_wait();
      hcycles(int'(board.random.range(0, 8)));
      core_reset_assert();
      fabric_reset(2);
      start_core(c, 0);
      until_cycle(board.current_r + 200);
      snapshot();
    end
  endtask

  // Each reset is asserted in every cycle of an open commit.
  task automatic test_reset_commit();
    config_t c;
    config_t next;
    logic [31:0] value;
    c = random_config(4, 48);
    board.make_flows(16, 8, 64, 1500);
    board.traffic_percent = 20;
    board.depth_on = 1'b1;
    bring_up(c);
    for (int offset = 0; offset < 12; offset++) begin
      settle_interval();
      next = random_config(4, 48);
      next.interval = 6'(4 + offset % 2);
      next.enable = offset[0];
      push_config(next);
      ahb_wait();
      accept_command(0);
      if (offset > 0) hcycles(offset);
      fabric_reset(2);
      wait_status(32'h1);
      until_cycle(board.next_r + 60);
      snapshot();
    end
    // The default probe queue comes first in each sweep, so the snapshot shows
    // which gains the core used after the reset.
    board.lead_queue = 0;
    settle_interval();
    for (int i = 0; i < 2; i++) begin
      push_config(random_config(4, 48));
      ahb_wait();
      command_meets_reset(0, i[0]);
      wait_status(32'h4);
      read_register(REG_STATUS, value);
      until_cycle(board.release_cycle + SWEEP_AFTER_RELEASE + 60);
      snapshot();
    end
    for (int offset = 0; offset < 24; offset++) begin
      next = random_config(4, 48);
      push_config(next);
      ahb_wait();
      accept_command(0);
      if (offset > 0) cycles(offset);
      core_reset(8);
      wait_status(32'h4);
      until_cycle(board.release_cycle + SWEEP_AFTER_RELEASE + 60);
      snapshot();
    end
  endtask

  // Each reset is asserted in every cycle of an open snapshot.
  task automatic test_reset_snapshot();
    config_t c;
    logic [31:0] value;
    c = random_config(4, 24);
    board.make_flows(24, 8, 64, 1500);
    board.traffic_percent = 100;
    board.depth_on = 1'b1;
    bring_up(c);
    until_cycle(board.current_r + 100);
    for (int offset = 0; offset < 12; offset++) begin
      accept_command(1);
      if (offset > 0) hcycles(offset);
      fabric_reset(2);
      wait_status(32'h2);
      snapshot();
      cycles(40);
    end
    for (int i = 0; i < 2; i++) begin
      command_meets_reset(1, i[0]);
      wait_status(32'h4);
      read_register(REG_STATUS, value);
      snapshot();
    end
    for (int offset = 0; offset < 24; offset++) begin
      accept_command(1);
      if (offset > 0) cycles(offset);
      core_reset(8);
      for (int w = 0; w < 16; w++) board.ahb_push(1'b0, REG_DROPS + 12'(4 * w), '0);
      ahb_wait();
      wait_status(32'h6);
      until_cycle(board.release_cycle + READY_AFTER_RELEASE + 40);
      snapshot();
    end
  endtask

  // Cases start late enough in the interval for the share to exceed two units
  // and end before the epoch changes.
  task automatic wait_room(input int length);
    while (!(board.current_r >= 0 && board.cycle >= board.current_r + 16 * int'(board.active.interval)
             && board.next_r - board.cycle > length + 40)) begin
      cycles(1);
    end
  endtask

  task automatic wait_directed();
    int limit;
    limit = 0;
    while (board.directed[0].size() > 0 && limit < 2000) begin
      cycles(1);
      limit++;
    end
    cycles(LATENCY + 2);
  endtask

  function automatic config_t wide_config(input config_t previous);
    config_t c;
    c = previous;
    c.fair_min = 16'(board.random.range(0, 16'h0FFF));
    c.fair_max = 16'(board.random.range(16'h1000, 16'h5FFF));
    for (int k = 0; k < 8; k++) begin
      c.gain_a[k] = 16'(board.random.next());
      c.gain_b[k] = 16'(board.random.next());
    end
    return c;
  endfunction

  // The fair word of every queue is clamped to one value, so that a probe sees
  // the share that the model gives it.
  task automatic test_sketch();
    config_t c;
    int covered;
    c = random_config(4, 48);
    c.interval = 6'd8;
    c.fair_min = 16'd117;
    c.fair_max = 16'd117;
    board.make_flows(8, 8, 64, 1500);
    board.traffic_percent = 0;
    board.depth_on = 1'b1;
    bring_up(c);
    while (board.sweeps_completed == 0) cycles(1);
    cycles(FAIR_DELAY + 4);
    for (int round = 0; round < 4 * ROWS; round++) begin
      wait_room(20);
      for (int p = 0; p < PIPES; p++) board.hash_case(p, round % ROWS, dropping_queue(6'(board.random.next())));
      wait_directed();
    end
    for (int round = 0; round < 60; round++) begin
      wait_room(8);
      for (int p = 0; p < PIPES; p++) board.minimum_case(p, dropping_queue(6'(board.random.next())));
      wait_directed();
    end
    covered = board.hash_coverage();
    $display("sketch: collision pairs differ in %0d of %0d signature bits and rows, %0d of %0d probes on the drop edge",
             covered, PIPES * ROWS * 64, board.probes_placed, board.probes_total);
    snapshot();
  endtask

  // Light flows count in a heavy flow's counter in every row, so the model drops
  // them like the heavy flow. A mask bit that parts them in one row leaves the
  // light flows with their own count, which stays under the share.
  task automatic test_collisions();
    config_t c;
    c = random_config(4, 48);
    c.interval = 6'd4;
    c.fair_min = COLLISION_FAIR;
    c.fair_max = COLLISION_FAIR;
    board.traffic_percent = 0;
    board.depth_on = 1'b1;
    board.kernel_size = hash_kernel(board.slices[0], board.kernel);
    for (int k = 0; k < board.kernel_size; k++) board.kernel_bits = board.kernel_bits | board.kernel[k];
    bring_up(c);
    while (board.sweeps_completed == 0) cycles(1);
    cycles(FAIR_DELAY + 4);
    wait_room(COLLISION_HEAVY_PACKETS + COLLISION_LIGHT_PACKETS * board.kernel_size);
    board.recording = 1'b1;
    for (int p = 0; p < PIPES; p++) board.collision_case(p, dropping_queue(6'(board.random.next())));
    wait_directed();
    board.recording = 1'b0;
    board.collision_self_test();
    snapshot();
  endtask

  // Wide gains walk every share over most of the clamp range, and heavy flows
  // of large packets make the decisions follow the fair word.
  task automatic test_controller();
    config_t c;
    c = random_config(4, 48);
    c.interval = 6'd4;
    c.probe = 9'h0C3;
    for (int k = 0; k < 8; k++) begin
      c.reference[k] = 20'(board.random.range(4096, 20'hFF000));
      board.depth_center[k] = c.reference[k];
    end
    c = wide_config(c);
    board.make_flows(8, 8, 4000, 16383);
    board.traffic_percent = 100;
    board.depth_on = 1'b1;
    board.depth_spread = 1024;
    bring_up(c);
    for (int round = 0; round < 10; round++) begin
      settle_interval();
      c = wide_config(c);
      c.probe = {3'(board.random.below(8)), 3'(board.random.below(8)), 3'(round)};
      push_config(c);
      ahb_wait();
      commit();
      until_cycle(board.next_r + 100);
      snapshot();
    end
  endtask

  // RUN
  initial begin
    longint unsigned seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    board = new(seed);
    board.phase = test_name;
    case (test_name)
      "workload": test_workload();
      "registers": test_registers();
      "commit": test_commit();
      "snapshot": test_snapshot();
      "depth": test_depth();
      "reset_core": test_reset_core();
      "reset_fabric": test_reset_fabric();
      "reset_both": test_reset_both();
      "reset_commit": test_reset_commit();
      "reset_snapshot": test_reset_snapshot();
      "sketch": test_sketch();
      "controller": test_controller();
      "collisions": test_collisions();
      default: board.fail($sformatf("unknown test %s", test_name));
    endcase
    cycles(LATENCY + 4);
    board.summary(test_name);
    if (board.errors > 0) begin
      $display("%s: %0d errors", test_name, board.errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("ERROR watchdog: %s still running", test_name);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
