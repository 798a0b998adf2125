Mirepoix-ECF integration notes
==============================

``ecf_top`` is the hard macro that chip integration places. It holds twelve
instances of ``ecf_tile``, whose views are handed over as well, for timing
and checks that look inside the top. ``make handoff`` writes every view
under ``build/handoff`` from the routed database of each level, together
with ``MANIFEST.rst``, which lists each file with its size, md5, level,
source database and the commit that made it, followed by these notes.

Unless another run is named, the figures below come from the routed
top of run ``ecf_top_route_37`` and the tile of run ``ecf_tile_route_4``,
the layouts of release 1.1. Release run ``release_3`` rebuilt both from a
clean clone of commit bf133f5 and wrote the hand-off views from them. Run 37
is run ``ecf_top_route_36`` with one more repair in the last stage, so its
floorplan, pins, power grid, placement, clock tree and routing stage are
those of run 36, and figures of those stages may name run 36. Both levels
give SIGNOFF PASS: the tile in ``ecf_tile_signoff_4`` and the top in
``ecf_top_signoff_9`` (29 checks), whose figures the plain sign-off of
``release_3`` repeats. Flat timing of ``release_3`` through the twelve tile
instances (``flat_top_9``) meets setup and hold in both modes at SS and FF.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``func``, worst slack
     - SS
     - FF
   * - setup, top alone (``ecf_top_signoff_9``)
     - +33.7 ps
     - +216.6 ps
   * - hold, top alone (``ecf_top_signoff_9``)
     - +46.9 ps
     - +20.2 ps
   * - setup, flat (``flat_top_9``)
     - +34.2 ps
     - +207.0 ps
   * - hold, flat (``flat_top_9``)
     - +21.4 ps
     - +9.9 ps
   * - elimination loop in every tile instance, flat (``flat_top_9``)
     - +154.9 ps
     -

The timing model check passes on the views of both levels at SS, TT and
FF (section Timing views). What is still open is listed at the end.

Release 1.5
-----------

Release 1.5 keeps release 1.4's tile, outline, pins and power grid. The core
captures CONFIG and TILE_MASK only at a rise of its synchronized ``RUN``,
and keeps them across a core reset (Mirepoix-ECF interface, Resets). The
functional constraints also bound ``rst_n`` to the first stage of the
``hclk`` copy of the core reset (section Constraints). The top's netlist
changes, so test patterns must be generated again. The figures of release
1.5 come from release run ``release_7`` on runs ``ecf_tile_route_5`` and
``ecf_top_route_44``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - SS
     - FF
   * - setup, top alone (sign-off)
     - +51.9 ps
     - +222.7 ps
   * - hold, top alone (sign-off)
     - +18.8 ps
     - +3.1 ps
   * - setup, flat
     - +48.8 ps
     - +212.9 ps
   * - hold, flat
     - +14.5 ps
     - +4.7 ps
   * - elimination loop in every tile instance, flat
     - +142.2 ps
     -
   * - mean clock arrival at the top's registers, ``clk``
     - 518.3 ps
     - 335.4 ps
   * - static IR drop, worst rail of the top (share 2%)
     - 1.43%
     -

Release 1.4
-----------

Release 1.4 keeps release 1.3's tile, layers, tile grid and power grid plan,
and gives the top a new outline (section Outline). The top's strips are
sized again for its cells, and the west band is one step of the tile grid
wider, so the die is 1.728 um wider and 1.620 um lower, and every pin moves
with the outline (section Pins). The pins are now placed by the flow from
the floorplan and held to a committed plan, so later releases keep them.
The chains keep their ports and the flops in each chain, but the top's
netlist changes, so test patterns must be generated again. The figures of
release 1.4 come from release run ``release_6`` on runs
``ecf_tile_route_5`` and ``ecf_top_route_43``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - SS
     - FF
   * - setup, top alone (sign-off)
     - +43.4 ps
     - +216.4 ps
   * - hold, top alone (sign-off)
     - +13.8 ps
     - +2.2 ps
   * - setup, flat
     - +38.3 ps
     - +208.7 ps
   * - hold, flat
     - +13.3 ps
     - +3.7 ps
   * - elimination loop in every tile instance, flat
     - +142.2 ps
     -
   * - mean clock arrival at the top's registers, ``clk``
     - 505.3 ps
     - 325.9 ps
   * - static IR drop, worst rail of the top (share 2%)
     - 1.32%
     -

Where the sections below give figures of run ``ecf_top_route_37``, they
describe the design as it stood in release 1.1, and only the outline, pins,
supply straps and the figures above have been measured again.

Release 1.3
-----------

Release 1.3 keeps release 1.1's outline, layers and grid, and the crystal
pins on the south edge. The pin placer places the west edge's pins
(AHB-Lite, cluster outputs, ``hclk`` and ``hresetn``) again inside the same
regions from the folded netlist, and they take other positions, as do
``scan_en`` and ten ``scan_out`` pins on the north edge: 166 of the 1,891
pins move along their edge (``ecf_top_route_39`` against
``ecf_top_route_37``), so the chip must route to the LEF of release 1.3.
The top is synthesized with TILE_MASK, whose
register map and behaviour are release 1.2's. The chains keep their ports
and their order at the ports, but the flops in each chain change, so test
patterns must be generated again from the netlist of release 1.3. The hold
figures that chip integration sees at the ports are those of the timing
views, written as before in one session a corner.

Release 1.2
-----------

Release 1.2 adds TILE_MASK at 0x014 (Mirepoix-ECF interface, AHB-Lite
registers) as an ECO on the routed top of release 1.1. ``make eco-handoff`` on
a checkout of 06af0a9 writes its views under ``build/handoff_eco`` in the same
form: the top's from the ECO layout (run ``ecf_top_eco_route_6``), and the
tile's from release 1.1's tile, which the ECO leaves as it is. For chip
integration the top keeps its ports, pins, pin order, outline and layers over
the macro, the placement of every cell of release 1.1 and its grid above M7
(sign-off run ``ecf_top_eco_signoff_5``), so the LEF of release 1.1 still
fits. The ECO adds 35 buffers in the strips and reroutes 642 nets on M2 to M7.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1
     - release 1.2
   * - setup, SS ``func``, top alone
     - +33.7 ps
     - +33.7 ps
   * - hold, FF ``func``, top alone
     - +20.2 ps
     - +20.2 ps
   * - setup and hold, flat, SS ``func``
     - +34.2 ps, +21.4 ps
     - +34.2 ps, +21.4 ps
   * - setup and hold, flat, FF ``func``
     - +207.0 ps, +9.9 ps
     - +208.1 ps, +9.9 ps
   * - ``clk`` insertion at the top's registers, SS and FF
     - 525.2 ps, 338.2 ps
     - 525.5 ps, 338.5 ps
   * - ``clk`` skew at the top's registers, SS and FF
     - 46.2 ps, 27.5 ps
     - 45.0 ps, 29.6 ps
   * - static IR drop, VDD and VSS
     - 1.59%, 1.15%
     - 1.59%, 1.16%
   * - power on the workload, TT
     - 131.7 mW
     - 131.7 mW

Release 1.2's figures come from release run ``release_4``, ``flat_eco_1``
and ``make eco-figures`` on route_6. The layout's constraints of release 1.2
name the 12 spare flops that hold the core copy of TILE_MASK, in place of
the patched RTL's ``u_config.tile_mask``. The model check passes on the
views of release 1.2 at SS, TT and FF (``release_4``, none of 3,192 and 394
figures unexplained).

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - files
     - contents
   * - ``ecf_top.gds``, ``ecf_tile.gds``
     - merged layout; the top's holds the tile's layout, so it stands alone
   * - ``ecf_top.lef``, ``ecf_tile.lef``
     - abstract: pins on their routing layers, supply pins on the straps of
       the level's grid, and every layer that the level uses blocked over its
       die (the top's blocks Pad as well)
   * - ``*.v``
     - netlist without taps and fillers, for timing and simulation
   * - ``*.pg.v``
     - netlist of every instance, with supply connections
   * - ``*_slow.lib``, ``*_typical.lib``, ``*_fast.lib``
     - timing view of the functional mode at SS, TT and FF
   * - ``*_slow.spef``, ``*_typical.spef``, ``*_fast.spef``
     - parasitics of the routed level
   * - ``*_func.sdc``, ``*_shift.sdc``
     - constraints of the functional and scan shift modes

Outline
-------

The die of ``ecf_top`` is an L, with these corners in um: (189.432, 0),
(189.432, 190.62), (0, 190.62), (0, 393.93), (373.248, 393.93),
(373.248, 0). Its bounding box is 373.248 x 393.93 um, the notch
189.432 x 190.62 um and the L itself 110,924.1 um2. Release 1.3's die was
371.52 x 395.55 um with a notch of 187.704 x 191.7 um, so the chip's
floorplan must take the new outline. The notch at the south-west corner
belongs to the slow-control controller. A LEF macro has only a rectangular
SIZE (373.248 by 393.93), and the kit's technology LEF defines no OVERLAP layer, so the
corners are given in a comment under SIZE. The router's abstract blocked the
notch on every layer, as if it were part of the macro. ``make handoff`` cuts
every obstruction back to the die, after checking that no instance, pin,
wire or strap of the top lies in the notch, and fails if a pin would reach
into it. The notch is therefore free on every layer in the delivered LEF.

The layout keeps out of the notch on every layer. In run
``ecf_top_route_37`` the routed check of the targets finds no instance or
pin in it, and ``make handoff`` in ``release_3`` checked its 560,713 wire
and strap shapes and found none outside the L. The top does use the die up
to the notch's edges. The implant layers and M1 rails of the south strip's
rows reach its east edge, M2 rails come within 0.02 um of it, metal on M3 to
M6 within 0.13 to 0.17 um and M7 within 0.40 um, so the block in the notch
must keep the kit's spacing to its own boundary. Above the notch's north
edge the nearest shapes are the M9 straps, 1 um away.

Layers over the macro
---------------------

The top routes its signals on M1 to M7 and its supply grid on M1 to M9. Half
of its signal wire length is on M7 (328,823 of 651,463 um in
``ecf_top_signoff_9`` on run ``ecf_top_route_37``), the only layer that its
wires take over the tiles, and its M8 and M9 mesh covers the whole L. No
layer over the macro is free for the chip.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - layers
     - over the L
     - in the notch
   * - M1 to M7
     - cells, rails and signal wiring of the top and its tiles, blocked
     - free
   * - M8
     - horizontal supply mesh of the top, blocked
     - free
   * - M9
     - vertical supply straps of the top, which are its supply pins, and
       blocked between them
     - free
   * - Pad
     - unused by the macro, but blocked with the rest
     - free

The chip meets the macro only at its signal pins on the outer edges and at
its M9 straps.

Pins
----

Pins lie on three outer edges of the L, and none on the east edge. No port
may use the notch's two edges (x = 189.432 um and y = 190.62 um), where the
slow-control controller abuts. The crystal streams, ``clk`` and ``rst_n``
therefore take the part of the south edge east of the notch, and the cluster
lanes, the AHB-Lite port, ``hclk`` and ``hresetn`` the part of the west edge
above it. The pin stage of the flow fails on any pin off the outer edges.

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 10 46

   * - edge
     - span (um)
     - layer
     - pins
     - ports
   * - south
     - x 189.432 to 373.248
     - M5
     - 1,226
     - ``xtal_data`` (1,200), ``xtal_valid`` (12), ``xtal_bx0`` (12),
       ``clk``, ``rst_n``
   * - west
     - y 190.62 to 393.93
     - M4
     - 155
     - ``clu_data`` (64), ``clu_valid`` (2), ``clu_bx0``, ``hclk``,
       ``hresetn``, ``ahb_*`` (86)
   * - north
     - x 0 to 373.248
     - M5
     - 508
     - ``scan_in`` (253), ``scan_out`` (253), ``scan_en``, ``test_mode``
   * - east, notch
     -
     -
     - 0
     -

Every pin is placed by the flow from the floorplan as built and is held to
the committed pin plan (Mirepoix-ECF top floorplan, Pins), so the pins keep
their places from run to run as long as the outline does. The places below
are those of the plan on release 1.4's outline (run ``ecf_top_route_43``).
Every pin moved from release 1.3 with the outline: the south and north pins
by 1.728 um to the east with the west band, and the west pins, which the
pin placer set until release 1.3, into the groups below. Later releases keep
these places. Pitch is
the distance between neighbouring pins of a group, and every pin is on a
track of its layer.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 22 14 28

   * - ports
     - edge
     - layer
     - span (um)
     - pitch (um)
     - order
   * - ``xtal_data``, ``xtal_valid``, ``xtal_bx0``
     - south
     - M5
     - x 195.612 to 368.364
     - 0.096
     - each bit under the tile pin that it feeds, the streams of one
       column side by side in order of slot
   * - ``rst_n``, ``clk``
     - south
     - M5
     - x 282.108 to 282.204
     - 0.096
     - ``clk`` in the middle of the channel between slots 0 and 1
   * - ``clu_data``, ``clu_valid``, ``clu_bx0``
     - west
     - M4
     - y 206.124 to 297.996
     - 1.392
     - from the south: ``clu_data[0]`` to ``[31]``, ``clu_valid[0]``,
       ``clu_data[32]`` to ``[63]``, ``clu_valid[1]``, ``clu_bx0``
   * - ``hclk``, ``hresetn``, ``ahb_*``
     - west
     - M4
     - y 299.820 to 391.692
     - 1.056
     - from the south: ``hclk``, ``hresetn``, the inputs, then the outputs,
       each bus by name and in order of bit
   * - ``scan_in``, ``scan_out`` of tile chains ``[0]`` to ``[239]``
     - north
     - M5
     - x 13.548 to 369.516
     - 0.192 (columns 2 and 3), 0.384 (columns 0 and 1)
     - each port above the tile pin on its net, the tiles of one column side
       by side in order of slot
   * - ``test_mode``, ``scan_en``
     - north
     - M5
     - x 191.436 to 191.532
     - 0.096
     - above the channel along the notch's east edge
   * - ``scan_in``, ``scan_out`` ``[240]`` to ``[251]``
     - north
     - M5
     - x 9.948 to 348.204
     - 0.096 in a pair
     - pairs spread evenly over the stretches that the other north pins
       leave free, in order of chain from the west, ``scan_in`` west of
       ``scan_out``
   * - ``scan_in[252]``, ``scan_out[252]``
     - north
     - M5
     - x 6.012 to 6.108
     - 0.096
     - above the west band

Stream pins are 0.024 x 0.144 um, and all other pins 0.024 x 0.084 um on
M5 and 0.084 x 0.024 um on M4.

Supply
------

``VDD`` and ``VSS`` are each fed at 33 pins on M9. They are the vertical
straps of the top's mesh, 1.6 um wide and repeated every 11.232 um (an
eighth of the slot pitch of 89.856 um), with each ``VDD`` strap 5.616 um
east of a ``VSS`` strap. The 16 straps of each net east of the notch run the
full height of the die. The 17 over the notch start 1 um above its north
edge. The LEF pin of each net also holds the ends of its M1 and M2 rails,
M6 pairs and M8 straps where they meet the west and east edges of the die.
Those are not feed points: sign-off feeds each net at its M9 straps alone.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - net
     - strap centres (um)
     - extent in y (um)
   * - ``VSS``
     - x = 3.996 + 11.232 k, k = 0 to 32
     - 191.620 to 393.939 for k = 0 to 16, -0.009 to 393.939 for k = 17
       to 32
   * - ``VDD``
     - x = 9.612 + 11.232 k, k = 0 to 32
     - the same

Under them the top has its own M8 mesh of horizontal pairs, 1.6 um wide
every 11.138 um, which runs to the west and east edges of the die, and one
more ``VSS`` strap above the north channel, at y = 391.396 to 392.928 um,
narrowed to 1.532 um so that it ends 1.002 um inside the north edge. M8 is blocked over the whole L, so the chip's M8 must keep
its spacing from the macro's edges. The chip's grid reaches the macro on
M9, with straps of its own laid onto the macro's straps at the same x and
width. Every strap can be met at the north edge, and the 16 of each net east
of the notch at the south edge as well. The straps over the notch can be met
only from the north, because M9 is blocked in the 1 um between their ends
and the notch. Sign-off feeds each net at all 33 of its straps at once, so
every strap must be connected.

The M9 straps end 9 nm beyond the die edge, at the north edge for all 66 of
them and at the south edge for the 32 east of the notch, and their pins in
the LEF do too. The layout of release 1.4 (run ``ecf_top_route_43``) has its
M9 straps at y = -0.009 to 393.939 um. A chip strap that meets them at the
edge covers the 9 nm, and any other chip shape near those ends must keep the
M9 spacing from them.

IR drop
-------

The specification allows a static drop of 3% of the supply on each rail.
Because the drops of the two levels add, the limit is shared: 1% in the
tile, measured with the tile's own supply pins (16 a net, on M6) held at the
supply, and 2% in the top, measured with its M9 straps held at the supply
and the tiles' power included. Sign-off takes the drop at 0.7 V with the
power of the sustained workload in the functional mode.

.. list-table::
   :header-rows: 1
   :widths: 10 10 20 20 40

   * - level
     - share
     - ``VDD``
     - ``VSS``
     - run
   * - tile
     - 1%
     - 0.353% (2.47 mV)
     - 0.295% (2.06 mV)
     - ``ecf_tile_signoff_4`` on ``ecf_tile_route_4``
   * - top
     - 2%
     - 1.591% (11.1 mV)
     - 1.149% (8.04 mV)
     - ``ecf_top_signoff_9`` on ``ecf_top_route_37``

A cell in a tile therefore sees at most 0.353% + 1.591% = 1.94% on ``VDD``.
Neither level's figure includes any drop in the chip's grid up to the M9
straps. The top's sign-off ``ecf_top_signoff_9`` counted the tiles' power
(131.7 mW in all, 112.0 mW of it in the tiles). On run ``ecf_top_route_31``
a sign-off that left the tiles' power out read the same drop, so the top's
figure is the drop in its own grid. That comparison was not made again on
later runs. The drop on ``VDD`` rose from 1.314% in run 31 because the M5
via stacks that were cut out of the channels had also fed the strips from
the M8 straps over them (run record Top utilization, attempt 3). Its worst
point is a leaf clock buffer of the south strip at x 224.64, y 2.43 um, and
that of ``VSS`` a leaf clock buffer of the west strip at x 1.35,
y 246.24 um.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 10 22 30 19 19

   * - clock
     - pin
     - place (um)
     - period, ``func``
     - period, ``shift``
   * - ``clk``
     - south edge, M5
     - x 279.468, in the channel between slots 0 and 1
     - 831.67 ps
     - 10 ns
   * - ``hclk``
     - west edge, M4
     - y 301.452
     - 4.0 ns
     - 10 ns

Both clocks are used on the rising edge only and are asynchronous to each
other. A root buffer beside the ``clk`` pin drives a placed trunk to the
top's registers and a driver of its own at every tile's ``clk`` pin
(Mirepoix-ECF top floorplan, Clock tree). ``hclk`` has a small tree of its
own in the west strip.

The insertion delays below are the arrival of the rising edge after the
pin, midway between early and late arrival, on extracted parasitics with
propagated clocks. A tile's registers are reached at its pin's arrival plus
the insertion delay of the tile's timing view. The tree is the same in both
modes, and so are the figures (``make clock-report`` on run
``ecf_top_route_37``).

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - arrival (ps)
     - SS
     - FF
   * - ``clk``, top's registers, mean
     - 525.2
     - 338.2
   * - ``clk``, top's registers, range
     - 511.6 to 557.8
     - 328.7 to 356.1
   * - ``clk``, south strip's registers, with the crystal pin registers,
       mean
     - 525.7
     - 331.0
   * - ``clk``, west strip's registers, with the cluster output registers,
       mean
     - 518.9
     - 346.4
   * - ``clk``, tiles' registers, range
     - 494.0 to 561.2
     - 322.6 to 371.1
   * - ``hclk``, top's registers, mean and range
     - 60.0 (59.2 to 60.8)
     - 34.3 (33.0 to 35.5)

For chip-level balancing, ``clk`` is a sink with an insertion delay of
525.2 ps at SS and 338.2 ps at FF, the mean at the top's registers, and
``hclk`` one of 60.0 ps and 34.3 ps. The port budgets count from the
register nearest that mean. The tree is balanced at SS, and each delay
buffer that the balance adds is chosen for FF as well, because trunk wires
keep their delay at FF while buffers lose about half of theirs. A branch
that would end early at FF takes SLVT delay buffers and one that would end
late RVT ones (Mirepoix-ECF top floorplan, Clock tree). The skew over the
top's registers is 46.2 ps at SS and 27.5 ps at FF, against a target of
60 ps at both corners. At FF the south strip's registers lead the west
strip's by 15.4 ps. Hold is repaired at FF. Sign-off of run
``ecf_top_route_37`` (``ecf_top_signoff_9``) finds every port register of
``clk`` within 32.6 ps of the mean at SS (the crossing start, which takes
one more buffer on purpose) and 17.6 ps at FF (limit 41.6 ps), and those of
``hclk`` within 1.3 ps.

Constraints
-----------

The SDC files stand alone: they read no other file. Every port budget counts
from the clock pin of the register nearest the mean clock arrival of its
clock, named by ``-reference_pin`` and resolved on the routed tree. Values
are in ps and fF. Each file is read back on the plain netlist with the slow
libraries in a fresh session, and any warning fails ``make handoff``.

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 18 18 18

   * - clock
     - period, ``func``
     - period, ``shift``
     - setup uncertainty
     - hold uncertainty
     - derate
   * - ``clk``
     - 831.67
     - 10,000
     - 25
     - 8
     - 0.95 early, 1.05 late
   * - ``hclk``
     - 4,000
     - 10,000
     - 120
     - 8
     - 0.95 early, 1.05 late

The derates apply to cell and net delays. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output drives 10 fF. The port budgets are
these, with a minimum of 0 on every port that has one:

.. list-table::
   :header-rows: 1
   :widths: 34 10 28 28

   * - ports
     - clock
     - ``func``
     - ``shift``
   * - ``xtal_data``, ``xtal_valid``, ``xtal_bx0``
     - ``clk``
     - input 330
     - input 330
   * - ``clu_data``, ``clu_valid``, ``clu_bx0``
     - ``clk``
     - output 375
     - output 375
   * - AHB-Lite inputs, ``hresetn``
     - ``hclk``
     - input 2,000
     - input 2,000
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - ``hclk``
     - output 2,000
     - output 2,000
   * - ``rst_n``
     - ``hclk`` in ``func``, ``clk`` in ``shift``
     - input 330, and at most 831.67 to the first stages of the core reset
       synchronizer and of the ``hclk`` copy of the core reset, clock latency
       ignored, with no hold check
     - input 330
   * - ``scan_in[0]`` to ``scan_in[251]``
     - ``clk``
     - false path
     - input 330
   * - ``scan_out[0]`` to ``scan_out[251]``
     - ``clk``
     - false path
     - output 375
   * - ``scan_in[252]``, ``scan_out[252]``
     - ``hclk``
     - false path
     - input and output 2,000
   * - ``scan_en``, ``test_mode``
     -
     - held at 0
     - held at 1

The scan ports also carry the budgets of their clock in ``func``, but their
false paths rule there. The SI pin at the head of every chain therefore has
no timed path in ``func`` and is reported as an unconstrained endpoint (253
in the flat netlist: 20 chains in each tile and 13 at the top). Flat timing
allows exactly these, one for each chain input, and fails on any other. The
other exceptions bound the three internal crossings between the clocks
(``RUN``, the captured configuration and the status bits) and concern no
port.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 12 42 18 28

   * - reset
     - timing at the pin
     - minimum
     - reaches
   * - ``rst_n``
     - asserted and released without regard to either clock, and taken
       through a two-flop synchronizer on each clock
     - 32 ``clk`` cycles (26.6 ns)
     - every core register within 4 ``clk`` cycles
   * - ``hresetn``
     - released on an ``hclk`` edge, taken synchronously by the AHB-Lite
       slave under the 2.0 ns budget
     - 8 ``hclk`` cycles (32 ns)
     - the AHB-Lite slave

Both clocks must run during a reset, because the synchronizers sample the
pin as data, so assertion also takes two edges of each clock. The
specification sets no order between the two resets, and each may be asserted
alone (Mirepoix-ECF interface, Resets, gives what each does then). In normal
start-up both are released, the fabric writes CONFIG while ``RUN`` is 0 and
then sets ``RUN``, and the core captures the configuration in the cycle after
its synchronized copy of ``RUN`` rises. The crossing phase locks in the first cycle with a marker
majority of the streams. Stream words on the pins while the core reset is
asserted are not taken. In ``shift`` ``test_mode`` bypasses both reset
synchronizers, and ``rst_n`` then resets the fabric side directly too.

Scan and test
-------------

.. list-table::
   :header-rows: 1
   :widths: 28 24 18 10 20

   * - chains
     - ports
     - flops a chain
     - clock
     - run
   * - chain ``k`` of tile ``i``
     - ``scan_in[20i+k]``, ``scan_out[20i+k]``
     - 391
     - ``clk``
     - ``ecf_tile_route_4``
   * - the top's 12 core chains
     - ``[240]`` to ``[251]``
     - 298 at most, 3,572 in all
     - ``clk``
     - ``ecf_top_route_37``
   * - the top's fabric chain
     - ``[252]``
     - 102
     - ``hclk``
     - ``ecf_top_route_37``

There are 253 chains of at most 400 flops each, and the spare flops of
both levels are stitched into them (Mirepoix-ECF top floorplan, Spare
cells). The scan flops have only an
inverting output, so a chain returns its input inverted once for each of its
flops. A tile's chain ports lie on the north edge above the tile itself. The
top's chains are stitched anew in every run, so their lengths and flop order
are taken from the delivered netlist.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - port
     - ``func``
     - ``shift``
     - function
   * - ``scan_en``
     - 0
     - 1
     - shift enable, static, buffered to every scan flop
   * - ``test_mode``
     - 0
     - 1
     - bypasses the reset synchronizers, static

In ``shift`` both clocks run at 100 MHz (10 ns). The constraints define no
capture mode. The tester must change ``scan_en`` half a shift period after
a clock edge at the pins, the timing against which both levels' trees are
judged (Mirepoix-ECF top floorplan, Scan enable tree). The ``scan_en``
tree reaches 7,872 pins in the tile through 282 buffers and inverters (run
``ecf_tile_route_4``) and 3,686 pins at the top through 146, twelve of them
tile pins (run ``ecf_top_route_37``). In ``release_3`` a shift through every
chain was simulated on the netlists of runs ``ecf_top_route_37`` and
``ecf_tile_route_4``, with the steps and benches of ``make scan-sim``: the
253 chains of the top and the 20 of the tile shift 96 pattern bits each.

Timing views
------------

Each view is written in a session of its own with one corner loaded, from
the functional constraints without driving cells, on the hand-off
parasitics of its corner with propagated clocks, and from plain timing,
without the sign-off aim of the layout flow. The top's view reads the
tile's view of the same corner for its tiles. ``make model-check`` compares
every view with its database, as the run record Timing model check of the
hand-off views describes. The figures in this section come from run
``model_check_tile_1``, which wrote the views of both levels from the
layouts of ``release_3`` (runs ``ecf_top_route_37`` and
``ecf_tile_route_4``) and checked them. They are the view less the database
timed plainly with the 5% OCV derates of the constraints, at 20 ps slews
and 10 fF, in ps at SS.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - arcs
     - ``ecf_top``
     - ``ecf_tile``
   * - setup checks
     - derated: -0.1 to +0.8
     - derated: -2.0 to 0.0
   * - hold checks
     - derated: 0.0
     - derated: 0.0
   * - late clock-to-output
     - nominal: -72.5 to -9.7
     - nominal: -17.3 to -14.2
   * - early clock-to-output
     - nominal: +9.2 to +70.6
     - nominal: +13.3 to +16.1
   * - clock tree tables
     - nominal
     - nominal

The check passes on the views of both levels, with none of the 3,192
figures of the top and none of the 394 of the tile unexplained at any
corner.

The top's layout was built and timed with the views that the tile's layout
flow writes, which hold that flow's crosstalk model, read the router's own
extraction and keep the driving cells of the data inputs. Against the
hand-off views their hold checks are 0.9 to 79.3 ps larger, their late arcs
3.0 to 48.3 ps later and their early arcs 3.2 to 45.0 ps earlier at every
corner, which is the safe side. Their setup checks are not: at SS, 127 of
the 141 inputs have a table entry under the hand-off view's, most by under
4 ps, and ``in_data[2]`` and ``scan_in[19]`` by up to 10.0 and 8.4 ps, where
the router's extraction of the port nets differs most. Their clock tree
tables are up to 1.5 ps later. The top's sign-off and flat timing read the
tile's netlist and parasitics, not its views, so their figures do not
depend on this.

The chip's timer must apply the constraints' derates (1.05 late and 0.95
early on cell delays) to both views, as to every other cell. A delay derate
leaves the setup and hold checks as they are. Without the derates the
top's late arcs are up to 72.5 ps early and its early arcs up to 70.6 ps
late (``scan_out[248]``, ``model_check_tile_1``), which hides setup and
hold misses at the chip. With the derates, the late arcs of the top's views of run
``ecf_top_route_33`` came 0.1 to 10.8 ps after the reference at SS
(7.1 ps at TT, 5.5 ps at FF) and the early ones up to 1.0 ps before it
(``model_check_top_3``). That derated comparison was not repeated on the
later views. The top's setup checks now lie at most 0.1 ps under the
reference at SS and 0.5 ps at FF (``xtal_valid[8]``), where the views of
run 33 were up to 4.2 ps under it.

The tile's view is nominal in the same way: without the derates its late
arcs are up to 17.3 ps early and its early arcs up to 16.1 ps late
(``scan_out[2]``), and its setup checks lie at most 2.0 ps under the
reference (``scan_in[6]``). The tile's views with the derates applied by a
top-level timer have not been compared.

The clock tree tables (``min_clock_tree_path``, ``max_clock_tree_path``) of
both levels are nominal and are not derated by the timer, so they give a
narrower insertion range than the derated tree (at SS in ``release_3``,
486.5 to 561.5 ps for the rising edge of ``clk`` of the top against
469.3 to 589.6 ps).

In the functional mode the scan inputs of the top carry no arcs, because
the constraints make them false paths. The scan outputs do have arcs: the
view leaves out exceptions that name their end point, as the false paths to
``scan_out`` do.

Parasitics
----------

Each level is extracted as sign-off extracts it: by OpenROAD's extractor
with the kit's rules and the kit's via resistance on every cut. The rules
hold one RC model, which sign-off reads at every corner, so the three SPEF
files of a level are copies of one extraction; below their header the top's
equals the file that flat timing reads. They name the nets as the netlists
do.

Open items
----------

The utilization of the top's strips and its clock skew at FF, both open in
run ``ecf_top_route_31``, have been met since run ``ecf_top_route_33``, and
stand at 61.5% after routing and 27.5 ps in run ``ecf_top_route_37``. The
M8 supply strap above the north channel, which pdngen narrowed to 0.2 um in
run ``ecf_top_route_33``, is a ``VSS`` strap of the mesh width from run
``ecf_top_pdn_1`` on (Mirepoix-ECF top floorplan, Power grid).

The top's sign-off on run ``ecf_top_route_36`` (``ecf_top_signoff_8``)
failed on slew alone: six pins of the chain port nets were over the 320 ps
limit at SS in both modes, at most 339.2 ps at ``chain_port_52/A``. Those
nets are kept from repair, and legalizing had set nine of their delay cells
in the upper strip, 100 um from their port buffers in the full north strip.
The last stage now opens a kept chain port net to slew repair when it is
over its limit, and run ``ecf_top_route_37`` ends with no slew miss (run
record Top integration for release 1.1). The scan enable report failed on
run 36 because its north band holds no scan flop. It now counts every test
enable that is not tied instead of listing the top's bands, and passes on
``release_3`` at every level (Mirepoix-ECF top floorplan, Scan enable tree).

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - item
     - figure and run
     - listed in
   * - DRC on part of the die only
     - the deck ran on 304 of the top's 1,520 windows and 36 of the tile's
       81 in ``release_7``, the rest not run
     - Mirepoix-ECF top sign-off runs
   * - the top's cells after the last repair vary between runs
     - 3,172.6 to 3,351.2 um2 on outlines within 190 um2 of strips
       (runs ``ecf_top_route_41`` to ``_43``), about two points of
       utilization; releases 1.4 and 1.5 read 61.4%
     - ``runs/top_outline_1_4.rst``
   * - the tile's loop and D-pin hold cells after the chain order
     - traced to the chain order stage (loop) and to hold repair at
       routing (D pins); the tile of release 1.3 is kept, flat timing's
       loop report reads +142.2 ps
     - ``runs/tile_chain_order_loop.rst``
   * - the tile's flow takes its port budgets' reference register for both
       corners at once
     - the tile's sign-off hold (+11.9 ps at FF) keeps its 8 ps margin;
       not changed
     - ``runs/top_hold_reference.rst``
   * - the bench's start model is looser than the specification
     - any crossing start within 6 core cycles before or 3 after a change
       of ``RUN`` may be dropped, so the sweep of ``hresetn`` around a core
       reset release requires only one of its seven crossings to be
       forwarded (those of R+3 and R+4 were)
     - Mirepoix-ECF verification
   * - the bench's fabric reset task can start ``hresetn`` one ``hclk``
       cycle apart in two simulators
     - it sets its count at the ``hclk`` falling edge on which the driver
       reads it; the sweep around a core reset release sets the count away
       from any edge and checks the edge that it planned
     - Mirepoix-ECF verification
