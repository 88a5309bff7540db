// Synthesis view of spare_group: the RTL's gate and flops, fed from the group's own tie-low cell,
// and the spare gates, all as kit cells that synthesis keeps although nothing reads them.
module spare_group (
  input clk,
  input scan_en
);
  wire low;
  wire gated_clk;

  (* keep *) TIELOx1_ASAP7_75t_L u_tie_low (.L(low));
  (* keep *) TIEHIx1_ASAP7_75t_L u_tie_high (.H());

  // The tie goes on the gate's test-enable pin and scan_en on its enable pin. The gate ORs the
  // two, but timing analysis takes a gate whose enable pin is constant as shut whatever its test
  // pin does, and would then see no clock at the flops in shift.
  clock_gate u_gate (
    .clk(clk),
    .enable(scan_en),
    .test_enable(low),
    .gated_clk(gated_clk)
  );

  // The flops carry the names that synthesis gives the RTL's spare_q, so that both equivalence
  // checks pair them with it.
  (* keep *) DFFHQNx1_ASAP7_75t_L \spare_q[0]$_DFF_P_ (.CLK(gated_clk), .D(low), .QN());
  (* keep *) DFFHQNx1_ASAP7_75t_L \spare_q[1]$_DFF_P_ (.CLK(gated_clk), .D(low), .QN());

  (* keep *) NAND2x1_ASAP7_75t_L u_nand_0 (.A(low), .B(low), .Y());
  (* keep *) NAND2x1_ASAP7_75t_L u_nand_1 (.A(low), .B(low), .Y());
  (* keep *) NOR2x1_ASAP7_75t_L u_nor_0 (.A(low), .B(low), .Y());
  (* keep *) NOR2x1_ASAP7_75t_L u_nor_1 (.A(low), .B(low), .Y());
  (* keep *) AOI22x1_ASAP7_75t_L u_aoi22 (.A1(low), .A2(low), .B1(low), .B2(low), .Y());
  (* keep *) OAI22x1_ASAP7_75t_L u_oai22 (.A1(low), .A2(low), .B1(low), .B2(low), .Y());
  (* keep *) AO22x1_ASAP7_75t_L u_ao22 (.A1(low), .A2(low), .B1(low), .B2(low), .Y());
  (* keep *) XOR2x1_ASAP7_75t_L u_xor (.A(low), .B(low), .Y());
  (* keep *) INVx1_ASAP7_75t_L u_inv_0 (.A(low), .Y());
  (* keep *) INVx1_ASAP7_75t_L u_inv_1 (.A(low), .Y());
  (* keep *) BUFx2_ASAP7_75t_L u_buf (.A(low), .Y());
endmodule
