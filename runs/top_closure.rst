Top power grid, chain ports and repair aim
==========================================

The second top sign-off (run ``ecf_top_signoff_2``, on ``ecf_top_route_6``)
left four groups of faults besides setup: the grid's via stacks broke the
kit's rules and left the spine strip without a path to the mesh, the chain
ports had no buffers and missed hold in shift, and chain nets broke the slew
limit. The runs below fixed these, and then chased the setup and hold
figures that the changes moved. Every run is listed in ``runs.csv``.

Power grid
----------

The strips' M6 pairs were stacked straight up to M9. pdngen built those
stacks under the south strip only, so the spine strip's cells drew their
supply over 371 um of rails and the M6 pair from the west strip, and
sign-off read a drop of 156% at the spine's east end. The stacks it did
build left M7 pads 1.6 um wide (the kit allows 0.64) and V6 cuts 34 nm
apart (45 allowed)::

  fail rule/V6.S.1-2-3: 1725 of 'Min. spacing between V6 : 45nm'
  fail rule/M7.W.2: 32 of 'Max. horizontal width of M7 : 640nm'

Each layer now joins the next: M7 pairs under the M9 pairs, as over the
tiles, take the strips' M6 pairs to the M8 straps, with V6 cuts at 0.34 by
0.08 um. On run ``ecf_top_route_13`` sign-off's grid check passed and the
deck, on its 304 sampled windows, found only 15 V6 markers, all in the
stacks from the west strip's M3 pair (two cuts 66 nm apart); those stacks
now keep one cut a layer. On ``ecf_top_route_23`` the drop on VDD passed,
and VSS read 28% at the west strip, where an M7 pair lies over the M3 strap
and pdngen built no stack from it. The M5 pairs that cross the west strip's
rails are now stacked to the M8 straps too.

Chain ports
-----------

A strip of four rows along the north edge now holds a buffer for every chain
port (``ecf_top_route_10`` onward). Its first version reached the die edge,
and the M5 supply pairs broke their spacing to the chain pins (20 router
violations); it now stops two rows short. Hold repair added nothing on the
chain nets, so each chain input that misses hold in shift gets delay cells in
front of its port buffer. Sign-off's shift hold and port buffer checks
passed from ``ecf_top_route_18`` on.

Repair aim
----------

Repair read every net over a tile as needing edges of 71 ps against
crosstalk and cut such nets into buffers about 40 um apart, thousands in a
stage. The buffers can stand only in the strips, so each one legalized
away from its wire added a detour, and a stream bit to tile 11 took 22
buffers and 580 ps (``ecf_top_route_15``, placed)::

  tile[11].u_tile/in_data  -457.0 ps  buffer 582.2 ps  wire 612.2 ps

Without the crosstalk model (``ecf_top_route_18``) placement read +62 ps and
the flow ended at -78.7 ps, but sign-off read -127.3 ps, 48 ps worse, about
6% of that path's data delay. With late data counted 6% heavier
(``ecf_top_route_20``) sign-off read -16.5 ps on the crossing start, and
crystal pin hold at FF failed by 22.6 ps on 464 endpoints, because the flow
now read the port paths' reference later than sign-off. Hold repaired to
30 ps (``ecf_top_route_22``) put hold cells on the north row's words that
broke the slew limit, and 20 ps (``ecf_top_route_23``) passed hold.

Crossing start, south edge and scan enable
------------------------------------------

With the slews and hold in hand, sign-off's setup miss on ``ecf_top_route_26``
was the crossing start again, 19.0 ps at 9 endpoints. Its logic was now
short, but the start register lay beside the tree's root::

  xtal_valid[7] (input, 330 ps after the reference at 796.7 ps)
  u_crossing.start$_SDFF_PP0_/CLK   690.2 ps     slack -19.0 ps

The majority and start registers are now held between the marker pins, and
each takes one clock buffer after the tree (``ecf_top_route_28``). Two
buffers, about 60 ps (``ecf_top_route_27``), left their shortest inputs a
hold miss that repair could not mend without setup. Run 28 then read -10.6
ps at 3 endpoints, 8 slew pins, and a VSS drop of 5.8% at the south edge: the
M5 pairs stop short of the crystal pins, so the VSS rail at the edge itself
was fed only from far along the strip. The south strip's rows now start one
row up, and on run 29 the drop passed on both rails.

Run 29 left 35 scan enable pins at 462 ps, where the flow read 49 ps:
``scan_en`` is a constant in both modes, so the timer gives its tree no
edges, and setup repair had left an INVx1 driving 16 enables. The last
stage now repairs slews with the constant lifted (``ecf_top_route_30``),
and sign-off's electrical check passed. Detailed routing on run 30 left a
hold miss of 55 ps, whose 3,382 hold cells cost setup on the words of the
south-east tiles; sign-off read -44.4 ps at 216 endpoints.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - run
     - setup (sign-off)
     - hold (sign-off)
     - slew pins
     - IR drop
     - flow WNS
   * - ecf_top_route_6, before
     - -11.6 ps, 1
     - -61.3 ps
     - 6
     - 156%
     - -44.1 ps
   * - ecf_top_route_25
     - +25.0 ps
     - +20.5 ps
     - 6
     - not run
     - +11.7 ps
   * - ecf_top_route_28
     - -10.6 ps, 3
     - +7.8 ps
     - 8
     - 5.8% VSS
     - -22.4 ps
   * - ecf_top_route_29
     - -34.0 ps, 201
     - +18.0 ps
     - 35
     - passes
     - -2.3 ps
   * - ecf_top_route_30
     - -44.4 ps, 216
     - +17.6 ps
     - 0
     - passes
     - -61.8 ps

Runs 25 to 30 differ in small changes, yet sign-off's setup moved by 70 ps
between them. The top's clock tree is the largest cause seen: its mean
arrival was 492 ps on run 25 and 742 ps on run 26, whose only change was in
the west strip's grid, and every cross-band path and every port budget moves
with it. A tree that is built to a plan rather than by the builder alone is
the next step.

Tried and taken back
--------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - change
     - result
   * - clock wires estimated on M5 for the tree
     - mean clock arrival 731 ps against 591 ps, skew unchanged
   * - no full adders in the top's synthesis
     - the count was two gates shorter, but placed WNS fell to -166 to
       -457 ps in three runs against -16 to +62 ps without
   * - north strip closed to all but the chain cells
     - the north row's words lost their first repeater near the pin, placed
       WNS -457 to -750 ps
   * - a driver and a turn buffer for every north-west stream bit, kept
       from repair
     - global routing overflowed along the spine
   * - crosstalk model for the last repair only
     - the flow read -290 ps and tried to mend paths that sign-off passes
   * - slew repair on extracted wires with the scan enable held constant,
       on a copy of run 25
     - the flow read the six remaining slew faults at 224 ps, sign-off at
       406 ps, and setup lost 24 ps
