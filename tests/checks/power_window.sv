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

  // A FORMAT asked of the testbench is seen on the link stream. Every
  // trailer carries bit 26 of a links-only frame exactly when both enables
  // are set, and a links-only frame offers no seed record without a link.
  int format    = -1;
  int trailers  = 0;
  int forbidden = 0;

  initial
    void'($value$plusargs("format=%d", format));

  always @(posedge bench.clk) begin
    if (format >= 0 && bench.link_valid === 1'b1 && bench.link_ready === 1'b1) begin
      if (bench.link_data[17:16] === 2'b01) begin
        trailers++;
        forbidden += int'(bench.link_data[26] !== (format[1:0] == 2'b11));
      end else if (format[1:0] == 2'b11 && bench.link_data[17] !== 1'b1) begin
        forbidden++;
      end
    end
  end

  final
    if (format >= 0)
      $display("format: %0d trailers, %0d records that FORMAT %0d forbids", trailers, forbidden, format);

  // A period asked of the testbench is measured on its clk, edge to edge, so
  // that the activity can be held to the period of the constraints.
  real     period_ns = 0.0;
  realtime last_rise = 0.0;
  int      period_ps = 0;

  initial
    void'($value$plusargs("period_ns=%f", period_ns));

  always @(posedge bench.clk) begin
    if (period_ns > 0.0 && last_rise > 0.0)
      period_ps = $rtoi(($realtime - last_rise) * 1000.0 + 0.5);
    last_rise = $realtime;
  end

  final
    if (period_ns > 0.0)
      $display("period: clk %0d ps", period_ps);

endmodule
