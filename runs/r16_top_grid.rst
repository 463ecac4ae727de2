r16: a grid over each partition, and the top's port hold
========================================================

Run r13 left the top open on static IR drop alone: 9.62% on VDD at ``u_data3`` and 8.49% on VSS at ``u_data1``,
against the top's 2.0% share. Run r14 showed that a denser uniform grid left 2.30% and a hold miss at
``mem_wb_ready``. This run rebuilt the top from its floorplan three times on the partitions of r13, at 4 threads,
and judged each by the flow's timing after routing (one corner a session) and by ``signoff run --only
slack,power,ir``.

.. image:: img/slc_top_grid_r16.png
   :width: 480

Power grid
----------

The IR check feeds each partition's power at the midpoint of each of its M6 supply pins. Every pin runs the
partition's full width, so every midpoint lies on the partition's centre line: the drop of r13 ran along the
0.288 um pins to M7 straps up to 10.8 um away. A copy of the check's own analysis script, run on the r13
database with the grid rebuilt, gave the r13 figures exactly and then judged four grids in three minutes each.
The one taken (``flow/slc_top/pdn.tcl``) builds a grid over each partition from that partition's own pins, found
by query:

- four M7 straps on the centre line, VSS, VDD, VSS, VDD at 0.8 um steps, so that each pin's midpoint is 0.4 um
  from one strap of its net and 1.2 um from the other;
- an M8 pair against each pair of supply pins, each strap 0.5 um off the gap between the pins, so that the current
  rises from M6 through M7 to M8 nearly in one place;
- a pair of 1.6 um M9 straps on every partition's centre line, 1.0 um apart as the wide-metal rule asks (a first
  try at 0.6 um lost one strap of each pair in the grid generator), and narrow M9 straps every 21.6 um between them
  for the top's own cells, placed to keep 1.0 um from every centre pair.

Over the partitions M7 now carries four straps instead of a pair every 21.6 um, which leaves more of the layer to
the top's signals.

.. list-table::
   :header-rows: 1

   * - Grid (analysis copy on the r13 database)
     - VDD
     - VSS
     - Worst place
   * - r13 grid
     - 9.62%
     - 8.49%
     - ``u_data3``, ``u_data1``
   * - centre M7 and M9 in the core grid, no M8 pairs
     - 3.18%
     - 2.83%
     - ``u_data2``, ``u_data1``
   * - with M8 pairs over each partition
     - 2.03%
     - 1.54%
     - ``u_data2`` (a periodic M7 pair lay on its centre line)
   * - M7 in the partition's grid, M9 pairs at 1.0 um
     - 1.53%
     - 1.43%
     - top cells south of ``u_tag`` at (129.2, 224.9)

On the first layout with this grid the sign-off command read 1.57% on VDD and 1.62% on VSS, at a top buffer at
(130.14, 220.05), with each partition at the power of its own run::

    PASS  ir           drop/VDD 1.5677 % (at most 2), 11 mV at load_slew20314 (130.14, 220.05)
                       drop/VSS 1.6221 % (at most 2), 11.4 mV at load_slew20314 (130.14, 220.32)

Hold at the memory-side ready inputs
------------------------------------

The same layout missed hold at the fast corner by 15.1 ps in sign-off, from ``mem_wb_ready`` to the write-back
queue's output registers, and by 3.4 ps of setup at the slow corner. The flow's own timing after routing, one
corner a session, read the same 15.0 ps, and its routed repair, with all three corners in one session, read it
too (-15.2 ps in its last round): the repair saw the miss and could not mend it. Its branch padding estimated a
delay cell's slow-corner cost at three times its fast-corner gain, while the library gives about twice, so no
cell fitted the 100 ps of setup slack on those branches.

::

    fail hold/func/FF: -0.015116 ns (at least 0), mem_wb_ready to u_write_back.u_queue.out_data[12]$_DFFE_PP_/D;
         7 of 27627 endpoints miss

With the library's delays (``flow/route_repair.tcl``) the miss fell to 1.4 ps, on ``mem_rd_ready`` into a fill
request pointer. That path had 10.7 ps of setup slack at the slow corner through the same gates, all SLVT
already, and its register's clock came 27 ps after the mean arrival, from which the port budgets count. The
window between setup at the slow corner and hold at the fast one was too narrow for any cell. The top's clock
tree was built with a skew bound of 40 ps; at 20 ps the port registers lie within -10.5 and +9.7 ps of the mean
at the fast corner, and the routed repair closes.

.. list-table::
   :header-rows: 1

   * - Layout
     - Flow setup, SS
     - Flow hold, FF
     - Sign-off setup
     - Sign-off hold
   * - r13 grid, r13 repair
     - +3.9 ps
     - +8.8 ps
     - +0.7 ps
     - +6.9 ps
   * - new grid, r13 repair
     - +3.7 ps
     - -15.0 ps
     - -3.4 ps
     - -15.1 ps
   * - new grid, library delays for padding
     - +3.7 ps
     - -1.4 ps
     - not run
     - not run
   * - new grid, padding, skew bound 20 ps (taken)
     - +2.3 ps
     - +7.0 ps
     - +4.4 ps
     - +5.8 ps

Flow against sign-off
---------------------

On the taken layout the worst paths compare as follows; the flow's figures are its timing after routing, one
corner a session, and sign-off's are ``--only slack``.

.. list-table::
   :header-rows: 1

   * - Check
     - Flow
     - Sign-off
     - Worst path at sign-off
   * - setup, SS
     - +2.3 ps
     - +4.4 ps
     - ``u_data0/wb_data[208]`` to the write-back queue
   * - hold, SS
     - +31.5 ps
     - +31.2 ps
     - inside the response queue
   * - hold, FF
     - +7.0 ps
     - +5.8 ps
     - ``mem_wb_ready`` to the write-back queue's count

Not checked here
----------------

The power and IR figures of the taken layout's ``--only`` run left out the partitions' power, because their
sign-off reports were older than the benches; the whole sign-off run gives them. DRC and LVS of the new grid come
from the whole run.
