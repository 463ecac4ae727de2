r25: release 1.0.1, one ``make signoff RELEASE=1`` from a clean checkout
=========================================================================

The run
-------

``make signoff RELEASE=1`` ran once on a fresh clone of commit 4aef837, with ``build`` linked to an empty folder,
from 01:49 UTC on 2026-12-25 (to 09:15 UTC, 446 minutes, when it was stopped in its last step). It built every level from the RTL at four threads, ran the ECO stage, then
the sign-off runs of ``slc_data``, ``slc_tag`` and ``slc_data_eco`` side by side at ``-j 5`` each, then
``slc_top`` and ``slc_top_eco`` alone at ``-j 8``, then ``make slvt``, ``make check`` and ``make checks``. Every
sign-off run took ``--release``, which holds its figures to ``runs/signoff.csv``. Commit 4aef837 holds the RTL
repairs of r23 and the memory clock rule of r24.

The layouts came out byte for byte those of r24, which the recorded runs had judged:

=============  ==========================  ==============
Level          Final DEF (sha256)          GDS (md5)
=============  ==========================  ==============
slc_data       8e7e187c8bf05bfe...         78ca08b054c2...
slc_tag        4d9cde8e70866b01...         bd5b8142d306...
slc_top        e6feb1ceef799c8b...         4bb5d779adce...
ECO slc_data   27871e42f59f3af1...         9ce6c3eec7dd...
ECO slc_top    the base top's DEF          8b3b0a245f77...
=============  ==========================  ==============

.. image:: img/slc_top_final_r24.png
   :width: 480

The top's layout (the picture of r24, whose DEF and GDS this run repeated).

Verdicts
--------

::

    SIGNOFF PASS slc_data: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS slc_tag: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS slc_data_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS slc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS slc_top_eco: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The layouts and the ECO stage took 19 minutes. The sign-off runs took 20 minutes (slc_data), 19 (slc_data_eco)
and 135 (slc_tag) side by side, then 147 for slc_top and 144 for slc_top_eco, in each of which the DRC check ended last. The largest sum of resident
memory, sampled every 30 s, was 31.9 GB, while ``make checks`` ran beside the ECO top's run.

.. list-table::
   :header-rows: 1

   * - Level (release run r25)
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Drop (worst rail)
     - Power
     - Mutants all / control
     - Lines / branches
   * - slc_data
     - +10.2
     - +10.9
     - 0.731%
     - 73.3 mW
     - 93.3% / 95%
     - 100% / 100%
   * - slc_tag
     - +7.8
     - +9.5
     - 0.972%
     - 57.5 mW
     - 90.0% / 95%
     - 99.3% / 99.2%
   * - slc_top
     - +4.4
     - +6.0
     - 1.464%
     - 370.4 mW
     - 100% / 95%
     - 99.7% / 99.2%
   * - slc_top_eco
     - +4.4
     - +6.0
     - 1.464%
     - 370.5 mW
     - 100.0% / 95%
     - 99.7% / 99.4%
   * - slc_data_eco
     - +10.6
     - +10.9
     - 0.731%
     - 73.3 mW
     - 93.3% / 95%
     - 100% / 100%

The ECO partition's frozen check counted 35 cells added, 2 removed, 9 resized and 1 moved, and 125 nets
rerouted.

The project's own checks
------------------------

``make slvt`` and ``make check`` ran by hand in the release clone, on the same build, while the top's sign-off
ran, and again in the script after the ECO top's run, with the same output. ``make checks`` ran by hand once the
top's report was written, beside the ECO top's run (48 minutes). Each passed, and none rebuilt a layout stage::

    threshold share: slc_data     SLVT 10.6%  LVT 14.3%  RVT 75.1% of 36865 logic cells  PASS
    threshold share: slc_tag      SLVT  9.9%  LVT 10.9%  RVT 79.2% of 32624 logic cells  PASS
    threshold share: slc_top      SLVT 16.8%  LVT  7.9%  RVT 75.3% of 55404 logic cells  PASS
    threshold share: slc_data_eco SLVT 10.6%  LVT 14.3%  RVT 75.0% of 36898 logic cells  PASS
    threshold share: slc_top_eco  SLVT 16.8%  LVT  7.9%  RVT 75.3% of 55404 logic cells  PASS
    slc_data: PASS (0 faults)        gate +5.3 ps, overflow 139
    slc_tag: PASS (0 faults)         gate +9.2 ps, overflow 4
    slc_top: PASS (0 faults)         gate +3.1 ps, overflow 1
    flat timing slc_top func SS: all paths, setup worst 4.4 ps total 0.0 ps, hold worst 19.5 ps total 0.0 ps
    flat timing slc_top func FF: all paths, setup worst 133.0 ps total 0.0 ps, hold worst 6.0 ps total 0.0 ps
    flat timing: PASS slc_top func SS
    flat timing: PASS slc_top func FF
    scan shift: PASS slc_data        8357 scan flops, 8357 in chains
    scan shift: PASS slc_tag         7758 scan flops, 7758 in chains
    scan shift: PASS slc_top         53668 scan flops, 53668 in chains
    clock tree slc_top SS: 0 flops with no clock edge
    clock tree slc_top SS: 53550 sinks, insertion 418.2 to 513.3 ps
    clock tree slc_top SS: skew across the hierarchy 95.1 ps
    clock tree slc_top SS: u_data0 pin 261.9 ps, 8367 sinks, inside 173.9 to 228.3 ps, skew 54.4 ps
    clock tree slc_top SS: u_data1 pin 244.1 ps, 8367 sinks, inside 174.1 to 228.5 ps, skew 54.4 ps
    clock tree slc_top SS: u_data2 pin 261.2 ps, 8367 sinks, inside 173.8 to 228.2 ps, skew 54.4 ps
    clock tree slc_top SS: u_data3 pin 265.7 ps, 8367 sinks, inside 173.9 to 228.4 ps, skew 54.4 ps
    clock tree slc_top SS: u_tag pin 321.9 ps, 7767 sinks, inside 161.9 to 191.4 ps, skew 29.5 ps
    clock tree slc_top SS: top registers 12315, 480.7 to 507.8 ps
    clock tree check: PASS slc_top SS
    xcheck: PASS

The gate and overflow figures are from each level's ``gate.json``, which ``make check`` reads. The four-state run
again reported ``exit 0 in 0 s``.

The clone stood in a folder with no locked limits beside it, so each run's ``lock`` check found nothing to
compare and was not applicable. The same five configurations, with the same limits files, passed ``signoff run
CONFIG --only lock`` from the project's own checkout, where the lock is present (``PASS lock 2 of 2`` at slc_data,
slc_tag and slc_top, ``1 of 1`` at slc_data_eco and slc_top_eco).

Mutants that survive
--------------------

The same mutants survived as in r23 and r24. Each was read in the mutated netlist that the sign-off run wrote and
judged against the RTL and the interface specification. None was shown equivalent by a proof, and no test was
added for them in this run.

.. list-table::
   :header-rows: 1
   :widths: 12 34 54

   * - Mutant
     - Change
     - Judgement
   * - data 16 and 24
     - the reset value of one fill buffer line's beat flags is 2'b10 in place of 0
     - Every allocation of a line clears its beat flags, and the memory side forgets every outstanding fill at a core reset (interface specification, section Memory side), so no beat reaches a line between a reset and its next allocation. The reset value is never read.
   * - data 100
     - the beat flags keep their value during a reset
     - As for 16 and 24.
   * - tag 20
     - the reset of ``corrected`` of partition 3's line 0 writes partition 2's line 0
     - ``corrected`` is cleared at every allocation and reuse of a line, and read only while the line reissues.
   * - tag 105
     - the request count of partition 3's line 2 is not reset
     - The count is set to 1 at the allocation and read only while the line is in use.
   * - tag 2
     - ingress slot 3 is marked corrected when slot 7 is
     - Only the latency of the younger request in slot 3 changes: its replay in corrected mode answers a clean set the same, one cycle later (run r22).
   * - tag 29
     - bit 2 of the uncorrectable way's index is lost for one way
     - A READ that meets an uncorrectable tag and misses is answered with error beats through the data partition of that way. With the bit lost, another partition sends them, and they carry no data of the line, so only their cycle changes. A change of order against an older READ of the same line still in the other partition was not ruled out.
   * - top and ECO top 111
     - the tag partition's acknowledge credit check counts an empty first stage as a WRITE or PROBE when its stale operation is one
     - A WRITE or PROBE at the ingress head, or a reissue, then waits for two acknowledge credits where one would do, so it can issue later. The credits return as the acknowledges drain, so no request waits for good.


Not run
-------

``make handoff`` was not run on the release build: the hand-off views of r24 were written from the same
layouts. The release script's own ``make checks`` was stopped as it began, at 09:15, since it had passed by hand on
the same build (above). No release run was made with tests for the surviving mutants, and none of their
judgements was checked by a proof.
