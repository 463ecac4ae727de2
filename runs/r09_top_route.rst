r09: top routed to the end
==========================

The top's global route had overflowed 853 edges with a 65.1 um spine. The overflow was horizontal (M2 377, M4
467, M6 46) and stood in columns every 10.8 um, which are the M5 power straps: their via stacks down to M2 take
M4 tracks in every row. Across x = 285 to 335 um, where the west and east data partitions meet, about 700 read
beat nets, 630 write data nets, 300 fill nets and 575 write-back nets crossed, because the beats are ORed only
after they cross.

.. image:: img/slc_top_final_r09.png

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - Setup slow (ps)
     - Hold slow / fast (ps)
     - Partition clock pins, slow (ps)
   * - 10
     - 65.1 um spine, 1.454:1
     - 853
     - -131.3 (global route)
     - -
     - 305 to 321
   * - 13
     - trunk BUFx16f every 90 um, density 0.55
     - 15
     - -22.0 (global route)
     - -
     - 238 to 269 (estimate)
   * - 16
     - 1.39:1, partitions 0.072 um apart, new data views
     - 3
     - -11.6
     - -5.7 / -13.6
     - 222 to 267
   * - 18
     - second hold round
     - 5
     - -9.7
     - +21.8 / +0.2
     - 225 to 269

Run 18 ends with 0 router violations, 221,014 filler cells and a die of 500.16 x 359.91 um (1.39:1). The spine
is 81.2 um. Skew across the hierarchy is 58.7 ps at the slow corner and 42.6 ps at the fast one. The leftover
setup misses are mem_wb_ready to the write-back head (-9.75 ps), req_valid into u_tag (-8.82 ps) and u_data2
into the write-back queue (-4.83 ps). The global-route reserve on M2 and M4 was lowered at the top only (0.35 and
0.1) because the spine's cell density is low and the router closed the remaining edges.
