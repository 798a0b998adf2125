Mirepoix-ECF design review
==========================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. Each row gives a case that failed on the
plan, its severity, the fix that the specification now carries, and the test
or run that covers it. Rows R1 to R9 come from the first review of the plan,
S1 from a second reading of the plan, F1 from the first top placement
and F2 from the top's second sign-off, both of which changed the floorplan.
Rows C1 to C12 come from a review of the re-plan of the top's clock and
bands (Mirepoix-ECF top floorplan, Clock tree and Bands and channels),
worked from the requirements and the re-plan alone. That review came after
run ``ecf_top_route_31`` was built, not before. Rows K1 to K5, E1 to E4
and P1 and P2 come from one review of the plans for the spare cells, the
scan enable trees of both levels and the top's M8 strap above the north
channel (Mirepoix-ECF top floorplan, Spare cells, Scan enable tree and Power
grid), which had only the specification, the floorplan and the three
changes, and was made before they were built. Rows O1 to O7 come from a
review of the plan for the scan chain order of release 1.3 (Mirepoix-ECF top
floorplan, Scan chain order), made before it was built, with the databases
of release 1.2 to work its cases on.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - With ``scan_en`` registered at the tile port, that flop sits in a chain
       during shift. Whenever it shifts a 0 the 60 bank clock gates lose
       their test enable, and about 6,000 bank flops miss shift edges.
     - ``scan_en``, ``test_mode`` and the scan ports are not registered in
       the tile. ``scan_en`` is buffered as a tree, timed at 100 MHz in
       ``shift`` and held at 0 by case analysis in ``func``.
     - scan shift simulation through every chain of both levels
   * - R2
     - high
     - A 10:1 slice select (two banks by five bit pairs) inside the
       elimination loop put the loop at about 1,095 ps in LVT and 886 ps in
       SLVT, against about 741 ps available at SS with OCV.
     - A 2-bit ``slice`` register per crystal is loaded one step ahead. Word
       29's slices come from the tile input register. The loop's cells are
       SLVT.
     - placed timing at SS, and the loop report for every tile instance
   * - R3
     - high
     - Row select, shift and add in one cycle was about 954 ps in LVT.
       Retiming the row select moves pass 4's reads one cycle later, and a
       pass-4 seed at eta 0 or 1 then sums row 0 of region N+2.
     - The summer registers one row per cycle in the three cycles after the
       pick, adds a cycle later and applies the strip rule in its own cycle.
       It takes six cycles and the latency becomes 48 of 52.
     - testbench run with a pass-4 seed at eta 0 and a different row 0 two
       regions later, and the workload's latency figure
   * - R4
     - high
     - With ``hresetn`` through a two-flop synchronizer, a ``RUN`` write in
       the first ``hclk`` cycle after release met a slave still in reset. It
       completed OKAY and was lost.
     - The AHB slave is reset synchronously by ``hresetn`` itself, which the
       AHB system releases on an ``hclk`` edge, under the 2.0 ns input
       budget. Only the copy into the other domain is synchronized.
     - testbench access in the first ``hclk`` cycle after ``hresetn`` rises,
       and a crossing start in the first ``clk`` cycle after the core reset
   * - R5
     - high
     - ``RUN`` = 1 written and a threshold written right behind it. The
       ERROR decision saw the old ``RUN`` = 0 and answered OKAY, so the
       threshold changed after the core had captured it. The other order
       gave a false ERROR.
     - The ERROR decision uses the ``RUN`` value that the transfer in its
       data phase will leave.
     - testbench run with both orders back to back
   * - R6
     - medium
     - ``RUN`` cleared, threshold rewritten and ``RUN`` set within about
       12 ns. The core took the new threshold during pass 1 of a region in
       flight, so its passes used two thresholds.
     - A new capture is forwarded only with a crossing start. Each tile
       copies the configuration for each region and carries it with each
       pass into the summer. A core-idle status bit is added.
     - testbench run that reconfigures during every pass of a region
   * - R7
     - medium
     - Tile 7's error toggle stood at 1 and software had cleared its status
       bit. A core reset alone returned the toggle to 0, and the ``hclk``
       edge detector set the bit again. A fabric reset alone did the reverse.
     - A synchronized copy of the core reset enters the ``hclk`` domain.
       While either reset is asserted and for three ``hclk`` cycles after,
       each reference flop follows its synchronizer and reports no edge.
     - testbench resets of each domain alone after odd and even error counts
   * - R8
     - medium
     - The crossing phase followed stream 0 alone. One spurious marker on it
       restarted all tiles, and a one-word slip of stream 0 flagged every
       other stream until reset.
     - The phase locks on a majority of the markers, runs on its own, and
       moves only after three consecutive crossings agree on a new phase.
       Starts are at least 30 cycles apart, and lock loss is a status bit.
     - testbench run with a spurious marker, a slipped stream and a silent
       stream 0
   * - R9
     - medium
     - The top's cells (about 2,600 to 3,000 um2) fill about 6.5 um of band
       at 62%, but the north-west streams need about 16 um of tracks, so one
       band sized for wiring left the top near 35%.
     - Each band is a placeable strip sized for 62% beside a plain channel of
       at most 10 um sized by its track count. The north-west streams may be
       split between the spine and the channel between rows 2 and 3.
     - floorplan check in CI (placeable utilization, channel widths), and the
       top's global-route overflow
   * - S1
     - medium
     - Region N arrives with threshold 100. ``RUN`` is cleared, the threshold
       set to 200 and ``RUN`` set, so the core captures 200 before cycle 30.
       The start of region N+1 forwards 200 in the cycle in which N's passes
       begin. With one copy per tile taken at each crossing start, N is
       judged with 200, although it arrived under 100.
     - Each tile keeps an arrival copy, taken with word 0, and a processing
       copy, loaded from it when that region's passes start, one cycle
       before the next start can overwrite the arrival copy.
     - testbench reconfiguration run, with the new capture forwarded at the
       start that coincides with the first pass of the region in flight
   * - F1
     - high
     - The first top placement sized each strip for 62% of the synthesized
       cells. Repair then had no room for the repeaters of the nets that
       cross the die, the strips ended 81% full, and the worst path missed
       the clock by 3,277 ps with up to 4,000 ps of wire per mm.
     - Each strip is sized for the synthesized cells plus a repeater
       allowance from its bundles, the west strip keeps its rows, and the
       north-west streams are staged under the east columns and run west
       along the spine. The top's strips then end 39% full, below the 62%
       target, which stands open in the pending list.
     - top placement run (WNS +6.0 ps), and the floorplan check in CI
   * - F2
     - high
     - The 506 chain ports on the north edge had no rows beside them, so no
       port had a buffer, the tile chain inputs missed hold in shift by up
       to 61 ps, and their 200 um nets broke the slew limit at the tiles of
       row 1.
     - A north strip of four rows, two rows short of the edge, holds a
       buffer for every chain port and the delay cells of the chain inputs.
       The die grows by 1.62 um in height.
     - top sign-off (port buffers, shift hold), run ``ecf_top_signoff_3``
   * - C1
     - high, not a fault
     - The output registers are balanced to about 460 ps at SS, and a
       cluster output would need its data 375 ps before the next edge at
       the pin, which leaves it 46 to 96 ps short.
     - None needed: every port budget counts from the mean clock arrival at
       the top's registers (``-reference_pin``), not from the clk pin, so
       the insertion delay stands on both sides of the budget.
     - top sign-off slack, ``ecf_top_signoff_4``
   * - C2
     - high
     - The top fills 30.8% of its strips at placement and 41.0% after
       routing, against 62%. The spine's strip is 16.47 um high for routing
       and 26% full.
     - Three re-plans (``runs/top_utilization_attempt_1.rst`` to ``_3``):
       the streams of slots 10 and 11 and the words of row 3 leave the
       spine for the channel between rows 2 and 3 and the north channel,
       and each strip is sized for its cells after repair. Run
       ``ecf_top_route_32`` fills 62.3% after routing; the spine's strip is
       5.40 um high and 61.2% full.
     - floorplan check in CI, ``targets_top_utilization``
   * - C3
     - medium
     - At the notch's corner the spine's capacity by the plan's count is
       706 tracks against 703 wires, with the clock trunk, the status and
       reset nets and the scan wiring left out of the count.
     - None in the plan. Global routing of run 31 has no overflowing edge
       after repair, and detailed routing ends with no violation.
     - global and detailed route of ``ecf_top_route_31``
   * - C4
     - medium
     - The climbs of about 200 um between the strips, which no repeater can
       break, reach the slew limit of 320 ps at SS unless their drivers are
       strong, whatever layer they take.
     - The last stage extracts with the kit's via resistance and repairs
       slews in rounds until none remains, with drivers sized by repair.
     - sign-off electrical checks, ``ecf_top_signoff_4``
   * - C5
     - medium
     - Balanced at SS, the south strip's buffered branches lead the wire
       branches by 56 ps at FF, so pin-register to stage paths need hold
       cells.
     - Hold is repaired at FF with a margin of 20 ps. The balance now
       chooses each delay buffer for both corners, SLVT where a branch
       would end early at FF: skew 27.1 ps at FF and 46.0 ps at SS, and
       1,120 hold cells after routing in run ``ecf_top_route_33``
       (``runs/top_clock_skew.rst``). From release 1.3 the margin is 2 ps,
       set from the measured gap between the flow and sign-off (Mirepoix-ECF
       top floorplan, Hold margins).
     - ``figures_top_clock_skew_fast``, ``make target-figures``
   * - C6
     - low
     - The west strip's tracks are all counted for the words, while the
       spine's count half.
     - None: the west strip carries no bundle of its own along it; routed
       without overflow in run 31.
     - global route of ``ecf_top_route_31``
   * - C7
     - low
     - The channel between rows 0 and 1 stays at the minimum, where the
       same jogs overflowed between rows 2 and 3.
     - None in the plan: run 31 routes the channel between rows 0 and 1 at
       the minimum without overflow, while the one between rows 2 and 3
       overflowed at the minimum in a trial of run 31, for a cause not
       traced. The rows 2 to 3 entry now names the jogs it holds.
     - global route of ``ecf_top_route_31``
   * - C8, C11, C12
     - low
     - The strips section, the north strip's contents, the notch's width
       and the west edge's length were out of date.
     - Corrected in the floorplan.
     -
   * - C9
     - low
     - The crossing registers' extra clock buffer widens the skew beyond
       the target.
     - Kept: without it sign-off read the crossing start 19 ps short
       (``ecf_top_route_26``). The skew figure includes it.
     - ``make target-figures``
   * - C10
     - low
     - The mesh does not repeat over every tile, because the spine and the
       grid step at the notch shift rows 2 and 3 and columns 2 and 3.
     - The claim is corrected; the drop stays within the top's share.
     - sign-off IR check, ``ecf_top_signoff_4``
   * - K1
     - high
     - The top's spare flops hung on the ``clk`` and ``hclk`` port nets,
       while the top's tree is built only under the band taps. The 36
       ``clk`` spares would load the port net with about 650 um of wire and
       128 fF, arrive about 0.47 ns from the pin against a 320 ps slew
       limit, and lead the tree's 521.5 ps mean by hundreds of ps.
     - Spare flops take the clock before the tree is built, like any other
       register. The top's tree moves them with the rest to the tap of
       their band and position, and the ``hclk`` ones to the ``hclk`` tree.
       After the tree no spare clock pin is on a port net. Skew at the top's
       registers is 38.9 ps at SS and 29.2 ps at FF, the worst clock slew
       48.4 ps. Over the tiles' registers the spread grew from 57.7 to
       90.8 ps at SS, because the last stage's balance legalized a delay
       buffer 40 um from tile 4's driver; that is not yet mended.
     - ``make clock-report``, ``ecf_top_spares_2``
   * - K2
     - high
     - Sizing each strip for its spares gives the south strip 49.58 rows,
       rounded to 50, which moves the notch's north edge from 191.700 to
       191.970 um and the die to 395.82 um, although the chip fixes the L's
       corners.
     - The south strip and the spine keep their height. The west strip
       widens to 4.374 um inside its 10.368 um band, and the spine takes one
       row for the spares out of the channel under it (9.72 um). Corners
       unchanged; routed top at 62.2%. The west strip alone left 63.2%.
     - floorplan report, ``targets_top_utilization``,
       ``ecf_top_spares_1`` and ``ecf_top_spares_2``
   * - K3
     - medium
     - Spare flops off the chains with SE and SI tied need a restitch and
       new scan enable taps on the frozen database once an ECO uses them,
       and the design is no longer full scan.
     - Spare flops are stitched into the chains by place, with D tied low
       and SE on ``scan_en``: tile 7,812 flops in 20 chains of at most 391,
       top 3,572 core flops in 12 chains of at most 298 and 102 fabric
       flops.
     - ``targets_*_chain_cover``, ``make scan-sim``
   * - K4
     - low
     - Removing ``spare_*`` instances by name from the netlist that is
       proven would drop spares that a later ECO uses.
     - None needed: the proof passes with every spare in the netlist, and
       none is removed.
     - ``make tile-equiv`` and ``make top-equiv`` on ``ecf_tile_spares_1``
       and ``ecf_top_spares_2``
   * - K5
     - low
     - The plan gave 32 clock sinks as 1% of the tile's flops (0.41% of
       7,812), tie fanouts of 34 and 37 (35 and 39), and judged the tile's
       utilization before the spares go in (62.4% with them).
     - Corrected in the floorplan and the specification.
     -
   * - E1
     - medium
     - The tree's report timed setup only, with ``scan_en`` changing at the
       clock edge. The planned tree reaches the north band in about 100 ps
       at SS (52 to 60 ps at FF), while their clock arrives at 327 to
       354 ps at FF, so hold slack is about -280 ps, and one change of
       ``scan_en`` reaches some flops an edge before others.
     - The tester changes ``scan_en`` half a shift period after the clock
       edge, given as input delays on ``clk`` and ``hclk`` in the report's
       own constraints. The report reads setup at SS and hold at FF for the
       flops, the clock gates' test enables, the tile pins and, flat, the
       tiles' flops.
     - ``make scan-enable-report``, and its broken case with the change at
       the edge, which fails hold at FF
   * - E2
     - low
     - Median cuts do not fill leaves of 32: the south band's 1,708 pins
       give 64 leaves of about 27, and the spine and south junctions drive
       11 and 10 loads against a limit of eight.
     - Cuts fall at multiples of 32 pins (of eight for branches), so every
       leaf but one a band is full, and each junction's branches are sized
       to the room left under it.
     - report lines for leaves and fanout: 245 of 245 tile leaves full, at
       most eight loads on a junction (``ecf_top_scan_enable_1``)
   * - E3
     - low
     - Drivers of tiles 0 and 1 in the south strip reach their pins by
       190 um down the notch's channel and 89 um back up, about 493 um from
       the root, against about 312 um from the spine.
     - Tile pins take their driver from the nearest strip above the pin,
       the spine's lowest row for rows 0 and 1.
     - per-tile lines of the report: tiles 0 and 1 at 340.7 and 385.2 ps at
       SS, depth 4
   * - E4
     - low
     - Repair leaves the tree alone, but its slew and capacitance were
       printed, not judged, and the 82 fabric chain flops on ``hclk`` were
       not timed from an input delay on ``clk``.
     - The report fails on any tree pin over the libraries' slew or
       capacitance limit, and times ``scan_en`` from ``hclk`` as well,
       listing the fabric chain's flops as a group of their own.
     - broken case with one leaf loaded by 500 fF, which fails the slew
       limit
   * - P1
     - medium
     - The strap's net and place followed the mesh's last strap alone, and
       the mesh stays where the tiles put it while the north strip moves
       up with the die. With the die 0.54 um taller, the mesh's ``VSS``
       strap k = 70 fits inside the die, the strap goes to ``VDD`` at
       398.045 um, outside the die, and is lost without a message. At
       0.81 um the north strip's ``VDD`` landing on k = 69 is gone too.
     - The net is the one that no mesh strap over the north channel gives
       the north strip with a landing of at least 0.288 um. The stage stops
       with no database if the strap comes within 1.0 um of the die edge,
       and after pdngen if a strip has no M7-M8 via on either net.
     - stage probes with the die 0.27, 0.54 and 0.81 um taller: the grid
       passes at 0.27 and the stage stops at 0.54 and 0.81; run
       ``ecf_top_pdn_1``
   * - P2
     - low
     - A check of the M8 widths alone passes where pdngen has replaced the
       strap by one of its own at full width: with no extra strap, as in
       run ``ecf_top_route_32``, pdngen draws a ``VSS`` strap of 1.6 um at
       392.676 to 394.276 um.
     - After pdngen the stage checks the north strap's net and y range as
       well as the width of every M8 and M9 strap.
     - the check stops the stage on the settings of runs
       ``ecf_top_route_32`` and ``ecf_top_route_33``; run
       ``ecf_top_pdn_1``
   * - O1
     - high
     - The plan walked a leaf group in order of clock arrival and took the
       nearest flop only where a link grew past the group's half perimeter
       plus 5 um, which no link inside a group can. Tile leaf groups span up
       to 72.5 um, and the order gave 66.9 mm of chain wire in a tile
       against 16.0 mm. None of the 1,765 links inside a group needed a hold
       cell, so the arrival order bought nothing.
     - Each group is walked nearest neighbour first, from the flop nearest
       the previous group's last flop. Arrival order is not used.
     - run ``ecf_tile_chain_order_3`` (21.4 mm of chain wire, 508 hold cells
       on SI pins against 5,070)
   * - O2
     - high
     - The plan gave the top 11 core chains and one fabric chain, and cut
       all of a partition's flops into equal runs. The top has 12 core
       chains and the fabric chain, and the 102 ``hclk`` flops in the same
       cut would mix clocks in a chain.
     - The chains are traced as stitched, and each clock's flops are cut
       into the chains that already hold them: 12 core chains of at most
       298 flops and one fabric chain.
     - ``make check-targets`` (``chain_count`` 13, ``chain_length``), and
       the stage stops on a chain that mixes clocks
   * - O3
     - medium
     - Reversing a group to save one link between groups turns every link
       inside it toward a later clock, up to 63 links of 64 at the top.
     - No group is reversed, and the link between groups is left to hold
       repair.
     - run ``ecf_top_chain_order_1``
   * - O4
     - medium
     - At the top the branches' arrivals move by tens of ps after the tree
       stage (``spine_0`` 379.6 ps at the tree, 323.1 ps routed), so a 5 ps
       comparison between groups under different taps is noise.
     - Arrivals are not compared between groups, and the result is judged
       by the hold cells counted after the last stage.
     - ``make hold-cells`` on each level's routed database
   * - O5
     - medium
     - A chain's own output buffer stood at the provisional last flop, up to
       70 um from the new one in the tile, which left a long wire on an x1
       flop's output.
     - The re-stitch moves each ``scan_out_buffer`` to its chain's new last
       flop, and the placement is legalized after it.
     - run ``ecf_tile_route_5``
   * - O6
     - low
     - The plan moved a synchronizer's first stage to the front of its run,
       which differs from the stitch at placement and could join it to a
       far chain input, and no check covered the rule.
     - The rule of the placement stitch is kept (the last other flop is
       moved to the end), and the chain check fails on a chain whose last
       flop is a synchronizer's first stage.
     - ``make check-targets`` (``chain_last``), seen to fail on a routed
       tile DEF whose flops were renamed as first stages
   * - O7
     - low
     - The checks that the plan named, the zero-delay shift simulation and
       the chain check, do not show the hold that the order is for.
     - The hold cells on SI pins and the shift-mode hold at FF, counted
       after each level's last stage, are the acceptance figures.
     - ``make hold-cells``, ``runs/scan_chain_order.rst``

The review also worked these cases through the plan and found them sound: the
elimination rule and tie order against a brute-force search on random
regions, the word layout and crystal index, the window, strip and saturation
arithmetic (a strip sum times 8 fits 17 bits), the 30-cycle throughput, the
tile area at 62%, 1,226 south pins against about 3,500 M5 tracks, M7 wiring
over tiles 0 and 1, the pick-and-mask path (about 565 ps in LVT), the IR-drop
split, 20 chains of at most 400 flops per tile, and the sign-off capacity per
level.

The review of the re-plan found these sound: the die and core areas, every
plain channel at most 10 um, the pin counts and sides, the layers, the notch
channel's M5 and M7 against its bundles after the M3 cut, the channels
between rows 2 and 3 and along the north edge, the words of slots 8 and 9
over their own tile, the tile clock drivers' wires, the target insertion
delay (about 454 ps), the skew target's sum, the setup cost of OCV on the
cross-band paths, the IR-drop split and the latency.
