// Delay line of kit delay cells

module delay_line #(
  parameter int STAGES = 1
) (
  input  logic in,
  output logic out
);

  logic [STAGES:0] tap;

  assign tap[0] = in;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    sg13g2_dlygate4sd3_1 u_cell (
      .A(tap[stage]),
      .X(tap[stage+1])
    );
  end

  assign out = tap[STAGES];

endmodule
