r24: the tag partition's memory clocks, the tag and both tops laid out and signed off again
===========================================================================================

The miss
--------

``make checks`` on the sign-off runs of r23 (the top's whole run included) ran the project's own checks at the
top, with both partitions' netlists and parasitics under it. Flat timing and scan shift passed; the clock tree
check failed on the tag partition::

    clock tree slc_top SS: 53550 sinks, insertion 402.8 to 504.5 ps
    clock tree slc_top SS: skew across the hierarchy 101.7 ps
    clock tree slc_top SS: u_data0 pin 261.9 ps, 8367 sinks, inside 174.0 to 228.4 ps, skew 54.4 ps
    clock tree slc_top SS: u_tag pin 305.4 ps, 7767 sinks, inside 97.4 to 192.3 ps, skew 94.9 ps
    clock tree check: miss, u_tag skew 94.9 ps over 60
    clock tree check: FAIL slc_top SS

The requirements hold skew within a partition to 60 ps, flops and memory clock pins alike. Sign-off's clocks
check counts registers alone (tag skew 20.1 ps, r23), so only the project's check saw it.

The cause
---------

The four earliest sinks of the tag were its memories ``g_tag[0,1,4,5]``, at 118 to 123 ps against 187 to 209 ps
for its flops. ``flow/cts_post.tcl`` takes the memories' clock pins off the net before the tree is built and
hangs each on a buffer of its own, fed from the input net of the nearest leaf buffer of the register tree. The
tag's tree also has six leaf buffers one level below the root that drive clock gates alone, and these were the
nearest leaves to the four memories, so their buffers hung on the root buffer's output net. The other four
memories hung beside register leaves and came at 210 to 214 ps.

The fix
-------

A memory now hangs only beside a leaf that drives registers (83a5d86). The balancing step that follows is a
command of the router's own, not of OpenROAD, so it moved from the layout script into a hook in ``tools/``
(3570f4b); the layout scripts keep to OpenROAD's commands.

Trials not taken, each laid out in a work tree of its own at four threads and measured with the project's clock
tree check on the flow's own extraction:

- Moving each memory's buffer up the tree while that brought the memory nearer the registers' mean: the tag's
  skew fell to 19 to 22 ps, but the data partition's registers came up to 13 ps later, since the buffer's wire
  loaded the nets above, and the data partition missed setup by 7.5 ps (192 output ports ``rd_data``).
- The same, with a move taken only when the latest register (or the latest sink) came no later: few moves were
  taken, and the data partition's memories still reached 255 to 264 ps.
- The memory buffer placed a quarter of the way from the leaf to the pin, so that it drives the long wire:
  memories up to 93 ps after the registers' mean at the tree, 268 ps at the end.

The data partition's memories come 30 ps after its registers (sinks 205 to 260 ps from the partition's pin at
sign-off, skew 54.4 ps), inside the 60 ps. Measured from the cells where the clock enters it, as the check does
at the top, the partition's tree spans 174 to 229 ps, inside its 250 ps share of the plan's insertion split.
Measured from the pin, with the partition run alone, it reads 259.9 ps (r23): the 31 ps of wire from the
partition's pin to its first buffer counts to the top's share at the top and to the partition's share alone.

Layouts
-------

Layouts built at four threads at commit 83a5d86 in the project's checkout, and again in a second work tree
(another build folder, where every stage from the tree on was redone), gave the same files:

=============  ========================  ==============
Level          Final DEF                 GDS (md5)
=============  ========================  ==============
slc_data       sha256 8e7e187c8bf05bfe   78ca08b054c2
slc_tag        sha256 4d9cde8e70866b01   bd5b8142d306
slc_top        sha256 e6feb1ceef799c8b   4bb5d779adce
slc_data_eco   md5 a421976f5714          9ce6c3eec7dd
slc_top_eco    the base top's DEF        8b3b0a245f77
=============  ========================  ==============

The data partition and the ECO stage came out byte for byte as in r23, so their whole sign-off runs of r23 stand
for r24. The tag's sinks span 182.9 to 211.9 ps (29.1 ps) on the flow's extraction, where r23's read 95.5 ps on
the same extraction. The tag's slow-corner slack at the flow's final report is +9.0 ps (r23: -1.5 ps).

.. image:: img/slc_top_final_r24.png
   :width: 480

The top's final layout of r24.

Gate, floorplan and equivalence
-------------------------------

In the second work tree (commit 83a5d86), ``make LEVEL-def`` and ``scripts/gate.py`` read the final stage:
overflow 139, 4 and 1 tracks (data, tag, top), 0 router violations, tag slack +9.2 ps and top 21 unconstrained
AHB inputs, as listed. The tag's slack row ``gate_slc_tag_slack`` no longer fails, so it left
``signoff/pending`` (5b9fdd8) and the gate passes at all three levels. The floorplan check passed at every level.
``make slc_tag-equiv`` and ``make slc_top-equiv`` proved the routed netlists equal to the RTL (exit 0), and
``signoff run --early`` on each final DEF passed its four checks.

Sign-off
--------

Whole runs with ``--record`` in the project's checkout, on the layouts above::

    SIGNOFF PASS slc_tag: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record    102 min
    SIGNOFF PASS slc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record             136 min

The top's run (``-j 10``, from 20:12 UTC) ran alone but for the ECO top's power check; DRC, in 368 windows, took
most of it. Its slack check alone had given the same figures (setup +4.4 ps, hold +6.0 ps; r23: +7.2 and +2.3).

The tag's run (``-j 8``, commit 83a5d86) ran beside the ECO top's checks and the second build; its bench,
mutant and coverage checks ran the testbench of the repairs as merged. The data partition's and the ECO
partition's layouts are those of r23, whose whole runs and records stand.

.. list-table::
   :header-rows: 1

   * - Level (r24)
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Drop VDD / VSS
     - Power
     - Mutants all / control
     - Lines / branches
   * - slc_tag
     - +7.8
     - +9.5
     - 0.972% / 0.888%
     - 57.5 mW
     - 90.0% / 95%
     - 99.3% / 99.2%
   * - slc_top
     - +4.4
     - +6.0
     - 1.430% / 1.464%
     - 370.4 mW
     - 100% / 95%
     - 99.7% / 99.2%

The tag's clocks check (registers alone): latency 176 ps at SS, skew 19.4 ps, port registers within 7.4 ps of
their mean. Its mutant survivors are those of r23 (2, 20, 29 and 105).

The ECO top's checks that give its recorded figures ran with ``--only`` and ``--record`` (``-j 6``): bench
(16 of 16), size, placement, routing, slack (setup +4.4 ps, hold +6.0 ps), constrained and exceptions passed.
Its power check failed to start in that run, since the tag's report was being rewritten by the tag's own run
(``macro.report: there is no file build/signoff/slc_tag/report.json``); run again alone once the tag's run had
ended, it passed and recorded 370.5 mW. The ECO top's DRC, IR, mutant, coverage and equivalence checks were not
run on the layouts of r24.

The project's own checks
------------------------

On the tag partition alone, on the snapshot of its finished sign-off run::

    clock tree slc_tag SS: slc_tag pin 0.0 ps, 7767 sinks, inside 183.0 to 212.6 ps, skew 29.5 ps
    clock tree check: PASS slc_tag SS
    scan shift: PASS slc_tag

``make slvt`` on the final layouts of r24::

    threshold share: slc_data     SLVT 10.6%  LVT 14.3%  RVT 75.1% of 36865 logic cells  PASS
    threshold share: slc_tag      SLVT  9.9%  LVT 10.9%  RVT 79.2% of 32624 logic cells  PASS
    threshold share: slc_top      SLVT 16.8%  LVT  7.9%  RVT 75.3% of 55404 logic cells  PASS
    threshold share: slc_data_eco SLVT 10.6%  LVT 14.3%  RVT 75.0% of 36898 logic cells  PASS
    threshold share: slc_top_eco  SLVT 16.8%  LVT  7.9%  RVT 75.3% of 55404 logic cells  PASS

``make checks`` at the top, on the snapshot of the top's finished sign-off run (started 22:30 UTC, 55 minutes),
passed every check::

    flat timing slc_top func SS: all paths, setup worst 4.4 ps total 0.0 ps, hold worst 19.5 ps total 0.0 ps
    flat timing slc_top func FF: all paths, setup worst 133.0 ps total 0.0 ps, hold worst 6.0 ps total 0.0 ps
    flat timing: PASS slc_top func SS
    flat timing: PASS slc_top func FF
    scan shift: PASS slc_data
    scan shift: PASS slc_tag
    scan shift: PASS slc_top
    clock tree slc_top SS: 53550 sinks, insertion 418.2 to 513.3 ps
    clock tree slc_top SS: skew across the hierarchy 95.1 ps
    clock tree slc_top SS: u_data0 pin 261.9 ps, 8367 sinks, inside 173.9 to 228.3 ps, skew 54.4 ps
    clock tree slc_top SS: u_tag pin 321.9 ps, 7767 sinks, inside 161.9 to 191.4 ps, skew 29.5 ps
    clock tree slc_top SS: top registers 12315, 480.7 to 507.8 ps
    clock tree check: PASS slc_top SS
    xcheck: PASS

The other three data copies read as ``u_data0`` inside (skew 54.4 ps). ``make handoff`` ran in
the second work tree and wrote every level's GDS, LEF, Liberty at three corners, netlist, SPEF and SDC for both
revisions; its GDS files have the checksums above.

A slip
------

``make slc_tag-def slc_top-def THREADS=2``, run in the project's checkout to read the gate, redid synthesis to
placement at two threads, since each stage's stamp counts the thread count. The final files, built at four
threads, were not rewritten, and synthesis gave the same netlists as at four threads in the second work tree (md5 3c7ba0be for the tag, 8dd18673 for the top); the
gate figures above come from the second work tree at four threads.
