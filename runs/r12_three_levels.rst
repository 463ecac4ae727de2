r12: routed repair, memory grids and the top's trunk at every level
=======================================================================

After run r11 the data partition met hold but missed setup by 3.1 ps, the tag partition had not had a whole
sign-off run, and the top missed setup by 9 to 22 ps. This run is every level rebuilt from synthesis at four
threads on the flow of commit dd48b3a, then judged by whole sign-off runs (see the verdicts below).

Causes and fixes
----------------

Sign-off reads each corner in a session of its own, and read setup up to 3 ps worse than the flow's
three-corner session, so the routed repair now keeps 5 ps of setup in hand.

At the top, the port inputs kept hold padding that an earlier routed round had sized against another reference
register of the port budgets. A fill data input carried 154 ps of padding at the slow corner, missed setup by
3.9 ps and cleared hold by 32 ps. A routed round now takes such buffers off paths that miss setup where the hold
slack beyond them covers their delay and the margin (15 buffers at the top in the first trial). Where a hold miss
is left because the endpoint's own input has no setup slack to give, a delay cell now goes in front of the last
input on the short path whose setup slack covers the cell's slow-corner delay. ``mem_wb_ready`` reached a write
pointer of the write-back queue 12.9 ps short of hold with 65 ps of setup slack on its own branch.

The top's trunk held every branch to the top's 300 ps share of the insertion limit. The tag partition's own tree
takes only 196 ps at the slow corner, so its registers stood 35 ps ahead of the top's and its request inputs
missed setup by 9 ps. A branch may now also take what its partition leaves of its own 250 ps share.

The tag partition's first whole run failed IR drop with 2.6% at the register file and, once that had straps,
2.3% at the tag memories. Each memory narrower than two strap pitches met a single M5 pair, which carried all of
its current up to M6. Such memories now get M5 straps of their own every 3.24 um. The next drop, 1.1% at a
memory clock buffer 3.7 um from the nearest strap, led to the buffers standing under the nearest ground strap.

The same run failed gate simulation from all-ones and random starts on the data partition's retention assertion
at time zero. The bench's resets started low, so the reset synchronizers' asynchronous clear never saw an edge
before the first clock. The bench now drops both resets at 0.05 ns, and the memory wrappers take the data
partition's pin reset for their assertion. Sign-off also found the tag 1.1 ps short of hold in shift mode, where
the flop-driven inputs had lost their 10 ps early limit; they keep it in both modes now.

Figures
-------

Stage timing after routing, each corner in a session of its own (``make LEVEL-stage-timing STAGE=6_final``):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, slow
     - Hold, slow
     - Hold, fast
     - Overflow at global route
     - Router violations
   * - ``slc_data``
     - +2.0 ps
     - +24.2 ps
     - +9.4 ps
     - 128 edges
     - 0
   * - ``slc_tag``
     - +5.3 ps
     - +21.7 ps
     - +9.3 ps
     - 10 edges
     - 0
   * - ``slc_top``
     - +4.5 ps
     - +31.7 ps
     - +8.6 ps
     - 1 edge
     - 0

At 4 and at 6 threads the tag partition's routed DEF came out the same, byte for byte.

Sign-off
--------

``signoff run signoff/LEVEL.toml --record``, one level at a time, on the layouts above:

::

    slc_tag   SIGNOFF PASS: 27 passed (18 minutes at -j 6)
    slc_data  SIGNOFF OPEN: 26 passed; open: mutants (25 minutes at -j 6)
              OPEN  mutants  all: 73.333 % (at least 85), 22 of 30 caught

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slc_data``
     - ``slc_tag``
   * - Setup / hold slack, worst corner and mode
     - +4.8 / +8.4 ps
     - +8.7 / +8.9 ps
   * - Clock latency / skew / slew
     - 192 / 30.4 / 32.8 ps
     - 180 / 19.8 / 34.4 ps
   * - Port registers from the mean
     - 21.9 ps
     - 8.4 ps
   * - IR drop
     - 0.76%
     - 0.98%
   * - Placed cells / cell area
     - 37,394 / 6,041 um2
     - 31,827 / 5,217 um2
   * - Utilization after repair
     - 76.0%
     - 66.9%
   * - Power (typical, workload)
     - 72.4 mW
     - 57.5 mW
   * - Coverage, lines / branches
     - 100% / 98.4%
     - 99.3% / 99.1%
   * - Mutants caught
     - 22 of 30
     - 26 of 30

The data partition's eight surviving mutants sit in logic whose effect the other levels never let reach the
ports: the tag drops the sleep request for every group with work in flight (8, 20, 26), buffer line 0 never
holds an eviction (13, 21), every line is allocated before its first fill beat (16, 24), and beat 0 always comes
just before beat 1 (17).
