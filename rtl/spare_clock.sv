// Root clock gate of the spare groups. Like each group's own gate it opens only for scan_en, so
// in operation the spare clock tree is still and takes no power. A metal-only fix that uses a
// spare flop ties this gate open as well as the group's. The synthesis view adds its tie cells.
module spare_clock (
  input  logic clk,
  input  logic scan_en,
  output logic spare_clk
);

  clock_gate u_gate (
    .clk(clk),
    .enable(scan_en),
    .test_enable(1'b0),
    .gated_clk(spare_clk)
  );

endmodule
