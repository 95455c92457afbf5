Tile grant path at placement
============================

The first placed tile (run T1) missed setup by 223.6 ps, on the grant outputs. The worst path ran from ``issue_disable`` through the pick and the tag mux to ``grant_tag[2]``::

    100.0  113.2 ^ issue_disable (in)
     21.8  135.0 ^ input171/Y (BUFx12f_ASAP7_75t_SL)
    ...
     29.2  271.7 v u_select/_351_/Y (AND3x4_ASAP7_75t_SL)
     24.5  296.3 v u_issue/place3260/Y (BUFx12f_ASAP7_75t_SL)
     51.5  347.7 v u_issue/place3259/Y (BUFx6f_ASAP7_75t_SL)
    ...
     75.5  475.8 v u_issue/_3530_/Y (OR4x2_ASAP7_75t_SL)
     77.5  553.3 v place3135/Y (BUFx6f_ASAP7_75t_SL)
                573.6   data arrival time, 350.0 required

Two causes were read from the path. The pick vector drove the grant tag mux and also the 170-bit issue mux, so the grant path waited for the pick's buffer tree (76 ps). The issue disable input gated the pick ahead of both muxes, so its input delay ran through the whole grant path. The tag mux also sat far from the grant pins, and its last gate drove a long wire (150 ps in the last two stages).

Fixes, in two runs:

- T2: the tag mux takes its own copy of the pick, ahead of the issue disable gate, and issue disable gates only ``grant_valid``. The worst path moved to an entry's valid flop and fell to -108.7 ps.
- T3: the 556 cells of the grant logic, found as the fan-in of the grant pins, are held in a region of 40 um by 40 rows under the grant pins. The worst path fell to -19.3 ps, still on the grant outputs, with the wake inputs next at about -16 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst path
     - WNS (ps)
     - TNS (ps)
   * - T1
     - ``issue_disable`` to ``grant_tag[2]``
     - -223.6
     - not kept
   * - T2
     - ``entry[8].u_entry.valid`` to ``grant_valid``
     - -108.7
     - -2663.1
   * - T3
     - ``entry[8].u_entry.u_src1.ready`` to ``grant_tag[6]``
     - -19.3
     - -350.0

Not checked in these runs: the clock tree, hold after the tree, and routed parasitics.
