Top outline of release 1.4
==========================

Release 1.3 (run ``ecf_top_route_39``) kept release 1.1's outline, and its
3,344.5 um2 of cells filled 56.2% of the strips after the last repair,
against the specification's 62%. At 62% those cells need about 5,394 um2 of
strips, some 557 um2 less. Three outlines were tried. The second, run with
the release's other layout changes, fills 61.4% (run ``ecf_top_route_43``)
and is the outline of release 1.4.

Evidence in run 39
------------------

Fill of each strip after the last repair (``make strip-fill``, cells whose
middle lies in the strip, taps and fillers left out):

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 12 20 20

   * - strip
     - area (um2)
     - cells (um2)
     - fill
     - repeaters (um2)
     - hold cells (um2)
   * - south
     - 2,431.9
     - 1,394.0
     - 57.3%
     - 387.3
     - 137.8
   * - spine
     - 2,106.5
     - 1,068.5
     - 50.7%
     - 488.7
     - 1.3
   * - west
     - 819.6
     - 449.3
     - 54.8%
     - 88.9
     - 0.2
   * - upper
     - 292.5
     - 230.3
     - 78.7%
     - 217.1
     - 0.2
   * - north
     - 300.9
     - 202.4
     - 67.3%
     - 104.8
     - 28.2

The spine and the south strip held the unused area, the upper and north
strips were already above 62% at their three-row minimum, and the global
route of run 39 overflowed nowhere after repair. Its tightest place at
placement (103%) lay in the west strip at (1.1, 298.7) um, beside the merge.
The growth factors of the strips dated from run ``ecf_top_strips_7`` and
counted taps, which the utilization target leaves out.

Attempt 1, run ``ecf_top_route_40``
-----------------------------------

The growth of each band was measured again on run 39 without taps (south
1.55, spine 1.58, west 1.23, upper 5.33, north 0.98), and the spine took no
row for other strips, since the spare cells are in the factors and fit in
the west strip. The floorplan then gave the south strip 45 rows (49 before),
the spine 17 (21), the upper strip 4 (3) and the west strip 4.320 um
(4.374), 5,440.3 um2 of strips in a die of 371.520 x 394.200 um.

The cells came to 3,286.4 um2 and filled 60.4%. Placement overflowed global
routing by 1,921 tracks, all upright, in the west strip from y = 250 to 300
um, with 118% at (1.1, 265.6) um. The strip there was 92% full, and it held
207.0 um2 of repeaters against 88.9 um2 in run 39, on the words that come
down the west band to the merge. Its words had exactly the band's upright
tracks: 27.3 a micron in the strip and 48.2 in the channel gave 409.5
tracks for 408 words. The fourth row of the upper strip was left at 54.5%.
The router closed the layout (0 violations, setup +23.0 ps, hold at FF
+2.1 ps), but the outline was not kept.

Attempt 2, run ``ecf_top_route_41``
-----------------------------------

* The words take only half of the west strip's upright tracks, as they do
  in the spine, because the strip's own cells, the merge's repair buffers
  and the west pins wire there too. The band then needs one more step of
  the tile grid, 12.096 um, and its channel is 7.776 um wide.
* The upper strip takes only the whole rows that its grown cells fill to
  the target, three, because it holds buffers alone.
* The power grid stage stopped on the first try: the north strip's M8
  strap needs 1.0 um to the die edge and was 0.066 um short at a height of
  393.930 um. That strap now narrows to what the edge leaves (1.532 um
  here), and the grid check accepts its width.

The die is 373.248 x 393.930 um with 5,350.9 um2 of strips. Placement
overflowed global routing by one track (103% at its tightest), the router
closed with 0 violations, setup +25.7 ps and hold at FF +3.7 ps. The cells
came to 3,172.6 um2, 113.8 um2 below run 40, and filled 59.3%.

Attempt 3, run ``ecf_top_route_42``
-----------------------------------

The growth was measured again on run 41 (south 1.47, spine 1.52, west 1.24,
upper 4.64, north 0.82), which gave the south strip 43 rows and the spine
16, its stream rows alone: 5,161.0 um2 of strips in a die of 373.248 x
393.120 um. This run also took the release's pin plan, the placement
stage's reset gates and the reference register at each corner
(``runs/top_pin_plan.rst``, ``runs/top_placement_setup.rst``,
``runs/top_hold_reference.rst``).

The cells came to 3,351.2 um2 and filled 64.9%. The spine held 69.0% with
508.2 um2 of repeaters, and the south strip 64.4%. The router left three
violations in the VSS grid, V7 cut spacing and M7 spacing at
(70.45, 204.10) um, at the spine strip's M7 landing. Setup was +45.8 ps and
hold at FF +2.2 ps. The outline was not kept, and the grid fault was not
traced, because no other outline showed it.

Release outline, run ``ecf_top_route_43``
-----------------------------------------

Attempt 2's outline with the release's other layout changes. The committed
growth factors are attempt 1's, from which the floorplan derives attempt 2's
strips.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 12 20 20

   * - strip
     - area (um2)
     - cells (um2)
     - fill
     - repeaters (um2)
     - hold cells (um2)
   * - south
     - 2,233.4
     - 1,419.1
     - 63.5%
     - 348.3
     - 113.5
   * - spine
     - 1,713.2
     - 1,029.8
     - 60.1%
     - 447.2
     - 0.1
   * - west
     - 809.5
     - 451.1
     - 55.7%
     - 89.3
     - 0.1
   * - upper
     - 292.5
     - 216.9
     - 74.1%
     - 203.3
     - 0.4
   * - north
     - 302.3
     - 167.5
     - 55.4%
     - 72.6
     - 26.1
   * - all
     - 5,350.9
     - 3,284.4
     - 61.4%
     - 1,160.7
     - 140.2

``make check-targets`` reads 61.4% after the last repair, within a point of
62%. Placement ends at +52.3 ps, global routing at placement overflows by 2
tracks, the router closes with 0 violations, and the last repair meets
+39.5 ps of setup at SS and 2.3 ps of hold at FF.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - run ``ecf_top_route_N``, N
     - 39
     - 40
     - 41
     - 42
     - 43
   * - die (um)
     - 371.520 x 395.550
     - 371.520 x 394.200
     - 373.248 x 393.930
     - 373.248 x 393.120
     - 373.248 x 393.930
   * - strips (um2)
     - 5,951.5
     - 5,440.3
     - 5,350.9
     - 5,161.0
     - 5,350.9
   * - cells at placement (um2)
     - 2,749.6
     - 2,729.8
     - 2,686.1
     - 2,694.0
     - 2,725.6
   * - cells after the last repair (um2)
     - 3,344.5
     - 3,286.4
     - 3,172.6
     - 3,351.2
     - 3,284.4
   * - utilization
     - 56.2%
     - 60.4%
     - 59.3%
     - 64.9%
     - 61.4%
   * - overflow at placement (tracks)
     - 2
     - 1,921
     - 1
     - 2
     - 2
   * - router violations
     - 0
     - 0
     - 0
     - 3
     - 0

What limits the figure
----------------------

The cells at placement stay within 64 um2 from run to run, but the cells
after the last repair moved by 179 um2 between runs 41 and 42, whose strips
differ by 190 um2, and by 112 um2 between runs 41 and 43, on the same
outline. One point of utilization is about 53 um2 of cells, so a growth
factor measured on one run sizes the next outline to within about two
points. The 112 um2 between runs 41 and 43 were not traced to one of the
three changes.
