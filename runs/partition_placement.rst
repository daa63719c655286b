Partition placement without timing repair
=========================================

Runs P1 to P3 took ``lds_partition`` from an empty build folder through
placement with ``make place LEVEL=lds_partition THREADS=4``, at SS with
placement parasitics and ideal clocks. P1 and P2 used the RTL of 5dcd53f with
``ATOMIC_UNITS`` at 4. P3 used an uncommitted partition RTL that registered
``part_id``.

Cause
-----

P1 missed the period by 111.9 ps on 773 endpoints, all write buffer entries
and atomic operands. The worst path ran from
``g_bank[0].u_bank.lane_opcode[2]_reg`` through about 35 LVT gates of the
bank pick into ``g_bank[3].u_bank.entry_data[95]_reg``. The place stage ran
``repair_design`` only, so no gate was sized or swapped to SLVT after
placement::

    [INFO RSZ-0034] Found 106 slew violations.
    [INFO RSZ-0038] Inserted 226 buffers in 106 nets.

Fix
---

The place stage now buffers every port and runs ``repair_timing -setup``
after ``repair_design``. P2 showed that ``buffer_ports`` then chose
``HB3xp67_ASAP7_75t_L``, a delay cell that the platform bars, because only
synthesis had set the dont-use list::

    [INFO RSZ-0027] Inserted 864 HB3xp67_ASAP7_75t_L input buffers.
    [INFO RSZ-0051] Resized 817 instances: 212 up, 0 up match, 0 down, 605 VT

Every OpenROAD session now applies the platform's dont-use list, and the port
buffers are ``BUFx4_ASAP7_75t_L`` (P3).

.. list-table::
   :header-rows: 1

   * - Figure
     - P1
     - P2
     - P3
   * - Synthesis cells
     - 41,564
     - 41,564
     - 44,072
   * - Placed cells
     - 45,412
     - 46,837
     - 49,678
   * - func WNS / TNS (ps)
     - -111.9 / -54,571.6
     - -6.3 / -142.5
     - -6.7 / -174.3
   * - Hold WNS (ps)
     - -9.2
     - +34.9
     - +16.9
   * - Placed SLVT share
     - 2.9%
     - 3.9%
     - 3.4%

P2 and P3 met the placed target of -59 ps. Clock tree, routing and the FF
corner were not run.
