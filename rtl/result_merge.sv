// S2 and S3 slot flags and tags, and the S4 merge into the result word on res_*
module result_merge
  import host_lookup_pkg::*;
#(
  parameter int GROUPS = STASH_ENTRIES_DEFAULT / STASH_GROUP_SIZE
) (
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,

  input  logic                                 s1_lookup,
  input  logic                                 s1_probe,
  input  logic                                 s1_write,
  input  logic                                 s1_ack,
  input  logic [TAG_BITS-1:0]                  s1_tag,
  input  logic [7:0]                           s1_ack_info,
  output logic                                 s2_read,
  output logic                                 s2_probe,

  input  logic [BANKS-1:0]                     way_hit,
  input  logic [BANKS-1:0][NEXT_HOP_BITS-1:0]  way_next_hop,
  input  logic [GROUPS-1:0]                    group_hit,
  input  logic [GROUPS-1:0][NEXT_HOP_BITS-1:0] group_next_hop,
  input  logic                                 carry_hit,
  input  logic [NEXT_HOP_BITS-1:0]             carry_next_hop,

  output logic                                 busy,
  output logic                                 res_valid,
  output logic [31:0]                          res_data
);

  logic                s2_lookup;
  logic                s2_ack;
  logic [TAG_BITS-1:0] s2_tag;
  logic [7:0]          s2_ack_info;
  logic                s3_lookup;
  logic                s3_ack;
  logic [TAG_BITS-1:0] s3_tag;
  logic [7:0]          s3_ack_info;

  // slot flags
  always_ff @(posedge clk) begin
    if (rst) begin
      s2_lookup <= 1'b0;
      s2_probe <= 1'b0;
      s2_ack <= 1'b0;
      s3_lookup <= 1'b0;
      s3_ack <= 1'b0;
    end else begin
      s2_lookup <= s1_lookup;
      s2_probe <= s1_probe;
      s2_ack <= s1_ack;
      s3_lookup <= s2_lookup;
      s3_ack <= s2_ack;
    end
  end

  assign s2_read = s2_lookup | s2_probe;

  // tags
  logic s2_clk;
  logic s3_clk;

  clock_gate u_s2_gate (
    .clk(clk),
    .enable(s1_lookup | s1_ack | rst),
    .test_enable(scan_en),
    .gated_clk(s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    if (rst) begin
      s2_tag <= '0;
      s2_ack_info <= '0;
    end else begin
      s2_tag <= s1_tag;
      s2_ack_info <= s1_ack_info;
    end
  end

  clock_gate u_s3_gate (
    .clk(clk),
    .enable(s2_lookup | s2_ack | rst),
    .test_enable(scan_en),
    .gated_clk(s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    if (rst) begin
      s3_tag <= '0;
      s3_ack_info <= '0;
    end else begin
      s3_tag <= s2_tag;
      s3_ack_info <= s2_ack_info;
    end
  end

  // Copies of one entry in two places always agree, so the hits are simply ORed.
  logic                     hit;
  logic [NEXT_HOP_BITS-1:0] next_hop;

  always_comb begin
    hit = carry_hit;
    next_hop = {NEXT_HOP_BITS{carry_hit}} & carry_next_hop;
    for (int w = 0; w < BANKS; w++) begin
      hit = hit | way_hit[w];
      next_hop = next_hop | ({NEXT_HOP_BITS{way_hit[w]}} & way_next_hop[w]);
    end
    for (int g = 0; g < GROUPS; g++) begin
      hit = hit | group_hit[g];
      next_hop = next_hop | ({NEXT_HOP_BITS{group_hit[g]}} & group_next_hop[g]);
    end
  end

  // S4 result
  logic result_clk;

  clock_gate u_result_gate (
    .clk(clk),
    .enable(s3_lookup | s3_ack | rst),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (rst) begin
      res_data <= '0;
    end else if (s3_ack) begin
      res_data <= ack_result(s3_ack_info[7:4], s3_ack_info[3:0], s3_tag);
    end else begin
      res_data <= lookup_result(hit, next_hop, s3_tag);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= s3_lookup | s3_ack;
    end
  end

  assign busy = s1_lookup | s1_probe | s1_write | s1_ack | s2_lookup | s2_probe | s2_ack | s3_lookup | s3_ack | res_valid;

endmodule
