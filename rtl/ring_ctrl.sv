// Control ring

module ring_ctrl
  import juazeiro_pkg::*;
(
  input  logic clk_ring,
  input  logic rst_ring_n,
  input  logic ring_din,
  input  logic ring_load,
  output logic ring_dout,
  input  logic clk,
  input  logic rst_n,
  output logic request_valid,
  output logic request_write,
  output logic [13:0] request_address,
  output logic [31:0] request_data,
  input  logic response_valid,
  input  logic [1:0] response_status,
  input  logic [31:0] response_data
);

  // placeholder until the unit is written
  assign ring_dout = '0;
  assign request_valid = '0;
  assign request_write = '0;
  assign request_address = '0;
  assign request_data = '0;

endmodule
