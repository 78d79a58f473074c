// ADC capture lanes

module adc_capture
  import juazeiro_pkg::*;
(
  input  logic clk_adc,
  input  logic clk_adc_fall,
  input  logic rst_adc_n,
  input  logic [CHANNELS-1:0] adc_data,
  input  logic adc_frame,
  input  logic clk,
  input  logic rst_n,
  input  logic core_reset,
  input  logic adc_reset,
  output logic frame_valid,
  output logic [CHANNELS-1:0][SAMPLE_BITS-1:0] frame_samples,
  output logic samples_dropped
);

  // placeholder until the unit is written
  assign frame_valid = '0;
  assign frame_samples = '0;
  assign samples_dropped = '0;

endmodule
