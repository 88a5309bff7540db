// Spare flops for metal-only fixes, behind a clock gate of their own. The gate opens only for
// scan_en, so in operation the flops hold and take no clock, while scan still shifts them.
// Nothing reads them until a fix hooks one up in metal. The synthesis view adds the group's
// spare gates and tie cells, and ties the gate's other enable low.
module spare_group (
  input  logic clk,
  input  logic scan_en
);

  logic gated_clk;

  clock_gate u_gate (
    .clk(clk),
    .enable(scan_en),
    .test_enable(1'b0),
    .gated_clk(gated_clk)
  );

  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic [1:0] spare_q;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge gated_clk) begin
    spare_q <= '0;
  end

endmodule
