// Depth sample acceptance, record of updated queues and state read requests.
module afd_ctl_sweep
  import afd_pkg::*;
  import afd_top_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  interval_start,

  input  logic                  depth_valid,
  input  logic [QUEUE_ID_W-1:0] depth_queue,
  input  logic [DEPTH_W-1:0]    depth_value,
  output logic                  depth_ready,

  output logic                  read_valid,
  output logic [QUEUE_ID_W-1:0] read_queue,
  output logic [QUEUE_ID_W-1:0] step_queue,
  output logic [DEPTH_W-1:0]    step_depth,
  output logic [OVERRUNS_W-1:0] overruns
);

  localparam int TAKEN_W = $clog2(QUEUES) + 1;
  localparam int WAIT_W = $clog2(OPEN_DELAY + 1);

  logic                  sample_valid;
  logic [QUEUE_ID_W-1:0] sample_queue;
  logic [DEPTH_W-1:0]    sample_depth;
  logic [QUEUES-1:0]     record;
  logic [QUEUES-1:0]     sample_select;
  logic                  accept;
  logic [TAKEN_W-1:0]    taken;
  logic                  sweep_full;
  logic [WAIT_W-1:0]     open_wait;
  logic                  sweep_open;
  logic                  sweep_ready;
  logic                  closing;
  logic                  overrun;
  logic [DEPTH_W-1:0]    request_depth;
  logic [QUEUE_ID_W-1:0] line_queue [ROUND_TRIP];
  logic [DEPTH_W-1:0]    line_depth [ROUND_TRIP];

  // SAMPLE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= depth_valid && depth_ready;
    end
  end

  always_ff @(posedge clk) begin
    sample_queue <= depth_queue;
    sample_depth <= depth_value;
  end

  // RECORD OF UPDATED QUEUES
  // A set bit is set again by a repeat, so the record is written without the lookup.
  assign sample_select = QUEUES'(sample_valid) << sample_queue;
  assign accept = sample_valid && !record[sample_queue];

  always_ff @(posedge clk) begin
    if (!rst_n || sweep_open) begin
      record <= '0;
    end else begin
      record <= record | sample_select;
    end
  end

  // SWEEP
  assign sweep_full = accept && taken == TAKEN_W'(QUEUES - 1);
  assign sweep_open = open_wait == WAIT_W'(1);

  // A sweep closed by an interval start is judged one cycle later, once the sample
  // taken in the start cycle has passed the record, since that sample may end it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closing <= 1'b0;
    end else begin
      closing <= interval_start && depth_ready;
    end
  end

  assign overrun = closing && !sweep_full && taken != TAKEN_W'(QUEUES);

  always_ff @(posedge clk) begin
    if (!rst_n || sweep_open) begin
      taken <= '0;
    end else if (accept) begin
      taken <= taken + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_wait <= '0;
    end else if (interval_start) begin
      open_wait <= WAIT_W'(OPEN_DELAY);
    end else if (open_wait != '0) begin
      open_wait <= open_wait - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_ready <= 1'b0;
    end else if (sweep_open) begin
      sweep_ready <= 1'b1;
    end else if (interval_start || sweep_full) begin
      sweep_ready <= 1'b0;
    end
  end

  // The core reset asserts at once, while the register clears only at the next edge,
  // so the port is gated to take no sample in the cycle in which rst_n falls.
  assign depth_ready = sweep_ready && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overruns <= '0;
    end else if (overrun) begin
      overruns <= overruns + 1'b1;
    end
  end

  // READ REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    read_queue <= sample_queue;
    request_depth <= sample_depth;
  end

  // DELAY LINE TO THE STATE RETURN
  always_ff @(posedge clk) begin
    line_queue[0] <= read_queue;
    line_depth[0] <= request_depth;
    for (int stage = 1; stage < ROUND_TRIP; stage++) begin
      line_queue[stage] <= line_queue[stage-1];
      line_depth[stage] <= line_depth[stage-1];
    end
  end

  assign step_queue = line_queue[ROUND_TRIP-1];
  assign step_depth = line_depth[ROUND_TRIP-1];

endmodule
