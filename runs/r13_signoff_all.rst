r13: every level from an empty build, the data partition's own bench and the top's sign-off
=============================================================================================

This run rebuilt every level from an empty build folder at four threads, on the flow of commit 3ca82a2, and
judged each with a whole sign-off run, the partitions first. The partitions' layouts came out as in run r12:
the same stage timing to the tenth of a picosecond and the same 21 recorded figures of the tag partition. The top
carries the changes made after r12 (its input buffers kept through repair, its scan ports false in the func
mode).

Causes and fixes
----------------

The data partition's mutant bar was missed in r12 because its only bench was the top-level testbench, in which
the tag never sends the stimulus that reaches the eight survivors. The partition now has a bench of its own,
``tb/slc_data_tb.sv``, which plays the tag and the top at its ports. It holds ``sleep_group`` high over groups with
work in flight, evicts into every buffer line, and sends fill beats in any order, which the plan now states the
partition accepts. It caught six of the eight survivors. The other two (16 and 24) change only the reset value of
the per-line record of arrived fill beats, which every allocation rewrites before any beat can reach the line.

The first whole run of the top stopped at its power and IR-drop checks, which read the partitions' sign-off
reports, and no partition had been signed off in the new build folder. The second run failed only ``levels``:

::

    FAIL  levels       0 of 2 items passed, 0 s
            fail slc_data: no run of its own has judged this GDS; see 'signoff help levels'
            fail slc_tag: no run of its own has judged this GDS; see 'signoff help levels'

Each partition's GDS had been written again by a later make call (``make handoff``), with new date stamps. The
stock flow's GDS merge depends on a phony check of its viewer, so it ran at every call, and the top then merged
again on its partitions' new dates. The merge now runs only when its inputs change, and a level's GDS is copied
only when it differs. Two more calls of every level's final stage then left all three GDS files unchanged. The
partitions were signed off again on the GDS files that stand now, and the top after them.

Figures
-------

Stage timing after routing, each corner in a session of its own (``make LEVEL-stage-timing STAGE=6_final``):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, slow
     - Hold, slow
     - Hold, fast
     - Router violations
   * - ``slc_data``
     - +2.0 ps
     - +24.2 ps
     - +9.4 ps
     - 0
   * - ``slc_top``
     - +3.9 ps
     - +31.0 ps
     - +8.8 ps
     - 0

Sign-off, ``signoff run signoff/LEVEL.toml -j 12 --record``, one level at a time:

::

    slc_data  SIGNOFF PASS slc_data: 27 passed (11 minutes)
    slc_tag   SIGNOFF PASS slc_tag: 27 passed (10 minutes)
    slc_top   SIGNOFF FAIL slc_top (not signed off): 28 passed; failed: ir (40 minutes)
              FAIL  ir  fail drop/VDD: 9.6173 % (at most 2), 67.3 mV at u_data3 (407.024, 289.796)
                        fail drop/VSS: 8.4931 % (at most 2), 59.5 mV at u_data1 (407.024, 69.66)
    slc_top   SIGNOFF OPEN slc_top (not signed off): 28 passed; open: ir (the same layout again, with the
              drop listed in the pending list, 52 minutes at -j 8 beside the landing test)

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slc_data``
     - ``slc_tag``
     - ``slc_top``
   * - Setup / hold slack, worst corner and mode
     - +4.8 / +8.4 ps
     - +8.7 / +8.9 ps
     - +0.7 / +6.9 ps
   * - Clock latency / skew / slew
     - 192 / 30.4 / 32.8 ps
     - 180 / 19.8 / 34.4 ps
     - 468 / 28.3 / 33.2 ps
   * - Port registers from the mean
     - 21.9 ps
     - 8.4 ps
     - 20.3 ps
   * - IR drop (limit)
     - 0.76% (1.0%)
     - 0.98% (1.0%)
     - 9.62% (2.0%)
   * - Placed cells / cell area
     - 37,394 / 6,041 um2
     - 31,827 / 5,217 um2
     - 51,893 / 7,947 um2
   * - Utilization after repair
     - 76.0%
     - 66.9%
     - 69.1%
   * - Power (typical, workload)
     - 72.4 mW
     - 57.5 mW
     - 365.7 mW, the partitions included
   * - Coverage, lines / branches
     - 100% / 100%
     - 99.3% / 99.1%
     - 99.7% / 99.2%
   * - Mutants caught, all / control
     - 28 of 30 / 19 of 20
     - 26 of 30
     - 30 of 30 / 16 of 20

The top's drop sits at the partitions. The check counts each data partition with the 72.4 mW of its own run and
feeds that power into the midpoint of each of the partition's M6 supply pins. The midpoints of ``u_data1`` and
``u_data3`` lie 10.2 um from the nearest M7 strap of the top, whose straps stand 21.6 um apart, and the current
map shows 2.2 mA leaving such a midpoint along a 0.288 um pin. That segment alone takes about 29 mV of the 67 mV.
The midpoints of ``u_data0`` and ``u_data2`` lie under a strap. The first whole run of the top, made before the
partitions had reports, counted only the top's own 18.7 mW and read 1.85%. Run r14 tried a denser grid.

The data partition's coverage and mutant figures count both of its benches. By the top-level testbench alone,
which is what a release run counts, they are 100% / 98.4% and 22 of 30 (73.3%), under the 85% bar.

The project's own checks
------------------------

``make -k checks`` on copies of the three runs. ``make flat-timing`` ran twice more on the same copies, once
after the script judged the paths between registers apart from the ports, and again after it counted each port
delay from the register that the level's sign-off counts it from:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, slow corner
     - PASS. Setup +2.1 ps at a port (``req_valid`` to a clock gate's enable in ``u_tag``) and +6.5 ps between
       registers (``u_data1`` read data to the response queue). Hold +30.1 ps at ports and +22.3 ps between
       registers (inside ``u_data2``).
   * - Flat timing, fast corner
     - PASS. Setup +138.0 ps at a port (``ret_req[14]``) and +185.3 ps between registers (a memory of
       ``u_data0`` to its read stage). Hold +6.9 ps at a port (``mem_wb_ready`` to
       ``u_write_back.u_queue.out_valid``) and +9.2 ps between registers (inside ``u_tag``).
   * - Scan shift
     - PASS on every level: 4 chains and 8,351 flops in ``slc_data``, 4 and 7,744 in ``slc_tag``, 24 and 53,630
       through the top (17 minutes).
   * - Clock tree, slow corner
     - PASS. Insertion 432.7 to 511.6 ps over 53,512 sinks, 79.0 ps of skew across the hierarchy. Inside the
       data partitions 194 to 249.4 ps with 55.0 ps of skew, inside the tag partition 130.9 to 190.6 ps with
       59.7 ps behind its pin at 305.6 ps. 128 flops behind a clock gate that synthesis tied off get no edge.
   * - Four-state run from power-up
     - PASS, no control output unknown after reset.

The constraints count every port delay from the register nearest the mean clock arrival. The top's sign-off
reads the partitions through their timing views and leaves the memories out, so the mean is that of the top's
own registers, and its runs name ``u_response_queue.u_queue.g_entry[5].stored[127]`` at the slow corner and
``u_fill_request.u_queue.g_entry[2].stored[27]`` at the fast one. Flat, the same constraints took the mean of
every level's registers and memories and chose a data partition register 35.3 ps (SS) and 19.3 ps (FF)
earlier. Every port path moved by as much against the register at its other end, inputs losing hold and
outputs setup, and ``mem_wb_ready`` missed hold by 12.5 ps at the fast corner.

The flat check now reads the register of each clock from the constraints as the level's sign-off run read them,
which the snapshot copies, and times the ports from it. Its verdict covers every path, and it cannot run without
that register. At the fast corner it meets the top's sign-off on the same paths. At the slow corner its setup on
``req_valid`` is 1.4 ps better than the +0.7 ps that sign-off reads through the tag partition's timing view, and
its hold of +22.3 ps is the data partition's own (r13 sign-off).

.. list-table::
   :header-rows: 1

   * - Flat timing (r13)
     - Ports from the mean of every level
     - Ports from the sign-off's register
   * - ``clk`` reference, SS
     - ``u_data2`` register at 432.2 ps
     - top register at 467.5 ps (sign-off mean 467.5 ps)
   * - ``clk`` reference, FF
     - ``u_data1`` register at 288.8 ps
     - top register at 308.1 ps (sign-off mean 308.1 ps)
   * - Setup, SS / FF
     - +6.5 ps / +119.0 ps
     - +2.1 ps / +138.0 ps
   * - Hold, SS / FF
     - -2.0 ps / -12.5 ps (``mem_wb_ready``)
     - +22.3 ps / +6.9 ps (``mem_wb_ready``)
   * - Verdict on
     - paths between registers
     - every path

Not checked
-----------

Gate-level simulation runs the top-level testbench only. The data partition's own bench has not been run on its
netlists, and it does not check ``scan_out``.
