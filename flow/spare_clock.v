// Synthesis view of spare_clock: the RTL's gate with its test enable on a tie-low cell of its own,
// and a tie-high cell beside it for a fix that opens the gate.
module spare_clock (
  input  clk,
  input  scan_en,
  output spare_clk
);
  wire low;

  (* keep *) TIELOx1_ASAP7_75t_L u_tie_low (.L(low));
  (* keep *) TIEHIx1_ASAP7_75t_L u_tie_high (.H());

  clock_gate u_gate (
    .clk(clk),
    .enable(scan_en),
    .test_enable(low),
    .gated_clk(spare_clk)
  );
endmodule
