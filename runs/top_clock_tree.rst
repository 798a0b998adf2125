Top clock trunk and repair on sign-off's parasitics
===================================================

Run ``ecf_top_route_30`` (the top's third sign-off) missed setup by 44.4 ps
at 216 endpoints: the words of the south-east tiles into their first word
registers, and the north-west streams into tiles 10 and 11. Its tree was the
tree builder's own, with a mean arrival of 689 ps at SS that had moved by up
to 250 ps between runs with small changes elsewhere. With 5% OCV on clock
paths that part at the root, such a tree costs about 0.05 x (689 + 689) =
69 ps on every path between bands or between a tile and the top. Detailed
routing then left a hold miss of 55 ps, mended by 3,382 hold cells that
pushed the words out of their period.

The runs below are the steps from that tree to the trunk that the floorplan
describes (Mirepoix-ECF top floorplan, Clock tree). All ran from run 30's
placement with the tile of ``ecf_tile_route_3``, at eight threads. Sign-off
figures come from ``signoff run --only slack,electrical``.

Trunk and balance
-----------------

The trunk's root, junctions, taps and tile drivers are placed by script, the
tree builder builds only the leaf trees under the taps, and delay buffers
balance the branches, counting each tile's insertion delay from its view.

``ecf_top_route_31a`` balanced the branches on the placement estimate and
met 523 ps. Routed, the trunk's long wires came out much faster than that
estimate (51 ohm a um for every clock wire, where the trunk lies on M6 and
M7 at 12), so the far tiles were 90 ps early::

  tile[10].u_stream_pipe.tile_data[57] -> tile[10].u_tile  -32.6 ps (flow)
  clock_north_west/Y  1073.5   clock_tile_10/Y  1106.8   (capture, tile pin)

``set_wire_rc -clock`` changed nothing in the estimate. The balance now runs
on global routes (``ecf_top_route_31b``: target 492 ps, branches within
39 ps), and sign-off read -11.1 ps at one endpoint, a word of tile 9.

The word's path held five HB1xp67 delay cells that slew repair had taken as
buffers, 250 ps at SS. Delay cells are now free for hold repair alone.

Repair on the routed top
------------------------

The last stage repaired slews on extracted wires ahead of or after timing
repair, and each variant moved the worst path by tens of picoseconds:

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - run
     - last stage
     - flow, SS
     - sign-off, SS
   * - ``31c``
     - slew repair on every net, then timing repair
     - -257.7 ps
     -
   * - ``31d``
     - slew repair on the scan enable's tree alone
     - +37.2 ps
     - -40.3 ps, 6 slew pins
   * - ``31e``
     - slew repair with the nets into the tiles held
     - +19.8 ps
     - -55.0 ps, 8 slew pins
   * - ``31f``
     - as 31e, extracted by the open extractor with via resistance
     - -238.3 ps
     - -238.4 ps
   * - ``31g``
     - as 31f, branches trimmed on extracted wires
     - -15.0 ps
     -
   * - ``31h``
     - as 31g, setup repair at high effort to every end within reach
     - -20.5 ps
     -
   * - ``31i``
     - as 31h, in rounds until extracted timing is clean
     - +8.8 ps
     - +8.6 ps, 10 slew pins at hold cells
   * - ``31j``
     - as 31i, slew repair in every round
     - -114.6 ps
     -
   * - ``31``
     - as 31j, with the words of slots 8 and 9 staged in the spine
     - +31.9 ps
     - +48.8 ps, electrical passes

In ``31c`` slew repair buffered a north-west stream around the west and
north strips, because a buffer on a wire over the tiles can only land in a
strip, and cost it 290 ps. Nets into the tiles are now held during slew
repair. In ``31d`` and ``31e`` sign-off read slews of up to 0.69 ns where the
flow read them within the limit: the router's extractor leaves out the
resistance of the cuts, and a stream climb of 190 um in the notch channel
had over a thousand vias and 78 um of M3. The last stage now extracts with
the open extractor and the kit's via resistance, and from ``31f`` on its
figures equal sign-off's. The channel's M3 is cut at global routing, so that
such climbs take M5 and M7.

From ``31f`` on, the repair saw the real misses, but routing its own changes
moved other ends by up to 40 ps, so it now runs in rounds: after each
detailed route the design is extracted again, and a round repairs what
misses, up to four in all. Each round's hold cells drove long word wires at
up to 0.67 ns in ``31i``; slew repair in every round (``31j``) fixed them and
broke the words of tile 9 again, which ran west along the channel between
rows 2 and 3 with 20 buffers legalized in other strips. Their first
registers now sit in the spine under the tile, and the words climb down over
their own tile to them.

Run 31
------

The committed flow (``ecf_top_route_31``, rebuilt from an empty folder in
the same figures) gives:

.. code-block:: text

   clock branches: target 465.4 ps, 68 delay buffers added, 0 sped up
   routed: wns 43.9 ps, hold 17.4 ps
   clock branches: target 452.3 ps, 0 delay buffers added, 7 sped up
   round 1: wns 31.9 ps, hold 20.0 ps, 0 slew and 0 load misses
   func slow wns 31.9 ps tns 0.0 ps hold 42.6 ps
   func fast wns 201.8 ps tns 0.0 ps hold 20.0 ps

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``ecf_top_route_30``
     - ``ecf_top_route_31``
   * - sign-off setup, SS func
     - -44.4 ps at 216 endpoints
     - +48.8 ps
   * - sign-off hold
     - +17.6 ps
     - +20.0 ps
   * - mean clock arrival, SS and FF
     - 689 ps, 423 ps
     - 445 ps, 262 ps
   * - hold cells added after routing
     - 3,382
     - 1,345
   * - cells and utilization after routing
     - 39,819, 47.2%
     - 31,171, 41.0%
   * - flat timing, SS func setup and hold
     - -48.4 ps, +23.6 ps
     - +35.1 ps, +28.0 ps
   * - flat timing, FF func setup and hold
     - +199.4 ps, +9.5 ps
     - +184.9 ps, +9.3 ps
   * - loop, worst instance
     - +186.2 ps (flow's parasitics)
     - +192.8 ps (sign-off's parasitics)

The skew at the top's registers is 39.3 ps at SS, within the 60 ps target,
and 68.3 ps at FF, which misses it: the south strip's branches take their
delay from buffers, which speed up at FF, and the spine's and west strip's
from trunk wires, which do not. It stands in ``signoff/pending``. The
variants ``31a`` to ``31j`` were not rebuilt, and their databases are not
kept.
