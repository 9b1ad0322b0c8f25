// Top-level bench with an activity dump over one window of its run
`timescale 1ns/1ps

module tmu_power_top;

  tmu_tb bench ();

  real start_ns;
  real end_ns;
  string file;

  // The run stops at the end of the window, so the dump covers exactly the
  // window that its reader averages over.
  initial begin
    if ($value$plusargs("dump_start_ns=%f", start_ns) && $value$plusargs("dump_end_ns=%f", end_ns)) begin
      if (!$value$plusargs("dump_file=%s", file))
        file = "activity.vcd";
      #(start_ns);
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      $display("DUMP %s from %0.3f ns", file, $realtime);
      #(end_ns - start_ns);
      $dumpflush;
      $display("DUMP %s to %0.3f ns", file, $realtime);
      $finish;
    end
  end

endmodule
