Release 1.3
===========

Run ``release_5`` is ``make signoff THREADS=8`` on a clean clone of commit
c71e232 in the project's folder with an empty build folder, started at 10:42
and ended at 11:43, followed by ``make handoff model-check`` (ended at
11:51). The layout stages ran on their pinned thread counts (4 in the tile,
8 at the top). The tile and the top equal runs ``ecf_tile_route_5`` and
``ecf_top_route_39`` in every line of their DEF.

.. code-block:: text

   SIGNOFF PASS ecf_tile: 28 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS ecf_top: 30 passed; not applicable: frozen, antenna, rebuilt,
   faults
   open  targets_top_utilization  utilization 56.2% of 5951 um2 placeable, target 62%
   open  flow_top_placement_wns  placement wns -24.0 ps in build/ecf_top/4_place.rpt

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``ecf_tile``
     - ``ecf_top``
   * - setup, SS ``func``
     - +50.7 ps
     - +53.5 ps
   * - hold, worst corner
     - +11.9 ps (FF)
     - +0.1 ps (FF, crystal pins)
   * - cell area, goal
     - 4,938.2 um2, at most 5,000
     - 3,344.5 um2, at most 3,420
   * - power on the workload, TT, goal
     - 9.31 mW, at most 9.34
     - 131.29 mW with the tiles, at most 131.7
   * - static IR drop, worst rail
     - 0.34% (share 1%)
     - 1.50% (share 2%)
   * - lines and branches covered
     - 100%, 100%
     - 99.5%, 99.2%
   * - mutants caught
     - 96.7%
     - 90%
   * - die area
     - 7,652.8 um2 (at most 7,653)
     - 146,954.7 um2 (at most 148,460)

The project's own checks in the same run all pass: the scan shift through
the 20 chains of the tile and the 253 of the top (longest 391 flops), the
four-state run from reset, flat timing (SS ``func`` +46.5 ps and hold
+6.6 ps, FF ``func`` +210.5 ps and hold +4.3 ps, shift met at both), the
loop report (+142.2 ps in every tile instance), the workload (five passes
of six cycles, latency 48, no mismatch), the mutant proofs, the tile output
check, the target figures, the scan enable report and the hold cell count.
``make check-targets`` and ``make check-flow`` pass with the two items that
``signoff/pending`` lists open: the top's utilization after the last repair
and the placement stage's setup estimate.

``make handoff model-check`` wrote the views of both levels, and the model
check leaves none of the 3,192 figures of the top and none of the 394 of
the tile unexplained at SS, TT and FF.

``signoff run --release`` then passed on the release run's build at both
levels (``SIGNOFF PASS ecf_tile: 28 passed`` and ``SIGNOFF PASS ecf_top: 30
passed``, ended at 12:23 and 12:32), with ``record`` comparing every figure
to ``runs/signoff.csv``.

While the release run ran, ``.ci/run`` on a clean clone of commit a9cd347
with an empty home folder passed in 43 minutes, on the same flow and
constraints.
