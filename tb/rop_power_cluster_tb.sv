// Cluster bench with a value dump of the top's nets and each slice's nets, for power from activity.
// The netlists are flat below each level, so one level of each scope holds all of its nets, and the
// cells' own internals stay out of the dump.
`timescale 1ns/1ps
module rop_power_cluster_tb;

  rop_cluster_tb bench ();

  string dump;

  initial begin
    if (!$value$plusargs("dump=%s", dump)) $fatal(1, "POWER FAIL no +dump");
    $dumpfile(dump);
    $dumpvars(1, bench.dut);
    $dumpvars(1, bench.dut.u_slice0);
    $dumpvars(1, bench.dut.u_slice1);
    $dumpvars(1, bench.dut.u_slice2);
    $dumpvars(1, bench.dut.u_slice3);
    $dumpvars(1, bench.dut.u_slice4);
    $dumpvars(1, bench.dut.u_slice5);
  end

endmodule
