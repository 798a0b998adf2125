Release 1.2
===========

Run ``release_4`` is ``make signoff-eco THREADS=8`` on a clean clone of
commit 06af0a9 in the project's folder with an empty build folder, started
at 03:48 and ended at 04:45. It rebuilt release 1.1's tile and top, ran the
tile's full sign-off, synthesized the patched top, ran the ECO stage on
release 1.1's routed top, merged its GDS, ran the full sign-off of the
ECO's configuration and then ``make eco-checks``. Its tile, release 1.1
top and ECO top equal runs ``ecf_tile_route_4``, ``ecf_top_route_37`` and
``ecf_top_eco_route_6`` in every line of their DEF, and the ECO took the
same cells for the same functions.

.. code-block:: text

   SIGNOFF PASS ecf_tile: 28 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS ecf_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   MAKE_EXIT 0

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``ecf_tile``
     - ``ecf_top_eco``
   * - setup, SS ``func``
     - +39.0 ps
     - +33.7 ps
   * - hold, worst corner
     - +9.8 ps (FF)
     - +20.2 ps (FF)
   * - static IR drop, worst rail
     - 0.35% (share 1%)
     - 1.59% (share 2%)
   * - lines and branches covered
     - 100%, 100%
     - 99.5%, 99.2%
   * - mutants caught
     - 96.7%
     - 90%
   * - power on the workload, TT
     - 9.34 mW
     - 131.7 mW, the tiles included
   * - cells after the last change
     - 30,201, of them 304 spares
     - 30,334, 170 of the 308 spares in use, 35 added buffers
   * - cells added, removed, moved, resized
     - not an ECO
     - 35, 0, 0, 0
   * - nets rerouted
     - not an ECO
     - 642
   * - die area
     - 7,652.8 um2 (at most 7,653)
     - 146,954.7 um2 (at most 148,460)

The ECO's ``frozen`` check kept ports, pins, pin order, outline, placement
and the layers V7, M8, V8 and M9, and its ``record`` check found every
figure of ``runs/signoff.csv`` (written by ``ecf_top_eco_signoff_5``)
measured again within its tolerance.

``make eco-checks`` passed: the twelve bench runs on the patched RTL and on
the ECO netlist, the two mask runs failing on release 1.1's RTL and
netlist, release 1.1's eleven runs on its own RTL, the four-state run,
equivalence of the ECO netlist with the patched RTL, the scan shift through
the tile's 20 chains and the top's 253 (longest 391 flops), flat timing
(SS ``func`` +34.2 ps and hold +21.4 ps, FF ``func`` +208.1 ps and hold
+9.9 ps, ``shift`` met at both corners), the loop report (+154.9 ps in every
instance), the workload (five six-cycle passes a region, latency 48, no
mismatch), the mutant proofs and the tile output check in all twelve runs.

``make eco-handoff eco-model-check THREADS=8`` then ran in the same clone
(04:45 to 04:47). It wrote every hand-off view of the ECO top and of release
1.1's tile under ``build/handoff_eco`` with a manifest of commit 06af0a9,
and the model check left none of the 3,192 figures of the top and none of
the 394 of the tile unexplained at SS, TT and FF.

``make eco-figures`` (target figures and the scan enable report) was not
part of commit 06af0a9; it ran on route_6 in the working build, whose DEF
equals this run's: top skew 45.0 ps at SS and 29.6 ps at FF, SLVT 8.9% of
the top's cells, widest channel 9.45 um, scan enable 518.2 ps after the
tester's change at the top's flops and 690.0 ps flat.

``signoff run signoff/ecf_top_eco.toml --release`` then ran from the same
clone (04:47 to 05:12) and passed, with the release bars and the
comparison with ``runs/signoff.csv`` of commit 06af0a9:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ecf_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

``signoff run signoff/ecf_tile.toml --release`` ran last from the same
clone (05:17 to 05:42) and passed as well (record 18 of 18, SIGNOFF PASS
with 28 checks).
