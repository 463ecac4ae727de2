Abbeyleix-SLC implementation specification
==========================================

Abbeyleix-SLC is built in three levels. The top ``slc_top`` holds the request-side queues, the write buffer, the
memory-side logic, the AHB-Lite registers and the ``ret_req`` output registers. One tag partition ``slc_tag``
(instance ``u_tag``) holds the lookup pipeline, the tags, dirty bits, pseudo-LRU state and decay counters. Four
identical data partitions ``slc_data`` (``u_data0`` to ``u_data3``) hold the lines, with data partition p holding
ways 4p to 4p+3. Both partitions are hardened and placed as macros at the top. What is seen at the ports and
registers is given in the Abbeyleix-SLC interface specification. This document specifies how it is built.

Storage and addressing
----------------------

The set is ``addr[12:6] ^ addr[19:13]`` and the tag is ``addr[37:13]``. The line address of a victim is recovered
as ``{tag, set ^ tag[6:0]}``. The row group is ``set[6:5]`` of the hashed set.

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Store
     - Macros or flops
     - Organization
   * - Tags
     - 8 x ``fakeram7_128x64``
     - Macro m holds ways 2m and 2m+1, row = set. An entry is 32 bits: tag[24:0], valid at bit 25, six check
       bits at [31:26]. A tag write rewrites both entries of the pair.
   * - Dirty bits
     - 128 x 16 flops
     - One row per set, so a write to a clean line needs no tag write.
   * - Pseudo-LRU
     - 128 x 15 flops
     - One tree per set.
   * - Decay counters
     - 1 x ``fakeregfile_128x64``
     - One row per set, sixteen 4-bit counters, masked writes.
   * - Decayed flags
     - 16 flops
     - ``decayed[p][g]``, one per partition and row group.
   * - Line data
     - 8 x ``fakeram_256x128`` per partition
     - Two banks of four macros, 512 data bits per access. Bank = ``way[1]``, row = ``{set, way[0]}``.
   * - Check bits
     - 2 x ``fakeram_256x64`` per partition
     - One per bank, eight check bytes per row.
   * - Buffer lines
     - 3 per partition
     - 512 bits with poison flags, set, way, victim tag, kind (fill or eviction) and busy.
   * - Write registers
     - 3 per bank
     - A merged row with its check bytes and row address.

``BANK_WIDTH`` is 512, which gives one line per partition in every cycle. The parameter accepts 256 to 512, at which
a line would take two accesses. Only 512 is built and verified.

Pipeline
--------

Edges count from the request handshake at E0. The numbers are for a READ hit without contention. An operation
issued at edge t captures the data macros at t + 4, which is its bank slot.

.. list-table::
   :header-rows: 1
   :widths: 8 8 14 70

   * - Stage
     - Edge
     - Where
     - Work
   * - L0
     - E0
     - ``u_tag``, top
     - The tag's ingress queue (8 entries) captures valid, op, address, id and the offered write-buffer slot
       straight from the pins. The top's write buffer (16 entries) captures data and strobes.
   * - L1
     - E1
     - ``u_tag``
     - Issue register. The tag macros capture the set from the issue multiplexer over the ingress queue flops.
       Wake (not for PROBE) and write-buffer read index (WRITE only) registered at the outputs.
   * - L2
     - E2
     - ``u_tag``
     - Tag words registered, dirty and pseudo-LRU rows read. Data partitions register the wake, the top registers
       the write-buffer index.
   * - L3
     - E3
     - ``u_tag``
     - Syndromes and sixteen compares, hit way or victim, squash decisions. Command, acknowledge, fill request and
       write-buffer release registered at the outputs. The top drives the write-buffer entry from its register.
   * - L4
     - E4
     - ``u_dataP``
     - Command, write data and strobes registered in the partition. Tag, dirty, pseudo-LRU and decay writes
       launched.
   * - D1
     - E5
     - ``u_dataP``
     - Data and check macros capture the row, decoded from the command flops.
   * - D2
     - E6
     - ``u_dataP``
     - 512 data and 64 check bits registered (218 ps clock to output of the macro).
   * - D3
     - E7
     - ``u_dataP``
     - SEC-DED correction, beat 0 registered on the partition's read port.
   * - R
     - E8
     - top
     - Beat 0 in the response register, beat 1 at E9.

Issue rules
~~~~~~~~~~~

The tag pipeline issues in order, one operation per cycle. These are all of its stalls, squashes and bypasses.

1. Issue priority is a fill pseudo-op, then the reissue of a completed miss and its parked requests in order, then
   the ingress head. Whatever its source, an operation waits while one to the same set is in L1 to L3, so the
   older one's tag, dirty, pseudo-LRU and decay writes land before it reads. The ingress head also waits while a
   completed miss to its set, or a request parked on one, still waits to be reissued.
2. The tag macros are single-port. A cycle in which a tag write is captured (allocation, invalidation, write-back
   of a corrected entry) issues nothing.
3. At L3 the target bank's slot at issue edge + 4 is checked against its reservations. If it is taken, the
   operation and every younger one in L1 to L3 are squashed and issued again in order. A merge is squashed only
   when all three write registers of its bank are taken. The tag counts them from a merge's L3 until
   ``wreg_drain`` returns them. Squashed requests stay in the ingress queue until they pass L3.
4. A read, merge or eviction read of a row held in a write register takes the newest matching row. This is the
   only bypass. Write registers drain oldest first, in a cycle in which their bank has no scheduled access. A fill
   write to a row drops every older write-register entry of that row.
5. A correctable tag error at L3 squashes the request, which is issued once more in corrected mode. Its L3 takes
   one more cycle to correct the eight words before comparing, and the corrected pair is written back. Nothing
   issues in the cycle after a corrected-mode request, which counts as issued one cycle later for its bank slot,
   its response beats, its write-buffer read and rule 9. An uncorrectable error invalidates the entry, counts the
   error and answers the request with ``err``.
6. A miss allocates at L3 the first invalid way not held by an in-flight fill, else the pseudo-LRU victim among the
   ways not held. It needs a free buffer line in the victim's partition, and a second one if the victim is dirty.
   Without them it is squashed and waits at the head until that partition frees a line. The new tag is written
   valid at L4 and the line enters the miss table (three lines per partition). The allocation command carries the
   set, way and victim tag. A dirty victim is read into its buffer line in the miss's own read slot.
7. A request to a line in the miss table is parked on its entry (two per entry, else the head waits) and the head
   moves on. A request whose line matches a write-back still in a buffer waits at the head. A fill request is sent
   only after any write-back of the same line has been accepted on ``mem_wb_``.
8. When both beats of a fill have arrived, its pseudo-op writes the line at its slot, and the original request and
   its parked requests are then issued again. They hit, and a WRITE miss merges there.
9. A READ takes the response port for two cycles, so no READ issues in the cycle after a READ. The tag holds 16
   response credits and 16 acknowledge credits. A READ takes two response credits and a WRITE or PROBE one
   acknowledge credit at issue, a squash returns them, and the top returns one for each entry popped. Without
   them the head waits.

Decay and retention
~~~~~~~~~~~~~~~~~~~

A READ or WRITE hit and a fill clear the line's counter by a masked write at L4. The sweep reads one set every
DECAY_TICK cycles and writes it back incremented, saturating at 15. A clear that lands between the sweep's read
and write of the same set is merged into the sweep's write. The sweep's write has priority, and a clear to another
set in that cycle is dropped. A line is decayed when the value written is 15 or the line is invalid.

The sweep sets ``decayed[p][g]`` at the end of its visit of group g when all 128 lines of partition p in g are
decayed. A hit or fill to partition p in group g clears the flag at L4. ``sleep_group[4p+g]`` is high while the
flag is set, CTRL.retention_enable is set, and no READ, WRITE or fill pseudo-op to group g that may go to
partition p is between L1 and its slot. Every operation but a PROBE sends a wake to all four partitions at L1,
because the hit way is not known in the tag-read cycle. A data partition sets its retention flop for a group on
``sleep_group``, clears it on a wake (a wake wins over a sleep in the same cycle), and keeps it clear while a write
register or a pending bank write holds a row of that group. The retention flops sit beside the macros with room
around them, so the ECO can gate them with buffer occupancy.

Poison
~~~~~~

The data code is Hsiao (72,64) with odd-weight columns (weights 1, 3 and 5). A poisoned or uncorrectable word is
stored with its computed check byte XOR 8'h7F. That syndrome has weight 7, so it is no column and decodes as
uncorrectable, and one more flip gives an even nonzero syndrome, which is also uncorrectable.

Partition ports
---------------

Every partition port is driven by a flop of its own level and captured by a flop of the other level. The two
exceptions are the request pins, which the tag's ingress flops capture straight from the top's pins, and
``req_ready``, which a tag flop drives through one AND gate at the top with the top's write-buffer-free flop.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - Signals
     - From, to
     - Edges
     - Use
   * - ``cmd_*`` (``cmd_valid`` per partition)
     - tag, data
     - E3, E4
     - READ, MERGE, FILL or ALLOC with set, way, beat, id, tag, buffer line, eviction line and inject flag.
   * - ``wake_valid``, ``wake_group``
     - tag, data
     - E1, E2
     - Clear the group's retention flop.
   * - ``sleep_group[4p+g]``
     - tag, data
     - level
     - Set the group's retention flop.
   * - ``line_free``, ``line_filled``, ``wreg_drain``
     - data, tag
     - pulses
     - Buffer line freed or filled, write register drained.
   * - ``wdata``, ``wstrb``
     - top, data
     - E3, E4
     - Write data from the write buffer, by the index sent at E1.
   * - ``fill_*``
     - top, data
     - pulses
     - Fill beats routed by ``mem_fill_id``.
   * - ``rd_*``
     - data, top
     - E7, E8
     - Read beats, zero when not valid. The top ORs the four buses.
   * - ``wb_*`` and ``wb_grant``, ``wb_done``
     - data, top
     - handshake
     - Write-back request, grant, two beats on consecutive cycles, done after the last beat is accepted on
       ``mem_wb_``.
   * - ``ret_req``
     - data, top
     - level
     - Retention flops, registered again beside the pins.
   * - ``err_*``
     - tag or data, top
     - pulses
     - One report per event with the line address.
   * - ``ack_*``, ``fill_req_*``
     - tag, top
     - E3, E4
     - Acknowledges and fill requests into the top's queues.
   * - ``wbuf_rd_*``, ``wbuf_free_*``
     - tag, top
     - E1 and E3
     - Write-buffer read index and release.
   * - ``rsp_credit``, ``ack_credit``
     - top, tag
     - pulses
     - One per queue entry popped.
   * - ``cfg_*``, ``inject_done``, ``init_done``
     - both
     - level, pulses
     - Core-domain register copies, injection used, tag clearing done.

Port budgets
~~~~~~~~~~~~

Budgets count from the mean clock arrival at each level's registers, and every port register must lie within 34
ps (5% of the period) of its level's mean. A path from a port register of one partition to one of another, or of
the top, crosses three shares of the 689 ps period: the sending partition from its flop to its pin, the top from
pin to pin, and the receiving partition from its pin to its flop. Port registers are placed at the partition edge,
so the partition shares cover a clock-to-output or setup time and at most about 30 um of wire. The top share
covers the longest wire of the floorplan, about 400 um, from the far data partitions to the response register at
the west end of the spine and to the ``ret_req`` registers in the north-west corner.

.. list-table::
   :header-rows: 1
   :widths: 55 15 30

   * - Item
     - ps
     - Basis
   * - Period
     - 689
     - 1.45 GHz
   * - Setup uncertainty
     - 20
     - specification
   * - Skew across the hierarchy
     - 120
     - specification
   * - Sending partition, flop to pin
     - 120
     - 60 clock to output and up to 30 um (estimate)
   * - Receiving partition, pin to flop
     - 120
     - up to 30 um and 25 setup (estimate)
   * - Top, pin to pin
     - 309
     - the rest, 400 um at 77 ps per 100 um

A partition output therefore has a set_output_delay of 569 ps and a partition input a set_input_delay of 569 ps.
The request pins enter ``u_tag`` directly. With the specification's 275 ps outside the top and about 150 um from
the west pins to the tag's pins (about 115 ps), the tag's request inputs get a set_input_delay of 400 ps, which
leaves 289 ps inside for the ingress queue's enables. ``req_ready`` leaves a tag flop within 120 ps and passes the AND gate
and 150 um of top wire within the 394 ps that the 275 ps outside delay leaves. The top's own port registers sit
beside their pins, inside the specification's 275 ps (requests and responses), 345 ps (memory side), 375 ps
(``ret_req``) and 1.1 ns (AHB-Lite) outside delays. The wire rate of 77 ps per 100 um is an estimate to be
confirmed on the first top placement, where the response path is the first to check.

Floorplan
---------

.. list-table::
   :header-rows: 1
   :widths: 16 16 38 30

   * - Block
     - Size (um)
     - Macros
     - Cells (estimate)
   * - ``slc_data``
     - 184 x 160
     - 8 x ``fakeram_256x128`` (16.72 x 84), 2 x ``fakeram_256x64`` (16.72 x 42), 12,640 um2
     - 55,000
   * - ``slc_tag``
     - 112 x 110
     - 8 x ``fakeram7_128x64`` (16.72 x 21.6), 1 x ``fakeregfile_128x64`` (8.36 x 33.6), 3,170 um2
     - 40,000
   * - ``slc_top``
     - 500 x 356
     - the five partitions
     - 30,000

The data partition is sized from its macros. The two check macros stack into one 84 um column, so the macros form
nine columns 84 um tall, 150.5 um wide in all. Macro pins lie on one vertical edge on M4, and the macros block M1
to M4 only. The columns are placed R0 or MY in four facing pairs around four channels, and the check column faces
a fifth channel at the partition edge. The remaining 33.5 um of the 184 um width gives five channels of 6.7 um,
inside the 12 um limit. Signals escape on M5 over the macros to the logic band. The macro band is 84 um tall on
the side away from the spine, and the logic band of 76 um lies between it and the bus pins. The partition is then
184 x 160 um (29,440 um2), and 16,800 um2 remain besides the macros. At 62% this holds 10,400 um2 of cells, an
allowance of 0.19 um2 for each of the 55,000 estimated cells. The write registers, buffer lines, write merge and
ECC sit in the logic band, the port registers along the spine edge.

The tag partition's 12,320 um2 leave 9,150 um2 besides its macros, which at 62% hold 5,670 um2 of cells, or 0.14
um2 for each of 40,000 cells. The eight tag macros stand in two rows of four (67 x 43 um) with the decay register
file beside them, on the side away from the spine, and the pipeline lies between them and the bus edge.

The die places the data partitions in two rows of two on either side of a horizontal spine 36 um tall, with a
west column 130 um wide. This gives 130 + 2 x 184 = 498 um by 2 x 160 + 36 = 356 um, a ratio of 1.40. The south
row (``u_data0``, ``u_data1``) is placed R0 and the north row (``u_data2``, ``u_data3``) MX, so the bus pins of
every copy face the spine and the macro bands lie along the north and south die edges. The west column holds the
request-side registers at the west end of the spine next to their pins, ``u_tag`` north of them with its bus
edge facing the spine, the AHB-Lite and ``ret_req`` registers in the north-west corner, and the clock entry in the
south-west corner. The 18 um beside ``u_tag`` carry the west-edge nets past it. The memory-side logic sits at the
east end of the spine.

Request, response and acknowledge pins are on the west edge, memory-side pins on the east edge, AHB-Lite and
``ret_req`` on the north edge, and ``rst_n`` and the scan pins on the south edge. The top routes on M1 to M7 and
the partitions on M1 to M6. M7 is vertical, so the top crosses a partition only from north to south, and all east
to west traffic runs in the spine. The response buses of the partitions are ORed where they meet, because the
pipeline never lets two partitions drive a beat in one cycle. The write-back buses are handled the same way after
a grant. Pin escape of the data macros is judged at global route before anything else, and the channels widen
first if it fails. Widening all five to 12 um would make the partition 211 um wide and the die 552 um (1.55:1),
so that is the point at which the outline is reopened. The die is fixed at RTL freeze from the placed partitions.

Clocking
--------

The clock pin is at the south-west corner. The trunk runs up the west column to the spine and along the spine to
each partition's clock pin, which sits on its spine-facing edge near its west end. The far partitions
(``u_data1``, ``u_data3``) are about 500 um from the pin. The 640 ps insertion limit is split as 300 ps in the top
and 250 ps inside a partition, which leaves 90 ps. Near branches (``u_tag``, ``u_data0``, ``u_data2``) are padded
to the far arrival so that skew across the hierarchy stays within 120 ps. Skew within a partition is held to 60
ps. A trial top tree is built with the first placement, before the partition sizes are fixed. ``hclk`` enters on
the north edge and clocks only the register block in the north-west corner. Clock gates sit behind
``slc_clock_gate``, one for each wide register row with an enable, with their test enable on ``scan_en``.

Power
-----

The top's grid is on M8 and M9 over the whole die and connects to each partition's straps, which stop at M6. The
static IR drop limit of 3% is shared as 2.0% in the top and 1.0% inside each partition, 12.6 mV and 6.3 mV at
0.63 V. The macro loads are 2.5 mW per ``fakeram_256x128``, 1.5 mW per ``fakeram_256x64`` and 1.0 mW per
``fakeram7_128x64`` or ``fakeregfile_128x64``. Each data partition therefore carries 23 mW of macros, in its
macro band, and the tag partition 9 mW, 101 mW for the die. The logic power comes from the workload run's
activity, and the grid pitch is set from the sum. Until then the grid is drawn for the macro loads plus an
estimate of equal logic power.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 15 25 25 35

   * - Mode
     - ``clk``
     - ``hclk``
     - Conditions
   * - func
     - 0.689 ns
     - 2.5 ns, asynchronous
     - ``scan_en`` 0. Setup uncertainty 20 ps, hold 8 ps.
   * - shift
     - 10 ns
     - 10 ns
     - ``scan_en`` 1, scan ports at 40% of the period.

Timing holds at SS 0.63 V 100 C with OCV, and hold also at FF. The register crossings keep a bounded delay
between ``hclk`` and ``clk``. SLVT cells are at most 25% of the cells of each level.

Scan
----

Every flop is a plain D flop, with a synchronous reset or none, so scan can replace it. The RTL has the scan ports
with ``scan_out`` tied low, and the flow swaps and stitches the flops. There are 24 chains, four per level. At
the top chains 0 to 2 are in the ``clk`` domain and chain 3 in the ``hclk`` domain. Chains 4 to 7 are in
``u_tag``, 8 to 11 in ``u_data0``, 12 to 15 in ``u_data1``, 16 to 19 in ``u_data2`` and 20 to 23 in ``u_data3``.
The top passes ``scan_en`` and the chain ports to the partitions, and no chain mixes domains.
