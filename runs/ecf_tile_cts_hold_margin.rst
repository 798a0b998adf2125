Tile clock tree: hold margin
============================

The first clock tree stage repaired hold at both corners to a margin of
12 ps, with ``scan_en`` free so that the shift paths into the scan inputs were
padded too. Setup was met, but hold repair stopped at its buffer cap with the
fast corner 6 ps short of the margin, and utilization rose from 65.5% after
placement to 72.4%.

Diagnosis
---------

Of the 5,222 endpoints below the margin, 4,607 met hold and missed only the
margin. Nearly all of them were scan inputs, whose paths run straight from one
flop's QN to the next flop's SI. Only about 600 endpoints missed hold itself.
The margin was set for the 4 to 6 ps by which flat timing at the top reads
hold inside a tile worse than the tile alone, and the repair's own estimate
already holds a share for neighbouring wires, so 12 ps was paid partly twice.

Fix
---

The hold margin was lowered to 8 ps, which still covers the 6 ps of the flat
timing. The kit's delay cells (``HB1xp67`` to ``HB4xp67``, RVT), which fall
under the bar on ``xp`` cells, were freed for hold repair, because they are
smaller than the buffers used otherwise.

.. list-table::
   :header-rows: 1

   * - figure, after the clock tree
     - margin 12 ps
     - margin 8 ps
     - margin 8 ps, delay cells
   * - setup WNS, SS (ps)
     - 12.3
     - 26.7
     - 8.8
   * - hold WNS, FF (ps)
     - 5.7
     - 7.8
     - 8.0
   * - hold cells added
     - 5,178
     - 3,893
     - 3,774
   * - cells
     - 29,944
     - 28,659
     - 28,545
   * - utilization
     - 72.4%
     - 70.9%
     - 70.0%
   * - clock arrival, SS mean and spread (ps)
     - 179.5, 26.6
     - 179.5, 26.6
     - 179.5, 26.4

The tree itself was the same in all three runs: 465 LVT buffers, depth 4 to
5, latency 174 to 194 ps at SS on estimated wires. The setup slack after the
tree varies by some 20 ps from run to run, because repair starts from the new
hold cells. Most hold cells still serve the scan chains. A chain order that
follows the clock tree's leaf clusters would need fewer, and was not tried.
