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
