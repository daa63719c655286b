Flat timing against the top's view
==================================

Flat timing through both routed levels (``make flat-timing`` on the final
databases of ad88e36) read func setup -98.9 ps at SS on the offer paths into
u_partition_0, 3, 4 and 7, where the top's own view, with the partition's
timing views, read -3.0 ps. The same offer path was reported in both views
with the clock expanded, and then from the partition's own netlist alone at
three input slews, with `sta` and the scripts kept beside the run.

The path is ``offer_addr[151]_reg`` in the far port's offer loop to
``u_partition_0/g_lane[10].rmw_reg``, func mode at SS.

.. list-table::
   :header-rows: 1
   :widths: 44 18 18 20

   * - Term
     - Flat
     - Top's view
     - Difference
   * - Launch clock at ``offer_addr[151]_reg/CLK``
     - 588.5
     - 588.5
     - 0
   * - Data at the partition pin
     - 1070.1
     - 1069.9
     - 0.2
   * - Slew at the partition pin
     - 653.8
     - 653.2
     - 0.6
   * - Capture clock at the partition's clock pin
     - 1506.9
     - 1504.3
     - 2.6
   * - Uncertainty, CRPR
     - -35.0, +11.3
     - -35.0, +11.3
     - 0
   * - Pin to register, less the capture clock inside, plus setup
     - 669.2 - 175.2 + 18.0 = 512.0
     - 392.0 (the view's setup check)
     - 120.0
   * - Slack
     - -98.9
     - +18.7
     - 117.6

The top's part of the path is the same in both views, to 3 ps. The whole
difference lies in the partition's input check, which the view gives as
one value. Timing the partition alone from ``offer_addr[151]`` to the same
register splits it in two.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Partition alone, SS, with its derates
     - Input slew 0
     - 80 ps
     - 654 ps
   * - Pin to register
     - 584.2
     - 604.6
     - 669.4
   * - First cell (``hold9254``, BUFx2)
     - 19.6
     - 38.9
     - 97.3

- The slew. The view's checks are single values, timed at no input slew, but
  the top drove the pin at 654 ps, because the view gave its inputs no
  maximum transition and the top's repair never saw them. The first cell
  alone took 78 ps more, and the path 85 ps more. Flat timing listed 1,113
  partition pins over the 320 ps limit at SS, up to 800 ps, all of them
  first cells behind partition inputs.
- The derates. write_timing_model times the level without the derates that
  its constraints set. Undone by hand, the view's 392.0 ps is the
  underated 584.2 / 1.05 - 173.2 / 0.95 + 18.0. Derated, the check is
  429.0 ps, so the view was 37 ps kind on this path before any slew.

The partition's port budgets were not the cause. At no slew the partition
alone meets this path with 23.0 ps to spare against its 40% input budget.

The worst bist path is the same kind. It runs from the ``test_mode`` port
through the top to ``u_partition_0``'s SRAM clock gate enable, with 378.7 ps
of slew at the partition pin, and read -138.8 ps.

Fix (b677d24, 3d901d5). The views are now written for an input slew of 80 ps
on the late side and none on the early side, and each data input carries a
maximum transition of 80 ps, which the top's repairs hold. Each output
carries a maximum capacitance of 184.32 fF. After write_timing_model, each
input's setup and hold are timed in the view's own session, with the input
at time zero and no uncertainty, and written over the view's values. The
abstract stage's lines at SS::

    Abstract: 871 input pins limited to 80 ps, 536 output pins to 184.32 fF
    Abstract: 3476 input checks derated, largest change +40.0 ps (offer_addr[75] setup_rising rise); 0 pins without a timed path keep their values

At ``offer_addr[151]`` the view's setup is now 441.3 ps rising and 449.4 ps
falling, against 387.1 and 392.0 before, and its hold 141.3 and 150.8 ps
against 129.1 and 138.2.

Flat timing now also times each partition pin in the top's own view and sets
the two against each other on the 20 worst pins of each side. It fails a mode
and corner where the view is more than 5 ps kinder than flat timing.

On the routed top with the new views
------------------------------------

``make flat-timing`` on the final databases of this build (top route of
3d901d5, partition of 7a07551), with the view comparison::

    mode   corner  setup WNS    setup TNS   hold WNS     hold TNS boundary setup  boundary hold port clock off  port limit  view kinder  view harsher view kinder view harsher  verdict
    func   SS          -45.4       -494.0      -25.2       -886.6          -45.4           39.3          45.4        30.0         58.4          14.8        11.3        -10.2  fail
    shift  SS          531.9          0.0       22.7          0.0         9025.8           63.5          23.7        30.0          9.6         337.2         8.1         14.0  fail
    bist   SS         -104.3      -3515.4      -25.2       -886.6         -104.3           39.3          45.4        30.0        138.6          14.8        11.3        -10.2  fail
    func   FF          257.0          0.0      -26.8      -3573.7          299.7            5.3          75.0        30.0         47.6          29.4         5.7         -5.1  fail
    shift  FF          782.4          0.0      -13.2        -49.0         9404.5           24.2          35.1        30.0         -9.6         207.6         4.6          6.6  fail
    bist   FF          257.0          0.0      -26.8      -3573.7          299.7            5.3          75.0        30.0        102.2          29.0         5.7         -5.1  fail

Func setup at SS through the boundary improved from -98.9 to -45.4 ps, and
the top's own view reads -21.6 ps. The two still disagree, for three reasons
that the comparison shows pin by pin.

- Slew. The worst pins still receive their nets far over the 80 ps that the
  views were written for: ``u_partition_4/offer_addr[175]`` at 556 ps in
  flat timing and 571 ps in the top's final electrical report, which lists
  140 partition pins over 80 ps. Placement and the global route's
  ``repair_design`` did repair them, but the global route's setup repair
  then took 265 buffers out again (``RSZ-0059 Removed 265 buffers``), and
  nothing repaired slew after it. The view is 51 to 58 ps kind exactly on
  those pins, and within 10 to 21 ps on pins near the limit. The next run
  needs ``repair_design`` after each timing repair, or timing repair
  without buffer removal (``repair_timing -skip_buffer_removal``), at the
  global route and in the ECO.
- Output arcs. ``write_timing_model`` writes one arc for each output edge,
  from the late path, which the top derates both ways. For hold, the
  early arrival at the partition's return outputs is about 10 ps later in
  the view than in flat timing (``u_partition_4/rdata[47]``, +39.3 ps flat
  against +49.7 ps in the view), so hold into the top's return registers is
  up to 11.3 ps kind at SS and 5.7 ps at FF.
- ``test_mode``. In bist the flow's ``set_max_delay -ignore_clock_latency``
  bounds the ``test_mode`` port into the partitions. Flat timing ignores the
  partition's own clock latency to its SRAM clock gates, while the view's
  check has that latency taken off already, so the two read 102 to 139 ps
  apart on those pins. The RTL passes the raw ``test_mode`` into the
  partitions, ANDed with ``granted``, so its fall reaches them
  asynchronously.

What was not done: the output arcs were not rewritten, and the partition's
port budgets were not set again. At no input slew, the partition alone meets
``offer_addr[151]`` with 23.0 ps to spare, and at 80 ps with 2.6 ps.

The views' clock slew
---------------------

On the build of ddfabaa, ``make flat-timing`` failed on the view comparison
alone: in shift at SS the top's view was 5.3 ps kinder than flat timing on
``u_partition_0/test_scan_out[3]``, and 4 to 5 ps kinder on every partition's
scan outputs, whose paths have 5.4 ns of slack. One of them,
``u_partition_0/g_bank[0].u_bank.lane_data[219]_reg`` to ``test_scan_out[2]``,
was reported with the clock expanded in both views (``sta``, shift at SS, on
the final databases of that build).

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Term
     - Flat
     - Top's view
     - Difference
   * - Arrival at ``macro_clock_u_partition_0/Y``, the clock pin's driver
     - 408.8
     - 409.7
     - -0.9
   * - From there to ``place34744/A``, the first top cell after the pin
     - 417.9
     - 412.0
     - 5.9
   * - Arrival at ``test_scan_out[2]``
     - 1204.5
     - 1198.9
     - 5.6
   * - Slack
     - 5393.2
     - 5398.1
     - -4.9

The top's part of the path agrees within a picosecond; the difference lies
between the partition's clock pin and its output pin. The partition alone
(its final database and SPEF, the views' constraints, 10.8 fF on
``test_scan_out[2]``, SS) takes 402.0 ps from its clock pin to that output
with no slew at the clock pin, 407.7 ps at 18 ps and 409.6 ps at 24 ps. The
views were written with no slew at the clock pin, while the top drives each
partition's clk pin from a BUFx12 beside it. The top's view read the pins'
slew as follows, on the same databases.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Corner
     - SS
     - TT
     - FF
   * - Slew at the 8 clk pins, ps
     - 16.5 to 17.9
     - 12.2 to 12.9
     - 10.3 to 10.7

Since 094c639 the views are written for a clock slew of 20 ps at SS, 14 at
TT and 12 at FF, rounded up from those figures, and state it as the clk pin's
maximum transition. In the SS view, every entry of the table from the clock to
``test_scan_out[2]`` (fall) is 6.0 ps later, and the mean insertion at the
partition's 2,961 registers is 211.0 ps at SS and 126.8 ps at FF, against
205.0 and 124.0 before. The view sessions of ``scripts/flat_timing.tcl`` were
then run with the new views against the flat sessions' pin files of the build
of ddfabaa, and the 20 worst pins of each side compared as the script does
(ps; a negative kindness means the view is harsher on all 20).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Mode and corner
     - Setup kinder, old views
     - Setup kinder, new views
     - Hold kinder, old views
     - Hold kinder, new views
   * - func SS
     - -5.2
     - 0.5
     - -2.4
     - 2.6
   * - shift SS
     - 5.3
     - -1.0
     - -2.4
     - 2.6
   * - func FF
     - -4.1
     - -1.6
     - -1.2
     - 1.5
   * - shift FF
     - -2.9
     - -1.6
     - -1.2
     - 1.5

Every figure is now within the 5 ps that the check allows. At SS the worst
hold pins are mostly the partitions' outputs into the top's return registers
(``u_partition_4/rdata[47]``: 56.0 ps flat, 52.4 in the old view, 58.1 in the
new), which now leave the partition about 6 ps later in the view. At FF they
are mostly offer inputs, whose view hold checks are about 3 ps harsher
(``u_partition_3/offer_addr[197]``: 16.3 ps flat, 15.1 old, 12.1 new).
