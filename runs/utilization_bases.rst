Utilization of both levels on one basis
=======================================

The project's check judged the tile at its floorplan and the top after
routing, and the documents gave only those figures, so the two levels were
compared on different bases. ``make check-targets`` now prints both levels
at placement and after the last repair, from the same count (cell area
without taps, fillers and decaps, over the placeable area).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - level and run
     - floorplan
     - placement
     - after the last repair
   * - tile, ``ecf_tile_route_3``
     - 61.9% (judged)
     - 65.0%
     - 70.6%
   * - top, ``ecf_top_route_33``
     - 
     - 48.0%
     - 62.7% (judged)
   * - tile, ``ecf_tile_route_4``
     - 61.9% (judged; 62.4% with the spares)
     - 65.6%
     - 71.3%
   * - top, ``ecf_top_route_37``
     - 
     - 44.7%
     - 61.5% (judged)

On the top's basis the tile stands 9.3 points over the target after repair.
Its outline was fixed at RTL freeze at 62% of the cells after the scan swap,
and the specification's die area allows no more, so the tile keeps being
judged at its floorplan. This is listed as a weakness in the
specification (Utilization) and not as an open item, because no check of
the tile after repair is held to 62%.
