Top hold margins and hold cells
===============================

Release 1.1's routed top (``ecf_top_route_37``), which release 1.2 keeps
under its ECO, held 3,662.5 um2 of cells, 714.8 um2 of them delay and hold
cells, against the release 1.3 goal of 3,420 um2. Hold was repaired to 20 ps at every end, because sign-off had
read the crystal pins' hold at FF worse than the flow. The runs below start
from the folded RTL (commit defd07c) and the same synthesis and placement.
Hold cells are counted as the cells named ``hold*`` or of an ``HB*`` master,
by the first pin past buffers that they feed.

Crystal pins
------------

The flow and sign-off read every register path of run 37 within 0.2 ps, and
every crystal pin 7.8 ps apart. The only difference in the paths was the
reference register of the port budgets::

  flow      tile[10].u_stream_pipe.tile_data[33]$_DFF_P_/CLK  325.82 ps  xtal_valid[6] slack 35.74 ps
  sign-off  tile[9].u_stream_pipe.tile_data[84]$_DFF_P_/CLK   318.02 ps  xtal_valid[6] slack 27.91 ps

Derates, parasitics, drivers, clock latency and reconvergence credit were
the same. The register is chosen as the constraints are read, and a stage
read them only on opening its checkpoint, before any wire. Opened so, run
37's clock tree checkpoint read the worst crystal pin at 60.1 ps on
placement estimates, and at 33.1 ps once the constraints were read again. The stages now read the constraints
again once their wires are estimated or extracted and after each balance of
the tree. Taking the nearest register at each corner for the minimum and the
maximum budgets (``ecf_top_hold_2``) brought FF within 0.1 ps on run 37's
database, but read SS 4.3 ps worse than sign-off, where the register that
lies nearest the mean at both corners read FF 1.2 ps better and SS 1.3 ps
worse. The constraints therefore keep that register. On the routed
database of run ``ecf_top_hold_6`` the flow then read the crystal pins 0.4 ps
better than sign-off at FF and 4.6 ps worse at SS, and its register paths
within 0.4 ps.

Hold cells
----------

With the margin at 2 ps, hold repair still padded ends that met it. On the
route stage of run 2 a crystal pin path read 38.7 ps at FF and 62.8 ps at
SS before the repair and 49.8 and 84.7 ps after it, and the stage added
2,988 hold cells while no end was below the margin. The repair now pads
only the ends below the margin (``ecf_top_hold_4``). The crystal pin paths
still kept 29.8 ps of hold slack or more at FF, because the repair works
in steps of whole delay cells on estimates, so the last stage takes out
each delay cell whose ends keep the margin plus 2 ps at both corners
without it (720 in run ``ecf_top_hold_7``), and repeats its routing round
until hold is back at the margin. It then gives each remaining delay cell
the smallest size that keeps them so (1,344 of 1,905 in run
``ecf_top_hold_9``). Sizing in the same pass as the removal
(``ecf_top_hold_8``) spent the slack on smaller cells where a whole cell
could go, and saved 16 um2 where the two passes save 31 um2. The crystal pin
paths of run 9 keep 3.7 ps of hold slack at least and 10.5 ps on average at
FF (4.2 and 18.9 ps at SS).

The stream stages of the upper tiles and the word pipes needed no hold cell
once the padding stopped. A stage in the spine captures from a pin register
of the south strip 200 um away, on a branch that parts from the pin
register's at the root. It is clocked 22.1 ps after the pin register at FF
on average (13.3 ps in run 37), and the pair gets 2.8 ps of reconvergence
credit where two registers of one leaf get 41.0 ps. The data's 200 um of
wire and repeaters (100.6 ps from clock to D at FF, against 44.0 ps within
a leaf) cover both: the least slack of these 800 paths is 12.7 ps at FF
without a hold cell (run 6). The skew is the tree's, not the placement's.
Run ``ecf_top_hold_3`` gave these stages leaf groups of their own, balanced
30 ps early at SS. The east group could not be made
early without delaying every other branch, the west group still lagged its
pin registers at FF, and the top grew by 27 um2, so the tree was left as
it was.

Slew repair
-----------

With fewer cells the last stage's slew repair buffered long runs that met
their limits. In run ``ecf_top_hold_4`` it built a chain of buffers over its
rounds (52 added in all) on the stream of tile 11 between its buffers in the upper strip
(-754.4 ps), and in run ``ecf_top_hold_5``, with those runs held, on a word
of slot 5 (-275.6 ps)::

  tile[5].u_tile/out_word[28] -> tile[5].u_word_pipe0.word[28]$_DFF_P_/D
  round 1: wns -119.1 ps, round 2: -169.7 ps, round 3: -334.6 ps

The last stage now holds every net that meets its limits and repairs only
those over them (``ecf_top_hold_6``).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - ``ecf_top_route_37``
     - ``ecf_top_hold_1``
     - ``ecf_top_hold_9``
   * - RTL, flow
     - release 1.1, margin 20 ps
     - folded, margin 20 ps
     - folded, this change
   * - cells, cell area
     - 30,299, 3,662.5 um2
     - 31,369, 3,651.1 um2
     - 23,827, 3,314.6 um2
   * - hold cells, area
     - 10,091, 714.8 um2
     - 11,211, 752.0 um2
     - 2,464, 182.6 um2
   * - into pin registers (crystal data)
     - 4,295
     - 5,117
     - 2,009
   * - into stream stages
     - 1,646
     - 2,224
     - 0
   * - into word pipes
     - 155
     - 152
     - 0
   * - into scan inputs
     - 2,671
     - 2,592
     - 23
   * - into tile pins
     - 755
     - 687
     - 376
   * - into output ports and others
     - 569
     - 439
     - 56
   * - setup WNS SS, flow and sign-off
     - 31.9, 33.7 ps
     - 15.6 ps, not signed off
     - 33.8, 32.9 ps
   * - hold WNS FF, flow and sign-off
     - 20.2, 20.2 ps
     - 20.3 ps, not signed off
     - 3.0, 2.6 ps
   * - power on the workload, tiles included
     - 131.65 mW
     - not run
     - 131.53 mW
   * - crystal pins, flow less sign-off at FF
     - +7.8 ps
     -
     - +0.4 ps (-4.6 ps at SS), run 7

The project's floorplan check (``make check-targets``) fails on run 9::

  FAIL  targets_top_utilization  utilization 56.1% of 5912 um2 placeable, target 62%

The strips are sized for release 1.2's grown cells, and the strips that set
the corners of the L cannot shrink without moving them. Giving the spine's
added row back to its channel (``TOP_SPINE_ADDED_ROWS``) would bring the top
to about 57.6%. The rest needs a decision on the outline or on the target
for release 1.3, and is left open.

Sign-off figures are ``signoff --only timing`` and ``--only power``
(``ecf_top_hold_signoff_3`` and ``ecf_top_hold_power_2`` on run 9,
``ecf_top_hold_signoff_2`` and ``ecf_top_hold_power_1`` on run 7, and
``ecf_top_hold_signoff_1`` on run 6, which read hold 0.08 ps after the last
routing round had taken it from the margin to 0.1 ps in the flow). Every
timing check passed on all three. Power is 131.65 mW for release 1.1's top
in ``ecf_top_signoff_9`` against a goal of 131.7 mW. SLVT cells rose from
8.9% to 15.5% of the top's cells. Flat timing through the twelve tiles
(``flat_hold_3`` on run 9) passes in both modes at SS and FF, with hold
+5.3 ps at FF and setup +20.9 ps at SS, and the loop report reads
+154.9 ps in every instance. The routed netlist of run 9 is equivalent to
the RTL (``make top-equiv``). The flow check fails on the placement's setup
(-30.3 ps), which the folded RTL's placement gives before this change as
well (run 1). The rest of sign-off was not run on these layouts, and the tile was not rebuilt:
its margin stays at 8 ps, and its 5,072 hold cells at the scan inputs wait
for the new chain order.
