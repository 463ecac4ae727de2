r05: clock trees and global route at every level
================================================

The clock-tree hooks ran at every level for the first time, and each level went through global route.

.. image:: img/slc_data_grt_r05.png
.. image:: img/slc_top_grt_r05.png

Causes found and fixed:

- Every memory has its pins in the lowest 10 um of one side. Upright, 540 nets climbed each 6.4 um channel and
  global route overflowed by 7,846 edges. The memories are now flipped so their pins face the logic band, and
  the channels route.
- The memory clock pins were never taken off the tree (the match failed). Each memory now has its own buffer
  beside the nearest leaf. On a shared leaf its 25 fF load gave a 184 ps slew.
- Tree buffers are SLVT BUFx12f and BUFx16f with a 40 ps skew bound. The data tree came down from 281 to about
  215 ps.
- At 36 um the spine had 1,124 tracks for 1,765 crossing nets (overflow 103,000). Its height is now derived
  from the net count, 65.1 um, and the die is 500.16 x 343.98 um (1.45:1).

.. list-table::
   :header-rows: 1

   * - Level
     - Insertion (ps)
     - Skew (ps)
     - Port registers from the mean (ps)
     - Clock slew (ps)
   * - slc_data
     - 209.8 to 248.6
     - 38.8
     - -4.6 to +28.5
     - 45.4
   * - slc_tag
     - 201.4 to 231.7
     - 30.3
     - -4.1 to +21.4
     - 40.6
   * - slc_top
     - partition pins 305 to 321, top registers 564 to 587
     - -
     - -11 to +15
     - -

Open after this run:

- The data partition overflows 1,148 edges in the north centre of its logic band, where the line buffer, the
  write data and the read path meet the bus pins. At 57% start utilization a trial overflowed 288.
- The tag partition overflows by 5 tracks in one spot, and its timing (-159.6 ps) is from the RTL before r04.
- Top hold repair stops at its buffer limit with about 25 endpoints at -17 ps on partition-to-top paths at the
  fast corner: wires take the same time at both corners and cells do not, so a tree balanced at the slow corner
  leaves the partitions 26 to 40 ps early at the fast one.
- Input ports drive clock-gate enables directly and the gates are clocked early: slc_data cmd_* to its write
  gate (-70 ps), slc_top mem_rd_ready (-158 ps) and rsp_ready (-134 ps).
- The top's partition pins are 5 to 21 ps over their 300 ps share.
