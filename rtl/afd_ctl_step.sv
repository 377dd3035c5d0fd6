// Proportional-integral step of one queue's share, pipelined over five stages.
module afd_ctl_step
  import afd_pkg::*;
  import afd_top_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  step_config_t          active,

  input  logic                  return_valid,
  input  logic [STATE_W-1:0]    return_state,
  input  logic [QUEUE_ID_W-1:0] step_queue,
  input  logic [DEPTH_W-1:0]    step_depth,

  output logic                  write_valid,
  output logic [QUEUE_ID_W-1:0] write_queue,
  output logic [STATE_W-1:0]    write_state,
  output logic [SHARE_W-1:0]    probe_share,
  output logic [DEPTH_W-1:0]    probe_depth
);

  localparam int ERROR_W = DEPTH_W + 1;
  localparam int PART_W = ERROR_W + 8;
  localparam int DELTA_W = ERROR_W + GAIN_W + 1;
  localparam int SUM_W = DELTA_W - 8 + 1;

  // Fields that ride along with the arithmetic. The clamps and the probe match are taken
  // in the first stage with the gains, so a step never mixes two configurations.
  typedef struct packed {
    logic [QUEUE_ID_W-1:0] queue_id;
    logic [DEPTH_W-1:0]    depth;
    logic [FAIR_W-1:0]     fair_min;
    logic [FAIR_W-1:0]     fair_max;
    logic                  probe;
  } carry_t;

  logic [2:0]         class_id;
  logic [DEPTH_W-1:0] previous_depth;
  logic [SHARE_W-1:0] previous_share;
  logic [DEPTH_W-1:0] qref;

  logic [3:0]                valid;
  carry_t                    carry [4];
  logic [SHARE_W-1:0]        share_1;
  logic [SHARE_W-1:0]        share_2;
  logic [SHARE_W-1:0]        share_3;
  logic signed [ERROR_W-1:0] error_now;
  logic signed [ERROR_W-1:0] error_before;
  logic [GAIN_W-1:0]         gain_a;
  logic [GAIN_W-1:0]         gain_b;
  logic signed [PART_W-1:0]  part_a_low;
  logic signed [PART_W-1:0]  part_a_high;
  logic signed [PART_W-1:0]  part_b_low;
  logic signed [PART_W-1:0]  part_b_high;
  logic signed [DELTA_W-1:0] delta;
  logic signed [SUM_W-1:0]   sum;
  logic signed [SUM_W-1:0]   lower;
  logic signed [SUM_W-1:0]   upper;
  logic                      below;
  logic                      above;
  logic                      crossed;
  logic [SHARE_W-1:0]        share_new;

  assign class_id = step_queue[2:0];
  assign previous_depth = return_state[DEPTH_W-1:0];
  assign previous_share = return_state[STATE_W-1:DEPTH_W];
  assign qref = active.qref[class_id];

  // VALID PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      write_valid <= 1'b0;
    end else begin
      valid <= {valid[2:0], return_valid};
      write_valid <= valid[3];
    end
  end

  always_ff @(posedge clk) begin
    carry[0].queue_id <= step_queue;
    carry[0].depth <= step_depth;
    carry[0].fair_min <= active.fair_min;
    carry[0].fair_max <= active.fair_max;
    carry[0].probe <= step_queue == active.probe_queue;
    for (int stage = 1; stage < 4; stage++) begin
      carry[stage] <= carry[stage-1];
    end
  end

  // STAGE 1: DEPTH ERRORS AND GAINS
  always_ff @(posedge clk) begin
    error_now <= $signed({1'b0, step_depth}) - $signed({1'b0, qref});
    error_before <= $signed({1'b0, previous_depth}) - $signed({1'b0, qref});
    gain_a <= active.gain_a[class_id];
    gain_b <= active.gain_b[class_id];
    share_1 <= previous_share;
  end

  // STAGE 2: PARTIAL PRODUCTS
  // Each gain is split into bytes so that a stage holds an 8 x 21 multiply.
  always_ff @(posedge clk) begin
    part_a_low <= $signed({1'b0, gain_a[7:0]}) * error_now;
    part_a_high <= $signed({1'b0, gain_a[15:8]}) * error_now;
    part_b_low <= $signed({1'b0, gain_b[7:0]}) * error_before;
    part_b_high <= $signed({1'b0, gain_b[15:8]}) * error_before;
    share_2 <= share_1;
  end

  // STAGE 3: DELTA
  always_ff @(posedge clk) begin
    delta <= (DELTA_W'(part_b_high) <<< 8) + DELTA_W'(part_b_low)
           - (DELTA_W'(part_a_high) <<< 8) - DELTA_W'(part_a_low);
    share_3 <= share_2;
  end

  // STAGE 4: NEW SHARE BEFORE THE CLAMP
  always_ff @(posedge clk) begin
    sum <= SUM_W'($signed({1'b0, share_3})) + SUM_W'(delta >>> 8);
  end

  // STAGE 5: CLAMP
  // The upper clamp is applied last, so fair_max wins when it is below fair_min.
  assign lower = SUM_W'($signed({1'b0, carry[3].fair_min, 8'h00}));
  assign upper = SUM_W'($signed({1'b0, carry[3].fair_max, 8'h00}));
  assign below = sum < lower;
  assign above = sum > upper;
  assign crossed = lower > upper;

  always_comb begin
    if (above || (below && crossed)) begin
      share_new = upper[SHARE_W-1:0];
    end else if (below) begin
      share_new = lower[SHARE_W-1:0];
    end else begin
      share_new = sum[SHARE_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    write_queue <= carry[3].queue_id;
    write_state <= {share_new, carry[3].depth};
  end

  // PROBE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_share <= '0;
      probe_depth <= '0;
    end else if (valid[3] && carry[3].probe) begin
      probe_share <= share_new;
      probe_depth <= carry[3].depth;
    end
  end

endmodule
