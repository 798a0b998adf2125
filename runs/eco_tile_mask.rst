Tile mask for release 1.2
=========================

Release 1.2 adds TILE_MASK (0x014) by an ECO on the routed top of release
1.1. This record covers the RTL, constraint and bench patches in ``eco/``,
their bench runs, and the synthesis of the patched top that sizes the ECO
against release 1.1's spare cells. The ECO stage on the routed database has
not been written, so no layout, equivalence or full sign-off of release 1.2
was run.

Bench
-----

Runs ``ecf_top_eco_bench_1`` (the team's simulator, seed 1) and
``ecf_top_eco_signoff_1`` (``signoff run signoff/ecf_top_eco.toml --only
design,bench -j 2``, which builds the bench in Verilator):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - command
     - RTL and bench
     - result
   * - ``make eco-bench``
     - patched, patched
     - 12 passed, 0 failed; model self-test 666 checks, 0 failures
   * - ``make eco-bench-unpatched-check``
     - release 1.1, patched
     - ``registers`` and ``tile_mask`` fail, as they must
   * - ``make eco-bench-release``
     - release 1.1, release 1.1
     - 11 passed, 0 failed
   * - ``make eco-xprop``
     - patched
     - PASS, no unknown control output
   * - sign-off ``design`` and ``bench``
     - patched, patched
     - 14 of 14 and 16 of 16 items, 15.2 s of simulation for the twelve runs

``tile_mask``, ``registers`` and ``reset_crossing`` also pass with seeds 2,
3 and 4. The unpatched RTL fails at the first read of TILE_MASK:

.. code-block:: text

   eco-bench-unpatched registers: fails as it must: BENCH FAIL registers: 4 errors, first: read of 014 returned 00000000, expected 00000fff
   eco-bench-unpatched tile_mask: fails as it must: BENCH FAIL tile_mask: 112 errors, first: read of 014 returned 00000000, expected 00000020

Five faults were also put into copies of the patched RTL by hand, and
``tile_mask`` failed on each. They are not kept as project checks.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - fault
     - first error
   * - merge clears bit 23 only
     - window with 5 mismatching words
   * - TILE_ERROR set not masked
     - TILE_ERROR bit 5 is 1, expected 0
   * - merge takes TILE_MASK directly, without the core copy
     - window with 1 mismatching word
   * - merge masks the other lane's tile of each phase
     - window with 2 mismatching words
   * - TILE_MASK write not refused while ``RUN`` is 1
     - write to 014 with ``RUN`` set answered OKAY

Synthesis
---------

Run ``ecf_top_eco_synth_1`` is ``make eco-count THREADS=2``: the project's
synthesis of the patched top with the patched SDC into
``build/ecf_top_eco``, and of release 1.1's top into
``build/eco_synth_release``, both against the tile views of run
``ecf_tile_route_3``. The release netlist equals the one of the current
build. ``eco/logic_count.py`` then counts the cells of each netlist by the
registers and ports that they feed.

.. code-block:: text

   group                                        clock           registers     other cells
   ahb_hrdata                                   hclk           0 -> 0          40 -> 50
   shared                                       -              0 -> 0         115 -> 141
   u_ahb_regs.data_select                       hclk           5 -> 6          10 -> 12
   u_ahb_regs.tile_error                        hclk          12 -> 12         37 -> 38
   u_ahb_regs.tile_mask                         hclk           0 -> 12          0 -> 16
   u_config.tile_mask                           clk            0 -> 12          0 -> 24
   u_merge.clu_data lane 0 fields               clk            2 -> 2           6 -> 11
   u_merge.clu_data lane 1 fields               clk            2 -> 2           6 -> 11
   u_status_sync.error_reference                hclk          12 -> 12         12 -> 0
   whole netlist: cells +115

The top's own cells go from 7,312 to 7,427, with 25 more registers (3,618 to
3,643). Most of the 26 more shared cells are inverters behind the new
registers (the flops have only QN), which feed several groups. The crossing
phase, the stream stages' start and the idle counter grew by about 12 cells
in all, although the patch does not touch them. Synthesis restructured that
logic on its own: its estimate before repair reads -143.4 ps on
``u_crossing.phase`` for release 1.1's RTL and +3.5 ps on
``u_crossing.start`` for the patched one. An ECO by hand leaves that logic as
release 1.1 routed it.

Spare cells
-----------

The ECO stage must build the change from the spare groups of release 1.1
(4 SDFH flops and 18 gates of the types NAND2, NOR2, INV, BUF, AOI21,
OAI21, AOI22 and AO22 in each). A mapping onto those types that keeps every
cell of release 1.1 in place:

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 42

   * - function
     - clock
     - flops
     - gates
   * - TILE_MASK bit, each of 12
     - ``hclk``
     - 1
     - AO22 for the next state (or NAND2 and OAI21), INV for Q, AO22 that
       drives ``ahb_hrdata[i]`` from the old value with a tie-high input (or
       two NAND2), NOR2 into the error event term of the TILE_ERROR bit
   * - address decode, write and read select, ``ERROR`` of 0x014
     - ``hclk``
     - 1
     - about 11
   * - core copy bit, each of 12
     - ``clk``
     - 1
     - AOI22 of the capture and TILE_MASK's QN against the hold and its own
       QN
   * - lane flag and fields, each of 2 lanes
     - ``clk``
     - 0
     - 6 INV for the mask bits of the lane, 3 AOI22 over the phase pairs,
       NAND2, INV and NAND2 for the flag, INV and NOR2 for each of bits 23
       and 31

That is 13 flops and about 59 gates on ``hclk`` (24 AO22, 13 INV, 12 NOR2),
and 12 flops and about 45 gates on ``clk`` (18 AOI22, 19 INV, 4 NAND2, 4
NOR2, and the capture's inverse). Against the spares:

.. list-table::
   :header-rows: 1
   :widths: 30 23 23 24

   * - resource
     - needed
     - spare groups
     - spare
   * - ``hclk`` flops
     - 13
     - 5 near the AHB registers
     - 20
   * - ``clk`` flops
     - 12
     - 3 near the merge, 4 in the spine, 2 south
     - 12, 16, 8
   * - ``hclk`` gates
     - about 59
     - 5
     - 90
   * - ``clk`` gates
     - about 45, 32 of them at the lanes
     - 3 near the merge, 4 in the spine
     - 54, 72

The counts fit. The type that binds is AO22 on ``hclk`` (24 needed, two or
three in each group), so the ECO stage will take the NAND2 forms for some
bits, or gates from the spine groups if they reach the AHB registers. The
core copy's 12 flops use every flop near the merge.

Left for the ECO stage
----------------------

The stage has since been written; its record is ``runs/eco_tile_mask_stage.rst``.
The list below is as it stood after this run.

- The stage itself: copy release 1.1's routed DEF to
  ``build/ecf_top_eco/0_start.def``, connect the spare cells by script,
  route the touched nets again on M2 to M7, and write ``6_final.def``,
  ``6_final.gds`` and the netlist. ``signoff/ecf_top_eco.toml`` names these
  paths and keeps ports, pins, pin order, outline, placement and the base
  layers, with the grid above M7 frozen.
- Timing of the lane flag into ``clu_data`` and of TILE_MASK's QN into the
  core copy (bounded by one core period in the patched SDC), on extracted
  wires from wherever the spares sit.
- Scan: the spare flops join no chain unless the stage stitches them, and
  ``make scan-sim`` must still pass on the ECO netlist.
- Equivalence of the ECO netlist with the patched RTL, gate simulation, and
  the full sign-off of ``signoff/ecf_top_eco.toml``. The lock check could not
  run here (no locked copy beside the clone), and the ECO's configuration
  includes ``signoff/ecf_top.limits.toml`` under its own name.
