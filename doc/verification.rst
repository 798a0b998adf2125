Mirepoix-ECF verification
=========================

Top-level testbench
-------------------

The testbench ``ecf_tb`` drives ``ecf_top`` with its twelve tiles through the
ports alone. It is built from ``tb/ecf_tb_pkg.sv``, which holds the cluster
model, and ``tb/ecf_tb.sv``. Its model of the design was written from the
Mirepoix-ECF specification and the Mirepoix-ECF interface document, not from
the RTL. A run is chosen with ``+test=NAME`` and ends with ``BENCH PASS`` only
when every check in it passed. Otherwise it ends with ``BENCH FAIL`` and the
first error, and a watchdog ends a hung run the same way.

``clk`` takes its period from ``+period_ns`` (0.83167 ns when it is absent).
``hclk`` runs at 4.0 ns with its first edge at 1.37 ns, so the two clocks have
no fixed phase. Both resets are low from time 0. All inputs change on falling
clock edges and all outputs are sampled on falling edges, so the bench is free
of races with the design and with a netlist in its place. A step that waits
for a moment of simulated time checks the time at every ``clk`` edge, because
a ``wait`` on ``$realtime`` alone has no operand that changes. The team's
simulator and Icarus never wake such a wait, while Verilator wakes it at its
next event, which once hung ``reset_crossing`` in the team's simulator
(``runs/reset_crossing_simulator.rst``).

Stimulus
~~~~~~~~

The stream generator sends full-rate crossings on all twelve streams, with
sparse regions of three to eight clusters unless a run queues its own regions
for a tile. Each stream can lose the valid of one word, gain or lose a marker,
be delayed by whole words, or fall silent, and data keeps changing while
``xtal_valid`` is low.

The AHB-Lite master runs single and back-to-back pipelined transfers. It can
hold a transfer until a given time, present it while ``hresetn`` is low, and
place a transfer to a second slave on the bus whose data phase has wait states
(``ahb_hready`` is the AND of ``ahb_hreadyout`` and that slave's ready). Every
response is checked: no wait state on OKAY, the two-cycle ERROR exactly for a
CONFIG write while ``RUN`` is set, ``ahb_hreadyout`` high and ``ahb_hresp`` low
when the slave has no data phase, and ``ahb_hrdata`` at 0 outside the data
phase of a read. CTRL, CONFIG, INFO and unmapped addresses must read back the
value that the accepted writes left.

Checking
~~~~~~~~

The bench models the crossing phase at the pin-register stage, with the
two-flop reset synchronizer (bypassed when ``test_mode`` is 1), the marker
majority, the flywheel, the candidate phase and the move on the third
crossing. For every crossing start it takes the 30 words that were on the pins
of each stream as that tile's region, applies the region error rule, and
computes the five cluster words of every tile with each configuration that
the core may hold for that start.

A crossing start is forwarded when ``RUN``, as the AHB registers hold it, was
stable from 6 cycles before the start to 3 cycles after it. It then carries
the settings captured at the last rise of ``RUN``. When ``RUN`` changed inside
that interval the start may be dropped, or it may carry the earlier capture
if ``RUN`` was set before the interval, or the capture of a rise inside it.
Every other start is judged strictly.

``clu_bx0`` opens a window of 30 cycles. The window belongs to the forwarded
start whose last input word is 23 to 52 cycles before the window's last cycle,
and its latency must be exactly 48. In each cycle of the window both lanes
must be valid and carry tile ``2j`` and ``2j+1`` of pass ``p``. Every word is
compared with the model under each allowed configuration, and the window is
charged with the mismatches of the configuration that fits best, so a region
must match one configuration in all its passes and tiles. Outside a window
``clu_valid`` must be 0. A forwarded start that never produces a window is an
error.

TILE_ERROR, LOCK_LOST, LOCKED and ``CORE_IDLE`` are checked on every read
against a model of events and W1C writes. A read is not judged for a bit while
an event for it may still be on its way, which the bench bounds as follows.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - case
     - bound
   * - toggle or level from the core to the ``hclk`` register
     - 24 ns
   * - edge detectors blind after ``hresetn`` rises
     - 12 ns
   * - ``CORE_IDLE`` read as 0
     - a start forwarded 24 ns plus 4 to 75 cycles before the read
   * - ``CORE_IDLE`` read as 1
     - no start in the last 85 cycles plus 24 ns
   * - outputs not judged after ``rst_n`` falls
     - 8 cycles

A reset of the core drops every region whose window has not ended, and makes
the status events still in flight uncertain until the next clear.

Runs
----

Each run takes about a second of simulation except ``reset_crossing``,
which takes about six, and all twelve take about 19 s together.

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - run
     - checks
     - review finding
   * - ``workload``
     - Twenty consecutive crossings of sparse regions on all tiles, with
       status reads. Prints the interval between pass-0 words of one tile,
       the distinct passes per region, the latency and the mismatch count as
       ``FIGURE`` lines, and fails above 30 cycles, at other than five
       passes, above 52 cycles or at any mismatch.
     - R3 (latency)
   * - ``directed``
     - The directed case files, read with ``$readmemh``. The bench model must
       give the expected words of every region, and the design must give them
       on the tile that the region ran on, with that region's own threshold
       and factor.
     -
   * - ``edges``
     - All-zero, plateau and all-saturated regions, seeds in corners and at
       every edge, ties within one window, along a whole row for every row,
       and one tie in every row with each row's crystal in every column in
       turn, the strip rule at exact equality, sums of 4,095 and 4,096 and
       beyond, thresholds 0, 1, 512, 1022 and 1023, and factors 0 to 7.
       Every case runs on all twelve tiles.
     -
   * - ``row_reuse``
     - A pass-4 seed at eta 0 (tiles 0 to 7) or eta 1 (tiles 8 to 11) in ten
       consecutive regions, each with a different row 0 two regions later.
       The bench confirms that a late row read would change most pass-4
       words.
     - R3
   * - ``reset_release``
     - Transfers in the first ``hclk`` cycle after ``hresetn`` rises are
       taken, and writes while it is low are not. Word 0 on the pins two
       cycles after ``rst_n`` rises starts a region, one cycle earlier it
       does not. With ``test_mode`` at 1, word 0 in the cycle in which
       ``rst_n`` rises starts a region. While ``rst_n`` is low nothing leaves
       the lanes.
     - R4
   * - ``config_order``
     - CONFIG right behind RUN set (ERROR, CONFIG kept), RUN cleared then
       CONFIG, CONFIG then RUN set, RUN set and cleared then CONFIG, and a
       read behind a refused write. The core must use the CONFIG that was
       accepted.
     - R5
   * - ``reconfigure``
     - RUN cleared, CONFIG rewritten and RUN set so that the new capture falls
       in each of the five passes of a region in flight, and once during its
       arrival so that the capture is forwarded at the start where that
       region begins its passes. The region in flight keeps its settings.
     - R6
   * - ``reset_alone``
     - Each reset alone at its minimum length in mid-traffic, after one and
       after two errors of tile 7, with the bit cleared before the reset.
       TILE_ERROR and LOCK_LOST must stay 0, LOCKED must stay set after a
       fabric reset, and a later error must still be reported.
     - R7
   * - ``stream_faults``
     - A spurious marker, a lost marker and a lost word on single streams,
       one stream slipped, stream 0 silent, five streams of either half
       slipped, a six to six split, and all streams slipped one word late
       and back. Only the affected tiles may report errors, and the phase
       moves only on the third crossing with a majority.
     - R8
   * - ``reset_crossing``
     - Both resets together at their minimum lengths after random traffic,
       faults and AHB activity, then reset values and correct regions.
       ``rst_n`` in each of eight cycles around a rise of ``RUN``, ``hresetn``
       one to four ``hclk`` cycles after it, and both resets across the
       passage of a tile error toggle into the ``hclk`` domain. Then, with
       threshold 1023, factor 7 and a random tile mask, ``rst_n`` rises in
       cycle R, word 0 of a crossing is on the pins in R+2, and the first
       ``hclk`` edge that samples ``hresetn`` low falls in each cycle from
       R-2 to R+4 in turn. One masked and one unmasked tile get a region
       error in that crossing. It must be dropped or come out under the
       configuration and mask of the last ``RUN`` rise, and no later crossing
       may be forwarded before ``RUN`` is set again.
     - R4, R7
   * - ``registers``
     - Reset values, read-only bits, unmapped addresses, address bits 1:0,
       ``ahb_hsize``, IDLE, BUSY and SEQ transfers, a transfer held behind
       another slave's wait states, W1C of single bits, LOCK_LOST after a
       crossing without markers, ``CORE_IDLE`` and LOCKED, and W1C writes
       that meet the set of their bit.
     - R5

The W1C case cannot be timed from the ports, because the set edge of a
TILE_ERROR bit follows the crossing of asynchronous clocks. The run therefore
measures the set edge first with back-to-back reads of two tiles in error
together, and then places the W1C of one bit so that it takes effect either
at that edge or one edge later, with reads all around it. The other bit
brackets the set edge. The run fails unless at least one write that took
effect at the set edge left its bit at 1.

``make workload`` runs the workload run on the RTL inside a module that also
times every pass of every tile from inside the design, and writes the core's
switching activity as SAIF in ``build/workload/run``. It fails unless the
bench passes and every region takes five passes of exactly six cycles, and
``make workload-broken-check`` passes only if a copy whose tiles stop after
four passes fails it.

``make bench-broken-check`` runs ``reset_crossing`` on a copy of the RTL in
which the core reset clears the delayed copy of ``RUN`` in the configuration
capture (``tests/cases/bench/config_capture_in_reset.patch``). The core then
captures in every cycle of the reset and in the first cycle after it, so an
``hresetn`` edge in R+1 or R+2 gives the crossing threshold 0, factor 0 and
no mask. The target passes only if the run fails on the words of that
crossing.

Findings R1, R2 and R9 concern scan, the elimination loop and the floorplan,
and are covered outside this testbench.

Tile mask
~~~~~~~~~

TILE_MASK came in release 1.2 as an ECO, whose bench changes are part of the
testbench from release 1.3 on. The bench has twelve runs: the eleven above
and ``tile_mask``. The model keeps TILE_MASK as the fabric side
holds it, refused while ``RUN`` is set and cleared by ``hresetn``, and the
core's copy as taken at each rise of ``RUN``. Each word on a lane is compared
with the model word, with bits 23 and 31 cleared when the core's copy holds
the tile's bit. From 2.5 to 5.5 core cycles after ``RUN`` rises either form
passes, because the capture follows the synchronizer. A region error event is
dropped when TILE_MASK holds the tile's bit for the whole time in which the
event can reach TILE_ERROR, and becomes uncertain when the bit changes inside
it. The ``registers`` run also reads TILE_MASK after reset, after writes of
all ones and of a pattern, and through address bits 1:0, and its unmapped
addresses start at 0x018. ``reset_crossing`` reads it after both resets.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - checks
   * - ``tile_mask``
     - Tile 5 masked in mid-run, then errors on streams 5 and 8 (TILE_ERROR
       shows tile 8 only, and tile 5's words carry no region error), tile 5
       unmasked again and in error, every tile masked with errors on two
       streams (no flag in any word, TILE_ERROR stays 0, and a bit set before
       the mask stays set), a TILE_MASK write right behind ``RUN`` set
       (ERROR) and right behind ``RUN`` cleared, TILE_MASK then ``RUN`` set,
       the mask changed twice with the capture in the middle of the window of
       a region in flight, a fabric reset with regions in flight, and a core
       reset alone. Over three windows after each capture a masked tile must
       leave no word with bit 23 or 31 while the model has some, and every
       other tile exactly the model's.
   * - ``registers``
     - As above, with TILE_MASK's reset value and read-back.

Release 1.2 ran these runs on its ECO netlist, and the runs that need the
mask failed on release 1.1's RTL and netlist (``runs/eco_tile_mask_stage.rst``).
From release 1.3 they run in sign-off's bench check on the RTL and on the
routed netlists, like every other run.

Scan shift
----------

``make scan-sim`` checks every chain of both levels on netlists. A script
traces each chain from ``scan_in[k]`` to ``scan_out[k]`` in the netlist,
through buffers and inverters, and fails on a chain of more than 400 flops,
on a scan flop on no chain or on two, on a register that is not a scan flop,
and on an SE pin (scan flop, clock gate or tile) that ``scan_en`` reaches
through anything but buffers and inverters. The simulator then runs the
netlist with the kit's cell models at zero delay, with ``scan_en`` and
``test_mode`` at 1 and both clocks at 100 MHz, and shifts a random pattern
into every chain. Each ``scan_out`` must stay unknown until the chain's traced
length has passed and then give the pattern, inverted where the chain
inverts an odd number of times. The tile runs on its routed netlist and the
top on its routed netlist (or on one written from its placed database before
the top is routed), with the tile's netlist in each slot.

On the routed tile all 20 chains pass (389 flops each), and ``scan_en``
reaches all 7,780 scan flops and the 60 bank clock gates through buffers
alone, which covers finding R1. ``make scan-sim-broken-check`` passes only if
a copy of the tile with two hops swapped between chains and a copy of the top
with one hop cut both fail. Hold on the shift paths is left to timing
analysis, since the cell models run without delays.

Four-state run from reset
-------------------------

``make xprop`` runs the top's RTL in four states from power-up, with
``rst_n`` low for 32 ``clk`` cycles and ``hresetn`` for 8 ``hclk`` cycles, the
minimum lengths, then ten crossings with quiet inputs. ``clu_valid``,
``clu_bx0``, ``ahb_hreadyout``, ``ahb_hresp`` and ``scan_out`` are sampled on
every falling edge of either clock after both resets end, and an unknown or
floating value fails the run. ``make xprop-broken-check`` passes only if a run
that releases the core reset before the first ``clk`` edge fails. Shorter
resets that still see one edge pass, because the reset passes down the
pipeline and the AHB-Lite slave settles with quiet inputs, so the run does not
show the minimum length itself.

Coverage
--------

Sign-off's coverage check runs the bench on the RTL at each level. The top
reads 99.5% of lines and 99.2% of branches and the tile 100% of both, against
90% (runs ``ecf_top_coverage_1`` and ``ecf_tile_coverage_1``). CI runs it on
every landing.

Limits
------

The mutant check leaves survivors that no port can show. A register whose
stored value is inverted changes only its reset value, and the edge
detectors' hold hides that for the error and lock-lost toggles and their
synchronizers. ``cluster_valid`` has no reset at all. A tile that keeps
running passes after its last region sends words that the merge never
reads. The bounds in the table above leave the exact lag of each status bit
unchecked, and the bench does not drive scan shift.

The start model lets any start within the interval around a change of
``RUN`` be dropped, although the specification decides most of them. The
sweep of ``hresetn`` around a core reset release therefore requires only one
of its seven crossings to be forwarded. The ``fabric_reset`` task sets its
count at the ``hclk`` falling edge on which the driver reads it, so
``hresetn`` can fall one ``hclk`` cycle later in one simulator than in
another. The sweep sets its count away from any edge and checks that the
first edge with ``hresetn`` low is the one it planned.

Mutant proof
~~~~~~~~~~~~

``make mutant-proof`` proves that four survivors of the last sign-off runs
cannot be told from the design at the ports. Each is written as a patch in
``tests/cases/mutants`` that inverts the register as the mutant check does:
every reader, the register's own hold path included, sees the complement of
the stored bit. The patch is applied to a copy of the RTL in
``build/mutant_proof``, and Yosys builds a miter of the original and the copy
in which both start with every register at 0. ABC then merges the registers
that the two copies share by signal correspondence and proves by
property-directed reachability that the outputs never differ.

Modules that a mutant does not touch are cut out of both copies alike. Their
outputs become free inputs shared by the copies, and their inputs are
compared like ports, so a proof holds for any behaviour of theirs. The tile
keeps its control, window summer and formatter, and the top keeps its word
pipes, reset synchronizers, status synchronizer and AHB-Lite slave. At the
top both clocks are free inputs, which covers every phase between them, and
both resets are held from power-up for their minimum lengths (32 ``clk`` and
8 ``hclk`` cycles). The tile proof holds with ``rst_n`` free.

.. list-table::
   :header-rows: 1
   :widths: 36 24 12 28

   * - mutant
     - patch
     - level
     - result
   * - ``u_sum.cluster_error`` inverted (tile)
     - ``tile_sum_cluster_error``
     - tile
     - equal
   * - ``tile[4].u_tile.u_sum.cluster_valid`` inverted (top)
     - ``tile_sum_cluster_valid``
     - tile
     - equal
   * - ``tile[6].u_word_pipe1.error`` inverted (top)
     - ``top_word_pipe1_error``
     - top
     - equal
   * - ``u_status_sync.u_lock_lost_sync.stage2`` inverted (top)
     - ``top_lock_lost_sync``
     - top
     - equal
   * - ``cluster_error`` inverted at the formatter input
     - ``tile_format_cluster_error``
     - tile
     - differs from step 43
   * - bit 6 of ``u_status_sync.error_reference`` inverted
     - ``top_error_reference``
     - top
     - differs from step 74

An inverted ``u_sum.cluster_error`` flips on every cycle without a pick, and a
pass loads the formatter exactly six cycles, five flips, after its pick, so
bit 31 of every cluster word comes out right. ``cluster_valid`` is held the
same way and reaches bit 23. Both are proven on the tile, so the tile
instance that carries the top's mutant is equal at its own ports. An inverted
``u_word_pipe1.error`` inverts its tile's error toggle in every cycle, reset
included, and an inverted lock-lost synchronizer stage does the same to the
lock-lost toggle, so the edge detectors see the same edges once the hold
after reset has passed.

The last two rows are real inversions that show at the ports: the first
after a region and a pass, the second as a TILE_ERROR bit read after reset.
The job fails unless every survivor is proven and both inversions are found,
and an undecided or stopped proof fails as well. It takes about 20 s.

The proof starts from all-zero registers and does not cover other power-up
states. Two control survivors of the top's run are not proven either:
``processing`` of ``tile[8]`` and of ``tile[3]`` left set after the fifth pass
(the last word inverted in its set, and the pick stuck at 0 in its clear). The
tile then sends a word every six cycles until its next region starts. The
merge reads tile words only in the phases that the valid of tile 0 opens, and
every tile starts its regions with tile 0 and sets up each region afresh at
its last word, so the top's ports do not change and no run of the bench can
catch them. ``make tile-passes`` runs the bench inside a module that holds the
output port of each tile to the tile pipeline timing (the word of pass ``p``
in cycle ``A+42+6p``, and none between regions), in every run of the bench.
``make tile-passes-broken-check`` passes only if both mutants fail it with
words after the fifth pass, and if a merge that holds its output register
between windows fails the bench's check that a lane that is not valid carries
0.
