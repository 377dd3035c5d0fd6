// Transaction-level reference model of a slice and of the controller's step.
package afd_model_pkg;

  import afd_pkg::ROWS;

  localparam int LANES = 1024;
  localparam int QUEUES = 64;
  localparam int ALL_QUEUES = 512;
  localparam logic [13:0] COUNT_LIMIT = 14'd16383;
  localparam logic [15:0] FAIR_NO_DROP = 16'hFFFF;
  localparam logic [43:0] STATE_AFTER_RESET = {24'hFFFF00, 20'd0};
  localparam logic [2:0] NETWORK_CONTROL_CLASS = 3'd7;   // queue[2:0] that is never dropped

  typedef struct {
    logic [23:0] share;
    logic [19:0] depth;
  } step_t;

  typedef struct {
    logic       drop;
    logic [9:0] tag;
    logic [8:0] units;
    logic [13:0] estimate;
    logic [15:0] draw;
    logic [15:0] fair;
    logic [7:0] fraction;
    logic       enable;
  } decision_t;

  // RANDOM SOURCE
  function automatic logic [31:0] xorshift32(input logic [31:0] state);
    logic [31:0] s;
    s = state;
    s = s ^ (s << 13);
    s = s ^ (s >> 17);
    s = s ^ (s << 5);
    return s;
  endfunction

  function automatic logic [31:0] random_seed(input logic [2:0] slice_id);
    return 32'h2545_F491 + 32'(slice_id) * 32'h9E37_79B9;
  endfunction

  // HASH
  function automatic logic [63:0] mix64(input logic [63:0] x);
    logic [63:0] z;
    z = x + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [63:0] row_mask(input int row, input int index_bit);
    return mix64(64'(16 * row + index_bit + 1));
  endfunction

  function automatic logic [9:0] row_index(input int row, input logic [63:0] sig);
    logic [9:0] index;
    for (int b = 0; b < 10; b++) begin
      index[b] = ^(sig & row_mask(row, b));
    end
    return index;
  endfunction

  // UNITS, SHARE AND DROP RULE
  function automatic logic [8:0] packet_units(input logic [13:0] len, input logic [31:0] word);
    logic [14:0] sum;
    sum = 15'(len) + 15'(word[5:0]);
    return 9'(sum >> 6);
  endfunction

  function automatic logic [23:0] elapsed_share(input logic [15:0] fair, input logic [7:0] fraction,
                                                input logic [8:0] units);
    longint scaled;
    longint floor;
    scaled = longint'(fair) * (longint'(fraction) + 1);
    floor = (longint'(fair) < longint'(units)) ? longint'(fair) : longint'(units);
    floor = floor * 256;
    return 24'((scaled > floor) ? scaled : floor);
  endfunction

  // Network control traffic is counted in the sketch like any other, but its
  // decision is never a drop.
  function automatic logic droppable(input logic [5:0] queue);
    return queue[2:0] != NETWORK_CONTROL_CLASS;
  endfunction

  function automatic logic drop_rule(input logic enable, input logic [15:0] fair, input logic [7:0] fraction,
                                     input logic [8:0] units, input logic [13:0] estimate,
                                     input logic [15:0] draw);
    longint share;
    share = longint'(elapsed_share(fair, fraction, units));
    if (!enable || fair == FAIR_NO_DROP) return 1'b0;
    if (longint'(estimate) * 256 <= share) return 1'b0;
    return longint'(estimate) * longint'(draw) >= share * 256;
  endfunction

  // CONTROLLER STEP
  function automatic logic [23:0] pi_step(input logic [23:0] share, input logic [19:0] depth,
                                          input logic [19:0] previous, input logic [15:0] gain_a,
                                          input logic [15:0] gain_b, input logic [19:0] reference,
                                          input logic [15:0] fair_min, input logic [15:0] fair_max);
    longint delta;
    longint x;
    delta = longint'(gain_b) * (longint'(previous) - longint'(reference))
          - longint'(gain_a) * (longint'(depth) - longint'(reference));
    x = longint'(share) + (delta >>> 8);
    if (x < longint'(fair_min) * 256) x = longint'(fair_min) * 256;
    if (x > longint'(fair_max) * 256) x = longint'(fair_max) * 256;
    return 24'(x);
  endfunction

  // SLICE
  // Counts are kept per interval generation, which steps whenever a slot's
  // epoch differs from the slot before it, so the model has no 2-bit aliasing.
  class slice_model;
    logic [2:0] id;
    logic [31:0] random_state;
    int unsigned generation;
    logic [1:0] last_epoch;
    longint unsigned accepted;
    logic [63:0] masks [ROWS][10];
    logic [13:0] count [ROWS][LANES];
    int unsigned count_generation [ROWS][LANES];
    logic [15:0] fair [QUEUES];
    logic [43:0] state [QUEUES];

    function new(input logic [2:0] slice_id);
      generation = 0;
      for (int r = 0; r < ROWS; r++) begin
        for (int b = 0; b < 10; b++) begin
          masks[r][b] = row_mask(r, b);
        end
        for (int i = 0; i < LANES; i++) begin
          count[r][i] = '0;
          count_generation[r][i] = 0;
        end
      end
      reset(slice_id);
    endfunction

    function void reset(input logic [2:0] slice_id);
      id = slice_id;
      random_state = random_seed(slice_id);
      generation++;
      last_epoch = 2'd0;
      accepted = 0;
      for (int q = 0; q < QUEUES; q++) begin
        fair[q] = FAIR_NO_DROP;
        state[q] = STATE_AFTER_RESET;
      end
    endfunction

    function logic [9:0] index(input int row, input logic [63:0] sig);
      logic [9:0] value;
      for (int b = 0; b < 10; b++) begin
        value[b] = ^(sig & masks[row][b]);
      end
      return value;
    endfunction

    function void slot(input logic [1:0] epoch);
      if (epoch != last_epoch) generation++;
      last_epoch = epoch;
    endfunction

    function logic [13:0] stored(input int row, input logic [9:0] lane);
      return (count_generation[row][lane] == generation) ? count[row][lane] : 14'd0;
    endfunction

    // Called after slot() of the descriptor's cycle and before the cycle's table write.
    function decision_t descriptor(input logic [63:0] sig, input logic [5:0] queue, input logic [13:0] len,
                                   input logic [9:0] tag, input logic [7:0] fraction, input logic enable);
      return evaluate(sig, queue, len, tag, fraction, enable, 1'b1, generation);
    endfunction

    // The outcome that a descriptor would have if it were the next one, in a slot with this epoch.
    function decision_t peek(input logic [63:0] sig, input logic [5:0] queue, input logic [13:0] len,
                             input logic [1:0] epoch, input logic [7:0] fraction, input logic enable);
      return evaluate(sig, queue, len, 10'd0, fraction, enable, 1'b0,
                      (epoch != last_epoch) ? generation + 1 : generation);
    endfunction

    function decision_t evaluate(input logic [63:0] sig, input logic [5:0] queue, input logic [13:0] len,
                                 input logic [9:0] tag, input logic [7:0] fraction, input logic enable,
                                 input bit update, input int unsigned slot_generation);
      decision_t result;
      logic [31:0] word;
      logic [14:0] sum;
      logic [13:0] updated;
      word = random_state;
      if (update) begin
        random_state = xorshift32(random_state);
        accepted++;
      end
      result.tag = tag;
      result.units = packet_units(len, word);
      result.draw = word[31:16];
      result.fair = fair[queue];
      result.fraction = fraction;
      result.enable = enable;
      result.estimate = COUNT_LIMIT;
      // Indices are formed inline because the simulator's dead-store pass
      // mishandles calls of a class's own methods inside loops.
      for (int r = 0; r < ROWS; r++) begin
        logic [9:0] lane;
        logic [13:0] previous;
        for (int b = 0; b < 10; b++) lane[b] = ^(sig & masks[r][b]);
        previous = (count_generation[r][lane] == slot_generation) ? count[r][lane] : 14'd0;
        sum = 15'(previous) + 15'(result.units);
        updated = (sum > 15'(COUNT_LIMIT)) ? COUNT_LIMIT : sum[13:0];
        if (update) begin
          count[r][lane] = updated;
          count_generation[r][lane] = slot_generation;
        end
        if (updated < result.estimate) result.estimate = updated;
      end
      result.drop = droppable(queue) && drop_rule(enable, result.fair, fraction, result.units, result.estimate,
                                                  result.draw);
      return result;
    endfunction

    function void write(input logic [5:0] queue, input logic [15:0] fair_word, input logic [43:0] state_word);
      fair[queue] = fair_word;
      state[queue] = state_word;
    endfunction

    function logic [43:0] read(input logic [5:0] queue);
      return state[queue];
    endfunction

    // Count of a flow in the current interval, for statistics.
    function logic [13:0] estimate_of(input logic [63:0] sig);
      logic [13:0] value;
      value = COUNT_LIMIT;
      for (int r = 0; r < ROWS; r++) begin
        logic [9:0] lane;
        logic [13:0] c;
        for (int b = 0; b < 10; b++) lane[b] = ^(sig & masks[r][b]);
        c = (count_generation[r][lane] == generation) ? count[r][lane] : 14'd0;
        if (c < value) value = c;
      end
      return value;
    endfunction
  endclass

  // CONTROLLER
  class controller_model;
    logic [15:0] gain_a [8];
    logic [15:0] gain_b [8];
    logic [19:0] reference [8];
    logic [15:0] fair_min;
    logic [15:0] fair_max;
    logic [8:0] probe;
    logic drop_enable;
    logic [5:0] interval;
    logic [43:0] state [ALL_QUEUES];
    bit updated [ALL_QUEUES];
    int distinct;
    bit sweep_open;
    int unsigned overruns;
    logic [23:0] probe_share;
    logic [19:0] probe_depth;

    function new();
      reset();
    endfunction

    function void defaults();
      for (int c = 0; c < 8; c++) begin
        gain_a[c] = 16'h0100;
        gain_b[c] = 16'h00C0;
        reference[c] = 20'h00400;
      end
      fair_min = 16'h0004;
      fair_max = 16'h3FFF;
      probe = 9'd0;
      drop_enable = 1'b0;
      interval = 6'd32;
    endfunction

    function void reset();
      defaults();
      for (int q = 0; q < ALL_QUEUES; q++) begin
        state[q] = STATE_AFTER_RESET;
        updated[q] = 1'b0;
      end
      distinct = 0;
      sweep_open = 1'b0;
      overruns = 0;
      probe_share = '0;
      probe_depth = '0;
    endfunction

    function void interval_start();
      if (sweep_open) overruns++;
      for (int q = 0; q < ALL_QUEUES; q++) updated[q] = 1'b0;
      distinct = 0;
      sweep_open = 1'b1;
    endfunction

    // Returns 1 when the sample steps its queue, 0 when it is discarded.
    function bit sample(input logic [8:0] queue, input logic [19:0] depth);
      logic [2:0] class_index;
      logic [23:0] share;
      if (!sweep_open || updated[queue]) return 1'b0;
      updated[queue] = 1'b1;
      distinct++;
      if (distinct == ALL_QUEUES) sweep_open = 1'b0;
      class_index = queue[2:0];
      share = pi_step(state[queue][43:20], depth, state[queue][19:0], gain_a[class_index],
                      gain_b[class_index], reference[class_index], fair_min, fair_max);
      state[queue] = {share, depth};
      if (queue == probe) begin
        probe_share = share;
        probe_depth = depth;
      end
      return 1'b1;
    endfunction

    function logic [15:0] fair_of(input logic [8:0] queue);
      return state[queue][43:28];
    endfunction
  endclass

endpackage
