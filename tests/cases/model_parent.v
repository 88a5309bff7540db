// Parent of one host_lookup for the timing-model check, every block pin on a port of its own name

module model_parent (
  input         core_clk,
  input         rst_n,
  input         req_valid,
  input  [63:0] req_data,
  output        req_ready,
  output        res_valid,
  output [31:0] res_data,
  input         tck,
  input         tms,
  input         tdi,
  output        tdo,
  output        tdo_en,
  input         trst_n,
  input         test_mode,
  input         scan_en,
  input  [15:0] scan_in,
  output [15:0] scan_out
);

  host_lookup u_lookup (
    .core_clk(core_clk), .rst_n(rst_n),
    .req_valid(req_valid), .req_data(req_data), .req_ready(req_ready),
    .res_valid(res_valid), .res_data(res_data),
    .tck(tck), .tms(tms), .tdi(tdi), .tdo(tdo), .tdo_en(tdo_en), .trst_n(trst_n),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

endmodule
