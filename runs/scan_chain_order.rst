Scan chain order by clock tree leaf
===================================

Up to release 1.2 the chains of both levels kept the order that placement
gave them, a serpentine over bands of 5.4 um stitched before the clock tree
existed. In the routed tile of ``ecf_tile_route_4``, 5,070 of its 5,324 hold
cells (298.0 of 317.2 um2) fed SI pins.

Diagnosis
---------

Run ``ecf_tile_chain_hold_1`` built the tile's tree on the placed database
of ``ecf_tile_route_4`` as the clock tree stage does, and timed every SI pin
before any repair, at FF in the functional mode with ``scan_en`` free, and in
shift (a scratch session of the router's timer, not part of the flow). Both
modes have the same hold uncertainty (8 ps) and derates, so they gave the
same slack at every pin. Links are sorted by the clock nets of their two
flops:

.. list-table::
   :header-rows: 1

   * - link
     - count
     - below 8 ps
     - below 0
     - worst slack (ps)
     - median slack (ps)
   * - same leaf net
     - 1,676
     - 0
     - 0
     - 11.5
     - 18.3
   * - other leaf, same clock gate
     - 457
     - 83
     - 16
     - -6.3
     - 12.8
   * - other clock gate or the free tree
     - 5,486
     - 3,388
     - 273
     - -10.9
     - 6.6
   * - through a placement buffer
     - 173
     - 11
     - 0
     - 1.6
     - 27.9
   * - from a scan_in port
     - 20
     - 17
     - 13
     - -32.2
     - -6.1

The nominal skew of a link is not the cause. Midway between early and late,
launch and capture arrive within 3.3 ps of each other on nine links in ten,
and within 1.9 ps inside one leaf. What a link between two leaves loses is
the derate credit of the tree below their last common buffer. In the worst
links at FF, launch and capture diverge right after the root buffer:

.. code-block:: text

   Startpoint: spare_7_sdfh_1
   Endpoint: u_store.g_bank[0].g_slot[29].slot_data[92]$_DFF_P_
     27.9  128.1 v spare_7_sdfh_1/QN (SDFHx1_ASAP7_75t_L)
      8.0  126.2   clock uncertainty
     -4.3  121.9   clock reconvergence pessimism
      7.6  129.5   library hold time
           -1.4   slack (VIOLATED)

A link inside one leaf gets 17.1 ps of that credit back (``cfg_threshold_q[1]``
from ``u_ctrl.threshold_arrival[1]``, +18.9 ps). Inside one leaf no link
needs delay for the tile's margin of 8 ps, so at the tile the misses come
from the tree and the order can remove nearly all of them. At SS only 31
pins were below 8 ps.

The top repairs hold to 20 ps. Run ``ecf_top_chain_hold_1`` timed the top
the same way, on the placed database of ``ecf_top_chain_order_1``, with the
chains as placed and stitched again. There a link inside one leaf has a median of 17.1 ps at FF, and 2,460 of 3,563 such
links stay below 20 ps, so most shift links at the top need delay whatever
their order.

Fix
---

The chains are stitched again once the tree is built, before timing repair,
at both levels. Flops are grouped by the net of their clock tree leaf. The
groups of one partition (the flops of one clock port) run in a serpentine
over bands of 5.4 um by their centre, and inside a group each flop is
followed by its nearest unvisited neighbour. The ordered flops are cut into
equal runs, one for each chain, paired with the chain ports by index in the
tile and by the x of their ends at the top. The chain ports, the nets on
them, the scan enable trees and every placed cell stay as they are. Buffers
that repair had put on the old links are removed once they drive nothing.

Where repair had let the path to a scan_out port share a buffer or inverter
with the last flop's functional loads, that cell keeps its input, and the
chain joins the path after it. Where the paths at the two ports then invert
an odd number of times, an inverter beside the last flop keeps one
inversion for each flop, as the tester expects (three tile chains).

Since the flops of one leaf lie within 2 ps of each other, ordering them by
clock arrival gains nothing and lengthens the links, so the order inside a
group goes by place, and a group is entered at the flop nearest to the
previous one. A chain that would end on a synchronizer's first stage gets
its last other flop moved to the end, as the placement stitch does. The top
has twelve core chains and the fabric chain.

Run ``ecf_tile_chain_hold_2`` repeated the timing of the tile with the new
order, before repair. Links across leaves went from 6,027 to 320, and pins
below 8 ps at FF from 3,499 to 188 (167 of them across clock gates, 16 from
the ports). The links' wire, as the sum of their Manhattan lengths, went
from 15.9 to 21.4 mm in the tile, and from 7.3 to 5.5 mm at the top.

Results
-------

The tile ran from its placed database (``ecf_tile_route_4``) to
``6_final``. The top ran on the RTL with the tile mask folded in, at the
same four threads, in three runs: ``ecf_top_chain_base_1`` with neither
level stitched again and the tile of ``ecf_tile_route_4``,
``ecf_top_chain_order_2`` with the tile of ``ecf_tile_chain_order_3`` and
the top's chains as placed, and ``ecf_top_chain_order_1`` with both levels
stitched again. Hold cells are the cells that hold repair inserted, counted
by the pin kind that each string of them feeds (``make hold-cells``). The
top's delay cells on its scan_in ports (329, 330 and 329) and its port
buffers that hold repair resized to delay cells (1,136, 1,235 and 1,241,
nearly all at the crystal pin registers) are counted apart, as in release
1.2.

.. list-table::
   :header-rows: 1

   * - figure
     - tile before (``ecf_tile_route_4``)
     - tile after (``ecf_tile_chain_order_3``)
     - top, ``ecf_top_chain_base_1``
     - top, ``ecf_top_chain_order_2``
     - top, ``ecf_top_chain_order_1``
   * - hold cells
     - 5,324
     - 1,096
     - 9,719
     - 9,145
     - 9,564
   * - hold cell area (um2)
     - 317.2
     - 68.8
     - 633.9
     - 592.8
     - 616.2
   * - feeding SI
     - 5,070
     - 508
     - 2,619
     - 2,803
     - 3,082
   * - feeding D
     - 204
     - 469
     - 6,441
     - 5,675
     - 5,766
   * - feeding tile pins
     -
     -
     - 314
     - 374
     - 420
   * - feeding other pins
     - 50
     - 119
     - 345
     - 293
     - 296
   * - setup WNS at SS (ps)
     - 31.8
     - 39.6
     - 15.6
     - 31.0
     - 34.7
   * - TNS (ps)
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - hold WNS at FF (ps)
     - 8.3
     - 10.6
     - 20.3
     - 20.3
     - 20.2
   * - cells
     - 30,201
     - 26,098
     - 31,369
     - 31,324
     - 31,447
   * - cell area (um2)
     - 5,223.0
     - 4,983.9
     - 3,651.1
     - 3,681.5
     - 3,678.7
   * - utilization
     - 71.7%
     - 68.5%
     - 61.8%
     - 62.3%
     - 62.2%

Top SI counts include the strings that feed SI and other pins together
(35, 37 and 23). The top's hold WNS in shift is the same as in the
functional mode in all three runs. Every run ended with no router
violation.

Hold repair at the tile's clock tree stage, before and after:

.. code-block:: text

   ecf_tile_route_4        [INFO RSZ-0046] Found 3718 endpoints with hold violations.
                           [INFO RSZ-0032] Inserted 4047 hold buffers.
   ecf_tile_chain_order_3  [INFO RSZ-0046] Found 317 endpoints with hold violations.
                           [INFO RSZ-0032] Inserted 443 hold buffers.

In the tile the order removed 4,562 of the 5,070 hold cells on SI pins, and
the cell area fell by 239.1 um2 (4.6%). The tile's hold cells on D pins rose
from 204 to 469, mostly at the seed finder's slices (26 to 123) and the
region store (22 to 61), and its loop slack fell from 107.6 to 87.1 ps. The
order does not touch these functional paths itself, but the repairs that
follow it change them (run record Tile chain order and the elimination
loop). At the top, with the tile fixed, the order added 279 hold cells on SI
pins and 419 in all, while the cell area fell by 2.8 um2, because the
placement buffers on 1,060 old links, which gave those links 33 ps of hold
slack, went with them. The top gains from the order only once its shift
links are repaired to a smaller margin than the 20 ps that its crystal pins
need.

On the tile of run 3, the chain check on the routed layout, the scan shift
simulation through every chain of both levels, the flow check and
equivalence at both levels pass. Two runs failed on the way. In
``ecf_tile_chain_order_1`` the chains joined the scan_out path at a
repair buffer that also drove functional loads, and the equivalence check
found the netlist different from the RTL at ``out_word[13]``. In
``ecf_tile_chain_order_2`` the scan shift check found chain 1 with 392
inversions for 391 flops, after an inverter shared with functional loads
had stayed behind.

Sign-off's slack and electrical groups pass on the layouts of
``ecf_tile_chain_order_3`` (``ecf_tile_chain_signoff_1``: setup +47.5 ps,
hold +12.0 ps) and ``ecf_top_chain_order_1`` (``ecf_top_chain_signoff_1``,
the tile by its timing views: setup +48.6 ps, hold +20.2 ps). Flat timing
through the twelve tiles (``flat_chain_order_1``) reads +44.3 ps of setup at
SS, +12.0 ps of hold at FF in both modes, and a loop slack of +137.0 ps in
every instance, against +34.2, +9.9 and +154.9 ps in ``flat_top_9``. Its
only unconstrained endpoints are the 253 chain heads in the functional mode,
which the flat timing check allows.

Not run: the rest of sign-off at either level, the workload and four-state
simulations, and the check of the tile's hand-off views.
