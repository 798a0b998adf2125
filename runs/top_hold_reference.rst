Top port budgets at each corner
===============================

The top's port budgets count from the register nearest the mean clock
arrival, which the constraints choose as they are read. Sign-off reads them
in one session for each mode and corner, so it takes the nearest register
at each corner. On release 1.3's layout (``ecf_top_route_39``) sign-off read
the crystal pins' hold at FF at +0.1 ps, where the flow's last report read
+3.4 ps, more than the 2 ps hold margin.

Cause
-----

The flow held SS and FF as two corners of one mode. The helper measures
every scene whose clocks are propagated and keeps the register whose larger
gap to the two means is least, so the flow took a third register, about
3.3 ps late at FF and 3.3 ps early at SS. In a scratch session on run 39's
routed database (``ecf_top_hold_ref_1``)::

  sign-off SS  tile[1].u_stream_pipe.tile_data[22]$_DFF_P_/CLK
  sign-off FF  tile[8].u_stream_pipe.tile_data[44]$_DFF_P_/CLK
  flow         tile[4].u_word_pipe0.word[11]$_DFF_P_/CLK   (both corners)

Every crystal pin then read hold 3.3 ps better than sign-off at FF and
3.3 ps worse at SS, and setup 4.0 ps worse at FF and 4.0 ps better at SS.

The earlier attempt (``ecf_top_hold_2``) gave the minimum budgets the FF
register and the maximum budgets the SS register. A port delay belongs to
the mode, not to a corner, so the minimum budget times hold at SS as well,
from the FF register's SS arrival. Repeated in the same session on run 39,
FF hold matched sign-off within 0.1 ps, but SS hold read 6.4 ps worse at
every crystal pin and FF setup 10.5 ps better. The 4.3 ps read on run 37's
database fits the same cause on another tree, but that database was not
timed again.

Fix
---

Each corner is now a scene with a mode of its own (``func_slow`` and
``func_fast``), and the constraints are read into each mode. Read that way
alone, the mode read first took its own corner's register, because the
other mode had no clocks yet, but the second took the register nearest at
both corners again: the helper lists every scene, whatever the mode.
While one mode reads the constraints, the clocks of every other mode are
therefore held ideal, where all registers arrive at once. Case analysis on
``scan_en`` and the chain inputs' delays and false paths, which the stages
change, are set in both modes. Shift mode is reported in two scenes of its
own, added after the checkpoint is written, so that no repair takes it on.
The mode of commands is left at the slow corner's, as the default corner
was before.

Hold repair works across the two modes. On run 39's route checkpoint with a
10 ps margin it took SS from 7.6 to 10.5 ps and FF from 0.0 to 10.2 ps with
17 hold cells and 18 chain delay cells, where the single mode took 19 and
20. Opening the routed checkpoint and reading the constraints took 7 s
against 4 s, and the stages peaked at 1.6, 2.5 and 1.6 GB against 1.2, 2.0
and 1.3 GB. The clock tree stage took 135 s against 80 s. Its setup repair
took 42 s of that, against 24 s, and its last round was taken back.

Results
-------

The flow's figures on run 39 are from the scratch session, those of the
new layout from its last report. Sign-off is release 1.3's
(``ecf_top_signoff_11``) on run 39 and ``ecf_top_hold_ref_signoff_1``
(``--only slack,electrical``) on the new layout, ``ecf_top_hold_ref_2``,
which reran the top from the clock tree stage. Gaps are the flow less
sign-off at each crystal pin end, apart from the crossing start and
majority registers.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - run 39, before
     - run 39, this change
     - ``ecf_top_hold_ref_2``
   * - hold at FF, flow and sign-off
     - 3.4, 0.1 ps
     - 0.1, 0.1 ps
     - 3.0, 2.6 ps
   * - hold gap at FF
     - +3.27 to +3.31 ps
     - +0.04 to +0.08 ps
     - +0.39 to +0.43 ps
   * - hold gap at SS
     - -3.28 to -3.23 ps
     - -0.03 to +0.02 ps
     - +0.10 to +0.14 ps
   * - setup gap at SS
     - +3.96 to +3.99 ps
     - -0.04 to 0.00 ps
     - -0.18 to -0.13 ps
   * - setup at SS, flow and sign-off
     - 51.2, 53.5 ps
     - 47.2, 53.5 ps
     - 42.1, 46.3 ps
   * - cells, cell area
     - 23,488, 3,344.5 um2
     -
     - 22,358, 3,289.9 um2

On the new layout sign-off took ``tile[5].u_word_pipe1.word[17]`` at FF,
and the flow ``tile[8].u_stream_pipe.tile_data[95]``. Both lie within
0.04 ps of the mean, and the two timers' clock arrivals at them differ by
0.03 ps, so each ranks them in another order. The FF gap is the same at
every crystal pin, as a change of reference register gives. At SS both took
``tile[7].u_stream_pipe.tile_data[92]``, and the gap there is 0.1 ps.

The crossing start and majority registers read worse in the flow than at
sign-off on both layouts (hold -4.6 ps at FF and -8.5 ps at SS on run 39,
setup -6.3 ps at SS), so the flow's worst SS readings stand there. Their
marker count runs through full adders and AND-OR cells, which the router's
timer reads slower on late paths and faster on early ones. On the hold path
to the majority register at FF::

  router    _11422_/Y (AO33x2_ASAP7_75t_SL)  A3 fall  12.47 ps
  sign-off  _11422_/Y (AO33x2_ASAP7_75t_SL)  A3 fall  16.91 ps

Slew and load were the same, and parasitics were not the cause: sign-off's
own SPEF gave the flow the same figures. The difference was not traced
further.

Not checked
-----------

The rest of sign-off, flat timing, the hold cell count by ``make
hold-cells`` and power were not run on the new layout. The project's flow
check passes on it, apart from the placement setup estimate already
pending, and its routed netlist is equivalent to the RTL (``make
top-equiv``). The tile was not rerun, apart from its GDS merge, and the
outline and utilization (55.3% of the strips) are left to the outline's
own change.
