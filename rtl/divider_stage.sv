// Radix-4 restoring divider stage

module divider_stage (
  input  logic [16:0] remainder,
  input  logic [16:0] divisor,
  input  logic [18:0] divisor_triple,
  output logic [1:0] quotient,
  output logic [16:0] remainder_next
);

  logic [19:0] shifted;
  logic [19:0] less_one;
  logic [19:0] less_two;
  logic [19:0] less_three;

  // try all three multiples at once
  assign shifted = {1'b0, remainder, 2'b00};
  assign less_one = shifted - {3'b000, divisor};
  assign less_two = shifted - {2'b00, divisor, 1'b0};
  assign less_three = shifted - {1'b0, divisor_triple};

  // keep the largest multiple that fits
  always_comb begin
    if (!less_three[19]) begin
      quotient = 2'd3;
      remainder_next = less_three[16:0];
    end else if (!less_two[19]) begin
      quotient = 2'd2;
      remainder_next = less_two[16:0];
    end else if (!less_one[19]) begin
      quotient = 2'd1;
      remainder_next = less_one[16:0];
    end else begin
      quotient = 2'd0;
      remainder_next = shifted[16:0];
    end
  end

endmodule
