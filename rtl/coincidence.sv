// Coincidence and pile-up

module coincidence
  import juazeiro_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic core_reset,
  input  logic [6:0] coinc_window,
  input  logic [LANES-1:0] peak_valid,
  input  peak_t [LANES-1:0] peaks,
  output logic pair_valid,
  output pair_t pair,
  output logic veto_drop
);

  // placeholder until the unit is written
  assign pair_valid = '0;
  assign pair = '0;
  assign veto_drop = '0;

endmodule
