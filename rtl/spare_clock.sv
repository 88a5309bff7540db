// Root clock gate of the spare groups. Like each group's own gate it opens only for scan_en, so
// in operation the spare clock tree is still and takes no power. A metal-only fix that uses a
// spare flop moves the spare tree's driver onto this gate's clock net instead of tying ENA high,
// because timing analysis passes no clock through a gate with a constant enable. The synthesis
// view adds its tie cells.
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
