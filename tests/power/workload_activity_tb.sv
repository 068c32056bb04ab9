// ----------------------------------------------------------------------------
// workload_activity_tb.sv : testbench with the DUT's switching activity dumped
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module workload_activity_tb;

  dpd_tb bench ();

  // The dump file is named by +activity=FILE. Its suffix picks the format
  // that the simulator writes.
  string activity_file;

  initial begin
    if (!$value$plusargs("activity=%s", activity_file)) begin
      activity_file = "workload.saif";
    end
    $dumpfile(activity_file);
    $dumpvars(0, bench.dut);
  end

endmodule
