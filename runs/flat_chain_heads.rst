Chain heads in flat timing
==========================

Flat timing of release 1.2 (``flat_eco_1``) listed 253 unconstrained
endpoints in each functional session and judged none of them. Each is the SI
pin of the first register of a scan chain, 240 in the tiles (20 in each) and
13 at the top:

.. code-block:: text

   tile[0].u_input_stage.bx0$_DFF_P_/SI
   tile[0].u_stream_pipe.tile_data[45]$_DFF_P_/SI
   tile[0].u_tile/in_data_q[1]$_DFF_P_/SI

Cause
-----

The flat sessions read the top's own constraints, which give the chain
inputs the budgets of their clock and then make them false paths in ``func``
(``set_false_path -from [get_ports scan_in*]``), because ``scan_en`` is held
at 0 there and no register takes its SI input. The false path is what leaves
each chain head without a timed path. In a scratch session on the same
netlist and parasitics (SS, ``func``), lifting that exception took the count
from 253 to 0, and adding ``set_false_path -to`` on the 253 pins left it at
253. The chain inputs are therefore already constrained in the flat run as
the top constrains them in ``func``, and no further constraint can both keep
that and make these pins timed. The constraints stay as they are.

Fix
---

``flow/flat_timing.tcl`` now judges every unconstrained endpoint. One is
allowed only in ``func``, only on an SI pin whose one start is a chain input
(``scan_in[N]``), and every chain input must head exactly one such pin. Any
other unconstrained endpoint, a chain input that heads none (as when the
false path is dropped) or one that heads two stops the session. The report
``<corner>_<mode>_unconstrained.rpt`` gives each pin with its start and
verdict, and the summary names the allowance. The reason is written beside
the rule in the script and in Mirepoix-ECF integration notes, Constraints.

Results
-------

Run ``flat_eco_2`` ran the rules of ``make eco-flat-timing`` on copies of the
release build (the ECO's top ``ecf_top_eco_route_6`` through twelve instances
of ``ecf_tile_route_4``, on the SPEF files of ``flat_eco_1``), at two threads:

.. code-block:: text

   ecf_top flat with 12 ecf_tile instances, 392746 cells
   slow func wns 34.2 ps tns 0.0 ps hold 21.4 ps hold tns 0.0 ps
   failing endpoints setup 0 hold 0
   unconstrained endpoints 253, each the head of a chain whose input is false in func

   tile[0].u_input_stage.bx0$_DFF_P_/SI  chain head, from scan_in[246], false path in func

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``flat_eco_1``
     - ``flat_eco_2``
   * - unconstrained endpoints, SS and FF ``func``
     - 253, 253, not judged
     - 253, 253, all chain heads
   * - unconstrained endpoints, SS and FF ``shift``
     - 0, 0
     - 0, 0
   * - SS ``func`` setup and hold
     - 34.2 ps, 21.4 ps
     - 34.2 ps, 21.4 ps
   * - FF ``func`` setup and hold
     - 208.1 ps, 9.9 ps
     - 208.1 ps, 9.9 ps
   * - loop slack, every instance
     - 154.9 ps
     - 154.9 ps

Bad inputs
----------

``make flat-timing-fault`` has two more cases, each a copy of the top's
``func`` constraints read at SS. Without the false path from the chain
inputs the heads are timed and the allowance matches nothing. With a false
path from one crystal pin its register becomes an unconstrained endpoint
that no rule allows:

.. code-block:: text

   flat: 253 of 253 chain inputs head no unconstrained endpoint in func (first scan_in[252]),
     so they are timed there against the top's constraints or reach no flop
   flat: 1 unconstrained endpoints at slow func are not allowed, first
     tile[0].u_input_stage.data[0]$_DFF_P_/D (all in slow_func_unconstrained.rpt)

Both stop the run with a non-zero exit, and the three earlier cases still
fail as before.

Not checked
-----------

Release 1.1's flat timing was not rerun. The SPEF files in the release
build's ``flat`` folder were extracted from an earlier top layout than
``ecf_top_route_37``, and the session refused them (2,455 reader warnings,
such as a ``chain_delay`` pin missing from a chain input net). The comment in
the top's constraints that says the scan budgets leave no end unconstrained
was left, because a change there reruns every stage of the top.
