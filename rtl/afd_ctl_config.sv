// Shadow and active configuration on the core clock.
module afd_ctl_config
  import afd_pkg::*;
  import afd_top_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  copy,
  input  config_t               hold,
  input  logic                  interval_start,
  output logic [INTERVAL_W-1:0] shadow_interval,
  output logic                  shadow_drop_enable,
  output step_config_t          active
);

  config_t shadow;
  logic    shadow_clk;
  logic    active_clk;

  // SHADOW
  // hold is held steady by the commit handshake while copy is high.
  afd_clock_gate u_shadow_gate (
    .clk       (clk),
    .enable    (copy || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (!rst_n) begin
      shadow <= CONFIG_RESET;
    end else begin
      shadow <= hold;
    end
  end

  assign shadow_interval = shadow.interval;
  assign shadow_drop_enable = shadow.drop_enable;

  // ACTIVE
  afd_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (interval_start || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      active <= STEP_CONFIG_RESET;
    end else begin
      active <= shadow.step;
    end
  end

endmodule
