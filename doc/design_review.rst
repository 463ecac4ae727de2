Abbeyleix-SLC design review
===========================

The plan was reviewed before design work by working concrete cases through it. Rows O, E and B come from the
first reading (ordinary operation, limits and errors, budgets), rows S from a second reading of the amended plan,
and row C from the timing of the request crossing. Every fix is in the Abbeyleix-SLC implementation specification
and, where it shows at the ports, in the Abbeyleix-SLC interface specification. The bench runs and the two
models named here (the message model and the pipeline model) are still to be written, and none has run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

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
     - pipeline model, bench run test=ordering (reissue against a same-set miss)
   * - O2
     - With ``ack_ready`` low, PROBEs keep reaching L3 at one per cycle and make acknowledges that have no room.
     - serious
     - WRITE and PROBE take one of 16 acknowledge credits at issue, and a squash returns it (issue rule 9).
     - bench run test=stalls (``ack_ready`` held low under PROBEs and WRITEs)
   * - O3
     - The WRITE of the second beat of a missing line waits at the head for a whole memory round trip, and every
       younger request waits behind it.
     - serious
     - Requests to a line in the miss table are parked on its entry, two per entry, and reissued in order after
       the fill (issue rule 7).
     - bench run test=misses (two WRITEs and a READ to one missing line, hits behind them)
   * - O4
     - A pending merge squashed every close follower to its row, which issue rule 1 already orders, so full-line
       writes ran at a quarter of the rate.
     - serious
     - Merged rows go through bank write registers with one bypass (issue rules 3 and 4). See also S1.
     - pipeline model, bench run test=workload (back-to-back beat writes)
   * - O5
     - A mix of half READs stayed below one lookup per cycle. The first write of a clean line cost a tag-write
       bubble, and write-backs at a fixed offset collided with later reads.
     - serious
     - Dirty bits moved to a flop array, and the freed bit widened the tag to 25 bits. A dirty victim is read in
       the miss's own slot, so write-backs take no slot of their own.
     - bench run test=workload (lookups and beats per 1,000 cycles, at least 950 each)
   * - E1
     - A dirty victim with an uncorrectable word was written back as good data, a merge re-encoded a bad word as
       good, and a fill could not report a memory error.
     - serious
     - ``err`` on every ``mem_fill_`` and ``mem_wb_`` beat, and bad words are stored poisoned (see S4 for the
       encoding).
     - bench run test=errors (double-bit error on a dirty victim and under a partial write, poisoned fill)
   * - E2
     - The acknowledge queue overflows, as in O2.
     - serious
     - As O2.
     - as O2
   * - E3
     - A stuck tag bit gives a correctable error at every lookup of its set. Correction and replay repeat for ever
       and the slice hangs.
     - serious
     - One replay in corrected mode, whose L3 corrects the words before comparing (issue rule 5).
     - bench run test=errors (persistent tag injection, which returns at every write of the entry)
   * - E4
     - With all three buffer lines of a partition taken, a miss and its followers are squashed in every cycle,
       and the fill pseudo-op that would free a line never issues.
     - serious
     - Fill pseudo-ops issue first, and a miss without a buffer line waits at the head until its partition frees
       one (issue rules 1 and 6).
     - pipeline model (deadlock), bench run test=misses (fills held off until every buffer line is taken)
   * - E5
     - The data partition did not know which row group each buffer line serves, so the ECO could not gate
       retention within its two flops and frozen pins.
     - serious
     - The allocation command carries set, way and victim tag, and each buffer line keeps them with its kind and
       a busy flag.
     - bench run test=retention on the ECO revision, frozen-pin check of the ECO
   * - E6
     - A core reset alone left the core's copies of CTRL and DECAY_TICK at their reset values while the registers
       still read as written.
     - serious
     - The end of either reset makes the register block send every register again.
     - bench run test=resets (CTRL set, ``rst_n`` pulsed alone, groups still sleep)
   * - B1
     - Output budgets taken against the clock pin came out 208 to 384 ps short at 430 to 550 ps of insertion.
     - partly valid
     - Port budgets count from the mean clock arrival, so insertion is not taken from them. What stands is kept:
       port registers within 34 ps of their level's mean, 120 ps of skew in every cross-level budget, ``ret_req``
       registered again beside its pins, and a trial top clock tree with the first placement. The smaller die
       proposed was not taken, because two rows of partitions at 62% and the 1.4:1 outline set it.
     - trial top clock tree, sign-off timing with port skew at every level, flat timing script
   * - B2
     - ``u_tag``, as tall as the spine, closed its west end, so 613 west-edge nets and the clock trunk had no way
       past it.
     - serious
     - A west column holds the request-side registers at the spine's west end and ``u_tag`` north of them, and
       the data partitions stand two by two around the spine.
     - global route of the top's first placement (overflow map)
   * - B3
     - Continuous hits clear a counter in every cycle, so the sweep's write never finds the port free.
     - minor
     - The sweep's write has priority, and a clear to another set in that cycle is dropped, which only makes the
       line look older.
     - bench run test=retention (sustained hits with a short DECAY_TICK, untouched groups still sleep)
   * - S1
     - Four WRITE hits to one bank in consecutive cycles all find its single write register empty at L3. The
       second merged row arrives before the first can be written and replaces it, and a READ in the slot has the
       same effect.
     - serious
     - Three write registers per bank, counted as taken from a merge's L3 until the row is written. A merge is
       squashed only when all three are taken, and a read takes the newest matching row.
     - pipeline model, bench run test=banks (WRITE hits to one bank in consecutive cycles, READs among them)
   * - S2
     - A READ replayed in corrected mode returns its beats one cycle late, on the same cycle as the next READ's
       beat from another partition, and the ORed bus returns a mix as good data. Its bank access also moves into
       the next operation's slot.
     - serious
     - Nothing issues in the cycle after a corrected-mode request, which counts as issued one cycle later for its
       slot, its beats, its write-buffer read and the READ spacing.
     - pipeline model, bench run test=errors (tag correction on a READ, a READ to another partition two cycles
       later)
   * - S3
     - A READ whose fill is complete cannot reissue because a READ issued in the cycle before. A younger WRITE to
       the same line issues from the head, finds the miss entry already freed by the fill and merges first, so the
       READ returns the younger data.
     - serious
     - The ingress head waits while a completed miss, or a request parked on it, to the same set still waits to
       be reissued.
     - pipeline model (order), bench run test=ordering (READ miss, then a READ to another set and a WRITE to the
       line)
   * - S4
     - A single fixed check byte does not poison every word. The syndrome depends on the data, so about 28% of
       random poisoned words read as clean or as corrected.
     - serious
     - A poisoned word is stored with its computed check byte XOR 8'h7F. The Hsiao code has odd-weight columns, so
       this weight-7 syndrome, and any single flip on top of it, decodes as uncorrectable.
     - bench run test=errors (poisoned fills of random data, ``rsp_err`` and ``mem_wb_err`` checked on every beat)
   * - S5
     - Light traffic to one partition keeps decayed row groups awake in all four, because every sweep visit
       sees a request to the group and every READ wakes all four partitions.
     - serious
     - A decayed flag for each partition and group, cleared by a hit or fill there. While it is set, the group
       sleeps whenever no operation to it is between issue and its bank access.
     - bench run test=retention (rare READs to partition 0 group 0, partition 3 group 0 still sleeps)
   * - S6
     - With slices selected by ``addr[11:6]``, a set index of ``addr[12:6]`` uses 2 of the 128 sets, so the 8 MB
       cache holds 128 KB. Block tests that drive all addresses do not see it.
     - serious
     - The set is ``addr[12:6] ^ addr[19:13]``, the victim address is recovered from set and tag, and the slice
       selection is stated in the interface specification.
     - bench run test=misses (addresses with one fixed ``addr[11:6]`` fill and then hit all 128 sets)
   * - C1
     - Issue at L1 needed the top's ingress queue to address the tag macros across the partition boundary in one
       cycle. With every partition port registered on both sides this costs one more stage, and the read hit no
       longer meets 8 cycles.
     - serious
     - The control part of the ingress queue lives in ``u_tag`` and captures the request straight from the top's
       pins. The top keeps only the write data, in a write buffer, and ANDs its slot-free flop into
       ``req_ready``.
     - sign-off timing of the tag's request inputs, flat timing script, bench run test=latency (read hit in 8
       cycles)
