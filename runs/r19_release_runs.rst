r19: the new IR split, date-free GDS, and release runs
=====================================================

Every level was rebuilt from the committed files at 4 threads in an empty build folder, at commit 16ca951
(partitions) and a1e9a16 onwards for the sign-off runs. The RTL and layout scripts are those of r17 and r18, and
the data partition's DEF came out the same as r13's (sha256 9dee0a9f...), so the layouts are r17's and the ECO
layout is r18's. Each sign-off run below ran alone on the machine at ``-j 8``.

IR split
--------

The specification now shares the 3% static drop as 1.8% at the top and 1.2% in each partition. The tag partition's
drop is unchanged, and its first release run failed only because the pending row ``slc_tag:ir`` no longer covered
a failure::

    FAIL  ir           2 of 3 items passed, 1255 s
            fail pending/*: nothing fails under the pending row slc_tag:ir: remove the row

With the row and ``slc_top:levels`` removed, the tag partition passed.

.. list-table::
   :header-rows: 1

   * - Level
     - Drop before (limit)
     - Drop now (limit)
   * - slc_data, VSS
     - 0.78% (1.0%, r17)
     - 0.776% (1.2%)
   * - slc_tag, VDD
     - 1.0019% (1.0%, r17, failed)
     - 1.0019% (1.2%)
   * - slc_tag, VSS
     - 0.888% (1.0%, r17)
     - 0.888% (1.2%)

Date-free GDS
-------------

The GDS merge stamps the library and each structure with the time of writing, so a rerun of the final stage gave
a file that differed only in those dates, and the top's levels check then took the partitions' own runs as stale.
``scripts/gds_fixed_dates.py`` now zeroes the dates of the library and of each structure as every level's final
GDS is written, and the ECO top is written without dates. Two rebuilds of the data partition's merge, each started
by deleting the merged file:

.. list-table::
   :header-rows: 1

   * - Rebuild
     - Merged stream (md5)
     - ``final.gds`` (md5)
   * - 1
     - cce975a5d7b6...
     - 166d56e6f714...
   * - 2
     - e72f0c25d7e2...
     - 166d56e6f714...

A stream cut short after 100 bytes is refused (``bad record length 14 at byte 90``).

Release runs
------------

``signoff run --release`` cannot also record (``CI and releases compare figures with the record; write it in a
run of your own``), so each release run compares its figures with the rows of ``signoff.csv`` from r17 and r18.

::

    SIGNOFF PASS slc_data: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS slc_tag: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Level (release run)
     - Setup (ps)
     - Hold (ps)
     - Drop
     - Power
     - Mutants
     - Lines / branches
   * - slc_data
     - +4.8
     - +8.4
     - 0.776%
     - 73.3 mW
     - 93.3%, control 95%
     - 100% / 100%
   * - slc_tag
     - +6.4
     - +9.9
     - 1.0019%
     - 57.6 mW
     - 90.0%, control 90%
     - 99.3% / 99.1%

The top's signoff.csv rows came from runs with ``--only``, so a release run of the top would fail the record
check on the figures they lack. The top therefore ran first as a whole recorded run, alone on the machine, which
renewed its rows of ``signoff.csv``. It took 70 minutes at ``-j 8``, with a peak of 26.9 GB in use on the machine
and 20.3 GB in its largest process::

    PASS  ir           2 of 2 items passed, 2181 s
    PASS  drc          3 of 3 items passed, 4215 s
    PASS  levels       2 of 2 items passed, 0 s
    SIGNOFF PASS slc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - slc_top (recorded run)
   * - Setup at SS
     - +6.9 ps
   * - Hold at FF
     - +11.8 ps
   * - Static drop
     - 1.21% on VDD at clkbuf_0__15145_, 1.26% on VSS at clkbuf_pad_6 (limit 1.8%)
   * - Skew at the port registers
     - within 11.0 ps of the mean arrival (bound 34.5 ps)
   * - Power
     - 369.7 mW
   * - Mutants, lines, branches
     - 100% (control 85%), 99.7%, 99.2%

Summed static drop per rail, the top's worst drop taken as the drop at each partition's pins (an upper bound,
since the top's worst point is one clock buffer) plus the partition's own worst:

.. list-table::
   :header-rows: 1

   * - Partition
     - VDD
     - VSS
     - Limit
   * - slc_data
     - 1.21% + 0.75% = 1.96%
     - 1.26% + 0.78% = 2.04%
     - 3%
   * - slc_tag
     - 1.21% + 1.00% = 2.21%
     - 1.26% + 0.89% = 2.15%
     - 3%

Not run
-------

The ECO data partition passed its release run (``SIGNOFF PASS slc_data_eco: 30 passed; not applicable: antenna,
rebuilt, levels, faults``). ``make checks`` on these sign-off runs gave flat timing PASS for ``slc_top`` at SS
(port paths: setup +6.9 ps, hold +29.0 ps) and FF, and scan shift PASS in ``slc_data`` (8,351 flops in 4 chains)
and ``slc_tag``; its remaining parts (the top's scan shift, the clock-tree check, the four-state run) had not
finished at this commit. The release runs of the top (after its recorded run) and the ECO top's run, and
``make handoff`` on these layouts have not run. No ``make signoff`` from a clean checkout has
run. The last case of design review row R8 is still open.
