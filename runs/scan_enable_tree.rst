Scan enable trees of both levels
================================

Up to run ``ecf_top_route_33`` the ``scan_en`` trees of both levels were
built by repair for slew and load. They grew to 346 cells in 17 levels in
the tile (``ecf_tile_route_3``) and 371 cells in 23 levels at the top, and
flat, the clock gates of tile 1 took ``scan_en`` 31 levels and 2,344 ps
after the pin at SS. The tile's tree had an edge of 318.6 ps against the
libraries' 320 ps limit, and cells with up to 52 loads. Only setup was
judged, with ``scan_en`` changing at the clock edge.

Fix
---

Each level now places its own tree right after the scan stitch (Mirepoix-ECF
top floorplan, Scan enable tree): full leaves of 32 pins, branches of eight,
a trunk of junctions down the top's strips, and the drivers of the tiles of
rows 0 and 1 in the spine. Repair leaves the tree alone. ``make
scan-enable-report`` times it against the tester's change of ``scan_en`` half
a shift period after the clock edge, setup at SS and hold at FF, for the
tile from its pin, the top with the tile as a macro, and the top flat, and
fails on a slew or capacitance limit and on a cell with more than eight loads
that drives the tree.

Run ``ecf_tile_scan_enable_1`` took the tile from the placement stage to
``6_final`` on the floorplan and power grid of ``ecf_tile_route_3``, at four
threads. Run ``ecf_top_scan_enable_1`` did the same for the top on the
checkpoints of ``ecf_top_route_33``, with the tile views of
``ecf_tile_route_3``, whose pins are those of the new tile. The figures of
run 33 come from the same report on the database of that run.

.. code-block:: text

   group                   sinks  depth     path   buffers  latest (ps) slack (ps)  worst pin
   south flops              1708      6        6        65       5550.3     4875.1  tile[1].u_stream_pipe.tile_data[58]$_DFF_P_/SE pass
   west fabric flops          82      4        4        11       5421.3     4462.9  u_status_sync.u_error_sync.stage1[2]$_DFF_P_/SE pass
   tile 1 clock gates         60      8        8        16       5745.5     4582.2  tile[1].u_tile/u_store.g_bank[1].g_slot[26].u_gate.u_icg/SE pass
   leaves: 125, 111 of them with 32 sinks, at most 8 loads on a cell that drives the tree

Arrivals below are taken from the tester's change, at SS, with the depth in
cells from the pin.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 33
     - ``scan_enable_1``
   * - tile tree cells, depth
     - 346, 17
     - 281, 4
   * - tile flops, latest
     - 1,411.6 ps
     - 341.4 ps
   * - tile clock gates, latest
     - 1,417.1 ps
     - 353.5 ps
   * - tile tree, worst edge
     - 318.6 ps
     - 162.8 ps
   * - top tree cells, depth
     - 371, 23
     - 145, 6
   * - south band (1,708), latest and depth
     - 1,142.8 ps, 21
     - 550.3 ps, 6
   * - spine band (1,226), latest and depth
     - 1,249.0 ps, 23
     - 496.4 ps, 5
   * - west band (670, 82 of them on ``hclk``)
     - 899.6 ps, 16
     - 421.3 ps, 4
   * - north band (14)
     - 851.7 ps, 15
     - 184.0 ps, 2
   * - tile pins, latest
     - 132.1 to 937.5 ps
     - 112.4 to 385.2 ps
   * - top tree, worst edge
     - 221.5 ps
     - 222.6 ps
   * - flat, latest at a tile (tile 1 clock gates), depth
     - 2,344.2 ps, 31
     - 745.5 ps, 8
   * - flat, worst setup and hold slack
     - 2,976.5 ps, not run
     - 4,462.9 ps, 4,717.9 ps
   * - most loads on a cell that drives the tree
     - 52
     - 8

Run 33's top report also fails for want of the junctions. The broken cases
fail as they must: the tester 100 ps before the edge fails the tile's flops
by 200.2 ps in setup, the tester at the edge fails the north band by
282.1 ps in hold at FF, and a leaf loaded by 500 fF fails its slew and
capacitance limits.

The rest of the flow
--------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 33
     - ``scan_enable_1``
   * - tile, SS setup and hold (flow)
     - 28.9 ps, 24.5 ps
     - 31.3 ps, 21.7 ps
   * - tile, FF hold (flow)
     - 8.4 ps
     - 9.4 ps
   * - tile, sign-off timing setup and hold
     - 44.5 ps, 9.3 ps
     - 46.6 ps, 10.3 ps
   * - tile, loop slack (flow)
     - 107.6 ps
     - 114.1 ps
   * - tile cells, utilization
     - 29,946, 71.1%
     - 29,799, 71.2%
   * - top, func SS setup and hold (flow)
     - 32.0 ps, 41.9 ps
     - 45.1 ps, 32.5 ps
   * - top, func FF setup and hold (flow)
     - 207.5 ps, 20.1 ps
     - 211.2 ps, 20.4 ps
   * - top, shift SS and FF hold (flow)
     - 39.2 ps, 20.1 ps
     - 30.7 ps, 20.4 ps
   * - flat, func SS setup and hold
     - 37.8 ps, 28.0 ps
     - 46.3 ps, 24.8 ps
   * - flat, func FF hold, loop slack
     - 9.3 ps, 192.8 ps
     - 10.3 ps, 166.1 ps
   * - top, clock skew at SS and FF (``make clock-report``)
     - 46.0 ps, 27.1 ps
     - 49.7 ps, 25.0 ps
   * - top cells, share of the strips after routing
     - 30,336, 62.7%
     - 30,529, 63.2%
   * - router violations, tile and top
     - 0, 0
     - 0, 0

The scan shift simulation passes on both routed levels (20 chains in the
tile, 253 at the top, 389 flops at most), and the chain tracer finds
``scan_en`` reaching 7,840 tile pins through 281 cells and 3,630 top pins
through 145. The flow check passes on both levels. The tile's sign-off was
run for timing alone (``signoff run --only timing``, 8 checks pass).

The top's utilization check fails: 63.2% of the strips after routing,
against 62% within one point. Placement held 200 cells fewer than run 33
(16,716), but hold repair in the route stage added 4,177 cells against
2,893 and the last stage 1,537 against 1,120. The functional constraints
give ``scan_en`` no input delay, so the tree is not timed there even where
hold repair lifts its case analysis, and the extra hold cells follow from the
changed placement rather than from the tree itself. That was not traced
further.

Not run: the tile's views and GDS from the new tile, the top's sign-off,
equivalence at either level, and the full sign-off of the tile.
