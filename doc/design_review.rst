Abbeyleix-SLC design review
===========================

The plan was reviewed before design work by working concrete cases through it. Rows O, E and B come from the
first reading (ordinary operation, limits and errors, budgets), rows S from a second reading of the amended plan,
row C from the timing of the request crossing and row F from the message model. Every fix is in the Abbeyleix-SLC
implementation specification and, where it shows at the ports, in the Abbeyleix-SLC interface specification.

The top-level testbench has fifteen runs: ``test=workload``, ``test=misses`` (seeds 1 and 2), ``test=ecc``,
``test=retention``, ``test=reset_core``, ``test=reset_fabric``, ``test=registers``, ``test=review``,
``test=reissue``, ``test=reissue_pair``, ``test=second_miss_wr``, ``test=second_miss_ww``, ``test=line_holds`` and
``test=line_resets``. All fifteen pass at the latest commit. The message, pipeline and reissue models pass, with the
states and run times given in Protocol models, section Results. The layout runs are named by their records in Runs.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - O1
     - A reissued miss and a new miss to the same set both read the same tag pair before either writes it. The
       second write puts back a stale tag, so one line is lost and another is aliased. The same-set hold applied
       only to the ingress head.
     - serious
     - Every issue source waits while an operation to the same set is in L1 to L3 (issue rule 1).
     - Pipeline model, and ``test=review`` (a reissue racing a same-set miss, both lines stay present). Both
       pass.
   * - O2
     - With ``ack_ready`` low, PROBEs keep reaching L3 at one per cycle and make acknowledges that have no room.
     - serious
     - WRITE and PROBE take one of 16 acknowledge credits at issue, and a squash returns it (issue rule 9).
     - ``test=misses`` (``ack_ready`` held low under WRITEs and PROBEs, then ``rsp_ready`` under READs). Passes.
   * - O3
     - The WRITE of the second beat of a missing line waits at the head for a whole memory round trip, and every
       younger request waits behind it.
     - serious
     - Requests to a line in the miss table are parked on its entry, two per entry, and reissued in order after
       the fill (issue rule 7).
     - ``test=misses`` (two requests parked on a line being fetched, a third waiting for the fill). Passes.
   * - O4
     - A pending merge squashed every close follower to its row, which issue rule 1 already orders, so full-line
       writes ran at a quarter of the rate.
     - serious
     - Merged rows go through bank write registers with one bypass (issue rules 3 and 4). See also S1.
     - Pipeline model, ``test=review`` (one line written beat after beat, then read) and ``test=workload`` (WRITE
       hits in a mix at 1,000 lookups per 1,000 cycles). All pass. The rate of back-to-back beat writes to one
       line is not measured.
   * - O5
     - A mix of half READs stayed below one lookup per cycle. The first write of a clean line cost a tag-write
       bubble, and write-backs at a fixed offset collided with later reads.
     - serious
     - Dirty bits moved to a flop array, and the freed bit widened the tag to 25 bits. A dirty victim is read in
       the miss's own slot, so write-backs take no slot of their own.
     - ``test=workload``: 1,000 lookups and 1,000 beats per 1,000 cycles against at least 950 each. Passes.
   * - E1
     - A dirty victim with an uncorrectable word was written back as good data, a merge re-encoded a bad word as
       good, and a fill could not report a memory error.
     - serious
     - ``err`` on every ``mem_fill_`` and ``mem_wb_`` beat, and bad words are stored poisoned (see S4 for the
       encoding).
     - ``test=ecc`` (double-bit error in a dirty victim, merges over an uncorrectable word, poisoned fill partly
       written over). Passes.
   * - E2
     - The acknowledge queue overflows, as in O2.
     - serious
     - As O2.
     - As O2.
   * - E3
     - A stuck tag bit gives a correctable error at every lookup of its set. Correction and replay repeat for ever
       and the slice hangs.
     - serious
     - One replay in corrected mode, whose L3 corrects the words before comparing (issue rule 5).
     - ``test=ecc`` (persistent tag injection, which returns at every write of the entry, and every lookup of the
       set completes). Passes.
   * - E4
     - With all three buffer lines of a partition taken, a miss and its followers are squashed in every cycle,
       and the fill pseudo-op that would free a line never issues.
     - serious
     - Fill pseudo-ops issue first, and a miss without a buffer line waits at the head until its partition frees
       one (issue rules 1 and 6).
     - Pipeline model (deadlock), and ``test=misses`` (fills held off until every buffer line is taken). Both
       pass.
   * - E5
     - The data partition did not know which row group each buffer line serves, so the ECO could not gate
       retention within its two flops and frozen pins.
     - serious
     - The allocation command carries set, way and victim tag, and each buffer line keeps them with its kind and
       a busy flag.
     - ``test=retention`` on the ECO revision and the ECO's frozen-pin check. Not run, because the ECO revision
       is not built yet.
   * - E6
     - A core reset alone left the core's copies of CTRL and DECAY_TICK at their reset values while the registers
       still read as written.
     - serious
     - The end of either reset makes the register block send every register again.
     - ``test=reset_core`` (CTRL and DECAY_TICK set, ``rst_n`` pulsed alone in mid-traffic, empty groups sleep
       with the short tick afterwards). Passes.
   * - B1
     - Output budgets taken against the clock pin came out 208 to 384 ps short at 430 to 550 ps of insertion.
     - partly valid
     - Port budgets count from the mean clock arrival, so insertion is not taken from them. What stands is kept:
       port registers within 34 ps of their level's mean, 120 ps of skew in every cross-level budget, ``ret_req``
       registered again beside its pins, and a trial top clock tree with the first placement. The smaller die
       proposed was not taken, because two rows of partitions at 62% and the 1.4:1 outline set it.
     - Clock trees of r05: port registers within -4.6 to +28.5 ps (data), -4.1 to +21.4 ps (tag) and -11 to +15
       ps (top) of the mean, which passes. The partitions' clock pins arrive at 305 to 321 ps, 5 to 21 ps over
       the top's share. In the sign-off runs of r13 the port registers stand within 21.9 ps (data), 8.4 ps (tag)
       and 20.3 ps (top) of their level's mean, and flat timing finds no failing path, ports included.
   * - B2
     - ``u_tag``, as tall as the spine, closed its west end, so 613 west-edge nets and the clock trunk had no way
       past it.
     - serious
     - A west column holds the request-side registers at the spine's west end and ``u_tag`` north of them, and
       the data partitions stand two by two around the spine.
     - Global route of the top in r05. The spine, overflowing at 36 um, is now derived from the 1,765 nets that
       cross it (65.1 um), and 341 edges still overflow, which is open.
   * - B3
     - Continuous hits clear a counter in every cycle, so the sweep's write never finds the port free.
     - minor
     - The sweep's write has priority, and a clear to another set in that cycle is dropped, which only makes the
       line look older.
     - ``test=retention`` (sustained hits to one group, untouched groups asleep at least 90% of the time).
       Passes.
   * - S1
     - Four WRITE hits to one bank in consecutive cycles all find its single write register empty at L3. The
       second merged row arrives before the first can be written and replaces it, and a READ in the slot has the
       same effect.
     - serious
     - Three write registers per bank, counted as taken from a merge's L3 until the row is written. A merge is
       squashed only when all three are taken, and a read takes the newest matching row.
     - Pipeline model, and ``test=review`` (four close WRITE hits to one bank with a READ among them, and one bank
       crowded so that reads meet rows in each write register). Both pass.
   * - S2
     - A READ replayed in corrected mode returns its beats one cycle late, on the same cycle as the next READ's
       beat from another partition, and the ORed bus returns a mix as good data. Its bank access also moves into
       the next operation's slot.
     - serious
     - Nothing issues in the cycle after a corrected-mode request, which counts as issued one cycle later for its
       slot, its beats, its write-buffer read and the READ spacing.
     - Pipeline model, and ``test=review`` (a READ replayed for a tag correction beside a READ of another set and
       partition, at gaps of 0 to 3 requests). Both pass.
   * - S3
     - A READ whose fill is complete cannot reissue because a READ issued in the cycle before. A younger WRITE to
       the same line issues from the head, finds the miss entry already freed by the fill and merges first, so the
       READ returns the younger data.
     - serious
     - The ingress head waits while a completed miss, or a request parked on it, to the same set still waits to
       be reissued.
     - Pipeline model with three requests, searched to a depth of 48 (without the hold it fails in 458,809
       states), and ``test=review`` (a younger WRITE behind an older READ miss of one line, at every offset to
       the fill). Both pass.
   * - S4
     - A single fixed check byte does not poison every word. The syndrome depends on the data, so about 28% of
       random poisoned words read as clean or as corrected.
     - serious
     - A poisoned word is stored with its computed check byte XOR 8'h7F. The Hsiao code has odd-weight columns, so
       this weight-7 syndrome, and any single flip on top of it, decodes as uncorrectable.
     - ``test=review`` (fills of random data with ``err``, and poisoned words in dirty victims, with ``rsp_err``
       and ``mem_wb_err`` checked on every beat) and ``test=ecc``. Both pass.
   * - S5
     - Light traffic to one partition keeps decayed row groups awake in all four, because every sweep visit
       sees a request to the group and every READ wakes all four partitions.
     - serious
     - A decayed flag for each partition and group, cleared by a hit or fill there. While it is set, the group
       sleeps whenever no operation to it is between issue and its bank access.
     - ``test=retention`` (rare READs to partition 0 in group 0, the other partitions' group 0 asleep at least
       80% of the time, 99% for partition 3). Passes.
   * - S6
     - With slices selected by ``addr[11:6]``, a set index of ``addr[12:6]`` uses 2 of the 128 sets, so the 8 MB
       cache holds 128 KB. Block tests that drive all addresses do not see it.
     - serious
     - The set is ``addr[12:6] ^ addr[19:13]``, the victim address is recovered from set and tag, and the slice
       selection is stated in the interface specification.
     - ``test=review`` (256 lines with one fixed ``addr[11:6]`` filled, then all hit). Passes.
   * - C1
     - Issue at L1 needed the top's ingress queue to address the tag macros across the partition boundary in one
       cycle. With every partition port registered on both sides this costs one more stage, and the read hit no
       longer meets 8 cycles.
     - serious
     - The control part of the ingress queue lives in ``u_tag`` and captures the request straight from the top's
       pins. The top keeps only the write data, in a write buffer, and ANDs its slot-free flop into
       ``req_ready``.
     - ``test=workload`` (quiet read hit, first beat at 8 cycles), which passes. The tag's placement in r04 left
       no failing path from the request pins or to ``req_ready``. The top's sign-off run of r13 meets setup
       (+0.7 ps) and hold (+6.9 ps) at every corner.
   * - F1
     - READ A and then WRITE B to one line both miss. After the fill, A's beats wait in the response queue and
       B's acknowledge in the ack queue. A requester that takes the acknowledge first sees B answered before the
       older A, so arrival order cannot hold across the two ports.
     - minor
     - The interface specification keeps arrival order per port and by value. A READ returns the data of every
       older WRITE to its line and of no younger one, and the order between ``rsp_`` and ``ack_`` is free.
     - Message model, which checks order as each answer enters its queue, and the scoreboard of every bench run,
       which checks per-port order and data by value. All pass.

Retention ECO
-------------

The retention ECO (Abbeyleix-SLC implementation specification, section Retention ECO, and the Revisions table of the
Abbeyleix-SLC interface specification) was reviewed in the same way, by cases worked edge by edge through both
revisions. Rows R1 to R7 list its findings, whose fixes are in those two sections and in issue rules 8 and 10. Row
R8 is a fault of the RTL found while R1 was checked against it, and row R9 one that the protocol models found
(Protocol models, findings 5 and 6). Both are fixed in the RTL. The data partition's
testbench runs on the ECO revision's RTL copy. The ECO stage, its equivalence and its sign-off runs are planned and
have not run.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A tag injection with a double flip is stored by a miss's allocation, so the entry of the way being filled is
       uncorrectable when the fill pseudo-op reads its set. The plan said neither whether the pseudo-op is
       squashed, replayed or writes, nor that the reissued requests may miss. A dropped pseudo-op would leave its
       buffer line busy for good, and in the ECO revision hold its group awake until a core reset.
     - medium
     - The RTL checks no tag in a fill pseudo-op and never squashes one at its own L3, so it writes the row and
       frees its line whatever the tags hold. The reissued request meets the error under rule 5. Issue rules 8 and
       10 now state this for both revisions.
     - ``test=ecc`` on the base revision (a READ and a WRITE whose own allocation stores the double flip, and one
       more such entry). Passes. On the ECO revision, ``make bench-data-eco`` checks that each FILL command ends
       its line's hold, and passes. The top-level testbench has no ECO run.
   * - R2
     - No test of the ECO revision was planned. A patch without the allocation term leaves the group unheld at
       C+1, so ``ret_req`` could rise at E6 while the line is busy and no test would see it. A testbench that
       checks the base revision's row would fail a correct ECO revision.
     - medium
     - The data partition's testbench takes the revision as a parameter and checks ``ret_req`` by the rule of
       that revision, with cases for the ECO rows (Retention ECO, section Deliverables).
     - ``make bench-data-eco``, seeds 1 and 2, passes: a clean and a dirty miss in each buffer line near
       retention, a write-back held back as under ``mem_wb_ready`` back-pressure, a wake at and one edge after a
       release, an allocation in the cycle of a release, CTRL.retention_enable cleared and set again, and each
       reset alone with lines busy. ``make bench-data-crossed`` passes, so each revision's check fails on the
       other revision's RTL.
   * - R3
     - The plan gave only the RTL patch and ``make eco-rtl``. The layout ECO, the equivalence of each revision,
       the ECO sign-off configuration and the top's sign-off with the ECO partition were undefined, so the end
       condition, both revisions signed off at every level, could not be met from it.
     - medium
     - Section Deliverables names ``make eco-rtl``, the ECO stage on the routed base database, both equivalence
       runs, ``signoff/slc_data_eco.toml`` and the top's configuration for the ECO revision.
     - The ECO stage's equivalence and sign-off runs, of the partition and of the top. Planned.
   * - R4
     - The timing table left out paths that the ECO loads: the command register's set bits [6:5], which also
       address the macros through hold padding paid for in setup, and the busy flags and set fields. An input
       added to a gate that also takes ``sleep_group`` or the wake could cost more than their +6.2 ps. The new
       path was called of the same depth as the merge term, which it is not.
     - low
     - The new term joins each hold input through a 2-input OR of its own. The loaded paths are listed, with their
       slack left to the ECO stage's sign-off run rather than estimated. The depth is corrected, and the corner,
       OCV and uncertainty of the r13 figures are given.
     - The ECO stage's sign-off run, setup and hold at both corners. Planned.
   * - R5
     - Free space was quoted only beside the retention flops. The decode and ORs go at the west end beside the
       port pins, and the buffers along the route, where no filler figure was given, so "no existing cell moves"
       was not shown.
     - low
     - New cells may take free sites near their sources and sinks. No move is planned, and any cell moved counts
       with the cells added against the goal of 400.
     - The ECO stage's sign-off run, whose goal counts cells added plus moved. Planned.
   * - R6
     - "Cleared when the wake registered for that cycle names g" could be read as a wake register loaded at E2
       that clears the flop at E3, which leaves the pin high at E3 against the interface and the partition timing
       table.
     - low
     - The flop clears at the edge at which the partition takes the wake.
     - Text fixed.
   * - R7
     - The ECO revision's miss row read "until both lines are released", which does not fit a clean victim's one
       line, nor the end after a write-back, which stays low to X+2.
     - low
     - The row gives one line, or both with a dirty victim, and points to the release rows for the end.
     - Text fixed.
   * - R8
     - Found while checking R1 against the RTL. A WRITE's own allocation stores a double tag flip in way 0 of an
       empty set, and two READ misses to other empty sets take the other two lines of partition 0. The WRITE's
       fill arrives first, and its reissue invalidates the entry and must allocate again in partition 0, where no
       line is free, so it waits. When the READs' fills arrive, each freed line reissues the WRITE first, as the
       lowest entry, and it waits again. The READs are never reissued, so their lines are never offered again and
       all three requests stay unanswered.
     - serious
     - A reissued request that misses allocates in place. It keeps its own entry and its parked requests, takes
       the entry's own way, which the invalidation left invalid, so no write-back is needed, and fetches into its
       own buffer line again once the fill just written has freed it. It needs no line that another entry holds,
       so no completed miss waits on another (issue rule 10).
     - ``test=reissue`` of the top-level testbench: this case with the READs' fills 200 cycles behind the WRITE's,
       and with all three fills together. ``test=reissue_pair`` has two WRITE misses of partition 0 whose entries
       turn uncorrectable in two full, dirty sets, so that a new allocation would need two lines in each. Three more
       cases fetch a line twice. In the first, a lookup of another line invalidates the entry before its fill, in
       the second, parked requests follow an error answer, and in the third, a WRITE meets its own entry in
       partition 1. Every case checks that the second fill request carries the entry's own buffer line, and the
       first and third that the answer follows the second fill as closely as a plain miss's answer follows its
       fill. Both runs pass. The first RTL left all three requests of the failing case unanswered, and the RTL
       that only let other completed misses go first while one waited for a line left both WRITEs of the pair
       case unanswered. The reissue model (Protocol models, section Reissue model) finds no deadlock under the
       in-place rule in ``make model``, and ``make model-reissue-present`` shows the deadlock of the rule before
       the fix.
   * - R9
     - A miss stores its new tag entry uncorrectable, and a PROBE of another line of the set invalidates the entry
       while the fill is outstanding. A WRITE and a READ, or two WRITEs, to the line then hit no way, because a
       request parked only on a hit on the way held by the fill. The first of them allocated a second miss of
       the line and sent a second fill request, and the line's answers were merged and returned out of arrival
       order. A READ that met the uncorrectable entry itself was given the error answer ahead of the older request
       to its line.
     - serious
     - The line-match park. A request from the ingress queue compares its set and tag with every miss entry in
       L2, and at L3 it parks on an entry of its line that is waiting for or holding its fill, whether it hits
       the held way, hits no way or has just invalidated the entry. A READ that parks gets no error answer, and a
       parked request allocates nothing, so a line has one miss at a time. A parked WRITE or PROBE that met the
       uncorrectable entry is still acknowledged with ``ack_err`` (issue rules 5 and 7).
     - ``test=second_miss_wr`` and ``test=second_miss_ww``: a reference case and four cases with the entry
       invalidated, a WRITE or READ first and each fill order. Both pass with no second fill request while the
       first is outstanding. Before the fix each invalidated case sent one, and the runs failed with 16 and 14
       errors (data, and answers after a younger request to the line). ``make model`` passes the pipeline model
       with both parks, and ``make model-second-miss-present`` shows the second miss and the answer out of order
       without them (Protocol models, finding 6). ``test=second_miss_own`` has the line's next request meet the
       uncorrectable entry itself (READ after READ, READ after WRITE, WRITE after WRITE, each fill order) and
       passes with no second fill request. Before the fix two READs of the line were answered out of order and the
       second WRITE fetched the line again (8 errors). ``test=second_miss_probe`` sends a PROBE as the later
       request, after a PROBE of another line of the set or meeting the entry itself, and passes. On a copy
       whose PROBEs park only on a hit of the held way it fails with 14 errors (a PROBE acknowledged ahead of the
       fill and of an older WRITE to its line).
