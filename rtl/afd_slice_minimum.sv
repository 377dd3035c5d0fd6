// Minimum of the rows' updated counts, the flow's rate estimate.
module afd_slice_minimum #(
  parameter int ROWS = afd_pkg::ROWS,
  localparam int COUNT_W = afd_pkg::COUNT_W
) (
  input  logic                         clk,
  input  logic [ROWS-1:0][COUNT_W-1:0] counts,     // cycle 5
  output logic [COUNT_W-1:0]           estimate    // cycle 7
);

  logic [ROWS-1:0][COUNT_W-1:0] carried;
  logic [ROWS-1:0][COUNT_W-1:0] tree;

  // CYCLE 5: CARRY TO THE CENTRE
  always_ff @(posedge clk) begin
    carried <= counts;
  end

  // CYCLE 6: PAIRWISE MINIMUM
  always_comb begin
    tree = carried;
    for (int width = ROWS; width > 1; width = (width + 1) / 2) begin
      for (int i = 0; i < width / 2; i++) begin
        tree[i] = tree[2*i+1] < tree[2*i] ? tree[2*i+1] : tree[2*i];
      end
      if (width % 2 == 1)
        tree[width/2] = tree[width-1];
    end
  end

  always_ff @(posedge clk) begin
    estimate <= tree[0];
  end

endmodule
