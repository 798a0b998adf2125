ECO stage of the tile mask
==========================

Release 1.2's TILE_MASK is built on a copy of release 1.1's routed top by
``flow/ecf_top_eco_tile_mask.tcl``, which ``make eco-route`` runs into
``build/ecf_top_eco``. The stage builds the logic from spare cells, adds
buffers on its own nets where the spares cannot drive them, destroys the
wires of every net whose pins changed, routes them again on M2 to M7, and
writes ``6_final.odb``, ``.def``, ``.v``, the layout's SDC for both modes
and a map of the spare flops to the registers of the patched RTL. ``make
eco-gds`` merges the GDS as the top's flow does.

The stage was developed on run ``ecf_top_route_36``. The spare cells alone
(run ``ecf_top_eco_route_4``) carry the function and its timing but break
the slew and load limits, so run ``ecf_top_eco_route_5`` is a functional
ECO: 35 buffers are added in the strips, and no cell of release 1.1 is
moved, resized or removed apart from fillers. The same script on release
1.1's own routed top, run ``ecf_top_route_37``, is run
``ecf_top_eco_route_6``, the layout of release 1.2, which gives SIGNOFF
PASS (see the last sections). The figures of the sections up to
Iterations come from route_5 unless a row names another run. Route_6 takes
the same 170 spare cells for the same functions and adds the same 35
buffers at the same places.

Spare cells
-----------

The patch needs 25 registers and, in the spare cells' gate types, about 140
gates. The types have no AND or OR besides AO22 (three a group), so most
functions are built from inverting gates. The spares' x1 gates cannot drive
the nets that reach many bits or a far group, so the capture enable, its
complement, the write, hold and read selects and the three mask bits sent
east each go through a spare BUFx4. The eight west groups hold 128 gates and
8 buffers. Every one of them is used except four of their 36 INVx2, and the
address decode of 0x014 (12 gates) and the next state and error gate of
TILE_MASK bits 9 to 11 (6 gates) had to go to the spine groups 0 and 1, 45
and 138 um east of the strip.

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
lists each spare with the function that it took, and the added buffers,
and ``eco_registers.map`` the register that each spare flop holds.

Iterations
----------

The script allocates each function to the first group in its list that
still has a suitable gate, with simpler functions taken by wider gates (an
AOI21 with B tied low is a NAND2). The first iteration took gates by type
across all groups, so that the core copy's multiplexers landed in the spine
and on release 1.1's capture net, whose BUFx2 and INVx1 then drove 18 more
loads at 384 and 515 ps. The second hung the multiplexers on two spare
BUFx4. The third placed each multiplexer in its flop's group, the bits 23
and 31 gates first beside their registers, and the decode in the spine; the
selects and the bits' next state that it also sent there missed the AHB-Lite
input budget. The fourth kept the selects in the west strip behind spare
BUFx4, sent only the decode and bits 9 to 11 east, and took phase 2 of the
lanes behind its release buffer (``load_slew46722``), whose flop QN had lost
19 ps to phase_active[2] to clu_data[49]. It met timing, and sign-off read
62 pins over the slew limit and 4 over the load limit at SS, on nets that
cross to the spine groups and on release 1.1's port buffers of HWDATA[10]
and [11] that now reach them:

.. code-block:: text

   FAIL  electrical   1 of 13 items passed, 225 s
           fail slew/func/SS: 62 pins over; worst _09224_/A1 1.136 ns (at most 0.32), _09227_/A1 0.911 ns (at most 0.32)
           fail capacitance/func/SS: 4 pins over; worst spare_spine_clk_1_nor2_1/Y 64.51 fF (at most 46.08), input19/Y 29.57 fF (at most 23.04)

No spare drive was left near them, so the fifth iteration repairs the ECO's
nets alone: every other net and every cell is held, the fillers of the west
strip and of 50 um around each of the two spine groups are taken out, the
resizer inserts buffers, and the detailed placer legalizes them with every
other cell locked before the fillers go back. With a slew margin of 10% the
extracted wires still left 7 pins up to 37 ps over, so the margin is 30%.
The resizer also shifted eight neighbours of its buffers by a site or two,
so every placed cell is put back before the buffers are legalized. That
added 35 buffers (28 BUFx2, 5 BUFx3, 2 BUFx5; 21 in the west strip and 14 in
the spine) on 28 nets.

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 12 38

   * - run
     - SS setup (ps)
     - SS TNS (ps)
     - slew misses at SS
     - worst path or note
   * - ``ecf_top_route_36`` (start, patched SDC)
     - +20.4
     - 0
     - 6
     - the six are scan chain delay cells of release 1.1
   * - ``ecf_top_eco_route_1``
     - -417.6
     - -4,405.1
     -
     - u_config.u_run_sync.stage2 to a core-copy flop
   * - ``ecf_top_eco_route_2``
     - -242.6
     - -806.6
     -
     - the same, through a four-gate multiplexer in the spine
   * - ``ecf_top_eco_route_3``
     - -196.3
     - -450.1
     -
     - hresetn to TILE_MASK bit 5
   * - ``ecf_top_eco_route_4``
     - +20.4
     - 0
     - 64
     - spare cells only
   * - ``ecf_top_eco_route_5``
     - +31.8
     - 0
     - 6
     - 35 buffers added

Setup and slew are the stage's own figures on extracted wires. Each
iteration ran the whole stage in under a minute at two threads; detailed
routing of the touched nets took a few seconds and ended with 0 violations.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - check
     - result on ``ecf_top_eco_route_5``
   * - stage timing, extracted, patched SDC with the copy flops
     - func SS setup +31.8 ps, hold +45.4 ps; FF setup +205.3 ps, hold
       +20.1 ps; shift SS hold +45.9 ps, FF hold +19.6 ps
   * - stage electrical, SS
     - 6 slew and 0 load misses, the six of release 1.1 (64 and 4 on
       ``ecf_top_eco_route_4``)
   * - ``make eco-equiv`` (patched RTL against the ECO netlist)
     - EQUIVALENT, mode replace with free registers, scan_en held at 0. On
       route_4 a copy with write data bit 2 on TILE_MASK bit 1 was
       NOT-EQUIVALENT.
   * - ``make eco-gate`` (patched bench, ECO netlist, tiles as RTL)
     - 12 passed, 0 failed
   * - ``make eco-gate-release-check`` (release 1.1's netlist)
     - ``registers`` and ``tile_mask`` fail as they must
   * - ``make scan-sim-top`` on the ECO netlist
     - PASS, 253 chains, longest 391 flops, 96 pattern bits each
   * - GDS merge
     - 291,738 via instances, no empty cell
   * - sign-off ``frozen`` and the ECO goals (run ``ecf_top_eco_signoff_3``)
     - ports, pins, pin order, outline, placement, V7, M8, V8 and M9
       unchanged; cells_added 35, cells_removed, cells_moved and
       cells_resized 0; nets_rerouted 691
   * - sign-off timing and layout groups (run ``ecf_top_eco_signoff_4``)
     - slack 36 of 36, clocks 16 of 16, placement, structure, grid,
       crossings, routing and macros pass; electrical fails on release 1.1's
       six pins alone (below)

Without the map the equivalence check found no relation between the spare
flops and the RTL's registers and ended without an answer (exit 2), also in
mode reset with both resets named. The map renames the spare flops in the
checker's copy of the netlist after the synthesized registers, so that the
synthesis stages guide the proof.

With spare cells alone, sign-off's ``frozen`` passed with all six kept
items, including the base layers (a metal-only change), with cells_added,
cells_removed, cells_moved and cells_resized at 0 and 526 nets rerouted (run
``ecf_top_eco_signoff_1``, on route_4 before its inverted reset was split
three ways), and on route_4 ``slack`` (36 of 36), ``routing`` and
``crossings`` passed (run ``ecf_top_eco_signoff_2``). Route_5 is no longer
metal-only, so ``signoff/ecf_top_eco.toml`` keeps ports, pins, pin order,
outline and placement, excepts the fillers and the added buffers with a
reason, and allows 35 added cells.

Sign-off of route_5
-------------------

Run ``ecf_top_eco_signoff_4`` is ``signoff run signoff/ecf_top_eco.toml
--only slack,electrical,routing,crossings,structure,placement,clocks,macros,grid
-j 2``, which took 13 minutes. The only miss is release 1.1's own: the same six pins of scan chain
delay cells, at the same slews, that the stage session reads on
``ecf_top_route_36``.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 228 s
           fail slew/func/SS: 6 pins over; worst chain_port_52/A 0.3392 ns (at most 0.32), chain_delay_4716703/Y 0.3369 ns (at most 0.32)
           fail slew/shift/SS: 6 pins over; worst chain_port_52/A 0.3392 ns (at most 0.32), chain_delay_4716703/Y 0.3369 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 228 s

Release 1.2 on release 1.1's top
--------------------------------

Run ``ecf_top_eco_route_6`` is ``make eco-synth eco-route eco-gds eco-equiv
THREADS=8`` on the build of release 1.1, whose routed top is run
``ecf_top_route_37``. Route 37 differs from route 36 only in the last
repair of release 1.1, which mended the six slew pins above. The stage
took 28 seconds, and its detailed route of the touched nets ended with 0
violations.

.. code-block:: text

   eco: 35 buffers added, 23171 fillers taken out
   eco: 170 spare cells used, 279 nets touched
   cells 30334 without taps and fillers, 3665.2 um2 in 5951.5 um2 of strips, 61.6%
   func slow wns 31.9 ps tns 0.0 ps hold 45.4 ps
   func fast wns 205.3 ps tns 0.0 ps hold 20.2 ps
   shift slow wns 6242.5 ps tns 0.0 ps hold 45.9 ps
   shift fast wns 7027.8 ps tns 0.0 ps hold 20.2 ps

The fillers are taken out of the west strip and of 50 um around the two
spine groups so that the buffers can be legalized, and the strips are
filled again before routing. The equivalence check with the patched RTL
passed (EQUIVALENT, scan_en held at 0, 25 spare flops renamed by the
register map).

Run ``ecf_top_eco_signoff_5`` is ``signoff run signoff/ecf_top_eco.toml
--record`` on route_6. It took 24.6 minutes and passed every check. A first
start without ``--record`` was stopped after a minute and restarted with
it.

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 75 s
   PASS  electrical   13 of 13 items passed, 62 s
   PASS  slack        36 of 36 items passed, 63 s
   PASS  equiv        6 of 6 items passed, 64 s
   PASS  drc          3 of 3 items passed, 1469 s
           note: the deck ran on 304 of the die's 1520 windows; --seed draws others
   PASS  goals        10 of 10 items passed
   SIGNOFF PASS ecf_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``ecf_top_signoff_9`` (release 1.1)
     - ``ecf_top_eco_signoff_5``
   * - cells added, removed, moved, resized
     - not an ECO
     - 35, 0, 0, 0
   * - nets rerouted
     - not an ECO
     - 642
   * - ports, pins, pin order, outline, placement, V7 to M9
     - not an ECO
     - unchanged
   * - setup, SS ``func``
     - +33.7 ps
     - +33.7 ps
   * - hold, FF
     - +20.2 ps
     - +20.2 ps
   * - worst slew at SS, limit 320 ps
     - 309.2 ps (``chain_port_7/A``)
     - 309.2 ps (``chain_port_7/A``)
   * - static IR drop, VDD and VSS
     - 1.59% and 1.15%
     - 1.59% and 1.16%
   * - power on the workload, TT
     - 131.7 mW
     - 131.7 mW
   * - synthesized cells of the top
     - 7,311
     - 7,427
   * - placed cells
     - 30,299
     - 30,334
   * - wire length
     - 651,463 um
     - 661,120 um
   * - timed endpoints
     - 18,040
     - 18,090
   * - mutants caught, all and control
     - 90%, 90%
     - 90%, 90%
   * - lines and branches covered
     - 99.5%, 99.2%
     - 99.5%, 99.2%

The nets rerouted count every net whose wires differ from the start, more
than the 279 that the stage touched, because the router also moves wires
of neighbours where it makes room. The mutant survivors are release 1.1's
five, on lines that the patch does not change.

Checks on route_6
-----------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - command
     - result
   * - ``make eco-flat-timing`` (run ``flat_eco_1``)
     - SS ``func`` setup +34.2 ps, hold +21.4 ps; FF ``func`` setup
       +208.1 ps, hold +9.9 ps; ``shift`` met at both corners; loop report
       +154.9 ps in each of the twelve tile instances
   * - ``make eco-scan-sim``
     - PASS, the tile's 20 chains and the top's 253 (longest 391 flops),
       96 pattern bits each
   * - ``make eco-workload`` (patched RTL and bench)
     - PASS, five six-cycle passes a region, latency 48, no mismatch
   * - ``make eco-gate`` and ``make eco-gate-release-check``
     - 12 of 12 runs pass on the ECO netlist; ``registers`` and
       ``tile_mask`` fail on release 1.1's netlist, as they must
   * - ``make eco-bench``, ``eco-bench-unpatched-check``,
       ``eco-bench-release``, ``eco-xprop``
     - 12 of 12 on the patched RTL; the two mask runs fail on release 1.1's
       RTL; release 1.1's 11 runs pass on its own RTL; the four-state run
       passes
   * - ``make eco-mutant-proof`` (patched RTL)
     - the four survivors of release 1.1 are proven equal at the ports, and
       the two inversions that must show differ
   * - ``make eco-tile-passes`` (patched RTL and bench)
     - 12 of 12 runs, no word outside its pass at the tile ports
   * - ``make eco-figures``
     - top skew 45.0 ps at SS and 29.6 ps at FF (limit 60 ps), mean
       arrival 525.5 and 338.5 ps, SLVT 8.9% of the top's 30,334 cells,
       widest channel 9.45 um; scan enable trees pass at SS and FF, 518.2 ps
       after the tester's change at the top's flops and 690.0 ps flat

``runs/ecf_top_eco.png`` shows the west strip and the spine of route_6, with
the wires left out: the spare cells that the ECO took are highlighted in
green and the added buffers in yellow (``make eco-image``).

Left open
---------

DRC ran on sign-off's sampled windows only, as for release 1.1, so the
windows that hold the ECO's cells may not all have been checked. A second
draw (run ``ecf_top_eco_drc_2``, ``signoff run signoff/ecf_top_eco.toml
--only drc --seed 2``, 26 minutes) passed on another 304 of the 1,520
windows; how many windows the two draws share was not counted. The
workload bench probes the tiles' RTL hierarchy, so it runs on the patched
RTL, not on the ECO netlist, whose own workload run is ``eco-gate-workload``.
