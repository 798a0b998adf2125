Floorplan and scan target check
===============================

``flow/check_targets.tcl`` holds each placed level to its floorplan and scan
targets, and ``flow/check_flow.tcl`` holds the flow's last reports to
non-negative slack and a clean router check. Both were run on the databases
of runs ecf_tile_route_3 and ecf_top_place_2, and both were then run on bad
inputs to see them fail.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - input
     - result
   * - tile, placed DEF as built
     - ``TARGETS PASS tile placed`` (20 chains, longest 389, 7,780 of 7,780
       scan flops in chains)
   * - tile, ``in_data[0]`` moved to the north edge in a copy of the DEF
     - ``FAIL targets_tile_pin_sides every pin on its edge (1 off:
       {in_data[0]:north})``
   * - tile, chain limit set to 388
     - ``FAIL targets_tile_chain_length longest chain 389 flops, limit 388``
   * - top, placed DEF as built
     - passes every item but utilization (39.9% against 62%), which
       ``signoff/pending`` lists
   * - flow check, a key with no figure in the report
     - ``FAIL flow_tile_bad_key no 'bad key' figure``, exit 1

Two faults of the check itself were found on the way and mended: repair
buffers inside a chain stopped the trace at the first buffer, and the
notch's own hard blockage was counted as a 187.7 um channel.
