// Top of the fair dropping block: eight slices, the controller, registers and crossings.
module afd_top
  import afd_pkg::*;
  import afd_top_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  hclk,
  input  logic                  hresetn,

  input  logic                  desc0_valid,
  input  logic [SIG_W-1:0]      desc0_sig,
  input  logic [QUEUE_W-1:0]    desc0_queue,
  input  logic [LEN_W-1:0]      desc0_len,
  input  logic [TAG_W-1:0]      desc0_tag,
  output logic                  dec0_valid,
  output logic                  dec0_drop,
  output logic [TAG_W-1:0]      dec0_tag,

  input  logic                  desc1_valid,
  input  logic [SIG_W-1:0]      desc1_sig,
  input  logic [QUEUE_W-1:0]    desc1_queue,
  input  logic [LEN_W-1:0]      desc1_len,
  input  logic [TAG_W-1:0]      desc1_tag,
  output logic                  dec1_valid,
  output logic                  dec1_drop,
  output logic [TAG_W-1:0]      dec1_tag,

  input  logic                  desc2_valid,
  input  logic [SIG_W-1:0]      desc2_sig,
  input  logic [QUEUE_W-1:0]    desc2_queue,
  input  logic [LEN_W-1:0]      desc2_len,
  input  logic [TAG_W-1:0]      desc2_tag,
  output logic                  dec2_valid,
  output logic                  dec2_drop,
  output logic [TAG_W-1:0]      dec2_tag,

  input  logic                  desc3_valid,
  input  logic [SIG_W-1:0]      desc3_sig,
  input  logic [QUEUE_W-1:0]    desc3_queue,
  input  logic [LEN_W-1:0]      desc3_len,
  input  logic [TAG_W-1:0]      desc3_tag,
  output logic                  dec3_valid,
  output logic                  dec3_drop,
  output logic [TAG_W-1:0]      dec3_tag,

  input  logic                  desc4_valid,
  input  logic [SIG_W-1:0]      desc4_sig,
  input  logic [QUEUE_W-1:0]    desc4_queue,
  input  logic [LEN_W-1:0]      desc4_len,
  input  logic [TAG_W-1:0]      desc4_tag,
  output logic                  dec4_valid,
  output logic                  dec4_drop,
  output logic [TAG_W-1:0]      dec4_tag,

  input  logic                  desc5_valid,
  input  logic [SIG_W-1:0]      desc5_sig,
  input  logic [QUEUE_W-1:0]    desc5_queue,
  input  logic [LEN_W-1:0]      desc5_len,
  input  logic [TAG_W-1:0]      desc5_tag,
  output logic                  dec5_valid,
  output logic                  dec5_drop,
  output logic [TAG_W-1:0]      dec5_tag,

  input  logic                  desc6_valid,
  input  logic [SIG_W-1:0]      desc6_sig,
  input  logic [QUEUE_W-1:0]    desc6_queue,
  input  logic [LEN_W-1:0]      desc6_len,
  input  logic [TAG_W-1:0]      desc6_tag,
  output logic                  dec6_valid,
  output logic                  dec6_drop,
  output logic [TAG_W-1:0]      dec6_tag,

  input  logic                  desc7_valid,
  input  logic [SIG_W-1:0]      desc7_sig,
  input  logic [QUEUE_W-1:0]    desc7_queue,
  input  logic [LEN_W-1:0]      desc7_len,
  input  logic [TAG_W-1:0]      desc7_tag,
  output logic                  dec7_valid,
  output logic                  dec7_drop,
  output logic [TAG_W-1:0]      dec7_tag,

  input  logic                  depth_valid,
  input  logic [QUEUE_ID_W-1:0] depth_queue,
  input  logic [DEPTH_W-1:0]    depth_value,
  output logic                  depth_ready,

  input  logic                  ahb_hsel,
  input  logic [31:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [2:0]            ahb_hburst,
  input  logic [3:0]            ahb_hprot,
  input  logic                  ahb_hmastlock,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic                  ahb_hreadyout,
  output logic                  ahb_hresp,
  output logic [31:0]           ahb_hrdata,

  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [SCAN_W-1:0]     scan_in,
  output logic [SCAN_W-1:0]     scan_out
);

  logic       core_rst_n;
  logic [1:0] reset_pipe;
  logic       core_rst_n_fabric;
  logic       core_in_reset;

  logic [SLICES-1:0]                 slice_ready;
  logic [SLICES-1:0]                 slice_drop;
  logic [SLICES-1:0][EPOCH_W-1:0]    slice_epoch;
  logic [SLICES-1:0][FRACTION_W-1:0] slice_fraction;
  logic [SLICES-1:0]                 slice_drop_enable;
  logic [SLICES-1:0]                 slice_write_valid;
  logic [SLICES-1:0][QUEUE_W-1:0]    slice_write_queue;
  logic [SLICES-1:0][STATE_W-1:0]    slice_write_state;
  logic [SLICES-1:0]                 slice_read_valid;
  logic [SLICES-1:0][QUEUE_W-1:0]    slice_read_queue;
  logic [SLICES-1:0]                 slice_state_valid;
  logic [SLICES-1:0][STATE_W-1:0]    slice_state_data;

  logic                  interval_start;
  logic [EPOCH_W-1:0]    epoch;
  logic [FRACTION_W-1:0] fraction;
  logic                  drop_enable;
  logic                  read_valid;
  logic [QUEUE_ID_W-1:0] read_queue;
  logic [QUEUE_ID_W-1:0] step_queue;
  logic [DEPTH_W-1:0]    step_depth;
  logic                  return_valid;
  logic [STATE_W-1:0]    return_state;
  logic                  write_valid;
  logic [QUEUE_ID_W-1:0] write_queue;
  logic [STATE_W-1:0]    write_state;
  logic [INTERVAL_W-1:0] shadow_interval;
  logic                  shadow_drop_enable;
  step_config_t          active;
  snapshot_t             live;

  config_t     registers;
  config_t     hold;
  logic        commit_copy;
  logic        commit_start;
  logic        commit_busy;
  logic        commit_abort;
  logic        snapshot_start;
  logic        snapshot_busy;
  logic        snapshot_abort;
  snapshot_t   snapshot;
  logic [9:0]  request_address;
  logic        request_write;
  logic        request_refused;
  logic        register_write;
  logic [9:0]  data_address;
  logic [31:0] read_data;
  logic        unused_inputs;

  // RESETS
  afd_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (core_rst_n)
  );

  // Two registers carry the reset along the channel to the slices, which register it again.
  always_ff @(posedge clk) begin
    reset_pipe <= {reset_pipe[0], core_rst_n};
  end

  // The fabric side reads the core reset as a level, so it takes it through a
  // plain synchronizer: an asynchronous assertion would reach its logic unsampled.
  afd_sync u_core_reset_fabric (
    .clk (hclk),
    .d   (rst_n),
    .q   (core_rst_n_fabric)
  );

  assign core_in_reset = !core_rst_n_fabric;

  // SLICES
  afd_slice u_slice0 (
    .clk             (clk),
    .rst_n           (reset_pipe[1]),
    .slice_id        (3'd0),
    .desc_valid      (desc0_valid),
    .desc_sig        (desc0_sig),
    .desc_queue      (desc0_queue),
    .desc_len        (desc0_len),
    .desc_tag        (desc0_tag),
    .dec_valid       (dec0_valid),
    .dec_drop        (dec0_drop),
    .dec_tag         (dec0_tag),
    .ctl_epoch       (slice_epoch[0]),
    .ctl_fraction    (slice_fraction[0]),
    .ctl_drop_enable (slice_drop_enable[0]),
    .ctl_write_valid (slice_write_valid[0]),
    .ctl_write_queue (slice_write_queue[0]),
    .ctl_write_fair  (slice_write_state[0][STATE_W-1:STATE_W-FAIR_W]),
    .ctl_write_state (slice_write_state[0]),
    .ctl_read_valid  (slice_read_valid[0]),
    .ctl_read_queue  (slice_read_queue[0]),
    .ctl_state_valid (slice_state_valid[0]),
    .ctl_state_data  (slice_state_data[0]),
    .ctl_drop        (slice_drop[0]),
    .ctl_ready       (slice_ready[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0])
  );

  afd_slice u_slice1 (
    .clk             (clk),
    .rst_n           (reset_pipe[1]),
    .slice_id        (3'd1),
    .desc_valid      (desc1_valid),
    .desc_sig        (desc1_sig),
    .desc_queue      (desc1_queue),
    .desc_len        (desc1_len),
    .desc_tag        (desc1_tag),
    .dec_valid       (dec1_valid),
    .dec_drop        (dec1_drop),
    .dec_tag         (dec1_tag),
    .ctl_epoch       (slice_epoch[1]),
    .ctl_fraction    (slice_fraction[1]),
    .ctl_drop_enable (slice_drop_enable[1]),
    .ctl_write_valid (slice_write_valid[1]),
    .ctl_write_queue (slice_write_queue[1]),
    .ctl_write_fair  (slice_write_state[1][STATE_W-1:STATE_W-FAIR_W]),
    .ctl_write_state (slice_write_state[1]),
    .ctl_read_valid  (slice_read_valid[1]),
    .ctl_read_queue  (slice_read_queue[1]),
    .ctl_state_valid (slice_state_valid[1]),
    .ctl_state_data  (slice_state_data[1]),
    .ctl_drop        (slice_drop[1]),
    .ctl_ready       (slice_ready[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  afd_slice u_slice2 (
    .clk             (clk),
    .rst_n           (reset_pipe[1]),
    .slice_id        (3'd2),
    .desc_valid      (desc2_valid),
    .desc_sig        (desc2_sig),
    .desc_queue      (desc2_queue),
    .desc_len        (desc2_len),
    .desc_tag        (desc2_tag),
    .dec_valid       (dec2_valid),
    .dec_drop        (dec2_drop),
    .dec_tag         (dec2_tag),
    .ctl_epoch       (slice_epoch[2]),
    .ctl_fraction    (slice_fraction[2]),
    .ctl_drop_enable (slice_drop_enable[2]),
    .ctl_write_valid (slice_write_valid[2]),
    .ctl_write_queue (slice_write_queue[2]),
    .ctl_write_fair  (slice_write_state[2][STATE_W-1:STATE_W-FAIR_W]),
    .ctl_write_state (slice_write_state[2]),
    .ctl_read_valid  (slice_read_valid[2]),
    .ctl_read_queue  (slice_read_queue[2]),
    .ctl_state_valid (slice_state_valid[2]),
    .ctl_state_data  (slice_state_data[2]),
    .ctl_drop        (slice_drop[2]),
    .ctl_ready       (slice_ready[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  afd_slice u_slice3 (
    .clk             (clk),
    .rst_n           (reset_pipe[1]),
    .slice_id        (3'd3),
    .desc_valid      (desc3_valid),
    .desc_sig        (desc3_sig),
    .desc_queue      (desc3_queue),
    .desc_len        (desc3_len),
    .desc_tag        (desc3_tag),
    .dec_valid       (dec3_valid),
    .dec_drop        (dec3_drop),
    .dec_tag         (dec3_tag),
    .ctl_epoch       (slice_epoch[3]),
    .ctl_fraction    (slice_fraction[3]),
    .ctl_drop_enable (slice_drop_enable[3]),
    .ctl_write_valid (slice_write_valid[3]),
    .ctl_write_queue (slice_write_queue[3]),
    .ctl_write_fair  (slice_write_state[3][STATE_W-1:STATE_W-FAIR_W]),
    .ctl_write_state (slice_write_state[3]),
    .ctl_read_valid  (slice_read_valid[3]),
    .ctl_read_queue  (slice_read_queue[3]),
    .ctl_state_valid (slice_state_valid[3]),
    .ctl_state_data  (slice_state_data[3]),
    .ctl_drop        (slice_drop[3]),
    .ctl_ready       (slice_ready[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  afd_slice u_slice4 (
    .clk             (clk),
    .rst_n           (reset_pipe[1]),
    .slice_id        (3'd4),
    .desc_valid      (desc4_valid),
    .desc_sig        (desc4_sig),
    .desc_queue      (desc4_queue),
    .desc_len        (desc4_len),
    .desc_tag        (desc4_tag),
    .dec_valid       (dec4_valid),
    .dec_drop        (dec4_drop),
    .dec_tag         (dec4_tag),
    .ctl_epoch       (slice_epoch[4]),
    .ctl_fraction    (slice_fraction[4]),
    .ctl_drop_enable (slice_drop_enable[4]),
    .ctl_write_valid (slice_write_valid[4]),
    .ctl_write_queue (slice_write_queue[4]),
    .ctl_write_fair  (slice_write_state[4][STATE_W-1:STATE_W-FAIR_W]),
    .ctl_write_state (slice_write_state[4]),
    .ctl_read_valid  (slice_read_valid[4]),
    .ctl_read_queue  (slice_read_queue[4]),
    .ctl_state_valid (slice_state_valid[4]),
    .ctl_state_data  (slice_state_data[4]),
    .ctl_drop        (slice_drop[4]),
    .ctl_ready       (slice_ready[4]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16])
  );

  afd_slice u_slice5 (
    .clk             (clk),
    .rst_n           (reset_pipe[1]),
    .slice_id        (3'd5),
    .desc_valid      (desc5_valid),
    .desc_sig        (desc5_sig),
    .desc_queue      (desc5_queue),
    .desc_len        (desc5_len),
    .desc_tag        (desc5_tag),
    .dec_valid       (dec5_valid),
    .dec_drop        (dec5_drop),
    .dec_tag         (dec5_tag),
    .ctl_epoch       (slice_epoch[5]),
    .ctl_fraction    (slice_fraction[5]),
    .ctl_drop_enable (slice_drop_enable[5]),
    .ctl_write_valid (slice_write_valid[5]),
    .ctl_write_queue (slice_write_queue[5]),
    .ctl_write_fair  (slice_write_state[5][STATE_W-1:STATE_W-FAIR_W]),
    .ctl_write_state (slice_write_state[5]),
    .ctl_read_valid  (slice_read_valid[5]),
    .ctl_read_queue  (slice_read_queue[5]),
    .ctl_state_valid (slice_state_valid[5]),
    .ctl_state_data  (slice_state_data[5]),
    .ctl_drop        (slice_drop[5]),
    .ctl_ready       (slice_ready[5]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[23:20]),
    .scan_out        (scan_out[23:20])
  );

  afd_slice u_slice6 (
    .clk             (clk),
    .rst_n           (reset_pipe[1]),
    .slice_id        (3'd6),
    .desc_valid      (desc6_valid),
    .desc_sig        (desc6_sig),
    .desc_queue      (desc6_queue),
    .desc_len        (desc6_len),
    .desc_tag        (desc6_tag),
    .dec_valid       (dec6_valid),
    .dec_drop        (dec6_drop),
    .dec_tag         (dec6_tag),
    .ctl_epoch       (slice_epoch[6]),
    .ctl_fraction    (slice_fraction[6]),
    .ctl_drop_enable (slice_drop_enable[6]),
    .ctl_write_valid (slice_write_valid[6]),
    .ctl_write_queue (slice_write_queue[6]),
    .ctl_write_fair  (slice_write_state[6][STATE_W-1:STATE_W-FAIR_W]),
    .ctl_write_state (slice_write_state[6]),
    .ctl_read_valid  (slice_read_valid[6]),
    .ctl_read_queue  (slice_read_queue[6]),
    .ctl_state_valid (slice_state_valid[6]),
    .ctl_state_data  (slice_state_data[6]),
    .ctl_drop        (slice_drop[6]),
    .ctl_ready       (slice_ready[6]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[27:24]),
    .scan_out        (scan_out[27:24])
  );

  afd_slice u_slice7 (
    .clk             (clk),
    .rst_n           (reset_pipe[1]),
    .slice_id        (3'd7),
    .desc_valid      (desc7_valid),
    .desc_sig        (desc7_sig),
    .desc_queue      (desc7_queue),
    .desc_len        (desc7_len),
    .desc_tag        (desc7_tag),
    .dec_valid       (dec7_valid),
    .dec_drop        (dec7_drop),
    .dec_tag         (dec7_tag),
    .ctl_epoch       (slice_epoch[7]),
    .ctl_fraction    (slice_fraction[7]),
    .ctl_drop_enable (slice_drop_enable[7]),
    .ctl_write_valid (slice_write_valid[7]),
    .ctl_write_queue (slice_write_queue[7]),
    .ctl_write_fair  (slice_write_state[7][STATE_W-1:STATE_W-FAIR_W]),
    .ctl_write_state (slice_write_state[7]),
    .ctl_read_valid  (slice_read_valid[7]),
    .ctl_read_queue  (slice_read_queue[7]),
    .ctl_state_valid (slice_state_valid[7]),
    .ctl_state_data  (slice_state_data[7]),
    .ctl_drop        (slice_drop[7]),
    .ctl_ready       (slice_ready[7]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[31:28]),
    .scan_out        (scan_out[31:28])
  );

  // CONTROLLER
  afd_ctl_timer u_timer (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .slice_ready        (slice_ready),
    .shadow_interval    (shadow_interval),
    .shadow_drop_enable (shadow_drop_enable),
    .interval_start     (interval_start),
    .epoch              (epoch),
    .fraction           (fraction),
    .drop_enable        (drop_enable)
  );

  afd_ctl_sweep u_sweep (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .interval_start (interval_start),
    .depth_valid    (depth_valid),
    .depth_queue    (depth_queue),
    .depth_value    (depth_value),
    .depth_ready    (depth_ready),
    .read_valid     (read_valid),
    .read_queue     (read_queue),
    .step_queue     (step_queue),
    .step_depth     (step_depth),
    .overruns       (live.overruns)
  );

  afd_ctl_step u_step (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .active       (active),
    .return_valid (return_valid),
    .return_state (return_state),
    .step_queue   (step_queue),
    .step_depth   (step_depth),
    .write_valid  (write_valid),
    .write_queue  (write_queue),
    .write_state  (write_state),
    .probe_share  (live.probe_share),
    .probe_depth  (live.probe_depth)
  );

  afd_ctl_bus u_bus (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .epoch             (epoch),
    .fraction          (fraction),
    .drop_enable       (drop_enable),
    .write_valid       (write_valid),
    .write_queue       (write_queue),
    .write_state       (write_state),
    .read_valid        (read_valid),
    .read_queue        (read_queue),
    .return_valid      (return_valid),
    .return_state      (return_state),
    .slice_epoch       (slice_epoch),
    .slice_fraction    (slice_fraction),
    .slice_drop_enable (slice_drop_enable),
    .slice_write_valid (slice_write_valid),
    .slice_write_queue (slice_write_queue),
    .slice_write_state (slice_write_state),
    .slice_read_valid  (slice_read_valid),
    .slice_read_queue  (slice_read_queue),
    .slice_state_valid (slice_state_valid),
    .slice_state_data  (slice_state_data)
  );

  afd_ctl_counters u_counters (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .slice_drop (slice_drop),
    .drops      (live.drops)
  );

  afd_ctl_config u_config (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .copy               (commit_copy),
    .hold               (hold),
    .interval_start     (interval_start),
    .shadow_interval    (shadow_interval),
    .shadow_drop_enable (shadow_drop_enable),
    .active             (active)
  );

  // CROSSINGS
  afd_top_commit_cdc u_commit_cdc (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (scan_en),
    .core_in_reset (core_in_reset),
    .start         (commit_start),
    .registers     (registers),
    .hold          (hold),
    .busy          (commit_busy),
    .abort         (commit_abort),
    .clk           (clk),
    .rst_n         (core_rst_n),
    .copy          (commit_copy)
  );

  afd_top_snapshot_cdc u_snapshot_cdc (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .live          (live),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (scan_en),
    .core_in_reset (core_in_reset),
    .start         (snapshot_start),
    .busy          (snapshot_busy),
    .abort         (snapshot_abort),
    .copy          (snapshot)
  );

  // REGISTERS
  afd_ahb_slave u_ahb_slave (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr[11:2]),
    .ahb_htrans_active (ahb_htrans[1]),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .request_address   (request_address),
    .request_write     (request_write),
    .request_refused   (request_refused),
    .write_valid       (register_write),
    .data_address      (data_address),
    .read_data         (read_data)
  );

  afd_ahb_registers u_ahb_registers (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .request_address (request_address),
    .request_write   (request_write),
    .request_refused (request_refused),
    .write_valid     (register_write),
    .data_address    (data_address),
    .write_data      (ahb_hwdata[DEPTH_W-1:0]),
    .read_data       (read_data),
    .core_in_reset   (core_in_reset),
    .registers       (registers),
    .commit_start    (commit_start),
    .commit_busy     (commit_busy),
    .commit_abort    (commit_abort),
    .snapshot_start  (snapshot_start),
    .snapshot_busy   (snapshot_busy),
    .snapshot_abort  (snapshot_abort),
    .snapshot        (snapshot)
  );

  // SCAN
  // The top's own chains are stitched after placement.
  assign scan_out[SCAN_W-1:SLICES*SLICE_CHAINS] = '0;

  // hburst, hprot and hmastlock are accepted and ignored.
  assign unused_inputs = ^{ahb_haddr[31:12], ahb_haddr[1:0], ahb_htrans[0], ahb_hburst, ahb_hprot, ahb_hmastlock,
                           ahb_hwdata[31:DEPTH_W], scan_in[SCAN_W-1:SLICES*SLICE_CHAINS]};

endmodule
