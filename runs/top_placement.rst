Top placement on the L floorplan
================================

The placed top missed the core clock by 3,277 ps at placement and 3,959 ps on
global routes, with 9.8% of the die over routing capacity. The failing paths
were register to register over long nets, at 2,000 to 4,000 ps/mm against a
best of about 320 ps/mm, so the wires were neither buffered nor routed
straight. A series of placements at SS with OCV, each judged at placement and
on global routes, traced this to a handful of causes in the floorplan and the
placement script. All figures are from ``make top`` on the tile's placed and
routed views, with ideal clocks.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - before
     - after
   * - WNS at placement
     - -3,276.8 ps
     - +6.0 ps
   * - TNS at placement
     - -281,062 ps
     - 0
   * - WNS on global routes
     - -3,958.6 ps
     - -258.5 ps
   * - TNS on global routes
     - -706,406 ps
     - -32,770 ps
   * - die over capacity, worst spot
     - 9.8%, 360%
     - 0.7%, 126%
   * - total overflow (GRT-0096)
     - 89,431
     - 6,484
   * - cells without taps
     - 11,911
     - 13,586
   * - cell area in the strips
     - 2,032.1 of 2,496.6 um2, 81.4%
     - 2,248.2 of 5,793.5 um2, 38.8%
   * - die
     - 371.520 x 377.730 um
     - 371.520 x 389.880 um

Two more placer seeds on the final scripts gave -76.8 ps and -25.6 ps at
placement (TNS -457 ps and -138 ps), and -227.6 ps and -194.1 ps on global
routes. The default seed is the one that ``make top`` runs.

Causes and fixes
----------------

The west strip lost its cells. Its M3 supply pair ran down the middle of a
3.024 um strip and split every row into two pieces shorter than a register,
so legalizing moved 421 of its 944 cells into the spine, the merge and the
north-west word registers among them, and their words crossed tile 8 on M7
to reach them. That was the 360% spot at (52.4, 196.1). The pair now runs
along the strip's east edge over the endcaps, and the strip runs the full
height of the west band.

The strips had no room for repair. Repair reported ``Room is short: the
rows, or -max_utilization, leave 57 um^2 for buffers`` and left 4,000 ps of
wire unbuffered. The strips are now sized for the synthesized cells plus a
repeater allowance from the bundles (one repeater a wire where it leaves its
strip and one every 170 um along it), and the stream registers get rows of
their own, four to a stream. Repair keeps wires up to 300 um unbuffered,
because a buffer over the tiles only lands in the nearest strip.

Logic was split between bands. Gates joined the band of their nearest
registers, with the start's eight loads in the spine counted, so half of the
crossing logic went there, and with no vote at all the reset's inverter fell
into the south band. The worst start path then climbed between the south band
and the spine three times, and the worst reset path twice. Broadcast nets and
synchronizer inputs no longer vote, a gate follows the registers it drives
before those that feed it, and a gate on broadcast nets alone follows its
driver. The core reset synchronizer, its test bypass and inverter are held in
the spine above the notch's east edge, and the configuration and the run
synchronizer lie in the spine, the run bit with the crossing phase.

Repair detoured over-tile nets through the nearest strip. A tile chain port
of row 2 was buffered through the west strip, 505 um of wire for 94 um:

::

    tile[9].u_tile/scan_in  scan_in[194]  -84.5  ...  buffers 8  distance 94.01  length 504.51

These nets now keep their single driver, with one buffer in the spine for the
tiles of rows 0 and 1. The top's chains are paired with their ports by the
middle of their two ends, which took the last chain port path from -232.7 ps
to met.

The spine could not hold the north-west streams. Split between the spine and
the channel between rows 2 and 3, the bundles of slots 10 and 11 took the
spine as often as not, because both routes are equally long, and staged under
their own tiles the streams ran west through the south strip and up the
channel along the notch. At x = 180 um 729 nets crossed the spine against
about 440 tracks. Every north-west stream is now staged under the east column
of its pin registers, climbs straight up and runs west in the spine, whose
channel is at its 10 um limit and whose strip carries the rest on M4 and M6
(8.37 um).

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - step
     - placement WNS (ps)
     - global route WNS (ps)
     - over capacity
   * - committed flow
     - -3,277
     - -3,959
     - 9.8%
   * - strips at 40% (a probe of room alone)
     - -2,191
     - -2,309
     - 4.5%
   * - allowance, held registers legalized with the taps, west strap
     - -992
     - -1,147
     - 12.2%
   * - second word registers by the merge, votes without broadcasts
     - -1,015
     - -752
     - 3.8%
   * - stacked rows beside the strip's other cells
     - -509
     - -614
     - 5.3%
   * - synchronizer inputs without votes
     - -246
     - -503
     - 5.0%
   * - all north-west streams along the spine, staged east
     - -364
     - -481
     - 1.7%
   * - reset root held, configuration in the spine
     - -80
     - -211
     - 0.3%
   * - tile chain nets kept, chains paired by their ends, second setup pass,
       area for slack
     - +6.0
     - -258.5
     - 0.7%

Not done
--------

The global route is not free of overflow: 0.7% of the die is over 100%, up to
126% at (183.5, 204.1) um, where the spine meets the north-west quadrant. The
worst paths on global routes are the north-west stages to their tiles
(-258.5 ps) and the east tiles' first to second word registers (-218.7 ps),
all in that stretch of the spine. Placement estimates price these wires at
the platform's average wire values and miss the coupling that the global
route sees there.

Timing-driven global placement was tried and stops with GPL-0303, because its
buffers belong to no band region while the regions hold every row. Setup
repair on global routes was tried and taken back by the repair itself
(``RSZ-9930``). Buffer trunks for the broadcast nets made the reset paths
worse and were dropped.

The top's utilization is 38.8% of the strips, against the target of 62%. The
spine's strip is sized for its tracks (28% full), and the south strip for the
stacked streams (51%). A floorplan check that holds the top to 62% within one
point would fail.

At the placement estimate 96 pins still miss their slew limit: 40 tiles'
``scan_in`` pins on the chain nets that keep their one driver, 51 buffer
inputs and 4 word registers. Sign-off's electrical check will read them on
extracted wires, which over the tiles run on M7.

Hold, the clock tree and routing were not run. The tile's views changed
during the work, and the last run used those of its routed database. At
40 ps slews the tile asks for at most 42 ps of setup at ``in_data`` and 38 ps
at ``cfg_threshold``, behind a clock insertion of 180 to 187 ps, and gives
``out_word`` 246 to 288 ps after its clock pin, so its input registers sit at
its pins and it keeps well within its 40%.
