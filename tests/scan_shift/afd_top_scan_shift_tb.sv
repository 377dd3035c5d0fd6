// Scan shift through the 36 chains of the top netlist with its eight slices.
module afd_top_scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime PERIOD = 10ns;
  localparam int CHAINS = 36;

  // CLOCK
  // Shift mode runs clk and hclk at the same period, and one waveform drives
  // both, so that every chain shifts at the same edge.
  logic clk = 1'b0;

  always #(PERIOD / 2) clk = !clk;

  // DUT
  // Shift mode holds scan_en and test_mode high and every other input low.
  // Both resets stay asserted, which keeps the reset synchronizers, the only
  // flip-flops with an asynchronous reset, out of the way.
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  afd_top dut (
    .clk           (clk),
    .rst_n         (1'b0),
    .hclk          (clk),
    .hresetn       (1'b0),
    .desc0_valid   (1'b0),
    .desc0_sig     (64'd0),
    .desc0_queue   (6'd0),
    .desc0_len     (14'd0),
    .desc0_tag     (10'd0),
    .dec0_valid    (),
    .dec0_drop     (),
    .dec0_tag      (),
    .desc1_valid   (1'b0),
    .desc1_sig     (64'd0),
    .desc1_queue   (6'd0),
    .desc1_len     (14'd0),
    .desc1_tag     (10'd0),
    .dec1_valid    (),
    .dec1_drop     (),
    .dec1_tag      (),
    .desc2_valid   (1'b0),
    .desc2_sig     (64'd0),
    .desc2_queue   (6'd0),
    .desc2_len     (14'd0),
    .desc2_tag     (10'd0),
    .dec2_valid    (),
    .dec2_drop     (),
    .dec2_tag      (),
    .desc3_valid   (1'b0),
    .desc3_sig     (64'd0),
    .desc3_queue   (6'd0),
    .desc3_len     (14'd0),
    .desc3_tag     (10'd0),
    .dec3_valid    (),
    .dec3_drop     (),
    .dec3_tag      (),
    .desc4_valid   (1'b0),
    .desc4_sig     (64'd0),
    .desc4_queue   (6'd0),
    .desc4_len     (14'd0),
    .desc4_tag     (10'd0),
    .dec4_valid    (),
    .dec4_drop     (),
    .dec4_tag      (),
    .desc5_valid   (1'b0),
    .desc5_sig     (64'd0),
    .desc5_queue   (6'd0),
    .desc5_len     (14'd0),
    .desc5_tag     (10'd0),
    .dec5_valid    (),
    .dec5_drop     (),
    .dec5_tag      (),
    .desc6_valid   (1'b0),
    .desc6_sig     (64'd0),
    .desc6_queue   (6'd0),
    .desc6_len     (14'd0),
    .desc6_tag     (10'd0),
    .dec6_valid    (),
    .dec6_drop     (),
    .dec6_tag      (),
    .desc7_valid   (1'b0),
    .desc7_sig     (64'd0),
    .desc7_queue   (6'd0),
    .desc7_len     (14'd0),
    .desc7_tag     (10'd0),
    .dec7_valid    (),
    .dec7_drop     (),
    .dec7_tag      (),
    .depth_valid   (1'b0),
    .depth_queue   (9'd0),
    .depth_value   (20'd0),
    .depth_ready   (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (32'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hmastlock (1'b0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CHECK
  scan_shift_check #(
    .CHAINS (CHAINS),
    .LEVEL  ("afd_top")
  ) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
