// Event buffer and port

module event_port
  import juazeiro_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic clk_evt,
  input  logic rst_evt_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic write_valid,
  input  event_t write_event,
  input  logic evt_ready,
  input  bist_t bist,
  output logic [63:0] bist_buffer_data,
  output logic [7:0] evt_data,
  output logic evt_valid,
  output logic [8:0] level,
  output logic idle,
  output logic event_written,
  output logic buffer_drop
);

  // placeholder until the unit is written
  assign bist_buffer_data = '0;
  assign evt_data = '0;
  assign evt_valid = '0;
  assign level = '0;
  assign idle = '0;
  assign event_written = '0;
  assign buffer_drop = '0;

endmodule
