Top placement on a stand-in partition
=====================================

Runs top1 to top3 placed ``lds_top`` on a stand-in view of the partition,
written from a partition placement of the earlier RTL, so that the top's
floorplan and constraints could be judged before the partition settled. Each
stage ran from a scratch folder with ``openroad -threads 4``, at SS with
placement parasitics and ideal clocks.

top1
----

The top's synthesis gave 32,991 cells (11,631 flops, 184 clock gates) with
the partition as a black box. The placed flow mode missed by 596 ps on every
scan enable pin, for example ``u_near_port.u_reorder_buffer.entry_data[459]_reg/SE``.
The flow's constraints left ``test_scan_enable`` free and timed it at the
core period, so ``repair_timing`` chased 11,600 SE pins. In ``func`` only
three scan outputs failed (-134.6 ps), because ``buffer_ports`` had chosen
the barred delay cell ``HB3xp67_ASAP7_75t_L`` for all 1,348 ports::

    output34998 HB3xp67 282 ps

The flow's own constraints now give paths from ``test_scan_enable`` 8 core
periods to ``clk`` loads, because the pin changes only at the 10 ns shift
period. Sign-off's modes do not read that file and hold the pin by case
analysis in ``func`` and ``bist``. The port buffers became
``BUFx4_ASAP7_75t_L``.

top2
----

Detailed placement failed::

    [ERROR DPL-0036] Detailed placement failed.

``buffer_ports`` puts each south pin's buffer at its pin, and the south edge
channel had rows only in the clock channel, more than 100 rows away from most
register and test pins. Rows were added in the south edge channel.

top3
----

.. list-table::
   :header-rows: 1

   * - Mode
     - top1 WNS / TNS (ps)
     - top3 WNS / TNS (ps)
     - top3 hold (ps)
   * - flow
     - -596.0 / -3,116,866.8
     - +67.2 / 0
     - +18.8
   * - func
     - -134.6 / -272.5
     - +67.2 / 0
     - +18.8
   * - bist
     - -134.6 / -272.5
     - +67.2 / 0
     - +18.8
   * - shift
     - +654.3 / 0
     - +691.2 / 0
     - +18.8

The multicycle first applied to the 37 ``reg_clk`` loads too, where the setup
multiplier counts ``reg_clk`` periods and the hold one ``clk`` periods, and
the run reported a hold miss of -61,724 ps in the flow mode. It now applies to
``clk`` loads only, and re-timing the same database gave +18.8 ps. The
multicycle has a written reason but no proof or testbench assertion.
