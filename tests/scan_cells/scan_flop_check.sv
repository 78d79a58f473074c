// Scan flop next state

module scan_flop_check #(
  parameter bit SCAN_ENABLE = 1'b1,
  parameter bit CLAIM_SCAN = 1'b1
) (
  input logic clk,
  input logic d,
  input logic scd,
  input logic reset_b
);

  logic q;

  sg13g2_sdfrbpq_1 u_cell (
    .CLK(clk),
    .D(d),
    .RESET_B(reset_b),
    .SCD(scd),
    .SCE(SCAN_ENABLE),
    .Q(q)
  );

  // compare the state after each rising edge out of reset with the claimed input
  always @($global_clock) begin
    if (!$initstate && $rose(clk) && reset_b && $past(reset_b)) begin
      assert (q == (CLAIM_SCAN ? $past(scd) : $past(d)));
    end
  end

endmodule
