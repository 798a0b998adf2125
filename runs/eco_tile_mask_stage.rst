ECO stage of the tile mask
==========================

Release 1.2's TILE_MASK is built on a copy of release 1.1's routed top (run
``ecf_top_route_36``) by ``flow/ecf_top_eco_tile_mask.tcl``, which ``make
eco-route`` runs into ``build/ecf_top_eco``. The stage connects spare cells
only: no cell is added, removed, moved or resized. It then destroys the wires
of every net whose pins changed, routes them again on M2 to M7, and writes
``6_final.odb``, ``.def``, ``.v``, the layout's SDC for both modes and a map
of the spare flops to the registers of the patched RTL. ``make eco-gds``
merges the GDS as the top's flow does. All figures below come from the last
iteration of the script (run ``ecf_top_eco_route_4``) unless a row names
another.

The result is equivalent to the patched RTL, passes the patched bench and
the scan shift on its netlist, meets setup and hold at SS and FF, and keeps
every [frozen] item of ``signoff/ecf_top_eco.toml``. It breaks the slew
limit on 58 pins beyond release 1.1's own, because the spare groups beside
the AHB-Lite registers and the merge run out, so it is not a release.

Spare cells
-----------

The patch needs 25 registers and, in the spare cells' gate types, about 140
gates: the gate types have no AND or OR besides AO22 (three a group), so most
functions are built from inverting gates. The spares' x1 gates cannot drive
the nets that reach many bits or a far group, so the capture enable, its
complement, the write, hold and read selects and the three mask bits sent
east each go through a spare BUFx4. The eight west groups hold
128 gates and 8 buffers. Every one of them is used except four of their 36
INVx2, and the address decode of 0x014 (12 gates) and the next state and
error gate of TILE_MASK bits 9 to 11 (6 gates) had to go to the spine groups
0 and 1, 45 and 138 um east of the strip.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 10 10 10 10 10 10 8

   * - group
     - SDFH
     - NAND2
     - NOR2
     - INV
     - AOI21
     - OAI21
     - AOI22
     - AO22
     - BUF
   * - west_hclk_0 to 2, west_clk_0 to 2 (each)
     - 4
     - 4
     - 3
     - 2
     - 1
     - 1
     - 1
     - 3
     - 1
   * - west_hclk_3
     - 1
     - 4
     - 3
     - 2
     - 1
     - 1
     - 1
     - 3
     - 1
   * - west_hclk_4
     - 0
     - 4
     - 3
     - 1
     - 1
     - 1
     - 1
     - 3
     - 1
   * - spine_clk_0
     - 0
     - 4
     - 3
     - 1
     - 1
     - 1
     - 1
     - 3
     - 0
   * - spine_clk_1
     - 0
     - 0
     - 3
     - 0
     - 0
     - 0
     - 0
     - 1
     - 0
   * - all (of 308)
     - 25
     - 36
     - 30
     - 16
     - 9
     - 9
     - 9
     - 28
     - 8

The 13 fabric-clock flops (TILE_MASK and its data-phase select) and the 12
core-copy flops keep their clock, scan enable and chain. ``eco_cells.rpt``
lists each spare with the function that it took, and ``eco_registers.map``
the register that each spare flop holds.

Iterations
----------

The script allocates each function to the first group in its list that
still has a suitable gate, with simpler functions taken by wider gates
(an AOI21 with B tied low is a NAND2). The first iteration took gates by type
across all groups, so that the core copy's multiplexers landed in the spine
and on release 1.1's capture net, whose BUFx2 and INVx1 then drove 18 more
loads at 384 and 515 ps. The second hung the multiplexers on two spare
BUFx4. The third placed each multiplexer in its flop's group, the bits 23
and 31 gates first beside their registers, and the decode in the spine; the
selects and the bits' next state that it also sent there missed the AHB-Lite
input budget. The fourth kept the selects in the west strip behind spare
BUFx4, sent only the decode and bits 9 to 11 east, and took phase 2 of the
lanes behind its release buffer (``load_slew46722``), whose flop QN had lost
19 ps to phase_active[2] to clu_data[49].

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 46

   * - run
     - SS setup (ps)
     - SS TNS (ps)
     - worst path
   * - ``ecf_top_route_36`` (start, patched SDC)
     - +20.4
     - 0
     - unchanged by the ECO
   * - ``ecf_top_eco_route_1``
     - -417.6
     - -4,405.1
     - u_config.u_run_sync.stage2 to a core-copy flop
   * - ``ecf_top_eco_route_2``
     - -242.6
     - -806.6
     - the same, through a four-gate multiplexer in the spine
   * - ``ecf_top_eco_route_3``
     - -196.3
     - -450.1
     - hresetn to TILE_MASK bit 5
   * - ``ecf_top_eco_route_4``
     - +20.4
     - 0
     - unchanged by the ECO

Each iteration ran the whole stage in under 30 s at two threads; detailed
routing of the 244 touched nets took 2 s and ended with 0 violations.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - check
     - result on ``ecf_top_eco_route_4``
   * - stage timing, extracted, patched SDC with the copy flops
     - func SS setup +20.4 ps, hold +48.5 ps; FF setup +197.8 ps, hold
       +20.1 ps; shift SS hold +45.9 ps, FF hold +20.0 ps
   * - sign-off ``slack``, ``routing``, ``crossings``, ``frozen``
     - pass: 36 of 36 slack items (setup, hold and the others in both modes
       at SS, TT and FF on extracted parasitics), 6 of 6, 7 of 7 and 10 of
       10 (run ``ecf_top_eco_signoff_2``)
   * - sign-off ``electrical``
     - fail: 62 pins over the slew limit and 4 over the load limit at SS
   * - ``make eco-equiv`` (patched RTL against the ECO netlist)
     - EQUIVALENT, mode replace with free registers, scan_en held at 0; a
       copy with write data bit 2 on TILE_MASK bit 1 is NOT-EQUIVALENT
   * - ``make eco-gate`` (patched bench, ECO netlist, tiles as RTL)
     - 12 passed, 0 failed
   * - ``make eco-gate-release-check`` (release 1.1's netlist)
     - ``registers`` and ``tile_mask`` fail as they must
   * - ``make scan-sim-top`` on the ECO netlist
     - PASS, 253 chains, longest 391 flops, 96 pattern bits each
   * - GDS merge
     - 290,448 via instances, no empty cell
   * - sign-off ``frozen`` and the ECO goals
     - ports, pins, pin order, outline, placement, base layers, V7, M8, V8
       and M9 unchanged; cells_added, cells_removed, cells_moved and
       cells_resized 0; nets_rerouted 526
   * - electrical (stage session, SS)
     - 64 slew and 4 load misses, of which release 1.1's database shows 6
       slew misses (scan chain delay cells) in the same session

Without the map the equivalence check found no relation between the spare
flops and the RTL's registers and ended without an answer (exit 2), also in
mode reset with both resets named. The map renames the spare flops in the
checker's copy of the netlist after the synthesized registers, so that the
synthesis stages guide the proof.

Electrical limits
-----------------

Sign-off (run ``ecf_top_eco_signoff_2``, ``--only
frozen,slack,electrical,clocks,routing,crossings``) reads:

.. code-block:: text

   FAIL  electrical   1 of 13 items passed, 225 s
           fail slew/func/SS: 62 pins over; worst _09224_/A1 1.136 ns (at most 0.32), _09227_/A1 0.911 ns (at most 0.32)
           fail capacitance/func/SS: 4 pins over; worst spare_spine_clk_1_nor2_1/Y 64.51 fF (at most 46.08), input19/Y 29.57 fF (at most 23.04)

The misses are on nets that cross to the spine groups or that a spare x1
gate drives along the strip (stage session, SS):

.. code-block:: text

   _09224_/A1                 320.00 1136.21 -816.21 (VIOLATED)   error gate of bit 10, in spine_clk_1
   spare_spine_clk_1_nor2_0/A 320.00  734.37 -414.37 (VIOLATED)   inverted reset into spine_clk_1
   input19/Y                  320.00  689.69 -369.69 (VIOLATED)   HWDATA[11] port buffer, to spine_clk_1
   spare_west_hclk_4_inv_0/Y  320.00  559.15 -239.15 (VIOLATED)
   u_ahb_regs.error_wait/D    320.00  432.05 -112.05 (VIOLATED)   decode output from spine_clk_0
   _09149_/A                  320.00  409.24  -89.24 (VIOLATED)   release 1.1 gate whose net now reaches the spine

The spares near the AHB-Lite registers, the configuration and the merge
therefore carry the function and its timing but not the slew and load
limits. Closing them needs drive that no spare has left: about eight BUFx4
or INVx4 cells in the west strip (one on each net that reaches the spine,
and on the port buffers of HWDATA[10] and [11]), which is a functional ECO
with new cells in the strips and placement kept. That round has not been
written, and neither the full sign-off of ``signoff/ecf_top_eco.toml`` nor
the flat timing through the tiles was run.
