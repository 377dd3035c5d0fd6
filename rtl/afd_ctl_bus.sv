// Channel buses between the controller and the slices, registered every two slices.
module afd_ctl_bus
  import afd_pkg::*;
  import afd_top_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic [EPOCH_W-1:0]                epoch,
  input  logic [FRACTION_W-1:0]             fraction,
  input  logic                              drop_enable,
  input  logic                              write_valid,
  input  logic [QUEUE_ID_W-1:0]             write_queue,
  input  logic [STATE_W-1:0]                write_state,
  input  logic                              read_valid,
  input  logic [QUEUE_ID_W-1:0]             read_queue,
  output logic                              return_valid,
  output logic [STATE_W-1:0]                return_state,

  output logic [SLICES-1:0][EPOCH_W-1:0]    slice_epoch,
  output logic [SLICES-1:0][FRACTION_W-1:0] slice_fraction,
  output logic [SLICES-1:0]                 slice_drop_enable,
  output logic [SLICES-1:0]                 slice_write_valid,
  output logic [SLICES-1:0][QUEUE_W-1:0]    slice_write_queue,
  output logic [SLICES-1:0][STATE_W-1:0]    slice_write_state,
  output logic [SLICES-1:0]                 slice_read_valid,
  output logic [SLICES-1:0][QUEUE_W-1:0]    slice_read_queue,
  input  logic [SLICES-1:0]                 slice_state_valid,
  input  logic [SLICES-1:0][STATE_W-1:0]    slice_state_data
);

  localparam int TIMING_W = EPOCH_W + FRACTION_W + 1;
  localparam int WRITE_W = QUEUE_ID_W + STATE_W;
  localparam int PAIR_WRITE_W = QUEUE_W + STATE_W;

  // Pair k takes tap k, which is the controller's register for pair 0 and the channel
  // register above pair k-1 for the others.
  logic [PAIRS-1:0][TIMING_W-1:0]   timing_tap;
  logic [PAIRS-1:0]                 write_valid_tap;
  logic [PAIRS-1:0][WRITE_W-1:0]    write_tap;
  logic [PAIRS-1:0]                 read_valid_tap;
  logic [PAIRS-1:0][QUEUE_ID_W-1:0] read_tap;

  logic [PAIRS-1:0]              return_valid_chain;
  logic [PAIRS-1:0][STATE_W-1:0] return_chain;

  // CHANNEL REGISTERS
  assign timing_tap[0] = {epoch, fraction, drop_enable};
  assign write_valid_tap[0] = write_valid;
  assign write_tap[0] = {write_queue, write_state};
  assign read_valid_tap[0] = read_valid;
  assign read_tap[0] = read_queue;

  for (genvar k = 1; k < PAIRS; k++) begin : g_channel
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        timing_tap[k] <= '0;
        write_valid_tap[k] <= 1'b0;
        read_valid_tap[k] <= 1'b0;
      end else begin
        timing_tap[k] <= timing_tap[k-1];
        write_valid_tap[k] <= write_valid_tap[k-1];
        read_valid_tap[k] <= read_valid_tap[k-1];
      end
    end

    always_ff @(posedge clk) begin
      write_tap[k] <= write_tap[k-1];
      read_tap[k] <= read_tap[k-1];
    end
  end

  // PAIR REGISTERS
  // Nearer pairs get more registers, so every slice sees the broadcast and its writes in
  // the same cycle. Read requests are padded twice as much, which makes every round trip
  // equal and returns them in request order.
  for (genvar k = 0; k < PAIRS; k++) begin : g_pair
    localparam int DEPTH = PAIRS - k;
    localparam int READ_DEPTH = 2 * (PAIRS - k) - 1;
    localparam logic [2:0] EVEN = 3'(2 * k);
    localparam logic [2:0] ODD = 3'(2 * k + 1);

    logic [TIMING_W-1:0]     timing_pipe [DEPTH];
    logic [1:0]              write_select_pipe [DEPTH];
    logic [PAIR_WRITE_W-1:0] write_pipe [DEPTH];
    logic [1:0]              read_select_pipe [READ_DEPTH];
    logic [QUEUE_W-1:0]      read_pipe [READ_DEPTH];
    logic [QUEUE_ID_W-1:0]   write_queue_tap;
    logic [QUEUE_ID_W-1:0]   read_queue_tap;
    logic [1:0]              write_select;
    logic [1:0]              read_select;

    assign write_queue_tap = write_tap[k][WRITE_W-1:STATE_W];
    assign read_queue_tap = read_tap[k];
    assign write_select[0] = write_valid_tap[k] && write_queue_tap[8:6] == EVEN;
    assign write_select[1] = write_valid_tap[k] && write_queue_tap[8:6] == ODD;
    assign read_select[0] = read_valid_tap[k] && read_queue_tap[8:6] == EVEN;
    assign read_select[1] = read_valid_tap[k] && read_queue_tap[8:6] == ODD;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        for (int stage = 0; stage < DEPTH; stage++) begin
          timing_pipe[stage] <= '0;
          write_select_pipe[stage] <= '0;
        end
        for (int stage = 0; stage < READ_DEPTH; stage++) begin
          read_select_pipe[stage] <= '0;
        end
      end else begin
        timing_pipe[0] <= timing_tap[k];
        write_select_pipe[0] <= write_select;
        read_select_pipe[0] <= read_select;
        for (int stage = 1; stage < DEPTH; stage++) begin
          timing_pipe[stage] <= timing_pipe[stage-1];
          write_select_pipe[stage] <= write_select_pipe[stage-1];
        end
        for (int stage = 1; stage < READ_DEPTH; stage++) begin
          read_select_pipe[stage] <= read_select_pipe[stage-1];
        end
      end
    end

    always_ff @(posedge clk) begin
      write_pipe[0] <= {write_queue_tap[QUEUE_W-1:0], write_tap[k][STATE_W-1:0]};
      read_pipe[0] <= read_queue_tap[QUEUE_W-1:0];
      for (int stage = 1; stage < DEPTH; stage++) begin
        write_pipe[stage] <= write_pipe[stage-1];
      end
      for (int stage = 1; stage < READ_DEPTH; stage++) begin
        read_pipe[stage] <= read_pipe[stage-1];
      end
    end

    for (genvar side = 0; side < 2; side++) begin : g_slice
      assign {slice_epoch[2*k+side], slice_fraction[2*k+side], slice_drop_enable[2*k+side]} = timing_pipe[DEPTH-1];
      assign slice_write_valid[2*k+side] = write_select_pipe[DEPTH-1][side];
      assign {slice_write_queue[2*k+side], slice_write_state[2*k+side]} = write_pipe[DEPTH-1];
      assign slice_read_valid[2*k+side] = read_select_pipe[READ_DEPTH-1][side];
      assign slice_read_queue[2*k+side] = read_pipe[READ_DEPTH-1];
    end
  end

  // RETURN CHAIN
  // Slices drive zero when they have nothing to return, so the returns are ORed.
  for (genvar k = 0; k < PAIRS; k++) begin : g_return
    logic               upstream_valid;
    logic [STATE_W-1:0] upstream_state;

    if (k == PAIRS - 1) begin : g_last
      assign upstream_valid = 1'b0;
      assign upstream_state = '0;
    end else begin : g_inner
      assign upstream_valid = return_valid_chain[k+1];
      assign upstream_state = return_chain[k+1];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        return_valid_chain[k] <= 1'b0;
      end else begin
        return_valid_chain[k] <= slice_state_valid[2*k] || slice_state_valid[2*k+1] || upstream_valid;
      end
    end

    always_ff @(posedge clk) begin
      return_chain[k] <= slice_state_data[2*k] | slice_state_data[2*k+1] | upstream_state;
    end
  end

  assign return_valid = return_valid_chain[0];
  assign return_state = return_chain[0];

endmodule
