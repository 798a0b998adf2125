Top integration for release 1.1
===============================

Runs ``ecf_top_route_34`` to ``36`` put the spare cells, the scan enable
trees and the power grid change together for the first time, against the
views of tile run ``ecf_tile_route_4``, which carries the tile's spares and
its own scan enable tree. Each change had routed clean on its own against
the tile views of run ``ecf_tile_route_3`` (``runs/spare_cells.rst``,
``runs/scan_enable_tree.rst``, ``runs/top_power_grid_north.rst``).

Run 34 failed global routing:

.. code-block:: text

   [WARNING GRT-1285] 1065 nets must cross the edge of the area from (0.0, 228.6)
   to (10.8, 294.1) um, but at these settings the router counts 928 tracks across it
   [ERROR GRT-0116] Global routing finished with congestion.

The placement estimate had read +64.7 ps, and global routing -71.4 ps on
the word paths into the west band. The west strip held 2,763 cells at
placement against 2,050 in a placement of the same scripts with run 33's
tile views. Every word pipeline register of the second stage and every
cluster output register had spread over the whole strip, from y 207 to
378 um, where the other placements kept the east tiles' words at the
spine's end and the output registers between 217 and 295 um, beside their
pins. Repair then strung 400 buffer nets along the strip past tile 8, which
rise more than 50 um on the same few tracks. The tile views of run 4 differ
from run 3's only in small pin capacitances (``in_valid`` 6.4 to 10.1 fF),
so the placer's order of the narrow strip was seen to flip on small
changes of its input.

The output registers are now held in the west strip's row level with their
pins, at the strip's west end, as the stream registers are held under
theirs. Run 35 routed clean with that, and the word registers of the east
tiles stayed in the lower half of the strip, but its cells grew to
3,715.6 um2 after the last repair, 63.5% of the strips, outside the
target's 1%. The growth factors, measured on run ``ecf_top_strips_7``,
predict 3,529.3 um2 and the spares and tree 66.6 um2 more. The extra lies
mostly in the south strip (grown 1.75 times against the 1.69 assumed) and
the upper and north strips, which keep their rows because the chip fixes
the corners of the L. The spine takes one more row out of its channel for
them, which leaves 9.45 um of channel for 429 wires that need 8.9 um.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - run 34
     - run 35
     - run 36
   * - global routing
     - failed, 6,429 tracks over
     - clean
     - clean
   * - setup, SS, last stage
     - 
     - +4.2 ps
     - +31.7 ps
   * - hold, FF, last stage
     - 
     - +20.1 ps
     - +20.1 ps
   * - cells after the last repair
     - 
     - 3,715.6 um2 in 5,851.2 um2, 63.5%
     - 3,665.0 um2 in 5,951.5 um2, 61.6%
   * - top registers' mean clock arrival, SS
     - 
     - 530.8 ps
     - 525.2 ps

Run 36 keeps the die and the notch with their corners. The placement of
run 35 was not separated from run 34 by the power grid change, which
joined at run 36 and changes only M8 shapes.

Run 37
------

Sign-off of run 36 (``ecf_top_signoff_8``) failed on electrical alone,
with 28 checks passed:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 75 s
           fail slew/func/SS: 6 pins over; worst chain_port_52/A 0.3392 ns (at most 0.32), chain_delay_4716703/Y 0.3369 ns (at most 0.32)
           fail slew/shift/SS: 6 pins over; worst chain_port_52/A 0.3392 ns (at most 0.32), chain_delay_4716703/Y 0.3369 ns (at most 0.32)

Legalizing had set nine chain delay cells in the upper strip, 100 um from
their port buffers in the full north strip. The chain port nets are kept
from repair, so the last stage's slew repair skipped them. The last stage
now opens a kept net that is over its limit to slew repair and keeps it
again afterwards. Run ``ecf_top_route_37`` is run 36 with that change, with
the same floorplan, placement, clock tree and routing stage:

.. code-block:: text

   slew repair: 3 nets over their limits, 3291 held, 1427 of them across tile rows, 3 kept nets opened
   round 1: wns 31.9 ps, hold 20.2 ps, 0 slew and 0 load misses

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 36
     - run 37
   * - slew misses at SS, sign-off
     - 6, worst 339.2 ps (``ecf_top_signoff_8``)
     - 0, worst 309.2 ps at ``chain_port_7/A`` (``ecf_top_signoff_9``)
   * - setup, SS, last stage
     - +31.7 ps
     - +31.9 ps
   * - hold, FF, last stage
     - +20.1 ps
     - +20.2 ps
   * - hold buffers of the last stage
     - 1,943
     - 1,883
   * - cells after the last repair
     - 30,357, 3,665.0 um2, 61.6%
     - 30,299, 3,662.5 um2, 61.5%

Sign-off of run 37 (``ecf_top_signoff_9``) gives SIGNOFF PASS with 29
checks: setup +33.7 ps at SS, hold +20.2 ps at FF, IR drop 1.59% on
``VDD``, port skew 32.6 ps at SS and power 131.65 mW. Run 37 is the layout of
release 1.1. Its release run ``release_3`` rebuilt it from a clean clone
and its plain sign-off gave the same figures.
