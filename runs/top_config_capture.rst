Configuration capture across a core reset
=========================================

Release 1.4's top captured threshold, factor and tile mask from the fabric
registers in every core cycle of a core reset while ``RUN`` was 1, and in
the first cycle after the release. Two constraints and one check were also
weaker than the documents said. This record covers the fixes and the new
layout of the top, run ``ecf_top_route_44``.

Capture during a core reset
---------------------------

The configuration capture loads when the synchronized ``RUN`` is 1 and its
delayed copy is 0. The delayed copy was cleared by the core reset and the
synchronizer was not, so a core reset with ``RUN`` at 1 made that condition
true in each of its cycles and in the first cycle after it. hresetn clears
CTRL, CONFIG and TILE_MASK at an ``hclk`` edge, and the synchronized ``RUN``
still reads 1 for two more core cycles, so a crossing start in the first
cycle after the release was forwarded with whatever the capture took in
that cycle. In simulation that was threshold 0, factor 0 and mask 0: every
one of the crossing's 60 words left with cluster valid set. On silicon the
sample is not qualified at all and any mix of old and cleared bits, or a
metastable flop, could be kept.

The delayed copy now has no reset. Only a rise of the synchronized ``RUN``
captures, so a core reset keeps the configuration of the last rise, and a
start in the first cycle after the release is still taken, with that
configuration.

The bench's reset run now holds ``RUN`` at 1 with threshold 1023, factor 7
and a non-zero tile mask, asserts ``rst_n`` for 32 cycles, and sweeps the
first ``hclk`` edge that samples ``hresetn`` low over the core cycles around
the release, with word 0 of a crossing in the first cycle after it. It
fails on release 1.4's RTL and passes on the new one (``make
bench-broken-check`` applies the old capture to a copy of the RTL and
requires that failure).

Constraints and the crossing entry
----------------------------------

Both modes set a bound of one core period and no hold check from ``hclk``
to the capture flops, and sign-off's crossing entry called the crossing
qualified, with a reason that the RTL did not meet. The reason now given is
the one the new RTL guarantees: the fabric registers change only by a write
while ``RUN`` is 0, or at hresetn, which clears ``RUN`` at the same edge;
the capture comes at most four core periods (3.33 ns) after ``RUN``'s
fabric edge, before the next fabric edge at 4 ns; and a core reset captures
nothing.

The status edge detectors hold on the ``hclk`` copy of the core reset, which
samples the ``rst_n`` pin. That path was timed only as an ``hclk`` input
(about 3.5 ns), while the toggles that the core reset clears change about
1.66 ns after the core synchronizer samples the pin. The functional
constraints now bound ``rst_n`` to the copy's first stage by one core
period, clock latency ignored and no hold check, as they bound it to the
core synchronizer. Sign-off reads 128.1 ps of slack on it at SS in the new
layout (the core synchronizer's path 239.0 ps).

Flat timing verdict
-------------------

The flat sessions wrote their slack and exited 0 whatever they read. Each
session now fails on negative setup or hold slack or any failing endpoint,
after writing its report. ``make flat-timing-fault`` adds two bad inputs:
the top's constraints with 400 ps of setup uncertainty at SS and with
150 ps of hold uncertainty at FF. Both fail as they must on run 44::

  failed as expected: timing not met at slow func: setup slack -326.2 ps, 24293 setup endpoints failing
  failed as expected: timing not met at fast func: hold slack -137.3 ps, 193459 hold endpoints failing

Layout
------

The top was laid out again from synthesis with the committed flow and the
release 1.4 outline and pin plan; the tile is release 1.3's
(``ecf_tile_route_5``). Synthesis gives 7,397 cells against 7,427 (sign-off's
count). The router left no violation,
and ``make check-targets`` and ``make check-flow`` pass.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``ecf_top_route_43`` (release 1.4)
     - ``ecf_top_route_44``
   * - placement setup, flow
     - +52.3 ps
     - +46.3 ps
   * - setup, SS ``func``, sign-off
     - +43.4 ps
     - +51.9 ps
   * - hold, FF, sign-off
     - +2.2 ps
     - +3.1 ps
   * - utilization of the strips after the last repair
     - 61.4%
     - 61.4%
   * - cell area
     - 3,284.4 um2
     - 3,286.4 um2
   * - hold cells, chain input delay cells
     - 1,305, 260
     - 1,237, 233
   * - power with the tiles, TT workload
     - 130.78 mW
     - 131.02 mW
   * - static IR drop, worst rail
     - 1.32%
     - 1.43%
   * - clock skew, SS and FF
     - 42.1, 36.8 ps
     - 49.0, 27.9 ps
   * - flat SS ``func`` setup, hold
     - +38.3, +13.3 ps
     - +48.8, +14.5 ps
   * - flat FF ``func`` setup, hold
     - +208.7, +3.7 ps
     - +212.9, +4.7 ps
   * - loop slack, every instance
     - +142.2 ps
     - +142.2 ps (+142.3 in tiles 0 and 1)

Sign-off on the working build (``ecf_top_signoff_12``) passed every check
but ``record``, which read 22 exceptions and 674 excepted endpoints against
the recorded 20 and 672: the two new lines of the functional constraints.
A sign-off run with ``--record`` on the same layout
(``ecf_top_signoff_13``) then wrote its figures to ``runs/signoff.csv`` and
gave SIGNOFF PASS, with ``record`` not compared.
