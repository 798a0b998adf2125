Top clock tree, routing and the crossing start
==============================================

The first routed top missed the core clock by 285 ps after the clock tree, on
the crossing start: a pin register's marker went through the majority count
and the start logic to the twelve stream stages, gathering from twelve
streams in the south band and broadcasting to stages across the spine in one
cycle. The RTL now counts the markers from the pins and registers the
majority beside the pin registers, and registers the start from the next
state, so the start net leaves a register (commit 29c3cdb). Behaviour is the
same cycle for cycle, and the bench passes with 30, 5, 48 and 0.

Placement then read -94 ps and, after the pin change below, -220 ps on one
cause::

  tile[5].u_stream_pipe.tile_start  u_core_reset_sync.stage2  -220.0 ps
      distance 100.66 um, length 799.32 um

Synthesis shares one gate of start and core reset among the twelve start
registers, so the start net ran from the south band to that gate and back
to the spine, and repair buffered the core reset as one tree over all three
bands. Placement now gives each band its own copy of the start gate and one
reset buffer at the centre of its loads (33 in the south band, 21 in the
spine, 4 in the west band). The router's 50 M5 spacing faults all lay
between crystal pins and the M5 supply pairs, which start 0.247 um into the
die; the pins now stop at 0.144 um.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - run
     - placed WNS
     - routed WNS (SS)
     - hold (SS, FF)
     - shift hold (SS, FF)
     - router violations
     - cells
   * - ecf_top_route_1: wider spine strip
     - +13.5 ps
     - -316.7 ps (tree)
     - -80.1, -106.6 ps
     - not separated
     - 50
     - 16,398 (tree)
   * - ecf_top_route_2: start and majority registered
     - -94.0 ps
     - -52.9 ps
     - -37.6, -4.2 ps
     - -50.9, -33.8 ps
     - 50
     - 24,547
   * - ecf_top_route_3: pins clear of the supply pairs
     - -197.1 ps
     - -204.1 ps
     - +23.6, +7.3 ps
     - -64.8, -40.4 ps
     - 0
     - 27,383
   * - ecf_top_route_4: core reset by band
     - -220.0 ps
     - -58.4 ps
     - +26.7, +7.7 ps
     - -24.0, -36.9 ps
     - 0
     - 22,768
   * - ecf_top_route_5: start gate by band
     - -33.2 ps
     - -239.5 ps
     - +25.9, +7.5 ps
     - -36.0, -30.3 ps
     - 0
     - 21,137

Run 5 was the first committed route. The first full sign-off of the top ran
on it (``runs/ecf_top_signoff.rst``) and found three faults of the flow, which
runs 6 to 8 address:

* The spine buffers of the tile chain outputs moved the port onto the new
  net, so the net that kept the port's name no longer held the port. Read
  from the DEF by name, each such port sat on both nets: 40 loops through
  ``spine_pass_*``, 40 nets with fighting drivers, and a flat netlist that
  the bench could not build (power, IR drop and the netlist simulation
  stopped). The buffer now takes the tile's side and the port keeps its net.
* 453 ports met logic with no buffer. Placement now buffers every port but
  the chain ports, which lie on the north edge above a plain channel.
* The stacked vias from the strips' M3 and M6 straps to the mesh broke the
  kit's maximum widths on M4, M6 and M7 and the V6 spacing (1,725 markers).
  Limiting the stacks to two rows and two columns of cuts at 0.34 by 0.08 um
  (run 7) left global routing with 1,402 nets over 947 tracks beside the
  west strip, so that change was taken back and the markers stay open.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - run
     - placed WNS
     - routed WNS (SS)
     - hold (SS, FF)
     - shift hold (SS, FF)
     - router violations
   * - ecf_top_route_6: chain buffers on the tile's side, port buffers
     - +13.1 ps
     - -44.1 ps
     - +7.7, +6.5 ps
     - -43.0, -31.3 ps
     - 0
   * - ecf_top_route_7: run 6 with the limited via stacks
     - not kept
     - global route overflow
     -
     -
     -
   * - ecf_top_route_8: run 6 without port buffers, full via stacks
     - -33.2 ps
     - -235.7 ps
     - +25.8, +5.2 ps
     - -45.2, -42.7 ps
     - 0

Run 6 is the committed flow. In run 5 the routed slack was worse than run
4's on a different path: hold repair put about 200 ps of delay cells on the crystal valid pins, whose nets also feed the
marker count, and the crossing's registers are clocked 72 ps before the
register that the port budgets count from::

  Startpoint: xtal_valid[3] (input port clocked by clk)
  Endpoint: u_crossing.start$_SDFF_PP0_
     1    0.7   33.7  103.4 1439.1 v hold17041/Y (HB4xp67_ASAP7_75t_R)
                            -239.5   slack (VIOLATED)

The top's clock tree is the common cause behind these swings. Its registers
lie between 420 and 600 ps behind the clk pin, and the tree builder's own
skew figure (under 25 ps) does not match the timer's (about 180 ps), because
the tree balances the tiles' pins 171 ps ahead of the top's registers with
chains of delay buffers. A tree built from a trunk along the spine, and the
pin registers and the crossing on one branch, are the next steps; neither
was tried. Shift hold misses lie on the chain ports, whose nets are kept out
of repair, and on the top's own chain input; shift mode is only reported.
