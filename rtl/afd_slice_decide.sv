// Random drop decision from the estimate, the draw and the share.
module afd_slice_decide
  import afd_pkg::*;
(
  input  logic                 clk,
  input  logic [15:0]          draw,          // cycle 1
  input  logic [COUNT_W-1:0]   estimate,      // cycle 7
  input  logic [SHARE_W-1:0]   share,
  input  logic                 eligible,
  output logic                 drop           // cycle 10
);

  localparam int PRODUCT_W = COUNT_W + 16;

  logic [5:0][15:0]          draw_line;       // cycles 2 to 7
  logic [15:0]               draw7;
  logic [COUNT_W+7:0]        product_low8;
  logic [COUNT_W+7:0]        product_high8;
  logic                      above8;
  logic [SHARE_W-1:0]        share8;
  logic [PRODUCT_W-1:0]      product9;
  logic                      above9;
  logic [SHARE_W-1:0]        share9;

  // CYCLES 1 TO 7: HOLD THE DRAW
  always_ff @(posedge clk) begin
    draw_line <= {draw_line[4:0], draw};
  end

  assign draw7 = draw_line[5];

  // CYCLE 7: PARTIAL PRODUCTS AND SHARE TEST
  always_ff @(posedge clk) begin
    product_low8 <= (COUNT_W + 8)'(estimate) * (COUNT_W + 8)'(draw7[7:0]);
    product_high8 <= (COUNT_W + 8)'(estimate) * (COUNT_W + 8)'(draw7[15:8]);
    above8 <= eligible && {2'b0, estimate, 8'b0} > share;
    share8 <= share;
  end

  // CYCLE 8: PRODUCT
  always_ff @(posedge clk) begin
    product9 <= PRODUCT_W'(product_low8) + {product_high8, 8'b0};
    above9 <= above8;
    share9 <= share8;
  end

  // CYCLE 9: DRAW AGAINST SHARE
  always_ff @(posedge clk) begin
    drop <= above9 && {2'b0, product9} >= {share9, 8'b0};
  end

endmodule
