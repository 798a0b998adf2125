Top utilization, attempt 3
==========================

Attempt 2 (``ecf_top_strips_7``) filled 57.2% of the top's strips after
routing, with global routing over the adjusted capacity by up to 199 tracks
after the route stage's repair. This attempt sizes the strips from the growth
that run 7 measured, takes the words of the east tiles of row 3 off the
spine, and keeps the supply straps of the strips out of the channels. It was
tried in copies of the flow (runs ``ecf_top_strips_8`` to ``_13``) and then
committed; run ``ecf_top_route_32`` is the committed flow's layout. It fills
62.3% of the strips after routing and passes sign-off (see
``runs/ecf_top_signoff.rst``, fifth run).

Causes
------

Per strip after the last repair of run 7: south 67.6%, spine 50.7%, west
52.7%, upper 62.4% and north 36.3%. Three things held the figure down.

* The growth factors of the spine and the north strip came from run
  ``ecf_top_route_31``, when the streams of slots 10 and 11 still ran along
  the spine. In run 7 the spine's cells grew by 1.77 (1,271.0 over
  717.1 um2), not 2.09, the north strip's by 0.71 (145.8 over 206.6 um2),
  not 1.01, and the west strip's by 1.33 (408.4 over 306.8 um2), not 1.55.
* A strip with stacked streams was sized as its stream rows plus rows for
  the rest of its cells over the whole strip. The spine's streams lie under
  the two east columns only, so the west half of its 16 stream rows was free
  for its other cells and was counted twice.
* The overflow of run 7 lay in the spine, at x 172 to 254 um and y 198 to
  208 um, where the spine's bundles pass the notch's corner, and at the west
  strip's south end where they turn north. The words of the east tiles of
  row 3 (slots 6 and 7) climbed down over two tiles to their first register
  in the spine and then ran west with the other words: 68 of the 497 wires
  across the notch's corner.

Changes
-------

* ``flow/ecf_top.mk``: growth spine 1.77, west 1.33, north 0.71 from run 7.
  The south strip keeps 1.69: it held 67.6% in run 7, routed clean and met
  timing, so it was not made larger. The upper strip keeps 4.80, which
  already fills its four rows at 62%.
* ``flow/ecf_top_floorplan.tcl``: the rest of a stacked strip's cells first
  fill the stream rows where no stream lies beneath them (the spine's west
  half). The spine channel stays at its 10 um limit even where the bundles
  alone would fit in less. The first word register of every row-3 tile lies
  in the west band, and the words of slots 6 and 7 run west along the north
  channel as those of slots 10 and 11 already did; the north strip above the
  channel holds their repeaters. The spine then carries 429 wires at the
  notch's corner and the north channel 136 (4.59 um).
* ``flow/ecf_top_pdn.tcl`` (from run 12 on): after pdngen every M5 supply
  strap is cut back to the strips it crosses, and the via stacks it left in
  the channels are removed (412 straps cut, 1,981 via and fill shapes
  removed in run 32). See the router violations below.
* ``flow/check_targets.tcl``: the top's utilization is judged on the routed
  database after the last repair, since its strips are sized for the cells
  that the clock tree, hold repair and buffering add after placement. The
  placeable area now takes the union of the hard blockages: summed one by
  one, the 238.6 um2 where channel blockages overlap were taken away twice,
  which read run 31 at 30.8% placed (29.5% counted right). The upper strip's
  cells no longer count as cells in the plain channel between rows 2 and 3.

Router violations and their cause
---------------------------------

Run 8 (sizing only) left 23 violations and run 9 (sizing and the words of
row 3 on the north channel) 17, all within 0.4 um of a tile's north edge:
in run 9, 12 shorts on M6 with tiles 7, 10 and 11 at y 390.27 to 390.42 um,
and cut spacing on V7 of VDD at x 119.27 um. The router had reached word pins
of tile 7 (``_03928_`` on ``out_word[2]``) with a V5 via on the pin itself,
inside the tile's M6 obstruction, because no wire could leave the pin north
on M5. The power grid showed why: the north strip's M5 supply pairs, every
5.4 um, ran down through the north channel to the M8 strap at y 389.9 um,
which lies over row 3's north edge, and ended in via stacks 0.096 um above
the tile's pins (M5 from 390.516 um, M6 and M7 pads at 390.58 to 390.65 um).
In run 8 the upper strip's pairs did the same over row 2. Run 11, with the
north channel two rows wider, left the same 17 violations at the same
places, which ruled out the channel's track count. Run 10 (the north channel
counted on M4 and M6 tracks, 6.75 um) stopped in the power grid stage, where
the extra M8 pair over the north channel had no room, and was not pursued.
With the straps cut back (run 12), the router left no violation.

Runs
----

All ran ``make top-route`` from the floorplan with THREADS 6 to 8 in build
folders of their own, on the same synthesized netlist and tile.

.. list-table::
   :header-rows: 1
   :widths: 13 27 12 12 12 12 12

   * - run
     - change
     - placed, on global routes
     - route stage, before / after repair
     - overflow after repair
     - router violations
     - after the last repair
   * - ``strips_8``
     - sizing
     - 44.8%, +56.3 ps
     - -49.3 / +13.0 ps
     - 86 edges, 86 tracks
     - 23
     - 61.1%, +10.6 ps
   * - ``strips_9``
     - sizing, row-3 words on the north channel
     - 46.4%, +20.4 ps
     - -1.4 / +19.7 ps
     - 16 edges, 17 tracks
     - 17
     - 61.4%, +26.6 ps
   * - ``strips_10``
     - as 9, north channel on M4 and M6 (6.75 um)
     - stopped in the power grid stage
     -
     -
     -
     -
   * - ``strips_11``
     - as 9, north channel 5.13 um
     - 45.5%, +63.3 ps
     - -73.0 / +0.6 ps
     - 1 edge, 1 track
     - 17
     - 62.4%, +47.9 ps
   * - ``strips_12``
     - as 9, M5 straps cut back
     - 46.3%, +52.3 ps
     - -39.2 / +13.0 ps
     - none over capacity
     - 0
     - 62.3%, +15.6 ps
   * - ``strips_13``
     - as 8, M5 straps cut back
     - 44.8%, +53.0 ps
     - -34.5 / +20.5 ps
     - 47 edges, 47 tracks
     - 0
     - 62.8%, +32.0 ps
   * - ``route_32``
     - committed flow (as 12)
     - as 12
     - as 12
     - as 12
     - 0
     - 62.3%, +15.6 ps

Setup is the flow's figure at SS in func mode. Hold after the last repair of
run 12 is +48.9 ps at SS and +20.1 ps at FF; 0 slew and 0 load misses. Run 12
was taken over run 13, whose setup was better, because its global routes
stayed within capacity after repair where run 13's exceeded it on 47 edges,
and because it shares the horizontal bundles among the spine, the channel
between rows 2 and 3 and the north channel. The route stage of run 32
reproduced run 12's database bit for bit (its last stage was not redone,
since its input's content was unchanged).

On run 12, ``signoff run signoff/ecf_top.toml --only slack,electrical,ir``
gave::

  PASS  slack        36 of 36 items passed
  PASS  electrical   13 of 13 items passed
  PASS  ir           2 of 2 items passed
  drop/VDD  1.5983 % (at most 2), 11.2 mV at clkbuf_leaf_6_clock_tap_south_west_net (224.964, 3.51)
  figures: period_ns=0.83167 setup_slack_ns=0.015519 hold_slack_ns=0.020115

The drop rose from 1.31% in run 31: the M5 stacks that were cut had also fed
the strips from M8 straps over the channels.

The utilization check on run 32's routed database::

  pass  targets_top_utilization  utilization 62.3% of 5949 um2 placeable, target 62%

Each changed part of that check was run once on a bad input and failed:
run 31's routed layout (41.0% of 9,154 um2), a copy of run 32's DEF with one
wire point moved into the notch (``notch_clear``), a copy with a buffer moved
between tiles 0 and 1 (``channel_cells``), and the tile's routed DEF judged
against M5 (``routing_layers``, 1,650 nets).

Left as it is
-------------

The die shrank from 371.520 x 399.600 um to 371.520 x 396.360 um. The
spine's strip holds fewer tracks than in run 31, and the spine's channel is
at its limit; the margin to the adjusted capacity there is small. Setup at
sign-off is +15.5 ps, against +48.8 ps in run 31. The placed figure of the
top (46.3%) is only reported.
