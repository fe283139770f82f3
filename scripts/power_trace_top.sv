// Activity trace of the bench's steady window

module power_trace_top;

  timeunit 1ns;
  timeprecision 1ps;

  sheave_ren_tb bench ();

  string dump_file = "activity.vcd";
  int window_cycles = 0;
  int window_ops = 0;

  // Count the ops that decode hands over in the window
  always @(posedge bench.clk)
    if (bench.window_open) begin
      window_cycles++;
      if (bench.dec_valid && bench.dec_ready)
        window_ops += $countones(bench.dec_lane_valid);
    end

  // Dump every pin of the unit over the steady window
  // The run ends when the window closes, so that the dump holds the window alone. The bench's own
  // checks up to then are counted; sign-off's gate-level runs cover the rest of the bench.
  initial begin
    void'($value$plusargs("dump_file=%s", dump_file));
    wait (bench.window_open == 1'b1);
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
    $display("power_trace: window opens at %0d ns, dumping to %s", $rtoi($realtime), dump_file);
    wait (bench.window_open == 1'b0);
    $dumpflush;
    $display("power_trace: window closes at %0d ns, %0d ops in %0d cycles, %0d checks failed", $rtoi($realtime),
             window_ops, window_cycles, sheave_ren_model_pkg::failures);
    $display("POWER_TRACE %s %0d %0d %0d", (sheave_ren_model_pkg::failures == 0) ? "DONE" : "FAILED", $rtoi($realtime),
             window_ops, window_cycles);
    $finish;
  end

endmodule
