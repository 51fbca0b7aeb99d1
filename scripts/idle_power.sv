// Activity dump of the workload run, every net at the top level of dut.
module idle_power_dump;

  initial begin
    string file;
    if (!$value$plusargs("vcd=%s", file)) $fatal(1, "no +vcd=FILE");
    $dumpfile(file);
    $dumpvars(1, dfe_tb.dut);
  end

endmodule
