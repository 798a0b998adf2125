Release 1.1
===========

Run ``release_3`` is ``make signoff THREADS=8`` on a clean clone of commit
bf133f5 in the project's folder with an empty build folder, started at 00:22
and ended at 01:30. It rebuilt both levels to GDS, ran the full sign-off of
the tile and then of the top, and the project's own checks. The layouts it
built equal runs ``ecf_tile_route_4`` and ``ecf_top_route_37`` in every line
of their DEF, and its sign-off figures equal those of ``ecf_tile_signoff_4``
and ``ecf_top_signoff_9`` but for the bench's run time.

.. code-block:: text

   SIGNOFF PASS ecf_tile: 28 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS ecf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   TARGETS PASS tile floorplan, placed, routed; top placed, routed
   FLOW CHECK PASS
   SCAN ENABLE PASS (tile, top and flat, at SS and FF)
   MAKE_EXIT 0

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``ecf_tile``
     - ``ecf_top``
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
   * - cells after the last repair
     - 30,201, of them 304 spares
     - 30,299, of them 308 spares
   * - die area
     - 7,652.8 um2 (at most 7,653)
     - 146,954.7 um2 (at most 148,460)

The project's own checks passed: the scan shift through the tile's 20
chains and the top's 253 (longest 391 flops), the four-state run over ten
crossings, flat timing (SS ``func`` +34.2 ps and hold +21.4 ps, FF ``func``
+207.0 ps and hold +9.9 ps, ``shift`` met at both corners), the loop report
(+154.9 ps in every instance, on the slow RC corner's sign-off-grade
parasitics), the workload (five six-cycle passes a region, latency 48, no
mismatch), the mutant proofs, the tile output timing in the bench's eleven
runs (``reset_crossing`` among them again), the own target figures (top
skew 46.2 ps at SS and 27.5 ps at FF, SLVT 8.9% of the top's cells, widest
channel 9.45 um), the floorplan checks (tile 61.9% at the floorplan and
71.3% after the last repair, top 61.5% after routing), the flow checks and
the scan enable report (top 6 levels and 518.2 ps after the tester's change
at SS, 690.0 ps flat).

``make handoff model-check THREADS=4`` then ran in the same clone. It built
every hand-off view of both levels, and the model check compared each
timing view with its netlist timed plainly. The top's views pass at SS, TT
and FF (0 of 3,192 figures unexplained). The tile's leave 3, 2 and 1 of 394
figures unexplained at SS, TT and FF, all asking more time than the
database: setup at ``scan_in[1]`` +46.8 ps at SS, hold at ``in_data[2]``
+21.3, +18.6 and +16.5 ps and at ``scan_in[19]`` +15.4 and +14.6 ps. That
check stands open in ``signoff/pending`` (``model_check_tile``). The tile's
views are the ones its flow wrote for the top, so the cure found for the
top's views (writing them without the layout's sign-off aim) was not tried
on them within this release, because a change to them rebuilds the top.

``signoff run --release`` then ran from the same clone on both levels
(outputs ``rel4_release_tile`` and ``rel4_release_top``), with the release
bars and the comparison with ``runs/signoff.csv``. The clone's
``runs/signoff.csv`` was taken from commit d237952, which records the
sign-off of the same layouts (``ecf_tile_signoff_4``, ``ecf_top_signoff_9``)::

  PASS  record       18 of 18 items passed
  SIGNOFF PASS ecf_tile: 28 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, faults
  PASS  record       19 of 19 items passed
  SIGNOFF PASS ecf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Because of that file, the hand-off manifest of the clone reads commit
bf133f5 as modified. The design files are those of bf133f5.

The deck's DRC ran on sampled windows only (the tile's 36 of 81 and the
top's 304 of 1,520), in the plain and the release runs alike, and the rest
were not checked.

A first start of this run on commit 7233b38 was stopped after 17 minutes,
because the top's scan enable report had meanwhile failed on the same
layout in the working build (run 36's north strip holds no flop, and the
report listed a band that had no sink). The top's sign-off of run 36 then
failed on six slew pins, which run 37 mends (``runs/top_integration_1_1.rst``).
That first start is not counted.
