// Snapshot of the drop counters, overrun count and probe, carried to the fabric clock.
module afd_top_snapshot_cdc
  import afd_pkg::*;
  import afd_top_pkg::*;
(
  input  logic      clk,
  input  logic      rst_n,
  input  snapshot_t live,

  input  logic      hclk,
  input  logic      hresetn,
  input  logic      scan_en,
  input  logic      core_in_reset,
  input  logic      start,
  output logic      busy,
  output logic      abort,
  output snapshot_t copy
);

  logic      frozen_clk;
  logic      copy_clk;
  snapshot_t frozen;
  logic      request;
  logic      request_core;
  logic      acknowledge;
  logic      acknowledge_fabric;
  logic      armed;
  logic      freeze;
  logic      load;

  // CORE SIDE
  afd_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_core)
  );

  assign freeze = request_core && armed && !acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_core) begin
        armed <= 1'b1;
      end
      if (freeze) begin
        acknowledge <= 1'b1;
      end else if (!request_core) begin
        acknowledge <= 1'b0;
      end
    end
  end

  afd_clock_gate u_frozen_gate (
    .clk       (clk),
    .enable    (freeze),
    .scan_en   (scan_en),
    .gated_clk (frozen_clk)
  );

  always_ff @(posedge frozen_clk) begin
    frozen <= live;
  end

  // FABRIC SIDE
  afd_sync u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_fabric)
  );

  assign load = request && acknowledge_fabric && !core_in_reset;

  always_ff @(posedge hclk) begin
    if (!hresetn || core_in_reset) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (acknowledge_fabric) begin
      request <= 1'b0;
    end
  end

  assign busy = request || acknowledge_fabric;
  assign abort = hresetn && core_in_reset && request;

  // FABRIC COPY
  // frozen is steady from the acknowledge until the next request, which load waits for.
  afd_clock_gate u_copy_gate (
    .clk       (hclk),
    .enable    (load || !hresetn),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!hresetn) begin
      copy <= '0;
    end else begin
      copy <= frozen;
    end
  end

endmodule
