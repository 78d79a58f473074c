// Position pipeline

module position_pipe
  import juazeiro_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic core_reset,
  input  logic test_mode,
  input  logic scan_en,
  input  logic pair_valid,
  input  pair_t pair,
  input  logic [CHANNELS-1:0][15:0] gain,
  input  logic [CHANNELS-1:0][15:0] offset,
  input  logic table_request,
  input  logic table_write,
  input  logic [10:0] table_address,
  input  logic [31:0] table_write_data,
  output logic table_done,
  output logic [31:0] table_read_data,
  input  bist_t bist,
  output logic [3:0][31:0] bist_table_data,
  output logic event_valid,
  output event_t event_out
);

  // placeholder until the unit is written
  assign table_done = '0;
  assign table_read_data = '0;
  assign bist_table_data = '0;
  assign event_valid = '0;
  assign event_out = '0;

endmodule
