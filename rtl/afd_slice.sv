// Hardened slice of the fair dropping block, one for each egress pipe.
module afd_slice
  import afd_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [2:0]              slice_id,

  input  logic                    desc_valid,
  input  logic [SIG_W-1:0]        desc_sig,
  input  logic [QUEUE_W-1:0]      desc_queue,
  input  logic [LEN_W-1:0]        desc_len,
  input  logic [TAG_W-1:0]        desc_tag,

  output logic                    dec_valid,
  output logic                    dec_drop,
  output logic [TAG_W-1:0]        dec_tag,

  input  logic [EPOCH_W-1:0]      ctl_epoch,
  input  logic [FRACTION_W-1:0]   ctl_fraction,
  input  logic                    ctl_drop_enable,
  input  logic                    ctl_write_valid,
  input  logic [QUEUE_W-1:0]      ctl_write_queue,
  input  logic [FAIR_W-1:0]       ctl_write_fair,
  input  logic [STATE_W-1:0]      ctl_write_state,
  input  logic                    ctl_read_valid,
  input  logic [QUEUE_W-1:0]      ctl_read_queue,
  output logic                    ctl_state_valid,
  output logic [STATE_W-1:0]      ctl_state_data,
  output logic                    ctl_drop,
  output logic                    ctl_ready,

  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out
);

  logic                         reset_pin_n;
  logic                         reset;
  logic                         accept;

  logic                         valid;
  logic [SIG_W-1:0]             sig;
  logic [QUEUE_W-1:0]           queue;
  logic [UNITS_W-1:0]           units;
  logic [15:0]                  draw;
  logic [TAG_W-1:0]             tag;
  logic [EPOCH_W-1:0]           epoch;
  logic [FRACTION_W-1:0]        fraction;
  logic                         drop_enable;
  logic                         droppable;

  logic [ROWS-1:0][COUNT_W-1:0] row_counts;
  logic [COUNT_W-1:0]           estimate;
  logic [FAIR_W-1:0]            fair;
  logic [SHARE_W-1:0]           share;
  logic                         eligible;
  logic                         drop;
  logic                         unused_test;

  // RESET PIN REGISTER
  always_ff @(posedge clk) begin
    reset_pin_n <= rst_n;
  end

  assign reset = !reset_pin_n;

  // CYCLE 1
  afd_slice_input u_input (
    .clk             (clk),
    .reset           (reset),
    .slice_id        (slice_id),
    .accept          (accept),
    .desc_valid      (desc_valid),
    .desc_sig        (desc_sig),
    .desc_queue      (desc_queue),
    .desc_len        (desc_len),
    .desc_tag        (desc_tag),
    .ctl_epoch       (ctl_epoch),
    .ctl_fraction    (ctl_fraction),
    .ctl_drop_enable (ctl_drop_enable),
    .valid           (valid),
    .sig             (sig),
    .queue           (queue),
    .units           (units),
    .draw            (draw),
    .tag             (tag),
    .epoch           (epoch),
    .fraction        (fraction),
    .drop_enable     (drop_enable)
  );

  // SKETCH ROWS
  for (genvar r = 0; r < ROWS; r++) begin : u_row
    afd_sketch_row #(
      .ROW (r)
    ) u_sketch (
      .clk    (clk),
      .reset  (reset),
      .valid  (valid),
      .sig    (sig),
      .epoch  (epoch),
      .units  (units),
      .count  (row_counts[r])
    );
  end

  afd_slice_minimum #(
    .ROWS (ROWS)
  ) u_minimum (
    .clk      (clk),
    .counts   (row_counts),
    .estimate (estimate)
  );

  // TABLES
  afd_slice_tables u_tables (
    .clk             (clk),
    .reset           (reset),
    .ctl_write_valid (ctl_write_valid),
    .ctl_write_queue (ctl_write_queue),
    .ctl_write_fair  (ctl_write_fair),
    .ctl_write_state (ctl_write_state),
    .ctl_read_valid  (ctl_read_valid),
    .ctl_read_queue  (ctl_read_queue),
    .ctl_state_valid (ctl_state_valid),
    .ctl_state_data  (ctl_state_data),
    .ctl_ready       (ctl_ready),
    .accept          (accept),
    .lookup_valid    (valid),
    .lookup_queue    (queue),
    .fair            (fair)
  );

  // SHARE AND DECISION
  // Network-control traffic is counted in the sketch but never dropped. The
  // class is masked ahead of the share pipeline, so that the exemption changes
  // one register's next state and could be made with spare cells.
  assign droppable = drop_enable && queue[2:0] != CONTROL_CLASS;

  afd_slice_share u_share (
    .clk         (clk),
    .fraction    (fraction),
    .units       (units),
    .drop_enable (droppable),
    .fair        (fair),
    .share       (share),
    .eligible    (eligible)
  );

  afd_slice_decide u_decide (
    .clk      (clk),
    .draw     (draw),
    .estimate (estimate),
    .share    (share),
    .eligible (eligible),
    .drop     (drop)
  );

  afd_slice_output u_output (
    .clk       (clk),
    .reset     (reset),
    .valid     (valid),
    .tag       (tag),
    .drop      (drop),
    .dec_valid (dec_valid),
    .dec_drop  (dec_drop),
    .dec_tag   (dec_tag),
    .ctl_drop  (ctl_drop)
  );

  // SCAN
  // The chains are stitched after placement, so the scan outputs stay low here.
  assign scan_out = '0;
  assign unused_test = ^{scan_en, test_mode, scan_in};

endmodule
