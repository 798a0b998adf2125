Top power grid above the north channel
======================================

The top's M8 mesh gives the north strip ``VDD`` on its last strap (k = 69,
388.836 to 390.436 um) and no ``VSS``, because strap k = 70 would cross the
north edge. Up to run ``ecf_top_route_33`` the stage added a pair above the
north channel, a strap of each net 0.4 um apart, and pdngen did not build it
as asked. The runs below replace the pair by one ``VSS`` strap of 1.6 um and
add a check of the grid to the stage (Mirepoix-ECF top floorplan, Power
grid). They start from run 33's ``2_2_pins.odb`` with the tile of run
``ecf_tile_route_3``, at four threads.

Cause of the trim
-----------------

pdngen keeps an M8 strap only if its gap to the neighbouring strap of the
other net is at least the sum of the spacings that each width needs at long
parallel run (1.0 um each above 1.0 um width), and drops it without a
message otherwise. In run 33 the pair was asked for with a width of 1.392 um,
at 391.022 to 392.414 um (``VSS``) and 392.814 to 394.206 um (``VDD``). The
``VSS`` strap stood 0.586 um from the mesh's ``VDD`` strap and was dropped. The ``VDD`` strap was
kept, with the only warning of the stage:

.. code-block:: text

   [WARNING PDN-9521] Spacing (0.4000 um) specified for layer M8 is less than the 1.0000 um that wires of 395.5500 um length need.

With the north strip's ``VSS`` cut off, pdngen put a ``VSS`` strap of its own
into the 2.378 um left between the two ``VDD`` straps, at the widest width
that kept at least 1.04 um on both sides: 0.2 um, at 391.536 to 391.736 um. With no
extra strap at all (run ``ecf_top_route_32``) it drew a ``VSS`` strap of
1.6 um at 392.676 to 394.276 um instead.

Fix
---

The stage finds the net that no mesh strap over the north channel gives the
north strip (a landing of at least 0.288 um, inside the die) and adds one
strap of that net, 1.6 um wide, 2.04 um above the mesh's last strap:
``VSS`` at 392.476 to 394.076 um, 1.474 um inside the north edge. It stops
with an error and no database if the strap would come within 1.0 um of the
die edge. After pdngen it checks that every M8 and M9 strap is 1.6 um wide,
that the north strap stands at its computed net and y range, and that every
strip reaches M8 on both nets through M7-M8 vias. The report of run
``ecf_top_pdn_1``:

.. code-block:: text

   north strap VSS 392.476-394.076 um, 1.474 um below the die edge
   M7-M8 vias by strip: north VDD 33 VSS 33, south VDD 16 VSS 16, spine VDD 33 VSS 66, upper VDD 32 VSS 48, west VDD 34 VSS 47

The check was run on bad grids in runs of the stage alone, each from a
scratch copy of the stage script that is not kept. Every one of them stopped
the stage before its database was written.

.. list-table::
   :header-rows: 1
   :widths: 26 36 38

   * - run
     - grid
     - result
   * - ``ecf_top_pdn_probe_r33``
     - run 33's pair, its code as committed before
     - stops: ``VDD`` M8 strap 1.392 um wide at 392.814-394.206 um,
       ``VSS`` M8 strap 0.200 um wide at 391.536-391.736 um, no M8 ``VSS``
       strap at 392.476-394.076 um
   * - ``ecf_top_pdn_probe_r32``
     - no extra strap, as in run 32
     - stops: no M8 ``VSS`` strap at 392.476-394.076 um (pdngen's own
       strap is 1.6 um wide, so the width check alone passed)
   * - ``ecf_top_pdn_probe_lost``
     - the north strap and its vias deleted after pdngen
     - stops: north strip has no M7-M8 via on ``VSS``, no M8 ``VSS``
       strap at 392.476-394.076 um
   * - ``ecf_top_pdn_probe_tall_1``
     - committed stage, die 0.27 um taller (spine growth 1.86)
     - passes, strap at 392.476-394.076 um, 1.744 um below the edge, no
       warning
   * - ``ecf_top_pdn_probe_tall_2``
     - committed stage, die 0.54 um taller (spine growth 1.95)
     - stops before pdngen: the north ``VDD`` strap at 398.045-399.645 um
       needs 1.0 um to the die edge at 396.090 um
   * - ``ecf_top_pdn_probe_tall_3``
     - committed stage, die 0.81 um taller (spine growth 2.04)
     - stops the same way at 396.360 um
   * - ``ecf_top_pdn_probe_tall_3a``
     - as tall_3 with the strap and the edge test taken out
     - stops: pdngen drew a ``VDD`` M8 strap of 0.8 um at 391.956-392.756 um

In ``ecf_top_pdn_probe_tall_3a`` pdngen also removed the M5 to M8 stacks of
the upper strip with 57 PDN-0195 warnings, because the channel between rows
2 and 3 had moved up under the mesh. A taller die needs the mesh moved, which
was not tried.

Before and after
----------------

Run ``ecf_top_pdn_1`` is the committed flow from 3_pdn to 6_final, run by
hand so that nothing upstream was rebuilt. Run ``ecf_top_pdn_ir_1`` is
``signoff run signoff/ecf_top.toml --only ir`` on its DEF. The north strip's
figures are the worst drop of the pins inside the strip in sign-off's voltage
files.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - ``ecf_top_route_33``, ``ecf_top_signoff_7``
     - ``ecf_top_pdn_1``, ``ecf_top_pdn_ir_1``
   * - M8 straps
     - 70 of 1.6 um, 1.392 um (``VDD``) and 0.2 um (``VSS``)
     - 71 of 1.6 um
   * - M9 straps
     - 66 of 1.6 um
     - 66 of 1.6 um
   * - least M8 gap
     - 1.078 um
     - 2.040 um
   * - pdngen warnings
     - 1 (PDN-9521)
     - 0
   * - via stack shapes removed with the M5 trim
     - 2,277
     - 1,981
   * - IR drop ``VDD``
     - 1.602% (11.2 mV), south strip (223.776, 2.97)
     - 1.559% (10.9 mV), south strip (219.834, 2.97)
   * - IR drop ``VSS``
     - 1.057% (7.4 mV), south strip (236.439, 12.96)
     - 1.068% (7.48 mV), west strip (2.025, 245.16)
   * - north strip ``VDD`` / ``VSS``
     - 0.255% / 0.251%
     - 0.294% / 0.227%

Both rails stay within the top's 2% share. The north strip's ``VDD`` now
reaches M8 over the 0.754 um landings on k = 69 alone, and its drop rose by
0.04 points, while its ``VSS`` strap is eight times as wide as before.

The layout differs from run 33 from global placement on (routing estimate
1,321,376 um against 1,321,043 um). The supply shapes in the channels changed,
and run 33 was built with more threads (its detailed routing took 42.6 s of
processor time in 8.8 s), so the two causes are not told apart here. The last stage's report against run 33's:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``ecf_top_route_33``
     - ``ecf_top_pdn_1``
   * - func SS WNS, hold (ps)
     - 32.0, 41.9
     - 36.3, 46.3
   * - func FF WNS, hold (ps)
     - 207.5, 20.1
     - 199.7, 20.2
   * - shift SS hold, FF hold (ps)
     - 39.2, 20.1
     - 36.1, 20.2
   * - mean ``clk`` arrival SS, FF (ps)
     - 521.5, 338.0
     - 545.9, 357.0
   * - clock buffers
     - 167
     - 160
   * - cells, strip utilization
     - 30,336, 62.7%
     - 30,532, 62.6%
   * - router violations
     - 0
     - 0

Run ``ecf_top_pdn_timing_1`` is ``signoff run signoff/ecf_top.toml --only
slack,clocks,electrical,grid`` on the same DEF, and all four checks pass.
Setup slack is 54.4 ps at SS (37.9 ps in ``ecf_top_signoff_7``) and hold
20.3 ps at FF (20.1 ps). The port registers' skew is 36.4 ps at SS and
15.6 ps at FF (34.9 and 15.8 ps), against 41.6 ps. Sign-off reads the later
mean arrival as the flow does (545.9 ps at SS), and the port budgets count
from it.

The flow check and the routed targets check pass on run ``ecf_top_pdn_1``.
Its logs carry the kinds of warning that run 33's carry, less PDN-9521 and
one GRT-9014 (2 gcell edges over their tracks in routing), and with one
DPL-9537 in the last stage (8 cells moved over 12 rows on the routed layout,
``chain_delay_354389`` by 5.9 um), after which the stage routed again with no
violation.

Run ``ecf_top_pdn_decks_1`` is ``signoff run signoff/ecf_top.toml --only
drc,lvs`` on a GDS merged by the flow's script from the DEF of run
``ecf_top_pdn_1``. LVS passes. DRC passes on 304 of the die's 1,520 windows,
23 of which lie along the north edge (y 385 to 395.55 um). It leaves
149,944 markers in the 16 rules that stock blocks break too (148,885 in
``ecf_top_signoff_7``, with 37,374 against 37,081 in V7.M8.AUX.2).

Not run
-------

The sign-off checks other than ir, slack, clocks, electrical, grid, drc and
lvs were not run on this layout, and neither were flat timing, the scan
shift simulation and equivalence. DRC ran on a fifth of the die and not on
the rest. The taller dies were run through the power grid stage alone.
