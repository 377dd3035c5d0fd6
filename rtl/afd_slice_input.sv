// Input register, random source and unit count of a slice.
module afd_slice_input
  import afd_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic [2:0]            slice_id,
  input  logic                  accept,         // ctl_ready as seen in cycle 0
  input  logic                  desc_valid,
  input  logic [SIG_W-1:0]      desc_sig,
  input  logic [QUEUE_W-1:0]    desc_queue,
  input  logic [LEN_W-1:0]      desc_len,
  input  logic [TAG_W-1:0]      desc_tag,
  input  logic [EPOCH_W-1:0]    ctl_epoch,
  input  logic [FRACTION_W-1:0] ctl_fraction,
  input  logic                  ctl_drop_enable,
  output logic                  valid,
  output logic [SIG_W-1:0]      sig,
  output logic [QUEUE_W-1:0]    queue,
  output logic [UNITS_W-1:0]    units,
  output logic [15:0]           draw,
  output logic [TAG_W-1:0]      tag,
  output logic [EPOCH_W-1:0]    epoch,
  output logic [FRACTION_W-1:0] fraction,
  output logic                  drop_enable
);

  logic                 pin_valid;
  logic [LEN_W-1:0]     length;
  logic [2:0]           identity;
  logic [31:0]          seed;
  logic [31:0]          random_state;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    if (reset)
      pin_valid <= 1'b0;
    else
      pin_valid <= desc_valid;
  end

  always_ff @(posedge clk) begin
    sig <= desc_sig;
    queue <= desc_queue;
    length <= desc_len;
    tag <= desc_tag;
    epoch <= ctl_epoch;
    fraction <= ctl_fraction;
    drop_enable <= ctl_drop_enable;
    identity <= slice_id;
  end

  assign valid = pin_valid && accept;

  // RANDOM SOURCE
  // The seed is picked from eight constants so that the reset value of the
  // state costs a few gates a bit rather than a multiplier.
  always_comb begin
    seed = SEED_BASE;
    for (int id = 1; id < 8; id++) begin
      if (identity == 3'(id))
        seed = SEED_BASE + 32'(id) * SEED_STEP;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      random_state <= seed;
    else if (valid)
      random_state <= xorshift(random_state);
  end

  // UNITS AND DRAW
  assign units = UNITS_W'(((LEN_W + 1)'(length) + (LEN_W + 1)'(random_state[5:0])) >> 6);
  assign draw = random_state[31:16];

endmodule
