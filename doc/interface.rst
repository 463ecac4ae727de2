Abbeyleix-SLC interface specification
=====================================

``slc_top`` is one 128 KB slice of a 64-slice, 8 MB system cache. It holds 128 sets of 16 ways with 64-byte lines,
write-back and write-allocate. Requests arrive from the interconnect on a valid/ready port and are answered with
read responses of two 32-byte beats or with acknowledges. Misses fetch lines from memory and dirty victims are
written back, both over 256-bit valid/ready ports. Registers are reached over AHB-Lite. Each data partition asks
the SoC's SRAM power controller for retention of row groups whose lines have decayed.

The core clock ``clk`` runs at 1.45 GHz (0.689 ns). The register clock ``hclk`` runs at 400 MHz (2.5 ns) and is
asynchronous to ``clk``. Every port is sampled and driven at the rising edge of its clock.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 6 8 60

   * - Name
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``clk``
     - 1
     - in
     - 
     - Core clock.
   * - ``rst_n``
     - 1
     - in
     - ``clk``
     - Core reset, active low, synchronized inside.
   * - ``hclk``
     - 1
     - in
     - 
     - Register clock.
   * - ``hresetn``
     - 1
     - in
     - ``hclk``
     - Register reset, active low, synchronized inside.
   * - ``req_valid``
     - 1
     - in
     - ``clk``
     - A request is offered.
   * - ``req_ready``
     - 1
     - out
     - ``clk``
     - The slice takes a request at this edge. Driven from registers, never from ``req_valid``.
   * - ``req_op``
     - 2
     - in
     - ``clk``
     - 0 READ, 1 WRITE, 2 PROBE. The value 3 is reserved and must not be sent.
   * - ``req_addr``
     - 33
     - in
     - ``clk``
     - Byte address bits [37:5]. Bit 5 selects the beat of a WRITE.
   * - ``req_id``
     - 8
     - in
     - ``clk``
     - Returned with the response or acknowledge.
   * - ``req_wdata``
     - 256
     - in
     - ``clk``
     - WRITE data, byte i in bits [8i+7:8i].
   * - ``req_wstrb``
     - 32
     - in
     - ``clk``
     - WRITE byte strobes, bit i for byte i.
   * - ``rsp_valid``
     - 1
     - out
     - ``clk``
     - A READ beat is offered.
   * - ``rsp_ready``
     - 1
     - in
     - ``clk``
     - The requester takes the beat.
   * - ``rsp_id``
     - 8
     - out
     - ``clk``
     - The READ's ``req_id``.
   * - ``rsp_data``
     - 256
     - out
     - ``clk``
     - Beat data, byte i of the beat in bits [8i+7:8i].
   * - ``rsp_last``
     - 1
     - out
     - ``clk``
     - 0 on beat 0 (bytes 0 to 31), 1 on beat 1 (bytes 32 to 63).
   * - ``rsp_err``
     - 1
     - out
     - ``clk``
     - The beat holds a word that is uncorrectable or poisoned, or the READ is given the error answer of an
       uncorrectable tag error (see Errors and poison).
   * - ``ack_valid``
     - 1
     - out
     - ``clk``
     - An acknowledge of a WRITE or PROBE is offered.
   * - ``ack_ready``
     - 1
     - in
     - ``clk``
     - The requester takes the acknowledge.
   * - ``ack_id``
     - 8
     - out
     - ``clk``
     - The request's ``req_id``.
   * - ``ack_hit``
     - 1
     - out
     - ``clk``
     - The line was present at the request's lookup (see Acknowledges).
   * - ``ack_dirty``
     - 1
     - out
     - ``clk``
     - The line was dirty before the request. 0 when ``ack_hit`` is 0.
   * - ``ack_err``
     - 1
     - out
     - ``clk``
     - The lookup met an uncorrectable tag error.
   * - ``mem_rd_valid``
     - 1
     - out
     - ``clk``
     - A fill request is offered.
   * - ``mem_rd_ready``
     - 1
     - in
     - ``clk``
     - Memory takes the fill request.
   * - ``mem_rd_addr``
     - 32
     - out
     - ``clk``
     - Line address, byte address bits [37:6].
   * - ``mem_rd_id``
     - 4
     - out
     - ``clk``
     - Fill tag {partition[1:0], buffer line[1:0]}. The buffer line is 0, 1 or 2.
   * - ``mem_fill_valid``
     - 1
     - in
     - ``clk``
     - A fill beat is offered.
   * - ``mem_fill_ready``
     - 1
     - out
     - ``clk``
     - The slice takes the beat. High whenever the core is out of reset, also while the tags are cleared.
   * - ``mem_fill_id``
     - 4
     - in
     - ``clk``
     - The ``mem_rd_id`` of the request being answered.
   * - ``mem_fill_data``
     - 256
     - in
     - ``clk``
     - Beat data, byte order as ``rsp_data``.
   * - ``mem_fill_err``
     - 1
     - in
     - ``clk``
     - The beat is poisoned.
   * - ``mem_fill_last``
     - 1
     - in
     - ``clk``
     - 0 on beat 0, 1 on beat 1.
   * - ``mem_wb_valid``
     - 1
     - out
     - ``clk``
     - A write-back beat is offered.
   * - ``mem_wb_ready``
     - 1
     - in
     - ``clk``
     - Memory takes the beat.
   * - ``mem_wb_addr``
     - 32
     - out
     - ``clk``
     - Line address, the same on both beats.
   * - ``mem_wb_data``
     - 256
     - out
     - ``clk``
     - Beat data, byte order as ``rsp_data``.
   * - ``mem_wb_err``
     - 1
     - out
     - ``clk``
     - The beat holds a word that is uncorrectable or poisoned.
   * - ``mem_wb_last``
     - 1
     - out
     - ``clk``
     - 0 on beat 0, 1 on beat 1.
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``
     - 1, 12, 2, 1, 3, 32, 1
     - in
     - ``hclk``
     - AHB-Lite subordinate inputs.
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - 32, 1, 1
     - out
     - ``hclk``
     - AHB-Lite subordinate outputs. ``hresp`` is always 0 (OKAY). ``hreadyout`` is high except for the wait
       states of a transfer taken during a register reset (see Resets).
   * - ``ret_req``
     - 16
     - out
     - ``clk``
     - Retention request, bit 4p+g for row group g of data partition p.
   * - ``scan_en``
     - 1
     - in
     - both
     - Shift enable. Held low in functional operation.
   * - ``scan_in``
     - 24
     - in
     - both
     - Scan chain inputs (see Scan).
   * - ``scan_out``
     - 24
     - out
     - both
     - Scan chain outputs, 0 in RTL.

Every valid/ready port transfers at a rising edge at which both are high. An output valid of the slice stays high
with its payload unchanged until it is taken, and payloads carry no meaning while valid is low. The slice does
not need an input valid to stay high until it is taken. No ready of the slice depends on the matching valid in
the same cycle.

Addressing
----------

The line address is ``addr[37:6]``. The set is hashed so that line-interleaved slices use all 128 sets::

   set = addr[12:6] ^ addr[19:13]
   tag = addr[37:13]

The interconnect selects the slice with ``addr[11:6]`` (64 slices, consecutive lines on consecutive slices). The
slice never checks these bits and serves every address it is sent. The row group of a line is ``set[6:5]`` of the
hashed set, so each group holds 32 sets. Data partition p holds ways 4p to 4p+3, so the partition of a line is
known only after its lookup.

Byte b of a line (0 to 63) is byte ``b % 32`` of beat ``b / 32``. A 64-bit word w of a line (0 to 7) is bytes
8w to 8w+7, so words 0 to 3 are in beat 0 and words 4 to 7 in beat 1.

Requests
--------

A READ returns the whole line as two beats, beat 0 then beat 1, whatever ``req_addr[5]`` is. A WRITE carries one
beat, selected by ``req_addr[5]``, and writes the bytes whose strobes are set. A WRITE that misses allocates the
line, fetches it and merges into it, so a WRITE always leaves the line present and dirty, also with no strobe
set. A PROBE is a lookup of the tags only. It reports whether the line is present and dirty, and never allocates,
wakes a row group, reads or writes data, or changes replacement or decay state.

``req_ready`` is low while the core is in reset, during the clearing of the tags after reset, while the 8-entry
ingress queue is full and while none of the 16 write-buffer slots is free, and high otherwise. A slot is held from
the handshake of a WRITE until its data has been merged, and ``req_ready`` waits for a free slot whatever the next
request is.

Responses
~~~~~~~~~

Each READ is answered by exactly two beats on ``rsp_``, beat 0 with ``rsp_last`` low and then beat 1 with
``rsp_last`` high. The beats of two READs never interleave, and with ``rsp_ready`` high the two beats of a READ
are on consecutive cycles. ``rsp_err`` is given per beat.

Acknowledges
~~~~~~~~~~~~

Each WRITE and each PROBE is answered by exactly one acknowledge on ``ack_``. ``ack_hit`` is 1 when the line was
present and filled at the lookup that answered the request. It is 0 when the request missed, or when it found its
line still being fetched and waited for that fill. ``ack_dirty`` is the line's dirty bit before the request when
``ack_hit`` is 1, and 0 otherwise. A WRITE is acknowledged once its merge is scheduled, before the data array is
written, so ``ack_err`` reports only tag errors. A data error found while merging is counted and kept in the line
(see Errors and poison). ``ack_hit`` and ``ack_dirty`` keep their meaning when ``ack_err`` is 1, so they report a
hit on the line's own clean entry beside an uncorrectable one.

Ordering
~~~~~~~~

Requests to one line take effect in the order of their handshakes. A READ returns the line as left by every older
request to that line and by no younger one. The READs to one line are answered on ``rsp_`` in arrival order, and
the WRITEs and PROBEs to one line are acknowledged on ``ack_`` in arrival order. The order between the ``rsp_`` and
``ack_`` ports is free, so a WRITE can be acknowledged before an older READ of the same line is answered. Requests
to different lines complete in any order. The slice never compares ids, so this holds also for requests that share
an id. A requester that must tell answers apart uses distinct ids for its outstanding requests.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

Latencies count rising edges of ``clk`` from the handshake edge E0 (the edge at which ``req_valid`` and
``req_ready`` are both high) to the edge En whose register drives the output high. The output is high from
just after En, so a testbench that samples at rising edges first samples it high at E(n+1).

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Case, without contention
     - Edge of first ``valid``
     - Second beat
   * - READ hit, row group awake
     - E8 (8 cycles)
     - E9
   * - READ hit, row group in retention
     - E8, bound E9 (at most 9 cycles)
     - one cycle after beat 0
   * - WRITE or PROBE hit, acknowledge
     - E4 (4 cycles)
     - 

Without contention means that the ingress queue holds no older request, no operation to the same set was issued
in the three cycles before, no READ was issued in the cycle before, the bank of the line has no access scheduled
in the same cycle, no tag write or fill write takes the issue cycle, and ``rsp_ready`` and ``ack_ready`` are high.

The slice takes one lookup and returns one response beat per cycle when the traffic meets these conditions:

- every request hits, and at most half are READs with no two READs on consecutive handshakes
- the handshakes of two requests to one set are at least four cycles apart
- no bank (partition and ``way[1]``) is accessed in more than half of the cycles
- ``rsp_ready`` and ``ack_ready`` stay high

Measured over a window of such traffic, at least 950 requests are taken and 950 response beats are given per
1,000 cycles.

Memory side
-----------

A miss sends one fill request on ``mem_rd_`` with the line address and a fill tag. Memory answers each request
with two beats on ``mem_fill_`` carrying the same tag, beat 0 with ``mem_fill_last`` low and then beat 1 with it
high on the next cycle. Fills of different requests may return in
any order. At most 12 fills are outstanding, and a tag is not reused until its fill has arrived.

A dirty victim is written back on ``mem_wb_`` as beat 0 and then beat 1, with no beat of another write-back
between them. Clean victims are dropped. A write-back is accepted when its beat 1 is taken. The memory side must
meet these rules, and the slice relies on them:

- it accepts write-backs without waiting for any fill request or fill
- a fill request for a line that follows the acceptance of a write-back of the same line returns the written-back
  data
- it returns every fill and accepts every write-back within bounded time
- it shares the core reset, and forgets every outstanding fill and write-back when ``rst_n`` is low

The slice sends a fill request for a line only after every write-back of that line has been accepted. The order
of fill requests and write-backs of different lines is free.

Errors and poison
-----------------

Every 64-bit data word is stored with eight check bits of a Hsiao (72,64) SEC-DED code. In a codeword, bits 0 to
63 are the data bits of the word and bits 64 to 71 its check bits 0 to 7. Each tag entry (25-bit tag and a valid
bit) is stored with six check bits, 32 bits in all.

A word is poisoned when it is stored with its computed check byte XOR 8'h7F. It then decodes as uncorrectable,
and so it does after any further single bit flip. A word is stored poisoned when it arrived in a fill beat with
``mem_fill_err`` set (all four words of the beat), or when a WRITE merges into it while it is uncorrectable and
does not write all eight of its bytes. A word whose eight bytes are all written by a merge is stored clean. The
slice never returns or writes back a poisoned or uncorrectable word as good data. A beat that holds one is given
with ``rsp_err`` or ``mem_wb_err`` set, and the other words of that beat are correct. A corrected word is returned
and written back corrected. The data array is not scrubbed, so a corrected word is corrected and counted again at
every read until the line is written.

Each data row read (for a READ, a merge or an eviction) counts one event: uncorrectable when any of its eight
words is uncorrectable or poisoned, otherwise corrected when any word was corrected. A poisoned word therefore
counts as uncorrectable at each read, because the slice cannot tell it from a failed one.

Each lookup counts one tag event when any of the sixteen entries of its set is in error. A correctable tag error
costs the request one replay, in which the entry is corrected before comparing and written back corrected, so a
stuck bit slows every lookup of its set but never stops it. An uncorrectable tag error invalidates the entry
without write-back, so any dirty data it held is lost, and the request reports it. A READ that hits another way of
the set is answered from that way as usual. A READ that hits no other way gets two beats whose ``rsp_err`` is set
and whose data must not be checked, and it does not allocate. A WRITE or PROBE is acknowledged with ``ack_err`` set.
The WRITE itself still takes effect: it merges on a hit elsewhere, or allocates and merges after the fill. When
the request's own line is still being fetched, the entry held no data, and the request waits for that fetch as
under Where requests meet. A READ then returns the fetched line without ``rsp_err``, and a WRITE or PROBE is
still acknowledged with ``ack_err`` set. A lookup that finds both kinds counts one uncorrectable event. A request
that is squashed and issued again for another reason can count the same error again, so tests that check exact
counts keep such requests apart.

ECC_COUNT counts every event, also when a tag and a data event fall in one cycle. ECC_ADDR records the line address
of the last event. For a data event this is the line read. For a corrected tag event it is the line held in the
corrected entry (the lowest way in error), and for an uncorrectable tag event the line of the request whose lookup
found it. When two events fall in one cycle, which one is recorded is free.

Retention
---------

Every line has a decay counter that a READ or WRITE hit or a fill clears. When CTRL.decay_enable is set, a sweep
visits the sets in order, one set every DECAY_TICK cycles, and increments the counters of its lines up to 15. A
line is decayed when its counter is 15 or the line is invalid, so a line not touched for 15 visits of its set (15
passes of 128 x DECAY_TICK cycles) is decayed. When the sweep ends its visit of the 32 sets of group g and all 128
lines of partition p in group g are decayed, the group is marked decayed for that partition. A READ or WRITE hit or
a fill to the partition and group removes the mark. A hit or fill whose counter clear meets the sweep's write of
another set leaves that counter as it was, so a group can be marked as early as the end of its next visit after it.

``ret_req[4p+g]`` is high while all of these hold:

- group g is marked decayed for partition p
- CTRL.retention_enable is set
- no READ, WRITE or fill write to group g is between its issue and its data access, unless it is known to go to
  another partition
- partition p holds no merged row of group g that is still to be written
- in the ECO revision, no buffer line of partition p holds a fill or an eviction for group g

With the first two true, the bit rises within 8 cycles after the end of the sweep's visit of the group, which comes
within one pass (128 x DECAY_TICK cycles). Clearing CTRL.decay_enable stops the sweep and keeps the marks, so
groups already marked keep sleeping until they are hit. Clearing CTRL.retention_enable drops every bit within 8
cycles after the value reaches the core, and setting it again raises the bits of marked groups within the same 8
cycles, without waiting for the sweep. A core reset clears every counter and mark. All lines are then invalid, so
every group is marked at the end of its first visit.

Every READ, WRITE (also when replayed or reissued after a fill) and every fill write wakes its row group in all
four partitions at issue, because the way is not yet known. For a READ or WRITE to group g taken at E0 without
contention (see Latency and throughput), the four bits ``ret_req[4p+g]`` are low when sampled at E5 and E6. The
bits of the partitions that do not hold the line are sampled high again from E7 when the conditions above hold.
Every data macro access to group g of partition p takes place at least one cycle after ``ret_req[4p+g]`` fell at
the pin, and the bit stays low until the access is done. The SRAM wrappers assert this in simulation. A PROBE
sends no wake and leaves ``ret_req`` unchanged. A wake and a sleep of one group in one cycle resolve as a wake.

Revisions
~~~~~~~~~

The slice ships in a base revision and an ECO revision, which differ only in ``ret_req``. A miss takes one buffer
line in the partition of its victim way for the fill, and a second one for the eviction when the victim is dirty.
Both lines serve the miss's set, so both hold its row group. The lines are taken two edges after the miss's lookup,
at E5 for a miss taken at E0 without contention. The fill's line is released when the fill is written into the
data array, and the eviction's line when its write-back has been accepted. A core reset releases every line, and
no other event takes or releases one.

In the base revision the lines do not keep the group awake. The group may enter retention while the fill is
outstanding, and the fill write wakes it again when it issues. In the ECO revision a line holds its group awake in
its partition from the miss until its release, so memory latency and write-back back-pressure keep the group out of
retention.

The table gives bit 4p+g, where p is the partition of the victim way and g the group of the miss's set. Edges are
those of the register that drives ``ret_req``, counted as under Latency and throughput.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Event
     - Base revision
     - ECO revision
   * - A READ or WRITE miss taken at E0 without contention
     - Low from E3 to E5. While the fill is outstanding the bit is high again from E6, or from E8 when the victim
       is dirty, whenever the conditions above hold.
     - Low from E3 until its line, or both lines with a dirty victim, are released, and after the last release as
       in the rows below.
   * - The fill written into the data array by an operation issued at E1'
     - Low from E3'. The fill removes the group's mark in partition p, so the bit stays low until a sweep marks the
       group again.
     - As in the base revision.
   * - The write-back accepted, its beat 1 taken on ``mem_wb_`` at edge X
     - No effect.
     - The eviction's hold ends. When the fill's line is already released, the bit is low up to X+2 and may rise
       from X+3.
   * - The write-back waiting while ``mem_wb_ready`` is low
     - No effect.
     - Low for as long as the write-back waits.
   * - A core reset
     - Low during the reset.
     - Low during the reset. No line is held after it.

In the ECO revision, a wake of group g and the end of a line's hold in one cycle resolve as a wake, so the bit
stays low as for the wake alone. A miss that takes a line for group g while another line of g is released keeps
the bit low. Clearing CTRL.retention_enable drops the bit whatever the lines hold. Setting it raises the bit of a
marked group only once no line of its partition holds that group.

Registers
---------

The registers are 32 bits wide in the ``hclk`` domain. Every access acts as a word access whatever ``hsize`` is,
and ``haddr[1:0]`` is ignored. A transfer is taken when ``hsel``, ``hready`` and ``htrans[1]`` are high. Outside a
register reset every transfer completes with zero wait states, and every transfer gets an OKAY response. Read data
is given in the data phase. Unmapped offsets read 0 and ignore writes, and bits not listed read 0.

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 13 57

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x51C0_0100
     - [31:0] identification value
   * - 0x04
     - CTRL
     - RW
     - 0x0000_0000
     - [0] decay_enable, [1] retention_enable
   * - 0x08
     - DECAY_TICK
     - RW
     - 0x0000_0400
     - [15:0] core cycles per sweep step (1024 at reset). A write of 0 stores 1.
   * - 0x0C
     - RET_STATUS
     - RO
     - 0x0000_0000
     - [15:0] ``ret_req`` as last returned from the core
   * - 0x10
     - ECC_COUNT
     - RW1C
     - 0x0000_0000
     - [15:0] corrected events, [31:16] uncorrectable events, each saturating at 0xFFFF. Writing 1 to bit 0 clears
       the corrected count, to bit 16 the uncorrectable count.
   * - 0x14
     - ECC_ADDR
     - RO
     - 0x0000_0000
     - [31:0] line address ``addr[37:6]`` of the last error event
   * - 0x18
     - ECC_INJECT
     - RW
     - 0x0000_0000
     - [0] arm, [1] target (0 tag, 1 data), [2] double, [3] persistent, [6:4] word (data only), [14:8] bit

CTRL, DECAY_TICK and ECC_INJECT are held in the ``hclk`` domain and copied to the core. RET_STATUS, ECC_COUNT,
ECC_ADDR and the arm bit of ECC_INJECT read copies of core-domain values, which the core sends continuously.
ECC_COUNT clears travel to the core. Each crossing completes within 20 ``hclk`` cycles of the write or of the
change in the core. These bounds hold at any phase between the clocks and for any ``hclk`` that is no faster than
``clk``. A read that follows a write returns the written value at once, except for the arm bit and the fields that
come from the core. The counts and the error address are kept in the core domain. An error event close to a
clear can be counted before or after it.

Error injection
~~~~~~~~~~~~~~~

Setting arm makes the next write of the chosen kind, issued after the value reaches the core, store a flipped
bit. With target data, this is the next merge of a WRITE or the next fill written into the data array. Word w of
the line (0 to 7) is stored with codeword bit b flipped (0 to 71), and also bit (b + 1) mod 72 when double is set.
When that write stores word w poisoned (see Errors and poison), the word is stored poisoned without the flips,
because two more flips can turn the poison syndrome into that of a single-bit error, and the injection is used all
the same. With target tag, this is the next tag write that stores an entry valid, either an allocation or a
corrected pass that writes back a corrected entry that is valid. The allocated entry, or else the lowest such
corrected entry, is stored with bit b flipped (0 to 31), and also bit (b + 1) mod 32 when double is set. An entry
that a corrected pass invalidates because it was uncorrectable is written without the flips, and a corrected pass
that keeps no corrected entry valid does not use the injection. Other values of bit are reserved. When the
injection is used, the core clears arm unless persistent is set, and arm then reads 0. With persistent set, every
write of the chosen kind is injected until arm is written 0. Every write of ECC_INJECT with arm set arms a new
injection with the written fields, also when arm already reads 1 or a persistent injection was in use.

A single flip reads back as one corrected event, and a double flip as one uncorrectable event, at every read of
the word or lookup of the set. A persistent tag injection makes the flipped bit come back at every write-back of
the corrected entry, which models a stuck bit.

Resets
------

``rst_n`` and ``hresetn`` each clear a two-flop synchronizer in their own domain as soon as the pin falls, and the
synchronizer takes the release through its two flops. Every other flop resets synchronously from the synchronizer's
output. A reset therefore holds the domain from the moment the pin falls, and the logic runs again from the second
edge after the first edge that samples the pin high. Hold each pin low for at least 4 cycles of its clock. A
transfer whose handshake edge comes after the pin falls is lost with the reset.

A core reset alone invalidates every line without write-back, so dirty data is lost. It drops every accepted
request that has not been answered, every queued response and acknowledge, and every outstanding fill request,
fill and write-back. It clears every ``ret_req`` bit, decay counter, mark, error count and the error address.
After it ends, the tags are cleared in 128 cycles and ``req_ready`` rises within 140 cycles after the first edge
that samples ``rst_n`` high. A request taken at the first edge with ``req_ready`` high is served normally. The
register block sends every register to the core again when a core reset ends, so CTRL, DECAY_TICK and the
fields of ECC_INJECT keep their written values. Until the register block first sends the registers after a core
reset, which needs ``hclk`` running, the core uses their reset values. The arm bit is not sent again, so a core
reset disarms the injection and arm reads 0 once the core's status has crossed.

A register reset alone returns every register of the ``hclk`` domain to its reset value. The core goes on with its
copies during the reset, and takes the reset values (retention and decay disabled, DECAY_TICK 1024, injection
disarmed) when the register block sends every register again after the reset ends. The counts and the error
address are kept and read back once the core sends them again. The first AHB transfer whose address phase is at
or after the second ``hclk`` edge after the first edge that samples ``hresetn`` high is served with no wait
state. A transfer whose address phase comes while the register block is still in reset gets two wait states and
an OKAY response. It acts on the registers as they stand at the end of its data phase, so a write is lost when
the reset still holds then.

A register write that races a core reset is never lost, except for the arm bit of ECC_INJECT. It reaches the
core by the crossing or by the resend after the reset. An arm written close to a core reset can be lost with it,
so an injection is armed after the reset has ended.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port
     - While the logic behind it is in reset
   * - ``req_ready``
     - Low during a core reset and until the tags are cleared.
   * - ``rsp_valid``, ``ack_valid``
     - Low during a core reset.
   * - ``mem_rd_valid``, ``mem_wb_valid``
     - Low during a core reset.
   * - ``mem_fill_ready``
     - Low during a core reset.
   * - ``ret_req``
     - All bits low during a core reset.
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - ``hresp`` 0. ``hreadyout`` high, except for two wait states on a transfer taken during the reset, which
       is ignored if the reset still holds at the end of its data phase.

Scan
----

The design has 24 scan chains. Chains 0 to 2 are in the top's ``clk`` domain and chain 3 in its ``hclk`` domain.
Chains 4 to 7 are in the tag partition, 8 to 11 in data partition 0, 12 to 15 in data partition 1, 16 to 19 in
data partition 2 and 20 to 23 in data partition 3. No chain mixes clock domains. In shift mode both clocks run at
10 ns with ``scan_en`` high. ``scan_en`` also enables every clock gate. In the RTL the chains are not stitched, so
``scan_in`` is unused and ``scan_out`` is 0.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Meeting
     - Outcome
   * - Same line
     - Effects, responses and acknowledges in arrival order, as under Ordering. A READ after a WRITE of the line
       returns the written bytes, even before they reach the data array.
   * - Same line while it is being fetched
     - Up to two requests wait on the fetch and are served after it in arrival order, with ``ack_hit`` 0. A third
       request to the line stops the ingress queue until the fetch completes. This holds also when the line's tag
       entry was found uncorrectable and invalidated before the fill, so a line has one fill request outstanding
       at a time and a waiting READ gets no error answer. The oldest request then fetches the line again, as in
       the buffer-lines row, and the waiting requests follow it.
   * - Same line while its write-back is pending
     - Every request to the line (READ, WRITE or PROBE) stops the ingress queue until the write-back is accepted.
       A READ or WRITE then misses and fetches the written-back data, and a PROBE is acknowledged with ``ack_hit``
       0.
   * - Same set, different lines
     - The later request issues at least four cycles after the earlier one. The order of their completions is
       free, and replacement follows issue order.
   * - Same bank and row
     - One row holds one line, so this is the same line, or an eviction read and a later fill write of the reused
       row, which are in that order.
   * - Same bank, different rows
     - One access per bank per cycle. A request that finds its bank's cycle taken is issued again with every
       younger one, at a cost in latency only.
   * - Buffer lines (three per partition)
     - A miss needs one free line in its victim's partition, two when the victim is dirty. Without them the miss
       and every younger request wait until a fill is written or a write-back is accepted. A request that misses
       again after its fetch, because the line's tag entry was found uncorrectable, fetches again with the same
       ``mem_rd_id`` and needs no other line.
   * - Response and ack queues (16 entries each)
     - A READ reserves two response entries and a WRITE or PROBE one ack entry at issue. When they are not free
       the request and every younger one wait, so a held ``rsp_ready`` also stops PROBEs behind a READ. Nothing is
       dropped.
   * - Row group in retention
     - A READ or WRITE wakes it and is served with the latency above. A PROBE is served from the tags and leaves
       it asleep.
   * - Register write and core reset
     - The written value reaches the core, at the latest by the resend after the reset. An arm of ECC_INJECT can
       be lost.
   * - Injection arm and writes
     - The first write of the chosen kind that issues after arm reaches the core takes it. Which one that is, among
       writes close to the arm, is free.
