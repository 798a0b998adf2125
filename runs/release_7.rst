Release 1.5
===========

Run ``release_7`` is ``make signoff THREADS=8`` on a clean clone of commit
cddcb7b in the project's folder with an empty build folder, started at 00:54
and ended at 01:42, followed by ``make handoff model-check`` (ended 01:43).
The layout stages ran on their pinned thread counts (4 in the tile, 8 at the
top). The tile equals release 1.3's run ``ecf_tile_route_5`` and the top
equals run ``ecf_top_route_44`` in every line of their DEF.

.. code-block:: text

   SIGNOFF PASS ecf_tile: 28 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS ecf_top: 30 passed; not applicable: frozen, antenna, rebuilt,
   faults
   PASS  record       19 of 19 items passed, 0 s

The top's ``record`` compared its figures with the rows that
``ecf_top_signoff_13`` wrote to ``runs/signoff.csv`` on the same layout.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``ecf_tile``
     - ``ecf_top``
   * - setup, SS ``func``
     - +50.7 ps
     - +51.9 ps
   * - hold, worst corner
     - +11.9 ps (FF)
     - +3.1 ps (FF, crystal pin ``xtal_bx0[2]``)
   * - cell area, goal
     - 4,938.2 um2, at most 5,000
     - 3,286.4 um2, at most 3,420
   * - power on the workload, TT, goal
     - 9.31 mW, at most 9.34
     - 131.02 mW with the tiles, at most 131.7
   * - static IR drop, worst rail
     - 0.34% (share 1%)
     - 1.43% (share 2%)
   * - lines and branches covered
     - 100%, 100%
     - 99.5%, 99.2%
   * - mutants caught
     - 96.7%
     - 90%
   * - die area
     - 7,652.8 um2 (at most 7,653)
     - 147,033.6 um2 (at most 148,460)

The project's own checks in the same run all pass: the scan shift through
the 20 chains of the tile and the 253 of the top (longest 391 flops), the
four-state run from reset, flat timing, which now fails on negative slack
(SS ``func`` +48.8 / +14.5 ps, FF ``func`` +212.9 / +4.7 ps, ``shift`` met),
the loop report (+142.2 ps in every instance, +142.3 in tiles 0 and 1), the
workload (five passes of six cycles, latency 48, no mismatch), the mutant
proofs, the tile output check in all twelve bench runs, the target figures,
the scan enable report and the hold cell count (1,237 hold cells and 233
chain input delay cells at the top). ``make check-targets`` and ``make
check-flow`` pass with nothing open, and there is no ``signoff/pending``.

``make handoff model-check`` wrote the views of both levels, and the model
check leaves none of the 3,192 figures of the top and none of the 394 of the
tile unexplained at SS, TT and FF.

``signoff run --release`` then passed on the release run's build at both
levels (``SIGNOFF PASS ecf_tile: 28 passed`` and ``SIGNOFF PASS ecf_top: 30
passed``, ended at 02:11 and 02:34), with ``record`` comparing every figure
to ``runs/signoff.csv`` as the release commit holds it.

While those ran, ``.ci/run`` on a clean clone of commit a4ea731, which adds
only the README and the documents to the release commit, passed with an
empty home folder in 34 minutes, and again on commit 639e402, which adds
this record, in 34 minutes.

Before and after
----------------

Release 1.4 is release run ``release_6`` on run ``ecf_top_route_43``. The
outline, pins and tile are the same.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.4
     - release 1.5
   * - top's synthesized cells (sign-off's count)
     - 7,427
     - 7,397
   * - cells after the last repair, fill of the strips
     - 3,284.4 um2, 61.4%
     - 3,286.4 um2, 61.4%
   * - hold cells, chain input delay cells
     - 1,305, 260
     - 1,237, 233
   * - exceptions, excepted endpoints (sign-off)
     - 20, 672
     - 22, 674
   * - ``rst_n`` to the ``hclk`` copy of the core reset, SS
     - timed as an ``hclk`` input only
     - +128.1 ps against one core period
   * - clock skew at the top's registers, SS and FF
     - 42.1, 36.8 ps
     - 49.0, 27.9 ps
   * - wire length
     - 643,922 um
     - 648,992 um

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - power on the workload, TT, top with its tiles
     - release 1.4
     - release 1.5
   * - total
     - 130.78 mW
     - 131.02 mW
   * - tiles (12 instances)
     - 111.73 mW
     - 111.73 mW
   * - top's clock network
     - 3.40 mW
     - 3.41 mW
   * - top's registers
     - 6.93 mW
     - 6.88 mW
   * - top's combinational cells
     - 8.72 mW
     - 9.01 mW
   * - internal, switching, leakage of the top's cells
     - 10.85, 8.15, 0.05 mW
     - 11.25, 7.99, 0.06 mW

The rise in the top's combinational power was not traced to cells.

Not run or not judged: DRC ran on sampled windows (304 of the top's 1,520,
36 of the tile's 81), and the flat clock skew (69.2 ps at SS) is not judged.

The layout picture in ``doc/ecf_top.png`` is that of run
``ecf_top_route_44``, made by ``make doc/ecf_top.png``.
