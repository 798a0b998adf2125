Top utilization, attempt 2
==========================

Attempt 1 sized the strips for their cells after repair and closed up to the
route stage, but the last stage diverged in every run, to -515.0 ps in run
``ecf_top_strips_3``. This attempt keeps its floorplan and stops the last
stage's slew repair from buffering nets that climb over a row of tiles. Like
attempt 1 it was made in a copy of the flow and is not in the committed
scripts: it reached 57.2% of the strips after routing, short of 62%, with
setup at +6 ps, global-route overflow that grew to 199 tracks over the
adjusted capacity, and no full sign-off, so run ``ecf_top_route_31`` stays
the committed layout.

Cause
-----

The worst path of run ``ecf_top_strips_3`` is a word of slot 5. The route
stage left it on a BUFx10 in the upper strip at x 230 um, whose net runs down
over tile 4 to the word register in the spine at x 200 um. The last stage's
slew repair then put 33 buffers on that one net, 27 of them in the upper
strip at x 134 to 181 um and 6 in the spine, and each round added more. A
buffer on a net that crosses a tile row can only stand in a strip at one end
of its wire, and where that strip has room. The buffers were not asked for by
the slew limit itself: of the 14 slew misses on the extracted wires of the
route stage, none lay on that net. They came from the repair's aim of sharper
edges on nets over the tiles, as the first slew repair of the last stage
reported::

  [INFO RSZ-9972] Found 1013 net(s) into or over blocks that need sharper edges.

The route stage's repair on global routes inserted 5,885 buffers in run
``ecf_top_strips_3``. Traced back to the nets of the clock tree stage, 840 of
them lie on nets whose driver and a load are separated by a row of tiles, and
only 87 of those stand in the upper strip. The upper strip took 972 on nets
that run along it (the streams of slots 10 and 11 and words leaving the tiles
of row 2), and the spine 3,024 on nets along the spine. Of the 67 tracks of
overflow after that repair, the congestion report marks 46 edges at the west
strip's south end and 19 in the spine, none in the upper strip. The mechanism
of the last stage is therefore not at work there, and the route stage was left
unchanged: its repair on global routes is also the only one that these climbs
get with their routes known.

Changes
-------

The last stage's slew repair (``flow/ecf_top_eco.tcl``) now also holds every
net whose driver and a load lie in different gaps between the rows of tiles,
as it already held the nets into the tiles and into the stream buffers of
the upper strip. A pin's gap counts the rows of tiles whose middle lies below
it, and pins west of the tile columns have none, so nets between the spine
and the west strip stay free. A net that breaks the slew or load limit
itself stays free too. In the first run with the hold (``ecf_top_strips_4``)
a hold buffer of the route stage in the south strip drove a stream's climb
of 190 um to its stage in the spine at 0.65 ns and 26.9 fF, which sign-off
failed. About 1,550 nets across tile rows are held in each call, beside
some 1,880 into the tiles and the stream buffers::

  slew repair: 1 nets over their limits, 3430 held, 1554 of them across tile rows

The two remaining slew misses (``chain_port_433/A`` at 0.55 ns and
``chain_port_408/A`` at 0.43 ns at SS) were already there in run
``ecf_top_strips_3``. Their spine buffers, ``spine_pass_95`` and
``spine_pass_107`` for tile 1, had been legalized into the south strip after
the port buffers were inserted (192 um, the largest move of that
legalization), so each drove a climb of 383 um to the north strip. Placement
(``flow/ecf_top_place.tcl``) now puts the spine buffers in the spine's lowest
row, below the stacked streams, and fixes them (FIRM) together with the chain
port buffers once they are legalized. The lowest row alone did not keep them
(run ``ecf_top_strips_6``).

Results
-------

Runs ``ecf_top_strips_4`` and ``ecf_top_strips_5`` repeated the last stage
on the route stage of run ``ecf_top_strips_3`` (``make top-route
THREADS=6``, which redid only that stage). Runs ``ecf_top_strips_6`` and
``ecf_top_strips_7`` ran ``make top-route THREADS=6`` from the floorplan in
build folders of their own (``TOP_BUILD=build/ecf_top_a2`` and
``build/ecf_top_a3``). Run 6 had the spine buffers in the lowest row but not
fixed, and run 7 had both changes as committed.

.. list-table::
   :header-rows: 1
   :widths: 34 17 17 16 16

   * - figure
     - ``ecf_top_route_31``
     - ``ecf_top_strips_3``
     - ``ecf_top_strips_5``
     - ``ecf_top_strips_7``
   * - strips (um2)
     - 9,154.5
     - 6,555.2
     - 6,555.2
     - 6,555.2
   * - WNS placed, on global routes
     - +26 ps
     - +42.3 ps, +64.5 ps
     - as run 3
     - +29.2 ps, +45.5 ps
   * - overflow on global routes, placed
     -
     - 2 tracks
     - as run 3
     - 1 track
   * - utilization placed
     - 29.5%
     - 43.3%
     - as run 3
     - 44.0%
   * - WNS after clock tree, SS
     -
     - +8.5 ps
     - as run 3
     - -7.7 ps
   * - route stage, WNS on global routes before and after repair
     -
     - -49.1 ps, -159.3 ps
     - as run 3
     - -47.9 ps, +19.9 ps
   * - route stage, overflow before and after repair
     -
     - 1 and 67 tracks
     - as run 3
     - 8 and 199 tracks
   * - WNS on extracted wires, route stage
     -
     - -43.9 ps
     - -43.9 ps
     - +15.6 ps
   * - WNS of the last stage's rounds, SS
     -
     - -87.7, -255.0, -443.7 ps
     - +6.3, +6.2, +6.2 ps
     - +5.8 ps, done after one
   * - WNS after the last repair, SS
     - +31.9 ps
     - -515.0 ps
     - +6.2 ps
     - +5.8 ps
   * - hold after the last repair, SS and FF
     -
     - +49.5 ps, +20.4 ps
     - +49.5 ps, +20.4 ps
     - +47.2 ps, +20.0 ps
   * - slew and load misses at the end
     -
     - 2 and 0
     - 2 and 0
     - 0 and 0
   * - utilization after the last repair
     - 41.0%
     - 56.4%
     - 56.1%
     - 57.2%
   * - router violations
     - 0
     - 0
     - 0
     - 0

Run ``ecf_top_strips_4`` ended at +5.9 ps and 56.1% with four slew misses and
one load miss, and run ``ecf_top_strips_6`` at +6.2 ps and 56.9% with the two
chain port misses. In run 7 the strips hold their cells at: south 67.6%, spine
50.7%, west 52.7%, upper 62.4% and north 36.3%. The upper strip gained 0.4 um2
in the last stage of run 5 (241.1 to 241.5 um2, 61.9%), where it went from 71%
to 97% in run ``ecf_top_strips_1``. The worst path of run 7 runs from
``xtal_data[791]`` to ``tile[7].u_input_stage.data[91]``.

``signoff run signoff/ecf_top.toml --only slack,electrical`` on run 7
(``-D top=build/ecf_top_a3``)::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  figures: period_ns=0.83167 setup_slack_ns=0.00608 hold_slack_ns=0.020009
  SIGNOFF PARTIAL ecf_top (not signed off): 2 passed

On run 5 the same command passed slack (+5.89 ps) and failed electrical on
the two chain port pins, and on run 4 on those and the stream climb.

What failed
-----------

The top still fills 57.2% of its strips, short of 62%. The north strip (36%)
and the spine (51%) hold the gap. Their cells grew by 0.71 and 1.77 in run 7
(145.8 over 206.6 um2 and 1,271.0 over 717.1 um2), against the 1.01 and 2.09
of run ``ecf_top_route_31`` that they are sized for. The spine's factor was
measured while the streams of slots 10 and 11 still ran along it, and the
north strip keeps its four rows for the chain port buffers and the supply
pair. The route stage's repair now leaves more overflow than in attempt 1 (199
tracks in run 7, 135 in run 6, against 67), 112 of the edges at the west
strip's south end, where the spine's bundles turn into it, and 36 in the
spine. The router still found room for them and detailed routing ended with no
violation. The setup margin at sign-off is 6 ps.

Unchecked
---------

Only slack and electrical of the sign-off ran. DRC, LVS, IR drop, equivalence,
the netlist simulation and ``make check-targets`` were not run, and no GDS was
written for these runs. The placed utilization check of
``flow/check_targets.tcl`` judges 62% at placement, which these runs (44.0%
placed in run 7) cannot meet. The alternative of standing the stream buffers
in rows that no climb crosses was not tried.
