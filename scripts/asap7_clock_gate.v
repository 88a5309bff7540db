// ASAP7 integrated clock gate, which read_liberty leaves out because its Liberty is a statetable
module ICGx1_ASAP7_75t_L (GCLK, CLK, ENA, SE);
  output GCLK;
  input CLK;
  input ENA;
  input SE;

  reg enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;
endmodule
