Tile chain order and the elimination loop
=========================================

Between release 1.2 (``ecf_tile_route_4``) and release 1.3
(``ecf_tile_route_5``) the tile's loop slack in the flow's last stage fell
from 107.6 to 75.6 ps, the loop report of flat timing fell from +154.9 to
+142.2 ps, and the hold cells at D pins rose from 204 to 462. The tile's
synthesized netlist and placed DEF are the same file in both releases (the
folded tile mask changed only the top), so the change starts at the clock
tree stage, whose only change is the re-stitch of the chains by clock tree
leaf (run record Scan chain order by clock tree leaf).

Isolating the stage
-------------------

Run ``ecf_tile_chain_loop_1`` ran the tile of the current commit from its
floorplan to ``6_final`` at 4 threads with the re-stitch left out of the
clock tree stage (a local edit, not committed), and run
``ecf_tile_chain_loop_2`` ran the committed flow. Their ``6_final.def`` are
the same files as those of ``ecf_tile_route_4`` and ``ecf_tile_route_5``, so
the flow is repeatable and the re-stitch alone makes the difference.

The clock tree is not what changed. Both runs have the same 411 clock
buffers with the same cells, every one of the 7,872 flops hangs on the same
leaf net, and 8 buffers moved by at most 0.22 um in legalization. The
re-stitch adds nothing on a clock net: it reconnects SI pins, moves the
chains' own ``scan_out_buffer_N`` cells, puts an inverter beside the last
flop of three chains, and removes the buffers of the old links.

Cause of the loop loss
----------------------

The re-stitch gives each chain a new last flop, which then drives the
chain's old path to its scan_out port, a path that repair at placement had
buffered for the old last flop. The new last flops stand up to 138 um from
their scan_out ports on the north edge, and an SDFHx1 output on that wire
misses the functional port budget. A scratch session of the clock tree
stage, stopped after the re-stitch and timed on placement estimates
(``ecf_tile_chain_loop_probe_1``), put 13 of the 20 scan_out ports below
zero, down to -196.2 ps:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
        4   19.7  256.4  370.0  565.2 ^ u_seed.slice[570]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1   10.2   70.2  106.0  671.2 ^ output3344/Y (BUFx2_ASAP7_75t_L)
                   70.2    0.7  671.9 ^ scan_out[9] (out)
                                -196.2   slack (VIOLATED)

The links between leaf groups also grew (384 links over 10 um against 1
before, the longest 53 um), and each link is wire on a QN net that also has
functional loads. Six register ends fell below 5 ps, down to -18.5 ps at
``u_sum.row[77]`` to ``u_sum.upper_sum[7]``.

Setup repair at the clock tree stage then went to work. Without the
re-stitch it started at +24.2 ps, found nothing to gain and was taken back.
With it, the repair started at -159.3 ps and rewrote much of the tile:

.. code-block:: text

   ecf_tile_chain_loop_1
           0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |   24.197 |        0.0 |      0 | scan_out[7]
   [INFO RSZ-9930] The repair is taken back (WNS 22.623, TNS 0.0, area +0.6%): timed in full, it ended worse than it began.

   ecf_tile_chain_loop_2
           0 |       0 |       0 |        0 |      0 |     0 |    +0.0% | -159.306 |     -513.8 |     15 | scan_out[2]
   [INFO RSZ-0059] Removed 226 buffers.
   [INFO RSZ-0051] Resized 2955 instances: 1497 up, 0 up match, 1458 down, 0 VT

Against the placed database, 216 ``rebuffer<N>`` cells, 134 synthesized
gates and 131 ``remap<N>`` gates of placement repair were removed, and 716
of the remaining cells changed size (113 without the re-stitch). On
placement estimates the loop looked unchanged (98.7 ps against 96.8 ps at
the clock tree stage), but the broadcast of the OR tree had been rebuilt.
The gate ``_25086_`` on the worst loop path of release 1.3 had driven its
loads through the buffers ``rebuffer2541`` and ``rebuffer2961``. Both were
removed, and ``_25086_`` went from AND4x1 to AND4x2 and drove their five
loads itself, the 25-load inverter ``rebuffer2544`` among them. After
routing, launch and capture arrive at 189.7 and 989.7 ps on the worst loop
path without the re-stitch and at 191.1 and 989.8 ps with it, so the data
path carries the loss:

.. code-block:: text

   ecf_tile_chain_loop_1, u_seed.candidate[298] to u_seed.candidate[60]
   Fanout    Cap   Slew  Delay   Time   Description
        9    7.8  105.2  133.3  322.9 ^ u_seed.candidate[298]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        4    2.5   24.9   43.8  605.5 ^ _25086_/Y (AND4x2_ASAP7_75t_SL)
        3    7.6   43.5   33.8  639.3 ^ rebuffer2541/Y (BUFx2_ASAP7_75t_SL)
        8   10.1   84.8   54.5  693.7 v rebuffer2963/Y (INVx1_ASAP7_75t_SL)
                                107.6   slack (MET)

   ecf_tile_chain_loop_2, u_seed.candidate[296] to u_seed.candidate[1]
   Fanout    Cap   Slew  Delay   Time   Description
        9   11.4  146.9  197.3  388.4 ^ u_seed.candidate[296]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        5   12.5   75.6   76.5  640.3 ^ _25086_/Y (AND4x2_ASAP7_75t_SL)
       25   28.5   74.9   48.5  688.8 v rebuffer2544/Y (INVx4_ASAP7_75t_SL)
       15   17.1  106.5   65.0  753.8 ^ rebuffer2540/Y (INVx2_ASAP7_75t_SL)
                                 75.6   slack (MET)

The candidate flops themselves kept their leaves, and their QN nets carry on
average 3% less load than without the re-stitch. The re-stitch costs the
loop only through the repair that its setup misses set off.

Cause of the D-pin hold cells
-----------------------------

The D pins need the same hold repair with and without the re-stitch. Before
hold repair at the clock tree stage, 124 D pins lie below the 8 ps margin at
FF without the re-stitch and 121 with it. After global routing of each clock
tree database, 3, 22, 139 and 352 D pins lie below 8, 12, 16 and 20 ps
without the re-stitch, and 4, 38, 134 and 306 with it. At the end of the
clock tree stage the two runs hold 180 and 178 hold cells at D pins.

The difference appears in the hold repairs of the routing and final stages.
Without the re-stitch, the routing stage found 156 ends below the margin,
and nearly all of its 685 cells went to SI pins. With the re-stitch it
found 9, and spent 455 cells, nearly all on ends that already met the
margin:

.. code-block:: text

   ecf_tile_chain_loop_1   [INFO RSZ-0046] Found 156 endpoints with hold violations.
                           [INFO RSZ-0032] Inserted 685 hold buffers.
   ecf_tile_chain_loop_2   [INFO RSZ-0046] Found 9 endpoints with hold violations.
                           [INFO RSZ-0032] Inserted 455 hold buffers.

Of the 217 D pins that received cells in that stage of
``ecf_tile_chain_loop_2``, 4 lay below 8 ps after global routing, 96 between
8 and 16 ps and 117 between 16 and 30 ps. The final stage added 65 more (7
without the re-stitch). The D-pin hold cells therefore follow from how hold
repair spends margin on ends that meet it, once the SI pins no longer need
it, and not from the chain order or from clock skew. Their count by stage:

.. list-table::
   :header-rows: 1

   * - hold cells at D pins
     - ``ecf_tile_chain_loop_1``
     - ``ecf_tile_chain_loop_2``
   * - after the clock tree stage
     - 180
     - 178
   * - after routing
     - 197
     - 397
   * - final
     - 204
     - 462

Fixes tried at the chain order stage
------------------------------------

Each fix was a change to the re-stitch alone, run from the placed database
to ``6_final``. In every one each chain kept its last flop, so that the path
to its scan_out port stays as placement repair built it, and the runs were
led to that flop. Run ``ecf_tile_chain_loop_5`` also hung a link on the
output of a buffer that repair had given a QN alone. Run
``ecf_tile_chain_loop_3`` instead put a BUFx2 beside the first flop of every
link longer than 15 um (227 links), and ``ecf_tile_chain_loop_6`` did both.
Run ``ecf_tile_chain_loop_4`` did both and also buffered every link from a
flop with less than 60 ps of setup slack (453 links in all). The loop and
setup slack on sign-off's extraction were read on the tile alone with its
functional constraints at SS, on parasitics extracted as flat timing
extracts them. That reading gives exactly the flat loop report of both
releases (+154.9 and +142.2 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - ``_1`` (no re-stitch)
     - ``_2`` (release 1.3)
     - ``_3``
     - ``_4``
     - ``_5``
     - ``_6``
   * - setup WNS when repair at the tree starts (ps)
     - 24.2
     - -159.3
     - 15.6
     - 20.8
     - 2.2
     - 19.1
   * - cells resized by that repair
     - 0
     - 2,955
     - 2,042
     - 1,000
     - 1,157
     - 1,755
   * - loop, flow's last stage (ps)
     - 107.6
     - 75.6
     - 63.1
     - 104.0
     - 67.5
     - 80.9
   * - loop, sign-off extraction (ps)
     - 154.9
     - 142.2
     - not read
     - 148.8
     - 119.5
     - 136.0
   * - setup WNS, sign-off extraction (ps)
     - 38.5
     - 50.3
     - not read
     - 32.0
     - 44.1
     - 30.3
   * - setup WNS at SS, flow (ps)
     - 31.8
     - 35.4
     - 29.9
     - 22.5
     - 27.1
     - 21.8
   * - hold WNS at FF, flow (ps)
     - 8.3
     - 11.1
     - 11.4
     - 11.5
     - 10.6
     - 11.5
   * - cell area, flow, taps included (um2)
     - 5,223.0
     - 4,970.6
     - 5,004.0
     - 5,013.4
     - 4,985.3
     - 4,974.8

Run ``ecf_tile_chain_loop_4`` has 26,347 cells of 4,981.1 um2 without taps
(4,938.2 in release 1.3) and 1,018 hold cells, 436 of them at D pins and 476
at SI pins (1,084, 462 and 500 in release 1.3). It is equivalent to the RTL,
its 20 chains shift in simulation, the routed chain check and the flow check
pass, and sign-off's slack and electrical groups pass on it
(``ecf_tile_chain_loop_signoff_1``: setup +32.5 ps, hold +12.2 ps, against
+50.7 and +11.9 ps in ``ecf_tile_signoff_5``). Sign-off's power on the
workload is 9.385 mW (``ecf_tile_chain_loop_power_1``), over the goal of
9.34 mW, against 9.31 mW in release 1.3. Its 453 link buffers hang on QN
nets and switch with them.

Decision
--------

No fix at the chain order stage pays. Each change that removed the misses
of the re-stitch still left the tile below the slack at which repair at the
clock tree stage stands still, and that repair decides the loop. The best
run, ``ecf_tile_chain_loop_4``, gains 6.6 ps of loop on sign-off's
extraction, where the loop already has 142.2 ps. It loses 18.2 ps of the
tile's setup slack and 42.9 um2 of the 61.8 um2 that the cell area goal
leaves, and it misses the power goal. The other runs lost loop slack. The
tile of release 1.3 is kept, with its flow unchanged.

Not run or not checked
----------------------

Flat timing and the top were not run. Of sign-off, only the slack,
electrical and power groups were run, and only on
``ecf_tile_chain_loop_4``. Run ``ecf_tile_chain_loop_3`` was overwritten by
the next run before its hold cells and router violations were counted or its
loop was read on sign-off's extraction. Whether setup repair at the clock
tree stage could be kept from rebuilding the loop's buffers, or hold repair
from padding ends that meet the margin, was not tried, since both lie
outside the chain order.
