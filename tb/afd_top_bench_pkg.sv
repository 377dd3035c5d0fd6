package afd_top_bench_pkg;

  import afd_pkg::ROWS;
  import afd_model_pkg::*;
  import afd_bench_pkg::*;

  // SIZES
  localparam int PIPES = 8;
  localparam int FLOWS = 64;
  localparam int RING = 16;
  localparam int HISTORY = 4096;
  localparam int SNAPSHOT_WORDS = 19;
  localparam int SNAPSHOT_WINDOW = 64;

  // CORE TIMING AT THE PINS
  localparam int LATENCY = 12;
  localparam int READY_AFTER_RELEASE = 70;
  localparam int SWEEP_AFTER_RELEASE = 90;
  localparam int EPOCH_LEAD = 13;
  localparam int STEP_CONFIG_LEAD = 32;
  localparam int FAIR_DELAY = 25;
  // A sweep that runs to the end of its interval closes 17 cycles before R.
  localparam int SWEEP_CLOSE_LEAD = 17;
  // Outputs that are in flight when rst_n falls are not judged for this long.
  localparam int RESET_SETTLE = 16;
  localparam int READY_SETTLE = 4;

  // CROSSING BOUNDS
  // A commit is taken as applied at an interval start when it was accepted this
  // many cycles before R - DECIDE_LEAD, and as not applied when accepted after R - 13.
  localparam int DECIDE_LEAD = 40;
  localparam int ACK_LIMIT = 8;
  // A busy bit cannot fall within the first hclk cycles of its command, and must
  // have fallen after BUSY_LIMIT.
  localparam int BUSY_MIN = 3;
  localparam int BUSY_LIMIT = 20;
  localparam int CORE_RESET_SEEN = 6;
  // The core cannot acknowledge a request that rst_n meets this soon after it
  // was raised, so the command is certainly aborted.
  localparam realtime ABORT_CERTAIN_NS = 2.0;
  localparam int OVERRUN_SLACK = 24;
  localparam int PROBE_SLACK = 32;

  // REGISTER MAP
  localparam logic [11:0] REG_CONTROL = 12'h000;
  localparam logic [11:0] REG_INTERVAL = 12'h004;
  localparam logic [11:0] REG_FAIR_MIN = 12'h008;
  localparam logic [11:0] REG_FAIR_MAX = 12'h00C;
  localparam logic [11:0] REG_PROBE = 12'h010;
  localparam logic [11:0] REG_COMMIT = 12'h014;
  localparam logic [11:0] REG_SNAPSHOT = 12'h018;
  localparam logic [11:0] REG_STATUS = 12'h01C;
  localparam logic [11:0] REG_OVERRUNS = 12'h020;
  localparam logic [11:0] REG_PROBE_SHARE = 12'h024;
  localparam logic [11:0] REG_PROBE_DEPTH = 12'h028;
  localparam logic [11:0] REG_CLASS = 12'h040;
  localparam logic [11:0] REG_DROPS = 12'h100;

  // COLLISION CASES
  // The heavy flow's 6,000 units drop a light packet with about 97% chance once
  // the sweep has set every share, while the light flows' own 56 units would
  // stay under the share (a + 1 units) from fraction 55 on.
  localparam int COLLISION_HEAVY_PACKETS = 24;
  localparam int COLLISION_HEAVY_UNITS = 250;
  localparam int COLLISION_LIGHT_PACKETS = 4;
  localparam logic [15:0] COLLISION_FAIR = 16'd256;

  localparam int FREE = 2;
  localparam int FOCUS_POSITION = 30;

  typedef struct packed {
    logic enable;
    logic [5:0] interval;
    logic [15:0] fair_min;
    logic [15:0] fair_max;
    logic [8:0] probe;
    logic [7:0][15:0] gain_a;
    logic [7:0][15:0] gain_b;
    logic [7:0][19:0] reference;
  } config_t;

  typedef struct {
    config_t settings;
    longint accepted;
  } commit_t;

  typedef struct {
    longint due;
    int slice;
    logic [5:0] queue;
    logic [15:0] fair;
    logic [43:0] state;
  } table_write_t;

  typedef struct {
    logic [8:0] queue;
    logic [19:0] depth;
  } sample_t;

  typedef struct {
    longint cycle;
    logic [8:0] queue;
    logic [19:0] depth;
  } timed_sample_t;

  // A probe takes the length that puts its decision right at the drop edge:
  // EDGE_BELOW keeps it one estimate unit short of a drop, EDGE_AT drops with
  // one unit to spare.
  localparam int EDGE_NONE = 0;
  localparam int EDGE_BELOW = 1;
  localparam int EDGE_AT = 2;

  typedef struct {
    bit valid;
    logic [63:0] sig;
    logic [5:0] queue;
    int units;
    int edge_mode;
  } directed_t;

  function automatic logic [13:0] length_for(input int units, input logic [5:0] random_bits);
    if (units <= 0) return 14'd0;
    return 14'(64 * units - int'(random_bits));
  endfunction

  // Units for a directed packet, from the random word that the slice model
  // will hand it.
  function automatic int directed_units(input slice_model slice, input directed_t item, input bit edge_ok,
                                        input logic [1:0] epoch, input logic [7:0] fraction, input logic enable,
                                        output bit placed);
    decision_t start;
    int estimate;
    placed = 1'b0;
    if (item.edge_mode == EDGE_NONE || !edge_ok) return item.units;
    start = slice.peek(item.sig, item.queue, 14'd0, epoch, fraction, enable);
    estimate = int'(start.estimate);
    for (int u = 0; u < 256; u++) begin
      int low;
      int high;
      if (placed) break;
      low = (item.edge_mode == EDGE_BELOW) ? estimate + u : estimate + u - 1;
      high = low + 1;
      if (low < 0 || high > int'(COUNT_LIMIT)) continue;
      if (!drop_rule(enable, start.fair, fraction, 9'(u), 14'(low), start.draw)
          && drop_rule(enable, start.fair, fraction, 9'(u), 14'(high), start.draw)) begin
        placed = 1'b1;
        return u;
      end
    end
    return item.units;
  endfunction

  function automatic directed_t directed_packet(input logic [63:0] sig, input logic [5:0] queue, input int units,
                                                input int edge_mode);
    directed_t item;
    item.valid = 1'b1;
    item.sig = sig;
    item.queue = queue;
    item.units = units;
    item.edge_mode = edge_mode;
    return item;
  endfunction

  typedef struct {
    logic [63:0] sig;
    logic [5:0] queue;
    logic [13:0] len;
    logic [7:0] fraction;
    logic enable;
    logic [15:0] fair;
    logic drop;
  } replay_t;

  // HASH KERNEL
  // Signatures that differ by a kernel vector get the same index in every row.
  // The basis has one vector for each free column of the reduced mask matrix.
  function automatic int hash_kernel(input slice_model model, output logic [63:0] basis [64]);
    logic [63:0] matrix [ROWS*10];
    bit unused [ROWS*10];
    int pivot [ROWS*10];
    bit pivot_column [64];
    int rank;
    int count;
    for (int r = 0; r < ROWS; r++) begin
      for (int b = 0; b < 10; b++) begin
        matrix[r*10+b] = model.masks[r][b];
        unused[r*10+b] = 1'b0;
      end
    end
    rank = reduce_masks(matrix, unused, pivot);
    for (int column = 0; column < 64; column++) pivot_column[column] = 1'b0;
    for (int i = 0; i < rank; i++) pivot_column[pivot[i]] = 1'b1;

    count = 0;
    for (int column = 0; column < 64; column++) basis[column] = '0;
    for (int column = 0; column < 64; column++) begin
      logic [63:0] vector;
      if (pivot_column[column]) continue;
      vector = '0;
      vector[column] = 1'b1;
      for (int i = 0; i < rank; i++) begin
        if (matrix[i][column]) vector[pivot[i]] = 1'b1;
      end
      basis[count] = vector;
      count++;
    end
    return count;
  endfunction

  typedef struct {
    bit select;
    logic [1:0] trans;
    logic [31:0] address;
    bit write;
    logic [2:0] size;
    logic [31:0] data;
  } transfer_t;

  typedef struct {
    bit open;
    bit disturbed;
    bit seen_low;
    longint accepted_hcycle;
    longint accepted_cycle;
    realtime accepted_time;
    longint free_until;
    int aborted;            // 0, 1 or FREE
    longint aborted_from;   // a pending 1 is free before this hcycle
  } command_t;

  function automatic config_t default_config();
    config_t c;
    c.enable = 1'b0;
    c.interval = 6'd32;
    c.fair_min = 16'h0004;
    c.fair_max = 16'h3FFF;
    c.probe = 9'd0;
    for (int k = 0; k < 8; k++) begin
      c.gain_a[k] = 16'h0100;
      c.gain_b[k] = 16'h00C0;
      c.reference[k] = 20'h00400;
    end
    return c;
  endfunction

  class top_board;

    // PINS SAMPLED AT THE CLK EDGE
    logic s_rst_n;
    logic s_desc_valid [PIPES];
    logic [63:0] s_desc_sig [PIPES];
    logic [5:0] s_desc_queue [PIPES];
    logic [13:0] s_desc_len [PIPES];
    logic [9:0] s_desc_tag [PIPES];
    logic s_dec_valid [PIPES];
    logic s_dec_drop [PIPES];
    logic [9:0] s_dec_tag [PIPES];
    logic s_depth_valid;
    logic [8:0] s_depth_queue;
    logic [19:0] s_depth_value;
    logic s_depth_ready;

    // PINS SAMPLED AT THE HCLK EDGE
    logic f_rst_n;
    logic f_hresetn;
    logic f_hsel;
    logic [31:0] f_haddr;
    logic [1:0] f_htrans;
    logic f_hwrite;
    logic [2:0] f_hsize;
    logic [31:0] f_hwdata;
    logic f_hready;
    logic f_hreadyout;
    logic f_hresp;
    logic [31:0] f_hrdata;

    // PINS DRIVEN
    logic o_desc_valid [PIPES];
    logic [63:0] o_desc_sig [PIPES];
    logic [5:0] o_desc_queue [PIPES];
    logic [13:0] o_desc_len [PIPES];
    logic [9:0] o_desc_tag [PIPES];
    logic o_depth_valid;
    logic [8:0] o_depth_queue;
    logic [19:0] o_depth_value;
    logic o_hsel;
    logic [31:0] o_haddr;
    logic [1:0] o_htrans;
    logic o_hwrite;
    logic [2:0] o_hsize;
    logic [2:0] o_hburst;
    logic [3:0] o_hprot;
    logic o_hmastlock;
    logic [31:0] o_hwdata;

    // MODELS
    slice_model slices [PIPES];
    controller_model controller;
    bench_random random;

    // REPORTING
    int errors;
    int report_limit;
    string phase;

    // CORE STATE
    longint cycle;
    bit in_reset;
    bit released;
    realtime reset_fall_time;
    longint release_cycle;
    longint ready_from;
    longint free_until;
    longint settle_until;
    longint ready_free_until;
    logic [11:0] expected [RING][PIPES];
    longint issued [RING][PIPES];
    table_write_t writes [$];
    commit_t commits [$];

    // INTERVALS
    config_t active;
    longint current_r;
    longint next_r;
    longint ready_until;
    int intervals;
    bit decided;
    bit step_due;
    logic [5:0] next_length;
    logic next_enable;
    bit desc_started;
    longint desc_base;
    int desc_length;
    logic [1:0] desc_epoch;
    logic desc_enable;
    longint interval_starts [$];

    // DROP HISTORY
    logic [63:0] drops [PIPES];
    logic [63:0] history_drops [HISTORY][PIPES];
    logic [31:0] history_overruns [HISTORY];
    logic [23:0] history_probe_share [HISTORY];
    logic [19:0] history_probe_depth [HISTORY];

    // STATISTICS
    longint decisions;
    longint drop_total;
    longint window_from;
    longint window_to;
    longint window_decisions;
    longint largest_latency;
    longint samples_taken;
    longint steps_taken;
    int sweeps_completed;

    // CORE STIMULUS
    int traffic_percent;
    int flow_count;
    logic [63:0] flow_sig [PIPES][FLOWS];
    logic [5:0] flow_queue [PIPES][FLOWS];
    int flow_len_low [PIPES][FLOWS];
    int flow_len_high [PIPES][FLOWS];
    logic [9:0] next_tag [PIPES];
    bit depth_on;
    int depth_percent;
    int repeat_percent;
    int missing;
    int depth_low;
    int depth_high;
    longint stall_from;
    longint stall_to;
    sample_t depth_list [$];
    timed_sample_t depth_plan [$];   // offered in their own cycles, ready or not
    directed_t directed [PIPES][$];
    bit hash_cover [PIPES][ROWS][64];
    int probes_total;
    int probes_placed;
    int depth_spread;
    logic [19:0] depth_center [8];
    bit depth_taken;
    bit ready_before;
    int focus_pipe;
    int focus_flow;
    int lead_queue;
    int held_queue;
    longint scheduled_cycle;
    logic [19:0] scheduled_depth;
    bit offered_from_list;

    // COLLISION CASES
    logic [63:0] kernel [64];
    int kernel_size;
    logic [63:0] kernel_bits;
    bit recording;
    replay_t replay_log [PIPES][$];
    logic [31:0] replay_seed [PIPES];
    slice_model trial;

    // FABRIC STATE
    longint hcycle;
    longint hfree_until;
    bit in_hreset;
    logic last_rst_seen;
    longint rst_change_hcycle;
    config_t registers;
    int data_state;          // 0 idle, 1 OKAY data phase, 2 and 3 the ERROR cycles
    int data_error;          // 0, 1 or FREE, decided in the address phase
    logic [11:0] data_offset;
    bit data_write;
    command_t commands [2];
    logic [31:0] snap_old [SNAPSHOT_WORDS];
    bit snap_old_known [SNAPSHOT_WORDS];
    bit snap_pending;
    bit snap_must_be_new;
    longint snap_from;
    bit snap_pre;
    bit snap_post [SNAPSHOT_WINDOW];
    bit snap_read_new [SNAPSHOT_WORDS];
    logic [31:0] snap_last_read [SNAPSHOT_WORDS];

    // FABRIC STIMULUS
    transfer_t transfers [$];
    transfer_t address_item;
    transfer_t data_item;
    bit address_busy;
    bit data_busy;
    logic [31:0] last_read;
    bit last_error;
    longint ahb_okay;
    longint ahb_errors;
    longint release_hcycle;
    longint first_taken_hcycle;
    logic edge_hready;

    function new(input longint unsigned seed);
      random = new(seed);
      controller = new();
      for (int p = 0; p < PIPES; p++) begin
        slices[p] = new(3'(p));
        drops[p] = '0;
        next_tag[p] = '0;
        o_desc_valid[p] = 1'b0;
        o_desc_sig[p] = '0;
        o_desc_queue[p] = '0;
        o_desc_len[p] = '0;
        o_desc_tag[p] = '0;
      end
      for (int i = 0; i < RING; i++) begin
        for (int p = 0; p < PIPES; p++) begin
          expected[i][p] = '0;
          issued[i][p] = 0;
        end
      end
      for (int i = 0; i < HISTORY; i++) begin
        for (int p = 0; p < PIPES; p++) history_drops[i][p] = '0;
        history_overruns[i] = '0;
        history_probe_share[i] = '0;
        history_probe_depth[i] = '0;
      end
      errors = 0;
      report_limit = 30;
      phase = "start";
      cycle = 0;
      in_reset = 1'b1;
      released = 1'b0;
      reset_fall_time = 0.0;
      release_cycle = 0;
      ready_from = 0;
      free_until = RESET_SETTLE;
      settle_until = 0;
      ready_free_until = RESET_SETTLE;
      active = default_config();
      clear_intervals();
      decisions = 0;
      drop_total = 0;
      window_from = -1;
      window_to = -1;
      window_decisions = 0;
      largest_latency = 0;
      samples_taken = 0;
      steps_taken = 0;
      sweeps_completed = 0;
      traffic_percent = 0;
      flow_count = 0;
      depth_on = 1'b0;
      depth_percent = 100;
      repeat_percent = 0;
      missing = 0;
      depth_low = 0;
      depth_high = 2048;
      stall_from = -1;
      stall_to = -1;
      depth_taken = 1'b0;
      ready_before = 1'b0;
      probes_total = 0;
      probes_placed = 0;
      depth_spread = 0;
      for (int k = 0; k < 8; k++) depth_center[k] = '0;
      focus_pipe = -1;
      focus_flow = 0;
      lead_queue = -1;
      held_queue = -1;
      scheduled_cycle = -1;
      scheduled_depth = '0;
      offered_from_list = 1'b0;
      kernel_size = 0;
      kernel_bits = '0;
      recording = 1'b0;
      trial = null;
      release_hcycle = -1;
      first_taken_hcycle = -1;
      edge_hready = 1'b1;
      o_depth_valid = 1'b0;
      o_depth_queue = '0;
      o_depth_value = '0;

      hcycle = 0;
      hfree_until = 2;
      in_hreset = 1'b1;
      last_rst_seen = 1'b0;
      rst_change_hcycle = 0;
      registers = default_config();
      data_state = 0;
      data_error = 0;
      data_offset = '0;
      data_write = 1'b0;
      for (int k = 0; k < 2; k++) commands[k] = '{default: 0};
      for (int w = 0; w < SNAPSHOT_WORDS; w++) begin
        snap_old[w] = '0;
        snap_old_known[w] = 1'b1;
        snap_read_new[w] = 1'b0;
        snap_last_read[w] = '0;
      end
      snap_pending = 1'b0;
      snap_must_be_new = 1'b0;
      snap_from = 0;
      snap_pre = 1'b1;
      for (int i = 0; i < SNAPSHOT_WINDOW; i++) snap_post[i] = 1'b0;
      address_item = idle_transfer();
      data_item = idle_transfer();
      address_busy = 1'b0;
      data_busy = 1'b0;
      last_read = '0;
      last_error = 1'b0;
      ahb_okay = 0;
      ahb_errors = 0;
      o_hsel = 1'b0;
      o_haddr = '0;
      o_htrans = 2'd0;
      o_hwrite = 1'b0;
      o_hsize = 3'd2;
      o_hburst = 3'd0;
      o_hprot = 4'd0;
      o_hmastlock = 1'b0;
      o_hwdata = '0;
    endfunction

    function void fail(input string message);
      errors++;
      if (errors <= report_limit) begin
        $error("cycle %0d hclk %0d (%s): %s", cycle, hcycle, phase, message);
      end
    endfunction

    function void clear_intervals();
      current_r = -1;
      next_r = -1;
      ready_until = -1;
      intervals = 0;
      decided = 1'b0;
      step_due = 1'b0;
      next_length = active.interval;
      next_enable = active.enable;
      desc_started = 1'b0;
      desc_base = 0;
      desc_length = 1;
      desc_epoch = 2'd0;
      desc_enable = 1'b0;
    endfunction

    // ==================================================================
    // CORE SIDE
    // ==================================================================

    function void core_edge();
      if (s_rst_n !== 1'b1) begin
        if (!in_reset) enter_reset();
      end else if (in_reset) begin
        leave_reset();
      end
      if (released) interval_events();
      apply_writes();
      accept_descriptors();
      take_sample();
      check_core();
      account();
      depth_taken = (s_depth_valid === 1'b1 && s_depth_ready === 1'b1);
      cycle++;
    endfunction

    function void enter_reset();
      in_reset = 1'b1;
      released = 1'b0;
      settle_until = cycle + RESET_SETTLE;
      ready_free_until = cycle + READY_SETTLE;
      controller.reset();
      for (int p = 0; p < PIPES; p++) begin
        slices[p].reset(3'(p));
        drops[p] = '0;
      end
      writes.delete();
      commits.delete();
      active = default_config();
      clear_intervals();
      for (int k = 0; k < 2; k++) begin
        if (commands[k].open && !commands[k].seen_low) begin
          if (reset_fall_time - commands[k].accepted_time < ABORT_CERTAIN_NS) begin
            commands[k].aborted = 1;
            commands[k].aborted_from = hcycle + CORE_RESET_SEEN;
          end else begin
            commands[k].aborted = FREE;
          end
          commands[k].disturbed = 1'b1;
          commands[k].free_until = hcycle + BUSY_LIMIT;
        end
      end
    endfunction

    function void leave_reset();
      in_reset = 1'b0;
      released = 1'b1;
      release_cycle = cycle;
      ready_from = cycle + READY_AFTER_RELEASE;
      active = default_config();
      clear_intervals();
      next_r = cycle + SWEEP_AFTER_RELEASE;
    endfunction

    // Which commit applies at the coming interval start.
    function void decide();
      longint point;
      bit found;
      commit_t chosen;
      point = next_r - DECIDE_LEAD;
      found = 1'b0;
      while (commits.size() > 0 && commits[0].accepted + ACK_LIMIT <= point) begin
        chosen = commits.pop_front();
        found = 1'b1;
      end
      if (commits.size() > 0 && commits[0].accepted <= next_r - EPOCH_LEAD) begin
        fail($sformatf("bench: commit accepted in cycle %0d is too near the interval start R = %0d to predict",
                       commits[0].accepted, next_r));
      end
      if (found) active = chosen.settings;
      next_length = active.interval;
      next_enable = active.enable;
      step_due = 1'b1;
      decided = 1'b1;
    endfunction

    function void interval_events();
      if (!decided && cycle == next_r - DECIDE_LEAD) decide();
      if (step_due && cycle == next_r - STEP_CONFIG_LEAD) begin
        for (int k = 0; k < 8; k++) begin
          controller.gain_a[k] = active.gain_a[k];
          controller.gain_b[k] = active.gain_b[k];
          controller.reference[k] = active.reference[k];
        end
        controller.fair_min = active.fair_min;
        controller.fair_max = active.fair_max;
        controller.probe = active.probe;
        controller.drop_enable = active.enable;
        controller.interval = active.interval;
        step_due = 1'b0;
      end
      if (cycle == next_r - EPOCH_LEAD) begin
        desc_started = 1'b1;
        desc_base = cycle;
        desc_length = int'(next_length);
        desc_epoch = 2'(intervals + 1);
        desc_enable = next_enable;
      end
      if (cycle == next_r) begin
        controller.interval_start();
        interval_starts.push_back(cycle);
        current_r = cycle;
        intervals++;
        next_r = cycle + 256 * longint'(next_length);
        ready_until = next_r - SWEEP_CLOSE_LEAD - 1;
        decided = 1'b0;
      end
    endfunction

    function void apply_writes();
      while (writes.size() > 0 && writes[0].due <= cycle) begin
        table_write_t w;
        w = writes.pop_front();
        slices[w.slice].write(w.queue, w.fair, w.state);
      end
    endfunction

    function logic [7:0] fraction_now();
      longint step;
      if (!desc_started) return 8'd0;
      step = (cycle - desc_base) / desc_length;
      if (step > 255) begin
        fail($sformatf("bench: fraction %0d past the interval end", step));
        step = 255;
      end
      return 8'(step);
    endfunction

    function void accept_descriptors();
      logic [7:0] fraction;
      if (!released || cycle < ready_from) return;
      fraction = fraction_now();
      for (int p = 0; p < PIPES; p++) begin
        slices[p].slot(desc_epoch);
        if (s_desc_valid[p] === 1'b1) begin
          decision_t d;
          int slot;
          if (recording && replay_log[p].size() == 0) replay_seed[p] = slices[p].random_state;
          d = slices[p].descriptor(s_desc_sig[p], s_desc_queue[p], s_desc_len[p], s_desc_tag[p], fraction,
                                   desc_enable);
          slot = int'((cycle + LATENCY) % RING);
          expected[slot][p] = {1'b1, d.drop, s_desc_tag[p]};
          issued[slot][p] = cycle;
          if (recording) begin
            replay_log[p].push_back('{s_desc_sig[p], s_desc_queue[p], s_desc_len[p], fraction, desc_enable, d.fair,
                                      d.drop});
          end
        end
      end
    endfunction

    function void take_sample();
      bit stepped;
      logic [8:0] queue;
      if (s_depth_valid !== 1'b1 || s_depth_ready !== 1'b1 || in_reset) return;
      samples_taken++;
      queue = s_depth_queue;
      stepped = controller.sample(queue, s_depth_value);
      if (!stepped) return;
      steps_taken++;
      writes.push_back('{cycle + FAIR_DELAY, int'(queue[8:6]), queue[5:0], controller.fair_of(queue),
                         controller.state[queue]});
      // When the 512th queue is taken in R - 18, the last cycle before the close,
      // depth_ready still falls in R - 17.
      if (controller.distinct == ALL_QUEUES) begin
        if (cycle + 1 < ready_until) ready_until = cycle + 1;
        sweeps_completed++;
      end
    endfunction

    function void check_core();
      int slot;
      slot = int'(cycle % RING);
      for (int p = 0; p < PIPES; p++) begin
        logic [11:0] want;
        logic [11:0] seen;
        want = expected[slot][p];
        seen = {s_dec_valid[p], s_dec_drop[p], s_dec_tag[p]};
        expected[slot][p] = '0;
        if (want[11] && cycle >= settle_until) begin
          if (want[10]) begin
            drops[p] = drops[p] + 64'd1;
            drop_total++;
          end
          if (seen === want && cycle - issued[slot][p] > largest_latency) largest_latency = cycle - issued[slot][p];
        end
        if (cycle < free_until) continue;
        if (cycle < settle_until) begin
          if (seen === 12'd0) continue;
          if (want[11] && seen[11] === 1'b1 && seen[9:0] === want[9:0]) continue;
        end
        if (seen !== want) begin
          fail($sformatf("pipe %0d decision expected valid %0d drop %0d tag 0x%03h (descriptor of cycle %0d), seen valid %b drop %b tag 0x%03h",
                         p, want[11], want[10], want[9:0], issued[slot][p], seen[11], seen[10], seen[9:0]));
        end
      end
      if (cycle >= ready_free_until) begin
        logic want_ready;
        want_ready = released && current_r >= 0 && cycle >= current_r && cycle <= ready_until;
        if (s_depth_ready !== want_ready) begin
          fail($sformatf("depth_ready expected %0d, seen %b (R %0d, open until %0d, next R %0d, release %0d)",
                         want_ready, s_depth_ready, current_r, ready_until, next_r, release_cycle));
        end
      end
    endfunction

    function void account();
      int index;
      for (int p = 0; p < PIPES; p++) begin
        if (s_dec_valid[p] === 1'b1) begin
          decisions++;
          if (cycle >= window_from && cycle <= window_to) window_decisions++;
        end
      end
      index = int'(cycle % HISTORY);
      for (int p = 0; p < PIPES; p++) history_drops[index][p] = drops[p];
      history_overruns[index] = 32'(controller.overruns);
      history_probe_share[index] = controller.probe_share;
      history_probe_depth[index] = controller.probe_depth;
    endfunction

    // ==================================================================
    // CORE STIMULUS
    // ==================================================================

    function void make_flows(input int count, input int queues, input int len_low, input int len_high);
      flow_count = count;
      for (int p = 0; p < PIPES; p++) begin
        for (int f = 0; f < count; f++) begin
          int low;
          flow_sig[p][f] = random.next64();
          flow_queue[p][f] = 6'(f % queues);
          low = random.range(len_low, len_high);
          flow_len_low[p][f] = low;
          flow_len_high[p][f] = random.range(low, len_high);
        end
      end
    endfunction

    function void drive_core();
      bit edge_ok;
      logic [7:0] fraction;
      edge_ok = released && desc_started && cycle >= ready_from && cycle < next_r - EPOCH_LEAD - 1;
      fraction = edge_ok ? fraction_now() : 8'd0;
      for (int p = 0; p < PIPES; p++) begin
        int f;
        bit send;
        if (directed[p].size() > 0) begin
          directed_t item;
          bit placed;
          int units;
          item = directed[p].pop_front();
          units = directed_units(slices[p], item, edge_ok, desc_epoch, fraction, desc_enable, placed);
          if (item.valid && item.edge_mode != EDGE_NONE) probes_total++;
          if (placed) probes_placed++;
          o_desc_valid[p] = item.valid;
          o_desc_sig[p] = item.sig;
          o_desc_queue[p] = item.queue;
          o_desc_len[p] = length_for(units, slices[p].random_state[5:0]);
          o_desc_tag[p] = next_tag[p];
          if (item.valid) next_tag[p] = next_tag[p] + 10'd1;
          continue;
        end
        send = flow_count > 0 && traffic_percent > 0 && random.chance(32'(traffic_percent));
        if (focus_pipe == p) send = 1'b1;
        o_desc_valid[p] = send;
        if (send) begin
          f = (focus_pipe == p) ? focus_flow : int'(random.below(32'(flow_count)));
          o_desc_sig[p] = flow_sig[p][f];
          o_desc_queue[p] = flow_queue[p][f];
          o_desc_len[p] = 14'(random.range(flow_len_low[p][f], flow_len_high[p][f]));
          o_desc_tag[p] = next_tag[p];
          next_tag[p] = next_tag[p] + 10'd1;
        end else begin
          o_desc_sig[p] = random.next64();
          o_desc_queue[p] = 6'(random.next());
          o_desc_len[p] = 14'(random.next());
          o_desc_tag[p] = 10'(random.next());
        end
      end
      drive_depth();
    endfunction

    function void build_depth_list();
      logic [8:0] order [ALL_QUEUES];
      depth_list.delete();
      for (int q = 0; q < ALL_QUEUES; q++) order[q] = 9'(q);
      for (int q = ALL_QUEUES - 1; q > 0; q--) begin
        int other;
        logic [8:0] swap;
        other = int'(random.below(32'(q + 1)));
        swap = order[q];
        order[q] = order[other];
        order[other] = swap;
      end
      if (focus_pipe >= 0) begin
        logic [8:0] focus;
        focus = {3'(focus_pipe), flow_queue[focus_pipe][focus_flow]};
        for (int q = 0; q < ALL_QUEUES; q++) begin
          if (order[q] == focus) begin
            order[q] = order[FOCUS_POSITION];
            order[FOCUS_POSITION] = focus;
          end
        end
      end
      if (lead_queue >= 0) begin
        for (int q = 1; q < ALL_QUEUES; q++) begin
          if (order[q] == 9'(lead_queue)) begin
            order[q] = order[0];
            order[0] = 9'(lead_queue);
          end
        end
      end
      for (int q = missing; q < ALL_QUEUES; q++) begin
        sample_t s;
        if (held_queue >= 0 && order[q] == 9'(held_queue)) continue;
        s.queue = order[q];
        s.depth = 20'(random.range(depth_low, depth_high));
        if (depth_spread > 0) s.depth = depth_center[s.queue[2:0]] + 20'(random.range(-depth_spread, depth_spread));
        depth_list.push_back(s);
        if (repeat_percent > 0 && random.chance(32'(repeat_percent))) begin
          s.queue = order[random.range(missing, q)];
          s.depth = 20'(random.range(depth_low, depth_high));
          depth_list.push_back(s);
        end
      end
      // A few repeats at the end meet the cycle right after the sweep completes.
      for (int i = 0; i < 3 && repeat_percent > 0; i++) begin
        sample_t s;
        s.queue = order[random.range(missing, ALL_QUEUES - 1)];
        s.depth = 20'(random.range(depth_low, depth_high));
        depth_list.push_back(s);
      end
    endfunction

    function void drive_depth();
      if (depth_taken && offered_from_list && depth_list.size() > 0) void'(depth_list.pop_front());
      depth_taken = 1'b0;
      offered_from_list = 1'b0;
      if (depth_on && s_depth_ready === 1'b1 && !ready_before) build_depth_list();
      ready_before = (s_depth_ready === 1'b1);
      o_depth_valid = 1'b0;
      o_depth_queue = 9'(random.next());
      o_depth_value = 20'(random.next());
      if (cycle == scheduled_cycle) begin
        o_depth_valid = 1'b1;
        o_depth_queue = 9'(held_queue);
        o_depth_value = scheduled_depth;
        return;
      end
      if (depth_plan.size() > 0 && depth_plan[0].cycle < cycle) begin
        fail($sformatf("bench: depth sample planned for cycle %0d was not offered", depth_plan[0].cycle));
        depth_plan.delete();
      end
      if (depth_plan.size() > 0 && depth_plan[0].cycle == cycle) begin
        timed_sample_t planned;
        planned = depth_plan.pop_front();
        o_depth_valid = 1'b1;
        o_depth_queue = planned.queue;
        o_depth_value = planned.depth;
        return;
      end
      if (!depth_on || depth_list.size() == 0) return;
      if (cycle >= stall_from && cycle < stall_to) return;
      if (!random.chance(32'(depth_percent))) return;
      o_depth_valid = 1'b1;
      o_depth_queue = depth_list[0].queue;
      o_depth_value = depth_list[0].depth;
      offered_from_list = 1'b1;
    endfunction

    // Offer one sample at the head of the stream.
    function void offer_first(input logic [8:0] queue, input logic [19:0] depth);
      sample_t s;
      s.queue = queue;
      s.depth = depth;
      depth_list.push_front(s);
    endfunction

    // ==================================================================
    // FABRIC SIDE
    // ==================================================================

    function int core_reset_status();
      if (hcycle - rst_change_hcycle <= CORE_RESET_SEEN) return FREE;
      return (last_rst_seen === 1'b1) ? 0 : 1;
    endfunction

    function int busy_status(input int k);
      if (!commands[k].open || commands[k].seen_low) return 0;
      if (hcycle - commands[k].accepted_hcycle <= BUSY_MIN && !commands[k].disturbed) return 1;
      if (hcycle > commands[k].free_until) begin
        commands[k].open = 1'b0;
        if (k == 1 && !commands[k].disturbed) snap_must_be_new = 1'b1;
        return 0;
      end
      return FREE;
    endfunction

    function int aborted_status(input int k);
      if (commands[k].aborted == 1 && hcycle < commands[k].aborted_from) return FREE;
      return commands[k].aborted;
    endfunction

    function void fabric_reset();
      registers = default_config();
      data_state = 0;
      data_error = 0;
      for (int k = 0; k < 2; k++) begin
        if (commands[k].open && !commands[k].seen_low) begin
          commands[k].disturbed = 1'b1;
          commands[k].free_until = hcycle + BUSY_LIMIT;
        end
        commands[k].aborted = 0;
      end
      // The copy is cleared and a snapshot in flight is withdrawn, so nothing loads later.
      for (int w = 0; w < SNAPSHOT_WORDS; w++) begin
        snap_old[w] = '0;
        snap_old_known[w] = 1'b1;
      end
      snap_pending = 1'b0;
      snap_pre = 1'b1;
      snap_must_be_new = 1'b0;
    endfunction

    function void fabric_edge();
      if (f_rst_n !== last_rst_seen) begin
        last_rst_seen = f_rst_n;
        rst_change_hcycle = hcycle;
      end
      if (f_hresetn !== 1'b1) begin
        if (hcycle >= hfree_until && in_hreset && (f_hreadyout !== 1'b1 || f_hresp !== 1'b0)) begin
          fail($sformatf("during hresetn expected hreadyout 1 hresp 0, seen %b %b", f_hreadyout, f_hresp));
        end
        fabric_reset();
        in_hreset = 1'b1;
        edge_hready = 1'b1;
        hcycle++;
        return;
      end
      if (in_hreset) begin
        release_hcycle = hcycle;
        first_taken_hcycle = -1;
      end
      in_hreset = 1'b0;
      edge_hready = f_hready;
      data_phase();
      address_phase();
      hcycle++;
    endfunction

    function void data_phase();
      case (data_state)
        0: begin
          if (f_hreadyout !== 1'b1 || f_hresp !== 1'b0) begin
            fail($sformatf("idle bus expected hreadyout 1 hresp 0, seen %b %b", f_hreadyout, f_hresp));
          end
        end
        1: begin
          if (data_error == FREE) data_error = (f_hresp === 1'b1) ? 1 : 0;
          if (data_error == 1) begin
            if (f_hreadyout !== 1'b0 || f_hresp !== 1'b1) begin
              fail($sformatf("%s 0x%03h expected the first ERROR cycle, seen hreadyout %b hresp %b",
                             data_write ? "write" : "read", data_offset, f_hreadyout, f_hresp));
            end
            data_state = 3;
            ahb_errors++;
            last_error = 1'b1;
          end else begin
            if (f_hreadyout !== 1'b1 || f_hresp !== 1'b0) begin
              fail($sformatf("%s 0x%03h expected OKAY, seen hreadyout %b hresp %b",
                             data_write ? "write" : "read", data_offset, f_hreadyout, f_hresp));
            end
            ahb_okay++;
            last_error = 1'b0;
            if (data_write) register_write(data_offset, f_hwdata);
            else register_read(data_offset, f_hrdata);
            data_state = 0;
          end
        end
        3: begin
          if (f_hreadyout !== 1'b1 || f_hresp !== 1'b1) begin
            fail($sformatf("0x%03h expected the second ERROR cycle, seen hreadyout %b hresp %b", data_offset,
                           f_hreadyout, f_hresp));
          end
          data_state = 0;
        end
        default: data_state = 0;
      endcase
    endfunction

    // Returns -1 for an unmapped offset, 0 for read-write, 1 for read-only, 2 for a command.
    function int decode(input logic [11:0] offset);
      if (offset[1:0] != 2'b00) return -1;
      if (offset <= REG_PROBE) return 0;
      if (offset == REG_COMMIT || offset == REG_SNAPSHOT) return 2;
      if (offset <= REG_PROBE_DEPTH) return 1;
      if (offset >= REG_CLASS && offset < REG_CLASS + 12'h080) return (offset[3:2] == 2'd3) ? -1 : 0;
      if (offset >= REG_DROPS && offset < REG_DROPS + 12'h040) return 1;
      return -1;
    endfunction

    function int either(input int a, input int b);
      if (a == 1 || b == 1) return 1;
      if (a == FREE || b == FREE) return FREE;
      return 0;
    endfunction

    function void address_phase();
      logic [11:0] offset;
      int kind;
      int error;
      if (!(f_hsel === 1'b1 && f_htrans[1] === 1'b1 && f_hready === 1'b1)) return;
      if (first_taken_hcycle < 0) first_taken_hcycle = hcycle;
      offset = f_haddr[11:0];
      kind = decode(offset);
      error = (kind < 0 || f_hsize !== 3'd2 || (f_hwrite && kind == 1)) ? 1 : 0;
      if (error == 0 && kind == 2 && f_hwrite) begin
        int k;
        k = (offset == REG_COMMIT) ? 0 : 1;
        error = either(error, busy_status(k));
        error = either(error, core_reset_status());
        if (data_state == 1 && data_error == 0 && data_write && data_offset == offset) begin
          error = either(error, f_hwdata[0] ? 1 : FREE);
        end
      end
      data_state = 1;
      data_error = error;
      data_offset = offset;
      data_write = f_hwrite;
    endfunction

    function logic [31:0] clamp_interval(input logic [5:0] value);
      if (value < 6'd4) return 32'd4;
      if (value > 6'd35) return 32'd35;
      return 32'(value);
    endfunction

    function void register_write(input logic [11:0] offset, input logic [31:0] data);
      case (offset)
        REG_CONTROL: registers.enable = data[0];
        REG_INTERVAL: registers.interval = 6'(clamp_interval(data[5:0]));
        REG_FAIR_MIN: registers.fair_min = data[15:0];
        REG_FAIR_MAX: registers.fair_max = data[15:0];
        REG_PROBE: registers.probe = data[8:0];
        REG_COMMIT: if (data[0]) start_command(0);
        REG_SNAPSHOT: if (data[0]) start_command(1);
        default: begin
          if (offset >= REG_CLASS && offset < REG_CLASS + 12'h080) begin
            int k;
            k = int'((offset - REG_CLASS) >> 4);
            case (offset[3:2])
              2'd0: registers.gain_a[k] = data[15:0];
              2'd1: registers.gain_b[k] = data[15:0];
              2'd2: registers.reference[k] = data[19:0];
              default: ;
            endcase
          end
        end
      endcase
    endfunction

    function void start_command(input int k);
      bit doomed;
      doomed = in_reset || f_rst_n !== 1'b1;
      commands[k].open = 1'b1;
      commands[k].disturbed = doomed;
      commands[k].seen_low = 1'b0;
      commands[k].accepted_hcycle = hcycle;
      commands[k].accepted_cycle = cycle;
      commands[k].accepted_time = $realtime;
      commands[k].free_until = hcycle + BUSY_LIMIT;
      commands[k].aborted = 0;
      if (doomed) begin
        commands[k].aborted = 1;
        commands[k].aborted_from = hcycle + CORE_RESET_SEEN;
      end
      if (k == 0) begin
        if (!doomed) commits.push_back('{registers, cycle});
      end else begin
        settle_snapshot();
        if (!doomed) begin
          snap_pending = 1'b1;
          snap_must_be_new = 1'b0;
          snap_from = cycle;
          snap_pre = 1'b1;
          for (int i = 0; i < SNAPSHOT_WINDOW; i++) snap_post[i] = 1'b1;
          for (int w = 0; w < SNAPSHOT_WORDS; w++) snap_read_new[w] = 1'b0;
        end
      end
    endfunction

    // The copy that a new snapshot starts from: words read since the last one
    // completed are known, the others are taken from their first read.
    function void settle_snapshot();
      if (!snap_pending) return;
      for (int w = 0; w < SNAPSHOT_WORDS; w++) begin
        if (snap_read_new[w]) begin
          snap_old[w] = snap_last_read[w];
          snap_old_known[w] = 1'b1;
        end else if (!(snap_pre && snap_old_known[w])) begin
          snap_old_known[w] = 1'b0;
        end
      end
      snap_pending = 1'b0;
    endfunction

    function int snapshot_word(input logic [11:0] offset);
      if (offset >= REG_DROPS) return int'((offset - REG_DROPS) >> 2);
      if (offset == REG_OVERRUNS) return 16;
      if (offset == REG_PROBE_SHARE) return 17;
      if (offset == REG_PROBE_DEPTH) return 18;
      return -1;
    endfunction

    // Whether a snapshot frozen at cycle frozen gives value in word w.
    function bit snapshot_matches(input longint frozen, input int w, input logic [31:0] value);
      if (w < 16) begin
        logic [63:0] count;
        count = history_drops[int'(frozen % HISTORY)][w / 2];
        return value === ((w % 2 == 1) ? count[63:32] : count[31:0]);
      end
      if (w == 16) begin
        for (int d = 0; d <= OVERRUN_SLACK; d++) begin
          if (frozen + d < cycle && value === history_overruns[int'((frozen + d) % HISTORY)]) return 1'b1;
        end
        return 1'b0;
      end
      for (int d = 0; d <= PROBE_SLACK; d++) begin
        if (frozen - d >= 0) begin
          if (w == 17 && value === 32'(history_probe_share[int'((frozen - d) % HISTORY)])) return 1'b1;
          if (w == 18 && value === 32'(history_probe_depth[int'((frozen - d) % HISTORY)])) return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void snapshot_read(input int w, input logic [31:0] value);
      bit pre;
      bit any;
      if (!snap_pending) begin
        if (!snap_old_known[w]) begin
          snap_old[w] = value;
          snap_old_known[w] = 1'b1;
        end else if (value !== snap_old[w]) begin
          fail($sformatf("snapshot word %0d read 0x%08h, expected 0x%08h from the last snapshot", w, value,
                         snap_old[w]));
        end
        return;
      end
      if (cycle - snap_from > HISTORY - 2 * SNAPSHOT_WINDOW) begin
        fail("bench: snapshot read too long after its command to check");
        return;
      end
      pre = snap_pre && !snap_must_be_new && (!snap_old_known[w] || value === snap_old[w]);
      any = pre;
      for (int i = 0; i < SNAPSHOT_WINDOW; i++) begin
        longint frozen;
        frozen = snap_from + i;
        snap_post[i] = (snap_post[i] || snap_pre) && frozen < cycle && snapshot_matches(frozen, w, value);
        if (snap_post[i]) any = 1'b1;
      end
      snap_pre = pre;
      if (!pre) begin
        snap_read_new[w] = 1'b1;
        snap_last_read[w] = value;
      end
      if (!any) begin
        logic [63:0] count;
        count = (w < 16) ? history_drops[int'((cycle - 1) % HISTORY)][w / 2] : 64'd0;
        fail($sformatf("snapshot word %0d read 0x%08h: neither the previous snapshot (0x%08h%s) nor one frozen in cycles %0d..%0d with the other words read (slice count now %0d)",
                       w, value, snap_old[w], snap_old_known[w] ? "" : ", unknown", snap_from,
                       snap_from + SNAPSHOT_WINDOW - 1, count));
        snap_pre = 1'b1;
        for (int i = 0; i < SNAPSHOT_WINDOW; i++) snap_post[i] = 1'b1;
      end
    endfunction

    function void register_read(input logic [11:0] offset, input logic [31:0] value);
      logic [31:0] want;
      logic [31:0] care;
      int w;
      last_read = value;
      w = snapshot_word(offset);
      if (w >= 0) begin
        snapshot_read(w, value);
        return;
      end
      care = '1;
      case (offset)
        REG_CONTROL: want = 32'(registers.enable);
        REG_INTERVAL: want = 32'(registers.interval);
        REG_FAIR_MIN: want = 32'(registers.fair_min);
        REG_FAIR_MAX: want = 32'(registers.fair_max);
        REG_PROBE: want = 32'(registers.probe);
        REG_COMMIT: want = '0;
        REG_SNAPSHOT: want = '0;
        REG_STATUS: begin
          int status [5];
          status[0] = busy_status(0);
          status[1] = busy_status(1);
          status[2] = core_reset_status();
          status[3] = aborted_status(0);
          status[4] = aborted_status(1);
          want = '0;
          for (int b = 0; b < 5; b++) begin
            if (status[b] == FREE) care[b] = 1'b0;
            else want[b] = 1'(status[b]);
          end
          for (int k = 0; k < 2; k++) begin
            if (status[k] == FREE && value[k] === 1'b0) begin
              commands[k].seen_low = 1'b1;
              if (k == 1 && !commands[k].disturbed) snap_must_be_new = 1'b1;
            end
            if (status[3 + k] == FREE && commands[k].aborted == FREE && value[3 + k] !== 1'bx) begin
              commands[k].aborted = int'(value[3 + k]);
            end
          end
        end
        default: begin
          int k;
          k = int'((offset - REG_CLASS) >> 4);
          case (offset[3:2])
            2'd0: want = 32'(registers.gain_a[k]);
            2'd1: want = 32'(registers.gain_b[k]);
            default: want = 32'(registers.reference[k]);
          endcase
        end
      endcase
      if ((value & care) !== (want & care)) begin
        fail($sformatf("read 0x%03h returned 0x%08h, expected 0x%08h (mask 0x%08h)", offset, value, want, care));
      end
    endfunction

    // ==================================================================
    // FABRIC STIMULUS
    // ==================================================================

    function transfer_t idle_transfer();
      transfer_t t;
      t.select = random.chance(50);
      t.trans = 2'(random.below(2));
      t.address = random.next();
      t.write = random.chance(50);
      t.size = 3'(random.next());
      t.data = random.next();
      return t;
    endfunction

    function void ahb_push(input bit write, input logic [11:0] offset, input logic [31:0] data);
      transfer_t t;
      t.select = 1'b1;
      t.trans = random.chance(50) ? 2'b10 : 2'b11;
      t.address = {random.next()} & 32'hFFFF_F000 | 32'(offset);
      t.write = write;
      t.size = 3'd2;
      t.data = data;
      transfers.push_back(t);
    endfunction

    function void ahb_raw(input transfer_t t);
      transfers.push_back(t);
    endfunction

    function bit ahb_pending();
      return transfers.size() > 0 || address_busy || data_busy;
    endfunction

    // Called at the hclk falling edge, with the ready of the last rising edge.
    function void drive_fabric();
      if (edge_hready === 1'b1) begin
        data_busy = address_busy;
        data_item = address_item;
        if (transfers.size() > 0) begin
          address_item = transfers.pop_front();
          address_busy = 1'b1;
        end else begin
          address_item = idle_transfer();
          address_item.trans = 2'(random.below(2));
          address_busy = 1'b0;
        end
        o_hwdata = (data_busy && data_item.write) ? data_item.data : random.next();
      end
      o_hsel = address_item.select;
      o_haddr = address_item.address;
      o_htrans = address_item.trans;
      o_hwrite = address_item.write;
      o_hsize = address_item.size;
      o_hburst = 3'(random.next());
      o_hprot = 4'(random.next());
      o_hmastlock = random.chance(10);
    endfunction

    // ==================================================================
    // DIRECTED SKETCH CASES
    // ==================================================================

    // Flow b meets flow a in one row only and flow c in all the others, and c is
    // the heavier. The estimate of b is then a's count, and a wrong index bit in
    // any row that tells b from its partner there leaves b with its own count.
    function void hash_case(input int p, input int row, input logic [5:0] queue);
      logic [63:0] a;
      logic [63:0] b;
      logic [63:0] c;
      logic [ROWS-1:0][9:0] index_a;
      logic [ROWS-1:0][9:0] index_b;
      logic [ROWS-1:0][9:0] index_c;
      bit solved_b;
      bit solved_c;
      a = random.next64();
      index_a = indices_of(a);
      for (int r = 0; r < ROWS; r++) index_b[r] = (r == row) ? index_a[r] : 10'(random.next());
      b = signature_for(index_b, random.next64(), solved_b);
      for (int r = 0; r < ROWS; r++) index_c[r] = (r == row) ? 10'(random.next()) : index_b[r];
      c = signature_for(index_c, random.next64(), solved_c);
      if (!solved_b || !solved_c) fail("bench: no signature solves a collision case");
      for (int j = 0; j < 64; j++) begin
        if (a[j] != b[j]) hash_cover[p][row][j] = 1'b1;
        for (int r = 0; r < ROWS; r++) begin
          if (r != row && b[j] != c[j]) hash_cover[p][r][j] = 1'b1;
        end
      end
      for (int i = 0; i < 6; i++) directed[p].push_back(directed_packet(a, queue, 250, EDGE_NONE));
      for (int i = 0; i < 12; i++) directed[p].push_back(directed_packet(c, queue, 250, EDGE_NONE));
      for (int i = 0; i < 2; i++) directed[p].push_back(directed_packet(b, queue, 1, EDGE_AT));
    endfunction

    // Flow h[r] meets the probe flow in row r only, so the probe's row counts
    // are set one by one, close together, with the smallest in a random row.
    function void minimum_case(input int p, input logic [5:0] queue);
      logic [63:0] probe;
      logic [ROWS-1:0][9:0] index_probe;
      int smallest;
      int base;
      bit unsolved;
      probe = random.next64();
      index_probe = indices_of(probe);
      smallest = int'(random.below(ROWS));
      base = random.range(1, 100);
      unsolved = 1'b0;
      for (int row = 0; row < ROWS; row++) begin
        logic [ROWS-1:0][9:0] index_heavy;
        logic [63:0] heavy;
        bit solved;
        int target;
        for (int r = 0; r < ROWS; r++) index_heavy[r] = (r == row) ? index_probe[r] : 10'(random.next());
        heavy = signature_for(index_heavy, random.next64(), solved);
        if (!solved) unsolved = 1'b1;
        target = (row == smallest) ? base : base + 1 + int'(random.below(1 << random.below(7)));
        directed[p].push_back(directed_packet(heavy, queue, target, EDGE_NONE));
      end
      if (unsolved) fail("bench: no signature solves a minimum case");
      for (int i = 0; i < 3; i++) directed[p].push_back(directed_packet(probe, queue, 1, EDGE_BELOW));
    endfunction

    // Flow a is heavy, and every light flow a ^ D, with D from the kernel basis,
    // counts in a's counter in every row.
    function void collision_case(input int p, input logic [5:0] queue);
      logic [63:0] heavy;
      heavy = random.next64();
      for (int k = 0; k < kernel_size; k++) begin
        for (int r = 0; r < ROWS; r++) begin
          if (slices[p].index(r, heavy ^ kernel[k]) != slices[p].index(r, heavy)) begin
            fail($sformatf("bench: kernel vector %0d moves row %0d", k, r));
          end
        end
      end
      for (int i = 0; i < COLLISION_HEAVY_PACKETS; i++) begin
        directed[p].push_back(directed_packet(heavy, queue, COLLISION_HEAVY_UNITS, EDGE_NONE));
      end
      for (int round = 0; round < COLLISION_LIGHT_PACKETS; round++) begin
        for (int k = 0; k < kernel_size; k++) begin
          directed[p].push_back(directed_packet(heavy ^ kernel[k], queue, 1, EDGE_NONE));
        end
      end
    endfunction

    // Number of recorded decisions of pipe p that the model gives otherwise,
    // starting from an empty sketch and the recorded random state.
    function int replay(input int p, input slice_model model);
      int differ;
      differ = 0;
      model.reset(3'(p));
      model.random_state = replay_seed[p];
      for (int i = 0; i < replay_log[p].size(); i++) begin
        decision_t d;
        replay_t item;
        item = replay_log[p][i];
        model.fair[item.queue] = item.fair;
        d = model.descriptor(item.sig, item.queue, item.len, 10'd0, item.fraction, item.enable);
        if (d.drop != item.drop) differ++;
      end
      return differ;
    endfunction

    // Every single mask bit that a kernel vector reaches must change some
    // decision of the recorded traffic in every pipe.
    function void collision_self_test();
      int fewest;
      int most;
      int trials;
      int decisions_logged;
      int drops_logged;
      if (trial == null) trial = new(3'd0);
      fewest = -1;
      most = 0;
      trials = 0;
      decisions_logged = 0;
      drops_logged = 0;
      for (int p = 0; p < PIPES; p++) begin
        int differ;
        decisions_logged += replay_log[p].size();
        for (int i = 0; i < replay_log[p].size(); i++) drops_logged += int'(replay_log[p][i].drop);
        differ = replay(p, trial);
        if (differ != 0) fail($sformatf("bench: replay of pipe %0d differs in %0d decisions", p, differ));
        for (int r = 0; r < ROWS; r++) begin
          for (int b = 0; b < 10; b++) begin
            for (int j = 0; j < 64; j++) begin
              if (!kernel_bits[j]) continue;
              trial.masks[r][b][j] = !trial.masks[r][b][j];
              differ = replay(p, trial);
              trial.masks[r][b][j] = !trial.masks[r][b][j];
              trials++;
              if (fewest < 0 || differ < fewest) fewest = differ;
              if (differ > most) most = differ;
              if (differ == 0) begin
                fail($sformatf("bench: mask bit %0d of row %0d index bit %0d changes no decision in pipe %0d", j, r,
                               b, p));
              end
            end
          end
        end
      end
      $display("collisions: kernel of dimension %0d reaches %0d of 64 signature bits; %0d decisions, %0d drops; each of %0d single-bit mask changes alters %0d to %0d decisions",
               kernel_size, $countones(kernel_bits), decisions_logged, drops_logged, trials, fewest, most);
    endfunction

    function int hash_coverage();
      int covered;
      covered = 0;
      for (int p = 0; p < PIPES; p++) begin
        for (int r = 0; r < ROWS; r++) begin
          for (int j = 0; j < 64; j++) covered += int'(hash_cover[p][r][j]);
        end
      end
      return covered;
    endfunction

    // ==================================================================
    // RESULT
    // ==================================================================

    function void summary(input string name);
      $display("%s: %0d cycles, %0d decisions, %0d drops, %0d samples (%0d steps), %0d intervals (%0d sweeps completed, %0d overruns), AHB %0d OKAY %0d ERROR",
               name, cycle, decisions, drop_total, samples_taken, steps_taken, interval_starts.size(),
               sweeps_completed, controller.overruns, ahb_okay, ahb_errors);
    endfunction

  endclass

endpackage
