Top sign-off
============

``signoff run signoff/ecf_top.toml`` ran twice on the routed top, against the
tile's views and the tile's own sign-off report (SIGNOFF PASS, run
``ecf_tile_signoff_2``).

First run, on ecf_top_route_5
-----------------------------

SIGNOFF FAIL, 19 checks passed. The faults that decided the next runs::

  FAIL  structure  fail loop: 40 combinational loops not listed ...:
        (spine_pass_40), (spine_pass_41), ...
        fail drivers: 40 nets with drivers that can fight ...: scan_out[0], ...
  ERROR power      the bench does not build: ... Wire inputs its own output,
        creating circular logic (wire x=x)
  FAIL  electrical fail port_buffers: 453 ports meet logic with no buffer
  FAIL  drc        fail rule/V6.S.1-2-3: 1725 of 'Min. spacing between V6 : 45nm'
        fail rule/M4.W.2: 33 of 'Max. vertical width of M4 : 480nm'
  FAIL  crossings  fail unlisted/func: 240 crossings with no [[crossing]]
        entry: scan_in[199] (asynchronous) to tile[9].u_tile.scan_in[19]

The loops and fighting drivers came from the spine buffers of the tile chain
outputs, which had moved the port onto a new net while the old net kept the
port's name; ``runs/top_route.rst`` gives the fix. The unlisted crossings are
the tiles' chain inputs in func mode, now listed with their reason, and the
reserved AHB-Lite bits were allowed with theirs.

Second run, on ecf_top_route_6
------------------------------

Structure, equivalence, the RTL check, crossings, the bench, the netlist
simulation, coverage, mutants, power, clocks, constraints, routing and LVS
pass::

  PASS  structure    7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  crossings    7 of 7 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  power        4 of 4 items passed
  FAIL  slack        fail setup/func/SS: -0.011554 ns, xtal_bx0[1] to
        u_crossing.start$_SDFF_PP0_/D; 1 of 8627 endpoints miss
        fail hold/shift/FF: -0.03707 ns, scan_in[251] to
        tile[8].u_word_pipe1.word[12]$_DFF_P_/SI; 114 of 8864 endpoints miss
  FAIL  electrical   fail slew/func/SS: 6 pins over; worst
        tile[2].u_tile/scan_in[9] 0.3259 ns (at most 0.2632)
        fail port_buffers: 402 ports meet logic with no buffer
  FAIL  ir           fail drop/VDD: 156.39 % (at most 2), 1.09e+03 mV at
        clkbuf_leaf_83_clk (360.369, 213.57)

Every remaining miss stands in ``signoff/pending`` with its figure. The setup
miss is the pin marker count into the start register, 11.6 ps short. The
shift hold misses and the slews lie on the chain ports, which the flow keeps
out of repair and which have no rows beside them on the north edge. The IR
drop of 156% marks cells at the east end of the spine strip that the supply
straps do not reach, a fault of the power grid script; the drop elsewhere is
hidden behind it and is not yet known. DRC, on 304 of the die's 1,520
windows, finds the grid's via stacks of the first run again::

  FAIL  drc   fail rule/V6.S.1-2-3: 1725 of 'Min. spacing between V6 : 45nm'
              fail rule/M7.W.2: 32 of 'Max. horizontal width of M7 : 640nm'
              fail rule/M4.W.2: 33 of 'Max. vertical width of M4 : 480nm'

The run ends SIGNOFF FAIL with 25 checks passed and ir, drc, slack and
electrical failed, all of them now listed as open. Its figures are recorded
in ``runs/signoff.csv``.

Third run, on ecf_top_route_30
------------------------------

The grid, the north strip with the chain port buffers, the chain hold step,
the repair aim without the crosstalk model and the scan enable's slew repair
(``runs/top_closure.rst``) were in. Everything but setup passed, DRC on the
304 windows that the deck sampled of the die's 1,520::

  PASS  electrical   13 of 13 items passed
  PASS  ir           2 of 2 items passed
  PASS  clocks       16 of 16 items passed
  PASS  mutants      2 of 2 items passed
  FAIL  drc          3 of 4 items passed
        fail pending/*: nothing fails under the pending row ecf_top:drc:*:
        remove the row
        note: the deck ran on 304 of the die's 1520 windows
  OPEN  slack        35 of 36 items passed
        fail setup/func/SS: -0.044434 ns (at least 0),
        tile[0].u_tile/out_word[23] to tile[0].u_word_pipe0.word[23]$_DFF_P_/D;
        216 of 8627 endpoints miss, by 2.265 ns in all
  figures: ... power_mw=133.52 period_ns=0.83167 setup_slack_ns=-0.044434
           hold_slack_ns=0.017584
  SIGNOFF FAIL ecf_top (not signed off): 27 passed; failed: drc; open: slack

The DRC row was then removed, so the same layout now stands open on setup
alone. The other 1,216 windows were not checked. The figures are recorded in
``runs/signoff.csv`` (run with ``--record``); the layout was built in a
build folder of its own, from the committed flow at 8 threads, and the run
read it with ``-D top=``.

Fourth run, on ecf_top_route_31
-------------------------------

The placed clock trunk and the last stage's repair on sign-off's parasitics
(``runs/top_clock_tree.rst``) were in. The layout is that of a clean
rebuild of the committed flow, which equals run 31 in every DEF line, with
the tile's views and report from the same rebuild. Every check passed::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
        drop/VDD 1.3141 % (at most 2), 9.2 mV at clkbuf_0_clock_tap_spine_2_net
        drop/VSS 1.2983 % (at most 2), 9.09 mV at clkbuf_leaf_3_clock_tap_west_low_net
  PASS  clocks       16 of 16 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
        note: the deck ran on 304 of the die's 1520 windows; --seed draws others
  figures: ... cell_area_um2=3749.2 wire_length_um=7.3738e+05 power_mw=131.73
           setup_slack_ns=0.048775 hold_slack_ns=0.020025
  SIGNOFF PASS ecf_top: 29 passed; not applicable: frozen, antenna, rebuilt,
  faults, record

The run (``ecf_top_signoff_4``) wrote its figures to ``runs/signoff.csv``
with ``--record``, so its own record check was not compared. The deck's other
1,216 windows were not checked. Coverage reads 99.5% of lines and 99.2% of
branches, and the mutants 90% caught at both bars, with survivors 12, 15,
19, 100 and 107, which ``make mutant-proof`` and ``make tile-passes`` cover.

Fifth run, on ecf_top_route_32
------------------------------

Run ``ecf_top_route_32`` is the layout of the third utilization attempt
(``runs/top_utilization_attempt_3.rst``). ``signoff run signoff/ecf_top.toml
--record`` on it (``ecf_top_signoff_5``) passed 28 checks and failed one::

  FAIL  levels       0 of 1 items passed
        fail ecf_tile: no run of its own has judged this GDS
  figures: ... power_mw=19.438 period_ns=0.83167 setup_slack_ns=0.015519 hold_slack_ns=0.020115
  SIGNOFF FAIL ecf_top (not signed off): 28 passed; failed: levels

The tile's GDS in the build folder had been merged again after the tile's
sign-off (the merge writes a new file of the same layout), so no tile
sign-off had judged that file. The tile GDS and the tile sign-off report of
the release run (``release_1``, the same tile layout: its DEF is identical)
were put into the build folder, the top's GDS merged again with it, and the
whole sign-off started again; that run had not finished when the session
ended, so run 32 has no SIGNOFF PASS on record. Slack, electrical and IR
also passed on run ``ecf_top_strips_12`` alone. ``runs/signoff.csv`` holds
the figures that the fifth run wrote.

Sixth run, on ecf_top_route_32 with the judged tile GDS
-------------------------------------------------------

The same layout, with the build folder holding the tile GDS that the tile's
sign-off judged and the top's GDS merged again with it.
``signoff run signoff/ecf_top.toml --record`` (``ecf_top_signoff_6``)::

  PASS  slack        36 of 36 items passed
  PASS  power        4 of 4 items passed
        note: each ecf_tile counts with the 9.248 mW of its own run
  PASS  clocks       16 of 16 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
        note: the deck ran on 304 of the die's 1520 windows; --seed draws others
  PASS  levels       1 of 1 items passed
  figures: ... cell_area_um2=3708.6 wire_length_um=6.6138e+05 power_mw=130.42
           setup_slack_ns=0.015519 hold_slack_ns=0.020115
  SIGNOFF PASS ecf_top: 29 passed; not applicable: frozen, antenna, rebuilt,
  faults, record

Setup at SS is +15.5 ps (``tile[11].u_stream_pipe.tile_data[43]`` into
``tile[11].u_tile/in_data[43]``), hold +20.1 ps. IR drop is 1.598% of VDD
(11.2 mV at a leaf clock buffer of the south strip's west tap) and 0.999% of
VSS, against 2%. The clocks check read the worst port register at 37.8 ps
from the mean at SS (the crossing start, which takes its extra buffer on
purpose) against 41.6 ps. Power is 130.4 mW at TT on the workload, 111.0 mW
of it in the tiles. The fifth run's power figure (19.4 mW) left the tiles
out, because the levels check had found no tile run for the GDS. The deck's
other 1,216 windows were not checked.

Seventh run, on ecf_top_route_33
--------------------------------

Run ``ecf_top_route_33`` is the layout of the second skew attempt
(``runs/top_clock_skew.rst``), built in the build folder by the committed
flow with the tile that the tile's sign-off judged.
``signoff run signoff/ecf_top.toml --record`` (``ecf_top_signoff_7``)::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
        note: the deck ran on 304 of the die's 1520 windows; --seed draws others
  PASS  levels       1 of 1 items passed
  figures: ... die_area_um2=1.4695e+05 cell_area_um2=3574.6 power_mw=130.56
           setup_slack_ns=0.037878 hold_slack_ns=0.020051
  SIGNOFF PASS ecf_top: 29 passed; not applicable: frozen, antenna, rebuilt,
  faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``ecf_top_signoff_6`` (run 32)
     - ``ecf_top_signoff_7`` (run 33)
   * - setup, SS ``func``
     - +15.5 ps
     - +37.9 ps
   * - hold, worst corner
     - +20.1 ps (FF)
     - +20.1 ps (FF)
   * - port register farthest from the mean clock arrival, SS and FF
     - 37.8 ps, 31.8 ps
     - 34.9 ps, 15.8 ps (at most 41.6 ps)
   * - IR drop, ``VDD`` and ``VSS``
     - 1.598%, 0.999%
     - 1.602%, 1.057% (share 2%)
   * - power on the workload, TT
     - 130.4 mW
     - 130.6 mW
   * - die area (bounding box)
     - 147,255.7 um2
     - 146,954.7 um2 (at most 148,460)

The worst setup path is now the core reset's second synchronizer stage into
the crossing marker register of tile 7's input stage, the worst hold at SS
``xtal_bx0[10]`` into the majority count. The deck's other 1,216 windows
were not checked.
