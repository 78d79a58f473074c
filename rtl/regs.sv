// Register file

module regs
  import juazeiro_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic request_valid,
  input  logic request_write,
  input  logic [13:0] request_address,
  input  logic [31:0] request_data,
  output logic response_valid,
  output logic [1:0] response_status,
  output logic [31:0] response_data,
  output config_t cfg,
  output logic [CHANNELS-1:0][15:0] gain,
  output logic [CHANNELS-1:0][15:0] offset,
  output logic core_reset,
  output logic adc_reset,
  output logic mbist_start,
  input  logic [LANES-1:0] sample_taken,
  input  logic samples_dropped,
  input  logic event_written,
  input  logic order_drop,
  input  logic buffer_drop,
  input  logic veto_drop,
  input  logic [8:0] buffer_level,
  input  logic mbist_busy,
  input  logic mbist_done,
  input  logic mbist_refused,
  input  logic mbist_fail,
  input  logic [12:0] mbist_result,
  input  logic [31:0] ts_offset,
  input  logic [31:0] now,
  output logic table_request,
  output logic table_write,
  output logic [10:0] table_address,
  output logic [31:0] table_write_data,
  input  logic table_done,
  input  logic [31:0] table_read_data,
  output logic busy
);

  // placeholder until the unit is written
  assign response_valid = '0;
  assign response_status = '0;
  assign response_data = '0;
  assign cfg = '0;
  assign gain = '0;
  assign offset = '0;
  assign core_reset = '0;
  assign adc_reset = '0;
  assign mbist_start = '0;
  assign table_request = '0;
  assign table_write = '0;
  assign table_address = '0;
  assign table_write_data = '0;
  assign busy = '0;

endmodule
