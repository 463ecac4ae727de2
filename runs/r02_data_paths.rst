r02: data partition paths
=========================

The paths of r01 were fixed in the RTL, within the pipeline: one copy of the bank pick per 64-bit group in
place of one select over 576 bits, the check bits computed ahead of the row register so that the syndrome is one
XOR after it, the error report from flops, and the fill bank choice registered one cycle early.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Cells placed
   * - r01
     - -111.3
     - -7,651
     - 33,468
   * - r02
     - -36.9
     - -290
     - 32,203

Seven other combinations were tried and discarded (WNS -46 to -163 ps). Placement noise moved single paths by
up to 48 ps with no logic change, so changes were kept only where the path group they aimed at disappeared.
Remaining paths::

    -36.9  command_line_select -> wd_in     about 217 ps of buffering to 576 loads
    -26.6  cmd_line pin -> fill_bank        135 ps inside the 490 ps input budget
    -21.7  wb_req flop -> its pin

The bound of -35 ps is missed by 1.9 ps. Nothing repairs timing before the clock tree in this flow, and the
last paths end in weak drivers on 15 to 30 fF wires.
