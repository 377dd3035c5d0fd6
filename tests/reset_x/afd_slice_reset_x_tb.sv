// Four-state check that no slice output is unknown after a reset from power-up.
module afd_slice_reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import afd_pkg::*;

  localparam realtime PERIOD = 1.149ns;
  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 400;
  // Writes start once the table sweep is over, so that they are not ignored.
  localparam int WRITES_FROM = 80;
  localparam int EPOCH_STEP_AT = 250;

  // CLOCK
  logic clk = 1'b0;

  always #(PERIOD / 2) clk = !clk;

  // DUT
  // Every input is a variable that the bench drives from time 0. Under
  // RESET_X_UNDRIVEN the drop enable is never driven and stays X, so that the
  // check can be seen to fail.
  logic                    rst_n = 1'b0;
  logic [2:0]              slice_id = 3'd5;
  logic                    desc_valid = 1'b0;
  logic [SIG_W-1:0]        desc_sig = '0;
  logic [QUEUE_W-1:0]      desc_queue = '0;
  logic [LEN_W-1:0]        desc_len = '0;
  logic [TAG_W-1:0]        desc_tag = '0;
  logic [EPOCH_W-1:0]      ctl_epoch = '0;
  logic [FRACTION_W-1:0]   ctl_fraction = '0;
`ifdef RESET_X_UNDRIVEN
  logic                    ctl_drop_enable;
`else
  logic                    ctl_drop_enable = 1'b1;
`endif
  logic                    ctl_write_valid = 1'b0;
  logic [QUEUE_W-1:0]      ctl_write_queue = '0;
  logic [FAIR_W-1:0]       ctl_write_fair = '0;
  logic [STATE_W-1:0]      ctl_write_state = '0;
  logic                    ctl_read_valid = 1'b0;
  logic [QUEUE_W-1:0]      ctl_read_queue = '0;
  logic                    scan_en = 1'b0;
  logic                    test_mode = 1'b0;
  logic [SLICE_CHAINS-1:0] scan_in = '0;

  logic                    dec_valid;
  logic                    dec_drop;
  logic [TAG_W-1:0]        dec_tag;
  logic                    ctl_state_valid;
  logic [STATE_W-1:0]      ctl_state_data;
  logic                    ctl_drop;
  logic                    ctl_ready;
  logic [SLICE_CHAINS-1:0] scan_out;

  afd_slice dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .slice_id        (slice_id),
    .desc_valid      (desc_valid),
    .desc_sig        (desc_sig),
    .desc_queue      (desc_queue),
    .desc_len        (desc_len),
    .desc_tag        (desc_tag),
    .dec_valid       (dec_valid),
    .dec_drop        (dec_drop),
    .dec_tag         (dec_tag),
    .ctl_epoch       (ctl_epoch),
    .ctl_fraction    (ctl_fraction),
    .ctl_drop_enable (ctl_drop_enable),
    .ctl_write_valid (ctl_write_valid),
    .ctl_write_queue (ctl_write_queue),
    .ctl_write_fair  (ctl_write_fair),
    .ctl_write_state (ctl_write_state),
    .ctl_read_valid  (ctl_read_valid),
    .ctl_read_queue  (ctl_read_queue),
    .ctl_state_valid (ctl_state_valid),
    .ctl_state_data  (ctl_state_data),
    .ctl_drop        (ctl_drop),
    .ctl_ready       (ctl_ready),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // STIMULUS
  // Edge n is the n-th clk edge with rst_n high. Descriptors are valid in most
  // cycles from the start, so the ones sent during reset and the sweep must be
  // ignored without leaving X behind. A few flows repeat so that rows forward,
  // and small fair words make decisions depend on the sketch.
  int edge_count = 0;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n)
      edge_count <= edge_count + 1;
  end

  always @(posedge clk) begin
    desc_valid <= $urandom_range(3) != 0;
    desc_sig <= $urandom_range(1) ? {32'h5bd1_e995, 32'($urandom_range(7))} : {$urandom, $urandom};
    desc_queue <= QUEUE_W'($urandom_range(7));
    desc_len <= LEN_W'($urandom_range(1500, 40));
    desc_tag <= TAG_W'($urandom);
    ctl_read_valid <= edge_count >= WRITES_FROM && $urandom_range(3) == 0;
    ctl_read_queue <= QUEUE_W'($urandom);
    ctl_write_valid <= edge_count >= WRITES_FROM && edge_count < WRITES_FROM + 16;
    ctl_write_queue <= QUEUE_W'(edge_count - WRITES_FROM);
    ctl_write_fair <= FAIR_W'($urandom_range(24, 2));
    ctl_write_state <= STATE_W'({$urandom, $urandom});
    ctl_fraction <= FRACTION_W'(edge_count);
    if (edge_count == EPOCH_STEP_AT)
      ctl_epoch <= ctl_epoch + 1'b1;
  end

  // CHECK
  // Outputs are sampled at the falling edge. The data outputs are checked too,
  // because they are specified as zero while their valid is low. scan_out is
  // left out: once the chains are stitched it shows the last flip-flop of a
  // chain, which may hold data that no reset clears.
  string first_name = "";
  int first_cycle = -1;
  int unknown_cycles = 0;
  int decisions = 0;
  int drops = 0;

  function automatic void note(string name, bit unknown);
    if (unknown && first_name == "") begin
      first_name = name;
      first_cycle = edge_count;
    end
  endfunction

  // The run is meaningless unless the outputs start unknown.
  bit started_unknown;

  initial begin
    @(negedge clk);
    started_unknown = $isunknown(dec_valid);
  end

  always @(negedge clk) begin
    if (rst_n && edge_count >= 1 && edge_count <= CHECK_CYCLES) begin
      if ($isunknown({dec_valid, dec_drop, dec_tag, ctl_state_valid, ctl_state_data, ctl_drop, ctl_ready}))
        unknown_cycles++;
      note("dec_valid", $isunknown(dec_valid));
      note("dec_drop", $isunknown(dec_drop));
      note("dec_tag", $isunknown(dec_tag));
      note("ctl_state_valid", $isunknown(ctl_state_valid));
      note("ctl_state_data", $isunknown(ctl_state_data));
      note("ctl_drop", $isunknown(ctl_drop));
      note("ctl_ready", $isunknown(ctl_ready));
      if (dec_valid === 1'b1)
        decisions++;
      if (dec_drop === 1'b1)
        drops++;
    end
  end

  // VERDICT
  // The run must also see the sweep end and decisions come out, or it proves
  // nothing about them.
  initial begin
    wait (edge_count == CHECK_CYCLES + 1);
    $display("reset_x afd_slice: %0d cycles checked, %0d with an unknown output, %0d decisions, %0d drops",
             CHECK_CYCLES, unknown_cycles, decisions, drops);
    if (!started_unknown) begin
      $error("dec_valid was known before the first clock edge, so the state did not start unknown");
      $display("RESET-X FAIL afd_slice: the simulation did not start from X");
    end else if (first_name != "") begin
      $error("%s is unknown in cycle %0d after reset", first_name, first_cycle);
      $display("RESET-X FAIL afd_slice: %s unknown in cycle %0d", first_name, first_cycle);
    end else if (ctl_ready !== 1'b1 || decisions == 0 || drops == 0) begin
      $error("the run ended with ctl_ready %b, %0d decisions and %0d drops", ctl_ready, decisions, drops);
      $display("RESET-X FAIL afd_slice: run too short to check decisions");
    end else begin
      $display("RESET-X PASS afd_slice");
    end
    $finish;
  end

endmodule
