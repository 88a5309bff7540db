// Full-rate loop of test=workload and its throughput window, bound into the RTL testbench
module power_window_probe;
  initial begin
    @(posedge host_lookup_tb.slot_check);
    $display("WINDOW loop_start_ns %0.3f", $realtime);
    repeat (200) @(negedge host_lookup_tb.core_clk);
    $display("WINDOW from_ns %0.3f", $realtime);
    repeat (3200) @(negedge host_lookup_tb.core_clk);
    $display("WINDOW to_ns %0.3f", $realtime);
    repeat (200) @(negedge host_lookup_tb.core_clk);
    $display("WINDOW loop_end_ns %0.3f", $realtime);
  end
endmodule

bind host_lookup_tb power_window_probe power_window();
