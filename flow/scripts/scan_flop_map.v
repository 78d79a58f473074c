// Scan flop mapping

module \$_DFF_PN0_ (input D, input C, input R, output Q);

  // hold the scan input on the flop's own output until the chains are stitched
  sg13g2_sdfrbpq_1 _TECHMAP_REPLACE_ (
    .CLK(C),
    .D(D),
    .RESET_B(R),
    .SCD(Q),
    .SCE(1'b0),
    .Q(Q)
  );

endmodule
