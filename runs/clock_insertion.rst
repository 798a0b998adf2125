Clock insertion delay against its derivation
============================================

The floorplan derived a target insertion delay of about 460 ps at SS for the
top's clock: the latest branches, tiles 10 and 11, were estimated to reach
their pins about 300 ps after the clock pin, plus the tile's own midway
insertion delay of 154 ps. The runs read more, and the derivation in the
floorplan (Clock tree) is now corrected from them rather than the tree
brought back to it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure at SS
     - ``ecf_top_route_31``
     - ``ecf_top_route_33``
     - ``ecf_top_route_37``
   * - balance target at the tree stage
     - 465.4 ps
     - 536.4 ps
     - 544.8 ps
   * - top's registers, mean arrival after the last balance
     - 
     - 521.5 ps
     - 525.2 ps
   * - pins of tiles 10 and 11
     - 
     - 358.6 and 358.2 ps
     - 370.2 and 369.9 ps
   * - tile view's insertion delay, early to late
     - 134 to 173 ps
     - 137.6 to 176.5 ps
     - 143.1 to 177.1 ps

Run 31 met the derivation. Since run 32 the drivers of row 2 stand in the
upper strip and hang on the spine's junctions, which slows the climb to the
north strip by 39.5 ps and reaches the junction of tiles 10 and 11 57 ps
later (``runs/top_clock_skew.rst``). Junctions of their own in the upper
strip lowered the mean by 25 ps in run ``ecf_top_skew_3a`` but left less
room to the skew target, and were not adopted. The tile of release 1.1
reaches its own registers 5.7 ps later than that of run 33 (a mean of 178.8
against 173.1 ps at SS), and the target rose by 8.4 ps.

Chip integration balances the ``clk`` pin against the mean at the top's
registers, 525.2 ps at SS and 338.2 ps at FF in run 37 (integration notes,
Clocks). The figures come from ``make clock-report`` and the tree stage's
log on each run.
