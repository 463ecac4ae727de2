r03: top placement on trial partition views
===========================================

The top was floorplanned with the data partitions two by two around the spine, u_tag north of the west
column, pins on their planned sides, and a grid on M7 to M9. The partitions entered as views written from
copies of their placed databases.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells placed
     - 30,905 (11,853 scan flops)
   * - WNS / TNS, flow mode
     - -317.3 / -306,663 ps
   * - WNS / TNS, func mode
     - -299 / -2,813 ps
   * - Trial tree, insertion to the partition clock pins
     - 687 to 698 ps (budget 300)

In func mode the worst paths were scan ports into the write-back buffer (-299 ps) and the write-back grant and
busy flags (-121 to -147 ps). In the flow mode scan_en, which the flow leaves free, was timed at 689 ps across
its whole fanout and made most of the TNS. The trial tree balanced the partition clock pins to the top's own
registers, whose tree took 654 to 771 ps, with slews up to 1,022 ps behind the clock gates.
