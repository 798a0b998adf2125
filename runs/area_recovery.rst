Release 1.3 area recovery
=========================

Release 1.2 spent about one placed cell in five on hold repair. Two causes
were found and fixed at their source. The chains were stitched before the
clock tree existed, so most shift links joined flops on different leaf
buffers and lost the derate credit of their common tree
(``runs/scan_chain_order.rst``). The top repaired hold to 20 ps on every
end, because its stages read the port budgets before any wire existed and
so took a reference register far from the mean arrival, which made the
crystal pins read 28 ps better in the flow than at sign-off
(``runs/top_hold_margins.rst``). The chains are now stitched again by leaf
once the tree is built, the top reads its budgets on the wires that repair
works on and repairs to 2 ps, and only ends below the margin are padded.

The layouts are ``ecf_tile_route_5`` and ``ecf_top_route_39`` on the
folded RTL, signed off as ``ecf_tile_signoff_5`` and ``ecf_top_signoff_11``.
The figures before are release 1.2's (``release_4``, ``hold_cells_1``,
``flat_eco_1``), whose top is release 1.1's with the ECO's 35 buffers.
Hold cells are counted by ``make hold-cells``, power is sign-off's on the
workload at TT, and the hold cells' power is their share in sign-off's
instance power table.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - tile, 1.2
     - tile, 1.3
     - top, 1.2
     - top, 1.3
   * - hold cells
     - 5,324
     - 1,084
     - 8,756
     - 1,792
   * - their area
     - 317.2 um2
     - 68.1 um2
     - 607.8 um2
     - 139.3 um2
   * - of them on SI pins
     - 5,070
     - 500
     - 2,657
     - 7
   * - chain input delay cells
     - 0
     - 0
     - 355
     - 278
   * - cells (taps and fillers left out)
     - 30,201
     - 26,085
     - 30,334
     - 23,488
   * - cell area (goal)
     - 5,190.7 um2
     - 4,938.2 um2 (5,000)
     - 3,665.2 um2
     - 3,344.5 um2 (3,420)
   * - utilization at placement
     - 65.6%
     - 65.6%
     - 44.7%
     - 46.2%
   * - utilization after the last repair
     - 71.3%
     - 67.8%
     - 61.6%
     - 56.2%
   * - power on the workload (goal)
     - 9.34 mW
     - 9.31 mW (9.34)
     - 131.65 mW
     - 131.29 mW (131.7)
   * - clock network
     - 1.356 mW
     - 1.355 mW
     - 3.427 mW
     - 3.451 mW
   * - registers
     - 4.944 mW
     - 4.937 mW
     - 6.889 mW
     - 6.935 mW
   * - combinational
     - 3.036 mW
     - 3.019 mW
     - 9.301 mW
     - 9.179 mW
   * - hold cells
     - 0.085 mW
     - 0.082 mW
     - 1.10 mW
     - 0.25 mW
   * - sign-off setup at SS, hold at FF
     - +39.0 ps, +9.8 ps
     - +50.7 ps, +11.9 ps
     - +33.7 ps, +20.2 ps
     - +53.5 ps, +0.1 ps

The top's power includes its twelve tiles (111.73 mW), and its rows below
give the top's own cells. The utilization rows use release 1.2's bases: the
tile's 7,280 um2 of placeable core and the top's strips (5,951 um2 in both
releases, because release 1.3 keeps the outline).

Flat timing through the twelve tiles (run ``flat_39``) reads +46.5 ps of
setup and +6.6 ps of hold at SS and +210.5 ps and +4.3 ps at FF, against
+34.2, +21.4, +208.1 and +9.9 ps in release 1.2, and shift passes at both
corners. The loop report gives +142.2 ps in every tile instance, against
+154.9 ps. The tile's hold cells on D pins rose from 204 to 462, mostly at
the input registers and in ``u_seed.slice``, and the loop's own estimate in
the tile flow fell from 107.6 to 75.6 ps. No cause was traced for either.

The tile's hold margin was measured again on these layouts in a scratch
session of flat timing at FF in ``func`` (``flat_probe_1``): the tile's five
worst hold ends in its own sign-off (11.9 to 12.5 ps) read exactly the same
in all twelve instances, and no end inside a tile reads less than 11.9 ps.
The 4 to 6 ps by which flat timing read hold inside a tile worse on release
1.2's layouts is not seen at these ends, and the tile keeps its 8 ps.

In the tile 500 hold cells still feed SI pins, on the links that join two
leaves where a group ends or a chain is cut. At the top the 1,735
hold cells at the crystal pins' registers remain, about 21 ps of delay at
FF a bit, which the crystal pins' budget needs (Mirepoix-ECF
specification, Clocks and modes).

What was not reached: the top's hold at FF in sign-off is +0.1 ps at the
crystal pins (``xtal_data[46]`` to ``tile[0].u_input_stage.data[46]``),
while the flow's last report reads no end below +3.4 ps at FF. The gap
between the flow and sign-off at those pins was therefore at least 3.3 ps
on this layout, against the 0.4 ps measured on ``ecf_top_hold_6``, and it
took the whole 2 ps margin. The port budgets count from a reference
register near the mean clock arrival. The flow holds both corners in one
session and takes one register for both, while sign-off takes the nearest
at each corner, at FF here ``tile[8].u_stream_pipe.tile_data[44]`` on the
spine's tap, whose early arrival is 315.5 ps. On ``ecf_top_hold_6`` the two
choices left 0.4 ps between the flow and sign-off at FF, and on this layout
they leave more. A reference chosen for each corner in the constraints
brought FF within 0.1 ps on run 37's database but read SS 4.3 ps worse than
sign-off (``runs/top_hold_margins.rst``), so it was not kept. The top's strips are
filled to 56.2% against the 62% target, and the placement stage's setup
estimate reads -24.0 ps; both stand in ``signoff/pending``.
