r07: data partition congestion
==============================

Global route overflowed east to west across the middle of the logic band. Banks 0 and 1 stood side by side, so
each of the 512 row bits crossed the middle three times (the OR of the two banks' reads, the landing write and
the fill write), and the buses entered in narrow pin groups.

.. image:: img/slc_data_congestion_r07a.png
.. image:: img/slc_data_congestion_r07b.png

(first r12, then r17; red is over capacity)

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow (edges)
     - WNS at global route (ps)
     - Top overflow
   * - r12
     - baseline
     - 1,583
     - -13.6
     - -
   * - r13
     - memories paired by slice, both banks back to back, buses split by bit half
     - 10
     - -21.0
     - -
   * - r15
     - beat controls in the middle
     - 11
     - -2.2
     - 7,540
   * - r16
     - buses on the side the top takes them
     - 794
     - -7.9
     - 883
   * - r17
     - as r16, write data by bit half
     - 72
     - -24.3
     - 853

r15 routed best inside the partition but moved the crossing into the top's spine, so r17 was kept. The 62% start
utilization was kept.
