Mirepoix-ECF specification
==========================

Mirepoix-ECF is the electron-photon cluster finder of a Level-1 calorimeter
trigger chip. Each of its tiles takes one barrel region of 15 x 20 crystals per
bunch crossing and finds five clusters in it, one in each six-cycle pass. The
top stages the input streams, locks the crossing phase, distributes the
crossing start and the configuration, and merges the cluster words of all
tiles onto two output lanes. The block is an ASAP7 hard macro with no SRAMs,
clocked at 1.2024 GHz (831.67 ps), which is 30 times the 40.079 MHz crossing
rate. Ports, registers and the outcome of colliding requests are given in the
Mirepoix-ECF interface document.

Levels and names
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - name
   * - hardened tile, ``NUM_TILES`` instances
     - module and sign-off name ``ecf_tile``, instance ``tile[i].u_tile``
   * - top level
     - module and sign-off name ``ecf_top``
   * - core clock, 831.67 ps
     - port and SDC clock ``clk``
   * - fabric clock, 4.0 ns, asynchronous to ``clk``
     - port and SDC clock ``hclk``, top only
   * - modes
     - ``func``, and ``shift`` (both clocks at 10 ns, ``scan_en`` and
       ``test_mode`` at 1)
   * - tile count
     - parameter ``NUM_TILES`` of ``ecf_top``, 12 planned, 8 to 12 allowed

Crystal conventions
-------------------

A crystal is addressed by eta (0 to 14) and phi (0 to 19), and its index is
``eta*20 + phi``. Input word ``w`` (0 to 29) of a crossing holds eta row
``w/2`` and phi ``10*(w%2)`` to ``10*(w%2)+9``, with crystal ``k`` of the word
in bits ``[10k+9:10k]``. Each ET is an unsigned 10-bit number.

Cluster finding
---------------

A tile processes one region in five passes. Each pass finds one seed among the
crystals that are not masked, masks the 3 x 5 window around it, and sums the
cluster around it.

Seed search
~~~~~~~~~~~

The seed is the unmasked crystal with the largest ET. Among crystals of equal
ET the lowest index wins, which is the lowest eta first and then the lowest
phi. The search eliminates candidates two ET bits per step, most significant
pair first, in five steps. At step ``s`` (0 to 4) every candidate presents the
pair ``v = ET[9-2s:8-2s]``, and three OR trees over the candidates give
``any3`` (some candidate has ``v`` = 3), ``any2`` (some has ``v`` at least 2)
and ``any1`` (some has ``v`` at least 1). A candidate survives the step when

``c' = c & (~any3 | v == 3) & (~any2 | v[1]) & (~any1 | v != 0)``

so exactly the candidates whose pair equals the largest pair survive. The
largest pairs of the five steps, most significant first, form the seed ET.
After the fifth step the lowest-index survivor is the seed.

Masking
~~~~~~~

At the start of a region no crystal is masked, and every crystal is a
candidate of pass 0. After each pick the 3 x 5 window around the seed
``(e, p)``, which is eta ``e-1`` to ``e+1`` and phi ``p-2`` to ``p+2``, is
masked, clipped at the region's edges. The window is masked whether or not
the seed passes the threshold. The candidates of the next pass are the
crystals that are not masked. The mask only removes crystals from later seed
searches; it never changes a sum.

Sums and strips
~~~~~~~~~~~~~~~

For the seed ``(e, p)`` over the rows ``e-1`` to ``e+1``:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - sum
     - crystals
   * - ``core_sum``
     - phi ``p-2`` to ``p+2``
   * - ``lower_sum``
     - phi ``p-7`` to ``p-3``
   * - ``upper_sum``
     - phi ``p+3`` to ``p+7``

Crystals outside the region add zero, and sums use the stored ETs whether or
not a crystal is masked. A strip joins when ``8 * strip_sum >= factor *
core_sum``, where ``factor`` is the 3-bit strip factor. A strip that lies
wholly outside the region has a sum of 0, so it joins only with a factor or a
``core_sum`` of 0, and then adds nothing. The cluster ET is
``core_sum`` plus each joined strip, saturated at 4,095. The sums are exact:
a strip sum is at most 15 x 1,023 = 15,345, so ``8 * strip_sum`` fits 17 bits,
as does ``factor * core_sum``.

Cluster valid
~~~~~~~~~~~~~

A cluster is valid when the seed ET is at or above the seed threshold and its
region is not in error. A region is in error when one of its 30 words arrives
with ``valid`` low, when its stream's marker is low with word 0, or when the
marker is high with any other word. The word is written to the region store
in every case, so the fields of a word in error are still computed from the
data that arrived.

Configuration
~~~~~~~~~~~~~

A region uses one seed threshold and one strip factor throughout. Each tile
keeps two copies. The arrival copy is taken from ``cfg_threshold`` and
``cfg_factor`` with word 0 of a region. It moves to the processing copy when
that region's passes start, which is before the next crossing start can
overwrite the arrival copy. The processing copy of the threshold is compared
at each pick, and the factor travels with each pass into the window summer,
because the summer of pass 4 overlaps the next region.

Tile pipeline
-------------

Cycles are counted from cycle ``A``, in which the tile input register holds
word 0 of a region and the registered crossing start. Word ``w`` is in the
input register in cycle ``A+w`` and is written to its slot of the arrival bank
at the end of that cycle. Regions alternate between the two banks.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - cycle
     - action
   * - ``A`` to ``A+29``
     - words written to the arrival bank, region error accumulated, arrival
       copy of the configuration taken in ``A``
   * - end of ``A+29``
     - processing copy loaded, mask cleared, every crystal made a candidate,
       ``slice`` loaded with pair 0 (word 29's crystals from the input
       register, the others from the bank)
   * - ``A+30+6p+s``, ``s`` = 0 to 4
     - pass ``p``, elimination step ``s``; ``slice`` loaded with pair
       ``s+1`` for the next step
   * - ``A+30+6p+5``
     - pick: lowest-index survivor, threshold check, 3 x 5 mask, candidates
       of the next pass loaded, ``slice`` loaded with pair 0 for the next pass
   * - ``P+1`` to ``P+3``, with ``P`` the pick cycle
     - one selected eta row (20 crystals, 200 bits) of the pass's bank
       registered per cycle, the valid rows from the lowest up
   * - ``P+2`` to ``P+4``
     - each registered row shifted by phi and its three five-crystal groups
       added to the core, lower and upper sums
   * - ``P+5``
     - strip rule and saturation
   * - ``P+6``
     - formatter: the cluster word registered at the tile output, with
       ``out_valid`` high for the first cycle (``A+42+6p``)

The two ET bits of every crystal for a step are registered one step ahead in
``slice``, because a 10:1 select over two banks and five bit pairs inside the
loop would cost about 280 ps that the loop does not have. For pass 0 the
slices of word 29 come from the tile input register in the cycle of its bank
write.

The seed finder has moved to the other bank when the summer reads pass 4's
rows, and that bank receives the next-but-one region, row 0 first, from
``A+60`` on. Row ``r`` is rewritten at the end of ``A+60+2r`` at the earliest.
The summer reads its first row in ``A+60`` and the ``k``-th in ``A+59+k``, so
its reads are never later than the rewrite. No stage may be added ahead of the
first row read, since row 0 has no margin.

Tile output
~~~~~~~~~~~

The word of pass ``p`` leaves the tile output register in cycles ``A+42+6p``
to ``A+47+6p``, with ``out_valid`` high in the first of them. ``out_error``
toggles at the end of ``A+29`` when the region is in error.

Top
---

Stream staging
~~~~~~~~~~~~~~

Every stream passes the same top registers: the pin register, then one
pipeline stage that also carries the crossing start, the configuration and
the tile reset. All tiles therefore run in lockstep on one crossing start.
Every tile word passes two register stages on its way to the merge.

Crossing phase
~~~~~~~~~~~~~~

The crossing phase (0 to 29) is kept at the pin-register stage. A stream's
marker counts in a cycle when its pin register holds ``valid`` and ``bx0``
high, and a marker majority is a count above ``NUM_TILES / 2`` (7 of 12).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - state
     - rule
   * - unlocked (after a core reset)
     - the first cycle with a marker majority locks the phase: that cycle is
       phase 0 and gives a crossing start
   * - locked
     - the phase counts 0 to 29 on its own, and phase 0 gives a crossing start
       when the last start is at least 30 cycles old
   * - candidate phase
     - a majority in a cycle other than phase 0 makes that phase the
       candidate. Each later crossing with a majority at the candidate phase
       counts one more, and a crossing without one clears the count
   * - phase move
     - the third consecutive crossing with a majority at the candidate phase
       makes that cycle phase 0. Its start is given only if the last start is
       at least 30 cycles old, so the first start at the new phase normally
       comes 30 cycles later
   * - lock lost
     - while locked, a phase 0 without a marker majority sets ``LOCK_LOST``

A majority is a count ``n`` with ``2n > NUM_TILES`` (5 of 8, 6 of 10, 7 of
12). The first majority at a new phase counts one, so the move comes in the
third crossing that shows it. A majority at another phase while a candidate is
counting replaces the candidate with a count of one, and a majority at phase 0
leaves the candidate as it is. Every start that the phase gives counts as the
last start for the 30-cycle rule, whether or not it is forwarded. A move sets
``LOCK_LOST`` at each old phase 0 before it: two, or three when an old phase 0
passes before the first majority at the new phase.
Stream words between the old and the new phase belong to no region.

Crossing starts are never less than 30 cycles apart. A start is forwarded to
the tiles only while the core's synchronized copy of ``RUN`` is 1 in the start
cycle, and then every tile starts a region with it. Each tile checks its own stream's valid
and marker against the start.

The marker count is taken from the pins in the cycle in which the pin
registers load, and the majority is registered beside them, so it holds the
same value as a count of the pin registers. The start itself is a register,
loaded from the next cycle's state, so the start net crosses the die to the
twelve stream stages from a register with no logic behind it.

Configuration capture
~~~~~~~~~~~~~~~~~~~~~

The core captures the seed threshold and strip factor from the AHB registers
in the cycle after its synchronized copy of ``RUN`` rises, and only then. A
start is registered in the same cycle as the capture, so the first start
forwarded after a capture already carries the new configuration. The copy of
``RUN`` that marks the rise has no reset, so a core reset captures nothing
and keeps the configuration of the last rise. AHB writes to CONFIG are
refused while ``RUN`` is set, so the captured bits are stable. A
new capture reaches the tiles only with a forwarded crossing start, and each
tile takes it with word 0 of the region that starts there. The
tile mask is captured in the same cycle (see Tile mask).

Merge
~~~~~

In phase ``j`` (0 to 5) of each pass, lane 0 carries ``tile[2j]`` and lane 1
``tile[2j+1]``. The merge starts its six phases when the word of tile 0
arrives with its valid, so a crossing's 60 words leave in pass order over 30
cycles, and ``clu_bx0`` marks the pair of phase 0 of pass 0. The first pair
of a crossing leaves 48 cycles after word 0 of the crossing is on
``xtal_data``.

Status
~~~~~~

Tile errors reach the ``hclk`` status register as toggles through two-flop
synchronizers and edge detectors, as does ``LOCK_LOST``. A synchronized copy
of the core reset also enters the ``hclk`` domain. While either reset is
asserted and for three ``hclk`` cycles after, each edge detector's reference
flop follows its synchronizer and reports no edge, so a reset of one domain
alone raises no error. A real error toggle that arrives inside those three
cycles is lost too, which is accepted because the regions around a reset are
not trusted anyway. ``CORE_IDLE`` is high when no crossing start has been
forwarded in the last 80 core cycles, which is longer than the 75 cycles from
a forwarded start to the region's last cluster word.

Tile mask
~~~~~~~~~

TILE_MASK silences a tile whose crystal link has failed, while the other
tiles run on. It came in release 1.2 as an ECO on the routed top of release
1.1, and from release 1.3 it is part of the RTL and the top is synthesized
with it. The tiles do not change, and neither do the ports, the output
timing or any other register.

The mask is held and applied in the top, after the tiles:

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - place
     - clock
     - action
   * - merge, each lane
     - ``clk``
     - the lane's masked flag is the OR over the six phases of the phase
       select and the mask bit of the tile that the phase puts on the lane.
       The flag clears bits 23 and 31 of the lane's word before the output
       register.
   * - TILE_ERROR set
     - ``hclk``
     - the error event of tile ``i`` from the edge detector is ANDed with
       the inverse of TILE_MASK bit ``i`` before it sets the W1C bit
   * - core copy
     - ``clk``
     - loaded from TILE_MASK with the threshold and factor, in the cycle
       after the synchronized ``RUN`` rises

The words of a masked tile therefore keep their slots, and the merge's phase
and ``clu_valid`` are untouched. Masking at the lanes costs two gated bits a
lane, where masking each tile's word stage would cost two a tile. The mask
is not carried with each region through the 46 cycles from a start to its
window, because that would need three more copies of the mask (36 core
registers) for regions that overlap in the tiles. A region in flight at a
capture is therefore split between the old and the new mask at the capture,
and software that needs whole regions waits for ``CORE_IDLE`` first.

Errors are masked on the ``hclk`` side with TILE_MASK itself rather than on
the toggles before the status synchronizers. A toggle cannot be gated
without a spurious edge when the mask changes, and filtering its edges in the
core would need an edge detector for each tile, while the ``hclk`` side needs
a gate or two a tile. The mask crosses into the core only through the core
copy, which is qualified by the synchronized ``RUN`` as the threshold and
factor are.

Release 1.2 built the change from 170 of release 1.1's spare cells (25
flops and 145 gates) and 35 added buffers, with every cell of release 1.1 in
place (run ``ecf_top_eco_route_6``, sign-off ``ecf_top_eco_signoff_5``).
Release 1.3 synthesizes the same RTL, so the spare cells stay spares.

Latency
-------

Cycle ``X`` is the cycle in which word 29 of a crossing is on ``xtal_data``.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - stage
     - cycles
     - ends in
   * - pin register and top pipeline stage
     - 2
     - ``X+2``
   * - tile input register (word 29, cycle ``A+29``)
     - 1
     - ``X+3``
   * - five passes
     - 30
     - ``X+33``
   * - pass 4 window sum and formatter
     - 7
     - ``X+40``
   * - top output pipeline
     - 2
     - ``X+42``
   * - merge over six phases and output register
     - 6
     - ``X+48``
   * - last input word to last cluster word
     - 48
     - bound 52

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - mode
     - ``clk``
     - ``hclk``
     - settings
   * - ``func``
     - 831.67 ps
     - 4.0 ns
     - ``scan_en`` = 0 and ``test_mode`` = 0 by case analysis
   * - ``shift``
     - 10 ns
     - 10 ns
     - ``scan_en`` = 1 and ``test_mode`` = 1 by case analysis

The two clocks are asynchronous. Only three kinds of signal cross between
them: ``RUN`` into the core through a two-flop synchronizer; the captured
threshold, factor and tile mask, which are qualified
by that synchronizer and stable while ``RUN`` is set; and the status toggles
and levels into the ``hclk`` domain through two-flop synchronizers.

The crystal pins' minimum input delay is 0 ps, counted from the clock's mean
arrival at the registers on port paths, which stay within 30 ps of that mean.
With a mean arrival M, a pin register s after the mean, the 5% derates on
the clock paths that the pin and the register do not share, the hold
uncertainty U of 8 ps and the register's hold time, a crystal bit needs
s(1.05) + 0.1M + U + t\ :sub:`hold` of delay from the pin to its register.
At FF (M of 354.8 ps, t\ :sub:`hold` up to 7.2 ps) that is 82.2 ps at the
30 ps bound and 35 to 43 ps for the pin registers as placed, of which the
pin, input buffer and wire give about 18 ps (run ``ecf_top_hold_9``,
Mirepoix-ECF top floorplan, Hold margins). Only that difference is made up
with delay cells, and every other path is padded only where it falls below
the level's hold margin.

Resets
------

``rst_n`` passes a two-flop synchronizer in the ``clk`` domain, and its
synchronized copy resets every core register that needs a reset, synchronously.
``hresetn`` is released by the AHB system on an ``hclk`` edge, so it resets the
AHB slave synchronously and directly, under the 2.0 ns input budget, without a
synchronizer. Datapath registers (region banks, slices, sums and cluster words)
have no reset, and valid bits guard them. In ``shift`` mode ``test_mode``
bypasses the reset synchronizers.

Both reset synchronizers sample the pin as data on their own clock, so
assertion also takes two edges and the clocks must run during a reset. The
``hclk`` copy of the core reset samples the ``rst_n`` pin directly, over a
wire bounded like the core synchronizer's by one core period, so it sees the
pin before the status synchronizers see the toggles that the core reset
clears. A tile registers its reset at its port, so it is reset one cycle after
that port, and a start that arrives with the first high ``rst_n`` at the tile
port is taken. The first stream word taken after a core reset is the one on
the pins in the first cycle after the synchronized reset is released.

The minimum lengths are 32 ``clk`` cycles for ``rst_n`` and 8 ``hclk`` cycles
for ``hresetn``. The core reset takes 4 ``clk`` cycles to reach every tile
register (synchronizer, pipeline stage, tile port register) and must last at
least three ``hclk`` cycles (12 ns, 15 ``clk`` cycles) to be seen by the
``hclk`` domain's copy; 32 cycles (26.6 ns) covers both with margin. The AHB
slave needs one ``hclk`` edge, and the edge detectors' hold of three cycles
follows the release, so 8 cycles leave margin for a fabric that releases
``hresetn`` late.

RTL freeze
----------

The RTL is frozen at commit 29c3cdb, which registers the crossing start and
counts the stream markers at the pins. From then on an RTL change needs a
reason from a report, a review finding or a failing test, and is recorded in
``runs/`` with it. Releases 1.1 to 1.3 kept the outline of run
``ecf_top_route_37`` (371.520 x 395.550 um, notch 187.704 x 191.700 um).
Release 1.4 sizes the strips again for its cells at 62% (run
``ecf_top_route_43``, Mirepoix-ECF top floorplan, Strips):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - value
   * - die bounding box
     - 373.248 x 393.930 um
   * - notch (south-west, outside the macro)
     - 189.432 x 190.620 um
   * - L-shaped core area
     - 110,924.1 um2
   * - tile
     - 87.480 x 87.480 um, twelve instances in R0
   * - slot pitch
     - 89.856 um in x, 89.100 um in y
   * - plain channels
     - 1.620 um between rows 0 and 1, 5.940 um between rows 2 and 3,
       4.590 um along the north edge, 2.376 um between columns, 4.104 um
       beside the notch, 9.990 um under the spine strip, 7.776 um beside
       the west strip and 1.620 um above the south strip
   * - placeable strips
     - south 12.420 um (45 rows above an empty row), spine 4.590 um, west
       4.320 um wide (3.888 um without spare cells), upper 0.810 um (above
       row 2), north 0.810 um, 5,350.9 um2 in all

Utilization is cell area, without taps and fillers, over the placeable
area, from the project's own check (``make check-targets``). The tile is
judged at its floorplan, which sizes its core for the cells after the scan
swap at 62%, because its outline was fixed at RTL freeze at that size and
the locked die area allows no more. The top's strips are sized for their
cells after the clock tree, hold and repair buffers, so the top is judged
after the last repair. Both levels are reported at both stages:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - level, run
     - floorplan
     - placement
     - after the last repair
   * - ``ecf_tile``, ``ecf_tile_route_4``
     - 61.9% (judged), 62.4% with the spare cells
     - 65.6%
     - 71.3%
   * - ``ecf_top``, ``ecf_top_route_43``
     - 28.7%, from the floorplan's report
     - 50.9%
     - 61.4% (judged)

On the top's basis the tile stands at 71.3%, 9.3 points over the target,
because repair and the clock tree add 14% to its cells and spare cells
inside an outline that cannot grow (``runs/top_utilization_attempt_3.rst`` and
``runs/top_clock_skew.rst`` give the top's figures).

The spare cells go in at placement, after the tile's floorplan is judged,
and add 36.6 um2 to the tile's 7,280 um2 core (0.5 points). Both levels
carry them for metal-only changes (Mirepoix-ECF top floorplan, Spare cells).
They are placed and stitched with the design, and serve no function until a
change connects them:

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 14 22 24

   * - level
     - groups
     - cells
     - scan flops
     - gates
     - area
   * - ``ecf_tile``
     - 16
     - 304
     - 32
     - 240, and 32 tie cells
     - 36.6 um2, 0.7% of the routed cell area
   * - ``ecf_top``
     - 14
     - 308
     - 56
     - 224, and 28 tie cells
     - 44.1 um2, 1.2% of the routed cell area

The planned sizes are those of synthesis. The first estimate of about 25,000
cells of the top's own was far above what its logic needs: the stream
stages, word stages, merge, crossing phase and AHB-Lite slave synthesize to
7,311 standard cells, 3,618 of them registers (run ``ecf_top_route_37``).
The synthesis log counts 7,323, because it counts the twelve tile instances
too; sign-off's figure and this document count standard cells only. No logic
is added to reach a size.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - level
     - synthesized cells
     - placed and routed cells
   * - ``ecf_tile``
     - 21,656 (7,780 registers)
     - 24,464 placed and 30,201 routed, 304 spare cells among them (run
       ``ecf_tile_route_4``)
   * - ``ecf_top``, own cells
     - 7,311 (3,618 registers)
     - 16,465 placed and 30,299 routed, 308 spare cells among them (run
       ``ecf_top_route_37``)
   * - flat, twelve tiles and the top
     - 267,183
     - 392,711 routed

SLVT cells are 8.9% of the top's own routed cells (2,691 of 30,299, run
``ecf_top_route_37``), 12.3% of the tile's (3,701 of 30,201, run
``ecf_tile_route_4``) and 12.0% of the flat design (47,103 of 392,711),
against the limit of 35% at each level (``make target-figures``).
