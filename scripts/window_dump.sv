// Value dump of the design over the throughput window of the workload's full-rate loop
module window_dump;
  initial begin
    string path;
    if (!$value$plusargs("dump=%s", path)) path = "window.vcd";
    @(posedge host_lookup_tb.slot_check);
    repeat (200) @(negedge host_lookup_tb.core_clk);
    $display("WINDOW from_ns %0.3f", $realtime);
    $dumpfile(path);
    $dumpvars(0, host_lookup_tb.dut);
    repeat (3200) @(negedge host_lookup_tb.core_clk);
    $display("WINDOW to_ns %0.3f", $realtime);
    // Verilator 5.046 goes on dumping after $dumpoff, so register_activity.py cuts at to_ns itself
    $dumpoff;
  end
endmodule
bind host_lookup_tb window_dump window_dump();
