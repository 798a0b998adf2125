Hold cells of release 1.2
=========================

Release 1.3 is to recover hold and area, so ``make hold-cells`` counts the
cells that hold repair left at each level of the routed databases and follows
each chain of them to the pin that it feeds. ``flow/hold_cells.tcl`` reads
one database with the router and writes ``build/figures/hold_cells_tile.rpt``
and ``hold_cells_top.rpt``. ``make eco-hold-cells`` does the same with the
ECO's top in ``build/figures_eco``. Run ``hold_cells_1`` took copies of the
release 1.2 layouts (``ecf_tile_route_4`` and ``ecf_top_eco_route_6``, and
release 1.1's ``ecf_top_route_37`` below the ECO) with the instance power
tables of their sign-off runs in the release build (``ecf_tile_signoff_4``,
``ecf_top_eco_signoff_5`` and the sign-off of ``ecf_top_route_37``). Every
cell counted stands in its table as the same cell.

Names in the databases
----------------------

Three kinds of delay cells stand in the routed layouts:

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - name
     - made by
     - counted
   * - ``hold<N>``
     - hold repair (``repair_timing -hold``) in the clock tree, routing and
       last stages of both levels
     - as hold cells
   * - ``chain_delay_<N>``
     - the top's own hold step for the chain inputs, an HB4 in front of a
       chain port buffer (``chain_port_<N>``) in the north strip
     - apart, 355 at the top
   * - ``input<N>``, ``output<N>``
     - the top's port buffers (BUFx4 at placement), which hold repair resized
       to HB1 and HB2 delay cells
     - apart, as port buffers and not as added cells

The 917 HB2 port cells are therefore not cells in front of the chain port
buffers. 898 of them are ``input<N>`` buffers of functional ports, 894 of
which feed the crystal pin registers (``tile[*].u_input_stage.data``)
directly, and 19 are ``output<N>`` buffers; 37 more port buffers became HB1.
They grew in step with hold repair: 4 HB2 after the clock tree stage, 533
after routing and 917 in the last stage. The cells in front of the chain port
buffers are the 355 ``chain_delay_<N>`` cells (HB4xp67). The tile has no
cells of the second and third kinds.

A chain is followed from each cell's output through further hold cells to
the first pin of another cell, a tile pin or an output port. A cell whose
chain branches to pins of two kinds is counted under both joined (``SI pins
and other cell inputs``). Registers are grouped by name with every index
replaced, so all twelve stream slots fall into ``tile[*].u_input_stage.data``.

Release 1.2
-----------

.. code-block:: text

   hold cells of ecf_top in build/ecf_top_eco/6_final.odb
   level: 30334 cells without taps and fillers, 3665.2 um2
   power from build/signoff/ecf_top_eco/power/instances.tsv, 19.652 mW for the level

   group                                                        cells       um2        uW
   hold<N>, hold repair                                          8756     607.8    1101.0
   chain_delay_<N>, chain input delay                             355      36.2       0.0
   input<N>, output<N> as delay cells                             954      69.0     158.7

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - tile (route_4)
     - top (ECO route_6)
     - top (route_37)
   * - cells without taps and fillers
     - 30,201
     - 30,334
     - 30,299
   * - their area (um2)
     - 5,190.7
     - 3,665.2
     - 3,662.5
   * - hold cells (``hold<N>``)
     - 5,324
     - 8,756
     - 8,756
   * - their area (um2)
     - 317.2
     - 607.8
     - 607.8
   * - their power, TT workload (uW)
     - 84.6 of 9,336
     - 1,101.0 of 19,652
     - 1,100.7 of 19,616
   * - chains, longest
     - 4,888, 3 cells
     - 5,508, 6 cells
     - 5,508, 6 cells
   * - feeding SI pins
     - 5,070 (298.0 um2)
     - 2,657 (155.8 um2)
     - 2,657
   * - feeding D pins
     - 204 (16.3 um2)
     - 5,307 (399.0 um2)
     - 5,307
   * - of which ``tile[*].u_input_stage.data``
     -
     - 3,401 (285.8 um2)
     - 3,401
   * - of which ``tile[*].u_stream_pipe.tile_data``
     -
     - 1,636 (95.8 um2)
     - 1,636
   * - of which word pipe words (``u_word_pipe0``, ``u_word_pipe1``)
     -
     - 146 (8.6 um2)
     - 146
   * - feeding other cell inputs
     - 50 (2.9 um2)
     - 396 (24.8 um2)
     - 396
   * - feeding an SI pin and an inverter
     -
     - 37 (3.5 um2)
     - 37
   * - feeding tile input pins (``in_data``)
     -
     - 359 (24.7 um2)
     - 359
   * - feeding output ports
     - 0
     - 0
     - 0
   * - ``chain_delay_<N>`` (area)
     -
     - 355 (36.2 um2)
     - 355
   * - port buffers as delay cells (area)
     -
     - 954 (69.0 um2)
     - 954

In the tile most hold cells pad the scan chains (4,771 at the SI pins of the
region store), and the D pins take 204, 117 of them at the input register
``in_data_q``. The 50 other inputs are 49 inverter inputs and one
``rebuffer<N>`` buffer. At the top the crystal pin registers and the stream pipeline
take 5,037 of the 5,307 cells at D pins. The 396 other cell inputs are 183
inverters, 150 slew buffers of the last stage, 35 output port buffers and
28 input port buffers and gates. The 355 chain delay cells feed the chain port buffers (349) and
six slew buffers that the last stage put on opened chain port nets. They
draw no power on the workload, whose chain inputs do not toggle. Power is
sign-off's per instance at TT on the workload activity, and the tile's figure
is for one instance.

Against the figures measured before, the hold cell counts, areas and the
split by pin agree. The level totals given with them (29,946 and 30,336
cells) are those of run 33 (``ecf_tile_route_3`` and ``ecf_top_route_33``,
Scan enable trees of both levels), not of release 1.2. The earlier split of
the top left out 433 cells, the 396 at other cell inputs and the 37 on chains
that branch to an SI pin and an inverter. Its 359 tile input pins and output
ports are all tile ``in_data`` pins. The word pipes take 146 cells at their
``word`` registers and four more at ``error`` and ``valid``.

Bad inputs
----------

``make hold-cells-fault`` gives the script five bad inputs, and each stops it
with a non-zero exit and its own message:

.. code-block:: text

   failed as expected: no database at build/figures/hold_cells_fault/missing.odb
   failed as expected: no hold<N> or chain_delay_<N> cell in build/ecf_tile/3_pdn.odb. Every stage
     from the clock tree on repairs hold, so this is no repaired database or the repair names its cells otherwise
   failed as expected: which belongs to another layout
   failed as expected: ends nowhere: net net4308 has no load
   failed as expected: unknown pin kind at cfg_factor_q[0]$_DFF_P_/SE, pin SE of the register SDFHx1_ASAP7_75t_L

The third gives the tile's database a power table of one row that names no
cell of it (``hold4665 is missing from
build/figures/hold_cells_fault/power.tsv``). The last two read copies of the tile that ``flow/hold_cells_fault.tcl`` writes,
with the loads of ``hold4665`` taken off, and with the same cell then driving
a register's scan enable pin.

Not checked
-----------

A chain that ends at a buffer (a slew buffer, a chain port buffer) is not
followed past it. The counts are of the last stage only, so the share that
each stage added is read from the port buffers alone. The run did not
rebuild the layouts: it read copies of the release build.
