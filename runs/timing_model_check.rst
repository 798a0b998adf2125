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
derates (the sign-off aim that the views were written with), the same with
the input budgets of the constraints in place of zero, the hook without the
derates, and plain. A figure that none of them comes within 5 ps of, and
that does not lie between them, is counted as unexplained and fails the
check. A missing figure, a view that cannot be read or a session that stops
fails the run.

The figures below are those of the hand-off of run ``ecf_top_route_33``
with the tile of ``ecf_tile_route_3`` (``make handoff`` and
``make model-check`` on commit b99670a).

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
     - 731
     - +78.1
     - 0.0
     - -63.9
     - 44
   * - top, typical
     - 3,192
     - 729
     - +52.8
     - 0.0
     - -46.3
     - 41
   * - top, fast
     - 3,192
     - 714
     - +38.7
     - 0.0
     - -35.8
     - 37

Differences are the view less the reference, in ps. Lines from the reports
of run ``ecf_top_route_33``:

.. code-block:: text

   ecf_top slow
   setup         ahb_haddr[5]  295.4   373.5   78.1  UNEXPLAINED
   output_late   scan_out[249] 1356.1 1292.2  -63.9  the view holds neither the derates nor the aim
   output_early  scan_out[249] 1190.8 1252.8   62.0  the view holds neither the derates nor the aim

Causes
------

The causes below were traced on the views of ``ecf_top_route_28``; the
views of run 33 show the same kinds of difference with the signs and sizes
of the table above. The top's clock-to-output arcs are nominal. At SS, 664 of its 674
clock-to-output figures are within 5 ps of the database timed without
derates (the rest are AHB-Lite read data, up to 15 ps later), so against
the reference the late arcs are up to 80 ps early and the early arcs up to
78 ps late. Its setup and hold checks hold the derates (hold equals the
reference to 0.03 ps). When the same view was timed with the derates of the
constraints on its arcs, as a top-level timer does for every cell, the early
outputs came within 2.0 ps of the reference and the late ones within 15.8 ps
(0.7 ps on average) at SS. That was a single run at SS, not part of the
check.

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
reads them about 16 ps later (late) and 19 ps earlier (early) than the
reference on average at SS.

The top's view asks more setup than any timing of the database at 44
inputs at SS in run 33 (41 at TT, 37 at FF): 20 AHB-Lite inputs and
``hresetn`` on the fabric clock (12.3 to 78.1 ps) and 24 of the crystal
streams' ``valid`` and ``bx0`` inputs (27.3 to 42.7 ps). No cause was found,
so the check fails on them. The view errs on the safe side there, and
``ahb_haddr[5]`` has 1.5 ns of slack on its 2.0 ns budget.

For ``ahb_haddr[5]`` the excess is in the falling-data table, which asks
371.6 ps at zero slews against 248.5 ps for rising data. A session set up
as the one that writes the view (same constraints, parasitics and hook)
reports the worst falling-input path into ``u_ahb_regs.ahb_hresp``, with
330.4 ps of data delay, 42.6 ps of capture clock and 24.6 ps of library
setup, 312.4 ps in all, and the worst rising-input path 234.9 ps. A view
written without sourcing the flow's hook came out the same to the hundredth of a
picosecond. So the excess of the falling table, 59 ps against 14 ps for the rising
one, lies in how the view is written from that timing, not in the hook's
sign-off aim. For comparison, OpenROAD's own ``write_timing_model``, run on
the hand-off netlist, SPEF and constraints of the same corner, gives
276.4 ps for falling and 211.7 ps for rising ``ahb_haddr[5]``, as single
values. The netlist timed without derates reads 277.7 ps, so that writer
leaves the derates out and would err on the unsafe side by about 19 ps
against the reference; the router's view is kept. These were scratch
sessions on run 33, not part of the check.

Bad inputs
----------

``make model-check-fault`` ran on the tile's slow view and failed as it
must in each case:

.. code-block:: text

   failed as expected: setup in_valid  -21.8  29.5  51.2  UNEXPLAINED
   failed as expected: liberty: build/model_check/fault/cut.lib ends inside fall_constraint
   failed as expected: handoff: build/model_check/fault/absent.sdc read back with 3 warnings,
     first: [WARNING STA-0366] port 'in_absent' not found. Near it: in_bx0 in_start in_valid.

The first is the view with the setup check of ``in_valid`` made 50 ps
later, the second the view cut short, the third the tile's functional SDC
with one port renamed, read back on the netlist.

Known limits
------------

The figures above are those of run ``ecf_top_route_33``. The check first
ran on the views of ``ecf_top_route_28``, with ``make`` kept from
rebuilding that older database by ``-o`` on its files, and then on
``ecf_top_route_31`` (43, 40 and 38 unexplained figures, the worst 78.5 ps,
on the same inputs). The cause is not found; the view errs on the safe
side. The miss stands in the pending list as ``model_check_top_setup``. The
check covers the functional mode only, one clock per input (the first that
the view names), and the worst of the rising and falling edges. Pulse width
and minimum period arcs are not compared.
