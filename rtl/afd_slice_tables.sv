// Fair and state tables of a slice with their controller port.
module afd_slice_tables
  import afd_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               ctl_write_valid,
  input  logic [QUEUE_W-1:0] ctl_write_queue,
  input  logic [FAIR_W-1:0]  ctl_write_fair,
  input  logic [STATE_W-1:0] ctl_write_state,
  input  logic               ctl_read_valid,
  input  logic [QUEUE_W-1:0] ctl_read_queue,
  output logic               ctl_state_valid,
  output logic [STATE_W-1:0] ctl_state_data,
  output logic               ctl_ready,
  output logic               accept,          // ctl_ready one cycle late
  input  logic               lookup_valid,    // cycle 1
  input  logic [QUEUE_W-1:0] lookup_queue,
  output logic [FAIR_W-1:0]  fair             // cycle 3
);

  localparam logic [SHARE_W-1:0] SHARE_NEVER = {FAIR_NEVER, 8'h00};
  localparam logic [STATE_W-1:0] STATE_RESET = {SHARE_NEVER, DEPTH_W'(0)};

  logic               write_valid1;
  logic [QUEUE_W-1:0] write_queue1;
  logic [FAIR_W-1:0]  write_fair1;
  logic [STATE_W-1:0] write_state1;
  logic               read_valid1;
  logic [QUEUE_W-1:0] read_queue1;

  logic [QUEUE_W:0]   sweep_count;
  logic               sweeping;

  logic               write_valid2;
  logic [QUEUE_W-1:0] write_queue2;
  logic [FAIR_W-1:0]  write_fair2;
  logic [STATE_W-1:0] write_state2;
  logic               read_valid2;
  logic [QUEUE_W-1:0] read_queue2;

  logic [63:0]        fair_word;
  logic               fair_bypass;
  logic [FAIR_W-1:0]  fair_written;

  logic [63:0]        state_word;
  logic               read_valid3;
  logic               state_bypass;
  logic [STATE_W-1:0] state_written;
  logic [STATE_W-1:0] state_current;
  logic               read_valid4;
  logic [STATE_W-1:0] read_data4;
  logic               unused_read_bits;

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid1 <= 1'b0;
      read_valid1 <= 1'b0;
    end else begin
      write_valid1 <= ctl_write_valid;
      read_valid1 <= ctl_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_queue1 <= ctl_write_queue;
    write_fair1 <= ctl_write_fair;
    write_state1 <= ctl_write_state;
    read_queue1 <= ctl_read_queue;
  end

  // RESET SWEEP
  assign sweeping = !sweep_count[QUEUE_W];

  always_ff @(posedge clk) begin
    if (reset)
      sweep_count <= '0;
    else if (sweeping)
      sweep_count <= sweep_count + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ctl_ready <= 1'b0;
      accept <= 1'b0;
    end else begin
      ctl_ready <= !sweeping;
      accept <= ctl_ready;
    end
  end

  // CYCLE 2: WRITE AND READ REQUESTS
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid2 <= 1'b0;
      read_valid2 <= 1'b0;
    end else begin
      write_valid2 <= sweeping || (write_valid1 && accept);
      read_valid2 <= read_valid1 && accept;
    end
  end

  always_ff @(posedge clk) begin
    write_queue2 <= sweeping ? sweep_count[QUEUE_W-1:0] : write_queue1;
    write_fair2 <= sweeping ? FAIR_NEVER : write_fair1;
    write_state2 <= sweeping ? STATE_RESET : write_state1;
    read_queue2 <= read_queue1;
  end

  // FAIR TABLE
  // A read and a write of one entry at the same edge take the written word,
  // because the macro returns unknown bits in that case.
  afd_sram_64x64 u_fair_table (
    .clk           (clk),
    .read_enable   (lookup_valid),
    .read_address  (lookup_queue),
    .read_data     (fair_word),
    .write_enable  (write_valid2),
    .write_address (write_queue2),
    .write_data    (64'(write_fair2)),
    .write_mask    ({64{1'b1}})
  );

  always_ff @(posedge clk) begin
    if (reset)
      fair_bypass <= 1'b0;
    else
      fair_bypass <= write_valid2 && write_queue2 == lookup_queue;
  end

  always_ff @(posedge clk) begin
    fair_written <= write_fair2;
    fair <= fair_bypass ? fair_written : fair_word[FAIR_W-1:0];
  end

  // STATE TABLE
  afd_sram_64x64 u_state_table (
    .clk           (clk),
    .read_enable   (read_valid2),
    .read_address  (read_queue2),
    .read_data     (state_word),
    .write_enable  (write_valid2),
    .write_address (write_queue2),
    .write_data    (64'(write_state2)),
    .write_mask    ({64{1'b1}})
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid3 <= 1'b0;
      state_bypass <= 1'b0;
    end else begin
      read_valid3 <= read_valid2;
      state_bypass <= read_valid2 && write_valid2 && read_queue2 == write_queue2;
    end
  end

  always_ff @(posedge clk) begin
    state_written <= write_state2;
  end

  assign state_current = state_bypass ? state_written : state_word[STATE_W-1:0];

  always_ff @(posedge clk) begin
    if (reset)
      read_valid4 <= 1'b0;
    else
      read_valid4 <= read_valid3;
  end

  always_ff @(posedge clk) begin
    read_data4 <= read_valid3 ? state_current : '0;
  end

  // UNUSED MACRO BITS
  assign unused_read_bits = ^{fair_word[63:FAIR_W], state_word[63:STATE_W]};

  // STATE PORT REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      ctl_state_valid <= 1'b0;
      ctl_state_data <= '0;
    end else begin
      ctl_state_valid <= read_valid4;
      ctl_state_data <= read_data4;
    end
  end

endmodule
