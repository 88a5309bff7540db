// host_lookup in operation (scan_en and test_mode at 0), and the macro as an empty box
module host_lookup_operation (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        req_valid,
  input  logic [63:0] req_data,
  output logic        req_ready,
  output logic        res_valid,
  output logic [31:0] res_data,
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  input  logic        trst_n
);

  host_lookup dut (
    .core_clk (core_clk),
    .rst_n    (rst_n),
    .req_valid(req_valid),
    .req_data (req_data),
    .req_ready(req_ready),
    .res_valid(res_valid),
    .res_data (res_data),
    .tck      (tck),
    .tms      (tms),
    .tdi      (tdi),
    .tdo      (tdo),
    .tdo_en   (tdo_en),
    .trst_n   (trst_n),
    .test_mode(1'b0),
    .scan_en  (1'b0),
    .scan_in  (16'd0),
    .scan_out ()
  );

endmodule

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
endmodule
