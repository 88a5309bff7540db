// Spare flops for metal-only fixes, behind a clock gate of their own. The gate's functional
// enable is tied low, so in operation the flops hold and take no clock, while scan_en still
// shifts them. Nothing reads them until a fix hooks one up in metal. The synthesis view adds
// the group's spare gates and tie cells.
module spare_group (
  input  logic clk,
  input  logic scan_en
);

  logic gated_clk;

  clock_gate u_gate (
    .clk(clk),
    .enable(1'b0),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic [1:0] spare_q;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge gated_clk) begin
    spare_q <= '0;
  end

endmodule
