// ============================================================================
// power_window.sv    Testbench run with an activity window
// ============================================================================

`timescale 1ns/1ps

module power_window;

  chirchiq_ltl_tb bench ();

  real   from_ns;
  real   to_ns;
  string file = "activity.saif";

  // Without a window the testbench runs to its own end. With one, the
  // activity of the netlist is written from the first time to the second,
  // and the run ends there, or earlier where the testbench ends.
  initial begin
    if ($value$plusargs("window_from_ns=%f", from_ns) && $value$plusargs("window_to_ns=%f", to_ns)) begin
      void'($value$plusargs("activity=%s", file));
      #(from_ns);
      $display("activity from %0.1f ns into %s", from_ns, file);
      $dumpfile(file);
      $dumpvars(0, power_window.bench.dut);
      #(to_ns - from_ns);
      $finish;
    end
  end

endmodule
