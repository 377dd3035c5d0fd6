// Drop counters of the eight slices.
module afd_ctl_counters
  import afd_pkg::*;
  import afd_top_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [SLICES-1:0]              slice_drop,
  output logic [SLICES-1:0][DROPS_W-1:0] drops
);

  logic [SLICES-1:0] drop_pins;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_pins <= '0;
    end else begin
      drop_pins <= slice_drop;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        drops[s] <= '0;
      end else begin
        drops[s] <= drops[s] + DROPS_W'(drop_pins[s]);
      end
    end
  end

endmodule
