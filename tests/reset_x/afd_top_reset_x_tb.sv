// Four-state check that no top output is unknown after both resets from power-up.
module afd_top_reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import afd_pkg::*;
  import afd_top_pkg::*;

  localparam realtime CLK_PERIOD = 1.149ns;
  localparam realtime HCLK_PERIOD = 2.5ns;
  localparam realtime HCLK_OFFSET = 0.31ns;     // asynchronous to clk
  localparam int RESET_CYCLES = 8;
  localparam int HRESET_CYCLES = 2;
  localparam int CHECK_CYCLES = 1200;

  // CLOCKS
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #(CLK_PERIOD / 2) clk = !clk;

  initial begin
    #(HCLK_OFFSET);
    forever #(HCLK_PERIOD / 2) hclk = !hclk;
  end

  // DUT
  // Under RESET_X_UNDRIVEN depth_valid is never driven and stays X, so that the
  // check can be seen to fail.
  logic                            rst_n = 1'b0;
  logic                            hresetn = 1'b0;
  logic [SLICES-1:0]               desc_valid = '0;
  logic [SLICES-1:0][SIG_W-1:0]    desc_sig = '0;
  logic [SLICES-1:0][QUEUE_W-1:0]  desc_queue = '0;
  logic [SLICES-1:0][LEN_W-1:0]    desc_len = '0;
  logic [SLICES-1:0][TAG_W-1:0]    desc_tag = '0;
`ifdef RESET_X_UNDRIVEN
  logic                            depth_valid;
`else
  logic                            depth_valid = 1'b0;
`endif
  logic [QUEUE_ID_W-1:0]           depth_queue = '0;
  logic [DEPTH_W-1:0]              depth_value = '0;
  logic                            ahb_hsel = 1'b0;
  logic [31:0]                     ahb_haddr = '0;
  logic [1:0]                      ahb_htrans = '0;
  logic                            ahb_hwrite = 1'b0;
  logic [2:0]                      ahb_hsize = 3'b010;
  logic [31:0]                     ahb_hwdata = '0;
  logic                            scan_en = 1'b0;
  logic                            test_mode = 1'b0;
  logic [SCAN_W-1:0]               scan_in = '0;

  logic [SLICES-1:0]               dec_valid;
  logic [SLICES-1:0]               dec_drop;
  logic [SLICES-1:0][TAG_W-1:0]    dec_tag;
  logic                            depth_ready;
  logic                            ahb_hreadyout;
  logic                            ahb_hresp;
  logic [31:0]                     ahb_hrdata;
  logic [SCAN_W-1:0]               scan_out;

  // The block is the only slave, so the bus's hready is its own hreadyout.
  wire                             ahb_hready = ahb_hreadyout;

  afd_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .desc0_valid   (desc_valid[0]),
    .desc0_sig     (desc_sig[0]),
    .desc0_queue   (desc_queue[0]),
    .desc0_len     (desc_len[0]),
    .desc0_tag     (desc_tag[0]),
    .dec0_valid    (dec_valid[0]),
    .dec0_drop     (dec_drop[0]),
    .dec0_tag      (dec_tag[0]),
    .desc1_valid   (desc_valid[1]),
    .desc1_sig     (desc_sig[1]),
    .desc1_queue   (desc_queue[1]),
    .desc1_len     (desc_len[1]),
    .desc1_tag     (desc_tag[1]),
    .dec1_valid    (dec_valid[1]),
    .dec1_drop     (dec_drop[1]),
    .dec1_tag      (dec_tag[1]),
    .desc2_valid   (desc_valid[2]),
    .desc2_sig     (desc_sig[2]),
    .desc2_queue   (desc_queue[2]),
    .desc2_len     (desc_len[2]),
    .desc2_tag     (desc_tag[2]),
    .dec2_valid    (dec_valid[2]),
    .dec2_drop     (dec_drop[2]),
    .dec2_tag      (dec_tag[2]),
    .desc3_valid   (desc_valid[3]),
    .desc3_sig     (desc_sig[3]),
    .desc3_queue   (desc_queue[3]),
    .desc3_len     (desc_len[3]),
    .desc3_tag     (desc_tag[3]),
    .dec3_valid    (dec_valid[3]),
    .dec3_drop     (dec_drop[3]),
    .dec3_tag      (dec_tag[3]),
    .desc4_valid   (desc_valid[4]),
    .desc4_sig     (desc_sig[4]),
    .desc4_queue   (desc_queue[4]),
    .desc4_len     (desc_len[4]),
    .desc4_tag     (desc_tag[4]),
    .dec4_valid    (dec_valid[4]),
    .dec4_drop     (dec_drop[4]),
    .dec4_tag      (dec_tag[4]),
    .desc5_valid   (desc_valid[5]),
    .desc5_sig     (desc_sig[5]),
    .desc5_queue   (desc_queue[5]),
    .desc5_len     (desc_len[5]),
    .desc5_tag     (desc_tag[5]),
    .dec5_valid    (dec_valid[5]),
    .dec5_drop     (dec_drop[5]),
    .dec5_tag      (dec_tag[5]),
    .desc6_valid   (desc_valid[6]),
    .desc6_sig     (desc_sig[6]),
    .desc6_queue   (desc_queue[6]),
    .desc6_len     (desc_len[6]),
    .desc6_tag     (desc_tag[6]),
    .dec6_valid    (dec_valid[6]),
    .dec6_drop     (dec_drop[6]),
    .dec6_tag      (dec_tag[6]),
    .desc7_valid   (desc_valid[7]),
    .desc7_sig     (desc_sig[7]),
    .desc7_queue   (desc_queue[7]),
    .desc7_len     (desc_len[7]),
    .desc7_tag     (desc_tag[7]),
    .dec7_valid    (dec_valid[7]),
    .dec7_drop     (dec_drop[7]),
    .dec7_tag      (dec_tag[7]),
    .depth_valid   (depth_valid),
    .depth_queue   (depth_queue),
    .depth_value   (depth_value),
    .depth_ready   (depth_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hmastlock (1'b0),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RESETS
  // Both resets start at power-up and last the specification's minimum.
  // hresetn ends first, so the bus runs while the core is still in reset. The
  // bus master below releases hresetn, so that its first transfer is in the
  // first cycle after the reset.
  int clk_edges = 0;
  int hclk_edges = 0;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n)
      clk_edges <= clk_edges + 1;
  end

  always @(posedge hclk) begin
    if (hresetn)
      hclk_edges <= hclk_edges + 1;
  end

  // DESCRIPTORS AND DEPTH STREAM
  // Valid from the start, so that whatever is offered during reset and the
  // table sweep must be ignored. Depth samples walk through the queues, so
  // a sweep fills and depth_ready falls within the run.
  always @(posedge clk) begin
    for (int pipe = 0; pipe < SLICES; pipe++) begin
      desc_valid[pipe] <= $urandom_range(3) != 0;
      desc_sig[pipe] <= $urandom_range(1) ? {32'h9e37_79b9, 32'($urandom_range(7))} : {$urandom, $urandom};
      desc_queue[pipe] <= QUEUE_W'($urandom_range(7));
      desc_len[pipe] <= LEN_W'($urandom_range(1500, 40));
      desc_tag[pipe] <= TAG_W'($urandom);
    end
`ifndef RESET_X_UNDRIVEN
    depth_valid <= $urandom_range(7) != 0;
`endif
    depth_value <= DEPTH_W'($urandom_range(4096));
    if (depth_valid === 1'b1 && depth_ready === 1'b1)
      depth_queue <= depth_queue + 1'b1;
  end

  // AHB-LITE MASTER
  // One transfer at a time from a fixed list, from the first hclk cycle after
  // hresetn. The first few go back to back, so that commands meet the core
  // reset, and then idle cycles come between. The list walks the register map
  // and includes refused transfers. Outputs are read before the edge's updates.
  typedef struct {
    bit          write;
    logic [11:0] offset;
    logic [31:0] data;
    logic [2:0]  size;
  } transfer_t;

  transfer_t transfers [$];
  transfer_t address_item;
  transfer_t data_item;
  bit        data_phase = 1'b0;
  int        issued = 0;
  int        reads_done = 0;
  int        errors_seen = 0;

  function automatic transfer_t make(bit write, logic [11:0] offset, logic [31:0] data = '0, logic [2:0] size = 3'b010);
    transfer_t item;
    item.write = write;
    item.offset = offset;
    item.data = data;
    item.size = size;
    return item;
  endfunction

  initial begin
    transfers.push_back(make(1, 12'h014, 32'h1));
    transfers.push_back(make(0, 12'h01C));
    transfers.push_back(make(1, 12'h018, 32'h1));
    transfers.push_back(make(0, 12'h01C));
    transfers.push_back(make(0, 12'h000));
    transfers.push_back(make(1, 12'h000, 32'h1));
    transfers.push_back(make(1, 12'h004, 32'h4));
    transfers.push_back(make(1, 12'h00C, 32'h0100));
    transfers.push_back(make(0, 12'h004));
    transfers.push_back(make(0, 12'h04C));
    transfers.push_back(make(0, 12'h000, 32'h0, 3'b001));
    transfers.push_back(make(1, 12'h104, 32'h5));
    for (int repeat_index = 0; repeat_index < 12; repeat_index++) begin
      transfers.push_back(make(0, 12'h01C));
      transfers.push_back(make(1, 12'h014, 32'h1));
      transfers.push_back(make(1, 12'h018, 32'h1));
      transfers.push_back(make(0, 12'h01C));
      transfers.push_back(make(0, 12'h100 + 12'(8 * (repeat_index % SLICES))));
      transfers.push_back(make(0, 12'h104 + 12'(8 * (repeat_index % SLICES))));
      transfers.push_back(make(0, 12'h020));
      transfers.push_back(make(0, 12'h024));
      transfers.push_back(make(0, 12'h028));
      transfers.push_back(make(0, 12'h040 + 12'(16 * (repeat_index % CLASSES))));
      transfers.push_back(make(0, 12'h048 + 12'(16 * (repeat_index % CLASSES))));
    end
  end

  int hreset_edges = 0;

  task automatic issue_next();
    if (transfers.size() != 0 && (issued < 4 || $urandom_range(2) != 0)) begin
      address_item = transfers.pop_front();
      issued++;
      ahb_hsel <= 1'b1;
      ahb_htrans <= 2'b10;
      ahb_haddr <= {20'h4AFD0, address_item.offset};
      ahb_hwrite <= address_item.write;
      ahb_hsize <= address_item.size;
    end else begin
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
    end
  endtask

  always @(posedge hclk) begin
    if (!hresetn) begin
      hreset_edges++;
      data_phase <= 1'b0;
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
      if (hreset_edges == HRESET_CYCLES) begin
        hresetn <= 1'b1;
        issue_next();
      end
    end else if (ahb_hreadyout === 1'b1) begin
      if (data_phase) begin
        if (ahb_hresp === 1'b1) begin
          errors_seen++;
        end else if (!data_item.write) begin
          reads_done++;
          check_read_data();
        end
      end
      data_phase <= ahb_hsel && ahb_htrans[1];
      if (ahb_hsel && ahb_htrans[1]) begin
        data_item = address_item;
        ahb_hwdata <= address_item.data;
      end
      issue_next();
    end else begin
      // First cycle of an ERROR response: the waiting transfer is withdrawn and sent again later.
      if (ahb_hsel && ahb_htrans[1])
        transfers.push_front(address_item);
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
    end
  end

  // CHECK
  // clk outputs are sampled at the falling edge of clk, hreadyout and hresp at
  // the falling edge of hclk. The decision tag and drop are checked always,
  // because they are specified as zero while their valid is low. hrdata is
  // checked only at the end of a read's OKAY data phase. scan_out is left out,
  // because after stitching it shows data that no reset clears.
  string first_name = "";
  string first_when = "";
  int unknown_samples = 0;
  int decisions = 0;
  int ready_cycles = 0;
  bit started_unknown;

  function automatic void note(string name, bit unknown, string when);
    if (unknown) begin
      unknown_samples++;
      if (first_name == "") begin
        first_name = name;
        first_when = when;
      end
    end
  endfunction

  function automatic void check_read_data();
    note($sformatf("ahb_hrdata (read of 0x%03h)", data_item.offset), $isunknown(ahb_hrdata),
         $sformatf("hclk cycle %0d", hclk_edges));
  endfunction

  initial begin
    @(negedge clk);
    started_unknown = $isunknown(dec_valid);
  end

  always @(negedge clk) begin
    if (rst_n && clk_edges >= 1 && clk_edges <= CHECK_CYCLES) begin
      for (int pipe = 0; pipe < SLICES; pipe++) begin
        note($sformatf("dec%0d_valid", pipe), $isunknown(dec_valid[pipe]), $sformatf("clk cycle %0d", clk_edges));
        note($sformatf("dec%0d_drop", pipe), $isunknown(dec_drop[pipe]), $sformatf("clk cycle %0d", clk_edges));
        note($sformatf("dec%0d_tag", pipe), $isunknown(dec_tag[pipe]), $sformatf("clk cycle %0d", clk_edges));
      end
      note("depth_ready", $isunknown(depth_ready), $sformatf("clk cycle %0d", clk_edges));
      for (int pipe = 0; pipe < SLICES; pipe++) begin
        if (dec_valid[pipe] === 1'b1)
          decisions++;
      end
      if (depth_ready === 1'b1)
        ready_cycles++;
    end
  end

  always @(negedge hclk) begin
    if (hresetn && hclk_edges >= 1 && clk_edges <= CHECK_CYCLES) begin
      note("ahb_hreadyout", $isunknown(ahb_hreadyout), $sformatf("hclk cycle %0d", hclk_edges));
      note("ahb_hresp", $isunknown(ahb_hresp), $sformatf("hclk cycle %0d", hclk_edges));
    end
  end

  // VERDICT
  // The run must also see decisions, a sweep and register reads, or it proves
  // nothing about them.
  initial begin
    wait (clk_edges == CHECK_CYCLES + 1);
    $display("reset_x afd_top: %0d clk cycles checked, %0d unknown samples, %0d decisions, %0d cycles with depth_ready, %0d reads, %0d errors",
             CHECK_CYCLES, unknown_samples, decisions, ready_cycles, reads_done, errors_seen);
    if (!started_unknown) begin
      $error("dec0_valid was known before the first clock edge, so the state did not start unknown");
      $display("RESET-X FAIL afd_top: the simulation did not start from X");
    end else if (first_name != "") begin
      $error("%s is unknown in %s after reset", first_name, first_when);
      $display("RESET-X FAIL afd_top: %s unknown in %s", first_name, first_when);
    end else if (decisions == 0 || ready_cycles == 0 || reads_done == 0 || errors_seen == 0) begin
      $error("the run saw too little traffic to check the outputs");
      $display("RESET-X FAIL afd_top: run too short to check decisions, sweep and reads");
    end else begin
      $display("RESET-X PASS afd_top");
    end
    $finish;
  end

endmodule
