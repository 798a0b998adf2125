Release 1.4
===========

Run ``release_6`` is ``make signoff THREADS=8`` on a clean clone of commit
23b0a6e in the project's folder with an empty build folder, started at 13:59
and ended at 14:50, followed by ``make handoff model-check``. The layout
stages ran on their pinned thread counts (4 in the tile, 8 at the top). The
tile equals release 1.3's run ``ecf_tile_route_5`` and the top equals run
``ecf_top_route_43`` in every line of their DEF.

.. code-block:: text

   SIGNOFF PASS ecf_tile: 28 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS ecf_top: 30 passed; not applicable: frozen, antenna, rebuilt,
   faults
   pass  targets_top_utilization  utilization 61.4% of 5351 um2 placeable, target 62%
   pass  flow_top_placement_wns  placement wns 52.3 ps in build/ecf_top/4_place.rpt

The top's ``record`` compared its figures with release 1.3's rows of
``runs/signoff.csv`` and found each within its bound. The rows were then
written from this run's report.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``ecf_tile``
     - ``ecf_top``
   * - setup, SS ``func``
     - +50.7 ps
     - +43.4 ps
   * - hold, worst corner
     - +11.9 ps (FF)
     - +2.2 ps (FF, crystal pin ``xtal_bx0[3]``)
   * - cell area, goal
     - 4,938.2 um2, at most 5,000
     - 3,284.4 um2, at most 3,420
   * - power on the workload, TT, goal
     - 9.31 mW, at most 9.34
     - 130.78 mW with the tiles, at most 131.7
   * - static IR drop, worst rail
     - 0.34% (share 1%)
     - 1.32% (share 2%)
   * - lines and branches covered
     - 100%, 100%
     - 99.5%, 99.2%
   * - mutants caught
     - 96.7%
     - 90%
   * - die area
     - 7,652.8 um2 (at most 7,653)
     - 147,033.6 um2 (at most 148,460)

The project's own checks in the same run all pass: the scan shift through
the 20 chains of the tile and the 253 of the top (longest 391 flops), the
four-state run from reset, flat timing, the loop report, the workload (five
passes of six cycles, latency 48, no mismatch), the mutant proofs, the tile
output check, the target figures, the scan enable report and the hold cell
count. ``make check-targets`` and ``make check-flow`` pass with nothing
open, and ``signoff/pending`` is empty.

``make handoff model-check`` wrote the views of both levels, and the model
check leaves none of the 3,192 figures of the top and none of the 394 of
the tile unexplained at SS, TT and FF. The top's LEF gives SIZE 373.248 BY
393.93 with the L's corners in a comment.

``signoff run --release`` then passed on the release run's build at both
levels (``SIGNOFF PASS ecf_tile: 28 passed`` and ``SIGNOFF PASS ecf_top: 30
passed``, ended at 15:13 and 15:34), with ``record`` comparing every figure
to ``runs/signoff.csv`` as written from this run.

While the release run ran, ``.ci/run`` on a clean clone of commit 23b0a6e
with an empty home folder passed in 35 minutes.

Before and after
----------------

Release 1.3 is release run ``release_5`` (runs ``ecf_top_route_39``,
``ecf_top_signoff_11`` and ``flat_39``). Strip figures come from ``make
strip-fill``, which counts each cell in the strip that holds its middle,
without taps and fillers. Repeaters are the repair and planned buffers, and
hold cells include the chain input delay cells.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.3
     - release 1.4
   * - die (bounding box)
     - 371.520 x 395.550 um, 146,954.7 um2
     - 373.248 x 393.930 um, 147,033.6 um2
   * - core (the L)
     - 110,971.9 um2
     - 110,924.1 um2
   * - strips
     - 5,951.5 um2
     - 5,350.9 um2
   * - cells at placement, fill
     - 2,749.6 um2, 46.2%
     - 2,725.6 um2, 50.9%
   * - cells after the last repair, fill
     - 3,344.5 um2, 56.2%
     - 3,284.4 um2, 61.4%
   * - global route overflow, placement and routing stage (after its
       repair)
     - 2 tracks, 1 (1) track
     - 2 tracks, 5 (18) tracks, every edge with free tracks after repair
   * - router violations
     - 0
     - 0
   * - hold cells, chain input delay cells
     - 1,792 (139.3 um2), 278 (28.4 um2)
     - 1,305 (113.7 um2), 260 (26.5 um2)

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 14 14 14 14

   * - strip
     - area (um2)
     - placement, cells and fill
     - after repair, cells and fill
     - repeaters at placement, after (um2)
     - hold cells after (um2)
     - release 1.3 after repair
   * - south
     - 2,233.4 (2,431.9)
     - 1,216.8, 54.5%
     - 1,419.1, 63.5%
     - 310.0, 348.3
     - 113.5
     - 1,394.0, 57.3%
   * - spine
     - 1,713.2 (2,106.5)
     - 832.1, 48.6%
     - 1,029.8, 60.1%
     - 250.0, 447.2
     - 0.1
     - 1,068.5, 50.7%
   * - west
     - 809.5 (819.6)
     - 386.4, 47.7%
     - 451.1, 55.7%
     - 31.7, 89.3
     - 0.1
     - 449.3, 54.8%
   * - upper
     - 292.5 (292.5)
     - 185.5, 63.4%
     - 216.9, 74.1%
     - 175.0, 203.3
     - 0.4
     - 230.3, 78.7%
   * - north
     - 302.3 (300.9)
     - 104.7, 34.6%
     - 167.5, 55.4%
     - 37.9, 72.6
     - 26.1
     - 202.4, 67.3%

In release 1.3 the strips held 859.2 um2 of repeaters at placement and
1,286.8 um2 after the last repair, with 167.6 um2 of hold cells (south
367.8 and 387.3, spine 263.9 and 488.7, west 34.5 and 88.9, upper 152.5
and 217.1, north 40.5 and 104.8 um2).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - power on the workload, TT, top with its tiles
     - release 1.3
     - release 1.4
   * - total
     - 131.29 mW
     - 130.78 mW
   * - tiles (12 instances)
     - 111.73 mW
     - 111.73 mW
   * - top's clock network
     - 3.45 mW
     - 3.40 mW
   * - top's registers
     - 6.93 mW
     - 6.93 mW
   * - top's combinational cells
     - 9.18 mW
     - 8.72 mW
   * - internal, switching, leakage of the top's cells
     - 11.37, 8.10, 0.09 mW
     - 10.85, 8.15, 0.05 mW

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - timing
     - release 1.3
     - release 1.4
   * - sign-off, top alone, SS ``func`` setup and hold
     - +53.5, +14.1 ps
     - +43.4, +13.8 ps
   * - sign-off, top alone, FF hold
     - +0.1 ps
     - +2.2 ps
   * - flat, SS ``func`` setup and hold
     - +46.5, +6.6 ps
     - +38.3, +13.3 ps
   * - flat, FF ``func`` setup and hold
     - +210.5, +4.3 ps
     - +208.7, +3.7 ps
   * - flat, SS ``shift`` setup and hold
     - +7,377.9, +6.6 ps
     - +7,364.8, +13.3 ps
   * - flat, FF ``shift`` setup and hold
     - +7,635.4, +4.3 ps
     - +7,629.8, +3.7 ps
   * - loop report, each of the twelve tile instances
     - +142.2 ps (+142.3 in tiles 0 and 1)
     - +142.2 ps (+142.3 in tiles 0 and 1)
   * - hold at FF at the crystal pins, flow and sign-off
     - +3.4 and +0.1 ps, a gap of 3.3 ps
     - +2.3 and +2.2 ps, a gap of 0.1 ps

Flat timing reads every instance's loop at sign-off's parasitics; the tile
is release 1.3's, so the loop is unchanged. The top's worst setup end at SS
is again a crystal pin into the crossing phase logic (``xtal_valid[1]`` to
``u_crossing.start``, against ``xtal_bx0[7]`` to ``u_crossing.majority`` in
release 1.3), and it reads 10.1 ps less. That path was not traced further.
