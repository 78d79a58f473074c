// Shaper lane

module shaper_lane
  import juazeiro_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic core_reset,
  input  logic test_mode,
  input  logic scan_en,
  input  config_t cfg,
  input  logic frame_valid,
  input  logic [CHANNELS_PER_LANE-1:0][SAMPLE_BITS-1:0] samples,
  input  logic [31:0] frame_time,
  input  logic frame_veto,
  input  bist_t bist,
  output logic sample_taken,
  output logic peak_valid,
  output peak_t peak,
  output logic [BANKS-1:0][15:0] bist_raw_data,
  output logic [BANKS-1:0][15:0] bist_diff_data
);

  // placeholder until the unit is written
  assign sample_taken = '0;
  assign peak_valid = '0;
  assign peak = '0;
  assign bist_raw_data = '0;
  assign bist_diff_data = '0;

endmodule
