// Macro port select, with the MBIST bus ahead of the S1 read or engine write
module port_arbiter
  import host_lookup_pkg::*;
(
  input  logic                           scan_en,

  input  logic                           mem_active,
  input  logic                           mem_ce,
  input  logic                           mem_we,
  input  logic [BUCKET_BITS-1:0]         mem_addr,
  input  logic                           mem_wdata_one,

  input  logic                           s1_read,
  input  logic [BUCKET_BITS-1:0]         s1_index0,
  input  logic [BUCKET_BITS-1:0]         s1_index1,

  input  logic                           s1_write,
  input  logic [2:0]                     write_bank,
  input  logic [BUCKET_BITS-1:0]         write_address,
  input  logic [63:0]                    write_word,

  output logic [BANKS-1:0]               bank_ce,
  output logic [BANKS-1:0]               bank_we,
  output logic [BANKS-1:0][BUCKET_BITS-1:0] bank_addr,
  output logic [63:0]                    bank_wdata
);

  always_comb begin
    for (int i = 0; i < BANKS; i++) begin
      if (mem_active) begin
        bank_ce[i] = mem_ce;
        bank_we[i] = mem_we;
        bank_addr[i] = mem_addr;
      end else if (s1_write) begin
        bank_ce[i] = write_bank == 3'(i);
        bank_we[i] = write_bank == 3'(i);
        bank_addr[i] = write_address;
      end else begin
        bank_ce[i] = s1_read;
        bank_we[i] = 1'b0;
        bank_addr[i] = i < WAYS ? s1_index0 : s1_index1;
      end

      // Chip enable is held off only while scan_en is high. Capture cycles still reach the macros.
      if (scan_en) begin
        bank_ce[i] = 1'b0;
      end
    end
  end

  assign bank_wdata = mem_active ? {64{mem_wdata_one}} : write_word;

endmodule
