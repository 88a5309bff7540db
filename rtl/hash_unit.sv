// Hash stage S1, bucket indices of the lookup or engine key and the stage registers behind them
module hash_unit
  import host_lookup_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  input  logic                     lookup_take,
  input  logic [KEY_BITS-1:0]      lookup_key,
  input  logic [TAG_BITS-1:0]      lookup_tag,

  input  logic                     slot_take,
  input  logic                     engine_probe,
  input  logic                     engine_write,
  input  logic                     engine_ack,
  input  logic [KEY_BITS-1:0]      engine_key,
  input  logic [TAG_BITS-1:0]      engine_tag,
  input  logic [7:0]               engine_ack_info,

  input  logic                     seed_write,
  input  logic [15:0]              seed0,
  input  logic [15:0]              seed1,

  output logic                     s1_lookup,
  output logic                     s1_probe,
  output logic                     s1_write,
  output logic                     s1_ack,
  output logic [KEY_BITS-1:0]      s1_key,
  output logic [TAG_BITS-1:0]      s1_tag,
  output logic [7:0]               s1_ack_info,
  output logic [BUCKET_BITS-1:0]   s1_index0,
  output logic [BUCKET_BITS-1:0]   s1_index1
);

  // The hash is linear in the seed, so only the seed's 8-bit share of each bucket index is
  // stored and the key path is one parity tree and an XOR. The seeds themselves are not kept.
  logic [BUCKET_BITS-1:0] seed_term0;
  logic [BUCKET_BITS-1:0] seed_term1;
  logic                   seed_clk;

  clock_gate u_seed_gate (
    .clk(clk),
    .enable(seed_write | rst),
    .test_enable(scan_en),
    .gated_clk(seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    if (rst) begin
      seed_term0 <= '0;
      seed_term1 <= '0;
    end else begin
      seed_term0 <= key_parity(seed_pattern(seed0), 0);
      seed_term1 <= key_parity(seed_pattern(seed1), 1);
    end
  end

  // key select and hash
  logic [KEY_BITS-1:0]    key;
  logic [TAG_BITS-1:0]    tag;
  logic [BUCKET_BITS-1:0] index0;
  logic [BUCKET_BITS-1:0] index1;

  assign key = slot_take ? engine_key : lookup_key;
  assign tag = slot_take ? engine_tag : lookup_tag;
  assign index0 = key_parity(key, 0) ^ seed_term0;
  assign index1 = key_parity(key, 1) ^ seed_term1;

  // S1 registers
  logic stage_load;
  logic stage_clk;

  assign stage_load = lookup_take | slot_take;

  clock_gate u_stage_gate (
    .clk(clk),
    .enable(stage_load | rst),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      s1_key <= '0;
      s1_tag <= '0;
      s1_ack_info <= '0;
      s1_index0 <= '0;
      s1_index1 <= '0;
    end else begin
      s1_key <= key;
      s1_tag <= tag;
      s1_ack_info <= engine_ack_info;
      s1_index0 <= index0;
      s1_index1 <= index1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_lookup <= 1'b0;
      s1_probe <= 1'b0;
      s1_write <= 1'b0;
      s1_ack <= 1'b0;
    end else begin
      s1_lookup <= lookup_take;
      s1_probe <= slot_take && engine_probe;
      s1_write <= slot_take && engine_write;
      s1_ack <= slot_take && engine_ack;
    end
  end

endmodule
