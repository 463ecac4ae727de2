r21: the top's routed repair on sign-off's extraction, the tag recorded again, the top recorded
==================================================================================================

Why the top missed setup in r20
-------------------------------

The top's recorded run of r20 failed one setup endpoint at SS by 0.3 ps, ``mem_fill_data[40]`` to
``u_fill_router.fill_data[40]``, on a path with three hold buffers and 34.7 ps of hold at FF. The routed repair
takes a hold buffer off a path only when the path is under its 5 ps setup margin, and it had not. The layout of
r20 was timed again with the router's timer, one corner loaded, on three sets of parasitics:

- on the router's own extraction, the path read +5.1 ps (rising data +5.4 ps, falling +5.1 ps), above the
  margin, so the trim passed it by. With the three corners of the flow loaded it read +6.3 ps;
- on the SPEF that the sign-off command had extracted (OpenROAD's ``extract_parasitics`` with the platform's
  rules and cut resistances), it read -0.3 ps, as sign-off did;
- cut resistances alone made no difference to the router's extraction: with the platform's values set on the
  cut layers, its figures stayed the same to 0.1 ps.

Over the endpoints that sign-off put under 12 ps, the router's extraction read paths up to 11 ps better than
sign-off (paths from the data partitions' ``rd_id`` and ``rd_data`` outputs into the response queue, which carry
hold padding as well) and up to 6 ps worse. On sign-off's SPEF, 103 of those 108 endpoints read within 1.2 ps of
sign-off. The difference is the extraction, not the timer. (These sessions read the tag partition's views from its
placement, the fault below; the five endpoints timed through the tag partition read 350 to 400 ps off on every
set of parasitics and are left out of these figures.)

Fix
---

The top's routed repair now times OpenROAD's extraction: ``flow/route_repair.tcl`` takes an optional script
(``ROUTED_EXTRACTION_TCL``), and the top's, ``flow/slc_top/extract_routed.tcl``, writes the routed DEF, extracts
it in OpenROAD (``flow/slc_top/extract_def.tcl``, 29 s a round) and reads that SPEF at each corner. On the final
layout of r20 this script's SPEF was byte for byte that of the sign-off run, but for the header. The partitions
keep the router's extraction, since they pass sign-off with it. The change to ``route_repair.tcl`` redid the
partitions' routing; both came out the same: data DEF sha256 9dee0a9f..., GDS md5 166d56e6..., tag DEF equal to
its DEF of r20, and neither partition's views changed.

A second fault was found on the way. ``make slc_tag-final slc_tag-views`` in one call wrote the tag partition's
views from its placement, since make chose the last stage before the layout ran: its clock pin then carried
953 fF, and the first top layout of this run on those views failed hold repair by 850 ps (``RSZ-0060``). The views
now find their stage in a make call of their own, and the tag's views were written again from its routed database
(8.6 fF on the clock pin) before the top was laid out.

The top laid out again
----------------------

.. image:: img/slc_top_final_r21.png
   :width: 480

The routed repair's rounds, each timed on OpenROAD's extraction (worst setup at SS / worst hold at FF, in ps):

=============  ==========  ==========
Round          Setup       Hold
=============  ==========  ==========
unpadded       -23.2       -51.8
repaired       +1.8        -28.6
settled        +4.0        -28.6
trimmed        +4.9        -17.7
closed         +4.9        -8.2
padded         +4.9        +0.2
=============  ==========  ==========

The trim round took 4 hold buffers off paths under the setup margin; the last rounds put 182, 92 and 39 delay
cells in front of inputs on paths short of hold. Router violations 0; global route overflow 7 tracks on 7 edges,
all on the top's M5 strap columns (``make slc_top-congestion``), against 5 in r17.

The sign-off command's slack check alone (``--only slack``) then passed: setup +5.39 ps, hold +2.15 ps, and
``slc_top:slack`` left ``signoff/pending``. On this layout the router's timer on OpenROAD's SPEF read the 162
setup endpoints that sign-off puts under 12 ps between 5.3 ps worse and 0.2 ps better than sign-off (161 within
2.5 ps); on its own extraction, between 39 ps worse and 11 ps better.

Records
-------

The tag partition, whose bench figure of r20 was wrong, was recorded again at ``-j 8``, alone but for the top's
layout and the analyses above (51 minutes)::

    PASS  bench        15 of 15 items passed, 3044 s
    PASS  mutants      2 of 2 items passed, 2949 s
    SIGNOFF PASS slc_tag: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +5.2 ps, hold +9.7 ps, 27,621 cells and 5,342 um2, and every second-miss figure 0.

The top's whole recorded run, alone on the machine (96 minutes at ``-j 8``, 29.9 GB summed peak), passed every
check but one and wrote its figures to ``signoff.csv``::

    PASS  slack        42 of 42 items passed, 182 s
    PASS  drc          3 of 3 items passed, 5753 s
    FAIL  levels       1 of 2 items passed, 0 s
            fail slc_data: build/signoff/slc_data/report.json says PASS, but changed since: rtl/slc_tag_miss.sv, rtl/slc_tag.sv
    SIGNOFF FAIL slc_top (not signed off): 28 passed; failed: levels

The data partition's report on this machine came from its release run of r20, made before the tag RTL changed.
Its release run was made again and passed, as did the ECO data partition's, and the levels check alone then
passed on the top (``--only levels``)::

    SIGNOFF PASS slc_data: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults     (13 minutes)
    SIGNOFF PASS slc_data_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  levels       2 of 2 items passed, 9 s

The top therefore has no whole run that ends SIGNOFF PASS on this layout yet. The release run is the next step.

The ECO top's recorded run (``make slc_top-eco-gds`` first, then alone on the machine but for bench builds, 103
minutes at ``-j 8``) passed the same 28 checks, with the same slack, drop and mutant figures as the base top, and
failed only the levels check on its pending row::

    PASS  drc          3 of 3 items passed, 6162 s
    FAIL  levels       2 of 3 items passed, 0 s
            fail pending/*: nothing fails under the pending row slc_top_eco:levels: remove the row
    SIGNOFF FAIL slc_top_eco (not signed off): 28 passed; failed: levels

The row is off ``signoff/pending``, and the run's figures are in ``signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - r19, sign-off
     - r20, sign-off
     - r21, flow
     - r21, sign-off
   * - Setup at SS
     - +6.9 ps
     - -0.3 ps
     - +4.9 ps
     - +5.4 ps
   * - Hold at FF
     - +11.8 ps
     - +34.7 ps at the failing path
     - +0.2 ps
     - +2.2 ps
   * - Static drop VDD / VSS (limit 1.8%)
     - 1.21% / 1.26%
     - 
     - 
     - 1.357% / 1.257%
   * - Router violations, global route overflow
     - 0, 5
     - 0, 5
     - 0, 7
     - 
   * - Power
     - 
     - 
     - 
     - 369.7 mW
   * - Mutants, lines and branches
     - 
     - 
     - 
     - 100% all (30 of 30), 90% control (18 of 20); lines 99.7%, branches 99.2%

The top's drop at the partitions' supply terminals, read from the run's solution, is at most 1.117% on VDD
(``u_data2``) and 1.141% on VSS (``u_data1``) for a data partition, and 0.969% and 1.046% for the tag partition.
Summed with each partition's own worst (data 0.750% / 0.776%, tag 0.972% / 0.888%), the drop per rail is at most
1.87% / 1.92% in a data partition and 1.94% / 1.93% in the tag partition, against 3%.

Mutants that survive
--------------------

The sign-off mutant checks passed at both levels (tag 90.0% of all, 27 of 30; top 100% of all and 90% of the
control set), and these mutants survived::

    1 tag: rtl/slc_tag_ingress.sv:125: u_ingress.mark_ptr[2] stuck at 0 in 'mark_ptr == 3'(i)'
    2 tag: rtl/slc_tag.sv:591: bit 2 of the value after 'first_fatal = 4'(w);' stuck at 0
    3 tag: rtl/slc_tag.sv:714: bit 0 of 'wreg_count[k]' inverted, in the logic of bank_full
    4 tag: rtl/slc_tag_miss.sv:266: 'commit_reissue && commit_entry == {2'(p), 2'(b)}' stuck at 0
    5 tag: rtl/slc_tag_miss.sv:197: 'count[p][b] <= '0' stuck at 0
    6 top: rtl/slc_tag_miss.sv:266: 'commit_entry == {2'(p), 2'(b)}' inverted, in u_tag.u_miss.release_event
    7 top: rtl/slc_tag_miss.sv:202: u_tag.local_rst_n stuck at 1 in 'evicting[p][b] <= 1'b0'

Four bench tests were added (commits 2e3578c to bee7aa2), each in ``make bench`` and in the bundled run of the tag's
and both tops' sign-off benches, which keep twelve runs. Each was run on a copy of the RTL with the fault made by
hand, and failed there:

==============================  ========  ===============================================================
Test                            Mutants   Failing line on the mutant
==============================  ========  ===============================================================
``test=stuck_tag_slots``        1         ``request 3 to a set with a stuck tag bit: 1 requests not answered
                                          within 60 cycles``
``test=write_registers``        3         ``READ id 48 of line 00a80084 beat 0 word 0: data
                                          0003208d0bc0a3e8, expected a22df0d32c0ad7fb``
``test=line_release``           4, 6      ``line release, after the fill of the third line: line 00b0008e
                                          not answered within 200 cycles``
``test=reset_write_back``       7         ``reset write-back, the victim line after the reset: 3 requests
                                          not answered within 200 cycles``
==============================  ========  ===============================================================

Mutants 2 and 5 were judged equivalent by reading the RTL, and were not simulated. Mutant 2 changes only the way
named in the error command of a READ that is answered with an error; the data partition answers that command with
zeros and the error flag in the same cycle whatever the way, and touches no bank, line or retention state. Mutant
5 removes the reset of a miss entry's parked count, which is read only in the WAIT, FILLED and REISSUE states; a
reset leaves every entry FREE, and the only way out of FREE writes the count. ``make bench`` passed all 20 runs
with the new tests (commit bee7aa2), and ``make bench-eco`` all 20 runs of the ECO revision (commit 9353bcb). The tests print no figure, so the recorded bench figures stay as they were;
the sign-off mutant checks have not run with them.

Not run
-------

The project's gate check (``scripts/gate.py`` on ``make slc_top-gate``) times the final top with the router's
extraction and reads -30.7 ps, so it stands in ``signoff/pending`` as ``gate_slc_top_slack`` until the gate takes
OpenROAD's extraction too.

No whole run of either top ends SIGNOFF PASS on this layout. ``make signoff RELEASE=1`` from a clean checkout,
``make checks`` and ``make handoff`` have not run on these layouts. The sign-off mutant checks have not run with
the four new tests. A PROBE that parks by line on an invalidated entry is still exercised by no bench run.
