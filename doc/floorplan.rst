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
       tiles, crossing phase and its start register
     - strip along the south edge under slots 0 and 1, channel between it and
       row 0
   * - spine
     - pipeline stage of the eight upper streams, first word register of the
       tiles of rows 0 to 2 (slots 0 to 5, 8 and 9), captured configuration,
       run bit and its synchronizer, core reset synchronizer
     - channel along the notch's north edge across the whole width, strip
       above it, under row 2
   * - west
     - first word register of the tiles of row 3 (slots 6, 7, 10 and 11),
       second word register of every tile, merge, output registers,
       AHB-Lite slave, status synchronizers
     - strip along the west edge from the spine's strip to the north
       strip, channel between it and column 0
   * - upper
     - two buffers on every stream of slots 10 and 11, nothing else at
       global placement
     - strip of three rows above row 2 across the four columns, with the
       channel between rows 2 and 3 above it
   * - north
     - the buffer of every chain port and the delay cells of the chain
       inputs, nothing else at global placement
     - strip of three rows along the north edge, two rows short of it, with
       the north channel between it and row 3; it also holds the repeaters
       of the words that run along that channel

The other plain channels lie between rows 0 and 1, along the north edge
above row 3, and between the columns, the notch's east edge and the east
edge. Every register is assigned to its band by name, and
each gate follows the band of its nearest registers, those that it drives
counting twice. Nets of more than 8 pins (resets, start, configuration, scan
enable) and the first stages of synchronizers do not vote. A gate that meets
only such nets follows the cell that drives it. A vote counts only cells
that already have a band, so a gate of the core reset can be settled by a
single register before its loads have one. After global placement, a gate
of the core reset whose loads all lie in one other band is moved to their
centre. The bands hold their cells
only during global placement, so that repair buffers can go wherever there is
room.

The second word register of every tile sits beside the merge, so that the
merge's phase selects stay inside the west strip. The words of slots 8 and 9
climb down over their own tile to their first register in the spine, and
join the spine's bundle west of the notch's corner, so the spine's widest
crossing does not grow. The words of the four tiles of row 3 run west along
the north channel to their first register in the west band. Those of slots
6 and 7 climbed down over two tiles to the spine until run
``ecf_top_strips_8``, and were 68 of the 497 wires across the notch's
corner, where global routing overflowed (``runs/top_utilization_attempt_3.rst``). Run west along the channel between rows 2 and 3,
where no repeater can stand, they took up to 20 buffers legalized in other
strips and missed setup by 20 to 130 ps (runs ``ecf_top_route_31`` and
earlier). The core reset synchronizer
and the configuration sit in the spine, which meets the south band, the
upper streams and the fabric side at about equal distances. The crossing
phase counts the stream markers straight from the pins and registers its
start from the next state, so the start net leaves a register in the south
band and reaches the twelve stream stages without logic.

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
   * - vertical, strip
     - M5, M7
     - 27.3
   * - vertical, over a tile
     - M7
     - 0.75 x 15.6 = 11.7

In a strip, M2 and M3 serve the cells.

Stream registers
----------------

Every pin register and every pipeline register of a stream is held under the
tile pin that it serves, in rows of its own, with the driver of its long wire
beside it. A stream gets enough rows for its 103 registers, each 1.404 um
wide with a 0.378 um driver, to fill the tile's width to 62%:
103 x 1.782 / (87.48 x 0.62) = 3.38, so 4 rows.

Under each south-row tile the south strip holds the pin registers of the six
streams of its column and the pipeline stages of its own two slots, 32 rows
in all. The upper streams are staged in the spine under the east column of
their pin registers, four to a column (16 rows), so that they climb straight
up from their pin registers over the east tiles on M7 and run west only after
the stage. The streams of slots 8 and 9 then run two slot pitches west
along the spine to their tiles. Those of slots 10 and 11 climb on over slots
4 and 5 and run two slot pitches west along the channel between rows 2 and
3, straight under their own pins. Each of these wires has a BUFx6f in the
upper strip at the corner, above its stage, and a BUFx4 in the strip under
its pin, which the pin's edge rate needs. Both are placed by the placement
stage and kept. Without the corner buffer, the router took the spine as
often as the channel, because both routes are equally long. With a BUFx4
there, repair set a buffer beside nearly every one, and the strip overflowed
where both bundles pass the west end of column 2.

The core reset synchronizer, the test bypass behind it and the inverter that
the bypass drives are held in the spine straight above the notch's east edge.
The synchronizer's flop has an inverted output only, so the inverter between
it and the bypass is held with them.
The reset is synchronous and reaches registers in every band within one
cycle, and from there the south band, the spine and the west band are about
equally far.

Repeater allowance
------------------

Repair buffers long wires, and the buffers can stand only in the strips. The
repeater pitch is the optimum spacing of a BUFx4 on M6 and M7, which carry the
long bundles: with its 28 ps of intrinsic delay and input load and the RC of
M6 (0.0119 kohm and 0.176 fF a um), sqrt(2 x 28 / (0.0119 x 0.176)) = 164 um,
so 170 um. A bundle takes one repeater a wire where it leaves its strip and
one more every pitch along its route, of 0.1021 um2 each. The repeaters are
counted in the band that the bundle runs along, and for a climb over the
tiles in the band that drives it.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - band
     - bundles
     - allowance (um2)
   * - south
     - every stream's climb from its pin register to its stage, none for
       slots 0 and 1, one slot pitch for slots 2 and 3, two for the others
     - 225.3
   * - spine
     - the streams of slots 8 and 9 and the configuration of slots 8 to 11
       two slot pitches west, the words of the east tiles of rows 0 to 2 to
       the merge
     - 136.6
   * - upper
     - the streams of slots 10 and 11 two slot pitches west
     - 43.2
   * - west
     - the words of the tiles of row 3 along the north channel and down to
       the merge
     - 43.1

Repair leaves wires up to 300 um unbuffered, the longest stretch without rows
on any route (from the north edge to a tile of row 0), because a buffer placed
over the tiles or in a plain channel only lands at the nearest strip.

Channel widths
--------------

A tile has 103 stream pins on its south edge, and on its north edge 19
configuration inputs and 34 word outputs (``out_word``, ``out_valid``,
``out_error``). Scan pins run over the tiles to the north edge and are not
counted. A channel that only serves the pins on its two sides must let half
of both edges' pins jog along it at once, which gives a minimum of
(103 + 19 + 34) / 2 / 48.2 = 1.62 um.

.. list-table::
   :header-rows: 1
   :widths: 22 38 14 26

   * - channel
     - bundles along it
     - wires
     - width
   * - spine
     - streams of slots 8 and 9, words of slots 0 to 5, configuration
     - 429
     - the limit, 9.99 um on the row grid, 481 tracks
   * - rows 2 to 3
     - streams of slots 10 and 11
     - 206
     - 1.62 + 206 / 48.2, so 5.94 um, above the upper strip and its halo
   * - north edge
     - words of slots 6, 7, 10 and 11
     - 136
     - 1.62 + 136 / 48.2, so 4.59 um
   * - west (vertical)
     - every tile's word, on its way to the merge
     - 408
     - (408 - 0.5 x 27.3 x 3.888) / 48.2 = 7.36 um, a band of 12.096 um
       on the tile grid, and 7.776 um beside the strip with the spare cells
   * - south, rows 0 to 1
     - none
     - 0
     - minimum, 1.62 um
   * - notch's east edge, and between columns 1 and 2
     - reset, start, configuration and chains from the south band's west end
     - not counted
     - one tile grid step over the others, 4.104 um
   * - between other columns
     - none, the vertical traffic runs over the tiles
     - 0
     - tile width plus the minimum on the tile grid, 2.376 um

The spine's 429 wires fit its channel (481 tracks), and the channel stays
at the 10 um limit rather than at the 8.9 um that the bundles alone need,
because the spine's own cells and their repair buffers wire on the same
layers and global routing overflowed there in run ``ecf_top_strips_7``. A
strip would carry any excess on M4 and M6, at half of its tracks. While all
four north-west streams ran along the spine (703 wires), the strip was
16.47 um high for its tracks alone, and the top's cells filled 41% of the
strips after routing (run ``ecf_top_route_31``). With the stages of
slots 9 to 11 under their own tiles, the router took the south strip and the
channel along the notch as often as the climb over the tiles, because that
route is no longer, and both overflowed.

The words in the west band likewise get only half of its strip's upright
tracks. Counted at the whole strip they had 409.5 tracks for 408 words,
and placement overflowed global routing by 1,921 tracks in the strip beside
the merge, at 118% (run ``ecf_top_route_40``). With the band one step of
the tile grid wider, placement overflowed by one track (run
``ecf_top_route_41``).

The channel along the notch's east edge carries the reset, start,
configuration and chain bundles up from the south strip's west end. Streams
whose pin registers lie at that end climbed in it on M3 for up to 80 um, and
one such climb of 190 um reached its end with a slew of 0.69 ns, which no
driver mends. The layout stage takes 90% of the channel's M3 capacity away
at global routing, so that these climbs take M5 and M7.

Strips
------

Clock tree, hold cells and repair grow each band's cells well past the
synthesized cells and the repeater allowance, so each strip is sized for its
cells after that growth at 62%. The growth of a band is its cell area after
the last repair, without taps, fillers and decaps as the utilization target
counts it, over its synthesized cells and allowance. The factors below were
measured on run ``ecf_top_route_39``, release 1.3's layout, with ``make
strip-fill``, which counts each cell in the strip that holds its middle, so
they carry the repair buffers that each strip takes for the others. A strip
with stacked streams gets at least their rows. Each strip takes the whole
number of rows nearest to what it needs, except the upper strip, which holds
buffers alone and takes only the rows that its cells fill to the target.
Utilization of the top is its cell area over the area of the strips, judged
after the last repair.

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 46

   * - band
     - cells and allowance (um2)
     - growth
     - strip
   * - south
     - 674.0 + 225.3
     - 1,394.0 / 899.3 = 1.55
     - 1.55 x 899.3 / 0.62 / 183.8 = 12.23 um, so 45 rows above the
       empty lowest row, 12.42 um (32 of them for streams)
   * - spine
     - 538.7 + 136.6
     - 1,068.5 / 675.3 = 1.58
     - 1.58 x 675.3 / 0.62 / 373.2 = 4.61 um, so 17 rows, 4.59 um, over
       the 16 stream rows under the east columns
   * - west
     - 321.9 + 43.1
     - 449.3 / 365.0 = 1.23
     - 1.23 x 365.0 / 0.62 / 187.38 = 3.86, so 3.888 um wide, and
       4.320 um with the spare cells
   * - upper
     - 43.2
     - 230.3 / 43.2 = 5.33
     - 5.33 x 43.2 / 0.62 / 361.2 = 1.03 um, 3.81 rows, so three rows,
       0.81 um
   * - north
     - 4 x 506 x 0.1021 = 206.6
     - 202.4 / 206.6 = 0.98
     - 0.98 x 206.6 / 0.62 / 373.2 = 0.87 um, so three rows, 0.81 um, the
       least that holds its M6 supply pair

A row of the west strip must hold two of the widest registers between the
endcaps and the supply strap pair along the strip
(2 x 1.404 + 2 x 0.108 + 0.27 = 3.294 um), which the grown cells exceed.
The spare cells fit in the west strip, so the spine takes no row for them.
The upper strip held its cells at 78.7% in three rows in run 39, and a
fourth row was left at 54.5% in run ``ecf_top_route_40``.

The strips give 5,350.9 um2 for 3,342.8 um2 of grown cells (62.5%). In run
``ecf_top_route_43`` the cells fill 50.9% at placement, and 22,619 cells of
3,284.4 um2 fill 61.4% after the last repair (``make strip-fill``, with the
repeaters and the hold and chain input delay cells of each strip):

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

The cells after the last repair moved by up to 179 um2 between runs on
outlines within 190 um2 of each other (``runs/top_outline_1_4.rst``), so a
factor measured on one run sizes the strips to within about two points.

Die and core
------------

The core is the die. Both are the L with these corners, in um, counter-clockwise
from the south-east corner of the notch: (189.432, 0), (373.248, 0),
(373.248, 393.930), (0, 393.930), (0, 190.620), (189.432, 190.620).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - size
     - derivation
   * - slot pitch in x, 89.856 um
     - tile 87.48 um plus column channel 2.376 um
   * - slot pitch in y, 89.10 um
     - tile 87.48 um plus channel 1.62 um
   * - die width, 373.248 um
     - west band 12.096 um, four slot pitches and one more step of 1.728 um
       at the notch
   * - die height, 393.930 um
     - south band 14.04 (strip 12.42 and channel 1.62), two rows of slots,
       spine 14.58 (channel 9.99 and strip 4.59) and halo 0.54, row 2,
       halo 0.54, upper strip 0.81, channel 5.94, row 3, north channel 4.59,
       north strip 0.81 and two rows of 0.27 to the edge
   * - notch, 189.432 x 190.620 um
     - west band, two slot pitches and one step of 1.728 um, less the notch
       channel, by the south band and rows 0 and 1
   * - core area, 110,924.1 um2
     - of which 91,834 um2 are tiles

Release 1.3's die was 371.520 x 395.550 um with a notch of 187.704 x
191.700 um and a core of 110,971.9 um2. Release 1.4's is 1.728 um wider and
1.620 um lower, and its core is 47.8 um2 smaller.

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
     - 183.8
     - 3,829, 32%
   * - west
     - ``clu_*``, ``hclk``, ``hresetn``, ``ahb_*``
     - 155
     - M4
     - 203.3
     - 4,235, 4%
   * - north
     - ``scan_*``, ``test_mode``, ``scan_en``
     - 508
     - M5
     - 373.2
     - 7,776, 7%

The pin stage places every pin itself, on a track of its layer, from the
floorplan as built: the die, the notch, the tile instances, the tile's pins
in its abstract and the strips, each found in the database. No pin is left
to the pin placer, so a pin moves only when the floorplan does. Pins of one
edge are at least two tracks apart.

A stream's pins lie under the south-row tile of its slot's parity (even under
slot 0, odd under slot 1), and each bit sits under the tile pin that it feeds,
beside the same bit of the other streams of that column, two tracks apart.
The streams then climb straight up and no channel spreads them along a tile.
``clk`` enters in the middle of the channel between slots 0 and 1, under
the root of its tree, with ``rst_n`` two tracks west of it.

Beside the west strip, which holds the merge and the AHB-Lite slave, the
cluster lanes are spread evenly over the lower half of the strip, nearest
the words that arrive from the spine, and the fabric port over the upper
half, each group at the largest whole number of M4 tracks that fits its
half. The placement stage sets each cluster output register in the free row
nearest its pin. Packed at one pin a row under the middle, the lanes drew
the merge into 19 um of the strip, and global routing overflowed the west
band beside tile 8 (run ``ecf_top_pins_1``).

Each tile chain port lies right above the tile pin on its net, so that its
port buffer and the climb to the tile line up. The tiles of a column share
that x, and their ports stand side by side in order of slot, spread over
the tile's chain pin pitch of 0.768 um (0.192 um apart in columns 2 and 3,
0.384 um in columns 0 and 1). ``test_mode`` and ``scan_en`` lie above the
channel along the notch's east edge, over the reset bypass and the trunk of
the ``scan_en`` tree. The fabric chain's ports lie above the west band. The
top's core chains are spread evenly over the rest of the north edge in order
of chain, each with its two ports side by side, and the stitch pairs the
chains with the ports in order of x, each chain by the middle of its two
ends.

The pin stage writes the place of every pin, and ``make pin-plan`` commits
it as the pin plan (``flow/ecf_top_pin_plan.tsv``). The check of the targets
compares the pins of the pin stage, the placed and the routed top with it,
and fails on any pin that lies elsewhere or is missing from either. The plan
is written again only when the outline changes.

Every chain port has its buffer in the north strip right under it, the
input ports a BUFx6f, which drives the climb to a tile of the lower rows,
and the output ports a BUFx4. A tile's chain pins meet these buffers only
over other tiles, where no buffer can stand. These nets keep their one
driver, and those of the tiles in rows 0 and 1 get one more buffer in the
spine where their route crosses it. Left to repair, their buffers went to
the nearest strip, for a tile of row 0 the south strip below it, and the
wire went there and back.

The chain inputs are false paths in func and are timed in shift, where the
tiles' chain pins missed hold by up to 61 ps at sign-off. Their budgets are
the same in both modes, so each stage that repairs hold also lifts the false
path for a step of its own, takes the core chain inputs 20 ps early, and puts
delay cells in front of each port buffer that still misses, one at a time,
until hold is met. The delay cells stand in the north strip, which is sized
for four repeaters a port. At two, legalizing moved some delay cells 84 um
from their port buffers, and their edges broke the slew limit. The chain
port nets are kept from repair, so a delay cell that legalizing still sets
far from its port buffer is left with a wire that no repair mends. In run
``ecf_top_route_36`` nine of them went to the upper strip, 100 um from their
port buffers in the full north strip, and six pins were over the 320 ps
limit at sign-off (339.2 ps at ``chain_port_52/A``). The last stage
therefore opens a kept chain port net to slew repair when it is over its
limit. Run ``ecf_top_route_37`` opened three such nets and ended with no
slew miss.

Clock tree
----------

The clock enters at the ``clk`` pin on the south edge between slots 0 and 1.
A root buffer beside the pin drives a trunk of placed buffers: a junction in
the spine straight above the pin, one in the spine at 140 um and one at the
spine's west end, and one in the north strip above the channel between
columns 2 and 3 with another at 100 um. The trunk climbs over the channel
between columns 2 and 3 on M7, the only layer free over the tiles. Each leaf
group of the top's registers has a tap buffer at its centre: the south strip
in two halves, the spine in four quarters and the west strip in two halves.
The tree builder builds a tree under each tap and nowhere else. Each tile's
``clk`` pin, in the middle of its north edge, has a driver of its own in the
horizontal strip nearest to the pin: the south strip for row 0, the spine
for row 1, the upper strip for row 2 and the north strip for row 3. ``hclk`` has its own small tree in the
west strip.

The insertion delay is set by the latest branch, which takes no delay
buffer, and every other branch is delayed to match it. The latest branches
are tiles 10 and 11 in the north-west slots. The route from the root to
their drivers runs 200 um up, 190 um up again and 180 um west, and a
tile's registers follow its pin by its own insertion delay, which its view
gives as 143.1 ps early and 177.1 ps late at SS, 160 ps midway. The first
estimate put their pins about 300 ps after the clock pin, for a target of
about 460 ps, and run ``ecf_top_route_31`` balanced at 465.4 ps. Since run
``ecf_top_route_32`` the drivers of row 2 stand in the upper strip and
hang on the spine's junctions, which slows the climb to the north strip by
39.5 ps and reaches the junction of tiles 10 and 11 57 ps later (run
``ecf_top_route_33``). The tree stage therefore balances at 544.8 ps in run
``ecf_top_route_36``, whose tree run ``ecf_top_route_37`` keeps, and after
the last balance on extracted wires in run 37 the pins of tiles 10 and 11
are reached at 370.2 and 369.9 ps and the top's registers at a mean of
525.2 ps. That mean, 525.2 ps at SS and 338.2 ps at
FF, is the insertion delay that chip integration balances the ``clk`` pin
against (Mirepoix-ECF integration notes, Clocks). The
branches are balanced with delay buffers (BUFx4) ahead of each tap and
driver: on global routes behind the tree builder, each branch is raised to
the latest branch that has taken no delay buffer, and on extracted wires
after detailed routing, each is brought to the branches' mean, early ones by
another buffer and late ones by taking an RVT delay buffer to LVT, which
keeps its footprint and wires, or else by removing one. A branch measures
the mean arrival at its registers, midway between early and late, or for a
tile the arrival at its pin plus the view's midway insertion delay. The
placement estimate gives clock wires four times the resistance of the M6
and M7 tracks that the trunk takes, and a tree balanced on it reached the
far tiles 90 ps early once routed, so the first balance waits for global
routes.

The balance aims at SS, and each delay buffer is chosen for FF as well. A
branch's trunk wire keeps its delay at FF, while buffers keep about half:
the BUFx4 cells keep 0.52 (RVT) and 0.60 (SLVT) of their SS delay. With
RVT delay buffers alone, the south strip's branches, whose delay lies in
buffers, led the west strip's, whose delay lies in 145 ps of trunk wire, by
57 ps at FF (run ``ecf_top_route_32``). A branch that would end early at FF
therefore takes SLVT delay buffers and one that would end late RVT ones
(``runs/top_clock_skew.rst``).

The skew target over the top's registers is the leaf trees' bound of 25 ps
plus one delay buffer, 60 ps. The registers of the majority count and the
crossing start take one more buffer (30 ps) on purpose, because the marker
count from the crystal pins takes about half the period.

The 60 ps target bounds the skew over the top's own registers, the leaves
of its tree. A tile is balanced at its pin, whose arrival plus the midway
insertion delay of the tile's view is brought to the mean, and the tile's
own tree spreads its registers over about 39 ps at SS under its own target
of 40 ps. Over the top's and every tile's registers together, the spread is
therefore the top's skew widened by up to half a tile's spread on each
side. It is printed by ``make target-figures`` but not judged, and read
67.2 ps at SS in run ``ecf_top_route_37``, from 494.0 ps at the earliest
register of tile 7 to 561.2 ps at the latest of tile 0, whose pin sees a
clock edge of 94.8 ps and so a slower tree (154.4 to 188.3 ps) than the
other tiles. Paths between the top and the tiles are judged by flat
timing.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run ``ecf_top_route_37``
     - SS
     - FF
   * - top's registers, mean arrival
     - 525.2 ps
     - 338.2 ps
   * - top's registers, skew
     - 46.2 ps
     - 27.5 ps
   * - tiles' registers through their views
     - 494.0 to 561.2 ps
     - 322.6 to 371.1 ps
   * - branches on extracted wires before the last balance
     - 489.9 to 581.8 ps
     - 323.1 to 385.4 ps
   * - hold buffers of the last stage
     - 1,883
     -

The balance at the clock tree stage aimed at 544.8 ps at SS in run
``ecf_top_route_36`` (536.4 ps in run ``ecf_top_route_33``), against 465.4
ps in run ``ecf_top_route_31`` and the derived target of about 460 ps. Run
31's row-2 tiles had their drivers in the spine; since run 32 they stand in
the upper strip, 92 um above it, and still hang on the spine's junctions.
With those four climbs on the spine's nets, the climb to the north strip
took 68.6 ps at SS against 29.1 ps, and the junction that feeds tiles 10 and
11, the latest branches, was reached 57 ps later. Junctions of their own in
the upper strip lowered the mean arrival by 25 ps in run
``ecf_top_skew_3a``, but left less room to the skew target at SS, and were
not adopted. The last stage of run 37 added 1,883 hold buffers (1,943 in run
36, 1,120 in run 33, 1,994 in run 32, 1,345 in run 31, and 3,382 with the
tree builder's own tree in run ``ecf_top_route_30``). The figures come from
``make clock-report``, which gives them by band and by tile at SS and FF in
both modes.

Hold margins
------------

Every layout stage repairs hold at SS and FF to a margin, and pads only the
ends below it. The margin covers the gap between the flow's hold reading and
the reading that decides, sign-off's for the level's own paths and flat
timing's for paths into the tiles, on the same routed database. The flow
reads the constraints again once the wires that repair works on are
estimated or extracted, and after each balance of the clock tree, because
the port budgets count from the register nearest the mean clock arrival,
which is chosen as the constraints are read. Read only on opening a
checkpoint, before any wire, they gave a register far from the mean: on the
clock tree checkpoint of run ``ecf_top_route_37`` the crystal pins' worst
hold at FF read 27.0 ps better than after reading them again on placement
estimates (60.1 against 33.1 ps), and on its routed database the flow's last
report read every crystal pin 7.8 ps better than sign-off.

Sign-off reads the constraints with one corner loaded, so it takes the
register nearest the mean at each corner. The flow holds both corners in one
session, each as a scene with a mode of its own, and reads the constraints
into each mode while the other mode's clocks are ideal. It therefore takes
the same register at each corner as sign-off. Case analysis and the port
delays that the stages change for the chain inputs are set in both modes.
With both corners in one mode it had taken the register nearest the mean at
both corners at once, which on run ``ecf_top_route_39`` read every crystal
pin 3.3 ps better than sign-off at FF and 3.3 ps worse at SS.

.. list-table::
   :header-rows: 1
   :widths: 34 30 16 20

   * - paths
     - flow less sign-off or flat
     - margin
     - measured on
   * - the top's register paths (stream stages, word pipes, scan inputs)
     - -0.4 to +0.4 ps
     - 2 ps
     - ``ecf_top_hold_7``
   * - crystal pins to the pin registers
     - +0.1 ps at FF, 0.0 ps at SS (+0.4 and +0.1 ps on the layout of
       ``ecf_top_hold_ref_2``, +0.1 ps at FF on release 1.4's, 0.0 ps on
       release 1.5's)
     - 2 ps
     - ``ecf_top_hold_ref_1``, ``ecf_top_hold_ref_2``,
       ``ecf_top_route_43`` in ``release_6``, ``ecf_top_route_44`` in
       ``release_7``
   * - crystal pins to the crossing start and majority registers
     - -4.6 ps at FF, -8.5 ps at SS
     - 2 ps
     - ``ecf_top_hold_ref_1``
   * - output ports
     - -15.4 ps at FF, -22.3 ps at SS (means)
     - 2 ps
     - ``ecf_top_hold_7``
   * - top to tile pins, against flat timing
     - +0.2 ps at most under 100 ps of slack, -6.7 ps on average
     - 2 ps
     - ``ecf_top_route_37``, ``flat_hold_1``
   * - inside a tile, against flat timing
     - +5.7 ps at most, +2.0 ps under 30 ps of slack
     - 8 ps
     - ``ecf_tile_route_4``, ``flat_hold_1``

A positive figure is a flow reading better than the deciding one. The top's
largest, 0.4 ps, sets its margin at 2 ps. At the crystal pins that figure
is the gap between two registers that lie within 0.04 ps of the mean
arrival, which the router's timer and sign-off's rank in a different order
because their clock arrivals differ by about 0.03 ps. The crossing start
and majority registers take the marker count, whose full adders and AND-OR
cells the router's timer reads slower on late paths and faster on early
ones than sign-off (an ``AO33x2`` on the hold path 4.4 ps faster at FF).
Those two ends therefore read worse in the flow, for hold and for setup,
which the margin need not cover.

On release 1.5's layout (run ``ecf_top_route_44``) the worst hold end at
FF is the crystal pin ``xtal_bx0[2]`` at ``tile[2].u_input_stage.bx0``,
read at 3.1 ps by the flow's last report and by sign-off in the release
run ``release_7``, so sign-off's hold stays above the 2 ps margin that the
flow repairs to.

Inside a tile the whole gap comes
from the parasitics: with flat timing's own extraction the tile alone reads
within 0.2 ps of flat timing, and with the tile flow's it reads up to 5.7 ps
better. The tile's margin of 8 ps covers that, and 6 ps would. On the
layouts of release 1.3 (``ecf_tile_route_5`` in ``ecf_top_route_39``) the
tile's five worst hold ends at FF read the same in flat timing, in all
twelve instances, as in the tile's own sign-off (11.9 to 12.5 ps), the
worst end inside any tile in flat timing is that same 11.9 ps, and the tile
flow's last report reads 11.1 ps. Release 1.3 keeps the 8 ps, because the
tile meets its area goal with it.

The flow reads output hold worse than sign-off, because it counts a minimum
output budget from the late arrival at the reference register less the
shared clock path, and sign-off from the early arrival. The outputs keep the common margin, since a lower
one would leave negative slack in the flow's own reports. The last stage
takes out each delay cell whose ends keep the margin at both corners
without it, gives each other one the smallest delay cell that keeps them
so, and repeats its routing round until hold is back at the margin.

The crystal pins' minimum budget of 0 ps counts from the early arrival at
the reference register, and the pin register takes the data at its late
arrival. With the 5% derates on the whole clock path, which the two do not
share, a mean arrival M, a pin register s after the mean (at most 30 ps),
the hold uncertainty U of 8 ps and the register's hold time, a crystal bit
needs a delay from the pin to the register of at least
s(1.05) + 0.1M + U + t\ :sub:`hold`:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run ``ecf_top_hold_9``
     - FF
     - SS
   * - mean arrival M
     - 354.8 ps
     - 546.2 ps
   * - derates, 0.1M
     - 35.5 ps
     - 54.6 ps
   * - hold time of the pin register (SDFHx1)
     - 5.7 to 7.2 ps
     - -12.6 to 9.7 ps
   * - needed with s = 30 ps
     - 82.2 ps
     - 103.8 ps
   * - needed as placed (s about -8 ps at FF)
     - 35.0 to 42.8 ps
     - 67.4 to 93.4 ps
   * - delay of pin, input buffer and wire (mean)
     - 18.4 ps
     - 34.3 ps

The pin registers stand in the south strip, whose branches run early at FF,
so a crystal bit needs about 21 ps of delay cells at FF as placed. The
figures at SS include the flow's reference register, which lies 12.6 ps
early there. Delay cells come in steps of 14 to 30 ps at FF, and the bits
keep 3.7 ps of hold slack at least and 10.5 ps on average at FF, and
4.2 ps and 18.9 ps at SS.

With the margins above and the chain order of release 1.3 the top's cells
took 3,344.5 um2 after the last repair (run ``ecf_top_route_39``), against
3,662.5 um2 in release 1.2, and filled 56.2% of release 1.1's strips.
Release 1.4 sizes the strips again for them (section Strips).

Scan enable tree
----------------

``scan_en`` reaches every scan flop, the tiles' bank clock gates (their test
enable) and the twelve tile pins through a tree of placed buffers at each
level. The tree is built in the placement stage right after the chains are
stitched, and every load on the port's net at that point becomes a sink.
Its cells and nets are kept from repair and its cells are fixed once
legalized, so the tree meets the slew and capacitance limits by its own
sizing.

Sinks are packed into leaves of 32 pins. The sinks' bounding box is cut
across its longer side at a multiple of 32 pins, and each part is cut again,
so every leaf but the last of a band holds exactly 32. The leaves are grouped
the same way into branches of eight, until no more remain than the cell above
has room for. No cell that drives other tree cells has more than eight loads.
Each leaf and branch stands at the centre of what it drives.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - tree cell
     - cell
   * - root and junctions
     - BUFx12f_ASAP7_75t_R
   * - branches
     - BUFx8_ASAP7_75t_R
   * - leaves and tile pin drivers
     - BUFx6f_ASAP7_75t_R

At the top the ``clk`` pin lies on the south edge between slots 0 and 1,
and the root stands beside it in the south strip. The trunk climbs to a
junction in the spine above the pin, runs west along the spine to a
junction at x = 140 um and another at the west end, which feeds the west
band, and climbs from the spine to a junction in the north strip, which
runs west to one more at x = 100 um. Every leaf group hangs under the
nearest junction. A tile pin takes its driver from the
nearest strip above the pin: the north strip for row 3, the upper strip for
row 2, and the spine's lowest row for rows 1 and 0, where one driver serves
both tiles of a column, 10 um and 99 um above their pins. A driver in the
south strip would have reached row 0 by 190 um down the notch's channel and
89 um back up.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - junction
     - strip
     - drives
   * - ``scan_enable_root``
     - north
     - upper junction, west junction, drivers of tiles 6, 7, 10 and 11
       (6), and the north band's leaf where that band has scan flops
   * - ``scan_enable_upper``
     - upper
     - spine junction, drivers of tiles 4, 5, 8 and 9 (5)
   * - ``scan_enable_spine``
     - spine
     - south junction, 5 branches, drivers of tiles 0 and 2 and of tiles 1
       and 3 (8)
   * - ``scan_enable_south``
     - south, top row
     - 7 branches (7)
   * - ``scan_enable_west``
     - north, west end
     - 3 branches (3)

In the tile the root stands under the ``scan_en`` pin on the north edge. Its
7,872 sinks (7,812 flops, the spare flops among them, and 60 clock gates)
form 246 full leaves, 31 branches and 4 upper branches, 282 cells in
4 levels (run ``ecf_tile_route_4``).

Tester timing
~~~~~~~~~~~~~

The tree is judged against the tester's timing of ``scan_en``: it changes
half a shift period (5 ns) after the clock edge at the pins, and is timed
from ``clk`` and from ``hclk``, whose fabric chain it also drives. The
report's constraints (``constraints/scan_enable_tester.sdc``) give this as
an input delay on both clocks, read after either level's shift constraints.
A change midway between edges leaves the tree half a period for setup, and
keeps it well clear of the flops' clock, which arrives less than 0.4 ns after
the edge at FF, whatever the tree's own delay. A change at the edge would
rely on the tree being slower than the clock tree. The north band's leaf
reaches its flops 97 ps after the pin at FF, and hold would fail there by
282 ps.

``make scan-enable-report`` times the routed databases with their own
parasitics, setup at SS and hold at FF: the tile from its pin, the top with
the tile as a macro, and the top flat through every tile instance. A line
fails on negative slack. The report fails on a scan flop or clock gate
whose test enable is not tied and is not reached from ``scan_en``, on a
missing tile pin, or flat on a missing group of a tile instance, and on an
untimed sink, a tree pin over its slew or capacitance limit in the
libraries (320 ps at most), or a cell with more than eight loads that
drives other tree cells. The tile's timing view has no check at its
``scan_en`` pin, so the top's tile pins give their arrival only and are
judged flat. Arrivals below are taken from the tester's change.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 16 16 18

   * - sinks
     - count
     - depth
     - latest at SS
     - setup slack
     - hold slack at FF
   * - tile, flops
     - 7,812
     - 4
     - 313.5 ps
     - 4,761.1 ps
     - 4,953.6 ps
   * - tile, clock gates
     - 60
     - 4
     - 329.0 ps
     - 4,666.0 ps
     - 5,043.6 ps
   * - top, south band
     - 1,716
     - 6
     - 518.2 ps
     - 4,907.6 ps
     - 4,861.0 ps
   * - top, spine band
     - 1,243
     - 5
     - 480.3 ps
     - 4,933.5 ps
     - 4,793.8 ps
   * - top, west band, ``clk``
     - 613
     - 4
     - 390.0 ps
     - 5,013.6 ps
     - 4,774.7 ps
   * - top, west band, ``hclk``
     - 102
     - 4
     - 388.2 ps
     - 4,495.5 ps
     - 5,129.0 ps
   * - top, tile pins
     - 12
     - 2 to 4
     - 110.4 to 357.1 ps
     -
     -
   * - flat, tiles' flops and clock gates
     - 94,464
     - 6 to 8
     - 690.0 ps
     - 4,637.6 ps
     - 4,783.4 ps

The figures come from the report of release run ``release_3`` on runs
``ecf_tile_route_4`` and ``ecf_top_route_37``, which passes at the tile, at
the top and flat. The top's tree has 146 cells, the tile's 282, and the
worst edge on either is 184.4 ps at SS. Flat, 3,530 tree cells reach
98,138 sinks, and the latest are the clock gates of tile 1, 8 levels deep.
No scan flop of run 36 or 37 lies in the north band, so the report does
not list the top's bands. It counts every scan flop and clock gate whose
test enable is not tied, and all 3,674 of the top's and 7,872 of the
tile's are reached. The band list had failed on run 36 for the empty
north band, and stopped before the top's hold at FF and the flat report.
On the earlier runs ``ecf_tile_scan_enable_1`` and
``ecf_top_scan_enable_1`` (tile views of ``ecf_tile_route_3``) the north
band's 14 flops were reached 184.0 ps after the tester's change, the flat
report read 745.5 ps at the clock gates of tile 1, 8 levels deep, and its
least setup and hold slack were 4,582.2 ps and 4,787.1 ps. The trees that
repair built before took 371 and 346 cells, 23 and 17 levels, and reached
the clock gates of tile 1 2,344 ps after the pin at SS, 31 levels deep
(``runs/scan_enable_tree.rst``).

Scan chain order
----------------

Placement stitches the chains in a serpentine over bands of 5.4 um, which
gives the placer the chains' wire and the scan enable tree its sinks. Once
the clock tree is built, and before timing repair, both levels stitch the
chains again by clock tree leaf. The flops on one leaf's net form a group.
The groups of one clock port run in a serpentine over bands of 5.4 um by
their centre, and inside a group each flop is followed by its nearest
unvisited neighbour. The ordered flops are cut into equal runs, one for each
chain of that clock, and the runs are paired with the chain ports as at
placement: by index in the tile, and at the top in order of x by the middle
of their ends. Only the SI pins and the start of the path to each scan_out
port change. Where that path shares a cell with the last flop's functional
loads, the cell keeps its input and the chain joins the path after it, and
where the paths at the two ports then invert an odd number of times, an
inverter beside the last flop restores one inversion for each flop. A
chain's own output buffer (``scan_out_buffer_N``) is moved to the new last
flop, and the placement is legalized after the re-stitch. A chain never
ends on a synchronizer's first stage. The order was reviewed before it was
built (Mirepoix-ECF design review, rows O1 to O7).

Shift links within one leaf need no hold delay in the tile. A link between
two leaves loses the derate credit of the tree below their last common
buffer, up to 13 ps at FF, while the nominal arrivals of two flops differ by
a few ps at most, so the order keeps leaves whole rather than following
clock arrival. In run ``ecf_tile_chain_order_3`` the tile's chains cross
leaves on 320 links instead of 6,027, and 508 hold cells feed SI pins
instead of 5,070. At the top, whose hold margin is 20 ps, a link within one
leaf has about 17 ps of slack at FF, so most shift links there need delay
in any order (run record Scan chain order by clock tree leaf).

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
     - along the west strip's east edge, stacked up to every M8 strap above
       it with two cuts a side
   * - M5
     - pairs of 0.12 um, 5.4 um pitch
     - across the horizontal strips, tying rails to M6
   * - M6
     - one pair, 0.288 um
     - along the middle of the south, spine, upper and north strips
   * - M7
     - pairs of 0.288 um, one under each M9 pair
     - over each tile, joining its M6 supply pins to M8, and across the
       strips, joining their M6 pairs to M8
   * - M8
     - pairs of 1.6 um, pitch 11.137 um, and one ``VSS`` strap of 1.6 um
       above the north channel
     - over the whole L, a slot's height over eight
   * - M9
     - pairs of 1.6 um, pitch 11.232 um
     - over the whole L, a slot's width over eight

The mesh repeats eight times over a slot, so every tile sees the same straps
and its M7 landings fall in the same places. The west strip's pair is on M3
because M5 there would also reach the M8 straps over the channels and stay in
them. It runs along the strip's east edge over the endcaps, because a pair
down the middle cuts every row into two pieces too short for a register.
pdngen runs an M5 pair on past its strip's rails to the next M8 strap, so
after pdngen every M5 strap is cut back to the strips that it crosses and
the via stacks that it left in the channels are removed (462 straps and
1,981 via and fill shapes in run ``ecf_top_route_36``). Where that M8 strap
lay over a tile's north edge, the stacks stood 0.096 um above the tile's
pins, and the router left 12 shorts on M6 at those pins in run
``ecf_top_strips_9``. The M6 pairs run the whole width of the die, and the south strip's
pair is cut only by the notch.

The M5 pairs stop short of the crystal pins at the south edge, so the south
strip's rows start one row up, and its lowest rail is VDD at 0.27 um, which
the pairs reach. With a VSS rail at the edge itself, fed only from far along
the strip, sign-off read a drop of 5.8%.

Each layer joins the next, with the V6 cuts spread to 0.34 by 0.08 um,
because the arrays that pdngen generates stand 34 nm apart where the kit asks
for 45, and the V8 cuts to 0.114 um. An earlier grid stacked the strips' M6
pairs straight up to M9. Those stacks left M7 pads 1.6 um wide, where the kit
allows 0.64, and pdngen built none along the spine strip, whose cells then
drew their supply over the rails from the west strip: sign-off read a drop of
156% at the spine's east end.

The north strip
~~~~~~~~~~~~~~~

pdngen centres the M8 straps at y = 4.295 + 5.569 k um, with ``VSS`` for
even k, because it rounds the half pitch of 5.56875 um to database units.
The last strap inside the die is k = 69, ``VDD`` at 387.756 to 389.356 um.
The tiles of row 3 end at 387.99 um, and the north strip's M7 pairs start
0.072 um above them, so its ``VDD`` M7 straps land on that strap over
1.294 um. Strap k = 70 (``VSS``, 393.325 to 394.925 um) would cross the
north edge at 393.930 um and is not drawn. The mesh therefore gives the north
strip ``VDD`` and no ``VSS``.

The north strip gets one more M8 strap, of the net that it lacks and of the
mesh width. pdngen keeps an M8 strap only where its gap to the neighbouring
strap of the other net is at least the sum of the spacings that the kit's
table gives each of the two widths at long parallel run (1.0 um each above
1.0 um width). The kit needs only the larger of the two. A strap that fails
this is dropped without a message, and pdngen then fills the gap with a strap
of its own, centred and narrowed until its clearances hold. Two straps of
1.6 um therefore need 2.0 um. The strap's lower edge is set 2.04 um above the
mesh's last strap (2.0 um and half of the 0.08 um M8 track), at 391.396 um.
Its upper edge must stay 1.0 um, the kit's spacing of wide M8, inside the
north edge, so the strap narrows to 1.532 um and ends at 392.928 um. The
least M8 gap is then 2.040 um, against the kit's 1.0 um, and every other M8
and M9 strap is 1.6 um wide. In release 1.3's die, 1.62 um taller, the strap
had the mesh width.

The script derives the strap from the database. It takes the die's north
edge, the tiles' north edge and the mesh straps as pdngen rounds them, and
counts a mesh strap for the north strip if it lies inside the die and
overlaps the channel by at least an M7 strap's width (0.288 um). The stage
stops with an error, and writes no database, if the mesh leaves the north
strip with other than one net missing, or if the strap would be narrower
than an M7 strap (0.288 um) once it keeps 1.0 um from the die edge.

After pdngen and the M5 trim, the stage checks the grid and stops if any
of these fails:

- every M8 and M9 strap of ``VDD`` and ``VSS`` but the north strap is
  1.6 um wide;
- an M8 strap of the north net lies exactly at the computed y range;
- every strip reaches M8 on both nets through M7-M8 vias outside the
  tiles. In a horizontal strip these are the vias on the M7 straps that
  carry an M6-M7 via in the strip, between the tiles below and above it,
  and in the west strip the vias inside it.

The stage's report gives the M7-M8 vias of each strip, here those of run
``ecf_top_route_43``, with the lower edge of each M8 strap reached:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - strip
     - ``VDD``
     - ``VSS``
     - M8 straps reached
   * - south
     - 16
     - 16
     - 3.495 (``VSS``) and 9.064 um (``VDD``)
   * - spine
     - 33
     - 66
     - 192.841 and 203.979 um (``VSS``), 198.410 um (``VDD``)
   * - upper
     - 32
     - 48
     - 293.083 (``VSS``) and 298.652 um (``VDD``)
   * - north
     - 33
     - 33
     - 387.756 (``VDD``) and 391.396 um (``VSS``)
   * - west
     - 34
     - 30
     - 17 straps of each net, up to 387.756 um (``VDD``) and the north
       strap (``VSS``)

The pair that ran above the north channel before (a strap of each net,
0.4 um apart) stood too close both to the mesh and to itself. In run
``ecf_top_route_33`` its ``VSS`` strap stood 0.586 um from the mesh's ``VDD``
strap and was dropped, its ``VDD`` strap of 1.392 um was kept with a spacing
warning (PDN-9521), and pdngen put a ``VSS`` strap of 0.2 um into the
2.378 um left between the two ``VDD`` straps. The check above fails on that
grid (run record Top power grid above the north channel).

Spare cells
-----------

Both levels carry groups of spare cells for metal-only changes. A group holds
the gates and scan flops below, and two TIELO cells. The kit has no mux cell,
so AO22 serves as a 2:1 mux, with the select and its inverse from a spare
inverter. The gates are RVT in sizes x1 to x4, outside the barred xp and x1p
cells, and the flop is the SDFHx1 of the scan swap. A top group has more flops
and muxes than a tile group, because the changes foreseen at the top are
registers of the AHB-Lite slave and of the configuration capture.

.. list-table::
   :header-rows: 1
   :widths: 34 16 25 25

   * - cell
     - width (um)
     - tile group
     - top group
   * - SDFHx1_ASAP7_75t_L
     - 1.350
     - 2
     - 4
   * - NAND2x1_ASAP7_75t_R
     - 0.324
     - 4
     - 4
   * - NOR2x1_ASAP7_75t_R
     - 0.324
     - 3
     - 3
   * - INVx2_ASAP7_75t_R
     - 0.216
     - 2
     - 2
   * - BUFx4_ASAP7_75t_R
     - 0.378
     - 1
     - 1
   * - AOI21x1_ASAP7_75t_R, OAI21x1_ASAP7_75t_R
     - 0.432
     - 1 each
     - 1 each
   * - AOI22x1_ASAP7_75t_R
     - 0.540
     - 1
     - 1
   * - AO22x1_ASAP7_75t_R
     - 0.486
     - 2
     - 3
   * - TIELOx1_ASAP7_75t_R
     - 0.162
     - 2
     - 2
   * - group
     -
     - 19 cells, 8.478 um, 2.289 um2
     - 22 cells, 11.664 um, 3.149 um2

The tile has 16 groups, one at the centre of each square of a 4 x 4 grid over
its core (a pitch of about 21.9 um), so that no cell is more than about 15 um
from a group. That gives 304 cells and 36.6 um2, 32 of them scan flops (0.41%
of the tile's 7,812 flops). The top has 14 groups, 308 cells and 44.1 um2:

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 66

   * - strip
     - groups
     - clock
     - anchor
   * - west
     - 5
     - ``hclk``
     - 12 um apart around the mean height of the ``ahb_*`` pins, beside the
       AHB-Lite registers
   * - west
     - 3
     - ``clk``
     - 20 um apart around the mean height of the ``clu_*`` pins, beside the
       merge
   * - spine
     - 4
     - ``clk``
     - middle of the strip at 1/8, 3/8, 5/8 and 7/8 of the die width
   * - south
     - 2
     - ``clk``
     - middle of the strip at 1/3 and 2/3 of its length

Before the first global placement each cell of a group is set at the free
site nearest to its anchor, clear of the cells already placed (taps,
endcaps, held stream registers, reset root) and of hard blockages, and is
fixed there. A group takes seven rows over about 3 um in the tile, and eight
or nine rows of the west strip. The gates, the tie cells and the tie nets are
marked do-not-touch, so that repair, resizing and the removal of unloaded
drivers leave them alone. Instances are named ``spare_<group>_<cell>_<n>``,
tie cells ``spare_<group>_tie<n>`` and tie nets ``spare_<group>_tie<n>_net``,
with groups ``0`` to ``15`` in the tile and ``west_hclk_0``,
``west_clk_0``, ``spine_clk_0`` and ``south_clk_0`` onwards at the top.

One tie cell drives the D pins of the group's flops (two in a tile group,
four at the top), the other every gate input of the group (35 in a tile
group, 39 at the top). Gate outputs are left open. A spare inverter gives an
ECO its constant 1, so there is no TIEHI.

The spare flops are ordinary scan flops. CLK is on the clock before the tree
is built, so each flop is a sink of the tree like any other register: in the
tile on ``clk``, at the top on ``clk`` or ``hclk``, from which the top's tree
moves every register to the tap of its band and position (the west groups on
``clk`` under ``west_low``, the spine groups under ``spine_0`` to
``spine_3``, the south groups under ``south_west`` and ``south_east``) and
the ``hclk`` flops to the ``hclk`` tree. SE is on ``scan_en`` like every
other scan flop, and SI and QN are stitched into the chains with the other
flops of their clock tree leaf (Scan chain order). The
tile has 7,812 flops in 20 chains of at most 391, and the top 3,572 core
flops in 12 chains of at most 298 and 102 fabric flops in one chain, all
within the limit of 400. No scan check has an exception for them. With D and
the gate inputs constant and the gate outputs open, no spare gate is on a
timed path, and a spare flop is timed only on its chain.

The equivalence proof of each level with ``scan_en`` held at 0 runs on the
netlist with every spare cell in it. A spare flop then holds a constant and
reaches no output, and the proof passes without removing any spare.

The spare cells take 44.1 um2, 71.1 um2 at 62%. The west strip widens
from 3.888 to 4.320 um inside its band for them, as far as the channel
beside it still carries the 408 words on half of the strip's tracks
((408 - 0.5 x 27.3 x 4.320) / 48.2 = 7.24 um of the 7.776 um left), which
holds all of that area, so the spine takes no row for them. Releases 1.1 to
1.3 kept the outline of run ``ecf_top_route_37``, in which the spine took two
rows from its channel for the spare cells and for the grown cells of the
other strips.
