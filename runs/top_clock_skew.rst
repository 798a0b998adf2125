Top clock skew at FF: attempts
==============================

The top's skew target is 60 ps over its registers at SS and at FF
(Mirepoix-ECF top floorplan, Clock tree). The first attempt, the placed
trunk balanced at SS (``runs/top_clock_tree.rst``), met it at SS and missed
it at FF: 68.3 ps in run ``ecf_top_route_31`` and 71.4 ps in run
``ecf_top_route_32``. All runs below start from the committed flow of run 32
(commit 8aafabe) with the tile of ``ecf_tile_route_3``, at eight threads.
Skew figures come from ``make target-figures`` (``make clock-report`` at SS
and FF in the functional mode, arrival midway between early and late).

Diagnosis on run 32
-------------------

The arrival of the rising edge at each trunk buffer of run 32, on the
last stage's SPEF, in ps (a scratch session of the router's timer, not part
of the flow):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - from, to
     - length
     - SS
     - FF
     - FF over SS
   * - ``clock_root`` out, ``clock_spine`` in
     - 200 um up
     - 48.9
     - 48.0
     - 0.98
   * - ``clock_spine`` out, ``clock_spine_west`` in
     - 140 um west
     - 44.2
     - 42.2
     - 0.95
   * - ``clock_spine`` out, ``clock_north`` in
     - 191 um up
     - 68.6
     - 65.9
     - 0.96
   * - ``clock_north`` out, ``clock_north_west`` in
     - 180 um west
     - 37.1
     - 35.8
     - 0.96
   * - clock pin to south taps' outputs
     - root and delay buffers
     - 450.9, 456.6
     - 238.0, 241.2
     - 0.53
   * - clock pin to west taps' outputs
     - trunk, wires and delay buffers
     - 444.2, 458.6
     - 295.0, 311.2
     - 0.66, 0.68

The trunk's wires keep their delay at FF, and buffers lose about half of
theirs. The branches were balanced at SS with RVT delay buffers, so a branch
whose delay lay in buffers (the south strip's, about 400 ps of delay
buffers behind the root) came out 57 ps ahead of one whose delay lay in
trunk wire (the west strip's, about 145 ps of wire) at FF.

The BUFx4 cells of the kit keep 0.52 (RVT), 0.57 (LVT) and 0.60 (SLVT) of
their SS delay at FF (cell_rise at 10 ps slew and 11.5 fF in the kit's
Liberty). Wider trunk wires were tried in the same scratch session on run
32's clock tree stage: a rule of 0.16 um on M6 and M7 (the only wide width
that the technology's width table allows there) on the six trunk nets made
global routing take them down to M3 to M5, and the estimated arrival at the
west junction rose from 254 to 347 ps. That was not pursued.

The rise of the balance target from 465 ps (run 31) to 539 ps (run 32) was
traced in the same way on both runs' last stages. Run 31's row-2 tiles had
their drivers in the spine; in run 32 they stand in the upper strip, 92 um
above the spine, and still hang on the spine's junctions. With those four
climbs on the spine's nets, the climb from the spine to the north strip took
68.6 ps against 29.1 ps, and the north-west junction, which feeds tiles 10
and 11 (the latest branches), was reached at 287.4 ps against 230.8 ps.

Attempt 2: delay cells chosen at both corners
---------------------------------------------

The balance still aims at SS, and each delay buffer that it adds is chosen
so that the branch also nears the target at FF: a branch that would end
early at FF takes an SLVT BUFx4, one that would end late an RVT BUFx4.
On the routed database a late branch with no RVT delay buffer left loses a
delay buffer (``flow/ecf_top_stage.tcl``, Clock branches).

.. list-table::
   :header-rows: 1
   :widths: 14 34 13 13 13 13

   * - run
     - change
     - skew SS
     - skew FF
     - setup SS
     - strips
   * - ``route_32``
     - attempt 1 (RVT delay buffers, balanced at SS)
     - 49.7 ps
     - 71.4 ps
     - +15.6 ps
     - 62.3%
   * - ``skew_2a``
     - delay cells chosen at both corners
     - 58.2 ps
     - 28.8 ps
     - +33.3 ps
     - 60.8%
   * - ``skew_2b``
     - as 2a, spine sized from 2a's growth (19 rows), a late branch
       loses a delay buffer on the routed database
     - 35.2 ps
     - 41.5 ps
     - +3.6 ps
     - 65.5%
   * - ``skew_2c``
     - as 2b on run 32's floorplan, the target following the branches
       without delay buffers
     - 34.8 ps
     - 40.8 ps
     - +33.6 ps
     - 60.1%
   * - ``skew_2d``
     - as 2c, every strip the nearest whole number of rows
     - 46.0 ps
     - 27.1 ps
     - +32.0 ps
     - 62.7%

Setup is the flow's last-stage figure at SS in the functional mode, strips
the cells' share of the strips after routing. No run left a router
violation.

In ``skew_2a`` every branch took SLVT buffers, because the latest branch at
SS (tiles 10 and 11, reached over 570 um of trunk wire) was also the latest
at FF. The skew at FF fell to 28.8 ps. At SS it rose to 58.2 ps: on the
routed database the south strip's branches came out late, and the last
stage could not speed them up, since only RVT delay buffers could be taken
to LVT. The last stage added 1,587 hold buffers (1,994 in run 32), and the
strips fell to 60.8%, outside the 61% to 63% that the floorplan check
allows.

``skew_2b`` sized the spine from 2a's growth (1.764, 19 rows instead of 20)
and let the last stage remove a delay buffer from a late branch. The skew
met at both corners, but the clock tree stage's target rose to 576.7 ps: it
was fixed at the start of the balance, while the buffers that the balance
added loaded the trunk and every branch drifted later (in 2a the latest
branch went from 538.7 to 572.1 ps). The route stage then repaired setup
with 1,663 buffers, and the strips reached 65.5%.

``skew_2c`` went back to run 32's floorplan and let the target follow the
latest branch that has taken no delay buffer, whose drift is the load's
alone. The target came out at 528.5 ps, the skew met at both corners, and
the strips fell to 60.1%: with fewer hold buffers the cells no longer filled
the rows that rounding up had added (the spine needed 19.003 rows and took
20, the upper strip 3.45 and took 4).

``skew_2d`` gives each strip the whole number of rows nearest to its grown
cells, never fewer than its stacked stream rows. The spine has 19 rows, the
upper strip 3 and the south strip 50, and the die is 0.81 um lower
(371.520 x 395.550 um).

Attempt 3, not adopted: junctions in the upper strip
----------------------------------------------------

``skew_3a`` is 2d with two more junctions in the upper strip, above the
spine junction and above the spine's west junction, which feed the drivers
of row 2 and the climb to the north strip. Its mean arrival fell from
521.5 to 496.2 ps at SS, but the skew at SS rose to 55.9 ps (30.4 ps at FF),
setup fell to +23.9 ps and the strips held 62.0%. It was not adopted,
because 2d meets the target with more room at both corners.

The runs ``skew_2a`` to ``skew_3a`` ran in scratch checkouts, and their
databases are not kept.
