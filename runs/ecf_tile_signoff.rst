Tile sign-off
=============

The routed tile (``6_final``) was signed off three times with the full
configuration, each run on four cores, in 10 to 25 minutes and under 10 GB.

First run
---------

Every layout and timing check passed: placement, grid, routing (no router
violations), DRC, LVS, equivalence, the RTL comparison, crossings, clocks,
electrical, corners, SDC and slack. Six checks failed before judging
anything, because the testbench did not build:

.. code-block:: text

   ERROR bench        0 of 1 items passed, 118 s
           error run: the bench does not build: %Error: tb/ecf_tb.sv:133:3:
           Reference to 'config_t' before declaration

The bench's file list in the tile's design description lacked the bench
package, which declares ``config_t``. With ``tb/ecf_tb_pkg.sv`` added ahead of
the bench, the bench alone passed (30 cycles and five passes a region,
48 cycles of latency, no mismatch).

Second run
----------

This run was on the layout that uses the kit's delay cells for hold. All
checks passed but two:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1345 s
           fail all: 76.667 % (at least 85), 23 of 30 caught
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ecf_tile

The seven surviving mutants lie in the region error toggle, the accumulated
word error, the cluster error and valid path, one candidate's slice term and
a high bit of the lower margin sum. They show what the testbench does not
check. No layout change can catch them, so the miss is listed as pending.

Third run
---------

With the pending row in place and ``--record``, the verdict is
``SIGNOFF OPEN``: 26 checks pass, mutants stay open, and ``runs/signoff.csv``
holds the figures.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +44.5 / +139.7 / +183.0 ps
   * - hold slack, func and shift, FF
     - +9.3 ps
   * - clock latency (mean arrival, SS)
     - 171.1 ps
   * - clock skew, SS
     - 25.9 ps
   * - port register skew, SS
     - 13.2 ps (at most 41.6)
   * - clock slew, TT
     - 33.9 ps (at most 60)
   * - IR drop, VDD and VSS
     - 0.35% and 0.32% (at most 1%)
   * - power at SS workload
     - 9.25 mW
   * - router violations, DRC markers judged
     - 0, 0
   * - placed cells, utilization
     - 29,946, 71.1%

Not checked
-----------

The DRC deck ran on 36 of the die's 81 windows, and 20,735 markers in rules
that stock blocks break too were not judged. LVS traced metal and vias to the
cells' pins, since the kit has no LVS deck. Power leaves out glitches, and the
IR drop is static with ideal supplies on the M6 pins. Hold at the top, where
flat timing reads 4 to 6 ps worse than the tile alone, is left to the top's
flat timing run.
