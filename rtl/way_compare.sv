// S3: hit and next hop of one way, and the valid bit the engine needs for placement
module way_compare
  import host_lookup_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     load,
  input  logic [KEY_BITS-1:0]      key,
  input  logic [63:0]              word,
  output logic                     hit,
  output logic [NEXT_HOP_BITS-1:0] next_hop,
  output logic                     entry_valid
);

  logic match;
  logic stage_clk;

  assign match = word[ENTRY_VALID_BIT] && word[ENTRY_KEY_LSB +: KEY_BITS] == key;

  clock_gate u_gate (
    .clk(clk),
    .enable(load | rst),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      hit <= 1'b0;
      next_hop <= '0;
      entry_valid <= 1'b0;
    end else begin
      hit <= match;
      next_hop <= word[ENTRY_NEXT_HOP_LSB +: NEXT_HOP_BITS];
      entry_valid <= word[ENTRY_VALID_BIT];
    end
  end

endmodule
