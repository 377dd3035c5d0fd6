// Commit request that is still high when the core leaves a reset of minimum length.
module afd_commit_armed_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import afd_top_pkg::*;

  localparam real HCLK_PERIOD = 2.5;
  localparam int BINS = 50;

  real period_ns = 1.052;
  int reset_cycles = 8;
  int trials = 60000;

  // CLOCKS
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    #0.3333;
    forever begin
      #(HCLK_PERIOD / 2.0) hclk = ~hclk;
    end
  end

  // DESIGN
  // The same resets and crossing as in afd_top.
  logic    rst_n = 1'b0;
  logic    hresetn = 1'b0;
  logic    start = 1'b0;
  logic    core_rst_n;
  logic    core_rst_n_fabric;
  config_t registers = '0;
  config_t hold;
  logic    busy;
  logic    abort;
  logic    copy;

  afd_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (core_rst_n)
  );

  afd_sync u_core_reset_fabric (
    .clk (hclk),
    .d   (rst_n),
    .q   (core_rst_n_fabric)
  );

  afd_top_commit_cdc u_commit_cdc (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (1'b0),
    .core_in_reset (!core_rst_n_fabric),
    .start         (start),
    .registers     (registers),
    .hold          (hold),
    .busy          (busy),
    .abort         (abort),
    .clk           (clk),
    .rst_n         (core_rst_n),
    .copy          (copy)
  );

  // LATE SYNCHRONIZER
  // A synchronizer can take one more cycle to resolve. With +late_sync the
  // fabric's copy of rst_n keeps its old value at the first hclk edge after the fall.
  initial begin
    if ($test$plusargs("late_sync")) begin
      forever begin
        @(negedge rst_n);
        force u_core_reset_fabric.meta = 1'b1;
        @(posedge hclk);
        #0.01;
        release u_core_reset_fabric.meta;
      end
    end
  end

  // MONITOR
  // A cycle out of reset with the request seen and armed low is one in which
  // armed alone keeps the core from taking the request from before the reset.
  int   stale = 0;
  int   copies_after_reset = 0;
  bit   in_trial = 1'b0;
  real  withdrawn_at;
  real  first_edge_at;
  real  margin;
  real  smallest_margin = 1.0e9;

  always @(posedge clk) begin
    if (in_trial && core_rst_n && u_commit_cdc.request_core && !u_commit_cdc.armed) begin
      stale++;
    end
    // While the core is in reset, its configuration ignores copy.
    if (in_trial && core_rst_n && copy) begin
      copies_after_reset++;
    end
  end

  always @(negedge u_commit_cdc.request) begin
    withdrawn_at = $realtime;
  end

  // COVERAGE
  // The fall of rst_n binned by its phase in each clock's cycle.
  bit  covered [BINS][BINS];
  real last_clk_edge;
  real last_hclk_edge;

  always @(posedge clk) last_clk_edge = $realtime;
  always @(posedge hclk) last_hclk_edge = $realtime;

  // TRIALS
  initial begin
    real delay;
    real fall_at;
    int clk_bin;
    int hclk_bin;
    int bins_covered;

    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("trials=%d", trials));

    repeat (4) @(posedge hclk);
    hresetn = 1'b1;
    repeat (10) @(posedge clk);
    rst_n = 1'b1;

    for (int trial = 0; trial < trials; trial++) begin
      wait (!busy && core_rst_n && core_rst_n_fabric && u_commit_cdc.armed);

      // Request raised, then rst_n falls while it is still high. The random
      // wait before the request moves the core clock's phase at the fall.
      #(0.001 * $urandom_range(0, 2499));
      @(posedge hclk);
      #0.01 start = 1'b1;
      @(posedge hclk);
      #0.01 start = 1'b0;
      delay = 0.001 * $urandom_range(0, 3999);
      #(delay);
      rst_n = 1'b0;
      fall_at = $realtime;
      clk_bin = $rtoi((fall_at - last_clk_edge) / period_ns * BINS) % BINS;
      hclk_bin = $rtoi((fall_at - last_hclk_edge) / HCLK_PERIOD * BINS) % BINS;
      covered[clk_bin][hclk_bin] = 1'b1;

      // Release after the minimum length, measured in time.
      #(reset_cycles * period_ns);
      rst_n = 1'b1;
      @(posedge clk);
      first_edge_at = $realtime;
      in_trial = 1'b1;
      repeat (4) @(posedge clk);
      wait (u_commit_cdc.armed);
      repeat (2) @(posedge clk);
      in_trial = 1'b0;
      margin = first_edge_at - withdrawn_at;
      if (margin < smallest_margin) smallest_margin = margin;
    end

    bins_covered = 0;
    foreach (covered[i, j]) bins_covered += covered[i][j];
    $display("%0d trials at %.3f ns with rst_n low for %0d cycles%s: %0d cycles with a stale request and armed low, %0d copies after a reset, request withdrawn at least %.3f ns before the first clk edge after rst_n rose, %0d of %0d phase bins",
             trials, period_ns, reset_cycles, $test$plusargs("late_sync") ? ", synchronizer late" : "", stale, copies_after_reset, smallest_margin, bins_covered, BINS * BINS);
    if (copies_after_reset == 0 && bins_covered == BINS * BINS) begin
      $display("COMMIT-ARMED PASS");
    end else begin
      $display("COMMIT-ARMED FAIL");
    end
    $finish;
  end

endmodule
