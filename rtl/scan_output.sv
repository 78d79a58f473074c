// Scan-out selection at an output pad

module scan_output (
  input  logic functional,
  input  logic test_mode,
  output logic pad
);

  logic chain_end;

  // the scan stitching step replaces this tie by the last flip-flop of the chain
  sg13g2_tielo u_tie (
    .L_LO(chain_end)
  );

  sg13g2_mux2_2 u_mux (
    .A0(functional),
    .A1(chain_end),
    .S(test_mode),
    .X(pad)
  );

endmodule
