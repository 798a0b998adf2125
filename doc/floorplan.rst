Mirepoix-ECF top floorplan
==========================

The top is an L: a grid of four by four tile slots from which the south-west
two by two slots are removed. The notch belongs to the chip's slow-control
controller, so nothing of ``ecf_top`` lies in it on any layer and no pin sits
on its two edges. Tile instance ``tile[i].u_tile`` sits in slot ``i``, always
in orientation R0, so every tile takes its stream on its south edge and gives
its word, status and configuration pins on its north edge, all on M5. The top
routes on M1 to M7 and reaches far tiles over other tiles on M7, its only
layer above them. Horizontal top wiring therefore runs only in bands and
channels.

The floorplan script finds the tile's size and pins in its abstract and the
top's cell area in the synthesized netlist, and derives every size below from
them. The figures given here come from the trial netlist and from an interim
abstract of the tile at 87.48 x 87.48 um, and are estimates until the tile's
own abstract replaces it.

Slots
-----

Columns count from west to east and rows from south to north.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - slots
     - quadrant
     - column and row
   * - 0, 1, 2, 3
     - south-east
     - columns 2 and 3, rows 0 and 1
   * - 4, 5, 6, 7
     - north-east
     - columns 2 and 3, rows 2 and 3
   * - 8, 9, 10, 11
     - north-west
     - columns 0 and 1, rows 2 and 3

Within a quadrant the slots are numbered row by row from the south-west
corner, so even slots are in the western column of their quadrant.

Bands and channels
------------------

Each band is a placeable strip beside a plain channel. Plain channels carry
routing only, are hard placement blockages and are at most 10 um wide. Rows
exist in the strips alone.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - band
     - contents
     - place
   * - south
     - pin registers of all streams, the pipeline stage of the south-east
       tiles, crossing phase, core reset synchronizer
     - strip along the south edge under slots 0 and 1, channel between it and
       row 0
   * - spine
     - pipeline stage of the eight upper streams, word pipeline of the east
       tiles, configuration capture
     - channel along the notch's north edge across the whole width, strip
       above it, under row 2
   * - west
     - word pipeline of the north-west tiles, merge, output registers, AHB-Lite
       slave, status synchronizers
     - strip along the west edge, rising from the spine's strip, channel
       between it and column 0 up to the north edge

The other plain channels lie between rows 0 and 1, between rows 2 and 3,
along the north edge above row 3, and between the columns, the notch's east
edge and the east edge. Every register is assigned to its band by name, and
each gate follows the band of its nearest registers. The bands hold their
cells only during global placement, so that repair buffers can go wherever
there is room.

Tile and grids
--------------

Tile origins lie on a grid of 1.728 um in x, the common multiple of the M5
and M7 pitches (0.048 and 0.064 um) and the site width (0.054 um), so that the
tiles' M5 pins line up with the top's tracks. In y, tiles and rows lie on the
row height of 0.27 um. A strip stops two rows (0.54 um) short of a tile edge
that it faces, so that rails and cell pins stay clear of the tile's edge
obstructions.

Routing capacity
----------------

Capacity is counted in tracks per micron across a channel, at 75% of the
tracks, which is what the router keeps after its layer adjustment of 0.25.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - direction
     - layers
     - tracks per um
   * - horizontal, channel
     - M2, M4, M6 (0.036, 0.048, 0.064 um)
     - 0.75 x (27.8 + 20.8 + 15.6) = 48.2
   * - horizontal, strip
     - M4, M6
     - 0.75 x (20.8 + 15.6) = 27.3
   * - vertical, channel
     - M3, M5, M7
     - 48.2
   * - vertical, over a tile
     - M7
     - 0.75 x 15.6 = 11.7

In a strip, M2 and M3 serve the cells.

Channel widths
--------------

A tile has 103 stream pins on its south edge, and on its north edge 19
configuration inputs and 34 word outputs (``out_word``, ``out_valid``,
``out_error``). Scan pins run over the tiles to the north edge and are not
counted. A stream bundle is the stream and configuration pins of one tile
(122 wires), a word bundle the word outputs (34 wires).

A channel that only serves the pins on its two sides must let half of one
tile edge's pins jog along it at once, which gives a minimum of
103 / 2 / 48.2 = 1.07 um, so 1.08 um. A channel with traffic along it is
sized for the bundles that cross the east edge of the north-west quadrant,
less what its strip carries on M4 and M6.

.. list-table::
   :header-rows: 1
   :widths: 22 38 14 26

   * - channel
     - bundles along it
     - wires
     - width
   * - spine
     - streams of slots 8 and 9, words of slots 0 to 7
     - 516
     - (516 - 27.3 x 2.70) / 48.2, so 9.18 um
   * - rows 2 to 3
     - streams of slots 10 and 11
     - 244
     - 244 / 48.2, so 5.13 um
   * - north edge
     - words of slots 10 and 11
     - 68
     - 68 / 48.2, so 1.62 um
   * - west (vertical)
     - every tile's word, on its way to the merge
     - 408
     - 408 / 48.2 = 8.46 um, 9.07 um on the tile grid
   * - south, rows 0 to 1
     - none
     - 0
     - minimum, 1.08 um
   * - between columns
     - none, the vertical traffic runs over the tiles
     - 0
     - tile width plus the minimum on the tile grid, 2.376 um

The streams of slots 10 and 11 are split from those of slots 8 and 9 to keep
the spine under 10 um. Their pipeline stage sits in the spine under slots 4
and 5, from where they climb over those tiles and run west between rows 2 and
3.

Strips
------

A strip is sized for 62% utilization of the cells of its band, counted after
the scan flops replace the plain ones. Utilization of the top is its cell area
over the area of the strips.

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - band
     - cells (um2)
     - length (um)
     - strip
   * - south
     - 708.9
     - 182.1
     - 708.9 / 0.62 / 182.1 = 6.28, so 6.48 um (24 rows)
   * - spine
     - 613.3
     - 371.5
     - 613.3 / 0.62 / 371.5 = 2.66, so 2.70 um (10 rows)
   * - west
     - 194.0
     - see below
     - 3.024 um wide, 103.68 um high

Over the whole height of the west band (182.25 um) the west strip would be
1.72 um wide, which holds one scan flop a row and cannot be legalized. A strip
is therefore at least two of its widest registers (1.404 um) and two taps
(0.108 um) wide, 3.024 um on the site grid, and the west strip then rises
only 312.9 / 3.024 = 103.5 um, so 103.68 um, from the spine's strip. The
three strips give 2,496.6 um2 for 1,516.3 um2 of cells, 60.7% after rounding
to rows and sites.

Die and core
------------

The core is the die. Both are the L with these corners, in um, counter-clockwise
from the south-east corner of the notch: (189.432, 0), (371.520, 0),
(371.520, 377.730), (0, 377.730), (0, 183.600), (189.432, 183.600).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - size
     - derivation
   * - slot pitch in x, 89.856 um
     - tile 87.48 um plus column channel 2.376 um
   * - slot pitch in y, 88.56 um
     - tile 87.48 um plus channel 1.08 um
   * - die width, 371.520 um
     - west band 12.096 um plus four slot pitches
   * - die height, 377.730 um
     - south band 7.56, two rows of slots, spine 11.88 and halo 0.54, row 2,
       channel 5.13, row 3, north channel 1.62, on the row grid
   * - notch, 189.432 x 183.600 um
     - west band and two slot pitches less one column channel, by the south
       band and rows 0 and 1
   * - core area, 105,554.5 um2
     - of which 91,834 um2 are tiles

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 32 10 14 14 18

   * - edge
     - ports
     - pins
     - layer
     - length (um)
     - tracks, share
   * - south
     - ``xtal_*``, ``clk``, ``rst_n``
     - 1,226
     - M5
     - 182.1
     - 3,793, 32%
   * - west
     - ``clu_*``, ``hclk``, ``hresetn``, ``ahb_*``
     - 155
     - M4
     - 194.1
     - 4,044, 4%
   * - north
     - ``scan_*``, ``test_mode``, ``scan_en``
     - 508
     - M5
     - 371.5
     - 7,739, 7%

A stream's pins lie under the south-row tile of its slot's parity (even under
slot 0, odd under slot 1), and each bit sits under the tile pin that it feeds,
beside the same bit of the other streams of that column, two tracks apart.
The streams then climb straight up and no channel spreads them along a tile.
``clk`` and ``rst_n`` enter in the channel between slots 0 and 1. Beside the
west strip, the cluster lanes take the lower half of the west edge and the
AHB-Lite port the upper half. A tile's chain ports lie above its own column,
the top's chains above the west band and column 0, and ``test_mode`` and
``scan_en`` above the channel between columns 1 and 2.

The pin registers and the pipeline stages are placed by the script before the
other cells. Each pin register sits right above its pin in the bottom rows of
the south strip, and each pipeline register under the tile pin it drives, in
the south strip for slots 0 to 3 and in the top rows of the spine for the
others, two rows to a stream.

Power grid
----------

The top is fed at bump positions on its M9 straps, which are its supply pins.
Its share of the static IR drop is 2% of the supply, the tile's 1%.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - layer
     - shapes
     - place
   * - M1, M2
     - rails, 0.018 um
     - along the rows of every strip
   * - M3
     - one pair, 0.09 um
     - along the west strip, stacked up to every M8 strap above it
   * - M5
     - pairs of 0.12 um, 5.4 um pitch
     - across the horizontal strips, tying rails to M6
   * - M6
     - one pair, 0.288 um
     - along the middle of the south strip and of the spine's strip, stacked
       up to every M9 strap that crosses it
   * - M7
     - pairs of 0.288 um, one under each M9 pair
     - over each tile only, joining its M6 supply pins to M8
   * - M8
     - pairs of 1.6 um, pitch 11.07 um
     - over the whole L, a slot's height over eight
   * - M9
     - pairs of 1.6 um, pitch 11.232 um
     - over the whole L, a slot's width over eight

The mesh repeats eight times over a slot, so every tile sees the same straps
and its M7 landings fall in the same places. The west strip's pair is on M3
because M5 there would also reach the M8 straps over the channels and stay in
them. Straps that meet no rail are trimmed, so the plain channels keep no
band straps.
