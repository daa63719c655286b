// Switching activity of the workload

module flat_ir_activity_dump;
  string path;
  real stop_ns;

  // Trace the design from the start and end the run at the given time. Verilator's SAIF
  // writer ignores $dumpoff, so a window is the difference of two runs that end at its edges.
  initial begin
    if ($value$plusargs("saif=%s", path)) begin
      if (!$value$plusargs("saif_stop_ns=%f", stop_ns))
        $fatal(1, "activity: +saif needs +saif_stop_ns");
      $dumpfile(path);
      $dumpvars(0, lds_tb.dut);
      $display("activity: tracing into %s until %0.1f ns", path, stop_ns);
      #(stop_ns);
      $display("activity: run ends at %0.1f ns", $realtime);
      $finish;
    end
  end
endmodule

bind lds_tb flat_ir_activity_dump flat_ir_activity_dump ();
