// Partition test_mode check
//
// The top drives the partitions' test_mode as test_mode & (test_scan_enable |
// granted), so a fall of the port reaches them without a synchroniser. The
// top's constraints bound the port's paths through those pins to two core
// periods beyond its budget (constraints/lds_top/test.sdc). That bound is
// enough only if no bank's SRAM enable depends on test_mode at the clock
// edges around a change of it: test_mode blocks a bank's winner read and
// write buffer drain, and a BIST access overrides it. This check judges each
// cycle whose bank test_mode differs from its value in any of the three
// cycles before, and fails it if the bank reads or drains outside BIST.

`timescale 1ns/1ps

// Changes seen, cycles judged and cycles failed, over every bank
package lds_test_mode_check_pkg;

  int changes = 0;
  int judged = 0;
  int failures = 0;

endpackage

// One bank. Values are taken at the falling edge, in the middle of the
// cycle whose rising edge the SRAMs and their clock gates act on.
module lds_bank_test_mode_check (
  input logic clk,
  input logic rst,
  input logic test_mode,
  input logic winner_reads,
  input logic drain,
  input logic bist_active
);

  logic [2:0] previous;
  int cycles;

  initial begin
    previous = '0;
    cycles = 0;
  end

  always @(negedge clk) begin
    if (rst) begin
      cycles = 0;
    end else begin
      if (cycles >= 3) begin
        if (test_mode !== previous[0])
          lds_test_mode_check_pkg::changes++;
        if (test_mode !== previous[0] || test_mode !== previous[1] || test_mode !== previous[2]) begin
          lds_test_mode_check_pkg::judged++;
          if ((winner_reads !== 1'b0 || drain !== 1'b0) && bist_active !== 1'b1) begin
            lds_test_mode_check_pkg::failures++;
            if (lds_test_mode_check_pkg::failures <= 3)
              $display("TEST MODE FAIL: %m reads or drains at %0.3f ns, within three cycles of a change of its test_mode",
                       $realtime);
          end
        end
      end
      cycles++;
    end
    previous = {previous[1:0], test_mode};
  end

endmodule

bind lds_bank lds_bank_test_mode_check u_test_mode_check (
  .clk          (clk),
  .rst          (rst),
  .test_mode    (test_mode),
  .winner_reads (winner_reads),
  .drain        (drain),
  .bist_active  (bist_active)
);

// Report the changes and cycles judged at the end of a run
module lds_test_mode_check_report;

  final
    $display("TEST MODE: %0d changes, %0d cycles judged, %0d failed", lds_test_mode_check_pkg::changes,
             lds_test_mode_check_pkg::judged, lds_test_mode_check_pkg::failures);

endmodule

bind lds_top lds_test_mode_check_report u_test_mode_check_report ();
