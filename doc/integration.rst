Abbeyleix-SLC integration notes
===============================

``slc_top`` is one 128 KB slice of an 8 MB system cache, 16-way with 128 sets of 64-byte lines, for ASAP7 at
1.45 GHz. It is delivered as one hard block that contains a tag partition ``slc_tag`` (instance ``u_tag``) and four
data partitions ``slc_data`` (``u_data0`` to ``u_data3``), with 49 SRAM macros in all. Its ports and registers are
given in the Abbeyleix-SLC interface specification and its construction in the Abbeyleix-SLC implementation
specification. The block ships in two revisions, base and ECO, which differ only in the data partitions' retention
requests (section Revisions). The README, section Status, gives the block's sign-off state and the items still
open.

Hand-off views
--------------

``make handoff`` takes every level to its routed layout, writes the views of the partitions and then those of the
top, and copies one set of files for each level into ``build/handoff/LEVEL/`` (``slc_data``, ``slc_tag`` and
``slc_top``). The ECO revision's files go to ``build/handoff/slc_data_eco/`` and ``build/handoff/slc_top_eco/``.
The ECO top has the base top's netlist, SPEF and abstract, and its GDS and timing models take the ECO data
partition.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``LEVEL.gds``
     - The routed layout. The top's contains the partitions' layouts.
   * - ``LEVEL.lef``
     - Abstract with outline, pins and obstructions.
   * - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``, ``LEVEL_typical.lib``
     - Timing models at the three corners below.
   * - ``LEVEL.v``
     - Gate-level netlist after routing, with the scan chains stitched.
   * - ``LEVEL.spef``
     - Parasitics extracted from the routed layout.
   * - ``LEVEL.sdc``
     - The level's constraints (see Modes and constraints).

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Corner
     - Cell libraries
     - Process, voltage, temperature
   * - slow
     - SS
     - 0.63 V, 100 C
   * - fast
     - FF
     - 0.77 V, 0 C
   * - typical
     - TT
     - 0.7 V, 25 C

The memories have a typical timing view only (0.7 V, 25 C). It is used at every corner with a derate of 10%, twice
that of the cells, so every slack through a memory is an estimate.

Each timing view is written from the routed layout with extracted wires, one corner per session, because with a
second corner's libraries loaded the view would take the slow clock-to-output. The constraints are read without
their port drivers, which name the slow library and would otherwise enter every arc. The clock is propagated
through the built tree and the port budgets count from the registers' mean arrival, so the model carries the
insertion from the ``clk`` pin to the registers as the clock tree path of ``clk``. The abstract is written in the
slow session and blocks every layer that the block occupies over its whole outline. The top's views are written
with the partitions' views of the same corner loaded, so the top's timing models contain the partitions through
their own views.

The memory macros stay empty cells in every GDS, because the kit gives them an abstract and no layout. The chip's
GDS merge supplies their layouts.

The top's netlist instantiates the partitions as cells, and its SPEF holds the top's own nets. A flat analysis
therefore reads the three netlists, the top's SPEF and each partition's SPEF under every instance of it. Note
that a flat analysis needs the enable conditions of the clock-gate cells removed from
the sequential libraries. With them the timer passes no clock edge through a gate whose enable or test enable is
held, and leaves the flops behind it untimed.

Outline and pins
----------------

The die is 500.16 x 359.91 um, about 1.39:1 (run r12). The data partitions (184 x 138.24 um) stand in two rows of
two against the east edge, on either side of a horizontal spine. The south row is placed R0 and the north row MX,
so the bus pins of every copy face the spine. The west column is 130 um wide. It holds ``u_tag`` (112 x 117.18 um)
just north of the spine, the request-side registers at the west end of the spine, the AHB-Lite and ``ret_req``
registers in the north-west corner and the clock entry in the south-west corner. The outline is derived from the
partitions' outlines and the spine, so it moves when their content changes. The abstract gives the exact pin
positions.

.. list-table::
   :header-rows: 1
   :widths: 34 12 38 16

   * - Ports
     - Edge
     - Position
     - Layers
   * - ``req_*``, ``rsp_*``, ``ack_*``
     - west
     - the spine's height and 70 um on either side of it
     - M4, M6
   * - ``mem_*``
     - east
     - within the spine's height
     - M4, M6
   * - ``hclk``, ``hresetn``, AHB-Lite ports, ``ret_req``
     - north
     - over the west column
     - M5
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - over the west column, from 10 um east of the corner
     - M5
   * - ``clk``
     - south
     - 4 um east of the south-west corner
     - M5
   * - ``VDD``, ``VSS``
     - 
     - straps over the whole die
     - M9

Pins stand at least one track apart. The east edge has only the spine's height for about 600 memory-side pins, so
it uses both M4 and M6.

The register block reads no ``haddr[1:0]``, ``hsize``, ``htrans[0]`` or ``hwdata[31:17]``, because every register
is a word at a word address with no field above bit 16 and a sequential transfer is taken like a non-sequential
one. These inputs drive nothing. ``hresp`` is tied low.

The top routes signals on M2 to M7 and clocks on M4 to M7, and the partitions route on M2 to M6. M7 is vertical,
so the top crosses a partition only from north to south. M1 carries only cell pins and the supply rails, and the
supply grid adds straps on M5 to M9. The sign-off configuration holds signal and clock nets to M7 and the supply
to M9. Because the grid occupies M8 and M9 over the whole die and the abstract blocks every occupied layer, the
chip routes no wire across the block. It connects to the pins on the edges and to the M9 supply straps.

Power
-----

The block has one voltage domain with the supplies ``VDD`` and ``VSS``. Each partition's grid ends in M6 supply
pins across the partition's full width. Over each partition the top lays a grid of its own, placed from that
partition's pins: four M7 straps on its centre line, an M8 pair against each pair of its supply pins, and a pair of
wide M9 straps on the centre line. Elsewhere the top's grid is given below, and its supply pins are all of its M9
straps.

.. list-table::
   :header-rows: 1
   :widths: 22 20 16 18 24

   * - Layer
     - Direction
     - Width (um)
     - VDD to VSS (um)
     - Pitch (um)
   * - M1, M2
     - along the rows
     - 0.018
     - 
     - one row
   * - M5
     - north to south
     - 0.12
     - 0.072
     - 10.8
   * - M6
     - east to west
     - 0.288
     - 0.096
     - 10.8
   * - M7
     - north to south
     - 0.544
     - 1.0
     - 21.6
   * - M7 over a partition
     - north to south
     - 0.544
     - 0.256
     - four straps at 0.8 on the centre line
   * - M8
     - east to west
     - 1.6
     - 2.0
     - 21.6
   * - M8 over a partition
     - east to west
     - 1.6
     - 1.0
     - 10.8, against the pin pairs
   * - M9
     - north to south
     - 0.96
     - 0.5
     - 21.6
   * - M9 on a partition's centre line
     - north to south
     - 1.6
     - 1.0
     - one pair a column of partitions

The top's sign-off configuration names no source points, so the drop analysis feeds each supply net over the
block's pins on their highest layer, which is the whole length of every M9 strap. The block's drop figures
therefore assume that the chip holds ``VDD`` and ``VSS`` at the nominal supply along every M9 strap, and the chip's
own drop down to M9 comes on top of the block's budget. Each partition is judged the same way at its M6 pins.

The static IR drop limit of 3% of the supply is split as 1.8% in the top and 1.2% inside each partition. Sign-off
judges it at the typical corner, at the power of the workload run. The macros are counted at 2.5 mW per
``fakeram_256x128``, 1.5 mW per ``fakeram_256x64`` and 1.0 mW per ``fakeram7_128x64`` or ``fakeregfile_128x64``,
101 mW for the die. In run r17 each data partition drew 73.3 mW in its own workload run with a static drop of 0.76%,
and the tag partition 57.6 mW with 1.00%. The top's own drop with every partition at its own
run's power was 1.57% on ``VDD`` and 1.62% on ``VSS`` on the first layout of the present grid (run r16).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 38 18 12 20

   * - Clock
     - Use
     - func
     - shift
     - Pin
   * - ``clk``
     - core
     - 0.689 ns (1.45 GHz)
     - 10 ns
     - south-west corner
   * - ``hclk``
     - AHB-Lite register block, asynchronous to ``clk``
     - 2.5 ns (400 MHz)
     - 10 ns
     - north edge

Both clocks take a setup uncertainty of 20 ps and a hold uncertainty of 8 ps, with derates of 5% early and late on
cells and wires. In the shift mode the same two pins carry the scan shift clock at 10 ns, and there is no separate
scan clock. ``hclk`` clocks only the register block in the north-west corner.

The block's own tree adds the insertion from the ``clk`` pin to every flop and memory. Its limit is 640 ps, of
which 300 ps is the top's share and 250 ps that of each partition. A partition's branch may also take what the
partition's own tree leaves of its share. Skew is held to 60 ps within a partition and 120 ps across the
hierarchy, and every port register is held within 34 ps (5% of the period) of its level's mean arrival.

From the pin a trunk of SLVT ``BUFx16f`` buffers runs up the west column to the middle of the spine and along it,
with a branch buffer at each partition's clock pin. Each branch is padded with small SLVT buffers until the
partition's registers meet the mean arrival of the top's registers, balanced on the mean of the slow and fast
corners. The top's own registers hang on an SLVT tree of their own from the same pin. The top's timing models
carry the insertion to its registers as the clock tree path of ``clk``, which the chip's tree can balance against.

In run r13 the clock reached its 53,512 sinks 432.7 to 511.6 ps after the ``clk`` pin at the slow corner, with
79.0 ps of skew across the hierarchy. The top's own registers sit at 487.4 to 511.6 ps, and the partitions'
clock pins at 238.4 to 305.6 ps. The port budgets count from the mean arrival at the top's own registers, which
the top's timing models carry as the latency of ``clk``, and not from the mean over every level's registers.

Every wide register row with an enable has a clock gate (``slc_clock_gate``) whose test enable is ``scan_en``.

``clk`` and ``hclk`` meet only between the register block and its copy in the core. CTRL, DECAY_TICK and
ECC_INJECT are sent to the core, and the status words (RET_STATUS, ECC_COUNT, ECC_ADDR and the arm bit) are sent
back. Each word is held stable while a request toggle crosses through a two-flop synchronizer (``slc_sync``) in the
receiving clock, and is taken once the synchronized toggle changes. The acknowledge toggles and the two
reset-in-progress levels cross through two-flop synchronizers too. Each crossing completes within 20 ``hclk``
cycles (the Abbeyleix-SLC interface specification, section Registers). The constraints bound every path between
the two clocks by one core period (689 ps), without clock latency and without a hold check.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 18 50

   * - Port
     - Active
     - Clock
     - At the pin
     - Inside
   * - ``rst_n``
     - low
     - ``clk``
     - asynchronous
     - Two-flop synchronizer ``u_core_reset``. The partitions register the synchronized reset once more.
   * - ``hresetn``
     - low
     - ``hclk``
     - asynchronous
     - Two-flop synchronizer ``u_host_reset``.

Each pin clears both flops of its synchronizer as soon as it falls, so its domain is held in reset from that
moment, even before its clock runs. The release passes through the two flops, and the logic runs again from the
second edge after the first edge that samples the pin high. These are the only flops with an asynchronous clear.
Every other flop resets synchronously from the synchronizer's output or has no reset. Each pin must be held low
for at least 4 cycles of its own clock. The constraints give each pin a zero input delay against its own clock and
bound it by one period of that clock without a hold check.

The memory side must share the core reset, and it must forget every outstanding fill and write-back while
``rst_n`` is low (the Abbeyleix-SLC interface specification, section Memory side).

Either domain can be reset alone, as given in the Abbeyleix-SLC interface specification, section Resets. A core
reset alone invalidates every line without write-back, so dirty data is lost. It drops every unanswered request and
every outstanding fill and write-back, and clears ``ret_req`` and the error counts. The tags are then cleared in
128 cycles, and ``req_ready`` rises within 140 cycles after the first edge that samples ``rst_n`` high. The
register block sends every register to the core again, so the written configuration is kept, except the arm bit of
ECC_INJECT. A register reset alone returns the ``hclk`` registers to their reset values while the core goes on with
its copies. The core takes the reset values (retention and decay disabled) when they are sent again after the
reset ends. An AHB-Lite transfer taken during a register reset gets two wait states and an OKAY response.

Modes and constraints
---------------------

Each level's SDC takes its mode from the environment variable ``SIGNOFF_MODE``. Without it the constraints read as
the flow mode, so the chip sets it to ``func`` or ``shift`` before reading them.

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 14 16 28

   * - Mode
     - ``SIGNOFF_MODE``
     - ``clk``
     - ``hclk``
     - ``scan_en``
     - Use
   * - func
     - ``func``
     - 0.689 ns
     - 2.5 ns
     - 0
     - functional timing
   * - shift
     - ``shift``
     - 10 ns
     - 10 ns
     - 1
     - scan shift
   * - flow
     - unset
     - 0.689 ns
     - 2.5 ns
     - free
     - the block's own placement, clock tree and repair

The SDC sources ``/opt/signoff/sdc.tcl`` from the sign-off installation for the procedure ``at_mean_arrival``. It
gives ``-clock clk`` before the clock tree is built, and once ``::clock_tree_built`` is set it adds the register
nearest the mean arrival as the reference pin at every corner. A chip flow that reads the SDC without that
installation must provide a procedure of the same name.

The top's port budgets count from the mean of the top's own registers, as its timing finds them with the
partitions read as their views. In a flat analysis the procedure takes the mean of every level's registers
instead, and picks a data partition register 19.3 ps (FF) to 35.3 ps (SS) earlier (r13), which moves every port
path by as much. A flat analysis therefore gives the port delays the register that the top's own timing picks at
the same corner.

Every input, the clocks included, is driven by ``BUFx4_ASAP7_75t_L``, and every output is loaded with 5 fF. The
chip drives each input at least that strongly and keeps each output's load within 5 fF, or times its own drivers
and loads.

The port budgets are outside delays after the mean clock arrival at the block's registers. They are the late
limits of the func mode in the table below, and every early limit at the top is 0 ps. In the shift mode every port
takes 40% of its 10 ns period (4,000 ps).

.. list-table::
   :header-rows: 1
   :widths: 50 8 10 32

   * - Ports
     - Dir
     - Clock
     - Outside delay (ps)
   * - ``req_valid``, ``req_op``, ``req_addr``, ``req_id``, ``req_wdata``, ``req_wstrb``, ``rsp_ready``, ``ack_ready``
     - in
     - ``clk``
     - 275
   * - ``req_ready``, ``rsp_valid``, ``rsp_id``, ``rsp_data``, ``rsp_last``, ``rsp_err``, ``ack_valid``, ``ack_id``,
       ``ack_hit``, ``ack_dirty``, ``ack_err``
     - out
     - ``clk``
     - 275
   * - ``mem_rd_ready``, ``mem_fill_valid``, ``mem_fill_id``, ``mem_fill_data``, ``mem_fill_err``,
       ``mem_fill_last``, ``mem_wb_ready``
     - in
     - ``clk``
     - 345
   * - ``mem_rd_valid``, ``mem_rd_addr``, ``mem_rd_id``, ``mem_fill_ready``, ``mem_wb_valid``, ``mem_wb_addr``,
       ``mem_wb_data``, ``mem_wb_err``, ``mem_wb_last``
     - out
     - ``clk``
     - 345
   * - ``ret_req``
     - out
     - ``clk``
     - 375
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``
     - in
     - ``hclk``
     - 1,100
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - out
     - ``hclk``
     - 1,100
   * - ``scan_en``, and ``scan_in`` and ``scan_out`` of every chain but 3
     - in, out
     - ``clk``
     - 276 (40% of the period)
   * - ``scan_in[3]``, ``scan_out[3]``
     - in, out
     - ``hclk``
     - 1,000 (40% of the period)
   * - ``rst_n``, ``hresetn``
     - in
     - own clock
     - 0, bounded by one period

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Exception
     - Modes
     - Reason
   * - ``scan_en`` held at 0 by case analysis
     - func
     - Scan is off in functional operation, so only the data inputs of the scan flops are timed.
   * - ``scan_en`` held at 1 by case analysis
     - shift
     - Every scan flop takes its scan input while the chains shift.
   * - Paths between ``clk`` and ``hclk`` bounded by one core period without clock latency, no hold check
     - all
     - Each handshake holds its data stable until the synchronized toggle is seen.
   * - ``rst_n`` and ``hresetn`` bounded by one period of their clock without clock latency, no hold check
     - all
     - Each pin is asynchronous to its clock and enters a two-flop synchronizer.
   * - False paths from ``scan_in`` and to ``scan_out``
     - func
     - With ``scan_en`` at 0 nothing at ``scan_in`` reaches a flop's output, and ``scan_out`` carries no
       functional data. The shift mode times both.
   * - Multicycle paths of 9 core periods (hold 8) from ``scan_en`` and the ``clk`` chains' scan ports
     - flow
     - ``scan_en`` changes only while the shift clock runs, so repair is kept from building a tree for one core
       period.

Test
----

The block has 24 scan chains, which the flow swaps in after the floorplan and stitches by location after global
placement. In the RTL ``scan_in`` is unused and ``scan_out`` is 0, so the chains exist only in the gate-level
netlists.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Chains
     - Level
     - Clock
   * - 0 to 2
     - top
     - ``clk``
   * - 3
     - top
     - ``hclk``
   * - 4 to 7
     - ``u_tag``
     - ``clk``
   * - 8 to 11
     - ``u_data0``
     - ``clk``
   * - 12 to 15
     - ``u_data1``
     - ``clk``
   * - 16 to 19
     - ``u_data2``
     - ``clk``
   * - 20 to 23
     - ``u_data3``
     - ``clk``

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Width
     - Dir
     - Use
   * - ``scan_en``
     - 1
     - in
     - Shift enable, also the test enable of every clock gate. Held low in functional operation.
   * - ``scan_in``
     - 24
     - in
     - Chain inputs, bit n for chain n.
   * - ``scan_out``
     - 24
     - out
     - Chain outputs, bit n for chain n.

There is no test-mode port. The chains shift with ``scan_en`` high and both clocks at 10 ns. Every chain starts
and ends at the scan pins, and no chain mixes clock domains. The synchronizer stages and the reset synchronizers'
flops stay out of the chains, and every other flop is on a chain. In the func mode the scan inputs and outputs
are false paths, because with ``scan_en`` held at 0 they carry no functional data.

Retention
---------

.. list-table::
   :header-rows: 1
   :widths: 14 8 8 10 60

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``ret_req``
     - 16
     - out
     - ``clk``
     - Bit 4p+g high asks the SoC's SRAM power controller to hold row group g of data partition p in retention.

The bits are registered beside their pins in the north-west corner and are all low during a core reset. Row group g
of partition p is rows 64g to 64g+63 (row bits [7:6] equal to g) of the eight data and two check macros of
``u_dataP``. ``ret_req`` covers the data partitions alone.

The controller sends no acknowledge. The slice accesses a group's macros at least one ``clk`` cycle after its bit
fell at the pin, and keeps the bit low until the access is done, so the controller must have the group ready for
access within that cycle. A READ hit to a group in retention takes at most 9 cycles, against 8 when awake. The
conditions under which a bit rises and falls, and the effect of CTRL.decay_enable and CTRL.retention_enable, are
given in the Abbeyleix-SLC interface specification, section Retention.

Revisions
---------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Revision
     - Retention requests
   * - base
     - A row group's bit rises when its retention window expires, as the interface specification gives it.
   * - ECO
     - A data partition also holds a group's bit low from the cycle after a fill or eviction line is allocated
       for that group until the line is released, including while its write-back waits on ``mem_wb_ready``.

The timing of each bit against a line's allocation and release is in the Abbeyleix-SLC interface specification,
section Revisions. The ECO revision is the base layout of the data partition with the changed cones brought in:
35 cells added, 2 removed, 9 resized in place and one moved, and no flop added (run r25). The pins, their
order, the outline, the macros, the power grid and the clock tree are those of the base, and so are the top's
netlist, placement, clock tree and routing. At the pins the two revisions differ only in when ``ret_req`` rises,
and the same port budgets and timing models apply to both within the slacks given in the README. A chip that
takes the ECO revision must expect a group to stay awake for as long as a write-back to it is refused by
``mem_wb_ready``.

