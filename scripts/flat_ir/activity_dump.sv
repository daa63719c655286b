// Switching activity of the workload

// The trace records no change of a signal that the bench's class writes through its
// interface, nor of the logic between such an input and the first register, although the
// simulation computes both correctly. So each input of the design is copied here and forced
// onto the design's port. The count in the copying block keeps Verilator from turning the copy into
// an alias of the interface signal, which would bring the fault back (and, with the force,
// break the simulation).
`define FLAT_IR_INPUT(name, width) \
  logic [width-1:0] name; \
  always @(lds_tb.pins.name) begin \
    name = lds_tb.pins.name; \
    input_changes++; \
  end \
  initial force lds_tb.dut.name = name;

module flat_ir_activity_dump;
  string path;
  real stop_ns;
  longint input_changes;

  // Copy the inputs that the bench's class drives
  `FLAT_IR_INPUT(rst_n, 1)
  `FLAT_IR_INPUT(reg_rst_n, 1)
  `FLAT_IR_INPUT(test_mode, 1)
  `FLAT_IR_INPUT(test_scan_enable, 1)
  `FLAT_IR_INPUT(test_scan_in, 48)
  `FLAT_IR_INPUT(near_req_valid, 1)
  `FLAT_IR_INPUT(near_req_lane_valid, 8)
  `FLAT_IR_INPUT(near_req_addr, 128)
  `FLAT_IR_INPUT(near_req_data, 256)
  `FLAT_IR_INPUT(near_req_be, 32)
  `FLAT_IR_INPUT(near_req_op, 16)
  `FLAT_IR_INPUT(near_bar_valid, 1)
  `FLAT_IR_INPUT(near_bar_slot, 4)
  `FLAT_IR_INPUT(near_bar_count, 6)
  `FLAT_IR_INPUT(far_req_valid, 1)
  `FLAT_IR_INPUT(far_req_lane_valid, 8)
  `FLAT_IR_INPUT(far_req_addr, 128)
  `FLAT_IR_INPUT(far_req_data, 256)
  `FLAT_IR_INPUT(far_req_be, 32)
  `FLAT_IR_INPUT(far_req_op, 16)
  `FLAT_IR_INPUT(far_bar_valid, 1)
  `FLAT_IR_INPUT(far_bar_slot, 4)
  `FLAT_IR_INPUT(far_bar_count, 6)
  `FLAT_IR_INPUT(reg_req, 1)
  `FLAT_IR_INPUT(reg_write, 1)
  `FLAT_IR_INPUT(reg_addr, 4)
  `FLAT_IR_INPUT(reg_wdata, 32)

  // Trace the design from the start and end the run at the given time. The SAIF writer
  // ignores $dumpoff, so a window is the difference of two runs that end at its edges.
  initial begin
    if ($value$plusargs("saif=%s", path)) begin
      if (!$value$plusargs("saif_stop_ns=%f", stop_ns))
        $fatal(1, "activity: +saif needs +saif_stop_ns");
      $dumpfile(path);
      $dumpvars(0, lds_tb.dut);
      $display("activity: tracing into %s until %0.1f ns", path, stop_ns);
      #(stop_ns);
      $display("activity: run ends at %0.1f ns, %0d input changes copied", $realtime, input_changes);
      $finish;
    end
  end
endmodule

`undef FLAT_IR_INPUT

bind lds_tb flat_ir_activity_dump flat_ir_activity_dump ();
