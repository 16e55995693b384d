// ------------------------------------------------------------------
// power_window.sv
// Testbench top that bounds a power window
// ------------------------------------------------------------------

module power_window;

  timeunit 1ns;
  timeprecision 1ps;

  int first_cycle = -1;
  int last_cycle = -1;

  sprt_verifier_tb u_bench ();

  // The bench sets its stream origin once the block is configured, so
  // the window waits for that before counting stream cycles.
  initial begin
    $timeformat(-12, 0, "", 0);
    void'($value$plusargs("power_from=%d", first_cycle));
    void'($value$plusargs("power_to=%d", last_cycle));
    if (first_cycle < 0 || last_cycle <= first_cycle) begin
      $display("POWER WINDOW FAIL: +power_from and +power_to must give a window, not %0d and %0d",
               first_cycle, last_cycle);
      $finish;
    end

    wait (u_bench.stream_origin > 0 && u_bench.cycle_count - u_bench.stream_origin >= first_cycle);
    $display("POWER WINDOW START %0t cycle %0d", $realtime, u_bench.cycle_count - u_bench.stream_origin);

    wait (u_bench.cycle_count - u_bench.stream_origin >= last_cycle);
    $display("POWER WINDOW END %0t cycle %0d verdicts %0d", $realtime,
             u_bench.cycle_count - u_bench.stream_origin, u_bench.verdict_index);
    $finish;
  end

endmodule
