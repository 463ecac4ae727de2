r11: data partition hold, typical corner and channel straps
===================================================================

Run r10 left the data partition with hold misses at all three corners and an IR drop over its budget. This run
is the partition rebuilt from synthesis at commit 5158352, judged by a second whole sign-off run.

Causes and fixes
----------------

The reset reached the memories' enables through logic only. On that path a multi-corner probe of the r10 layout
read 12.7 ps of setup slack at the slow corner and a 30.2 ps hold miss at the fast corner, and the routed repair
stopped there with RSZ-0064. Every hold buffer adds about twice its fast-corner delay at the slow corner, so the
window was too narrow to pad. The partition now registers ``rst_n`` in one flop, as the tag partition does.

The command inputs entered the command decode with a 490 ps budget, which left 5 to 20 ps of setup slack on the
decode and no room for the 17 ps of padding that hold needed. The command budget is now 450 ps. Every partition
input that leaves a flop also takes a 10 ps early limit, since a fast-corner clock-to-output of at least 22 ps
less up to 12 ps of source skew cannot come sooner. The plan's port budget table has both.

Sign-off judges hold at the typical corner, which the flow had not loaded, so the flow now repairs the slow, fast
and typical corners. The routed repair runs two rounds of limits, setup and hold, and a third of setup alone.

The drop of r10 sat at two memory clock buffers in a channel row whose nearest M5 strap was 3 um away along
18 nm rails. The M5 pitch of the data partition is now a fifth of the distance between channel centres, 8.01 um,
with one strap pair down every channel (a quarter would have put every second pair on the memories' backs). One
memory clock buffer, placed halfway between its leaf and its pin, had been legalized on the far side of its
memory, with an 84 um wire and an 85 ps clock slew. The buffers now stand in the channel that the pin faces, a
quarter of the way from the pin.

Sign-off
--------

``signoff run signoff/slc_data.toml -j 6 --record``, 20 minutes: SIGNOFF FAIL on one stale pending row (ir now
passes), with slack and mutants open and 24 checks passed.

::

    OPEN  slack    setup/func/SS: -0.003062 ns, cfg_inject_word[0] to inject_word[0]$_DFF_P_/D; 2 of 17971 endpoints
    FAIL  ir       nothing fails under the pending row slc_data:ir: remove the row
    OPEN  mutants  20 of 30 caught (66.7%, bar 85%)
    PASS  drc, lvs, equiv, gatesim, crossings, clocks, electrical, coverage (100% lines, 98.4% branches)

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r11
   * - Setup, slow corner
     - -0.02 ps
     - -3.1 ps (2 endpoints)
   * - Hold, worst corner
     - -30.8 ps (FF)
     - +0.7 ps
   * - IR drop on VSS
     - 1.25%
     - 0.78%
   * - Clock latency / skew / slew
     - 195 / 22.5 / 27.1 ps
     - 192 / 29.5 / 32.9 ps
   * - Placed cells / cell area
     - 35,711 / 5,957 um2
     - 37,388 / 6,040 um2
   * - Power (typical, workload)
     - 72.4 mW
     - 72.4 mW

The flow's three-corner session had read the two ``cfg_inject_word`` paths as met, while sign-off reads each
corner in a session of its own. The routed repair now keeps 5 ps of setup in hand at every level (run r12).
