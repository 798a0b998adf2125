Flat timing on sign-off's parasitics
====================================

The flat timing of ``ecf_top`` through its twelve ``ecf_tile`` instances, and
the loop report, read the SPEF files that the layout stages extract with the
router's own extractor (``ecf_top.spef`` and the tile's ``6_final.spef``).
Sign-off extracts each level afresh from its final DEF with OpenROAD's
extractor: the kit's ``rcx_patterns.rules``, its only model (index 0), and
the kit's via resistance on every cut layer (17.2 ohm on V1 to V3, 11.8 on V4
and V5, 8.2 on V6 and V7, 6.3 on V8 and V9, which the technology LEF leaves
at zero). It writes one file for each timing corner, and on ASAP7 the SS, FF
and TT files are the same.

Extraction
----------

The router's extractor cannot give sign-off's files. With the cut
resistances set and model 0 chosen, it wrote the tile's and the top's files
unchanged, byte for byte. On the tile its file holds 10% more capacitance
than sign-off's and 2% less resistance:

.. list-table::
   :header-rows: 1

   * - tile, all 30,370 nets
     - router's extractor
     - sign-off
   * - capacitance (pF)
     - 35.00
     - 31.79
   * - resistance, sum of resistors (kohm)
     - 10,466
     - 10,676
   * - coupling capacitors
     - 349,932
     - 1,029,782

``flow/extract_corner.tcl`` therefore runs OpenROAD's extractor on the final
DEF with the same rules, model and via resistance. ``make flat-parasitics``
writes one file for each level and RC corner (``build/flat/ecf_top_slow.spef``
and so on), with a note beside each that names its corner, model, rules and
layout. Below their five header lines the four files equal the SS and FF
files of the tile's sign-off (``ecf_tile_signoff_2``) and of the top's
sign-off of the same DEF (``ecf_top_route_28``). The slow sessions and the
loop report read the slow files, the fast sessions the fast files, and a
session refuses a note of another corner. The loop report now opens with the
line that names its parasitics:

.. code-block:: text

   parasitics build/flat/ecf_top_slow.spef (top) and build/flat/ecf_tile_slow.spef
   (each ecf_tile), RC corner slow, model 0 of /opt/orfs/flow/platforms/asap7/rcx_patterns.rules

OpenROAD's extractor writes no net for an input port without wires (the
unused AHB address bits), so the check for drivers without parasitics now
takes ports as well as pins. ``make loop-report`` runs the loop session
alone.

Results
-------

The layout in ``build/ecf_top`` is that of ``ecf_top_route_28``. The earlier
flat run, and the sign-off that read -44.4 ps, were of ``ecf_top_route_30``,
so both layouts were timed again. Figures are in ps, at SS unless marked FF.

.. list-table::
   :header-rows: 1

   * - ``ecf_top_route_28``
     - flow's SPEF
     - sign-off's extraction
     - sign-off of the top
   * - setup, func
     - -28.1, 21 ends
     - -30.8, 23 ends
     - -10.6, 3 ends
   * - hold, func
     - +15.2
     - +17.0
     - +24.3
   * - setup, shift
     - +7,408.4
     - +7,418.0
     - +7,418.2
   * - setup / hold, FF func
     - +190.8 / +9.5
     - +189.7 / +9.3
     - +198.9 / +7.8
   * - setup, FF shift
     - +7,655.0
     - +7,658.6
     - +7,658.5
   * - loop, each of the twelve
     - +186.2
     - +192.8
     - not reported

.. list-table::
   :header-rows: 1

   * - ``ecf_top_route_30``
     - flow's SPEF
     - sign-off's extraction
     - sign-off of the top
   * - setup, func
     - -48.4, 21 ends
     - -38.5, 115 ends
     - -44.4, 216 ends
   * - hold, func
     - +23.6
     - +28.0
     - +46.0
   * - setup, shift
     - +7,482.9
     - +7,489.9
     - +7,489.9
   * - setup / hold, FF func
     - +199.4 / +9.5
     - +184.1 / +9.3
     - +191.5 / +18.2
   * - setup, FF shift
     - +7,686.6
     - +7,689.2
     - +7,689.3
   * - loop, each of the twelve
     - +186.2
     - +192.8
     - not reported

Shift setup now agrees with sign-off to 0.2 ps at both corners. The bad-input checks (``make flat-timing-fault``)
failed as expected on all three inputs: a loop prefix that names no instance,
a tile SPEF cut after its first net, and the fast tile file in a slow session.

Elimination loop
----------------

The +107.6 ps quoted as the tile's sign-off figure comes from the tile
flow's own stage report (``6_final_loop.rpt``), which times under the
router's sign-off forecast, turned on by the layout hook. The forecast adds a
crosstalk term and a factor on data delays. Timed alone on the flow's tile
SPEF, the path of that report reads as follows, and the candidate's
clock-to-output alone grows from 135.6 to 201.2 ps (the stage session, with
both corners loaded, read 107.6 ps):

.. code-block:: text

   u_seed.candidate[296]$_DFF_P_/QN   plain 135.6 ps   forecast 201.2 ps
   candidate[296] to candidate[231]   plain 216.8 ps   forecast 115.9 ps

Sign-off does not run the loop report, but its SS func endpoint list gives
every candidate register at +183.5 ps or more, and candidate[142] at
+195.3 ps from candidate[62]. OpenSTA on sign-off's tile SPEF gives the same
worst slack (+44.5 ps) and the same loop path at +195.3 ps. The flat run
reads that path at +192.8 ps in each instance, as does the router's timer on
the tile alone with the same file, so the hierarchy costs nothing. The
2.5 ps left are one arc:

.. code-block:: text

   _26874_/Y (AO32x1_ASAP7_75t_SL)   router's timer 29.6 ps   OpenSTA 27.2 ps

The flow's extraction had read the loop 6.6 ps worse than sign-off's files,
not better.

Remaining differences at the top
--------------------------------

Sign-off times the tiles by their slow timing view, and the flat run by
their cells. On ``ecf_top_route_30`` the clock to
``tile[0].u_word_pipe0.word[23]`` now matches sign-off stage by stage
(``clkbuf_4_1_0_clk`` 70.8 ps flat, 70.9 ps sign-off). The path from
``tile[0].u_tile/out_word[23]`` reads -28.2 ps flat and -44.4 ps at
sign-off, because the view's clock to ``out_word[23]`` arc (326.9 ps) reaches
``load_slew40603/Y`` at 934.2 ps, and the tile's cells reach it at 917.8 ps.
The new flat worst, ``u_core_reset_sync.stage2`` to
``tile[7].u_input_stage.valid`` at -38.5 ps, reads -38.9 ps at sign-off.

On ``ecf_top_route_28`` sign-off's worst end, ``tile[10].u_tile/in_data[99]``
at -10.6 ps, is a setup check of the view, and the flat run reads the
register behind it at -4.9 ps. The flat worst ends are the cluster output
ports (``clu_data[49]`` at -30.8 ps, +48.8 ps at sign-off). The flat session
counts the port budgets from the mean clock arrival at the registers of the
top and of every tile (694.1 ps, at a register in ``tile[4]``), and sign-off
from that of the top's own registers (750.2 ps), which accounts for 56 ps of
the 79.6 ps.

On long nets sign-off's files give a lower slew at the driver and a longer
wire delay than the router's. On ``ecf_top_route_30`` the driver of
``clknet_3_1_0_clk`` reads 19.8 ps of slew where the router's file gave
33.2 ps, and the next stage 11.2 ps more delay. OpenROAD's
extractor keeps this net's 2.35 kohm run as one resistor with 18 of its
25.5 fF at the far end, where the router's extractor cuts it into 49 ohm
pieces with the capacitance spread along, so sign-off sees the load later
and the driver less loaded.

Not run
-------

Sign-off was not run again, and the flat run has no TT session. The view's
16 ps on ``out_word[23]`` and the 23.5 ps of ``clu_data[49]`` that the port
reference does not explain were not traced further. The make targets were
run with the level outputs held as they are (``make -o``), because
uncommitted changes to the top's stage scripts in the same checkout would
otherwise have rebuilt the top.
