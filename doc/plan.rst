Abbeyleix-SLC implementation specification
==========================================

Abbeyleix-SLC is built in three levels. The top ``slc_top`` holds the request-side queues, the write buffer and its
two write-data registers in the spine, the memory-side logic, the AHB-Lite registers and the ``ret_req`` output
registers. One tag partition ``slc_tag`` (instance ``u_tag``) holds the lookup pipeline, the tags, dirty bits,
pseudo-LRU state and decay counters. Four identical data partitions ``slc_data`` (``u_data0`` to ``u_data3``) hold
the lines, with data partition p holding ways 4p to 4p+3. Both partitions are hardened and placed as macros at the
top. What is seen at the ports and registers is given in the Abbeyleix-SLC interface specification. This document
specifies how it is built.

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
       write-buffer release registered at the outputs. The top loads the WRITE's entry into its write-data
       register in the west column.
   * - L4
     - E4
     - ``u_dataP``
     - Command registered in the partition. Write data and strobes registered again in the spine. Tag, dirty,
       pseudo-LRU and decay writes launched.
   * - D1
     - E5
     - ``u_dataP``
     - Data and check macros capture the row, decoded from the command flops. A merge's write data and strobes
       are registered in the partition.
   * - D2
     - E6
     - ``u_dataP``
     - 512 data and 64 check bits registered (218 ps clock to output of the macro).
   * - D3
     - E7
     - ``u_dataP``
     - SEC-DED correction, beat 0 registered on the partition's read port. A merge's row, merged and encoded,
       enters a write register.
   * - R
     - E8
     - top
     - Beat 0 in the response register, beat 1 at E9.

The write data cross the die in two cycles, because the far data partitions are about 400 um from the write
buffer in the west column. The write-data register in the west column loads at E3, a second register in the
spine near the data partitions (one copy for the south row and one for the north row) at E4, and the data
partition at E5, one cycle after its command. The merge uses them only at E6. The partition's capture is enabled
by its own registered merge flag, never by an input port.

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
5. A tag error at L3 squashes the request, which is issued once more in corrected mode. Its L3 takes one more
   cycle to correct the eight words before comparing, and every corrected pair is written back. Nothing
   issues in the cycle after a corrected-mode request, which counts as issued one cycle later for its bank slot,
   its response beats, its write-buffer read and rule 9. An entry that cannot be corrected is found in that
   pass. It is invalidated without write-back and counted. A READ that hits no other way is answered by the
   error-answer command (``CMD_ERROR``), sent to the partition of the invalidated way, which returns two beats
   with ``rd_err`` at the read timing and accesses no bank. A READ that hits another way is served from it. A
   WRITE or PROBE is acknowledged with ``err``, and a WRITE merges on a hit or allocates on a miss. A request
   whose line is in the miss table parks instead (rule 7). Such a READ gets no error answer, because the entry of
   a line still being fetched holds no data, but a parked WRITE or PROBE keeps ``err`` for its acknowledge, which
   reports what its lookup met.
6. A miss allocates at L3 the first invalid way not held by an in-flight fill, else the pseudo-LRU victim among the
   ways not held. It needs a free buffer line in the victim's partition, and a second one if the victim is dirty.
   Without them it is squashed and waits at the head until that partition frees a line. The new tag is written
   valid at L4 and the line enters the miss table (three lines per partition). The allocation command carries the
   set, way and victim tag. A dirty victim is read into its buffer line in the miss's own read slot.
7. A request whose line (set and tag) matches an entry in the miss table is parked on that entry (two per entry,
   else the head waits) and the head moves on. The match is by line, not by way, so the request parks whether it
   hits the way held by the fill or hits no way after that way's uncorrectable entry was invalidated, by another
   lookup or by its own corrected pass. A parked READ is not given the error answer of rule 5, and a parked
   request allocates nothing, so a line has at most one miss in the table. The entry takes parked requests from
   its allocation until all of them have passed L3 after its fill. A reissued request never parks, because the
   only entry of its line is its own (rule 10). The set and tag of every entry are compared in L2 and the result
   is registered, so L3 only combines it with the entry's state. Every request whose line matches a write-back
   still in a buffer waits at the head until the write-back is accepted, whether it is a READ, WRITE or PROBE and
   whether it hits or misses. A fill request is sent only after any write-back of the same line has been
   accepted on ``mem_wb_``.
8. When both beats of a fill have arrived, its pseudo-op issues and writes the line at its slot, and the original
   request and its parked requests are then issued again in order. They hit, and a WRITE miss merges there.
   The pseudo-op reads the set like any operation, but its L3 neither checks the syndromes nor compares. It is
   never squashed at its own L3 and never replayed in corrected mode, whatever the tags hold, also in its own way.
   It writes no tag, dirty bit or pseudo-LRU state. It sends the FILL command for its buffer line, which writes
   the row and frees the line, and its L4 clears the way's decay counter and the ``decayed`` flag of its partition
   and group. It is squashed only as a younger operation behind an older one that squashes at L3, and then issues
   again ahead of every other source.
9. A READ takes the response port for two cycles, so no READ issues in the cycle after a READ. The tag holds 16
   response credits and 16 acknowledge credits. A READ takes two response credits and a WRITE or PROBE one
   acknowledge credit at issue, a squash returns them, and the top returns one for each entry popped. Without
   them the head waits.
10. Because a fill pseudo-op checks no tag, an error in the filled way's own entry is met by the original request
    when it is issued again, under rule 5. A correctable entry is corrected, and the requests then hit as in rule 8.
    An uncorrectable entry is invalidated and counted, and the original request takes rule 5's outcome for a request
    that hits no other way. A READ gets the error answer and does not allocate, and a WRITE is acknowledged with
    ``err`` and allocates again. Each parked READ or WRITE after it misses and allocates again, and a parked PROBE
    is acknowledged as a miss. A reissued request that misses allocates in place (Abbeyleix-SLC design review, row
    R8). It keeps its own entry, with the requests still parked on it, and takes the entry's own way and buffer line
    again. The way was left invalid by the invalidation, so nothing is written back, and the new tag is written valid
    there with the pseudo-LRU update of any allocation. The allocation command and the fill request carry the same
    buffer line as before. Such an allocation needs no other line. It is squashed and waits only until the fill just
    written has freed its own line, or, as at the head, until a write-back of the same line has been accepted. After
    the new fill the entry is reissued from the same request, and its parked requests follow in order. The way stays
    held from the first allocation to the last reissue, and the entry is not offered to another miss until all its
    requests have passed L3. Completed misses are reissued lowest entry first. A reissue that is squashed to wait
    holds back only its own entry, and the entry is offered again, ahead of higher entries, once any line is freed
    or any completed miss ends. Entries hold different lines, so this reorders only requests to different lines,
    whose order is free. The reissue model proves this rule free of deadlock (Protocol models, section Reissue
    model).
    This is the same in both revisions, because the ECO changes only the data partition's retention hold.

The protocol models settled these points, which the rules above leave open (Protocol models, section
Decisions):

- A request that misses or parks returns its response or acknowledge credits at L3 and takes them again when
  it is reissued.
- A cycle whose L3 squashes issues nothing, because the operation just selected would be younger than the
  squashed one.
- A miss whose set has no way that a fill does not hold waits at the head. This cannot occur at full size,
  because a set has 16 ways and at most 12 fills are in flight.
- A miss entry is allocated to another miss only after all its parked requests have passed L3, although its
  buffer line is freed when the fill is written.
- The bypass is decided at the bank slot against the write registers as they stand at that edge. Rule 1 keeps
  two accesses to one row at least three slots apart, and a merged row is in its register two edges after its
  slot, so no forwarding within one edge is needed.
- The mark of a way held by an in-flight fill is read at L3 from the miss entries, not captured at issue.
- The responses and acknowledges leave through separate queues, so no order holds between the ``rsp_`` and
  ``ack_`` ports. Order holds per port and by value, as the interface specification states.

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
because the hit way is not known in the tag-read cycle. A data partition sets its retention flop for a group
while ``sleep_group`` is high and no write register or pending bank write holds a row of that group. It clears
the flop on a wake, which wins over a sleep in the same cycle, and as soon as ``sleep_group`` falls, so clearing
CTRL.retention_enable drops every request. Where the retention flops stand, and how the ECO revision gates them
with buffer occupancy, is given in section Retention ECO.

Poison
~~~~~~

The data code is Hsiao (72,64) with odd-weight columns (weights 1, 3 and 5). A poisoned or uncorrectable word is
stored with its computed check byte XOR 8'h7F. That syndrome has weight 7, so it is no column and decodes as
uncorrectable, and one more flip gives an even nonzero syndrome, which is also uncorrectable. A merge that writes
all eight bytes of a poisoned word stores it clean, and a partial merge keeps the poison.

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
     - READ, MERGE, FILL, ALLOC or ERROR with set, way, beat, id, tag, buffer line, eviction line and inject
       flag.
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
     - E4, E5
     - Write data from the spine register of the partition's row, loaded from the write buffer by the index sent
       at E1.
   * - ``fill_*``
     - top, data
     - pulses
     - Fill beats routed by ``mem_fill_id``. The partition takes the two beats of a line in either order, with
       gaps, and interleaved with other lines' beats. The memory side sends beat 0 first.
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

No input port of a level drives a clock-gate enable. Every enable comes from a flop of the level, and a queue
head that pops on a ready input loads through a multiplexer that the ready input only selects. The top prepares
its write-buffer slot and its write-back grant one cycle ahead, for both outcomes of the handshake. A gate's
clock pin sits ahead of the flops it clocks, so an enable from a port has less than the port's share of the cycle.
In r05 this left ``cmd_*`` to the data partition's write gate at -70 ps, and ``mem_rd_ready`` and ``rsp_ready`` at
the top at -158 ps and -134 ps.

Data partition timing
~~~~~~~~~~~~~~~~~~~~~

The data partition's ports keep fixed distances in edges from the input that causes an output. An input is taken
at edge n when the partition's input register samples it there. An output is given at edge n when the register
that drives it loads there, so the other level first samples it at n+1. Every event output (``line_free``,
``line_filled``, ``wreg_drain``, ``err_valid``) is high for one cycle per event. ``rd_*`` and ``wb_*`` are zero
whenever their valid is low.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Input taken at n
     - Output
     - Edge
   * - READ command
     - ``rd_*`` beat 0, then beat 1
     - n+3, n+4
   * - ERROR command
     - ``rd_*`` beats 0 and 1 with ``rd_err`` high and ``rd_data`` zero, without a bank access or error report
     - n+3, n+4
   * - READ or MERGE command, or ALLOC with eviction, whose row holds a corrected or uncorrectable word
     - ``err_valid`` with ``err_fatal`` and ``err_line``, one report per row
     - n+4
   * - MERGE command
     - ``wdata`` and ``wstrb`` taken
     - n+1
   * - MERGE command
     - ``wreg_drain`` of its bank (``way[1]``)
     - n+5 at the earliest
   * - ALLOC command with eviction
     - ``wb_req``
     - n+5 at the earliest
   * - FILL command
     - ``line_free`` of its line, the row written
     - n+1
   * - Fill beat that completes its line (the later of the two)
     - ``line_filled`` of the line
     - n+1
   * - ``wb_grant`` while ``wb_req`` is high
     - ``wb_req`` low, then beat 0, then beat 1 (``wb_last`` high)
     - n, n+1, n+2
   * - ``wb_done``
     - ``line_free`` of the line written back
     - n
   * - ``wb_done`` while another eviction is stored
     - ``wb_req``
     - n+1
   * - ``wake_valid`` for group g, or ``sleep_group`` low for g
     - ``ret_req[g]`` low
     - n

A merged row enters a write register of its bank at n+4. The oldest register of a bank is written into the
macros at the first edge that no command takes for that bank's slot, which is an edge after one that took no
READ, MERGE, eviction or FILL command for the bank, and ``wreg_drain`` is given at that edge. A register whose row
a later FILL command rewrote is dropped instead, at the first edge at which it is the oldest, whatever the slot,
and gives the same pulse. Every MERGE command therefore gives exactly one pulse.

An eviction's row is stored in its line at n+4. ``wb_req`` rises at the next edge when no write-back of the
partition is in progress, and otherwise at the edge after the ``wb_done`` that ends it, the lowest stored line
first. It stays high until ``wb_grant`` is taken. A grant taken while ``wb_req`` is low is ignored. After a grant
taken at n, the two beats leave at n+1 and n+2 whatever ``wb_grant`` does then, and the port is zero from n+3.

The partition relies on these input timings, which the tag and the top keep:

- ``wdata`` and ``wstrb`` of a MERGE are taken one edge after its command
- a FILL command for a line is taken no earlier than the edge that gives ``line_filled`` for it
- ``wb_grant`` comes only while ``wb_req`` is high, and ``wb_done`` no earlier than n+3 after the grant

R is the first edge at which the partition takes ``rst_n`` low and H the first at which it takes it high again.
The partition registers ``rst_n`` once, so its logic is cleared at every edge from R+1 to H, and the macros are
not enabled in that time. Inputs taken from R+1 to H are ignored, and the first command, fill beat, grant or done
that counts is taken at H+1. No ``line_free`` is given for the lines that the reset frees, because the tag
partition clears its own record of them.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Outputs
     - During a reset
   * - ``rd_valid``, ``rd_last``, ``rd_err``, ``wb_req``, ``wb_valid``, ``wb_last``, ``wb_err``, ``line_free``,
       ``line_filled``, ``wreg_drain``, ``err_valid``, ``err_fatal``, ``ret_req``
     - low from R+1 to H
   * - ``rd_id``, ``rd_data``, ``wb_line``, ``wb_data``
     - zero from R+2 to H+1
   * - ``err_line``
     - not reset, and without meaning while ``err_valid`` is low
   * - ``scan_out``
     - zero in the RTL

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

The derivation gives 569 ps outside a partition on every port. The constraints set each port group's outside
delay from its own reach instead, as below (after the mean clock arrival).

.. list-table::
   :header-rows: 1
   :widths: 14 52 10 24

   * - Partition
     - Ports
     - ps
     - Reach
   * - ``slc_tag``
     - ``req_*`` in, ``req_ready`` out
     - 380
     - the pins' 275 ps and up to 100 um
   * - ``slc_tag``
     - ``req_wbuf``, credits in, ``wbuf_*``, ``ack_*``, ``err_*``, ``inject_done``, ``init_done`` out
     - 450
     - west column, beside ``u_tag``
   * - ``slc_tag``
     - ``cmd_*``, ``wake_*``, ``sleep_group``, ``fill_req_*`` out
     - 520
     - about 300 um to the far partition or 350 um to the memory side
   * - ``slc_tag``
     - ``line_free``, ``line_filled``, ``wreg_drain`` in
     - 490
     - a data partition flop and 300 um
   * - ``slc_data``
     - ``cmd_*``, ``wake_*``, ``sleep_group`` in
     - 450
     - a tag flop and 300 um, leaving the command decode room for hold padding
   * - ``slc_data``
     - ``wdata``, ``wstrb`` in
     - 490
     - the write spine's register and 300 um
   * - ``slc_data``
     - ``fill_*``, ``wb_grant``, ``wb_done`` in
     - 450
     - memory side, at most 250 um
   * - ``slc_data``
     - ``rd_*`` out
     - 540
     - 400 um and the OR of the four buses
   * - ``slc_data``
     - ``wb_*``, ``ret_req``, events and ``err_*`` out
     - 500
     - east end of the spine, west column or north-west corner
   * - both
     - ``cfg_*`` in
     - 450
     - register copies, which change only between requests
   * - both
     - ``rst_n`` in
     - 400
     - taken into one flop inside the partition

These are the late limits. Every partition input other than the tag partition's requests leaves a flop at the top
or in the other partition. Such a flop's clock-to-output at the fast corner is at least 22 ps, and it may be
clocked up to 12 ps before the mean, so those inputs take an early limit of 10 ps in both modes. The requests and
all outputs take 0 ps. The top's timing and the flat timing check the sums.

``req_ready`` leaves a tag flop and passes the AND gate and the top's wire within the 394 ps that the 275 ps
outside delay leaves. The top's own port registers sit beside their pins, inside the specification's 275 ps
(requests and responses), 345 ps (memory side), 375 ps (``ret_req``) and 1.1 ns (AHB-Lite) outside delays. The
wire rate of 77 ps per 100 um is an estimate. The memories have a typical timing view only, so they take a 10%
derate, twice that of the cells, and every slack through a memory is an estimate.

Floorplan
---------

Every outline is derived from its content by the layout scripts, so the figures below change when the content
does. They are the outlines of r05.

.. list-table::
   :header-rows: 1
   :widths: 14 20 40 26

   * - Block
     - Outline (um)
     - Macros
     - Cells placed (run)
   * - ``slc_data``
     - 184 x 138.24
     - 8 x ``fakeram_256x128`` (16.72 x 84), 2 x ``fakeram_256x64`` (16.72 x 42), 12,641 um2
     - 32,203 (r02)
   * - ``slc_tag``
     - 112 x 117.18
     - 8 x ``fakeram7_128x64`` (16.72 x 21.6), 1 x ``fakeregfile_128x64`` (8.36 x 33.6), 3,170 um2
     - 28,873 (r04)
   * - ``slc_top``
     - 500.16 x 359.91
     - the five partitions
     - 30,905 (r03)

The first synthesis (r01) gave 28,428 cells for the data partition and 25,710 for the tag partition, against
estimates of 55,000 and 40,000, so the outlines follow the placed cells rather than the estimates.

Start utilization is measured on the core outside the memories and their channels. A partition's core height is
the memory area, plus the channel area, plus the cell area of its last placement (with taps) divided by 0.62,
over the core width, rounded up to whole rows of 0.27 um. The edge is 1.08 um on every side.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Partition
     - Width
     - Memories (um2)
     - Channels (um2)
     - Cells (um2)
     - Core height
     - Outline height
   * - ``slc_data``
     - 184
     - 12,641
     - 2,635
     - 5,842
     - 136.08
     - 138.24
   * - ``slc_tag``
     - 112
     - 3,170
     - 1,270
     - 5,075
     - 115.02
     - 117.18

Data partition
~~~~~~~~~~~~~~

The width is set by the memory band, which is 84 um tall along the edge away from the spine and holds nine
columns. The two check memories stack at the west end, and four pairs of data memories follow. A pair holds one
128-bit slice of the row in both banks, back to back, so the OR of the two banks' read data and the writes into
both banks stay within the slice. A beat is half a row, so bit i of every bus meets slices i / 128 and i / 128 + 2.
Those pairs stand in the same half, slices 0 and 2 in the west half and 1 and 3 in the east half.

Every memory has all its pins in the lowest 10 um of one vertical edge, on M4. Each is therefore flipped (MX or
R180) so that its pins face the logic band, and the columns are placed so that pins face pins across each of the
four channels of 6.4 um. The last column faces a strip of 4.5 um at the east edge. Every channel or strip under
12 um beside a memory carries a soft placement blockage that runs 4 um past the memories' ends into the logic
band, so the placer keeps the pin escape free and repair may still put a buffer there. Backs stand 0.1 to 0.2 um
apart and stacked memories 0.48 um, for the M4 spacing of the obstructions. Signals leave the pins on M5 over the
memories.

The logic band of about 52 um lies between the memory band and the spine edge. It holds the port registers along
the edge, the write registers, the buffer lines, the write merge and ECC. The bus pins on the spine edge are
split by bit half to match the slices. The command, event, configuration and scan pins and the clock pin (20 um
from the west corner) are at the west end. The read beats and the low half of the write data (bits 0 to 127) are
over the west half. Fills, write-backs, ``ret_req`` and the high half of the write data are over the east half.
Read beats leave west toward the response register, and fills and write-backs east toward the memory side, so
each of those buses stays on the side it leaves by.

Tag partition
~~~~~~~~~~~~~

The eight tag memories stand in two rows of four along the edge away from the spine, in facing pairs around
channels of 11.88 um, and the decay register file stands at their east end across a channel of 6.4 um. The
pipeline lies between them and the bus edge on the spine side.

Top
~~~

The data partitions stand in two rows of two on either side of a horizontal spine, against the east edge. The
south row (``u_data0``, ``u_data1``) is placed R0 and the north row (``u_data2``, ``u_data3``) MX, so the bus pins
of every copy face the spine and the memory bands lie along the north and south die edges. The west column is 130
um wide. It holds the request-side registers at the west end of the spine next to their pins, ``u_tag`` 8 um
north of the spine with its bus edge facing it and its east edge on the partitions' west edge, the AHB-Lite and
``ret_req`` registers in the north-west corner, and the clock entry in the south-west corner. The 18 um west of
``u_tag`` carry the west-edge nets past it. The memory-side logic sits at the east end of the spine.

The top routes signals on M2 to M7 and clocks on M4 to M7, and the partitions route on M2 to M6. M7 is vertical, so the top crosses a partition only
from north to south, and all east to west traffic runs in the spine. The spine's height is derived from the nets
that cross its narrowest section, with 15% to spare. In r05 global route counted 1,765 nets and 31.2 tracks per
um of height on M2, M4 and M6, after the layer adjustments and the grid, which gives 65.1 um. At the planned 36
um the spine overflowed by 103,000 edges (r05).

The die is 2 x 1.08 + 130 + 2 x 184 = 500.16 um wide. At 65.1 um the spine still overflowed where the M5 straps
stand, whose via stacks take M4 tracks in every row, so it takes the height that brings the die to 1.39:1 and
never less than the nets' need. That is 81.2 um, rounded up to whole rows, and a die 359.91 um high (r12). Both
figures move with the partitions' outlines.

Request, response and acknowledge pins are on the west edge, memory-side pins on the east edge, AHB-Lite and
``ret_req`` on the north edge, and ``rst_n`` and the scan pins on the south edge. The response buses of the
partitions are ORed where they meet, because the pipeline never lets two partitions drive a beat in one cycle. The
write-back buses are handled the same way after a grant. Pin escape is judged at global route before anything
else.

Clocking
--------

The clock pin is at the south-west corner. The 640 ps insertion limit is split as 300 ps in the top and 250 ps
inside a partition. Skew is held to 60 ps within a partition and 120 ps across the hierarchy.

Every level builds its register tree from SLVT buffers (``BUFx16f`` at the root, ``BUFx12f`` in the tree) with a
40 ps skew bound. SLVT is about a tenth faster than LVT, which keeps the partitions within their share. Memory
clock pins are taken off the net while the tree is built, so that they do not get a tree of their own that runs
ahead of the flops. Each then gets its own ``BUFx16f`` buffer, driven from the same net as the nearest leaf
buffer of the register tree that drives registers; a leaf that drives clock gates alone sits one buffer below the
root, and a memory hung beside it would be clocked about 80 ps ahead of the registers. On a shared leaf a memory clock pin's 25 fF gave a 184 ps slew (r05). The buffer
stands in the channel that the clock pin faces, a quarter of the way from the pin to that leaf, which keeps the
heavy pin load on a short wire. The data partitions' memory clock pins lie at the bottom of the 84 um band, so
their wires are long, and the clock reaches the memories 35 to 50 ps after the registers' mean at the fast corner
and 28 to 42 ps after it at the slow corner (r11). With the memories' 50 ps hold time at every corner, their
inputs need hold padding at the fast corner, which the slow corner pays for in setup.

At the top the partitions' clock pins are taken off the tree, which then holds the top's own registers, and hang
on a trunk of ``BUFx16f`` buffers every 90 um from the pin up the west column to the middle of the spine and along
it. A branch buffer leaves the trunk at each partition's pin, which sits on the partition's spine edge near its
west end. Each branch is padded with small SLVT buffers (about 10 ps each) until the partition's registers, its
pin arrival plus the insertion of its view, meet the top's mean arrival, and never past the top's 300 ps share
and what the partition's own tree leaves of its 250 ps (the tag partition's takes 196 ps at the slow corner).
The balance takes the mean of the slow and fast corners, because wires take the same time at both and cells do
not. A tree balanced at the slow corner left the partitions 26 to 40 ps early at the fast one (r05). When the
latest partition is later than the top's registers, the top's tree root is padded instead.

.. list-table::
   :header-rows: 1
   :widths: 14 30 12 26 18

   * - Level (r05)
     - Insertion (ps)
     - Skew (ps)
     - Port registers from the mean (ps)
     - Clock slew (ps)
   * - ``slc_data``
     - 209.8 to 248.6
     - 38.8
     - -4.6 to +28.5
     - 45.4
   * - ``slc_tag``
     - 201.4 to 231.7
     - 30.3
     - -4.1 to +21.4
     - 40.6
   * - ``slc_top``
     - partition pins 305 to 321, top registers 564 to 587
     - 
     - -11 to +15
     - 

The partition pins are 5 to 21 ps over the top's share in r05. ``hclk`` enters on the north edge and clocks only
the register block in the north-west corner. Clock gates sit behind ``slc_clock_gate``, one for each wide register
row with an enable, with their test enable on ``scan_en``.

Resets
------

Each reset pin enters ``slc_reset_sync`` in its own domain. Both of its flops clear as soon as the pin falls, and
the release passes through the two flops, so a domain is held in reset from the pin's fall even before its clock
runs. They are the only flops with an asynchronous clear. Every other flop resets synchronously from the
synchronizer's output or has no reset. The partitions take the synchronized core reset as an ordinary input, and
``u_tag`` and each data partition register it once more, so that its tree inside the partition has a whole cycle.
In the data partition it also gates the memories' enables, where an unregistered reset left no window between setup
at the slow corner and the memories' 50 ps hold at the fast corner. The SRAM wrappers' retention assertion is
disabled while its partition is in reset, because in gate simulation from an arbitrary start the retention flags
hold any value until the reset reaches them.

Power
-----

Each partition's grid ends in M6 supply pins. The top's M7 straps run over the whole die and meet those pins,
and M8 and M9 carry the supply across the die. The
static IR drop limit of 3% is shared as 1.8% in the top and 1.2% inside each partition, 11.3 mV and 7.6 mV at
0.63 V. The split follows the measured drops. The first split, 2.0% and 1.0%, was set before any grid existed.
Once the top's grid was built over each partition's pins, the top read 1.21% to 1.62% (runs r16 to r18), the data
partition 0.78% and the tag partition 1.0019% (r17), so the partitions got the top's unused 0.2%. The grids were
not thinned to spend the new headroom. The macro loads are 2.5 mW per ``fakeram_256x128``, 1.5 mW per ``fakeram_256x64`` and 1.0 mW per
``fakeram7_128x64`` or ``fakeregfile_128x64``. Each data partition therefore carries 23 mW of macros, in its
macro band, and the tag partition 9 mW, 101 mW for the die. The logic power comes from the workload run's
activity, and the grid pitch is set from the sum. Until then the grid is drawn for the macro loads plus an
estimate of equal logic power.

Inside a partition, M1 and M2 rails follow the rows, M5 straps run north to south and M6 straps east to west,
both at about 10.8 um. The rows in a data partition's memory channels are only 4.4 um wide and reach the grid
along their own rails, so a channel without an M5 strap left its memory clock buffers 1.25% down. The data
partitions therefore take their M5 pitch from the memory columns: a fifth of the distance between channel centres
(about 8.0 um), with one strap pair down the middle of each channel and none on the backs of the memory pairs.
A memory narrower than two strap pitches, such as the tag partition's memories and register file, may meet a single
M5 pair, which would carry all of its current up to M6, so such memories get M5 straps of their own every 3.24 um.
Each memory clock buffer stands under the nearest ground strap on its pin's side.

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
   * - flow
     - 0.689 ns
     - 2.5 ns, asynchronous
     - ``scan_en`` free, for placement, clock tree and repair.

Timing holds at SS 0.63 V 100 C with OCV, and hold also at FF. The register crossings are bounded by one core
period without a hold check, because each handshake holds its data stable until the synchronized toggle is seen.
SLVT cells are at most 25% of the cells of each level.

In the flow mode paths from ``scan_en`` have a setup multicycle of nine core periods (hold eight). ``scan_en``
changes only while the shift clock runs, so its paths really have the 10 ns shift period, of which shift timing
leaves about 6,000 ps after the pin's own input delay. Nine core periods fit in that. Timed at one core period,
``scan_en`` made most of the flow mode's negative slack (r03, and -798 ns of TNS at the top in r05), and repair
would build a buffer tree over its whole fanout for a requirement that never applies.

In the func mode the top's scan ports are false paths. With ``scan_en`` held at 0 every scan flop takes its
functional input, so nothing that enters at ``scan_in`` reaches a flop's output, and ``scan_out`` carries no
functional data. The shift mode times both. Timed in the func mode, the top's chains, which cross the die to the
far partitions, missed setup by 460 ps in a sign-off run on the layout of r12.

Scan
----

Every flop outside the reset synchronizers is a plain D flop, with a synchronous reset or none, so scan can
replace it. The RTL has the scan ports
with ``scan_out`` tied low, and the flow swaps and stitches the flops. There are 24 chains, four per level. At
the top chains 0 to 2 are in the ``clk`` domain and chain 3 in the ``hclk`` domain. Chains 4 to 7 are in
``u_tag``, 8 to 11 in ``u_data0``, 12 to 15 in ``u_data1``, 16 to 19 in ``u_data2`` and 20 to 23 in ``u_data3``.
The top passes ``scan_en`` and the chain ports to the partitions, and no chain mixes domains. Chains start and
end at the scan pins. The synchronizer stages and the reset synchronizers' flops stay out of the chains, and every
other flop is on a chain. Scan insertion stops with an error on a flop whose clock gate is tied off, because such
a flop is never clocked and the scan input after it would be timed in no mode.

Retention ECO
-------------

The slice ships in two revisions, which differ only in when a data partition may set its retention flops. In the
base revision a row group may enter retention while the partition's fill and eviction buffer holds a line for it.
In the ECO revision each data partition also keeps a group awake while one of its buffer lines holds a fill or an
eviction for that group. The ECO revision is made from the base revision's layout by a functional ECO inside
``slc_data``. Its RTL change is a patch kept beside the frozen RTL.

Behaviour
~~~~~~~~~

Edges are those of the partition's own registers. C is the edge at which the partition's command register takes a
command, which is E4 without contention. At every edge the retention flop of group g takes a new value. It is
cleared at the edge at which the partition takes a wake that names g, and at an edge at which it takes
``sleep_group`` for the group low. Otherwise it is set when nothing holds the group and kept when something does. In
both revisions the group of a row is held by a merge between the command register and its write register, and by a
write register that holds the row. The ECO revision adds two more terms, each for the group of bits [6:5] of its
set:

- an allocation command (CMD_ALLOC) in the command register, for the one cycle after C
- a buffer line whose busy flag is set

A line's busy flag is set at C+1 and cleared by the line's release. Both lines of a miss with a dirty victim take
the miss's set, so both hold the same group. The allocation term holds the group at C+1 and the busy flag at every
later edge up to the release, so there is no gap. The flop is already low at C, because the ``sleep_group`` that
the partition takes at C was registered while the miss was in L2.

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - Event
     - Line
     - Base revision
     - ECO revision
   * - Allocation command taken at C
     - busy from C+1
     - The flop may be set again from C+1 when the victim is clean. With a dirty victim the tag holds
       ``sleep_group`` low for the eviction read, and the flop may be set from C+3.
     - Held from C+1 until the release.
   * - Fill command for the line taken at C'
     - released at C'+1, with ``line_free`` high after C'+1
     - The wake of the fill, issued at E1', cleared the flop at E2', and the tag holds ``sleep_group`` low for
       the fill's slot, so the flop stays low to C'+2. The fill clears ``decayed[p][g]`` at L4, so the flop then
       stays low until the sweep marks the group again.
     - As in the base revision. The line's hold ends at C'+1, within the fill's own.
   * - ``wb_done`` taken at D, which is one edge after the top's handshake of beat 1 on ``mem_wb_``
     - released at D, with ``line_free`` high after D
     - No effect.
     - The hold ends. The flop may be set from D+1.
   * - Write-back waiting for ``mem_wb_ready``
     - busy
     - No effect.
     - Held for as long as the write-back waits.

No line is cancelled. A miss squashed at L3 sends no allocation command and takes no line. A fill pseudo-op is
squashed only behind an older operation's squash, which leaves its line busy until it issues again and writes. It
checks no tag, so it writes and frees its line also when its own way's tag entry is uncorrectable (Issue rules,
rule 10), and the line's hold then ends at the release as in the table. A line is released only by its fill
command, by ``wb_done`` for its eviction, or by a core reset.

A wake and a release of the same group in one cycle resolve as a wake. The flop stays low, and the wake's
operation then holds ``sleep_group`` low until its slot, so the group may sleep only when that operation allows.
The release of one line and the allocation command of another line for the same group in one cycle leave the group
held.

Clearing CTRL.retention_enable lowers ``sleep_group`` for every group, so every flop clears at the next edge,
whatever the buffer holds. Once it is set again and ``sleep_group`` rises, the flop of a marked group is set at the
first edge at which no wake names the group and nothing holds it.

A core reset reaches the partition through its reset register. While that register is low, the busy flags, the
command register's valid flag and the retention flops clear at every edge, and the top's ``ret_req`` registers
clear from the synchronized reset one edge earlier. Memory forgets every outstanding fill and write-back with the
reset, so every line is free when the reset ends and no group is held.

Logic
~~~~~

The ECO reads only flops that the partition already has: the busy flags of the three buffer lines with bits [6:5]
of their set fields, and the command register, whose allocation decode (valid and kind) already feeds the buffer,
with bits [6:5] of its set. For each group it forms the OR of three line terms (busy flag and group decode) and the
allocation term, and joins that OR to the group's existing hold input of the retention flop (``awake_groups`` of
``slc_data_retention``). The new term must join the hold side of each flop's next-state logic through a 2-input OR
of its own, placed ahead of the gate that takes the existing hold term. It never becomes an added input of a gate
that also takes ``sleep_group`` or the wake, so those paths keep their timing. The decode and the four ORs take
about 20 gates, the joining ORs four, and up to eight buffers drive the four nets between the two places, about 32
cells in all.

The ECO adds no flop. Every input is a flop already, and the hold must be in force at C+1, the first edge after
the allocation command is registered. A registered copy of the buffer's occupancy would hold one edge later and
would still need the allocation term, so it would add flops without removing a gate. The customer's estimate of
two flops is therefore not used.

In the RTL, ``slc_data_buffer`` gets an output of the groups that an allocation command or a busy line holds, and
``slc_data`` ORs it into the hold input of ``slc_data_retention``. No port of ``slc_data`` changes.

Timing and placement
~~~~~~~~~~~~~~~~~~~~

In r13 the retention flops stand in the top row along the spine edge, at x 68 to 99 um, between the wake and
sleep pins (x 19 um) and the ``ret_req`` pins (x 104 um), about 50 um from the macros.
The buffer lines' set fields and the command register stand at the west end (x 6 to 14 um, y 118 to 125 um) and
the busy flags at x 23 to 27 um, y 134 um. The decode and the four ORs are placed beside those flops, and the
joining OR of each group beside its retention flop, so four nets of up to 110 um cross between them instead of
twelve. New cells may be placed in any free sites near their sources and sinks, in place of filler. The rows within
10 um of the retention flops (x 60 to 110 um) hold 117 um2 of filler (r13). The free area beside the set fields and
busy flags and along the route is not measured. No existing cell is planned to move. If one must move to make room,
every cell moved counts with the cells added against the goal of at most 400.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Path
     - Timing
   * - Line and command flops to the retention flops
     - New, one cycle from flop to flop over at most 110 um. The merge hold term already runs from the command
       register to the retention flops over the same distance and meets setup by 73 to 290 ps (the routed layout of
       r13 timed again by path at the slow corner, under the partition's constraints with 5% OCV derate and 20 ps
       of setup uncertainty). The new paths are one to three stages deeper (the decode, the four-input OR, up to
       two buffers and the joining OR). Their slack is given by the ECO stage's sign-off run.
   * - ``sleep_group`` and wake inputs to the retention flops
     - Unchanged, +6.2 ps of setup (stage timing of r13 at the slow corner under the same constraints,
       ``ret_req[3]``). The new term therefore joins through its own OR (section Logic) and adds no gate and no
       gate input after these inputs.
   * - Command register's set bits [6:5] to the data and check macros' row address bits [7:6], captured at D1
     - Existing, and loaded in addition by the allocation term's decode. This path carries hold padding for the
       macros' 50 ps hold at the fast corner, which the slow corner pays for in setup (section Clocking). Its setup
       slack at the slow corner and hold slack at the fast corner, with the added load, are given by the ECO stage's
       sign-off run.
   * - Busy flags and set fields of the buffer lines to their existing loads
     - Existing, and loaded in addition by the line terms' decode. The busy flags feed the write-back choice, and the
       set fields the fill's row register and the write-back line address. Their slack with the added load is given
       by the ECO stage's sign-off run.
   * - Retention flops to ``ret_req``
     - Unchanged. The flops drive the port as before and the new cells load only their data side, so the 500 ps
       outside delay of the partition's ``ret_req`` and the top's registers with their 375 ps stay as they are.

Scan, clock and what stays frozen
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No flop is added, so no clock leaf gains a sink and no scan chain is stitched again. The retention flops keep their
scan multiplexers and their places on their chains, and the new cells lie only on their functional data input,
which the shift mode does not time.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Item
     - Limit
     - ECO revision
   * - Floorplan, macros, pins
     - frozen
     - unchanged, no port added
   * - Clock tree, power grid
     - frozen
     - unchanged, no sink added
   * - Cells
     - at most 400 added or moved, all in the data partition
     - about 32 added, none planned to move, all in ``slc_data``, whose one layout serves all four instances
   * - Flops
     - on existing clock leaves and scan chains
     - none added
   * - RTL and scripts
     - unchanged
     - the patch ``eco/retention_hold.patch`` is applied to a copy by ``make eco-rtl``

Deliverables
~~~~~~~~~~~~

The base revision's RTL and layout scripts stay as they are, so that make rebuilds its routed database. The ECO
revision is built on that database as follows.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Content
   * - ``make eco-rtl``
     - Applies ``eco/retention_hold.patch`` to a copy of the RTL, and fails when a hunk does not apply exactly.
   * - ECO stage
     - A scripted make stage on the routed base database of ``slc_data``. It synthesizes the patched RTL, brings
       the fan-in cones of the changed registers (the four retention flops) into the database, places the new cells
       beside the retention logic with every unchanged cell locked, routes incrementally, adds fill, and writes the
       GDS and the views.
   * - Equivalence
     - The base netlist against the base RTL, and the ECO netlist against the patched RTL.
   * - ``signoff/slc_data_eco.toml``
     - The partition's sign-off configuration for the ECO revision. It has the same locked limits, a [frozen] table
       on the base database, and a goal of at most 400 cells added plus moved.
   * - Top of the ECO revision
     - A sign-off configuration of the top on the ECO partition's views, with the top's netlist, placement, clock
       tree and routing frozen.
   * - Testbench
     - The data partition's testbench takes the revision as ``+revision=base`` or ``eco``. ``make bench-data-eco``
       runs it on the patched copy, and ``make bench-data-crossed`` passes only when each revision's ``ret_req``
       check fails on the other revision's RTL. Its ECO cases drive, at the partition's pins and with
       ``sleep_group`` high, a clean and a dirty miss in each buffer line, a write-back whose grant is held back
       and whose ``wb_done`` comes late (as under ``mem_wb_ready`` back-pressure), a wake at and one edge after a
       release, an allocation in the cycle of a release, and a register reset and a core reset alone with three
       lines busy. The register reset clears CTRL.retention_enable until it is written again.
