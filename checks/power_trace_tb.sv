// ------------------------------------------------------------------
// power_trace_tb.sv
// Workload bench with activity traced over one window
// ------------------------------------------------------------------

module power_trace_tb;

  timeunit 1ns;
  timeprecision 1ps;

  kce_tb bench ();

  // Trace window
  // The bench writes no files, so the trace is opened here, from the
  // window's start, and the run ends at its end.
  real start_ns;
  real end_ns;
  string trace_file;

  initial begin
    if ($value$plusargs("trace_file=%s", trace_file)
        && $value$plusargs("trace_start_ns=%f", start_ns)
        && $value$plusargs("trace_end_ns=%f", end_ns)) begin
      #(start_ns);
      $dumpfile(trace_file);
      $dumpvars(0, bench.dut);
      #(end_ns - start_ns);
      $display("TRACE %0.3f %0.3f", start_ns, end_ns);
      $dumpflush;
      $finish;
    end
  end

endmodule
