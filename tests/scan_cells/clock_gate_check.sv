// Scan clock gate with its test enable held

module clock_gate_check #(
  parameter bit TEST_ENABLE = 1'b1
) (
  input logic clk,
  input logic gate
);

  logic gated_clk;
  logic clock_was_low;

  sg13g2_slgcp_1 u_cell (
    .CLK(clk),
    .GATE(gate),
    .SCE(TEST_ENABLE),
    .GCLK(gated_clk)
  );

  // the latch holds an unknown value until the clock has been low once
  initial clock_was_low = 1'b0;

  always @($global_clock) begin
    if (!clk) begin
      clock_was_low <= 1'b1;
    end
  end

  // claim that the clock passes whatever GATE does
  always @($global_clock) begin
    if (clock_was_low) begin
      assert (gated_clk == clk);
    end
  end

endmodule
