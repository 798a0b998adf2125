Mirepoix-ECF interface
======================

Mirepoix-ECF has two levels. ``ecf_top`` is the hard macro that chip integration
places, and ``ecf_tile`` is the hardened partition that ``ecf_top`` instantiates
``NUM_TILES`` times (12 in the delivered configuration). Tile instance ``i`` is
``tile[i].u_tile``, is fed by stream ``i`` and sits in floorplan slot ``i``.
Both levels are clocked on the rising edge only.

Top ports
---------

All signals are active high unless the name ends in ``_n``.

.. list-table::
   :header-rows: 1
   :widths: 18 6 14 8 10 44

   * - port
     - dir
     - width
     - edge
     - clock
     - function
   * - ``clk``
     - in
     - 1
     - south
     -
     - core clock, 1.2024 GHz
   * - ``rst_n``
     - in
     - 1
     - south
     - async
     - core reset, active low, synchronized inside
   * - ``xtal_data``
     - in
     - 100 x NUM_TILES
     - south
     - ``clk``
     - stream ``i`` in bits ``[100i+99:100i]``, crystal ``k`` of the word in
       ``[100i+10k+9:100i+10k]``
   * - ``xtal_valid``
     - in
     - NUM_TILES
     - south
     - ``clk``
     - bit ``i`` qualifies the word of stream ``i``
   * - ``xtal_bx0``
     - in
     - NUM_TILES
     - south
     - ``clk``
     - bit ``i`` marks word 0 of a crossing on stream ``i``
   * - ``clu_data``
     - out
     - 64
     - west
     - ``clk``
     - lane 0 in ``[31:0]``, lane 1 in ``[63:32]``
   * - ``clu_valid``
     - out
     - 2
     - west
     - ``clk``
     - bit ``l`` qualifies lane ``l``
   * - ``clu_bx0``
     - out
     - 1
     - west
     - ``clk``
     - marks the first pair of cluster words of a crossing
   * - ``hclk``
     - in
     - 1
     - west
     -
     - fabric clock, 250 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - west
     - ``hclk``
     - fabric reset, active low, released on an ``hclk`` edge
   * - ``ahb_hsel``
     - in
     - 1
     - west
     - ``hclk``
     - AHB-Lite slave select
   * - ``ahb_haddr``
     - in
     - 12
     - west
     - ``hclk``
     - byte address, bits ``[1:0]`` ignored
   * - ``ahb_htrans``
     - in
     - 2
     - west
     - ``hclk``
     - NONSEQ and SEQ start a transfer, IDLE and BUSY do not
   * - ``ahb_hwrite``
     - in
     - 1
     - west
     - ``hclk``
     - write transfer
   * - ``ahb_hsize``
     - in
     - 3
     - west
     - ``hclk``
     - ignored, every transfer is taken as 32 bits
   * - ``ahb_hwdata``
     - in
     - 32
     - west
     - ``hclk``
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - west
     - ``hclk``
     - bus ready, qualifies the address phase
   * - ``ahb_hrdata``
     - out
     - 32
     - west
     - ``hclk``
     - read data, in the data phase
   * - ``ahb_hreadyout``
     - out
     - 1
     - west
     - ``hclk``
     - slave ready
   * - ``ahb_hresp``
     - out
     - 1
     - west
     - ``hclk``
     - 1 for ERROR
   * - ``test_mode``
     - in
     - 1
     - north
     - static
     - bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_en``
     - in
     - 1
     - north
     - static
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 20 x NUM_TILES + 13
     - north
     - ``clk`` or ``hclk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 20 x NUM_TILES + 13
     - north
     - ``clk`` or ``hclk``
     - scan chain outputs

Scan chain ``20i+k`` (``k`` from 0 to 19) is chain ``k`` of tile ``i``. Chains
``20 NUM_TILES`` to ``20 NUM_TILES + 11`` are the top's ``clk`` chains, and chain
``20 NUM_TILES + 12`` is the top's only ``hclk`` chain. Every chain holds at
most 400 flops. The scan flops have only an inverting output, so the value
shifted out of a chain is the value shifted in, inverted once for each flop
of the chain.

Tile ports
----------

Every functional tile input is registered at the tile port, and every tile
output comes straight from a register, so paths between the top and a tile
run from flop to flop.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's reset synchronizer
   * - ``in_data``
     - in
     - 100
     - stream word, ten crystals
   * - ``in_valid``
     - in
     - 1
     - stream valid
   * - ``in_bx0``
     - in
     - 1
     - the stream's own crossing marker
   * - ``in_start``
     - in
     - 1
     - crossing start from the top's crossing phase, high with word 0
   * - ``cfg_threshold``
     - in
     - 10
     - seed threshold, taken in the cycle in which ``in_start`` is high
   * - ``cfg_factor``
     - in
     - 3
     - strip factor, taken in the cycle in which ``in_start`` is high
   * - ``cfg_tile``
     - in
     - 4
     - tile index, static
   * - ``out_word``
     - out
     - 32
     - cluster word, held for at least six cycles
   * - ``out_valid``
     - out
     - 1
     - high for one cycle in the first cycle in which ``out_word`` holds a new
       word
   * - ``out_error``
     - out
     - 1
     - toggles once for every region that is in error
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, not registered
   * - ``scan_in``
     - in
     - 20
     - scan chain inputs, not registered
   * - ``scan_out``
     - out
     - 20
     - scan chain outputs

``scan_en`` and the scan ports are not registered at the tile port. A
registered ``scan_en`` would sit in a chain during shift and could stop the
bank clock gates, whose test enable it drives.

Cluster word
------------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - bits
     - field
   * - 11:0
     - cluster ET in crystal LSBs, saturated at 4,095
   * - 15:12
     - seed eta (0 to 14)
   * - 20:16
     - seed phi (0 to 19)
   * - 21
     - lower strip joined
   * - 22
     - upper strip joined
   * - 23
     - cluster valid: seed ET at or above the threshold, the region not in
       error, and the tile not masked
   * - 27:24
     - tile index
   * - 30:28
     - pass (0 to 4)
   * - 31
     - region error: a missing word or a misplaced marker in this tile's
       stream, and the tile not masked

All fields are computed in the same way whether or not bit 23 is set. The
tile mask clears bits 23 and 31 only, so the other fields of a masked tile's
word are as computed.

Stream timing
-------------

A crossing on a stream is 30 consecutive words. Word ``w`` holds eta row
``w/2`` and phi ``10*(w%2)`` to ``10*(w%2)+9``, so crystal ``k`` of word ``w``
is crystal index ``(w/2)*20 + 10*(w%2) + k`` of the region. A word counts when
``xtal_valid`` is high, and ``xtal_bx0`` is high with word 0 only. The next
crossing may follow at once, so a full-rate stream is valid in every cycle.

Output timing
-------------

The 60 cluster words of a crossing leave on two lanes in 30 consecutive
cycles. In cycle ``6p+j`` of that window (pass ``p`` from 0 to 4, phase ``j``
from 0 to 5) lane 0 carries the word of tile ``2j`` and lane 1 the word of
tile ``2j+1`` for pass ``p``. ``clu_valid[l]`` is high when the lane carries a
word, and a lane that would carry a tile beyond ``NUM_TILES - 1`` is not
valid. A lane that is not valid carries 0, except in the first cycle of a
core reset, when it may still carry that cycle's word. ``clu_bx0`` is high in
the first cycle of the window only. The last
cluster word of a crossing leaves 48 cycles after the cycle in which word 29
of that crossing is on ``xtal_data``.

AHB-Lite registers
------------------

The slave has no wait states on OKAY responses. A transfer is taken in its
address phase when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are
high. Read data is driven in the data phase from the register as it stands in
that cycle. An ERROR response takes two cycles: ``ahb_hreadyout`` low with
``ahb_hresp`` high, then both high. Addresses not listed read as 0 and ignore
writes, with an OKAY response. ``ahb_haddr[11:2]`` is decoded in full, so no
register has an alias. ``ahb_hrdata`` is 0 outside the data phase of a read.
An address phase in the second cycle of an ERROR response is taken.

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 8 12 48

   * - address
     - register
     - bits
     - access
     - reset
     - function
   * - 0x000
     - CTRL
     - 0
     - RW
     - 0
     - ``RUN``: crossings are forwarded to the tiles while the core's
       synchronized copy of ``RUN`` is 1
   * - 0x004
     - CONFIG
     - 9:0
     - RW
     - 0
     - seed threshold
   * -
     -
     - 18:16
     - RW
     - 0
     - strip factor
   * - 0x008
     - STATUS
     - 0
     - RO
     - 0
     - ``LOCKED``: the crossing phase has locked since the last core reset
   * -
     -
     - 1
     - RO
     - 1
     - ``CORE_IDLE``: no crossing start has been forwarded to the tiles in
       the last 80 core cycles, or since the last core reset
   * -
     -
     - 2
     - W1C
     - 0
     - ``LOCK_LOST``: set when, while locked, a crossing passes without a
       marker majority at phase 0
   * - 0x00C
     - TILE_ERROR
     - NUM_TILES-1:0
     - W1C
     - 0
     - bit ``i`` is set when tile ``i`` finishes a region in error
   * - 0x010
     - INFO
     - 3:0
     - RO
     - NUM_TILES
     - number of tiles
   * - 0x014
     - TILE_MASK
     - NUM_TILES-1:0
     - RW
     - 0
     - bit ``i`` masks tile ``i`` (from release 1.2)

Bits not listed read as 0. ``LOCKED`` and ``CORE_IDLE`` reach the ``hclk``
domain through two-flop synchronizers, so they lag the core by up to three
``hclk`` cycles.

Tile mask
~~~~~~~~~

TILE_MASK came in release 1.2. In release 1.1 the address 0x014 is not
mapped and reads as 0. The mask silences a tile whose stream has failed, while the other tiles run
on.

A masked tile still sends its five words of every region in their slots, so
the output timing and ``clu_valid`` do not change. Each of its words leaves
with cluster valid (bit 23) and region error (bit 31) at 0, and its region
errors set no TILE_ERROR bit.

The core works from its own copy of the mask, which it captures together
with CONFIG when its synchronized copy of ``RUN`` rises. TILE_MASK is
therefore written while ``RUN`` is 0, and a write while ``RUN`` is 1 gets an
ERROR response, as a CONFIG write does. To change the mask of a running
chip, software clears ``RUN``, writes TILE_MASK and sets ``RUN`` again.
Crossings that start while the core's ``RUN`` is 0 are not forwarded.

The core's copy is applied to each word as it is placed on a lane, from the
core cycle after the capture. Every region that starts after the capture is
therefore masked whole. A region that started before ``RUN`` was cleared and
is still in flight at the capture has its later words masked by the new
copy and its earlier words by the old one. Software that needs every region
under a single mask waits until ``CORE_IDLE`` reads 1 before it sets ``RUN``
again.

TILE_ERROR uses the fabric side's TILE_MASK itself. A region error of tile
``i`` that reaches the ``hclk`` domain while bit ``i`` of TILE_MASK is 1 does
not set bit ``i`` of TILE_ERROR. Masking does not clear a TILE_ERROR bit that
is already set.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - write to CONFIG while ``RUN`` is 1
     - ERROR, and CONFIG is unchanged. ``RUN`` is taken as the value that all
       earlier transfers leave, so a CONFIG write right behind a CTRL write is
       judged by the value that the CTRL write stores.
   * - CTRL write of ``RUN`` = 1, then a CONFIG write in the next address phase
     - the CONFIG write gets ERROR
   * - CONFIG write, then a CTRL write of ``RUN`` = 1 in the next address phase
     - both OKAY, and the core captures the new CONFIG
   * - CTRL write of ``RUN`` = 0, then a CONFIG write in the next address phase
     - both OKAY
   * - write to TILE_MASK while ``RUN`` is 1
     - ERROR, and TILE_MASK is unchanged. ``RUN`` is judged as for CONFIG, so
       a TILE_MASK write right behind a CTRL write of ``RUN`` = 1 gets ERROR
       and one right behind a CTRL write of ``RUN`` = 0 is taken.
   * - TILE_MASK write, then a CTRL write of ``RUN`` = 1 in the next address
       phase
     - both OKAY, and the core captures the new mask
   * - ``RUN`` cleared, TILE_MASK rewritten and ``RUN`` set while a region is
       in flight
     - the words of that region that reach the lanes from the core cycle
       after the capture carry the new mask, and the earlier ones the old.
       Regions that start after the capture are masked whole. Unlike CONFIG,
       the mask is not kept by the region in flight.
   * - a region error of tile ``i`` that reaches TILE_ERROR in the ``hclk``
       cycle in which a write changes bit ``i`` of TILE_MASK
     - the error is judged by the bit as it stood before the write
   * - bit ``i`` of TILE_MASK set while bit ``i`` of TILE_ERROR is 1
     - the TILE_ERROR bit stays 1 until a W1C clears it
   * - W1C write of 1 to a STATUS or TILE_ERROR bit in the cycle in which an
       event sets the same bit
     - the bit is 1 afterwards, because the set wins
   * - read of a W1C bit in the cycle in which an event sets it
     - the read returns the value before the set
   * - two tile errors of one tile closer together than the synchronizer can
       resolve
     - each region in error toggles ``out_error``, so the bit is set; the
       count of errors is not kept
   * - a transfer in the first ``hclk`` cycle after ``hresetn`` rises
     - taken, because the slave is reset synchronously by ``hresetn`` itself
   * - a transfer while ``hresetn`` is low
     - not taken: no register is written. From the first ``hclk`` edge at
       which ``hresetn`` is low, ``ahb_hreadyout`` is 1, ``ahb_hresp`` is 0
       and ``ahb_hrdata`` is 0. In the cycle before that edge the outputs
       still show the response in progress, because they come from
       registers.
   * - ``RUN`` cleared, CONFIG rewritten and ``RUN`` set while a region is in
       flight
     - the region in flight keeps the configuration that it started with. The
       core captures the new CONFIG when its copy of ``RUN`` rises, and the
       tiles take it only with the next crossing start, for the region that
       starts there.
   * - a crossing start in the first core cycle after the top's synchronized
       core reset is released
     - taken: the tiles start a region with it
   * - stream words while the core reset is asserted
     - not taken: the pin registers' valid and marker bits are held at 0, and
       no region starts

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - reset
     - minimum
     - a reset of this domain alone
   * - ``rst_n``
     - 32 ``clk`` cycles
     - clears the crossing lock, the tiles and the output valids. The AHB
       registers keep their values. The core keeps its synchronized copy of
       ``RUN`` and its captured configuration, so with ``RUN`` at 1 a start in
       the first cycle after the release is forwarded with the configuration
       of the last ``RUN`` rise. No tile error is reported for the reset.
   * - ``hresetn``
     - 8 ``hclk`` cycles
     - clears the AHB registers, so ``RUN`` falls. Regions in flight finish
       and no new region starts. The core keeps its lock. No tile error is
       reported for the reset. TILE_MASK is cleared too, and
       the core keeps its copy of the mask until ``RUN`` rises again.
