// One way of one table: the macro, the way's key copy, its compare and the MBIST comparator
module bucket_bank
  import host_lookup_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  input  logic                     ce,
  input  logic                     we,
  input  logic [BUCKET_BITS-1:0]   addr,
  input  logic [63:0]              wdata,
  output logic [63:0]              rdata,

  input  logic                     key_load,
  input  logic [KEY_BITS-1:0]      key,
  input  logic                     compare_load,
  output logic                     hit,
  output logic [NEXT_HOP_BITS-1:0] next_hop,
  output logic                     entry_valid,

  input  logic                     cmp_en,
  input  logic                     cmp_expect_one,
  output logic                     cmp_fail
);

  sram_256x64 u_sram (
    .clk(clk),
    .ce(ce),
    .we(we),
    .addr(addr),
    .wdata(wdata),
    .rdata(rdata)
  );

  // S2 key copy
  logic [KEY_BITS-1:0] key_copy;
  logic                key_clk;

  clock_gate u_key_gate (
    .clk(clk),
    .enable(key_load | rst),
    .test_enable(scan_en),
    .gated_clk(key_clk)
  );

  always_ff @(posedge key_clk) begin
    if (rst) begin
      key_copy <= '0;
    end else begin
      key_copy <= key;
    end
  end

  way_compare u_compare (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load(compare_load),
    .key(key_copy),
    .word(rdata),
    .hit(hit),
    .next_hop(next_hop),
    .entry_valid(entry_valid)
  );

  // MBIST compare
  always_ff @(posedge clk) begin
    if (rst) begin
      cmp_fail <= 1'b0;
    end else begin
      cmp_fail <= cmp_en && rdata != {64{cmp_expect_one}};
    end
  end

endmodule
