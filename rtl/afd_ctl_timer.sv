// Interval timer that drives the epoch, fraction and drop enable broadcast.
module afd_ctl_timer
  import afd_pkg::*;
  import afd_top_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [SLICES-1:0]     slice_ready,
  input  logic [INTERVAL_W-1:0] shadow_interval,
  input  logic                  shadow_drop_enable,
  output logic                  interval_start,
  output logic [EPOCH_W-1:0]    epoch,
  output logic [FRACTION_W-1:0] fraction,
  output logic                  drop_enable
);

  logic [SLICES-1:0]     ready_pins;
  logic                  all_ready;
  logic                  running;
  logic [INTERVAL_W-1:0] interval;
  logic [INTERVAL_W-1:0] step_count;
  logic                  last_step;
  logic                  interval_end;

  // SLICE READINESS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_pins <= '0;
      all_ready <= 1'b0;
    end else begin
      ready_pins <= slice_ready;
      all_ready <= &ready_pins;
    end
  end

  // INTERVAL
  assign last_step = step_count == interval - 1'b1;
  assign interval_end = last_step && fraction == '1;
  assign interval_start = running ? interval_end : all_ready;

  // The shadow length and drop enable are taken at the start, so they hold for a whole interval.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      interval <= CONFIG_RESET.interval;
      step_count <= '0;
      fraction <= '0;
      epoch <= '0;
      drop_enable <= 1'b0;
    end else if (interval_start) begin
      running <= 1'b1;
      interval <= shadow_interval;
      step_count <= '0;
      fraction <= '0;
      epoch <= epoch + 1'b1;
      drop_enable <= shadow_drop_enable;
    end else if (running) begin
      if (last_step) begin
        step_count <= '0;
        fraction <= fraction + 1'b1;
      end else begin
        step_count <= step_count + 1'b1;
      end
    end
  end

endmodule
