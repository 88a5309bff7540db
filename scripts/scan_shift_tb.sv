// Scan shift through every chain of the netlist, with the macros' chip enable watched
`timescale 1ns / 1ps

package scan_shift_state;
  bit shifting;
  int clock_edges [string];
  int enabled_edges [string];
endpackage

// Bound into every macro instance
module scan_chip_enable_monitor (
  input logic clk,
  input logic ce_in
);
  string name;

  // Named after the macro instance, without this monitor's own level
  initial begin
    name = $sformatf("%m");
    for (int i = name.len() - 1; i > 0; i--)
      if (name[i] == ".") begin
        name = name.substr(0, i - 1);
        break;
      end
    scan_shift_state::clock_edges[name] = 0;
    scan_shift_state::enabled_edges[name] = 0;
  end

  always @(posedge clk) begin
    if (scan_shift_state::shifting) begin
      scan_shift_state::clock_edges[name] += 1;
      if (ce_in !== 1'b0)
        scan_shift_state::enabled_edges[name] += 1;
    end
  end
endmodule

bind fakeram_256x64 scan_chip_enable_monitor u_scan_chip_enable_monitor (.clk(clk), .ce_in(ce_in));

module scan_shift_tb;
  // CHAINS, MACROS, CHAIN_LENGTH[], CHAIN_INVERTED[] from the pin map
  `include "scan_chains.svh"

  function automatic int longest_chain();
    int longest = 0;
    for (int i = 0; i < CHAINS; i++)
      if (CHAIN_LENGTH[i] > longest)
        longest = CHAIN_LENGTH[i];
    return longest;
  endfunction

  // Zeros first, longer than any chain, then 0011 from a start that differs by chain, so that
  // two chains with swapped pins show the wrong latency.
  localparam int LONGEST = longest_chain();
  localparam int FILL = LONGEST + 8;
  localparam int CYCLES = FILL + CHAINS + LONGEST + 64;

  logic        core_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        req_valid = 1'b0;
  logic [63:0] req_data = '0;
  logic        req_ready;
  logic        res_valid;
  logic [31:0] res_data;
  logic        tck = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        tdo_en;
  logic        trst_n = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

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
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // 100 MHz, low in the first half of each cycle
  always #5 core_clk = ~core_clk;

  function automatic bit stimulus(int chain, int cycle);
    int start = FILL + chain;
    if (cycle < start)
      return 1'b0;
    return ((cycle - start) % 4) >= 2;
  endfunction

  bit response [CHAINS][CYCLES];

  // Latency at which the response matches the stimulus, with the polarity found, or -1. Every
  // delay tried leaves at least 64 cycles of 0011 in the compared window, because a chain that
  // is cut gives a constant that matches any window of zeros.
  function automatic int latency(int chain, output bit inverted);
    for (int delay = 1; delay <= CYCLES - FILL - chain - 64; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match = 1'b1;
        for (int cycle = delay; cycle < CYCLES && match; cycle++)
          if (response[chain][cycle] != (stimulus(chain, cycle - delay) ^ polarity[0]))
            match = 1'b0;
        if (match) begin
          inverted = polarity[0];
          return delay;
        end
      end
    end
    inverted = 1'b0;
    return -1;
  endfunction

  initial begin
    int failures;
    int macros;
    int measured;
    bit inverted;

    // Inputs change 1 ns after the falling edge. scan_out is strobed 1 ns before the rising edge.
    scan_shift_state::shifting = 1'b1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #1;
      for (int i = 0; i < CHAINS; i++)
        scan_in[i] = stimulus(i, cycle);
      #3;
      for (int i = 0; i < CHAINS; i++)
        response[i][cycle] = scan_out[i];
      #6;
    end
    scan_shift_state::shifting = 1'b0;

    failures = 0;
    for (int i = 0; i < CHAINS; i++) begin
      measured = latency(i, inverted);
      if (measured == CHAIN_LENGTH[i] && inverted == CHAIN_INVERTED[i])
        $display("chain %2d PASS  latency %0d cycles, pin map %0d, scan_out %0s", i, measured,
                 CHAIN_LENGTH[i], inverted ? "inverted" : "true");
      else begin
        failures++;
        if (measured < 0)
          $display("chain %2d FAIL  the 0011 flush never appears at scan_out, pin map %0d", i,
                   CHAIN_LENGTH[i]);
        else
          $display("chain %2d FAIL  latency %0d cycles with scan_out %0s, pin map %0d %0s", i,
                   measured, inverted ? "inverted" : "true", CHAIN_LENGTH[i],
                   CHAIN_INVERTED[i] ? "inverted" : "true");
      end
    end

    macros = 0;
    foreach (scan_shift_state::clock_edges[name]) begin
      macros++;
      if (scan_shift_state::enabled_edges[name] == 0 && scan_shift_state::clock_edges[name] == CYCLES)
        $display("macro PASS  %0s: ce_in low at all %0d clock edges with scan_en 1", name,
                 scan_shift_state::clock_edges[name]);
      else begin
        failures++;
        $display("macro FAIL  %0s: ce_in not low at %0d of %0d clock edges with scan_en 1 (%0d cycles)",
                 name, scan_shift_state::enabled_edges[name], scan_shift_state::clock_edges[name],
                 CYCLES);
      end
    end
    if (macros != MACROS) begin
      failures++;
      $display("macro FAIL  %0d macros watched, the netlist has %0d", macros, MACROS);
    end

    if (failures == 0) begin
      $display("SCAN-SIM PASS: %0d chains and %0d macros over %0d shift cycles", CHAINS, macros, CYCLES);
      $finish;
    end
    else begin
      $display("SCAN-SIM FAIL: %0d failures", failures);
      $fatal(1, "scan shift failed");
    end
  end
endmodule
