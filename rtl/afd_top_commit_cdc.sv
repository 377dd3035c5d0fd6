// Configuration crossing from the fabric clock to the core clock by a 4-phase handshake.
module afd_top_commit_cdc
  import afd_pkg::*;
  import afd_top_pkg::*;
(
  input  logic    hclk,
  input  logic    hresetn,
  input  logic    scan_en,
  input  logic    core_in_reset,
  input  logic    start,
  input  config_t registers,
  output config_t hold,
  output logic    busy,
  output logic    abort,

  input  logic    clk,
  input  logic    rst_n,
  output logic    copy
);

  logic hold_clk;
  logic request;
  logic request_core;
  logic acknowledge;
  logic acknowledge_fabric;
  logic armed;

  // HOLD REGISTERS
  // No reset, so an hresetn during an open commit leaves the committed set in place.
  afd_clock_gate u_hold_gate (
    .clk       (hclk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= registers;
  end

  // FABRIC SIDE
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

  afd_sync u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_fabric)
  );

  // CORE SIDE
  // After its reset the core waits to see the request low, so a request from before
  // the reset is never taken.
  afd_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_core)
  );

  assign copy = request_core && armed && !acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_core) begin
        armed <= 1'b1;
      end
      if (copy) begin
        acknowledge <= 1'b1;
      end else if (!request_core) begin
        acknowledge <= 1'b0;
      end
    end
  end

endmodule
