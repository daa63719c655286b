Partition scan enable and final placement
=========================================

P4 placed the partition from an empty folder in the form that CI uses, and P5
and P6 built the canonical database and its timing views with
``make abstract LEVEL=lds_partition THREADS=4``. P6 is on the RTL of 914f8a6
and the flow of 6adb931.

Cause
-----

On P4's database the port ``test_scan_enable`` drove 3,271 pins, every SE of
the scan flops and clock gates, with no buffer. The flow placed in the
``func`` constraints, which hold ``test_mode`` and ``test_scan_enable`` by
case analysis, so ``buffer_ports`` skipped the port and ``repair_design`` saw
a constant net. Timed with both free, the net gave a setup WNS of -7,991 ps,
all on SE pins. The ``shift`` mode of sign-off would have seen the same net.

Fix
---

The flow now places in a mode of its own, the ``func`` constraints with the
two test controls free and budgeted at 40% of the period like the other
control inputs. The ``func``, ``shift`` and ``bist`` checks on the placed
database are unchanged. The timing views are written from the same
constraints without a driving cell, so they keep the test controls' arcs::

    [INFO RSZ-0027] Inserted 802 BUFx4_ASAP7_75t_L input buffers.
    [INFO RSZ-0094] Found 615 endpoints with setup violations.
    [INFO RSZ-0051] Resized 14 instances: 3 up, 0 up match, 0 down, 11 VT

.. list-table::
   :header-rows: 1

   * - Figure
     - P4
     - P6
   * - Synthesis cells, flops, clock gates
     - 39,564, 3,205, 65
     - 33,382, 2,961, 63
   * - Core (um), start utilization
     - 127.872 x 129.600, 45.8%
     - 122.688 x 123.120, 45.8%
   * - Placed cells, cell area, SLVT
     - 40,893, 4,865.8 um2, 4.9%
     - 35,341, 4,375.4 um2, 4.4%
   * - func and bist WNS / TNS (ps)
     - -1.3 / -1.3
     - +8.1 / 0
   * - flow mode WNS (ps)
     - not run
     - -0.5 (``test_scan_enable`` to an SE pin)
   * - shift setup (ps)
     - +4,757
     - +4,773
   * - Hold WNS, every mode (ps)
     - +17.6
     - +16.2

On P6 the floorplan check passed its 28 items and failed 6 on the damaged
copy. Each of the flow's 8 damaged inputs stopped its check with the check's
own message. The views rest on placement parasitics and ideal clocks, so they
carry no clock insertion delay. Clock tree, routing and the FF corner were
not run.
