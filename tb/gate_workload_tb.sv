// Tracking activity of the layout netlist: the top-level testbench's workload, unchanged, with a
// switching-activity window in the passes of its first good symbol
`timescale 1ns/1ps
module gate_workload_tb;

  notchback_ddt_tb bench ();

  string  activity = "";
  longint activity_start = 20000;
  longint activity_cycles = 1000;

  // The bench's own symbol count and verdicts are read here, never written
  initial begin
    longint closed_cycle;
    void'($value$plusargs("activity=%s", activity));
    void'($value$plusargs("activity_start=%d", activity_start));
    void'($value$plusargs("activity_cycles=%d", activity_cycles));
    if (activity == "") begin
      $display("ACTIVITY FAIL: no +activity file");
      $finish;
    end

    forever begin
      @(posedge bench.core_clk);
      if (bench.closed_count > 0 && bench.sym_good.exists(bench.closed_count) && bench.sym_good[bench.closed_count]) break;
    end
    closed_cycle = bench.core_cycle;
    $display("ACTIVITY symbol %0d closed good at core cycle %0d", bench.closed_count, closed_cycle);

    while (bench.core_cycle < closed_cycle + activity_start) @(posedge bench.core_clk);
    @(negedge bench.core_clk);
    $dumpfile(activity);
    $dumpvars(0, bench.dut);
    $display("ACTIVITY window from %0.3f ns, core cycle %0d, %0d core cycles", $realtime, bench.core_cycle,
             activity_cycles);
    repeat (activity_cycles) @(posedge bench.core_clk);
    @(negedge bench.core_clk);
    $display("ACTIVITY window ends at %0.3f ns with %0d bench errors and %0d packets so far", $realtime,
             bench.errors, bench.rx_count);
    $finish;
  end

endmodule
