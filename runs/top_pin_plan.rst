Top pin plan
============

Up to release 1.3 the pin stage placed only the crystal streams itself. The
pin placer set the other 665 pins (the west edge, the north edge, ``clk``
and ``rst_n``) inside regions of their edges, from the netlist of each run,
so they moved whenever the netlist did: 166 of the 1,891 pins lie elsewhere
in run ``ecf_top_route_39`` than in run ``ecf_top_route_37``, on the same
outline.

Fix
---

The pin stage now places every pin on a track of its layer, from the die,
the notch, the tile instances and the strips found in the database
(Mirepoix-ECF top floorplan, Pins). It writes the place of every pin, which
``make pin-plan`` commits as ``flow/ecf_top_pin_plan.tsv``, and the check of
the targets compares the pins of the pin stage, the placed and the routed
top with that plan. All runs below start from the floorplan of
``ecf_top_route_39`` (release 1.3's outline) with the tile views of
``ecf_tile_route_5``, at eight threads.

Run ``ecf_top_pins_1`` packed the lanes and the AHB-Lite port at one pin
every 0.288 um on either side of the west strip's middle. Global routing of
the route stage overflowed the west band beside tile 8, where the merge and
the output registers had been drawn into 19 um of the strip:

.. code-block:: text

   [INFO GRT-9011] Tightest area (8.0, 283.9) (10.3, 286.1) um: 116% of what detailed routing can fill; 0.7% of the die is above 100%.
   [WARNING GRT-1285] 971 nets must cross the edge of the area from (0.0, 228.6) to (10.8, 294.1) um, but at these settings the router counts 928 tracks across it, so the route can't finish.
   [ERROR GRT-0116] Global routing finished with congestion.

Run ``ecf_top_pins_2`` spreads the lanes over the lower half of the strip
(1.392 um apart) and the fabric port over the upper half (1.056 um), and
reaches ``6_final`` with no router violation. Run ``ecf_top_pins_3`` ran
the same scripts again from the pin stage on, with every stage's stamp
removed, and wrote every DEF from ``2_2_pins`` to ``6_final`` equal to those
of run 2 to the byte, so its pins, placement and routes are run 2's.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - ``ecf_top_route_39``
     - ``ecf_top_pins_1``
     - ``ecf_top_pins_2``
   * - placement estimate, worst setup
     - -24.0 ps
     - +17.0 ps
     - -102.9 ps
   * - global route estimate, worst setup
     - -54.2 ps
     - -83.8 ps
     - -25.8 ps
   * - clock tree stage, SS ``func`` setup
     - -78.6 ps
     - -56.3 ps
     - -67.5 ps
   * - route stage, after repair, setup and hold
     - +7.5 ps, +2.7 ps
     - global routing failed
     - +11.9 ps, +4.8 ps
   * - last stage, SS ``func`` setup and hold
     - +51.2 ps, +3.5 ps
     -
     - +47.3 ps, +13.2 ps
   * - last stage, FF ``func`` setup and hold
     - +215.1 ps, +3.4 ps
     -
     - +211.8 ps, +3.5 ps
   * - router violations
     - 0
     -
     - 0
   * - cells after the last repair, fill of the strips
     - 23,488, 3,344.5 um2, 56.2%
     -
     - 23,514, 3,306.7 um2, 55.6%
   * - clock buffers
     - 146
     -
     - 163

The placement estimate's worst path is the one that ``signoff/pending``
lists, from the core reset synchronizer to ``u_config.busy_count``, now
estimated at 976 um of wire between registers 2 um apart. The ``hclk``
tree has 17 more buffers and a mean arrival of 73.1 ps at SS (63.4 ps in
run 39), because the slave's registers follow their pins over the upper
half of the west strip.

Against release 1.3, 649 pins move: all 155 of the west edge, 490 chain
ports, ``clk``, ``rst_n``, ``test_mode`` and ``scan_en``. The streams keep
their places.

Checks
------

The check of the targets passes on the pin stage, the placed and the routed
top of run ``ecf_top_pins_2``, with no pin off its place in the plan.
``make pin-plan-fault`` fails the check as it should on a copy of the pin
stage's DEF with ``clu_bx0`` one track up, on one without ``clu_bx0``, and
on the plan without it:

.. code-block:: text

   failed as expected: 1 moved: clu_bx0 at west M4 0.042 299.628, 0 missing from the plan: , 0 missing from the layout: )
   failed as expected: 1 missing from the layout: clu_bx0)
   failed as expected: 1 missing from the plan: clu_bx0, 0 missing from the layout: )

An unplaced instance no longer counts as lying in the notch, so the check
can read the pin stage's DEF, whose cells are not placed yet.

To see that the script follows the outline, the floorplan stage was run
once outside the build with smaller growth factors (south 1.45, spine 1.50,
west 1.20), which gave a die 392.85 um high with the notch's corner at
(187.704, 189.81). The pin script placed every pin on it, and the check
against the committed plan failed on the 663 pins of the west and north
edges, which follow the corner and the strips. The stream pins and ``clk``
and ``rst_n``, which follow only the tiles of row 0, kept their places.

Not run: sign-off, flat timing, the scan shift simulation and the
equivalence check on these layouts. The plan must be written again with
``make pin-plan`` once release 1.4's outline is in.
