// Clock mux select latch

module clock_select_latch (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic select_held
);

  logic both_low;

  sg13g2_nor2_1 u_both_low (
    .A(clk0),
    .B(clk1),
    .Y(both_low)
  );

  sg13g2_dlhq_1 u_latch (
    .D(select),
    .GATE(both_low),
    .Q(select_held)
  );

endmodule
