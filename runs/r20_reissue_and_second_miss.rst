r20: reissue in place, the line-match park, and the tag partition laid out again
==================================================================================

The build machine was replaced, so every level was rebuilt from an empty build folder at 4 threads. The data
partition came out as in r19: netlist sha256 d6dfae61..., DEF sha256 9dee0a9f..., ``final.gds`` md5 166d56e6...
Its release run on this machine, before any RTL change, passed::

    SIGNOFF PASS slc_data: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 15 minutes at ``-j 6``, with 4.4 GB in its largest process. After the tag RTL changes below, the data
partition's synthesis gave the same netlist (d6dfae61...), so its layout was not redone and its DEF and GDS kept
the sums above. The ECO stage's base and the slc_data and slc_data_eco runs of r19 therefore still hold.

Reissue in place (review row R8)
--------------------------------

Two completed misses of one partition whose tag entries were both uncorrectable could wait for ever on each
other's buffer lines. A reissued request that misses now allocates in place: it keeps its entry and its parked
requests, takes its own way, which the invalidation left invalid, and fetches into its own buffer line again
(issue rule 10). Before the change ``test=reissue_pair`` ended with::

    BENCH FAIL 848.604 ns cycle 1231: two uncorrectable WRITE misses of partition 0, after the held fills:
    2 requests not answered within 124 cycles

It now passes, and ``test=reissue`` gained three in-place cases, one of which catches the only mutant that the
change first left alive (a clear of ``corrected`` on the wrong entry, which costs a cycle of latency).

Second miss of one line (review row R9)
---------------------------------------

The protocol models' finding 5 was decided by test. A request to a line whose miss was outstanding, and whose
uncorrectable tag entry had been invalidated, missed and sent a second fill request for the line. The new runs
failed on the RTL of the reissue fix::

    BENCH FAIL second_miss_wr: 16 errors, 0 of them on ret_req
    BENCH FAIL second_miss_ww: 14 errors, 0 of them on ret_req

with lines such as ``second fill request for line ...``, ``WRITE id 62 ... acknowledged after a younger request``
and ``READ id 245 ... word 0: data db8cfc8f887bce5e, expected 6700891e521ec8a6``. A third run,
``test=second_miss_own``, in which the line's next request meets the uncorrectable entry itself, failed with two
READs of one line answered out of order and a WRITE that fetched the line again (8 errors).

The pipeline model was given one uncorrectable tag error per run and an invariant of at most one outstanding miss
per line. Without a park by line it fails that invariant in 4,850 states, and without the park of the error answer
it answers a READ ahead of the older READ of its line in 4,394 states (``make model-second-miss-present``). The
RTL now compares each request's set and tag with every miss entry in L2, registers the result, and at L3 parks
the request on the entry of its line whatever its tag lookup found (issue rules 5 and 7). A READ that parks gets
no error answer, and a parked WRITE or PROBE keeps ``ack_err``. All three runs pass, with no fill request for the
line while the first is outstanding.

Bench and models
----------------

``make bench`` passed all 16 runs at commit c6f1ddd, and ``make bench-eco`` all 16 runs of the ECO revision at c7ec993. The
sign-off command takes at most twelve bench runs (``bench/runs: 16 runs (at most 12)``), so the tag's and both
tops' configurations run ``reissue``, ``reissue_pair`` and the three second-miss tests as one run of five tests in
turn. That run passed alone (``BENCH PASS``, 222 requests, 113 fills). Its figure of fill requests for the WRITE
reference case read 2 in the run, a count that the bench carried over from the previous test of the run. The bench
now clears the count per case, which changes that one recorded figure, so the tag must be recorded again before a
release run.

``make model`` (lp branch, four threads): messages 9.16 million states in 218 s, pipeline 19.56 million in 95 s,
three requests 43.07 million in 267 s (bounded at 48), reissue 2.28 million in 26 s, no error. The three-request
run is within 33 s of its 300 s limit.

Tag layout
----------

The first layout of the new netlist stopped at extraction after detailed routing::

    [WARNING DRT-9910] 6 violations are left after 6 rounds; this layout does not close.
    [ERROR RCX-0577] 1 faults of the layout; no parasitics are kept.

All six violations sat on M4 at the register file's west edge, at ``rdata_out[56]`` and ``rdata_out[58]``
(an M4 short to VDD and end-of-line spacing), where the pins lie level with the macro's M4 rails and the read data
logic is placed south of the macro. The layout of the reissue fix alone had routed these pins cleanly, so the fault
depends on placement. ``flow/slc_tag/route_post.tcl`` now follows each detailed route of the routed repair with up
to three reroutes of the nets at and within 2 um of the violations left. The first reroute (29 nets) left 3, the
second none.

.. image:: img/slc_tag_final_r20.png
   :width: 360

.. list-table::
   :header-rows: 1

   * - Figure
     - r19 (sign-off)
     - r20, flow
     - r20, sign-off
   * - Setup at SS
     - +6.4 ps
     - +4.4 ps
     - +5.2 ps (``line_filled[6]`` to ``line_filled_q[6]``)
   * - Hold at FF
     - +9.9 ps
     - +10.0 ps
     - +9.7 ps
   * - Placed WNS, SLVT share
     - 
     - +12.1 ps, 8.0%
     - 
   * - Router violations, global route overflow
     - 0, 5
     - 0, 5
     - 
   * - Synthesized cells, cell area
     - 26,986, 5,251 um2
     - 
     - 27,621, 5,342 um2
   * - Static drop VDD / VSS (limit 1.2%)
     - 1.0019% / 0.888%
     - 
     - 0.972% / 0.888%
   * - Power
     - 57.6 mW
     - 
     - 57.7 mW
   * - Mutants (control), lines, branches
     - 90.0% (90%), 99.3%, 99.1%
     - 
     - 90.0% (90%), 99.3%, 99.1%

The tag's whole recorded run, alone on the machine but for the bench builds of this record::

    PASS  ir           2 of 2 items passed, 3339 s
    PASS  mutants      2 of 2 items passed, 3676 s
    SIGNOFF PASS slc_tag: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It took 62 minutes at ``-j 8``, against 21 in r19, because the bench runs grew and the bench builds of this
record ran beside it. The summed memory of its processes peaked at 9.0 GB.

The top was laid out again with the new tag views. Its flow timing at the final stage is setup +0.1 ps at SS and
hold +2.7 ps at FF. Its recorded run, alone on the machine, failed one setup endpoint at SS and was stopped after
the timing checks, 23 minutes in::

    FAIL  slack        41 of 42 items passed, 1035 s
            fail setup/func/SS: -0.000301 ns (at least 0), mem_fill_data[40] to u_fill_router.fill_data[40]$_DFF_P_/D;
            1 of 27634 endpoints miss, by 0.000301 ns in all

The path is a memory-side input with 345 ps of input delay, and three buffers of the hold repair (BUFx4, HB1xp67,
HB2xp67) lie between the port and the register, 143 ps of its 220 ps. Hold at FF has 34.7 ps, so one hold buffer
could go. The flow's own timing saw +0.1 ps, under the 5 ps margin below which the routed repair takes hold buffers
off, yet none was taken off. One more repair round with that trim after the last padding, tried on the top
alone, took none off either (``0 hold buffers taken off paths that miss setup``) and left the flow's figures as
they were, so it was not kept. Why the trim passes this path over is not yet known. The miss stands in
``signoff/pending`` as ``slc_top:slack``.

Not run
-------

The ECO top's run, the release runs, ``make
signoff`` from a clean checkout, ``make checks`` and ``make handoff`` on these layouts have not run. A PROBE that
parks by line on an invalidated entry is not exercised by any bench run.
