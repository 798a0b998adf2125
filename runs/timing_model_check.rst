Timing model check of the hand-off views
========================================

``make model-check`` compares each level's timing view with its routed
database at the slow, typical and fast corners, on every port arc of the
view. The database is the hand-off netlist with the hand-off SPEF of the
corner, and the top's tiles are instances of the tile's view of the same
corner, as when the top's view was written. The view is one instance of the
Liberty cell in a wrapper with the design's ports. Both sides are timed with
the clocks and periods of the functional constraints, a slew of 20 ps at
every input, 10 fF on every output, no driving cell and no uncertainty. The
figures are clock-to-output at each output (late and early), setup and hold
at each input, and the earliest and latest clock arrival at the registers,
inside the tiles for the top.

The reference is the database timed plainly, as the project's flat timing
does, with the 5% OCV derates of the constraints and without the flow's
hook. A difference over 5 ps is traced by
timing the database four more ways: with the flow's hook on top of the
derates (the sign-off aim of the layout stages), the same with
the input budgets of the constraints in place of zero, the hook without the
derates, and plain. A figure that none of them comes within 5 ps of, and
that does not lie between them, is counted as unexplained and fails the
check. A missing figure, a view that cannot be read or a session that stops
fails the run.

The tile's figures below are those of the hand-off of run
``ecf_tile_route_3`` (``make handoff`` and ``make model-check`` on commit
b99670a). The top's are those of its views of run ``ecf_top_route_33``
written again as attempt 3 below describes, from the same database,
parasitics and tile views (``model_check_top_3``: the three view sessions
and ``make model-check`` in a build folder of its own, with ``THREADS=2``
and ``make -o`` on both routed databases and the tile's views).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - level, corner
     - figures
     - over 5 ps
     - setup worst
     - hold worst
     - output worst
     - unexplained
   * - tile, slow
     - 394
     - 206
     - +30.4
     - +59.1
     - -26.3
     - 0
   * - tile, typical
     - 394
     - 198
     - +20.9
     - +41.2
     - -16.8
     - 0
   * - tile, fast
     - 394
     - 172
     - +15.5
     - +31.3
     - -11.9
     - 0
   * - top, slow
     - 3,192
     - 678
     - -4.2
     - 0.0
     - -63.9
     - 0
   * - top, typical
     - 3,192
     - 678
     - -3.4
     - 0.0
     - -46.3
     - 0
   * - top, fast
     - 3,192
     - 669
     - -3.6
     - 0.0
     - -35.8
     - 0

Differences are the view less the reference, in ps. Lines from the top's
reports of ``model_check_top_3``:

.. code-block:: text

   ecf_top slow
   setup         1255 figures, 0 over 5 ps, worst -4.2 ps, mean -0.1 ps
   output_late   scan_out[249] 1356.1 1292.2  -63.9  the view holds neither the derates nor the aim
   output_early  scan_out[249] 1190.8 1252.8   62.0  the view holds neither the derates nor the aim
   unexplained: 0 of 3192 figures over 5 ps

Causes
------

The causes of the output and clock tree differences were traced on the
views of ``ecf_top_route_28``; the views of run 33 show the same kinds of
difference with the signs and sizes of the table above. The top's
clock-to-output arcs are nominal. At SS, 664 of its 674
clock-to-output figures are within 5 ps of the database timed without
derates (the rest are AHB-Lite read data, up to 15 ps later), so against
the reference the late arcs are up to 80 ps early and the early arcs up to
78 ps late. Its setup and hold checks hold the derates (hold equals the
reference to 0.03 ps). When the same view was timed with the derates of the
constraints on its arcs, as a top-level timer does for every cell, the early
outputs came within 2.0 ps of the reference and the late ones within 15.8 ps
(0.7 ps on average) at SS. That was a single run at SS, not part of the
check. Repeated on the views of ``model_check_top_3`` at every corner (the
wrapper of ``flow/model_check.tcl`` with the derates of the constraints,
compared by ``flow/model_compare.tcl``), the derated late outputs came
0.1 to 10.8 ps after the reference at SS (7.1 at TT, 5.5 at FF) and the
early ones up to 1.0 ps before it.

The clock tree tables of both views are nominal, and the timer does not
derate them. Against the derated tree of the database the earliest arrival
is therefore later and the latest earlier, by 7 to 9 ps in the tile and by
up to 42 ps in the top at SS (clk, whose tree runs into the tiles).

The tile's view was written with the flow's hook, whose sign-off aim adds a
crosstalk model that plain timing leaves out. Its hold checks equal the
database timed with that aim and the derates, so they are up to 55.7 ps
larger than the reference at SS (on the scan inputs) and 13 ps larger on
average. This errs on the safe side. On seven inputs (six scan inputs and
``in_data[33]``) the crosstalk depends on when the neighbours switch, and
setup is matched only with the input budgets of the constraints in place.
The tile's clock-to-output arcs hold the aim but only part of the derates:
the early arcs match the aim without derates, and the late ones match the
aim with derates or lie between the two. A top that derates them again
read them 18.3 ps later (late, 40.8 ps at most) and 17.3 ps earlier (early,
39.2 ps at most) than the reference on average at SS, in the derated
wrapper timing of ``model_check_top_3``.

Until attempt 3 the top's view asked more setup than any timing of the
database at 44 inputs at SS in run 33 (41 at TT, 37 at FF): 20 AHB-Lite
inputs and ``hresetn`` on the fabric clock (12.3 to 78.1 ps) and 24 of the
crystal streams' ``valid`` and ``bx0`` inputs (27.3 to 42.7 ps). The first
two attempts ruled out the flow's hook and the clock uncertainty. For
``ahb_haddr[5]`` the excess was in the falling-data table, which asked
371.6 ps at zero slews against 248.5 ps for rising data, while a session
set up as the one that writes the view reported 312.4 ps for the worst
falling-input path (into ``u_ahb_regs.ahb_hresp``) and 234.9 ps for the
worst rising one. A view written without sourcing the hook came out the
same. OpenROAD's own ``write_timing_model`` on the hand-off netlist, SPEF
and constraints gave 276.4 ps for falling ``ahb_haddr[5]``, the netlist
timed without derates (277.7 ps), so that writer leaves the derates out and
would err on the unsafe side by about 19 ps; the router's view is kept.
These were scratch sessions on run 33, not part of the check.

Attempt 3: the stack term of the sign-off aim
---------------------------------------------

The two traps of the closing notes were checked first. Each of the top's
views is written in a session of its own with one corner loaded
(``flow/handoff.mk``, one target a corner), and from
``build/handoff/view/ecf_top_func.sdc``, the functional constraints with
their single ``set_driving_cell`` line deleted by ``sed`` and checked by
``grep`` in the same recipe. Nor did the excess follow the clock port or
a driving cell. Over the path timed in the writing session, falling
``ahb_haddr[5]`` asked 64.4 ps more in every row of the table (clock slews
of 0 to 160 ps), and more only as the data slew grew (77.9 ps at 160 ps).
A driving cell would have added about the same to every input, but the
excess was 6.5 ps at falling and 32.6 ps at rising ``hresetn``, and under
0.1 ps at every ``xtal_data`` input.

The view writer's log names the cause (Tools, Log excerpts): the routed
database keeps the layout's sign-off aim, which the top's hook sets to the
same values, so a session without the hook times with it too. Of its terms
only the stack term (the later edge of a gate whose other inputs must
switch too) differs from plain timing. On the
falling path into ``u_ahb_regs.ahb_hresp`` it slows the ``OR3x1`` and
``AND5x1`` gates whose outputs then wait for every input (61.2 and 71.3 ps,
against 54.9 and 64.0 ps without), which is why the falling table took most
of the excess. On the timed path the term adds 10.6 ps at 20 ps slews, but
the model writer counts it in full on every input arc, as if each gate's
other inputs always switched with it.

Each table entry of ``ahb_haddr[5]``, ``hresetn`` and ``xtal_valid[0]`` was
compared with the worst path from that input in the view-writing session,
at the same clock and data slews (0, 20, 40 and 160 ps), with the aim on and
with it ended:

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - input, edge
     - slews (ps)
     - view less path, aim on
     - view less path, aim off
     - view, aim on / off
   * - ``ahb_haddr[5]``, fall
     - 0, 0
     - +64.45
     - +0.01
     - 371.58 / 293.50
   * - ``ahb_haddr[5]``, fall
     - 0, 160
     - +77.87
     - 0.00
     - 415.90 / 336.32
   * - ``ahb_haddr[5]``, rise
     - 0, 0
     - +13.53
     - +0.33
     - 248.45 / 225.86
   * - ``hresetn``, rise
     - 0, 0
     - +32.63
     - 0.00
     - 300.35 / 267.72
   * - ``xtal_valid[0]``, fall
     - 0, 0
     - +24.35
     - -2.81
     - -116.25 / -158.27

The slews are those of the clock and the data input. With the aim ended the
view equals the timed path to 0.33 ps on the fabric inputs, and a view
written with only the stack term ended was the same file as one written
with the whole aim ended. The crystal
streams' inputs stay 2.8 ps under the timed path at every slew, which the
check allows.

The fix gives the view sessions a hook of their own,
``tools/pnr_hook_top_view.tcl``, which ends the aim, so the views are
written from the plain timing that the chip's flat timing applies. The
flow's stages keep their hook, and the tile's views are unchanged. The
three views were written again, and the check passes at every corner:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - top's views
     - SS
     - TT
     - FF
   * - unexplained setup figures, before
     - 44
     - 41
     - 37
   * - unexplained setup figures, after
     - 0
     - 0
     - 0
   * - worst setup difference, before
     - +78.1
     - +52.8
     - +38.7
   * - worst setup difference, after
     - -4.2
     - -3.4
     - -3.6
   * - ``ahb_haddr[5]`` setup, view before / after / reference
     - 373.5 / 295.4 / 295.4
     - 249.0 / 196.2 / 196.2
     - 180.3 / 141.6 / 141.6

Differences are in ps at 20 ps slews. Before means the views of run 33 as
handed off, and after those of ``model_check_top_3``. Hold, the early
outputs and the clock tree tables are unchanged. Eleven late outputs, all
AHB-Lite read data, came up to 7.8 ps earlier at SS and closer to the
nominal timing, because the stack term had counted on their paths too. The worst
setup difference after the fix is the view under the reference, at
``xtal_bx0[11]`` (-4.2 ps at SS), so the view errs on the unsafe side there
by up to 4.2 ps, within the check's tolerance. The old views were the bad
input that the check failed on.

The tile's views written for the hand-off
-----------------------------------------

``release_3`` left 3, 2 and 1 of the tile's 394 figures unexplained at SS,
TT and FF, all asking more time than the database. The tile's hand-off views
were then copies of the views that the tile's flow writes for the top
(``flow/ecf_tile_timing_view.tcl``). Those differ from the top's views in
three ways: they keep the sign-off aim that the routed database holds
(``-share 0.94 -early 1 -coupling 2 -stacks 1 -ports 1``), they read the
router's own extraction (``6_final.spef``) at every corner, and their
constraints keep the driving cells of the data inputs. Each was changed
alone in scratch view sessions on the database of ``ecf_tile_route_4``, and
each view was compared by the check's scripts with the database timings of
run ``model_check_tile_1`` (below). At SS, in ps:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - figure
     - database, reference
     - database, aim
     - flow's view
     - aim, hand-off SPEF
     - no aim, router's SPEF
     - hand-off view
   * - setup ``scan_in[1]``
     - 14.5
     - 54.6
     - 61.2
     - 55.8
     - 15.6
     - 12.9
   * - hold ``in_data[2]``
     - 77.4
     - 90.9
     - 98.7
     - 90.9
     - 87.1
     - 77.4
   * - hold ``scan_in[19]``
     - 95.7
     - 105.1
     - 111.1
     - 105.2
     - 103.4
     - 95.7

The database with the aim is the derated timing with the flow's hook, with
the input budgets for ``scan_in[1]``. The aim gives most of each
difference, as the check already reported for the other figures of the
tile, and the parasitics give the rest: on the hand-off SPEF the view
equals the database timed with the aim within 1.2 ps, and with the aim
ended as well it equals the reference. The stack term that misled the top's
views is not the cause here, because a view written with ``-stacks 0`` gave
the same three figures. Without the driving cells no figure moved by more
than 2.1 ps.

Both extractions give the port net of ``in_data[2]`` the same resistance
and load (1.39 kOhm and 11.8 fF). The router's spreads the load over 30
nodes along the wire, while the hand-off extraction (the open extractor, as
sign-off and flat timing extract) puts most of the coupling behind one
segment of 1.09 kOhm. The first hold buffer then sees the edge later, and
the path into ``in_data_q[2]`` arrives 7.9 ps later on the hand-off SPEF
(plain derated timing at SS, 20 ps at the port):

.. code-block:: text

   hand-off SPEF   12.15   20.00    0.00    0.00 v in_data[2] (in)
                           48.54    8.55    8.55 v hold9006/A (HB2xp67_ASAP7_75t_R)
                                   93.74   data arrival time
   router's SPEF   12.09   20.00    0.00    0.00 v in_data[2] (in)
                           35.96    4.78    4.78 v hold9006/A (HB2xp67_ASAP7_75t_R)
                                   85.84   data arrival time

``scan_in[19]`` behaves alike (7.0 ps). Across the tables at SS, the
router's parasitics make the view ask up to 9.8 ps more hold and 10.7 ps
less setup at ``in_data[2]`` with the aim ended, and 7.9 and 11.5 ps with
it.

The hand-off now writes the tile's views as it writes the top's: one
session a corner (``flow/handoff_timing_view.tcl``, formerly the top's
script), on the routed database with the hand-off SPEF of the corner, from
the functional constraints without ``set_driving_cell`` lines, and with the
view hook ``tools/pnr_hook_view.tcl`` (formerly the top's), which ends the
aim. The top's views now read the tile's hand-off views, as the check's
database of the top already did. The tile's flow and the views and LEF that
it writes for the top are unchanged (same md5), and the LEF is still
copied.

Run ``model_check_tile_1`` is ``make handoff model-check model-check-fault
THREADS=4`` in a clone of commit 146dbb9 with this change, on the routed
databases of release 1.1 (``ecf_tile_route_4`` and ``ecf_top_route_37``,
copied from the release build), with ``make -o`` on both routed databases,
both GDS files and the tile's ``views.source``. In the same folder the check
first ran with the old rules on the flow's views and gave the figures of
``release_3`` again. Once the change was committed, the same command in
empty hand-off and check folders wrote the same views and reports. The
tile's check passes at every corner:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - tile, view less reference (ps)
     - SS
     - TT
     - FF
   * - unexplained figures, before / after
     - 3 / 0
     - 2 / 0
     - 1 / 0
   * - setup, worst, before / after
     - +46.8 / -2.0
     - +31.5 / -2.0
     - +21.9 / -2.0
   * - hold, worst, before / after
     - +57.1 / 0.0
     - +39.0 / 0.0
     - +27.9 / 0.0
   * - late clock-to-output, before / after
     - +32.5 / -17.3
     - +18.8 / -12.8
     - +12.8 / -10.2
   * - early clock-to-output, before / after
     - -26.9 / +16.1
     - -17.4 / +11.9
     - -12.3 / +9.3

Before means the flow's views. The new clock-to-output arcs are nominal, as
the top's are, and the check traces them so. The worst setup figure is
``scan_in[6]``, 2.0 ps under the reference, within the tolerance. The top's
check also passes at every corner with 0 of 3,192 figures unexplained. Its
setup and hold figures are those of ``release_3``. The clock-to-output arcs
of the 241 scan outputs whose chains end in a tile moved by up to 48.8 ps
(``scan_out[100]``, late, SS), and the earliest arrival of ``clk`` by
1.9 ps. The database of the check moved with them, because both read the
tile's view.

``make model-check-fault`` failed as it must on each bad input:

.. code-block:: text

   failed as expected: setup  in_valid  -46.3  2.0  48.3  UNEXPLAINED
   failed as expected: liberty: build/model_check/fault/cut.lib ends inside rise_constraint
   failed as expected: handoff: build/model_check/fault/absent.sdc read back with 3 warnings,
     first: [WARNING STA-0366] port 'in_absent' not found. Near it: in_bx0 in_start in_valid.

The flow's views against the hand-off views
-------------------------------------------

The top's layout and its flow were timed with the flow's views, so each of
their table entries was compared with the hand-off view of the same corner,
at every slew and load that both tables hold (about 33,000 entries a
corner). Flow's view less hand-off view, in ps:

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 22

   * - arcs
     - SS
     - TT
     - FF
   * - setup checks
     - -10.0 to +67.4
     - -9.3 to +52.4
     - -7.6 to +45.2
   * - hold checks
     - +2.4 to +79.3
     - +1.5 to +57.2
     - +0.9 to +41.6
   * - late clock-to-output
     - +6.0 to +48.3
     - +3.8 to +30.4
     - +3.0 to +22.9
   * - early clock-to-output
     - -45.0 to -5.9
     - -29.7 to -4.1
     - -22.6 to -3.2
   * - clock tree tables
     - +0.5 to +1.5
     - +0.3 to +1.2
     - +0.4 to +0.9
   * - minimum period
     - +6.9
     - +5.9
     - +5.5

Every hold check of the flow's views is larger, every late arc later and
every early arc earlier, so for hold and for paths out of the tile the top
was timed on the safe side. Setup was not. The setup checks are larger
where the aim's crosstalk counts (``scan_in[1]`` most), but 127 of the 141
inputs at SS have some table entry smaller than the hand-off view's, most
by under 4 ps: ``in_data[2]`` by up to 10.0 ps, ``scan_in[19]`` 8.4 ps,
``in_data[8]`` 5.1 ps (at 20 ps slews 7.8, 6.3 and 2.9 ps, and at most
2.3 ps elsewhere). At 20 ps slews the driving cells of the flow's
constraints take up to 2.1 ps off the setup checks of 114 inputs, and the
router's parasitics the rest at ``in_data[2]`` and ``scan_in[19]``. The aim
alone never lowers a setup check. The clock tree tables of the flow's views
are 0.3 to 1.5 ps later. The top's sign-off and flat timing read the tile's netlist with its
own extraction and not the views, so their figures are not affected.

Not checked: the tile's new views with the derates applied by a top-level
timer, the shift mode, and a clean rebuild with the new rules (the views
were written from the release's databases in a build folder of their own).
The table comparison leaves out the last slew index of the tables, which
the two writers set 0.1 ps apart.

Bad inputs
----------

``make model-check-fault`` ran on the tile's slow view in
``model_check_top_3`` and failed as it must in each case:

.. code-block:: text

   failed as expected: setup in_valid  -20.2  29.5  49.6  UNEXPLAINED
   failed as expected: liberty: build/model_check/fault/cut.lib ends inside fall_constraint
   failed as expected: handoff: build/model_check/fault/absent.sdc read back with 3 warnings,
     first: [WARNING STA-0366] port 'in_absent' not found. Near it: in_bx0 in_start in_valid.

The first is the view with the setup check of ``in_valid`` made 50 ps
later, the second the view cut short, the third the tile's functional SDC
with one port renamed, read back on the netlist.

Known limits
------------

The check first ran on the views of ``ecf_top_route_28``, with ``make``
kept from rebuilding that older database by ``-o`` on its files, and then on
``ecf_top_route_31`` (43, 40 and 38 unexplained figures, the worst 78.5 ps,
on the same inputs) and ``ecf_top_route_33``. With the cause mended in
attempt 3 the row ``model_check_top_setup`` has left the pending list,
and ``model_check_tile`` has left it with the tile's views written for the
hand-off (``model_check_tile_1``). The views of ``model_check_top_3`` and
``model_check_tile_1`` were written from routed databases in build folders
of their own; ``make handoff`` and the check have not yet been run on a
clean rebuild with the view hook. The check covers the functional mode
only, one clock per input (the first that the view names), and the worst of
the rising and falling edges. Pulse width and minimum period arcs are not
compared.
