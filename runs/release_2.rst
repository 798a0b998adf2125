Release run 2
=============

Run ``release_2`` is ``make signoff THREADS=8`` on a clean clone of commit
e80686a with an empty build folder, started at 16:56 and ended at 17:59. It
rebuilt both levels to GDS, ran the full sign-off of the tile and then of
the top, and the project's own checks. The layouts it built equal runs
``ecf_tile_route_3`` and ``ecf_top_route_33`` in every line of their DEF.

.. code-block:: text

   SIGNOFF PASS ecf_tile: 28 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS ecf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   FLOW CHECK PASS
   MAKE_EXIT 0

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``ecf_tile``
     - ``ecf_top``
   * - setup, SS ``func``
     - +44.5 ps
     - +37.9 ps
   * - hold, worst corner
     - +9.3 ps (FF)
     - +20.1 ps (FF)
   * - static IR drop, worst rail
     - 0.35% (share 1%)
     - 1.60% (share 2%)
   * - lines and branches covered
     - 100%, 100%
     - 99.5%, 99.2%
   * - mutants caught
     - 96.7%
     - 90%
   * - power on the workload, TT
     - 9.25 mW
     - 130.6 mW, the tiles included
   * - die area
     - 7,652.8 um2 (at most 7,653)
     - 146,954.7 um2 (at most 148,460)

The project's own checks passed: the scan shift through the tile's 20
chains and the top's 253 (longest 389 flops), the four-state run over ten
crossings, flat timing (SS ``func`` +37.8 ps and hold +28.0 ps, FF
``func`` +209.2 ps and hold +9.3 ps, ``shift`` met at both corners), the
loop report (+192.8 ps in every instance, on the slow RC corner's
sign-off-grade parasitics), the workload (five six-cycle passes a region,
latency 48, no mismatch), the mutant proofs, the tile output timing in the
bench's runs, the own target figures (top skew 46.0 ps at SS and 27.1 ps at
FF, SLVT 9.5% of the top's cells, widest channel 9.99 um), and the floorplan
checks (top utilization 62.7% after routing) and flow checks. The timing
model check is not part of the run; its open row stands in the pending
list.

``signoff run --release`` then ran from the same clone on both levels
(outputs ``rel3_release_tile`` and ``rel3_release_top``), with the release
bars and the comparison with ``runs/signoff.csv``::

  PASS  record       18 of 18 items passed
  SIGNOFF PASS ecf_tile: 28 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, faults
  PASS  record       19 of 19 items passed
  SIGNOFF PASS ecf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The deck's DRC ran on sampled windows only (the tile's 36 of 81 and the
top's 304 of 1,520), in the plain and the release runs alike, and the rest
were not checked.

An earlier attempt at this run, in a clone outside the project's folder,
rebuilt the same tile and passed its sign-off with the lock check not
applicable, because the specification's lock could not be found from there.
It was stopped, and is not counted.
