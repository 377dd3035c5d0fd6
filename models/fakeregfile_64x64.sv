// Behavioural model of the 64-word, 64-bit two-port register file macro.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [64];
  logic        collision;

  // WRITE PORT
  always_ff @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // READ PORT
  // Both ports run on one clock in this design, so an enabled write at the
  // read edge is taken as a write at the same edge.
  assign collision = wen_in && waddr_in == raddr_in;

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (collision)
        rdata_out <= (memory[raddr_in] & ~wmask_in) | ({64{1'bx}} & wmask_in);
      else
        rdata_out <= memory[raddr_in];
    end
  end

endmodule
