Tile routing: hold on extracted wires
=====================================

The first routed tile went through global routing with no overflow (26.9% of
the M2 to M6 tracks in use, the tightest gcell at 92% of what detailed routing
can fill), repair on global routes, and detailed routing, which ended with no
violations after five iterations. On extracted wires setup was met by 40 ps at
SS, but hold failed at FF:

.. code-block:: text

   Startpoint: scan_in[17] (input port clocked by clk)
   Endpoint: u_store.g_bank[1].g_slot[0].slot_data[90]$_DFF_P_
   Corner: fast
     ...
     117.6   data arrival time
     120.6   data required time
      -3.0   slack (VIOLATED)

Diagnosis
---------

Hold had been repaired to 8 ps on global routes, but the extracted wires of
the short scan and input paths came out faster than their estimates. The
failing paths were the scan input ports and a few chain links, where a single
hold cell stands between a port or a QN and the next SI.

Fix
---

A repair stage (``6_final``) was added on the routed database. It extracts
the wires, repairs setup and then hold to the same margins, places the new
cells around the routed ones, routes again only the nets that the repair
touched, and then adds the fillers. The first such run added 439 hold cells
and routed clean after three iterations.

.. list-table::
   :header-rows: 1

   * - figure, extracted
     - routed, no repair
     - after the repair stage
   * - setup WNS, SS (ps)
     - 40.1
     - 40.1
   * - hold WNS, FF (ps)
     - -3.0
     - 8.6
   * - router violations
     - 0
     - 0
   * - cells (without fillers)
     - 29,284
     - 29,723
   * - utilization
     - 71.7%
     - 72.2%

Sign-off on the repaired layout read setup +46.1 ps and hold +9.4 ps, and
passed placement, grid, routing, DRC, LVS, equivalence, clocks, electrical,
corners and all timing checks. The checks that run the testbench (bench,
coverage, mutants, gate-level simulation, power and IR drop) did not run,
because the bench's file list lacked its package, and the sign-off record was
still missing.
