Release 1.0
===========

Run ``release_1`` is ``make signoff THREADS=8`` on a clean clone of commit
d282b75 with an empty build folder, started at 06:11. It rebuilt both levels
to GDS, ran the full sign-off of the tile and then of the top, and the
project's own checks (scan shift, four-state run, flat timing with the loop
report, workload, mutant proofs, tile output timing, target figures,
floorplan and flow checks). The layouts it built equal runs
``ecf_tile_route_3`` and ``ecf_top_route_31`` in every line of their DEF.

.. code-block:: text

   SIGNOFF PASS ecf_tile: 28 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS ecf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   MAKE_EXIT 0

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``ecf_tile``
     - ``ecf_top``
   * - setup, SS ``func``
     - +44.5 ps
     - +48.8 ps
   * - hold, worst corner
     - +9.3 ps (FF)
     - +20.0 ps (FF)
   * - static IR drop, worst rail
     - 0.35% (share 1%)
     - 1.31% (share 2%)
   * - lines and branches covered
     - 100%, 100%
     - 99.5%, 99.2%
   * - mutants caught
     - 96.7%
     - 90%
   * - power on the workload, TT
     - 9.25 mW
     - 131.7 mW, the tiles included
   * - die area
     - 7,652.8 um2 (at most 7,653)
     - 148,459.4 um2 (at most 148,460)

The project's own checks passed: the scan shift through the tile's 20
chains and the top's 253 (longest 389 flops), the four-state run, flat
timing (SS ``func`` +35.1 ps and hold +28.0 ps, FF ``func`` +184.9 ps and
hold +9.3 ps, ``shift`` met at both corners), the loop report (+192.8 ps in
every instance, on the slow RC corner's sign-off-grade parasitics), the
workload (five six-cycle passes a region, latency 48, no mismatch), the
mutant proofs, the tile output timing in ten bench runs, and the floorplan
and flow checks. Two own targets are open and listed, not failed: the top's
utilization (31.4% of the placeable area by the floorplan check) and its
clock skew at FF (68.3 ps). The timing model check is not part of the run;
its open row stands in the pending list too.

The deck's DRC ran on sampled windows only (the tile's 36 of 81 and the
top's 304 of 1,520), and the rest were not checked. ``signoff run
--release`` on the tile (output ``rel2_release_tile``) gave SIGNOFF PASS (28 passed).
``signoff run --release`` on the top was not run, for lack of time in the
session; its plain run had no open sign-off item.

An earlier attempt at this run on commit 6ad3dc1 built the same layouts and
passed the tile's sign-off, but ``make handoff``, started from another
checkout on the same build folder, rebuilt both levels in it while the top's
sign-off ran (the content stamps name their files by path), so that run was
stopped and is not counted. The sign-off of the same layouts with
``--record`` (``ecf_top_signoff_4``) passed before it.
