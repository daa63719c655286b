Routed ECO with repair
======================

These runs repair the routed partition on its own routed database and
route what changed, through the ECO stage. They read the partition's
detailed route of 7a07551 (run record Partition ECO, "Rebuilt from an
empty build folder") and its extraction, ran at 4 threads beside other
jobs, and change nothing before the ECO stage. The runs marked scratch
are a copy of the stage's steps with its settings varied; the others are
``make build/lds_partition/5_3_eco.odb``.

Before: the stage's steps with a hold repair (scratch, a974a3e)
----------------------------------------------------------------

The stage's steps as they were, with ``repair_timing -hold`` at the
partition's 10 ps margin as the level's change::

    [INFO RSZ-0032] Inserted 76 hold buffers.
    ECO: 453 cells new or moved, 864 nets touched
    [INFO DRT-0199]   Number of violations = 2031.
    Metal Spacing      147    256      0     50      0     18 ...   (M1, M2, V2, M3, V3, M4)
    [INFO DRT-0199]   Number of violations = 438.
    [ERROR DRT-1231] Pin g_unit\[0\].u_atomic_unit.stage_near_difference\[8\]_reg/D does not have access point

The repair added 111 cells, and legalization moved 342 others to make
room for them. After the second pass 378 of the 438 markers were M1 and
M2 spacing markers, about as many as after the first. The router stopped
in its third pass on a register's D pin; neither the register nor any of
its neighbours had moved, and the pin had a preferred access point after
``pin_access`` on the same legalized database. The process ended there
without writing a database. This is what the top met twice (run record
Top detailed routing, "ECO on the routed top"), with about 450 M1 and 760
M2 spacing markers.

Diagnosis
---------

A second detailed route of the unchanged partition (scratch: its routed
database read back, nothing changed, the router run for one pass) gives
the M1 and M2 markers alone::

    [INFO DRT-0199]   Number of violations = 377.
    Viol/Layer          M1     M2
    Metal Spacing      146    231

The wire length and via count are the route stage's to the unit, so the
router changed nothing and found markers on shapes that the route stage
had passed with none. Every one of the 377 names one of the 116 clock nets
that carry the tree's double-spacing rule (36 nm on M1 to M3, against the
layers' 18 nm). The gaps in the marker boxes are 18 to 27 nm, mostly
between a clock pin or its via and a VDD or VSS rail, for example::

    violation type: Metal Spacing
        srcs: net:VDD net:clknet_0_g_bank\[0\].u_bank.g_entry\[1\].entry_clock
        bbox = (35.2260, 74.2590) - (35.2620, 74.2770) on Layer M1

which is the 18 nm between the rail and the A pin of
``clkbuf_2_1__f_g_bank[0].u_bank.g_entry[1].entry_clock``, a gap inside
the cell's own layout. The same read-back route with the rule taken off
those nets gives no marker. The route stage's router passes these shapes;
a second route, reading them back from the database, holds them to the
rule, and two passes of the hold repair's route left them as they were. In the hold repair's
route the six markers within 4 um of the D pin after the second pass were
all of this kind, on the stage clock gate's nets, so the third pass was
ripping up nets around them when it stopped.

The other candidates were checked and ruled out:

- The router's patches survive. The routed, ECO'd and final databases of
  the swap-only ECO each carry 68,605 patch rectangles on 40,033 nets.
- The router runs its own pin access in every session. On the routed
  database read back it reports the route stage's counts (393 unique
  instances, 130,486 pins, no pin without an access point).
- Layers and via-in-pin settings are the route stage's: both set the
  layers with ``set_routing_layers`` and neither names via-in-pin layers.
- The fill. With the other cells locked (below), putting the fill back
  after the route instead of before it leaves the first pass at the same
  348 markers, and so does ``pin_access`` on the legalized database before
  the route. The stage keeps the route stage's order, decaps placed before
  the route so that the router sees their metal, and its route ends with
  no marker.

Fix (ECO stage)
---------------

The level names its repairs in ``eco_repairs`` (``vt_swap``, ``design``,
``setup``, ``hold``). While the router runs, the stage takes the
double-spacing rule off every clock net that keeps its wires and puts it
back after; a net whose wires the stage takes off is routed under its
rule. Cells that existed before and keep their footprint are locked
while the new and resized cells are legalized. The stage stops when the
route ends with more markers than the level keeps (none on the
partition); ``make flow-bad-inputs`` shows the check failing on a marker
file with two markers.

.. list-table:: First pass of the ECO's route, same hold repair (76 buffers), scratch
   :header-rows: 1

   * - Steps
     - Cells new or moved
     - Nets routed again
     - Markers after the first pass
     - End
   * - as before
     - 453
     - 864
     - 2,031 (M1 147, M2 256 spacing)
     - DRT-1231 in the third pass
   * - rule taken off
     - 453
     - 864
     - 1,604
     - 0 after six passes (63, 37, 12, 12, 0), 15 minutes
   * - rule taken off, other cells locked
     - 111
     - 221
     - 348, none on M1
     - first pass only
   * - cells locked, rule kept
     - 111
     - 221
     - 728 (M1 146, M2 239 spacing)
     - first pass only
   * - rule taken off, cells locked, ``pin_access`` before the route
     - 111
     - 221
     - 348, the same markers
     - first pass only
   * - rule taken off, cells locked, fill put back after the route
     - 111
     - 221
     - 348
     - first pass only

With the cells locked, the first pass took 6.6 minutes with the rule
taken off and 13.7 with it kept.

After: the stage with every repair (ec2ad5a)
--------------------------------------------

``eco_repairs`` set to ``vt_swap design setup hold`` for this run only::

    ECO: 283 cells swapped to SLVT; setup at SS 7.0 ps, hold at FF 6.1 ps
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0032] Inserted 112 hold buffers.
    ECO repair: setup at SS 7.0 ps, hold at SS 12.0 ps, hold at FF 10.0 ps
    ECO: 224 nets to route again
    ECO: double-spacing rules taken off 116 clock nets that keep their wires
    [INFO DRT-0199]   Number of violations = 292.
    [INFO DRT-0199]   Number of violations = 62.
    [INFO DRT-0199]   Number of violations = 54.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    Check: 0 route markers in build/lds_partition/reports/5_3_eco_drc.rpt, 0 allowed
    Check: every signal net of two or more pins has a wire

``repair_design`` found nothing to repair. The route took 13.7 minutes
and the stage 18.6 (1,117 s, with 2.6 minutes of pin access), plus 17 s
of extraction; the router peaked at 14.9 GB. ``make final`` then read:

.. list-table::
   :header-rows: 1

   * - ECO
     - Setup SS (ps)
     - Hold SS / FF (ps)
     - Cells
     - Route markers
   * - ``vt_swap`` (the partition's setting)
     - +7.0
     - +14.9 / +6.1
     - 39,146
     - none routed
   * - ``vt_swap design setup hold``
     - +7.1
     - +12.8 / +6.4
     - 39,259
     - 0

With its own setting the stage writes the partition's ECO database byte
for byte as before (same checksum), in 89 s.

The hold repair read +10.0 ps at FF in the stage and +6.4 ps once
extracted. The worst path after extraction, ``rdata[511]_reg`` through
``hold9122`` to the scan input of ``rdata[474]_reg``, reads +6.4 ps on
both final databases; in the stage's session it read +6.4 ps before the
repair and +10.7 ps after it with no cell on it changed, so the gain came
from the estimate that repair puts on the nets it changes. The partition
keeps its swap-only setting.

Not done
--------

The top was not routed, since its ECO route needs about 25 to 33 GB. Its
level file keeps the swaps and the route's 31 markers, and routes nothing;
the stage ran so on the top's route of 7a07551 and wrote its database
with every check passing (its slack is not comparable, as the partition's
views had changed since). The fix has not been seen on the top's markers
or on its scan pin. The top has 391 clock nets with the rule and 1,258
instance pins on them, against the partition's 116 and 423, which fits its
1,213 M1 and M2 markers against the partition's 377, but that is a count,
not a route.

Sign-off was not run on the repaired partition, whose database was not
kept as the partition's. The hold repair's estimate on the nets it changes
was not corrected.
