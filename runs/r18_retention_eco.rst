r18: the retention ECO on the routed data partition
===================================================

The ECO revision keeps a row group awake while a data partition's fill and eviction buffer holds a line for it.
Its RTL is ``eco/retention_hold.patch``, applied by ``make eco-rtl`` to a copy of ``rtl/``, and its layout is
``make slc_data-eco`` on the routed base database of the data partition (run r17's, the same DEF as r13's). The
stage ran at 4 threads in 6 to 7 minutes, and its DEF came out the same in three rebuilds.

Stage
-----

Synthesis of the patched RTL with the base's script and settings took 6 s. Its registers were paired by name with
the routed base netlist, and every endpoint whose structure differed was compared by an SMT solver: 7,001 are
equal, and 4 changed, the D inputs of the four retention flops of ``u_retention``. Each changed input was mended
at one pin of its old cone, on the hold side and away from the wake and sleep inputs, and each mend was proved
equal to the patched RTL's function before it was taken. A first version chose the mend by random simulation
alone, and the equivalence tool then refused ``ret_req[1]``; every mend now needs a proof.

The new cells were placed in free sites beside the line-set and command flops they read (x 7.6 to 14.3 um,
y 107 to 124 um) with every other cell locked, and repair was held to the new cells, the gates that drive the nets
they read, and the gates from each mended pin to its flop. The routed repair at a plain 5 ps margin read the new
command-register path 15 ps better than sign-off, which then missed it by 10 ps; the touched flops now take 20 ps
of extra clock uncertainty during repair, and no other path is repaired. Incremental routing of the 136 touched
nets started at 20 violations and ended at 0. The scan shift check passes on the ECO netlist (4 chains, 8,351
flops), and the equivalence tool proves the ECO netlist equal to the patched RTL.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's frozen check)
     - Value
   * - cells added
     - 42
   * - cells moved
     - 0
   * - cells removed
     - 2, the old hold gates that the mended inputs no longer read (listed under ``except``)
   * - cells resized in place
     - 14
   * - nets rerouted
     - 136
   * - flops added
     - none: every input of the hold is already a flop, and the hold is needed from the cycle after allocation

Timing of the touched paths
---------------------------

The stage's own timing, the flow's extraction, one corner a session (``build/slc_data_eco/timing.txt``):

.. list-table::
   :header-rows: 1

   * - Corner and paths
     - Base setup
     - ECO setup
     - Base hold
     - ECO hold
   * - SS, the 8 retention endpoints
     - +6.2 ps
     - +14.4 ps
     - +47.1 ps
     - +44.9 ps
   * - SS, paths through the 65 nets that took new loads
     - +35.8 ps
     - +19.4 ps
     - +43.0 ps
     - +59.8 ps
   * - FF, the 8 retention endpoints
     - +108.8 ps
     - +110.7 ps
     - +22.2 ps
     - +19.9 ps
   * - SS, whole partition
     - +2.0 ps
     - +0.9 ps
     - +24.2 ps
     - +24.2 ps

Sign-off
--------

``signoff run signoff/slc_data_eco.toml --record`` on the ECO layout, with its own testbench on the patched RTL
(+revision=eco) as the bench of record and the top-level testbench on the patched RTL as its extra bench::

    PASS  frozen       6 of 6 items passed
    PASS  goals        2 of 2 items passed
    figures: ... power_mw=73.305 setup_slack_ns=0.002774 hold_slack_ns=0.008423 eco_cells=42
    SIGNOFF PASS slc_data_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (r17)
     - ECO
   * - setup, SS
     - +4.8 ps
     - +2.8 ps, on the untouched input ``cfg_inject_bit[5]``, whose budget moved with the mean clock arrival
   * - hold, FF
     - +8.4 ps
     - +8.4 ps
   * - IR drop
     - 0.776%
     - 0.777%
   * - mutants, by the bench of record
     - 93.3%
     - 93.3%
   * - cells added and moved (goal at most 400)
     - 
     - 42

The top's ECO revision takes the base top's own netlist and routed DEF, the ECO partition's views, GDS and report,
and a GDS in which ``make slc_top-eco-gds`` replaces the data partition's cell tree by the ECO layout's: the cell
names outside the partition match the base's (279 and 279), with 240 cells under ``slc_data`` against 236. The
frozen check refuses a start that is the final layout itself, so the top's ECO configuration has no ``[frozen]``
table; its netlist and DEF are the base top's files.

The top's ECO revision
----------------------

``signoff run signoff/slc_top_eco.toml --record`` judges the top's final layout of run r17 (with the straps of the
strip between the spine and the tag) with the ECO data partitions. Its timing and drop::

    setup/func/SS   +6.9 ps at u_response_queue.u_queue.out_data[203]
    hold/func/FF   +11.8 ps at u_write_back.u_queue.out_data[11]
    ir             VDD 1.21 %, VSS 1.26 % (at most 2)

Lock, size, structure, placement, design, equivalence, grid, rtl, parasitics, electrical, slack, corners,
crossings, LVS, clocks, constrained, sdc, bench (16 runs with +revision=eco), power, routing, IR, gate-level
simulation, mutants and DRC passed::

    PASS  drc          3 of 3 items passed, 5573 s
    OPEN  levels       1 of 2 items passed, 0 s
    SIGNOFF OPEN slc_top_eco (not signed off): 28 passed; open: levels

The levels check stays open while the tag partition's own run fails on its drop (slc_tag:ir).

Not checked
-----------

A patch that adds flops went through the stage only as a trial outside the project: the flops became scan flops
on existing clock leaves and joined chains 1 to 3, and scan shift passed, but a base input-port path came out at
-1.0 ps in the flow's extraction because the new flops moved the mean clock arrival; it was not signed off. The
stage's handling of a route stopped by DRT-1231 has never been triggered.
