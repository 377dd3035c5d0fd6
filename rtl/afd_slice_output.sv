// Transport and decision registers of a slice.
module afd_slice_output
  import afd_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              valid,        // cycle 1
  input  logic [TAG_W-1:0]  tag,
  input  logic              drop,         // cycle 10
  output logic              dec_valid,    // cycle 12
  output logic              dec_drop,
  output logic [TAG_W-1:0]  dec_tag,
  output logic              ctl_drop
);

  logic [11:2]             valid_line;
  logic [11:2][TAG_W-1:0]  tag_line;
  logic                    drop11;

  // CYCLES 2 TO 11
  always_ff @(posedge clk) begin
    if (reset)
      valid_line <= '0;
    else
      valid_line <= {valid_line[10:2], valid};
  end

  always_ff @(posedge clk) begin
    tag_line <= {tag_line[10:2], tag};
    drop11 <= drop;
  end

  // DECISION PORT REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      dec_valid <= 1'b0;
      dec_drop <= 1'b0;
      dec_tag <= '0;
      ctl_drop <= 1'b0;
    end else begin
      dec_valid <= valid_line[11];
      dec_drop <= valid_line[11] && drop11;
      dec_tag <= valid_line[11] ? tag_line[11] : '0;
      ctl_drop <= valid_line[11] && drop11;
    end
  end

endmodule
