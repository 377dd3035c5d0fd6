// XOR matrix that maps a flow signature to one sketch row's counter index.
module afd_slice_hash
  import afd_pkg::*;
#(
  parameter int ROW = 0
) (
  input  logic [SIG_W-1:0]   sig,
  output logic [INDEX_W-1:0] index
);

  for (genvar b = 0; b < INDEX_W; b++) begin : g_bit
    localparam logic [SIG_W-1:0] MASK = hash_mask(ROW, b);
    assign index[b] = ^(sig & MASK);
  end

endmodule
