// Memory BIST

module mbist
  import juazeiro_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic core_reset,
  input  logic port_idle,
  output bist_t bist,
  output logic busy,
  output logic done,
  output logic refused,
  output logic fail,
  output logic [12:0] result,
  input  logic [LINE_MACROS/2-1:0][15:0] raw_data,
  input  logic [LINE_MACROS/2-1:0][15:0] diff_data,
  input  logic [3:0][31:0] table_data,
  input  logic [63:0] buffer_data
);

  // placeholder until the unit is written
  assign bist = '0;
  assign busy = '0;
  assign done = '0;
  assign refused = '0;
  assign fail = '0;
  assign result = '0;

endmodule
