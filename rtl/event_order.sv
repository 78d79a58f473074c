// Event ordering

module event_order
  import juazeiro_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic core_reset,
  input  logic [31:0] now,
  input  logic [31:0] ts_offset,
  input  logic event_valid,
  input  event_t event_in,
  output logic write_valid,
  output event_t write_event,
  output logic order_drop
);

  // placeholder until the unit is written
  assign write_valid = '0;
  assign write_event = '0;
  assign order_drop = '0;

endmodule
