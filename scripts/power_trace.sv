// ==========================================================================
// power_trace.sv: activity file of a testbench run
// ==========================================================================

// Bound into the testbench, which writes no file of its own. The simulator
// picks the format from its trace option (SAIF with --trace-saif).
module power_trace;

  string path;

  initial begin
    if (!$value$plusargs("saif=%s", path)) $fatal(1, "power_trace: no +saif=FILE given");
    $dumpfile(path);
    $dumpvars(0, rdoq_tb.dut);
  end

endmodule

bind rdoq_tb power_trace trace ();
