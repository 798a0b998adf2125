Bench run reset_crossing in the team's simulator
================================================

The ``reset_crossing`` run of the top-level testbench reached the bench's
30 us watchdog in the team's simulator on the RTL, while Verilator ended it
at 8.5 us with ``BENCH PASS``. The run was therefore left out of the tile
port check (``make tile-passes``).

Cause
-----

The fault is in the testbench, not in the RTL or the simulator. Three steps
of ``test_reset_crossing`` waited for a moment of simulated time with a
level-sensitive wait on ``$realtime`` alone::

  wait ($realtime >= rise + (offset - 0.5) * clk_period);
  wait ($realtime >= toggle + offset * HCLK_PERIOD - HCLK_PERIOD);
  wait ($realtime >= toggle + (offset - 0.5) * clk_period);

``rise``, ``offset``, ``toggle`` and the periods do not change while the
process waits, and the passage of time is not a change of any operand, so
nothing re-evaluates the condition. The IEEE Standard for SystemVerilog
(section 9.4.3, level-sensitive event control) only says that the process
stays blocked until the condition becomes true, and an event-driven
simulator evaluates it again on a change of its operands. The team's
simulator and Icarus never wake such a wait. In Verilator it ended at the
next time step in which anything ran after the target, a ``clk`` or ``hclk``
edge. The first step of the ``rst_n``
sweep (offset -2) has its target in the past and passes in every simulator.
The second (offset -1) is the first wait that has to sleep.

The same behaviour shows on a case of a few lines, a clock toggling every
5 ns and a wait for ``$realtime >= target`` with the target at 13 ns,
stopped at 100 ns:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - simulator
     - result
   * - the team's simulator
     - still waiting at 100.000 ns, target 13.000 ns
   * - Icarus 13.0
     - still waiting at 100.000 ns, target 13.000 ns
   * - Verilator 5.046
     - woke at 15.000 ns (the next clock edge), target 13.000 ns

Evidence
--------

A copy of the bench with a ``$display`` before and after every wait and
reset of ``test_reset_crossing`` (seed 1, period 0.83167 ns) shows both
simulators on the same trajectory up to the second step of the ``rst_n``
sweep. The team's simulator stops there::

  TRACE 1461.370 ns clk 1756 line 2235 after
  TRACE 1461.370 ns clk 1756 line 2237 before: wait ($realtime >= rise + (offset - 0.5) * clk_period);
  bench: error at clk cycle 36058, 30000.000 ns: watchdog: run reset_crossing still busy after 30000 ns
  BENCH FAIL reset_crossing: watchdog: run reset_crossing still busy after 30000 ns

Verilator passes the same point at the first clk edge after the target::

  TRACE 1461.370 ns clk 1756 line 2237 wait for 1462.122 ns
  TRACE 1462.240 ns clk 1757 line 2237 done

Fix
---

The bench gets a task ``wait_until`` that checks the time at every ``clk``
edge, and the three steps call it. The process is woken by the clock edge
itself, so the reset that follows is scheduled from a defined edge, with no
race against the clock. The RTL is unchanged. Because ``reset_crossing``
ends in the team's simulator, it is back in ``PASSES_RUNS`` of
``tb/checks.mk``.

With the fix both simulators wake each of the 20 waits in the same clk cycle
and at the same time. Against Verilator's old wake-up, one of the 20 moved:
the last ``rst_n`` step (offset 5) had woken at an ``hclk`` edge at
2815.370 ns and now wakes at the clk edge at 2815.488 ns, so its reset
starts one cycle later, still in the sweep of eight consecutive cycles.

The two simulators draw different ``$urandom`` sequences, so the random
traffic of the run differs and the window counts below differ by one.

Results
-------

These are the figures of run ``ecf_top_bench_reset_crossing_1``, all at
seed 1 and 0.83167 ns, on the RTL of commit 0d3735a. The simulator ran with
2 threads, and Verilator 5.046 was built with ``--binary --timing`` at
``-O0``.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - run
     - before
     - after
   * - ``reset_crossing``, team's simulator
     - watchdog at 30000 ns (clk cycle 36058), ``BENCH FAIL``
     - ``BENCH PASS`` at 8515.520 ns (clk cycle 10235), 196 windows, 12,076
       words, 0 mismatches
   * - ``reset_crossing``, Verilator
     - ``BENCH PASS`` at 8515.520 ns (clk cycle 10235), 195 windows, 11,940
       words, 0 mismatches
     - ``BENCH PASS`` at 8515.520 ns (clk cycle 10235), 195 windows, 11,952
       words, 0 mismatches
   * - ``make tile-passes-reset_crossing``
     - left out
     - PASS, 2,640 regions and 12,228 words on 12 tiles, no word outside its
       pass

The other ten runs pass in both simulators after the fix, with no mismatch.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - run
     - team's simulator, windows and words
     - Verilator, windows and words
   * - ``workload``
     - 24, 1,440
     - 24, 1,440
   * - ``directed``
     - 41, 2,460
     - 40, 2,400
   * - ``edges``
     - 75, 4,500
     - 74, 4,440
   * - ``row_reuse``
     - 14, 840
     - 14, 840
   * - ``reset_release``
     - 29, 1,776
     - 29, 1,776
   * - ``config_order``
     - 21, 1,260
     - 23, 1,380
   * - ``reconfigure``
     - 30, 1,800
     - 30, 1,800
   * - ``reset_alone``
     - 52, 3,136
     - 52, 3,132
   * - ``stream_faults``
     - 75, 4,500
     - 74, 4,440
   * - ``registers``
     - 38, 2,280
     - 38, 2,280

``make tile-passes`` passes in all eleven runs, and
``make tile-passes-broken-check`` still fails both mutant copies with words
after the fifth pass and the merge copy with data on an idle lane.
``make workload`` passes (30 cycles between regions, five passes of 6
cycles, latency 48, 0 mismatches) and ``make workload-broken-check`` passes.

Sign-off's bench check (``--only design,bench``) passes all eleven runs at
both levels, with ``reset_crossing`` at 195 windows and 11,952 words as in
the Verilator row above. The runs took 13.3 s of simulation together at the
top and 14.2 s at the tile, against 40 s::

  PASS  bench        15 of 15 items passed, 173 s
  figures: bench_cycles_per_region=30 bench_passes_per_region=5 bench_latency_cycles=48 bench_mismatches=0

Not run
-------

The scan shift runs, the four-state run and the mutant proof were not run
again, because their benches do not include ``tb/ecf_tb.sv``. Sign-off's
gate-level, coverage and mutant checks, which repeat the bench runs, were
not run.
