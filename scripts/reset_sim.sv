// Four-state reset check of host_lookup, on the RTL or on a gate-level netlist (+define+GATE_LEVEL)
`timescale 1ns/1ps

module reset_sim_tb;

  import host_lookup_pkg::STASH_ENTRIES_DEFAULT;
  import host_lookup_pkg::ENTRY_VALID_BIT;

  localparam real CORE_PERIOD = 0.8;
  localparam real TCK_PERIOD = 20.0;
  localparam real TCK_PHASE = 3.7;
  localparam int RESET_CYCLES = 4;
  localparam int CLEAR_CYCLES = 256;
  localparam int READY_LIMIT = 300;
  localparam int WATCH_CYCLES = 600;
  localparam int LATENCY_LIMIT = 8;
  localparam int TAIL_CYCLES = 40;
  localparam logic [7:0] LOOKUP_TAG = 8'h5a;

  logic        core_clk = 1'b0;
  logic        rst_n = 1'bx;
  logic        req_valid = 1'bx;
  logic [63:0] req_data = 'x;
  logic        req_ready;
  logic        res_valid;
  logic [31:0] res_data;
  logic        tck = 1'b0;
  logic        tms = 1'bx;
  logic        tdi = 1'bx;
  logic        tdo;
  logic        tdo_en;
  logic        trst_n = 1'bx;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = 'x;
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

  // The parked case holds trst_n low and tck stopped from power-up, as in operation without a TAP.
  bit parked_tap = $test$plusargs("parked_tap");

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(TCK_PHASE);
    if (!parked_tap)
      forever #(TCK_PERIOD / 2) tck = ~tck;
  end

  // internal state
`ifdef GATE_LEVEL
  `include "reset_probes.svh"
`else
  localparam int PROBED_STASH_ENTRIES = STASH_ENTRIES_DEFAULT;
  localparam int STATE_BITS = 3;
  localparam logic [STATE_BITS-1:0] STATE_IDLE = '0;

  logic [PROBED_STASH_ENTRIES-1:0] stash_valid;
  logic [63:0]                     carry_word;
  logic [STATE_BITS-1:0]           engine_state;
  logic                            bist_done;

  for (genvar i = 0; i < PROBED_STASH_ENTRIES; i++) begin : g_stash_probe
    assign stash_valid[i] = dut.u_stash.g_entry[i].valid_q;
  end

  assign carry_word = dut.u_engine.carry_word;
  assign engine_state = dut.u_engine.state;
  assign bist_done = dut.u_mbist.status_done;
`endif

  int errors = 0;
  int core_cycle = 0;
  bit core_released = 1'b0;
  bit tap_released = 1'b0;
  bit lookup_sent = 1'b0;
  int ready_cycle = -1;
  int results = 0;

  string failed_checks[$];
  int    failed_counts[$];

  // Each check prints its first failure only.
  task automatic fail(input string check, input string message);
    int index;

    errors++;
    index = -1;
    foreach (failed_checks[i])
      if (failed_checks[i] == check)
        index = i;
    if (index < 0) begin
      failed_checks.push_back(check);
      failed_counts.push_back(0);
      index = failed_checks.size() - 1;
      $display("ERROR at %0.1f ns, core cycle %0d: %s", $realtime, core_cycle, message);
    end
    failed_counts[index]++;
  endtask

  // core domain outputs and state, sampled mid-cycle
  always @(negedge core_clk) begin
    if (core_released) begin
      core_cycle++;

      if ($isunknown(req_ready))
        fail("req_ready", $sformatf("req_ready is %b", req_ready));
      if ($isunknown(res_valid))
        fail("res_valid", $sformatf("res_valid is %b", res_valid));
      if ($isunknown(res_data))
        fail("res_data", $sformatf("res_data is %h", res_data));
      if (res_valid === 1'b1 && !lookup_sent)
        fail("no result", $sformatf("res_valid with no request, res_data %h", res_data));
      if (res_valid === 1'b1 && lookup_sent) begin
        results++;
        if (res_data[31] !== 1'b0 || res_data[30] !== 1'b0 || res_data[7:0] !== LOOKUP_TAG)
          fail("lookup", $sformatf("lookup result %h, expected a miss with tag %h", res_data, LOOKUP_TAG));
      end

      if ($isunknown(stash_valid) || stash_valid != '0)
        fail("stash", $sformatf("stash valid bits are %b", stash_valid));
      if ($isunknown(carry_word[ENTRY_VALID_BIT]) || carry_word[ENTRY_VALID_BIT] != 1'b0)
        fail("carry", $sformatf("carry register valid is %b", carry_word[ENTRY_VALID_BIT]));
      if ($isunknown(engine_state) || engine_state != STATE_IDLE)
        fail("engine", $sformatf("engine state is %b", engine_state));
      // The fail flags keep their value over a core reset and are undefined until the first run,
      // so only done is checked here.
      if ($isunknown(bist_done) || bist_done)
        fail("mbist", $sformatf("MBIST done %b", bist_done));

      if (req_ready === 1'b1 && ready_cycle < 0) begin
        ready_cycle = core_cycle;
        if (core_cycle <= CLEAR_CYCLES)
          fail("clear", $sformatf("req_ready rose after %0d cycles, before the %0d-cycle clear", core_cycle,
                         CLEAR_CYCLES));
      end
    end
  end

  // TAP outputs
  // Icarus can report a known concatenation as unknown, so each signal gets its own $isunknown.
  always @(negedge core_clk) begin
    if (tap_released && ($isunknown(tdo) || $isunknown(tdo_en)))
      fail("tap", $sformatf("tdo %b, tdo_en %b", tdo, tdo_en));
    if (parked_tap && core_released && (tdo !== 1'b0 || tdo_en !== 1'b0))
      fail("parked tap", $sformatf("tdo %b, tdo_en %b with trst_n low and tck stopped", tdo, tdo_en));
  end

  // The constraints take no timing from trst_n to tdo and tdo_en, because its rise must find both
  // output flops cleared.
  always @(posedge trst_n) begin
    #1.0;
    if (tdo !== 1'b0 || tdo_en !== 1'b0)
      fail("trst_n rise", $sformatf("tdo %b, tdo_en %b after trst_n rose", tdo, tdo_en));
  end

  // core reset, after a few cycles with the pin unknown
  initial begin
    repeat (3) @(negedge core_clk);
    rst_n = 1'b0;
    req_valid = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    rst_n = 1'b1;
    core_released = 1'b1;
  end

  // TAP reset, held in Test-Logic-Reset afterwards
  initial begin
    if (parked_tap) begin
      trst_n = 1'b0;
      wait (0);
    end
    @(negedge tck);
    trst_n = 1'b0;
    tms = 1'b1;
    repeat (RESET_CYCLES) @(posedge tck);
    @(negedge tck);
    trst_n = 1'b1;
    tap_released = 1'b1;
  end

  // one lookup once the clear is done, which must miss
  initial begin
    int sent_cycle;

    wait (core_released);
    wait (core_cycle == WATCH_CYCLES);

    if (ready_cycle < 0 || ready_cycle > READY_LIMIT) begin
      fail("clear", $sformatf("req_ready did not rise within %0d cycles of the reset", READY_LIMIT));
    end else begin
      @(negedge core_clk);
      req_valid = 1'b1;
      req_data = {4'd0, 8'd0, LOOKUP_TAG, 12'h123, 32'h0a00_0001};
      @(posedge core_clk);
      while (req_ready !== 1'b1)
        @(posedge core_clk);
      lookup_sent = 1'b1;
      sent_cycle = core_cycle;
      #0.1;
      req_valid = 1'b0;
      req_data = 'x;

      while (results == 0 && core_cycle < sent_cycle + LATENCY_LIMIT)
        @(negedge core_clk);
      if (results == 0)
        fail("lookup", $sformatf("lookup gave no result within %0d cycles", LATENCY_LIMIT));
    end

    repeat (TAIL_CYCLES) @(posedge core_clk);

    if (lookup_sent && results > 1)
      fail("lookup", $sformatf("one lookup gave %0d results", results));

    if (PROBED_STASH_ENTRIES != STASH_ENTRIES_DEFAULT)
      fail("probes", $sformatf("probed %0d stash entries, the package has %0d", PROBED_STASH_ENTRIES,
                     STASH_ENTRIES_DEFAULT));

    if (errors == 0)
      $display("RESET-SIM PASS: TAP %0s, outputs and state known for %0d cycles, req_ready after %0d, lookup missed",
               parked_tap ? "parked" : "reset", core_cycle, ready_cycle);
    else
      foreach (failed_checks[i])
        $display("RESET-SIM FAIL: %s check failed %0d times", failed_checks[i], failed_counts[i]);
    $finish;
  end

  initial begin
    #(2.0 * (WATCH_CYCLES + 200) * CORE_PERIOD);
    $display("RESET-SIM FAIL: time-out");
    $finish;
  end

endmodule
