// Timebase, veto and timestamp sync

module timebase
  import juazeiro_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic veto,
  input  logic ts_sync,
  input  logic frame_valid,
  input  logic [6:0] veto_delay,
  output logic [31:0] now,
  output logic [31:0] ts_offset,
  output logic [31:0] frame_time,
  output logic frame_veto
);

  // placeholder until the unit is written
  assign now = '0;
  assign ts_offset = '0;
  assign frame_time = '0;
  assign frame_veto = '0;

endmodule
