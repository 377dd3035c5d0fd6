// AHB-Lite slave with no wait states and the two-cycle error response.
module afd_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        ahb_hsel,
  input  logic [11:2] ahb_haddr,
  input  logic        ahb_htrans_active,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic [9:0]  request_address,
  output logic        request_write,
  input  logic        request_refused,
  output logic        write_valid,
  output logic [9:0]  data_address,
  input  logic [31:0] read_data
);

  logic request;
  logic refused;
  logic error_first;
  logic error_second;

  // ADDRESS PHASE
  assign request = ahb_hsel && ahb_htrans_active && ahb_hready;
  assign request_address = ahb_haddr;
  assign request_write = ahb_hwrite;
  assign refused = ahb_hsize != 3'b010 || request_refused;

  // DATA PHASE
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      write_valid <= 1'b0;
      data_address <= '0;
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      write_valid <= request && !refused && ahb_hwrite;
      error_first <= request && refused;
      error_second <= error_first;
      if (request) begin
        data_address <= request_address;
      end
    end
  end

  assign ahb_hreadyout = !error_first;
  assign ahb_hresp = error_first || error_second;
  assign ahb_hrdata = read_data;

endmodule
