r14: a denser top grid over the partitions (not taken)
======================================================

Run r13 left the top 9.62% short on VDD and 8.49% on VSS against its 2.0% share of the drop, with most of it
along the partitions' M6 supply pins between the points where the check feeds their power and the top's M7
straps 21.6 um away (run r13). This run rebuilt the top alone, from its floorplan, on the partitions of r13, in a
separate build folder, with two denser grids. Each was judged by ``signoff run --only power,ir`` and the second
also by ``--only slack``.

.. image:: img/slc_top_final_r14.png
   :width: 480

Grids and figures
-----------------

.. list-table::
   :header-rows: 1

   * - Grid over the partitions
     - VDD drop
     - VSS drop
     - Worst place
   * - r13: M7 every 21.6 um, M8 and M9 (1.6 um) every 43.2 um
     - 9.62%
     - 8.49%
     - midpoints of ``u_data3`` and ``u_data1``
   * - First try: M7 and M8 every 10.8 um, M9 every 21.6 um
     - 2.06%
     - 2.56%
     - a top clock buffer at (128.9, 347.5), and ``u_tag``
   * - Second try: M7 every 10.8 um, M8 (2.0 um, the widest the layer takes) and M9 every 10.8 um
     - 1.77%
     - 2.30%
     - ``u_data0`` (222.9, 70.0) on VDD, ``u_tag`` (74.9, 286.3) on VSS

The second try's sign-off timing on the same layout:

::

    FAIL  slack        38 of 42 items passed, 140 s
            fail hold/func/FF: -0.015683 ns (at least 0), mem_wb_ready to u_write_back.u_queue.write_open[1]$_DFF_P_/D;
                 5 of 27627 endpoints miss, by 0.06541 ns in all

Setup was +3.0 ps. The flow's own timing after routing, each corner in its own session, read +0.5 ps of setup
and +8.2 ps of hold at the fast corner, so sign-off read the hold of these five port paths 24 ps worse than the
flow did. In r13 the two agreed within 2 ps. The doubled M7 straps moved the top's routing, and its netlist
changed.

Outcome
-------

The grid was not taken into the flow. The drop at ``u_tag`` remains, the new hold miss is unexplained, and the
difference between the flow's and sign-off's hold at ``mem_wb_ready`` must be understood before the next layout
of the top. The top's IR drop stays open in the pending list with the figures of r13.

Not checked
-----------

Neither try had a whole sign-off run, DRC or LVS. The flat timing and clock checks were not run on them.
