Top utilization, attempt 1
==========================

Run ``ecf_top_route_31`` filled 41.0% of the top's strips after routing
(3,749 um2 of cells in 9,154 um2), against the requirement of 62%. The spine
strip was 16.47 um high for the routing that the spine's channel could not
carry, 703 wires at the notch's corner against 481 in the channel, and held
its cells at 26%. This attempt sizes every strip for the cells that it held
after the last repair of run 31, and takes the streams of slots 10 and 11 out
of the spine, so that the spine strip needs no routing width of its own. The
changes were made in a copy of the flow and are not in the committed
scripts, because the last stage diverged (below).

Changes
-------

Each band's growth is its cell area after the last repair of run 31 (taps
included) over the synthesized cells and repeater allowance that the
floorplan counts for it. The factors are settings of ``flow/ecf_top.mk``, and
the floorplan sizes each strip for the grown cells at 62%.

.. list-table::
   :header-rows: 1
   :widths: 14 24 22 40

   * - band
     - run 31, after repair / planned (um2)
     - growth
     - strip
   * - south
     - 1,518 / 898.9
     - 1.69
     - 11.34 to 13.77 um (50 rows above the empty lowest row)
   * - spine
     - 1,613 / 771.4
     - 2.09
     - 16.47 to 6.75 um
   * - west
     - 475 / 306.8
     - 1.55
     - 3.294 to 4.158 um wide
   * - north
     - 208 / 206.6
     - 1.01
     - four rows, unchanged
   * - upper (new)
     - 207.5 / 43.2, run ``ecf_top_strips_1`` after the route stage
     - 4.80 (run 3 only)
     - three rows in runs 1 and 2, four in run 3, over 361.2 um

The streams of slots 10 and 11 now climb from their stage over slots 4 and 5
and run west along the channel between rows 2 and 3, right under their own
pins. The spine then carries 497 wires at the notch's corner, which its
9.99 um channel and 1.1 um of its strip hold. The channel between rows 2
and 3 is sized for the bundle, 1.62 + 206 / 48.2 = 5.94 um. A new strip, the
upper band, lies above row 2 across the four columns. Placement sets two
held buffers on each of the 206 wires there, a BUFx6f at the corner above
the stage and a BUFx4 under the pin. The PDN, pins, clock tree and
placement scripts find the strips from their rows (``BAND_row_N``). The
upper strip gets an M6 pair like the other horizontal strips, and the
tiles of row 2 take their clock drivers from it. The die shrinks from
371.520 x 399.600 um (148,459.4 um2) to 371.520 x 396.360 um (147,255.7 um2),
and to 371.520 x 396.630 um (147,356.0 um2) with the fourth upper row.

Two placements came before the full runs. With the upper strip over the east
columns alone and only the corner buffer, repair set up to six buffers on
each run to the pin, legalized them in the spine, and the wires went there
and back (780 um for 281 um, placed WNS -369.2 ps, 9,376 tracks of overflow).
With the strip across the four columns and a BUFx4 at the corner, repair set
a buffer beside nearly every corner buffer, and the strip overflowed by
41 tracks where both bundles pass the west end of column 2. The BUFx6f
removed that.

Results
-------

Runs 1 and 3 ran ``make top-route THREADS=6`` from the floorplan. Run 2
repeated the last stage of run 1 with the nets into the upper strip's
stream buffers held in slew repair, as the nets into the tiles are.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - ``ecf_top_route_31``
     - ``ecf_top_strips_1``
     - ``ecf_top_strips_3``
   * - die (um2)
     - 148,459.4
     - 147,255.7
     - 147,356.0
   * - strips (um2)
     - 9,154.5
     - 6,456.6
     - 6,555.2
   * - WNS placed, on global routes
     - +26 ps
     - +39.2 ps, +8.3 ps
     - +42.3 ps, +64.5 ps
   * - overflow on global routes, placed
     -
     - 3 tracks
     - 2 tracks
   * - utilization placed
     - 29.5%
     - 40.8%
     - 43.3%
   * - WNS after clock tree, SS
     -
     - +1.6 ps
     - +8.5 ps
   * - utilization after clock tree
     -
     - 43.7%
     - 44.3%
   * - overflow, route stage, before and after repair
     -
     - 1 and 9 tracks
     - 1 and 67 tracks
   * - WNS on extracted wires, route stage
     -
     - +47.3 ps
     - -43.9 ps
   * - WNS after the last repair, SS
     - +31.9 ps
     - -1,154.7 ps
     - -515.0 ps
   * - utilization after the last repair
     - 41.0%
     - 59.6%
     - 56.4%
   * - router violations
     - 0
     - 0
     - 0

Run 2 ended at -1,361.1 ps and 58.8%. The overflow figures are the edges
over the router's adjusted capacity (GRT-9010), which the router still finds
free tracks for. At the route stage of run 1 the single edge lay in the
channel between rows 2 and 3 where the channel between columns 1 and 2
crosses it (194.4, 300.4), and after repair six of the nine lay in that
crossing and three in the spine, at the notch's corner and in its strip.

After the route stage of run 1 the strips held their cells at: south 61.9%,
spine 50.3%, west 54.3%, upper 70.9% and north 36.0%, 55.3% in all. After the
last repair: south 63.1%, spine 56.0%, west 55.4%, upper 97.1% and north
40.5%.

What failed
-----------

The plan holds up to the route stage of run 1: no cell outside its strip,
WNS +47.3 ps on extracted wires and no router violation, at 55% of the
strips. The last stage then diverged in all three runs. Its slew repair on
extracted wires buffers every net into or over the tiles whose edges miss
the tighter limit for such nets (1,326 nets in run 1, "switching neighbours
may throw wires with edges over 71.263"). The upper strip lies in the middle
of every climb from the tiles of rows 2 and 3 to the spine, so those buffers
went there. It was sized for the stream buffers alone and filled from 71% to
97%, and legalizing spread the new buffers along it. In run 2 the worst path
(``tile[7].u_tile`` to ``tile[7].u_word_pipe0.word[11]``, -1,361.1 ps) ran
through 31 buffers that alternate between the upper strip (y 297) and the
spine (y 207) over x 175 to 363 um. In run 1 the worst path, a stream of
slot 11, took 32 buffers between its corner and under-pin buffers. Each
round repaired the new misses with more of the same, and WNS fell from
+47.3 ps to -589, -662 and -902 ps.

Run 3 gave the upper strip a fourth row for the growth that run 1 measured.
Placement and the clock tree did better (+42.3 ps and +8.5 ps), but repair
on global routes at the route stage inserted 5,885 buffers in 5,451 nets and
left -159.3 ps and 67 tracks of overflow, 46 of them at the west strip's
south end (x 0 to 20 um, y 210 to 220 um) and the rest in the spine by the
notch's corner. The last stage then fell from -43.9 ps to -87.7, -255.0 and
-443.7 ps, and ended at -515.0 ps (TNS -1,069.2 ps, three endpoints, all
words of slot 5; FF +68.6 ps). On the worst path the word leaves tile 5
(x 287 to 374 um) for its register in the spine at x 200 um, and its data
ran through 38 buffers: 27 of them piled in the upper strip at x 134 to
181 um, west of the register, 5 more in the upper strip and 6 in the spine.
The strips held their cells at: south 65.6%, spine 50.2%, west 53.5%, upper
64.3% and north 36.0%.

The fix is not in the floorplan sizes. A strip between two rows of tiles
draws the repair of every climb past it, so either the nets that climb past
the upper strip are held in slew repair like the nets into the tiles, or
the stream buffers stand in rows that no climb crosses. Neither was tried.

Unchecked
---------

Sign-off, IR drop, equivalence and ``make check-targets`` were not run. The
placed utilization check of ``flow/check_targets.tcl`` judges 62% at
placement and fails for these runs as it does for run 31, because the strips
are now sized for the cells after the last repair. The upper strip's M6 pair
runs the whole width of the die, also across the west strip and its channel,
where it meets no row of the upper strip.
