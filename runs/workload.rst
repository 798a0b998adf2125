Sustained workload
==================

The workload run of the testbench sends twenty consecutive crossings of
sparse regions to all twelve tiles of ``ecf_top`` at the 0.83167 ns core
period, with status reads in between, and compares every cluster word with
the bench model. ``make workload`` runs it on the RTL inside
``tb/workload/ecf_workload_tb.sv``, which leaves the bench unchanged and also
times the passes of every tile from its control (the pick, the pass count and
the last word of each region). The simulator writes the switching activity of
the core (``ecf_top`` and everything below it) as SAIF, and
``tb/workload/activity.tcl`` turns it into toggle rates.

Command
-------

.. code-block:: text

   make workload THREADS=4

The run takes about 8 s. Its log, SAIF file and figures are in
``build/workload/run``. ``make workload-broken-check`` applies
``tests/cases/workload/four_passes.patch`` to a copy of the RTL, in which
every tile stops after its fourth pass, and passes only if the run then
fails::

  BENCH FAIL workload: 169 errors, first: clu_valid 00 in cycle 24 of the window opened in cycle 115
  workload: FAIL, 169 bench errors, 288 mismatches, latency 48, passes of 6 to 6 cycles, 276 regions without five passes
  workload: the broken input failed as it must

Results
-------

The run ends with::

  bench: clk cycle 898, 747.136 ns: 24 windows and 1440 words checked, 0 mismatches, 28 crossing starts, latency up to 48
  BENCH PASS
  workload: PASS, 24 or more regions per tile in five passes of 6 cycles, latency 48, no mismatch

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - figure
     - target
     - measured
   * - cycles between regions of one tile
     - at most 30
     - 30
   * - passes per region, every tile
     - 5
     - 5 (24 regions per tile, none short)
   * - cycles per pass, from the last word or the previous pick
     - 6
     - 6 to 6
   * - latency, last input word to last cluster word
     - at most 52
     - 48
   * - mismatches against the model
     - 0
     - 0 (1,440 words)

The bench measures the interval, passes and latency at the ports over its
twenty measured crossings, and the wrapper counts every region that a tile
finished in the whole run.

Switching activity
------------------

The SAIF file covers the whole run, 747.1 ns or 898 ``clk`` cycles, reset and
bring-up included. ``clk`` toggles 1,796 times, two for each cycle. The rate
is the mean number of toggles of a named bit in a ``clk`` cycle, over every
named bit of the RTL at every level of the hierarchy (482,013 bits).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - scope
     - toggles per bit and cycle
   * - core (top and tiles)
     - 0.0484
   * - tiles
     - 0.0441
   * - top logic outside the tiles
     - 0.1932

Sign-off's power check does not read this file. ``signoff/ecf_top.toml`` has
no ``[power]`` table, so the check runs the bench's own workload run on the
final netlist, from start to end, and takes its activity from that. Its last
reports give 133.5 mW for the top, of which 111.0 mW are the twelve tiles,
and 9.25 mW for the tile, over a 771.3 ns workload (the top's third sign-off
run, on ecf_top_route_30, and the tile's sign-off report).

Not run
-------

The workload ran on the RTL only, with the bench's default seed. It was not
run on a netlist here, and no power figure was computed from this SAIF file.
Gate-level runs of the workload are part of sign-off's netlist simulation and
power checks, which were not run for this record.
