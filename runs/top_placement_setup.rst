Top placement setup on the core reset
=====================================

Run ``ecf_top_route_39`` ended its placement stage 24.0 ps short (TNS
-26.0 ps) on one path, from the core reset synchronizer to the idle count.
Both registers lie in the spine, 9 um apart, but the path took 889 um of
estimated wire and 20 repair inverters and buffers. Global routing in the
same stage read -54.2 ps, and the clock tree stage -78.6 ps. The later
repairs closed it, so the miss was left pending. Release 1.2 gave +59.9 ps
at placement.

Cause
-----

The path in ``4_place_paths.rpt`` of run 39, with the repair cells left out:

::

     2    1.2   28.7   57.0   57.0 v u_core_reset_sync.stage2$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1    1.6   30.0   25.0   82.0 ^ _09241_/Y (INVx1_ASAP7_75t_R)
     1    5.0   33.0   42.3  259.5 ^ _09242_/Y (AO22x2_ASAP7_75t_SL)
     1   34.1   43.8   36.2  588.4 ^ _11307_/Y (AND2x6_ASAP7_75t_SL)
    11    8.1   31.4   33.3  748.0 ^ _11308_/Y (AND3x4_ASAP7_75t_SL)
     1    1.2   22.4   38.4  794.5 v _11328_/Y (OA33x2_ASAP7_75t_SL)
                11.4    0.0  802.6 ^ u_config.busy_count[4]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                             -24.0   slack (VIOLATED)

Its cells as placed:

.. list-table::
   :header-rows: 1
   :widths: 30 40 12 18

   * - cell
     - function
     - band
     - x, y (um)
   * - ``u_core_reset_sync.stage2``
     - second synchronizer stage
     - spine
     - 189.1, 203.9
   * - ``_09241_`` (INV)
     - its output inverter
     - spine
     - 190.6, 203.9
   * - ``_09242_`` (AO22)
     - test bypass, drives the core reset (60 pins)
     - west
     - 3.4, 266.0
   * - ``_09243_`` (INV)
     - inverted core reset (51 pins)
     - west
     - 3.6, 257.0
   * - ``_11307_`` (AND2)
     - core reset and not start
     - south
     - 190.5, 13.2
   * - ``_11308_``, ``_11328_``
     - count enable, next state of bit 4
     - spine
     - 185.4, 202.8
   * - ``u_config.busy_count[4]``
     - idle count
     - spine
     - 182.8, 201.4

The reset went 186 um west to the bypass and back, then 188 um down to the
AND2 and back up.

The placement stage holds the synchronizer, its test bypass and the bypass's
inverter in the spine. It took the gates that the synchronizer's flops drive
for the bypass. The scan flop has an inverted output only, so that gate is
an inverter, and the bypass one gate further was never held. It kept the
band of the floorplan's vote, in which its 60-pin output does not count. Its
inputs share ``test_mode``, its complement and the ``rst_n`` pin with the
fabric reset's bypass (``_09295_``, ``_09294_``) in the west band, against
one vote from the synchronizer's inverter, so it joined the west band.
Release 1.2's netlist had the same inverter, but synthesis had built that
bypass as an AO32 (``_09117_``), whose vote went to the spine (placed at
184.4, 205.5). The fold of the mask register changed how synthesis built
the gates of the two bypasses. The capture logic is not on the path, and
the fold left the idle count's RTL unchanged, so the RTL stays as it is.

The AND2 enables the count's decrement. All six gates that it drives are
in the spine, but the vote counts only cells that already have a band, and
in the first pass its one register is the start register in the south band.
Release 1.2 had it there as well (``_11139_`` at 190.8, 12.4).

Fix
---

The search for the bypass goes on through an inverter with one load, so the
synchronizer, its inverter, the bypass and the inverted reset's driver are
all held in the spine. The stage stops with an error if no held gate takes
``test_mode``, as it did on this netlist with the search stopped at the
inverter.

After global placement, a gate of the core reset (either polarity) whose
loads all lie in one other band is moved to their centre, before the reset
gets its band buffers. Here it moved the AND2 to the spine, and the start
gate ``_11364_``, which after the start gate copies drove only loads in the
south band, to the south band.

A first version moved such gates between the band regions before global
placement (run ``ecf_top_reset_band_1``). It read +59.0 ps at placement,
but the global placer then ran 360 iterations instead of 110 and ended at
644,765 um of wire instead of 599,382 um, and global routing overflowed
10,660 tracks and read -96.4 ps. Moved after global placement, the gates
leave it as the hold alone gives it. Scratch runs of each change alone read
+34.9 ps (hold) and +41.3 ps (region move) at placement.

Results
-------

Run ``ecf_top_reset_band_2`` reran the top from placement to the last
repair on the tile views of ``ecf_tile_route_5``. Hold cells are counted by
``flow/hold_cells.tcl`` on each final database. Sign-off figures are from
``signoff run --only slack,electrical``.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - ``ecf_top_route_39``
     - ``ecf_top_reset_band_2``
   * - placement WNS, TNS
     - -24.0 ps, -26.0 ps
     - +53.1 ps, 0
   * - ``busy_count[4]`` at placement
     - -24.0 ps
     - +374.6 ps
   * - global route in the placement stage
     - -54.2 ps, overflow 2
     - +70.1 ps, overflow 1
   * - clock tree stage, func SS
     - -78.6 ps
     - +20.9 ps
   * - routing stage, global route and after repair
     - -79.4 ps, +7.5 ps
     - -31.4 ps, +25.7 ps
   * - last repair, func SS and FF
     - +51.2 ps, +215.1 ps
     - +45.3 ps, +208.7 ps
   * - hold SS and FF
     - +3.5 ps, +3.4 ps
     - +5.3 ps, +2.3 ps
   * - router violations
     - 0
     - 0
   * - cells, cell area
     - 23,488, 3,344.5 um2
     - 23,728, 3,299.0 um2
   * - utilization of the strips
     - 56.2%
     - 55.4%
   * - hold cells, chain input delay cells
     - 1,792 (139.3 um2), 278
     - 1,507 (127.5 um2), 271
   * - sign-off setup, hold
     - +53.5 ps, +0.1 ps
     - +50.2 ps, +2.0 ps

The worst path at placement is now from ``xtal_bx0[3]`` to the crossing
start register (+53.1 ps). The equivalence check of the last netlist
passed, as did the flow and target checks, but for the top's utilization,
which stays open.

Not run on this layout: the rest of sign-off (DRC, LVS, IR drop, power and
goals among it), flat timing, the scan and four-state simulations and the
workload. The tile was not rerun.
