Partition pick restructure
==========================

The partition's placed timing in the previous session was -493 ps, with the
worst path from the ``part_id`` input, which has 40% of the period outside,
through the bank pick into ``entry_data``. Runs r1 and r2 measured RTL
changes with ``make place LEVEL=lds_partition`` in a scratch build folder at
``ATOMIC_UNITS`` 2. The RTL was uncommitted until 914f8a6.

Cause and fix
-------------

r1 registered ``part_id`` and decoded each lane's bank in front of the
partition input register. The worst path then ran from the request tag
through the ordering check, the pick and the grant into the store merge
(global placement reported -281 ps before repair, -85.1 ps after).

r2 moved the rest of the decode ahead of the input register (lane class,
store groups, merged byte enables and byte selects), registered the ordering
block and the hazard row match one cycle ahead, and made each unit select its
first lane's fields before the unit is chosen. The partial-store merge moved
from the atomic unit into the bank's own first stage, so a shared atomic unit
serves atomics only. A lockstep bench in a scratch folder compared the new
RTL cycle by cycle with the old one over 48 runs of 20,000 cycles at each of
2, 3 and 4 atomic units and found no difference. It failed, as it should,
with a broken forward planted.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Synthesis cells
     - Placed cells
   * - previous session
     - -493
     - -593,605
     - -10.7
     -
     - 37,096
   * - r1
     - -85.1
     - -32,678
     - +25.7
     - 38,529
     - 45,197
   * - r2
     - -2.5
     - -4.8
     - +16.6
     - 34,215
     - 36,491
   * - final RTL (914f8a6)
     - +16.7
     - 0
     - +17.2
     - 33,382
     - 35,244

Synthesis of the final RTL gives 33,382 cells at 2 atomic units, 36,897 at 3
and 39,106 at 4. The parameter is set to 2, the count nearest the planned
25,000. The worst remaining path runs from bank 3's ``reserved_far`` through
the shared-unit request into bank 2's pick. These are placed figures with
ideal clocks.
