// Scan shift through the four chains of the slice netlist.
module afd_slice_scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime PERIOD = 10ns;
  localparam int CHAINS = 4;

  // CLOCK
  logic clk = 1'b0;

  always #(PERIOD / 2) clk = !clk;

  // DUT
  // Shift mode holds scan_en and test_mode high and every other input low,
  // reset included, because the chain flip-flops have no reset pin.
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  afd_slice dut (
    .clk             (clk),
    .rst_n           (1'b0),
    .slice_id        (3'd0),
    .desc_valid      (1'b0),
    .desc_sig        (64'd0),
    .desc_queue      (6'd0),
    .desc_len        (14'd0),
    .desc_tag        (10'd0),
    .dec_valid       (),
    .dec_drop        (),
    .dec_tag         (),
    .ctl_epoch       (2'd0),
    .ctl_fraction    (8'd0),
    .ctl_drop_enable (1'b0),
    .ctl_write_valid (1'b0),
    .ctl_write_queue (6'd0),
    .ctl_write_fair  (16'd0),
    .ctl_write_state (44'd0),
    .ctl_read_valid  (1'b0),
    .ctl_read_queue  (6'd0),
    .ctl_state_valid (),
    .ctl_state_data  (),
    .ctl_drop        (),
    .ctl_ready       (),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // CHECK
  scan_shift_check #(
    .CHAINS (CHAINS),
    .LEVEL  ("afd_slice")
  ) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
