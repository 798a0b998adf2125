Spare cells at both levels
==========================

Spare cells were added at both levels as the floorplan gives them
(Mirepoix-ECF top floorplan, Spare cells): 16 groups and 304 cells in the
tile, 14 groups and 308 cells at the top. The tile ran from placement to its
last stage (run ``ecf_tile_spares_1``) on the synthesis, floorplan and grid
of run ``ecf_tile_route_3``. The top ran from its floorplan to its last stage
twice (runs ``ecf_top_spares_1`` and ``ecf_top_spares_2``) on the synthesis
of run ``ecf_top_route_33`` and with the tile views of ``ecf_tile_route_3``,
which that run used. All runs took four threads.

Clock and scan
--------------

Every spare flop takes its clock before the tree is built, and the trees
take it as an ordinary sink. After the tree no spare clock pin is left on a
port net, and each top group ends under the tap of its own band (a scratch
query of the routed databases, not part of the flow)::

    tile 4_place: flop CLK on a port net 32     6_final: 0
    top 4_place:  port net clk: 36 spare pins, port net hclk: 20 spare pins
    top 6_final:  port net clk: 0 spare pins,  port net hclk: 0 spare pins
    spine_clk_0 to 3: spine_0 to spine_3, south_clk_0 and 1: south_west and
    south_east, west_clk_0 to 2: west_low, west_hclk_0 to 4: hclk tree

The spare flops sit in the chains by place, and no scan check needed an
exception for them::

    pass  targets_tile_chain_cover  7812 of 7812 scan flops in chains
    pass  targets_top_chain_cover  3674 of 3674 scan flops in chains
    scan shift: PASS, 20 chains, longest 391 flops, 96 pattern bits each
    scan shift: PASS, 253 chains, longest 391 flops, 96 pattern bits each

The first trace of the top's chains stopped at a CKINVDCx16 that setup
repair had put on a chain net ("0 successors at _07303_"), because the
chain tracer passed INV cells only. It now passes CKINV cells too, and the
broken netlists of the scan check still fail.

The netlists of both levels, spares and all, are proved equal to the RTL
with ``scan_en`` held at 0 (``make tile-equiv`` and ``make top-equiv``:
EQUIVALENT, exit 0), so no spare is removed from the netlist copy of the
proof.

Top area
--------

The south strip and the spine set the L's corners, so only the west strip
took the spares at first. It widened from 4.104 to 4.374 um, as far as the
channel beside it still holds the words, and the strips grew by 50.5 um2 to
5,750.8 um2. The routed top of ``ecf_top_spares_1`` came out at 3,634.2 um2,
63.2% of its strips, outside the target's window of 1%, with 1,117 more cells
than run 33: the 308 spares and 611 more hold cells among them (HB1 1,287
more, HB2 and HB3 1,128 fewer, HB4 452 more).
The spine then took one more row for the spares out of the 9.99 um channel
under it, which the bundles need only 8.9 um of. Its strip is 20 rows
(5.40 um), its channel 9.72 um, the strips 5,851.2 um2, and the die is
unchanged::

    die 371.520 x 395.550 um, notch 187.704 x 191.700 um
    spine band cells 531.1 um2 repeaters 136.6 um2 strip 5.400 um channel 9.720 um wires 429
    west band cells 313.1 um2 repeaters 43.1 um2 strip 4.374 um channel 5.994 um wires 408
    spares 14 groups 44.1 um2, 1 spine rows
    pass  targets_top_utilization  utilization 62.2% of 5851 um2 placeable, target 62%

Figures
-------

Run 33 stands for ``ecf_tile_route_3`` and ``ecf_top_route_33``. Utilization
is from ``make check-targets`` (cell area over placeable area), skew from
``make clock-report`` and ``make tile-clock-report`` on the last stage, and
the worst clock slew at a register from a scratch session of the router's
timer on the last stage's SPEF at SS.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - tile, run 33
     - ``ecf_tile_spares_1``
     - top, run 33
     - ``ecf_top_spares_2``
   * - cells after routing
     - 29,946
     - 30,369
     - 30,336
     - 31,292
   * - cell area after routing (um2)
     - 5,174.9
     - 5,223.9
     - 3,574.6
     - 3,636.8
   * - utilization at the floorplan
     - 61.9%
     - 61.9%, 62.4% with spares
     -
     -
   * - utilization placed
     - 65.0%
     - 65.5%
     - 48.0%
     - 44.1%
   * - utilization routed
     - 70.6%
     - 71.3%
     - 62.7%
     - 62.2%
   * - WNS at SS, last stage (ps)
     - 28.9
     - 40.8
     - 32.0
     - 35.8
   * - hold at SS and FF (ps)
     - 24.5, 8.4
     - 10.7, 8.3
     - 41.9, 20.1
     - 43.8, 20.6
   * - shift hold at SS and FF (ps)
     - 24.5, 8.4
     - 10.7, 8.3
     - 39.2, 20.1
     - 38.5, 20.6
   * - elimination loop slack (ps)
     - 107.6
     - 105.8
     -
     -
   * - skew at the level's registers, SS and FF (ps)
     - 25.5, 18.1
     - 22.1, 16.1
     - 46.0, 27.1
     - 38.9, 29.2
   * - ``hclk`` skew, SS and FF (ps)
     -
     -
     - 1.1, 1.6
     - 1.2, 1.9
   * - worst clock slew at a register, SS (ps)
     - 48.3
     - 52.4
     - 47.2
     - 48.4
   * - clock buffers
     - 465
     - 405
     - 167
     - 154
   * - scan flops, longest chain
     - 7,780, 389
     - 7,812, 391
     - 3,618, 295
     - 3,674, 298
   * - router violations
     - 0
     - 0
     - 0
     - 0

``make check-targets`` and ``make check-flow`` pass on both levels.

Sign-off
--------

``signoff run signoff/ecf_tile.toml --only timing,layout`` on
``ecf_tile_spares_1`` (run ``ecf_tile_signoff_spares_1``, 18 minutes) passes
all 13 checks that it ran, among them slack, clocks, electrical on the tie
nets and constrained, whose check_setup finds no unclocked spare flop::

    SIGNOFF PARTIAL ecf_tile (not signed off): 13 passed; not applicable: macros, antenna

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - sign-off figure of the tile
     - ``ecf_tile_signoff_2``
     - ``ecf_tile_signoff_spares_1``
   * - setup slack (ps)
     - 44.5
     - 57.3
   * - hold slack (ps)
     - 9.3
     - 5.8
   * - cell area (um2)
     - 5,142.5
     - 5,191.6
   * - power on the workload (mW)
     - 9.25
     - 9.35
   * - timed endpoints
     - 39,182
     - 39,278

Its other figures are a skew of 21.9 ps, a port skew of 11.4 ps, a clock
slew of 35.4 ps and a static drop of 0.30%.

Open and unchecked
------------------

The spread of the clock over the tiles' registers at the top grew from
57.7 to 90.8 ps at SS (49.3 to 57.8 ps at FF). Tile 4's pin is reached
40 ps late, because the last stage's branch balance added a delay buffer
that was legalized 40 um from the tile's driver in the crowded upper strip.
The tiles' own registers and the top's meet their skew targets, and
``make target-figures`` reports this figure without judging it. Flat timing
(``make flat-timing``, run ``flat_top_spares_2``, the new tile in all twelve
slots) judges the paths between the top and the tiles, and passes, but the
late clock of tile 4 takes most of the hold margin into its input
registers::

    fast func wns 209.2 ps tns 0.0 ps hold 1.9 ps hold tns 0.0 ps
    Startpoint: tile[4].u_stream_pipe.tile_data[25]$_DFF_P_
    Endpoint: tile[4].u_tile/in_data_q[25]$_DFF_P_

Run ``flat_top_7`` on run 33 read 9.3 ps there. Setup slack at SS is
37.5 ps (37.8 ps in ``flat_top_7``), and the elimination loop's slack in
every instance 170.3 to 170.5 ps (192.8 ps). The late branch is not mended. The mean insertion delay at the top's registers, which
the integration notes give as 521.5 ps at SS and 338.0 ps at FF (run 33),
is 527.0 and 340.2 ps in ``ecf_top_spares_2``. The tile's worst clock slew at a register, 52.4 ps, is above the
tree's bound of 50 ps. The top was not signed off, nor was the tile's GDS
or its views built again: the top used run 33's tile views. The tile's
sign-off ran only its timing and layout groups, so its record figures in
the sign-off table were not brought up to date.
