Early timing views
==================

``make handoff-check`` on the hand-off of the build of 3d901d5 (top route of
3d901d5, partition of 7a07551) passed the top's input checks within 0.1 ps
and its late clock to output arcs within 1.2 ps, but read the early arcs up
to 29.4 ps above the top's own early timing::

    SS      clock to output, early       1234        +29.4  test_scan_out[32] fall (func)           FAIL
    TT      clock to output, early       1234        +22.1  test_scan_out[32] fall (func)           FAIL
    FF      clock to output, early       1234        +17.9  test_scan_out[32] fall (func)           FAIL

``write_timing_model`` writes one arc for each output edge, from the late
path, and the level above derates that arc both ways. Flat timing showed
the same at the partition's return outputs, whose early arrival is about
10 ps later in the view than in flat timing (run record "Flat timing
against the top's view").

Why write_timing_model gives no early arcs
------------------------------------------

Three sessions on the partition's final database at SS each wrote the
model with the abstract stage's settings, two of them with one change:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Change
     - Model against the one without it
   * - Late derate 2.0 on cells and nets
     - Identical to the byte
   * - Late derates set to the early ones (0.95, SRAMs 0.90), late input
       slew set to 0
     - 1,738 setup values changed, no hold value and no clock to output
       table

So the command leaves the derates out while it writes, and the input slew
reaches only the input checks. The early side differs from the late one
even on a single path. For ``rdata[47]`` both sides run from the same
register through the same two cells to the pin, and its rising edge is
14.7 ps earlier on the early side without any derate (328.7 against
343.4 ps), because that side takes the low end of each pin's capacitance
range in the kit's libraries (BUFx12 input 0.869 to 1.162 fF) and every
net is lighter. On the top at
SS, none of the 1,198 output edges launched by ``clk`` has its earliest
path from another register than its latest, so the whole difference is of
this kind (31.4 ps at ``test_scan_out[32]``, from
``u_near_port.u_queue.entry_data[145]_reg`` both ways). No setting times
the late side that way.

The early view
--------------

Each corner's early view is written in a session of its own after its late
view (``VIEW_SIDE=early``, ``flow/lib/early_view.tcl``). It is the late view
with its library named ``..._early`` and each entry of the clock to output
delay and transition tables moved by the early less the late timing,
both timed in that session without derates, from the rising edge of the
arc's clock, at the entry's load. The checks and every other line stay those
of the late view, so that the early view can be read as the minimum
library. The late timing of the session lies within 1.9 ps of the late
view's tables (largest at the smallest load), and the session stops beyond
5 ps. From the placed and the clock tree databases, with estimated
parasitics, it lay 16 to 17 ps off at the partition's outputs, so early
views are written from the final database alone.

The top's early session reads the partition's early views with
``read_liberty -min``. On the top at SS, the early arrival at
``u_partition_4/rdata[47]`` moved from 641.3 to 626.5 ps with it, and the
late arrival stayed at 650.3 ps.

Results
-------

``make handoff`` (3 threads, 13.5 minutes) and ``make handoff-check`` (3
threads, 4.8 minutes) on the same databases. Every late view, LEF,
insertion file, SDC and final file hashes as in the hand-off before.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Partition arcs, early against late
     - Top arcs, early against late
     - Top's early arcs against its own timing, before
     - After
   * - SS
     - up to 17.8 ps earlier
     - up to 31.4 ps earlier
     - +29.4 ps
     - -1.1 ps
   * - TT
     - up to 12.1 ps earlier
     - up to 23.7 ps earlier
     - +22.1 ps
     - -0.9 ps
   * - FF
     - up to 9.1 ps earlier
     - up to 19.3 ps earlier
     - +17.9 ps
     - -0.9 ps

``make handoff-check-bad`` fails each damaged input: setup checks 30 ps
smaller in both views (-30.0 ps), every early clock to output table 20 ps
later (+18.7 ps at ``far_bar_release[3]``), and one hold check of the early
view unlike the late view's, which stops the check before any timing.

The view session of ``make flat-timing`` now reads the partition's early
views as the minimum library. It was run in ``func`` at SS and FF only
(``FLAT_MODES=func FLAT_CORNERS="SS FF"``, 3 threads). The flat figures are
those of the run before, and the top's view against flat timing on the 20
worst partition pins moved on the hold side alone:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - ``func``, hold
     - View kinder, before
     - View harsher, before
     - View kinder, after
     - View harsher, after
   * - SS
     - 11.3 ps
     - -10.2 ps
     - -3.1 ps
     - 3.8 ps
   * - FF
     - 5.7 ps
     - -5.1 ps
     - -1.3 ps
     - 1.6 ps

At ``u_partition_4/rdata[47]`` the view's hold slack went from 49.7 to
35.7 ps, against 39.3 ps flat. The setup side still fails on the pins over
their slew limit (58.4 ps kinder at SS), as before, so the run fails.

Not done
--------

The top's own flow stages read the partition's late views alone, and
``signoff/lds_top.toml`` names only those, so the top's own hold at the
partition's outputs stays kind by the early shift of the partition's arcs
(up to 17.8 ps at SS) until they read the early views too. The shift,
bist and TT flat sessions were not run.
