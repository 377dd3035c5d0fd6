// Testbench of one slice, checked in every cycle against the reference model.
interface afd_slice_pins (
  input logic clk
);

  import afd_pkg::*;

  logic                    rst_n;
  logic [2:0]              slice_id;
  logic                    desc_valid;
  logic [SIG_W-1:0]        desc_sig;
  logic [QUEUE_W-1:0]      desc_queue;
  logic [LEN_W-1:0]        desc_len;
  logic [TAG_W-1:0]        desc_tag;
  logic                    dec_valid;
  logic                    dec_drop;
  logic [TAG_W-1:0]        dec_tag;
  logic [EPOCH_W-1:0]      ctl_epoch;
  logic [FRACTION_W-1:0]   ctl_fraction;
  logic                    ctl_drop_enable;
  logic                    ctl_write_valid;
  logic [QUEUE_W-1:0]      ctl_write_queue;
  logic [FAIR_W-1:0]       ctl_write_fair;
  logic [STATE_W-1:0]      ctl_write_state;
  logic                    ctl_read_valid;
  logic [QUEUE_W-1:0]      ctl_read_queue;
  logic                    ctl_state_valid;
  logic [STATE_W-1:0]      ctl_state_data;
  logic                    ctl_drop;
  logic                    ctl_ready;
  logic                    scan_en;
  logic                    test_mode;
  logic [SLICE_CHAINS-1:0] scan_in;
  logic [SLICE_CHAINS-1:0] scan_out;

endinterface

module afd_slice_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import afd_pkg::*;
  import afd_model_pkg::*;
  import afd_bench_pkg::*;

  localparam int LATENCY = 12;
  localparam int READ_LATENCY = 5;
  localparam int RING = 32;
  // The slice registers rst_n at its pin, so its own reset acts one edge later.
  localparam int RESET_ACTS = 2;
  // ctl_ready is first high this many cycles after the first cycle with rst_n high.
  localparam int READY_DELAY = 66;
  localparam int RESET_CYCLES = 8;
  localparam int FLOWS = 512;
  localparam int MIN_EPOCH_GAP = 4;
  localparam int REPORT_LIMIT = 20;
  localparam int ERROR_LIMIT = 200;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam logic [5:0] WORD_QUEUE = 6'd40;    // fair word 1 in the word checks
  localparam logic [5:0] LANE_QUEUE = 6'd41;    // fair word 32 in the word checks
  localparam logic [13:0] FULL_LEN = 14'd16383;
  localparam logic [13:0] UNIT_LEN = 14'd64;

  // CLOCK
  logic clk = 1'b0;

  initial begin
    real period_ns;
    int period_ps;
    real high_ns;
    real low_ns;
    period_ns = 1.149;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // DUT
  afd_slice_pins pins (clk);

  afd_slice dut (
    .clk             (clk),
    .rst_n           (pins.rst_n),
    .slice_id        (pins.slice_id),
    .desc_valid      (pins.desc_valid),
    .desc_sig        (pins.desc_sig),
    .desc_queue      (pins.desc_queue),
    .desc_len        (pins.desc_len),
    .desc_tag        (pins.desc_tag),
    .dec_valid       (pins.dec_valid),
    .dec_drop        (pins.dec_drop),
    .dec_tag         (pins.dec_tag),
    .ctl_epoch       (pins.ctl_epoch),
    .ctl_fraction    (pins.ctl_fraction),
    .ctl_drop_enable (pins.ctl_drop_enable),
    .ctl_write_valid (pins.ctl_write_valid),
    .ctl_write_queue (pins.ctl_write_queue),
    .ctl_write_fair  (pins.ctl_write_fair),
    .ctl_write_state (pins.ctl_write_state),
    .ctl_read_valid  (pins.ctl_read_valid),
    .ctl_read_queue  (pins.ctl_read_queue),
    .ctl_state_valid (pins.ctl_state_valid),
    .ctl_state_data  (pins.ctl_state_data),
    .ctl_drop        (pins.ctl_drop),
    .ctl_ready       (pins.ctl_ready),
    .scan_en         (pins.scan_en),
    .test_mode       (pins.test_mode),
    .scan_in         (pins.scan_in),
    .scan_out        (pins.scan_out)
  );

  // EXPECTATIONS
  typedef struct {
    bit          decision;
    logic [9:0]  tag;
    bit          drop;
    int          flow;
    longint      issued;
    logic [63:0] sig;
    logic [5:0]  queue;
    logic [13:0] len;
    decision_t   detail;
    bit          state;
    logic [43:0] data;
    logic [5:0]  read_queue;
  } expect_t;

  typedef struct {
    logic [9:0] tag;
    longint     issued;
  } issue_t;

  // Pin values of one cycle as the slice samples them.
  typedef struct {
    logic        rst_n;
    logic [2:0]  slice_id;
    logic        desc_valid;
    logic [63:0] sig;
    logic [5:0]  queue;
    logic [13:0] len;
    logic [9:0]  tag;
    logic [1:0]  epoch;
    logic [7:0]  fraction;
    logic        enable;
    logic        write_valid;
    logic [5:0]  write_queue;
    logic [15:0] write_fair;
    logic [43:0] write_state;
    logic        read_valid;
    logic [5:0]  read_queue;
  } sample_t;

  // BENCH
  // The per-cycle work sits in class methods, which the simulator compiles once
  // instead of copying into every call site of a test. Stimulus is driven after
  // the falling edge and the outputs are sampled at the rising edge.
  class slice_bench;
    virtual afd_slice_pins pins;
    slice_model model;
    bench_random random;
    string test_name;
    longint cycle;
    int errors;

    // scoreboard
    expect_t expected [RING];
    expect_t blank;
    issue_t issued [$];
    bit started;
    bit in_reset;
    longint checks_from;
    longint ready_from;
    longint ready_until;
    logic [2:0] reset_id;

    // persistent pins
    logic rst_n;
    logic [2:0] slice_id;
    logic [1:0] epoch;
    logic [7:0] fraction;
    logic drop_enable;
    longint epoch_changed;

    // requests of the next cycle
    bit plan_desc;
    logic [63:0] plan_sig;
    logic [5:0] plan_queue;
    logic [13:0] plan_len;
    int plan_flow;
    bit plan_write;
    logic [5:0] plan_write_queue;
    logic [15:0] plan_write_fair;
    logic [43:0] plan_write_state;
    bit plan_read;
    logic [5:0] plan_read_queue;
    logic [9:0] next_tag;
    bit sharp;
    bit sharp_up;                    // look for a rise of the count first

    // interval and controller traffic
    int fraction_step;
    int fraction_count;
    bit sweep_enable;
    int sweep_position;
    logic [5:0] sweep_order [64];
    logic [15:0] fair_target [64];
    int fair_spread;

    // flows
    logic [63:0] flow_sig [FLOWS];
    logic [5:0] flow_queue [FLOWS];
    int flow_len_low [FLOWS];
    int flow_len_high [FLOWS];
    int flow_weight [FLOWS];
    int flow_count;
    longint weight_total;
    longint flow_packets [FLOWS];
    longint flow_drops [FLOWS];
    longint flow_bytes [FLOWS];
    longint flow_kept_bytes [FLOWS];
    longint flow_units [FLOWS];

    // figures
    longint decisions_seen;
    longint drops_seen;
    longint window_from;
    longint window_to;
    longint window_decisions;
    longint largest_latency;

    function new(virtual afd_slice_pins bench_pins);
      int seed;
      pins = bench_pins;
      seed = 1;
      test_name = "workload";
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      random = new(longint'(seed));
      model = new(3'd0);
      cycle = 0;
      errors = 0;
      blank = '{decision: 1'b0, tag: '0, drop: 1'b0, flow: -1, issued: 0, sig: '0, queue: '0, len: '0,
                detail: '{default: '0}, state: 1'b0, data: '0, read_queue: '0};
      for (int i = 0; i < RING; i++) expected[i] = blank;
      started = 1'b0;
      in_reset = 1'b0;
      checks_from = NEVER;
      ready_from = NEVER;
      ready_until = NEVER;
      reset_id = '0;
      rst_n = 1'b1;
      slice_id = '0;
      epoch = '0;
      fraction = '0;
      drop_enable = 1'b0;
      epoch_changed = -MIN_EPOCH_GAP;
      plan_desc = 1'b0;
      plan_write = 1'b0;
      plan_read = 1'b0;
      plan_flow = -1;
      next_tag = '0;
      sharp = 1'b0;
      sharp_up = 1'b0;
      fraction_step = 0;
      fraction_count = 0;
      sweep_enable = 1'b0;
      sweep_position = 100;
      fair_spread = 20;
      for (int q = 0; q < 64; q++) begin
        sweep_order[q] = 6'(q);
        fair_target[q] = 16'd1000;
      end
      for (int f = 0; f < FLOWS; f++) begin
        flow_sig[f] = '0;
        flow_queue[f] = '0;
        flow_len_low[f] = 0;
        flow_len_high[f] = 0;
        flow_weight[f] = 0;
      end
      clear_flows();
      decisions_seen = 0;
      drops_seen = 0;
      window_from = NEVER;
      window_to = NEVER;
      window_decisions = 0;
      largest_latency = 0;
    endfunction

    // REPORTING
    function void fail(input string message);
      errors++;
      if (errors <= REPORT_LIMIT) $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    function string describe(input expect_t e);
      string packet;
      string outcome;
      packet = $sformatf("descriptor of cycle %0d sig 0x%016h queue %0d len %0d", e.issued, e.sig, e.queue, e.len);
      outcome = $sformatf(" units %0d estimate %0d fair 0x%04h fraction %0d enable %0d draw 0x%04h", e.detail.units,
                          e.detail.estimate, e.detail.fair, e.detail.fraction, e.detail.enable, e.detail.draw);
      return {packet, outcome};
    endfunction

    function bit ready_at(input longint at);
      return at >= ready_from && at < ready_until;
    endfunction

    // MONITOR
    function void observe();
      sample_t in;
      in.rst_n = pins.rst_n;
      in.slice_id = pins.slice_id;
      in.desc_valid = pins.desc_valid;
      in.sig = pins.desc_sig;
      in.queue = pins.desc_queue;
      in.len = pins.desc_len;
      in.tag = pins.desc_tag;
      in.epoch = pins.ctl_epoch;
      in.fraction = pins.ctl_fraction;
      in.enable = pins.ctl_drop_enable;
      in.write_valid = pins.ctl_write_valid;
      in.write_queue = pins.ctl_write_queue;
      in.write_fair = pins.ctl_write_fair;
      in.write_state = pins.ctl_write_state;
      in.read_valid = pins.ctl_read_valid;
      in.read_queue = pins.ctl_read_queue;
      check();
      account(in);
      cycle++;
      if (errors >= ERROR_LIMIT) finish();
    endfunction

    // Outputs of the current cycle against what earlier cycles predicted.
    function void check();
      expect_t e;
      logic [12:0] seen;
      logic [12:0] want;
      logic [44:0] seen_state;
      logic [44:0] want_state;
      logic ready_want;
      string context_text;
      e = expected[cycle % RING];
      expected[cycle % RING] = blank;
      if (cycle < checks_from) return;

      seen = {pins.dec_valid, pins.dec_drop, pins.dec_tag, pins.ctl_drop};
      want = e.decision ? {1'b1, e.drop, e.tag, e.drop} : 13'd0;
      context_text = "";
      if (e.decision) context_text = {" (", describe(e), ")"};
      if (seen !== want)
        fail($sformatf("decision expected valid %0d drop %0d tag 0x%03h ctl_drop %0d, seen valid %b drop %b tag 0x%03h ctl_drop %b%s",
                       want[12], want[11], want[10:1], want[0], pins.dec_valid, pins.dec_drop, pins.dec_tag,
                       pins.ctl_drop, context_text));

      seen_state = {pins.ctl_state_valid, pins.ctl_state_data};
      want_state = e.state ? {1'b1, e.data} : 45'd0;
      if (seen_state !== want_state)
        fail($sformatf("state return expected valid %0d data 0x%011h (queue %0d), seen valid %b data 0x%011h",
                       want_state[44], want_state[43:0], e.read_queue, pins.ctl_state_valid, pins.ctl_state_data));

      ready_want = ready_at(cycle);
      if (pins.ctl_ready !== ready_want) fail($sformatf("ctl_ready expected %0d, seen %b", ready_want, pins.ctl_ready));

      if (pins.dec_valid === 1'b1) begin
        decisions_seen++;
        if (pins.dec_drop === 1'b1) drops_seen++;
        if (cycle >= window_from && cycle <= window_to) window_decisions++;
        if (issued.size() > 0) begin
          if (issued[0].tag === pins.dec_tag && cycle - issued[0].issued > largest_latency)
            largest_latency = cycle - issued[0].issued;
          void'(issued.pop_front());
        end
        if (e.decision && e.flow >= 0 && seen === want) begin
          flow_packets[e.flow]++;
          flow_bytes[e.flow] += e.len;
          flow_units[e.flow] += e.detail.units;
          if (e.drop) flow_drops[e.flow]++;
          else flow_kept_bytes[e.flow] += e.len;
        end
      end
    endfunction

    // Effects of the current cycle's inputs on the model and on later outputs.
    function void account(input sample_t in);
      if (in.rst_n !== 1'b1) begin
        if (!in_reset) begin
          in_reset = 1'b1;
          if (!started) checks_from = cycle + RESET_ACTS;
          started = 1'b1;
          if (ready_until > cycle + RESET_ACTS) ready_until = cycle + RESET_ACTS;
          for (int k = RESET_ACTS; k < RING - 1; k++) expected[(cycle + k) % RING] = blank;
          issued.delete();
        end
        reset_id = in.slice_id;
        return;
      end
      if (in_reset) begin
        in_reset = 1'b0;
        ready_from = cycle + READY_DELAY;
        ready_until = NEVER;
        model.reset(reset_id);
      end
      if (!started) return;

      model.slot(in.epoch);
      if (!ready_at(cycle)) return;

      if (in.desc_valid) begin
        expect_t e;
        longint due;
        due = cycle + LATENCY;
        e = expected[due % RING];
        e.detail = model.descriptor(in.sig, in.queue, in.len, in.tag, in.fraction, in.enable);
        e.decision = 1'b1;
        e.tag = in.tag;
        e.drop = e.detail.drop;
        e.flow = plan_flow_of(in.tag);
        e.issued = cycle;
        e.sig = in.sig;
        e.queue = in.queue;
        e.len = in.len;
        expected[due % RING] = e;
        issued.push_back('{in.tag, cycle});
      end
      if (in.write_valid) model.write(in.write_queue, in.write_fair, in.write_state);
      if (in.read_valid) begin
        longint due;
        due = cycle + READ_LATENCY;
        expected[due % RING].state = 1'b1;
        expected[due % RING].data = model.read(in.read_queue);
        expected[due % RING].read_queue = in.read_queue;
      end
    endfunction

    // Flow of a descriptor, by the tag that the driver gave it.
    int tag_flow [1024];

    function int plan_flow_of(input logic [9:0] tag);
      return tag_flow[tag];
    endfunction

    // DRIVER
    // Pins of the coming cycle: the test's requests, then controller traffic,
    // then random values on every idle field so that the slice is seen to ignore them.
    function void compose();
      logic [7:0] pin_fraction;

      if (fraction_step > 0 && rst_n) begin
        fraction_count++;
        if (fraction_count >= fraction_step) begin
          fraction_count = 0;
          if (fraction == 8'd255) begin
            next_epoch();
            if (sweep_enable) sweep_position = 0;
          end else begin
            fraction = fraction + 8'd1;
          end
        end
      end

      if (sweep_enable && sweep_position < 64 + 6) begin
        if (sweep_position == 0) shuffle_sweep();
        if (sweep_position < 64 && !plan_read) read_table(sweep_order[sweep_position]);
        if (sweep_position >= 6 && !plan_write) begin
          int q;
          int fair;
          q = sweep_order[sweep_position - 6];
          fair = int'(fair_target[q]) * (100 - fair_spread + int'(random.below(2 * fair_spread + 1))) / 100;
          if (fair_target[q] != FAIR_NO_DROP && fair > 65534) fair = 65534;
          write_table(6'(q), (fair_target[q] == FAIR_NO_DROP) ? FAIR_NO_DROP : 16'(fair), 44'(random.next64()));
        end
        sweep_position++;
      end

      pin_fraction = fraction;
      if (sharp && plan_desc) pin_fraction = sharpen(pin_fraction);

      pins.rst_n = rst_n;
      pins.slice_id = slice_id;
      pins.ctl_epoch = epoch;
      pins.ctl_fraction = pin_fraction;
      pins.ctl_drop_enable = drop_enable;
      pins.scan_en = 1'b0;
      pins.test_mode = 1'b0;
      pins.scan_in = SLICE_CHAINS'(random.next());

      pins.desc_valid = plan_desc;
      pins.desc_sig = plan_desc ? plan_sig : random.next64();
      pins.desc_queue = plan_desc ? plan_queue : 6'(random.next());
      pins.desc_len = plan_desc ? plan_len : 14'(random.next());
      pins.desc_tag = plan_desc ? next_tag : 10'(random.next());
      if (plan_desc) begin
        tag_flow[next_tag] = plan_flow;
        next_tag = next_tag + 10'd1;
      end

      pins.ctl_write_valid = plan_write;
      pins.ctl_write_queue = plan_write ? plan_write_queue : 6'(random.next());
      pins.ctl_write_fair = plan_write ? plan_write_fair : 16'(random.next());
      pins.ctl_write_state = plan_write ? plan_write_state : 44'(random.next64());
      pins.ctl_read_valid = plan_read;
      pins.ctl_read_queue = plan_read ? plan_read_queue : 6'(random.next());

      plan_desc = 1'b0;
      plan_write = 1'b0;
      plan_read = 1'b0;
      plan_flow = -1;
    endfunction

    function void shuffle_sweep();
      for (int q = 0; q < 64; q++) sweep_order[q] = 6'(q);
      for (int q = 63; q > 0; q--) begin
        int other;
        logic [5:0] swap;
        other = int'(random.below(q + 1));
        swap = sweep_order[q];
        sweep_order[q] = sweep_order[other];
        sweep_order[other] = swap;
      end
    endfunction

    // Picks a fraction at which this packet's decision changes when its estimate
    // is a few units off, upward or downward at random, so that the decision
    // tests the exact count. The search stays inline because the simulator's
    // dead-store pass mishandles calls of a class's own methods inside loops.
    function logic [7:0] sharpen(input logic [7:0] current);
      decision_t p;
      int start;
      bit upward;
      int steps [5];
      if (!drop_enable || !ready_at(cycle)) return current;
      p = model.peek(plan_sig, plan_queue, plan_len, epoch, current, 1'b1);
      if (p.fair == FAIR_NO_DROP) return current;
      steps = '{1, 4, 16, 64, 256};
      start = int'(random.below(256));
      upward = sharp_up || random.chance(50);
      for (int pass = 0; pass < 2; pass++) begin
        for (int s = 0; s < 5; s++) begin
          for (int i = 0; i < 256; i++) begin
            logic [7:0] a;
            bit here;
            a = 8'(start + i);
            here = drop_rule(1'b1, p.fair, a, p.units, p.estimate, p.draw);
            if (upward && !here && int'(p.estimate) + steps[s] <= int'(COUNT_LIMIT)
                && drop_rule(1'b1, p.fair, a, p.units, 14'(int'(p.estimate) + steps[s]), p.draw))
              return a;
            if (!upward && here && int'(p.estimate) >= steps[s]
                && !drop_rule(1'b1, p.fair, a, p.units, 14'(int'(p.estimate) - steps[s]), p.draw))
              return a;
          end
        end
        upward = !upward;
      end
      return current;
    endfunction

    // REQUESTS
    function void send_descriptor(input logic [63:0] sig, input logic [5:0] queue, input logic [13:0] len,
                                  input int flow);
      plan_desc = 1'b1;
      plan_sig = sig;
      plan_queue = queue;
      plan_len = len;
      plan_flow = flow;
    endfunction

    function void send(input int flow);
      send_descriptor(flow_sig[flow], flow_queue[flow], 14'(random.range(flow_len_low[flow], flow_len_high[flow])),
                      flow);
    endfunction

    // Random requests draw their fields in a fixed order, so that every simulator
    // builds the same stimulus.
    function void write_random(input int queues, input int fair_low, input int fair_high);
      logic [5:0] queue;
      logic [15:0] fair;
      queue = 6'(random.below(queues));
      fair = 16'(random.range(fair_low, fair_high));
      write_table(queue, fair, 44'(random.next64()));
    endfunction

    function void write_fair(input logic [5:0] queue, input logic [15:0] fair);
      write_table(queue, fair, 44'(random.next64()));
    endfunction

    function void send_random(input logic [63:0] sig, input int queues, input int len_low, input int len_high);
      logic [5:0] queue;
      queue = 6'(random.below(queues));
      send_descriptor(sig, queue, 14'(random.range(len_low, len_high)), -1);
    endfunction

    function int add_random_flow(input int queues, input int len_low, input int len_high, input int weight);
      logic [63:0] sig;
      sig = random.next64();
      return add_flow(sig, 6'(random.below(queues)), len_low, len_high, weight);
    endfunction

    function void write_table(input logic [5:0] queue, input logic [15:0] fair, input logic [43:0] state);
      plan_write = 1'b1;
      plan_write_queue = queue;
      plan_write_fair = fair;
      plan_write_state = state;
    endfunction

    function void read_table(input logic [5:0] queue);
      plan_read = 1'b1;
      plan_read_queue = queue;
    endfunction

    function void next_epoch();
      if (cycle - epoch_changed < MIN_EPOCH_GAP)
        fail($sformatf("bench changed the epoch %0d cycles after the last change", cycle - epoch_changed));
      epoch = epoch + 2'd1;
      fraction = 8'd0;
      fraction_count = 0;
      epoch_changed = cycle;
    endfunction

    function bit epoch_settled();
      return cycle - epoch_changed >= MIN_EPOCH_GAP;
    endfunction

    function void start_interval(input int step);
      fraction_step = step;
      fraction_count = 0;
    endfunction

    // FLOWS
    function int add_flow(input logic [63:0] sig, input logic [5:0] queue, input int len_low, input int len_high,
                          input int weight);
      flow_sig[flow_count] = sig;
      flow_queue[flow_count] = queue;
      flow_len_low[flow_count] = len_low;
      flow_len_high[flow_count] = len_high;
      flow_weight[flow_count] = weight;
      weight_total += weight;
      flow_count++;
      return flow_count - 1;
    endfunction

    function int pick_flow();
      longint point;
      point = longint'(random.below(32'(weight_total)));
      for (int f = 0; f < flow_count; f++) begin
        if (point < flow_weight[f]) return f;
        point -= flow_weight[f];
      end
      return flow_count - 1;
    endfunction

    function void clear_flows();
      flow_count = 0;
      weight_total = 0;
      for (int f = 0; f < FLOWS; f++) begin
        flow_packets[f] = 0;
        flow_drops[f] = 0;
        flow_bytes[f] = 0;
        flow_kept_bytes[f] = 0;
        flow_units[f] = 0;
      end
      for (int t = 0; t < 1024; t++) tag_flow[t] = -1;
    endfunction

    function logic [63:0] signature_at(input logic [ROWS-1:0][9:0] indices);
      bit solved;
      logic [63:0] sig;
      sig = signature_for(indices, random.next64(), solved);
      if (!solved) fail("no signature has the requested row indices");
      if (indices_of(sig) != indices) fail("signature solver returned wrong indices");
      return sig;
    endfunction

    // Indices with the lane bits of every row replaced.
    function logic [ROWS-1:0][9:0] with_lane(input logic [ROWS-1:0][9:0] indices, input logic [1:0] lane);
      for (int r = 0; r < ROWS; r++) indices[r][1:0] = lane;
      return indices;
    endfunction

    // A random signature that shares no sketch word with the given indices in any row.
    function logic [63:0] signature_apart(input logic [ROWS-1:0][9:0] indices);
      logic [63:0] sig;
      bit apart;
      do begin
        logic [ROWS-1:0][9:0] other;
        sig = random.next64();
        other = indices_of(sig);
        apart = 1'b1;
        for (int r = 0; r < ROWS; r++) begin
          if (other[r][9:2] == indices[r][9:2]) apart = 1'b0;
        end
      end while (!apart);
      return sig;
    endfunction

    function void finish();
      if (errors > 0) begin
        $display("%s: %0d errors in %0d cycles", test_name, errors, cycle);
        $display("BENCH FAIL");
      end else begin
        $display("%s: %0d cycles, %0d decisions, %0d drops", test_name, cycle, decisions_seen, drops_seen);
        $display("BENCH PASS");
      end
      $finish;
    endfunction
  endclass

  slice_bench bench;

  // RUN CONTROL
  // Test sequences stay in module tasks and reach the bench through its handle,
  // because release 5.046 of Verilator drops stores to class members around a
  // loop whose body calls the class's own methods.
  task automatic tick();
    bench.compose();
    @(negedge clk);
  endtask

  task automatic ticks(input int count);
    repeat (count) tick();
  endtask

  task automatic reset_slice(input int length, input logic [2:0] id);
    bench.rst_n = 1'b0;
    for (int i = 0; i < length; i++) begin
      if (i == length / 2) bench.slice_id = id;
      tick();
    end
    bench.rst_n = 1'b1;
  endtask

  // The bench learns the end of a reset only in the first cycle after it.
  task automatic wait_ready();
    while (bench.in_reset || bench.cycle < bench.ready_from) tick();
  endtask

  task automatic drain();
    ticks(LATENCY + 4);
  endtask

  task automatic run();
    if (row_mask(0, 0) != 64'h910A_2DEC_8902_5CC1 || row_mask(1, 0) != 64'h8084_75F0_2EE3_7363)
      bench.fail("hash matrix constants differ from the specification's examples");
    reset_slice(RESET_CYCLES, 3'(bench.random.below(8)));
    wait_ready();
    case (bench.test_name)
      "workload": test_workload();
      "forward": test_forward();
      "boundary": test_boundary();
      "saturate": test_saturate();
      "share": test_share();
      "fairness": test_fairness();
      "rounding": test_rounding();
      "tables": test_tables();
      "reset": test_reset();
      "rows": test_rows();
      "control": test_control();
      default: bench.fail($sformatf("unknown test %s", bench.test_name));
    endcase
    drain();
    bench.finish();
  endtask

  // TESTS
  // A descriptor in every cycle from many flows, with the controller's sweep
  // reading and writing the tables at the start of every interval.
  task automatic test_workload();
    longint first_descriptor;
    longint last_descriptor;
    bench.clear_flows();
    for (int q = 0; q < 64; q++) bench.fair_target[q] = 16'(bench.random.range(40, 2500));
    bench.fair_target[7] = FAIR_NO_DROP;
    for (int f = 0; f < 320; f++) begin
      int low;
      int high;
      case (bench.random.below(8))
        0: begin low = 64; high = 64; end
        1: begin low = 66; high = 66; end
        2: begin low = 64; high = 256; end
        3: begin low = 576; high = 576; end
        4: begin low = 1500; high = 1500; end
        5: begin low = 64; high = 1500; end
        6: begin low = 9000; high = 9000; end
        default: begin low = 0; high = 16383; end
      endcase
      void'(bench.add_random_flow(64, low, high, 4000 / (f + 4) + 1));
    end
    bench.drop_enable = 1'b1;
    bench.start_interval(4);
    bench.sweep_enable = 1'b1;
    bench.fair_spread = 20;
    ticks(80);

    first_descriptor = bench.cycle;
    bench.window_from = first_descriptor + LATENCY;
    for (int i = 0; i < 12000; i++) begin
      bench.send(bench.pick_flow());
      if (i == 7000) bench.drop_enable = 1'b0;
      if (i == 8000) bench.drop_enable = 1'b1;
      last_descriptor = bench.cycle;
      tick();
    end
    bench.window_to = last_descriptor + LATENCY;
    drain();
    $display("FIGURE decision_rate_pct %0d", (100 * bench.window_decisions) / (bench.window_to - bench.window_from + 1));
    $display("FIGURE latency_cycles %0d", bench.largest_latency);
  endtask

  // Packets sharing words and lanes at distances 1 to 4, with the fraction set
  // so that each decision depends on the exact estimate.
  task automatic test_forward();
    logic [ROWS-1:0][9:0] home;
    logic [ROWS-1:0][9:0] other;
    logic [63:0] pool [12];
    home = indices_of(bench.random.next64());
    for (int l = 0; l < 4; l++) pool[l] = bench.signature_at(bench.with_lane(home, 2'(l)));
    pool[4] = bench.signature_at(home);
    pool[5] = bench.signature_at(bench.with_lane(home, 2'd1));
    other = indices_of(bench.random.next64());
    other[0] = home[0];
    pool[6] = bench.signature_at(other);
    other = home;
    for (int r = 0; r < ROWS; r++) other[r][2] = ~home[r][2];
    pool[7] = bench.signature_at(other);
    other = home;
    for (int r = 1; r < ROWS; r++) other[r] = home[r] ^ 10'h3F8;
    other[0][1:0] = ~home[0][1:0];
    pool[8] = bench.signature_at(other);
    for (int i = 9; i < 12; i++) pool[i] = bench.random.next64();

    bench.drop_enable = 1'b1;
    for (int q = 0; q < 64; q++) begin
      bench.write_fair(6'(q), 16'(bench.random.range(20, 200)));
      tick();
    end
    bench.sharp = 1'b1;

    // one flow at fixed distances
    for (int distance = 1; distance <= 4; distance++) begin
      for (int n = 0; n < 40; n++) begin
        bench.send_descriptor(pool[0], 6'd3, 14'(bench.random.range(0, 1500)), -1);
        ticks(distance);
      end
      bench.next_epoch();
    end

    // two lanes of one word at distances 1 and 2, each pattern across an epoch change
    for (int pattern = 0; pattern < 9; pattern++) begin
      int first_gap;
      int second_gap;
      first_gap = 1 + pattern % 3;
      second_gap = 1 + pattern / 3;
      for (int n = 0; n < 12; n++) begin
        bench.send_descriptor(pool[n % 2], 6'd2, 14'(bench.random.range(64, 1500)), -1);
        ticks(first_gap);
        bench.send_descriptor(pool[2 + n % 2], 6'd2, 14'(bench.random.range(64, 1500)), -1);
        ticks(second_gap);
        bench.send_descriptor(pool[n % 2], 6'd2, 14'(bench.random.range(64, 1500)), -1);
        if (n == 6) bench.next_epoch();
        tick();
      end
    end

    // lanes of one word, whole-word writes and epoch changes in flight
    for (int n = 0; n < 5000; n++) begin
      if (bench.random.below(150) == 0 && bench.epoch_settled()) bench.next_epoch();
      if (bench.random.chance(70)) begin
        int pick;
        pick = bench.random.chance(60) ? int'(bench.random.below(4)) : int'(bench.random.below(12));
        bench.send_random(pool[pick], 4, 0, 1600);
      end
      if (bench.random.below(50) == 0) bench.write_random(4, 20, 200);
      tick();
    end

    // the two older packets write other lanes of the word just before a new interval
    for (int n = 0; n < 150; n++) begin
      int gap;
      gap = int'(bench.random.below(3));
      bench.send_random(pool[1 + int'(bench.random.below(3))], 2, 64, 1500);
      tick();
      ticks(gap);
      bench.send_random(pool[1 + int'(bench.random.below(3))], 2, 64, 1500);
      tick();
      if (!bench.epoch_settled()) ticks(MIN_EPOCH_GAP);
      bench.next_epoch();
      bench.send_descriptor(pool[0], 6'd1, 14'(bench.random.range(64, 1500)), -1);
      tick();
      for (int k = 0; k < 6; k++) begin
        if (bench.random.chance(70)) bench.send_random(pool[int'(bench.random.below(4))], 2, 64, 1500);
        tick();
      end
      ticks(int'(bench.random.below(4)));
    end
    bench.sharp = 1'b0;
  endtask

  // A light flow that comes back every fourth interval while eight heavy flows
  // fill every other cycle, packets at the last and first cycles of intervals,
  // and short intervals on one shared word.
  task automatic test_boundary();
    logic [ROWS-1:0][9:0] home;
    logic [ROWS-1:0][9:0] edge_word;
    int light;
    int heavy [8];
    int edge_flows [4];
    int carrier;
    longint light_packets;
    longint light_drops;
    bench.clear_flows();
    home = indices_of(bench.random.next64());
    light = bench.add_flow(bench.signature_at(home), 6'd9, 256, 256, 0);
    for (int h = 0; h < 8; h++) heavy[h] = bench.add_flow(bench.signature_apart(home), 6'(10 + h % 2), 64, 1500, 1);
    for (int q = 0; q < 64; q++) bench.write_table(6'(q), 16'd600, 44'd0);
    bench.drop_enable = 1'b1;
    tick();
    bench.write_table(6'd9, 16'd100, 44'd0);
    tick();

    // light flow: 20 packets of 4 units against a share of 100, in intervals 0, 4, 8 ...
    bench.start_interval(1);
    while (bench.fraction != 8'd255) tick();
    for (int interval = 0; interval < 24; interval++) begin
      if (interval == 16) begin
        light_packets = bench.flow_packets[light];
        light_drops = bench.flow_drops[light];
      end
      bench.sharp = interval >= 16;
      for (int c = 0; c < 256; c++) begin
        if (interval % 4 == 0 && c >= 12 && c <= 240 && c % 12 == 0) bench.send(light);
        else bench.send(heavy[bench.random.below(8)]);
        tick();
      end
    end
    bench.sharp = 1'b0;
    $display("boundary: light flow %0d packets, %0d dropped", light_packets, light_drops);
    if (light_packets != 80 || light_drops != 0)
      bench.fail($sformatf("light periodic flow: expected 80 packets and none dropped, seen %0d and %0d",
                           light_packets, light_drops));

    // packets at the last cycles of one interval and the first of the next, on one word
    edge_word = indices_of(bench.random.next64());
    for (int l = 0; l < 4; l++) edge_flows[l] = bench.add_flow(bench.signature_at(bench.with_lane(edge_word, 2'(l))), 6'd12, 64, 1500, 0);
    carrier = edge_flows[0];
    bench.write_table(6'd12, 16'd60, 44'd0);
    tick();
    for (int interval = 0; interval < 16; interval++) begin
      for (int c = 0; c < 256; c++) begin
        if (bench.fraction >= 8'd249 || bench.fraction <= 8'd5) bench.send(edge_flows[bench.random.below(4)]);
        else if (c % 2 == 0) bench.send_descriptor(bench.flow_sig[carrier], 6'd12, 14'd128, carrier);
        tick();
      end
    end

    // short intervals with one word shared by every flow
    bench.start_interval(0);
    bench.sharp = 1'b1;
    for (int n = 0; n < 3000; n++) begin
      if (bench.random.below(12) == 0 && bench.epoch_settled()) bench.next_epoch();
      if (bench.random.chance(85)) bench.send(edge_flows[bench.random.below(4)]);
      tick();
    end
    bench.sharp = 1'b0;
  endtask

  // A flow of largest packets held at the count's limit, beside flows that
  // share some of its counters.
  task automatic test_saturate();
    logic [ROWS-1:0][9:0] home;
    logic [ROWS-1:0][9:0] partial;
    int jumbo;
    int shadow;
    int partner;
    bench.clear_flows();
    home = indices_of(bench.random.next64());
    jumbo = bench.add_flow(bench.signature_at(home), 6'd2, 16300, 16383, 1);
    partial = indices_of(bench.random.next64());
    partial[0] = home[0];
    partial[ROWS - 1] = home[ROWS - 1];
    shadow = bench.add_flow(bench.signature_at(partial), 6'd2, 64, 1500, 1);
    partner = bench.add_flow(bench.signature_at(bench.with_lane(home, ~home[0][1:0])), 6'd3, 9000, 16383, 1);
    bench.drop_enable = 1'b1;
    bench.write_table(6'd2, 16'd100, 44'd0);
    tick();
    bench.write_table(6'd3, 16'd4000, 44'd0);
    tick();
    for (int interval = 0; interval < 6; interval++) begin
      bench.next_epoch();
      for (int c = 0; c < 400; c++) begin
        int choice;
        bench.fraction = 8'(c * 256 / 400);
        choice = int'(bench.random.below(10));
        if (choice < 6) bench.send(jumbo);
        else if (choice < 8) bench.send(shadow);
        else bench.send(partner);
        if (c == 200) bench.write_table(6'd2, (interval % 2) ? 16'hFFFE : 16'hFFFF, 44'd0);
        if (c == 300) bench.write_table(6'd2, 16'(bench.random.range(50, 3000)), 44'd0);
        tick();
      end
    end

    // the count stays at its limit and still drops at the largest share below 0xFFFF
    bench.write_table(6'd2, 16'hFFFE, 44'd0);
    tick();
    for (int c = 0; c < 300; c++) begin
      bench.fraction = 8'd0;
      bench.send(jumbo);
      tick();
    end
    bench.write_table(6'd2, 16'hFFFF, 44'd0);
    tick();
    for (int c = 0; c < 100; c++) begin
      bench.fraction = 8'(bench.random.next());
      bench.send(jumbo);
      tick();
    end

    // the exact limit, with fair words that put the threshold near it
    bench.sharp = 1'b1;
    for (int c = 0; c < 400; c++) begin
      if (c % 50 == 0) bench.write_fair(6'd2, 16'(bench.random.range(16384, 65534)));
      if (bench.random.chance(80)) bench.send(jumbo);
      else bench.send(partner);
      tick();
    end
    bench.sharp = 1'b0;
    drain();
    if (bench.flow_drops[jumbo] == 0) bench.fail("saturated flow was never dropped");
  endtask

  // Share at the ends and middle of the interval, shares below 256 units, the
  // never-drop word, drop enable, and zero-unit packets against a share of 0.
  task automatic test_share();
    logic [15:0] fairs [12];
    logic [7:0] fractions [7];
    int lengths [9];
    int zero_flow;
    int unit_flow;
    fairs = '{16'd0, 16'd1, 16'd2, 16'd3, 16'd100, 16'd255, 16'd256, 16'd257, 16'd1000, 16'h7FFF, 16'hFFFE, 16'hFFFF};
    fractions = '{8'd0, 8'd1, 8'd127, 8'd128, 8'd254, 8'd255, 8'd64};
    lengths = '{0, 1, 63, 64, 65, 66, 1500, 9000, 16383};
    bench.clear_flows();
    bench.drop_enable = 1'b1;
    for (int q = 0; q < 12; q++) begin
      bench.write_table(6'(q), fairs[q], 44'(q));
      tick();
    end
    for (int interval = 0; interval < 6; interval++) begin
      bench.next_epoch();
      for (int c = 0; c < 500; c++) begin
        logic [63:0] sig;
        logic [5:0] queue;
        sig = bench.random.chance(50) ? bench.random.next64() : 64'(bench.random.below(24));
        bench.fraction = bench.random.chance(70) ? fractions[bench.random.below(7)] : 8'(bench.random.next());
        bench.drop_enable = (interval == 4) ? 1'b0 : (bench.random.chance(90) ? 1'b1 : 1'b0);
        queue = 6'(bench.random.below(12));
        bench.send_descriptor(sig, queue, 14'(lengths[bench.random.below(9)]), -1);
        tick();
      end
    end
    bench.drop_enable = 1'b1;

    // zero-unit packets of fresh flows against a share of 0 are kept, and any
    // packet with a unit is dropped
    bench.next_epoch();
    zero_flow = bench.add_flow(bench.random.next64(), 6'd0, 0, 0, 0);
    unit_flow = bench.add_flow(bench.random.next64(), 6'd0, 64, 64, 0);
    for (int n = 0; n < 200; n++) begin
      bench.fraction = 8'(bench.random.next());
      if (n % 2 == 0) bench.send(zero_flow);
      else if (n >= 100) bench.send(unit_flow);
      tick();
    end
    drain();
    if (bench.flow_packets[zero_flow] != 100 || bench.flow_drops[zero_flow] != 0)
      bench.fail($sformatf("zero-unit packets at share 0: expected 100 kept, seen %0d packets, %0d dropped",
                           bench.flow_packets[zero_flow], bench.flow_drops[zero_flow]));
    if (bench.flow_packets[unit_flow] != 50 || bench.flow_drops[unit_flow] != 50)
      bench.fail($sformatf("one-unit packets at share 0: expected 50 dropped, seen %0d packets, %0d dropped",
                           bench.flow_packets[unit_flow], bench.flow_drops[unit_flow]));

    // a share below 256 units keeps scaling with the fraction
    bench.write_table(6'd20, 16'd40, 44'd0);
    tick();
    bench.sharp = 1'b1;
    for (int interval = 0; interval < 4; interval++) begin
      bench.next_epoch();
      for (int c = 0; c < 300; c++) begin
        logic [63:0] sig;
        sig = 64'(bench.random.below(6)) << 8;
        bench.send_descriptor(sig, 6'd20, 14'(bench.random.range(0, 700)), -1);
        tick();
      end
    end
    bench.sharp = 1'b0;
  endtask

  // Kept units per interval of flows that offer different loads to one queue.
  task automatic test_fairness();
    int heavy;
    int light;
    int fast;
    int slow;
    int intervals;
    real kept [4];
    int flows [4];
    bench.clear_flows();
    heavy = bench.add_flow(bench.random.next64(), 6'd4, 64, 64, 0);
    light = bench.add_flow(bench.random.next64(), 6'd4, 64, 64, 0);
    fast = bench.add_flow(bench.random.next64(), 6'd5, 512, 512, 0);
    slow = bench.add_flow(bench.random.next64(), 6'd5, 512, 512, 0);
    flows = '{heavy, light, fast, slow};
    bench.write_table(6'd4, 16'd100, 44'd0);
    tick();
    bench.write_table(6'd5, 16'd300, 44'd0);
    bench.drop_enable = 1'b1;
    tick();
    bench.start_interval(8);
    while (bench.fraction != 8'd255) tick();
    while (bench.fraction == 8'd255) tick();
    intervals = 8;
    for (int c = 0; c < intervals * 2048; c++) begin
      int point;
      point = int'(bench.random.below(2048));
      if (point < 1000) bench.send(heavy);
      else if (point < 1200) bench.send(light);
      else if (point < 1648) bench.send(fast);
      else if (point < 1760) bench.send(slow);
      tick();
    end
    drain();
    for (int i = 0; i < 4; i++) kept[i] = real'(bench.flow_kept_bytes[flows[i]]) / 64.0 / intervals;
    $display("fairness: kept units per interval at share 100: 1000-packet flow %0.1f, 200-packet flow %0.1f",
             kept[0], kept[1]);
    $display("fairness: kept units per interval at share 300: 3584-unit flow %0.1f, 896-unit flow %0.1f",
             kept[2], kept[3]);
    if (kept[0] < 85.0 || kept[0] > 115.0 || kept[1] < 85.0 || kept[1] > 115.0)
      bench.fail($sformatf("share below 256: expected 100 +-15%% units per interval for both flows, seen %0.1f and %0.1f",
                           kept[0], kept[1]));
    if (kept[2] < 255.0 || kept[2] > 345.0 || kept[3] < 255.0 || kept[3] > 345.0)
      bench.fail($sformatf("elapsed share: expected 300 +-15%% units per interval for both flows, seen %0.1f and %0.1f",
                           kept[2], kept[3]));
  endtask

  // Two flows at the same byte rate with 66-byte and 1,500-byte packets.
  task automatic test_rounding();
    int small_flow;
    int large_flow;
    int intervals;
    real small_kept;
    real large_kept;
    real mean_units;
    bench.clear_flows();
    small_flow = bench.add_flow(bench.random.next64(), 6'd4, 66, 66, 0);
    large_flow = bench.add_flow(bench.random.next64(), 6'd4, 1500, 1500, 0);
    bench.write_table(6'd4, 16'd400, 44'd0);
    bench.drop_enable = 1'b1;
    tick();
    bench.start_interval(8);
    while (bench.fraction != 8'd255) tick();
    while (bench.fraction == 8'd255) tick();
    intervals = 8;
    for (int c = 0; c < intervals * 2048; c++) begin
      int point;
      point = int'(bench.random.below(1000));
      if (c % 2 == 0) begin
        if (point < 957) bench.send(small_flow);
        else bench.send(large_flow);
      end
      tick();
    end
    drain();
    small_kept = real'(bench.flow_kept_bytes[small_flow]) / 64.0 / intervals;
    large_kept = real'(bench.flow_kept_bytes[large_flow]) / 64.0 / intervals;
    mean_units = real'(bench.flow_units[small_flow]) / real'(bench.flow_packets[small_flow]);
    $display("rounding: 66-byte packets count %0.4f units on average (66/64 = 1.0313) over %0d packets",
             mean_units, bench.flow_packets[small_flow]);
    $display("rounding: kept units per interval at share 400: 66-byte flow %0.1f, 1500-byte flow %0.1f",
             small_kept, large_kept);
    if (mean_units < 1.0213 || mean_units > 1.0413)
      bench.fail($sformatf("rounding: expected 66-byte packets to count 1.0313 +-0.01 units, seen %0.4f", mean_units));
    if (small_kept < 340.0 || small_kept > 460.0 || large_kept < 340.0 || large_kept > 460.0)
      bench.fail($sformatf("rounding: expected both flows to keep 400 +-15%% units per interval, seen %0.1f and %0.1f",
                           small_kept, large_kept));

    // each packet of a flow of 66-byte packets decides on its exact count
    bench.start_interval(0);
    bench.sharp = 1'b1;
    for (int n = 0; n < 2000; n++) begin
      if (n % 500 == 0) bench.next_epoch();
      bench.fraction = 8'(n % 500 / 2);
      bench.send(small_flow);
      tick();
    end
    bench.sharp = 1'b0;
  endtask

  // Fair words against writes in the same and nearby cycles, and state reads
  // against writes. A share of 0 drops every packet with a count and 0xFFFF
  // none, so each decision shows which fair word it used.
  task automatic test_tables();
    logic [63:0] sig;
    sig = bench.random.next64();
    bench.drop_enable = 1'b1;
    for (int q = 0; q < 64; q++) begin
      bench.read_table(6'(q));
      tick();
    end
    for (int n = 0; n < 3000; n++) begin
      logic [5:0] queue;
      queue = 6'(bench.random.below(4));
      if (bench.random.chance(80)) bench.send_descriptor(sig ^ 64'(queue), queue, 14'(bench.random.range(64, 1500)), -1);
      if (bench.random.chance(50)) begin
        logic [5:0] written;
        written = 6'(bench.random.below(4));
        bench.write_fair(written, bench.random.chance(50) ? 16'd0 : FAIR_NO_DROP);
      end
      if (bench.random.chance(50)) bench.read_table(6'(bench.random.below(4)));
      tick();
    end
    // every word, read in the cycle of its write and in the next
    for (int q = 0; q < 64; q++) begin
      bench.write_fair(6'(q), 16'(bench.random.next()));
      bench.read_table(6'(q));
      tick();
      bench.read_table(6'(q));
      tick();
    end
    for (int q = 0; q < 64; q++) begin
      bench.read_table(6'(63 - q));
      bench.write_fair(6'(q), 16'(bench.random.next()));
      tick();
    end
    for (int q = 0; q < 64; q++) begin
      bench.read_table(6'(q));
      tick();
    end
  endtask

  // Resets of the shortest length in mid-traffic, each after traffic that
  // leaves the slice in an arbitrary state, with accesses around the end of
  // the table sweep.
  task automatic test_reset();
    bench.clear_flows();
    for (int q = 0; q < 64; q++) bench.fair_target[q] = 16'(bench.random.range(20, 800));
    for (int f = 0; f < 60; f++) void'(bench.add_random_flow(64, 64, 1500, 100 / (f + 1) + 1));
    for (int round = 0; round < 12; round++) begin
      longint release_cycle;
      int traffic_cycles;
      bench.drop_enable = 1'b1;
      bench.sweep_enable = round % 2 == 1;
      bench.start_interval(round % 2);
      traffic_cycles = 150 + int'(bench.random.below(250));
      for (int c = 0; c < traffic_cycles; c++) begin
        if (bench.random.chance(90)) bench.send(bench.pick_flow());
        if (round % 4 == 0 && c < 64) bench.write_table(6'(c), 16'd0, 44'(bench.random.next64()));
        else if (bench.random.chance(20)) bench.write_random(64, 0, 300);
        if (bench.random.chance(30)) bench.read_table(6'(bench.random.below(64)));
        tick();
      end

      // reset of the minimum length with traffic on every pin
      bench.rst_n = 1'b0;
      bench.start_interval(0);
      bench.sweep_enable = 1'b0;
      bench.sweep_position = 100;
      if (round % 3 != 2) begin
        bench.epoch = 2'd0;
        bench.fraction = 8'd0;
      end
      for (int c = 0; c < RESET_CYCLES; c++) begin
        if (c == RESET_CYCLES / 2) bench.slice_id = 3'(round);
        bench.send(bench.pick_flow());
        bench.write_random(64, 0, 0);
        bench.read_table(6'(bench.random.below(64)));
        tick();
      end
      bench.rst_n = 1'b1;
      release_cycle = bench.cycle;

      // a second reset in the middle of the table sweep
      if (round == 5) begin
        ticks(30);
        bench.rst_n = 1'b0;
        ticks(RESET_CYCLES);
        bench.rst_n = 1'b1;
        release_cycle = bench.cycle;
      end

      while (bench.cycle < release_cycle + READY_DELAY - 2) begin
        bench.send(bench.pick_flow());
        if (bench.random.chance(50)) bench.write_random(64, 0, 0);
        if (bench.random.chance(50)) bench.read_table(6'(bench.random.below(64)));
        tick();
      end
      // the last ignored cycles and the first ready ones
      for (int c = 0; c < 4; c++) begin
        bench.send(bench.pick_flow());
        bench.write_random(64, 0, 300);
        bench.read_table(6'(bench.random.below(64)));
        tick();
      end
      // every word after the sweep: the reset state word, and no drop at 0xFFFF
      for (int q = 0; q < 64; q++) begin
        bench.read_table(6'(q));
        bench.send_descriptor(bench.flow_sig[q % bench.flow_count], 6'(q), 14'd1500, -1);
        tick();
      end
      bench.sharp = 1'b1;
      for (int q = 0; q < 64; q++) begin
        bench.write_fair(6'(q), 16'(bench.random.range(20, 300)));
        bench.send(bench.pick_flow());
        tick();
      end
      for (int c = 0; c < 100; c++) begin
        bench.send(bench.pick_flow());
        tick();
      end
      bench.sharp = 1'b0;
    end

    // Resets of two cycles, the shortest slice reset that the specification
    // promises, each after a state read and a descriptor in every cycle.
    // Returns still in flight must leave ctl_state_data at zero.
    for (int round = 0; round < 4; round++) begin
      for (int c = 0; c < 20; c++) begin
        bench.send(bench.pick_flow());
        bench.read_table(6'(bench.random.below(64)));
        if (bench.random.chance(30)) bench.write_random(64, 20, 300);
        tick();
      end
      reset_slice(2, 3'(bench.random.below(8)));
      wait_ready();
      for (int c = 0; c < 40; c++) begin
        bench.send(bench.pick_flow());
        if (bench.random.chance(50)) bench.read_table(6'(bench.random.below(64)));
        tick();
      end
    end
  endtask

  // Each row's own count, made the estimate by flows that share a filler flow's
  // lane in every row but one. The filler takes the home lane of a word in every
  // row, probe r moves to another lane of that word in row r, and neighbour r
  // takes probe r's lane in another word of row r. The twin has the filler's
  // indices from another signature, so a changed hash splits the pair.
  task automatic test_rows();
    logic [ROWS-1:0][9:0] home;
    logic [ROWS-1:0][9:0] moved;
    logic [63:0] filler;
    logic [63:0] twin;
    logic [63:0] probe [ROWS];
    logic [63:0] neighbour [ROWS];
    logic [63:0] word_filler [256];
    logic [63:0] word_probe [256][ROWS];
    bench.clear_flows();
    bench.drop_enable = 1'b1;
    // Fair words well above a packet's units keep the share scaling with the
    // fraction, which the fraction search needs.
    for (int q = 0; q < 8; q++) begin
      bench.write_fair(6'(q), 16'(bench.random.range(16, 600)));
      tick();
    end
    bench.sharp = 1'b1;

    // one word at a time, with packets at distances 1 to 3 and short intervals
    for (int family = 0; family < 16; family++) begin
      home = indices_of(bench.random.next64());
      filler = bench.signature_at(home);
      twin = bench.signature_at(home);
      for (int r = 0; r < ROWS; r++) begin
        moved = home;
        moved[r][1:0] = home[r][1:0] ^ 2'(1 + bench.random.below(3));
        probe[r] = bench.signature_at(moved);
        moved[r][9:2] = home[r][9:2] ^ 8'(1 + bench.random.below(255));
        neighbour[r] = bench.signature_at(moved);
      end
      for (int c = 0; c < 400; c++) begin
        int pick;
        int len;
        logic [63:0] sig;
        if (c % 50 == 0 && bench.epoch_settled()) bench.next_epoch();
        pick = int'(bench.random.below(100));
        len = bench.random.chance(20) ? bench.random.range(0, 16383) : bench.random.range(0, 1500);
        if (pick < 20) sig = filler;
        else if (pick < 30) sig = twin;
        else if (pick < 75) sig = probe[bench.random.below(ROWS)];
        else if (pick < 90) sig = neighbour[bench.random.below(ROWS)];
        if (pick < 90) bench.send_descriptor(sig, dropping_queue(6'(family % 8)), 14'(len), -1);
        tick();
      end
    end

    // every word of every row, written and then read again four intervals later
    for (int w = 0; w < 256; w++) begin
      for (int r = 0; r < ROWS; r++) home[r] = {8'(w), 2'(bench.random.below(4))};
      word_filler[w] = bench.signature_at(home);
      for (int r = 0; r < ROWS; r++) begin
        moved = home;
        moved[r][1:0] = home[r][1:0] ^ 2'(1 + bench.random.below(3));
        word_probe[w][r] = bench.signature_at(moved);
      end
    end
    // One-unit packets keep the share's floor at one unit, so that most draws
    // let a count left from four intervals ago change the decision. The first
    // packets of a probe look for a rise, the later ones for either change.
    for (int interval = 0; interval < 8; interval++) begin
      if (!bench.epoch_settled()) ticks(MIN_EPOCH_GAP);
      bench.next_epoch();
      for (int w = interval % 4; w < 256; w += 4) begin
        bench.send_descriptor(word_filler[w], dropping_queue(6'(w % 8)), 14'd64, -1);
        tick();
        for (int r = 0; r < ROWS; r++) begin
          for (int n = 0; n < 4; n++) begin
            bench.sharp_up = n < 2;
            bench.send_descriptor(word_probe[w][r], dropping_queue(6'(w % 8)), 14'd64, -1);
            tick();
          end
        end
        bench.sharp_up = 1'b0;
        ticks(int'(bench.random.below(3)));
      end
    end
    bench.sharp = 1'b0;

    bench.write_fair(WORD_QUEUE, 16'd1);
    tick();
    bench.write_fair(LANE_QUEUE, 16'd32);
    tick();
    test_words(0);
    test_words(1);
    test_hash_pairs();
  endtask

  // WORD CHECKS
  // Fair word 1 puts the share at 256 units at every fraction, so a packet of
  // one unit with an estimate of 1 is never dropped, and one with an estimate
  // above 256 is dropped unless its draw is below 256. A fault that moves a
  // count between those two therefore shows in nearly every draw.

  // The model must put the estimate where the check needs it, or the check
  // would pass on a faulty slice too.
  task automatic send_unit(input logic [63:0] sig, input logic [5:0] queue, input int low, input int high,
                           input string purpose);
    decision_t outlook;
    outlook = bench.model.peek(sig, queue, UNIT_LEN, bench.epoch, bench.fraction, bench.drop_enable);
    if (int'(outlook.estimate) < low || int'(outlook.estimate) > high)
      bench.fail($sformatf("%s: the model puts the estimate at %0d, outside %0d to %0d", purpose,
                           outlook.estimate, low, high));
    bench.send_descriptor(sig, queue, UNIT_LEN, -1);
    tick();
  endtask

  // Word of a row that takes lane pair k, with k / 12 as its macro bit.
  function automatic int pair_word(input int row, input int k);
    return 2 * ((k % 12 + 12 * row) % 48) + k / 12;
  endfunction

  // Every sketch word whose index bit 9 equals half, in every row. A heavy
  // packet writes one lane of each word in every row. Four intervals later,
  // when that lane's epoch is current again, a one-unit packet reads it in one
  // row while its other rows share a heavy carrier's lanes in the other half,
  // so that the row under test sets the estimate. On the way it checks that
  // a set flag keeps a count, that the first write of a word clears every
  // other lane (each macro and each pair of lanes), and that packets in the
  // last two cycles of an interval never set a flag for the next one.
  // The first write of a word carries only its own units, so the stored
  // counts are 255 units in one half and 256 in the other, to set every bit
  // that such a write can carry into another lane.
  task automatic test_words(input int half);
    logic [ROWS-1:0][9:0] home [128];
    logic [ROWS-1:0][9:0] carrier_at [ROWS];
    logic [ROWS-1:0][9:0] target;
    logic [63:0] stored [128];
    logic [63:0] carrier [ROWS];
    logic [63:0] edge_flow [2];
    logic [1:0] pair_own [12];
    logic [1:0] pair_other [12];
    logic [13:0] stored_len;
    int pairs;

    pairs = 0;
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        if (a != b) begin
          pair_own[pairs] = 2'(a);
          pair_other[pairs] = 2'(b);
          pairs++;
        end
      end
    end
    for (int i = 0; i < 128; i++) begin
      for (int r = 0; r < ROWS; r++) home[i][r] = {1'(half), 7'(i), 2'(bench.random.below(4))};
    end
    for (int r = 0; r < ROWS; r++) begin
      for (int k = 0; k < 24; k++) home[pair_word(r, k)][r][1:0] = pair_own[k % 12];
    end
    for (int r = 0; r < ROWS; r++) begin
      for (int s = 0; s < ROWS; s++) carrier_at[r][s] = {1'(half == 0), 9'(bench.random.below(512))};
      carrier[r] = bench.signature_at(carrier_at[r]);
    end
    for (int i = 0; i < 128; i++) stored[i] = bench.signature_at(home[i]);
    for (int c = 0; c < 2; c++) begin
      target = home[126 + c];
      for (int r = 0; r < ROWS; r++) target[r][1:0] = target[r][1:0] ^ 2'(1 + bench.random.below(3));
      edge_flow[c] = bench.signature_at(target);
    end

    // first interval: carriers, then the stored counts
    if (!bench.epoch_settled()) ticks(MIN_EPOCH_GAP);
    bench.next_epoch();
    for (int r = 0; r < ROWS; r++) begin
      bench.send_descriptor(carrier[r], WORD_QUEUE, FULL_LEN, -1);
      tick();
    end
    stored_len = (half == 0) ? 14'd16320 : FULL_LEN;
    for (int i = 0; i < 128; i++) begin
      bench.send_descriptor(stored[i], WORD_QUEUE, stored_len, -1);
      tick();
    end
    // The floor of the share at a packet's own units hides a small rise of a
    // first count in many draws, so each lane takes four sharpened packets.
    bench.sharp = 1'b1;
    bench.sharp_up = 1'b1;
    for (int r = 0; r < ROWS; r++) begin
      for (int k = 0; k < 24; k++) begin
        logic [63:0] beside;
        target = carrier_at[r];
        target[r] = home[pair_word(r, k)][r];
        target[r][1:0] = pair_other[k % 12];
        beside = bench.signature_at(target);
        for (int n = 1; n <= 4; n++) send_unit(beside, LANE_QUEUE, n, n, "lane beside the first write of its word");
      end
    end
    bench.sharp = 1'b0;
    bench.sharp_up = 1'b0;
    for (int i = 0; i < 128; i++) send_unit(stored[i], WORD_QUEUE, 256, 16383, "count of a word with its flag set");

    // packets in the last two cycles of four intervals in a row, on other lanes
    for (int boundary = 0; boundary < 4; boundary++) begin
      if (boundary > 0) begin
        bench.next_epoch();
        ticks(MIN_EPOCH_GAP - 2);
      end
      for (int c = 0; c < 2; c++) begin
        bench.send_descriptor(edge_flow[c], WORD_QUEUE, UNIT_LEN, -1);
        tick();
      end
    end

    // fifth interval, with the first one's epoch: every stored lane reads as zero
    bench.next_epoch();
    for (int r = 0; r < ROWS; r++) begin
      bench.send_descriptor(carrier[r], WORD_QUEUE, FULL_LEN, -1);
      tick();
    end
    for (int r = 0; r < ROWS; r++) begin
      for (int i = 0; i < 128; i++) begin
        target = carrier_at[r];
        target[r] = home[i][r];
        send_unit(bench.signature_at(target), WORD_QUEUE, 1, 1, "stored lane of a word with its flag clear");
      end
    end
  endtask

  // Pairs of flows with equal indices in every row. Every signature bit
  // differs within at least two pairs, so a hash bit that follows a changed
  // mask splits a pair, and its second flow loses the first one's count.
  task automatic test_hash_pairs();
    logic [63:0] first [64];
    logic [63:0] second [64];
    logic [63:0] once;
    logic [63:0] twice;
    int pairs;
    once = '0;
    twice = '0;
    pairs = 0;
    while (twice != '1 && pairs < 64) begin
      first[pairs] = bench.random.next64();
      second[pairs] = bench.signature_at(indices_of(first[pairs]));
      twice = twice | (once & (first[pairs] ^ second[pairs]));
      once = once | (first[pairs] ^ second[pairs]);
      pairs++;
    end
    if (twice != '1) bench.fail($sformatf("hash pairs leave signature bits 0x%016h unchanged", ~twice));

    if (!bench.epoch_settled()) ticks(MIN_EPOCH_GAP);
    bench.next_epoch();
    for (int p = 0; p < pairs; p++) begin
      bench.send_descriptor(first[p], WORD_QUEUE, FULL_LEN, -1);
      tick();
    end
    for (int p = 0; p < pairs; p++) send_unit(second[p], WORD_QUEUE, 256, 16383, "flow with every index of a heavy flow");
  endtask

  // CONTROL CLASS
  // Class 7 is never dropped, yet its units count in the sketch. Its flows
  // share queues of the same range, the intervals and the counters with flows
  // of other classes, which keep being dropped.
  task automatic test_control();
    logic [5:0] queues [12];
    longint sent [24];
    longint class_packets [8];
    longint class_drops [8];
    logic [63:0] sig;
    int light [ROWS];
    longint light_packets;
    longint light_drops;
    queues = '{6'd6, 6'd7, 6'd14, 6'd15, 6'd62, 6'd63, 6'd0, 6'd11, 6'd20, 6'd39, 6'd53, 6'd60};
    bench.clear_flows();
    for (int q = 0; q < 64; q++) bench.fair_target[q] = 16'(bench.random.range(8, 80));
    for (int i = 0; i < 12; i++) begin
      bench.write_fair(queues[i], bench.fair_target[queues[i]]);
      tick();
    end
    for (int f = 0; f < 24; f++) begin
      void'(bench.add_flow(bench.random.next64(), queues[f % 12], 64, (f < 12) ? 1500 : 9000, 1));
      sent[f] = 0;
    end

    // heavy load with the controller's sweep, drop enable on, off, then
    // changing in every cycle
    bench.drop_enable = 1'b1;
    bench.start_interval(2);
    bench.sweep_enable = 1'b1;
    for (int c = 0; c < 2500; c++) begin
      int f;
      if (c == 1000) bench.drop_enable = 1'b0;
      if (c >= 1400 && c < 2000) bench.drop_enable = bench.random.chance(50);
      if (c == 2000) bench.drop_enable = 1'b1;
      f = bench.pick_flow();
      bench.send(f);
      sent[f]++;
      tick();
    end
    drain();
    bench.sweep_enable = 1'b0;
    bench.sweep_position = 100;
    for (int k = 0; k < 8; k++) begin
      class_packets[k] = 0;
      class_drops[k] = 0;
    end
    for (int f = 0; f < 24; f++) begin
      class_packets[bench.flow_queue[f][2:0]] += bench.flow_packets[f];
      class_drops[bench.flow_queue[f][2:0]] += bench.flow_drops[f];
      if (bench.flow_packets[f] != sent[f])
        bench.fail($sformatf("flow %0d of queue %0d: %0d descriptors sent, %0d decided as expected", f,
                             bench.flow_queue[f], sent[f], bench.flow_packets[f]));
    end
    $display("control: class 7 %0d packets, %0d dropped; class 6 %0d packets, %0d dropped; classes 0, 3, 4 and 5 %0d packets, %0d dropped",
             class_packets[7], class_drops[7], class_packets[6], class_drops[6],
             class_packets[0] + class_packets[3] + class_packets[4] + class_packets[5],
             class_drops[0] + class_drops[3] + class_drops[4] + class_drops[5]);
    if (class_packets[7] < 500 || class_drops[7] != 0)
      bench.fail("class 7 under heavy load: expected 500 packets or more and none dropped");
    if (class_drops[6] < class_packets[6] / 4 || class_drops[0] + class_drops[3] + class_drops[4] + class_drops[5] == 0)
      bench.fail("classes 6, 0, 3, 4 and 5 under heavy load: expected a quarter of class 6 and some others dropped");

    // One flow at a share of one unit: a single class 7 packet in each cycle
    // from six before to six after an interval start among class 6 packets,
    // then a single class 6 packet among class 7 ones.
    bench.start_interval(0);
    bench.write_fair(6'd14, 16'd1);
    tick();
    bench.write_fair(6'd15, 16'd1);
    tick();
    sig = bench.random.next64();
    for (int pattern = 0; pattern < 2; pattern++) begin
      for (int position = 0; position < 13; position++) begin
        ticks(MIN_EPOCH_GAP);
        for (int c = 0; c < 13; c++) begin
          bit control;
          control = (c == position) ^ (pattern == 1);
          if (c == 6) bench.next_epoch();
          bench.send_descriptor(sig, control ? 6'd15 : 6'd14, FULL_LEN, -1);
          tick();
        end
      end
    end

    // A class 7 flow fills the counter of row r that a light class 6 flow
    // reads there, and a heavier class 6 carrier fills the light flow's other
    // rows, so the class 7 units set the light flow's estimate.
    for (int r = 0; r < ROWS; r++) begin
      logic [ROWS-1:0][9:0] light_at;
      logic [ROWS-1:0][9:0] control_at;
      logic [ROWS-1:0][9:0] carrier_at;
      logic [63:0] control;
      logic [63:0] carrier;
      light_at = indices_of(bench.random.next64());
      control_at = indices_of(bench.random.next64());
      control_at[r] = light_at[r];
      carrier_at = light_at;
      carrier_at[r] = 10'(bench.random.next());
      control = bench.signature_at(control_at);
      carrier = bench.signature_at(carrier_at);
      light[r] = bench.add_flow(bench.signature_at(light_at), 6'd14, 64, 64, 0);
      ticks(MIN_EPOCH_GAP);
      bench.next_epoch();
      for (int n = 0; n < 12; n++) begin
        bench.send_descriptor(control, 6'd7, FULL_LEN, -1);
        tick();
      end
      for (int n = 0; n < 16; n++) begin
        bench.send_descriptor(carrier, 6'd6, FULL_LEN, -1);
        tick();
      end
      for (int n = 1; n <= 4; n++) begin
        decision_t outlook;
        outlook = bench.model.peek(bench.flow_sig[light[r]], 6'd14, UNIT_LEN, bench.epoch, bench.fraction,
                                   bench.drop_enable);
        if (int'(outlook.estimate) < 12 * 255 + n || int'(outlook.estimate) > 12 * 256 + n)
          bench.fail($sformatf("light flow on a counter of a class 7 flow in row %0d: the model puts the estimate at %0d",
                               r, outlook.estimate));
        bench.send(light[r]);
        tick();
      end
    end
    drain();
    light_packets = 0;
    light_drops = 0;
    for (int r = 0; r < ROWS; r++) begin
      light_packets += bench.flow_packets[light[r]];
      light_drops += bench.flow_drops[light[r]];
    end
    $display("control: light flows on the counters of class 7 flows %0d packets, %0d dropped", light_packets,
             light_drops);
    if (light_packets != 4 * ROWS || light_drops < 4 * ROWS - 2)
      bench.fail($sformatf("light flows on the counters of class 7 flows: expected %0d packets and nearly all dropped",
                           4 * ROWS));
  endtask

  initial begin
    bench = new(pins);
    run();
  end

  always @(posedge clk) begin
    if (bench != null) bench.observe();
  end

  // WATCHDOG
  initial begin
    #(100us);
    $display("ERROR watchdog: still running at %0t, cycle %0d", $time, bench.cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
