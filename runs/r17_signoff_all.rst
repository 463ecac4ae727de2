r17: the tag partition's reissue fix, and whole sign-off runs of the base revision
==================================================================================

The design review of the retention ECO found a hang in the tag partition (design review row R8): after an
uncorrectable tag a reissued request that had to allocate again in a full partition stopped every other
reissue, so the misses that held that partition's other lines were never answered. The top-level run
``test=reissue`` left three requests unanswered on the old RTL::

    BENCH FAIL 352.524 ns cycle 511: WRITE's fill first, READs' fills held 200 cycles, after the last held fill:
      3 requests not answered within 102 cycles

Each completed miss now has a wait flag of its own, and reissue passes over the waiting entries (commit
9a2f5e6). Every run of the top-level bench passes, ``test=reissue`` among them, and the tag partition was laid out
again at 4 threads. The data partition's layout is unchanged (the same DEF as r13), and the top was laid out again
on the new tag's views.

.. image:: img/slc_top_final_r17.png
   :width: 480

Tag partition IR drop
---------------------

The first layout of the new tag dropped 1.40% at a memory clock buffer::

    fail drop/VDD: 1.3976 % (at most 1), 9.78 mV at clkbuf_memory_0 (20.304, 97.47)

The clock-tree hook places each memory clock buffer under a ground strap within 4 um of the point 1.5 um off the
memory's pins. The tag's channels are 10.8 um wide with no strap of their own, so the nearest strap stood 4.6 um
away and the buffer stayed in the middle of the channel. With a reach of 6 um in the tag (``flow/slc_tag/
config.mk``) every memory clock buffer stands under a strap, and the drop fell to 1.0019%, now at two abutting
clock leaf buffers midway between two straps::

    fail drop/VDD: 1.0019 % (at most 1), 7.01 mV at clkbuf_leaf_14_clk (96.444, 31.05)

A trial with the data partition's channel straps (a pair down each channel and 7.18 um between straps) gave
1.25% at a tag memory, because the denser pitch made the memories wide enough to lose their own straps. A third
trial kept the memories' own straps under the channel straps, and gave 1.45% at a memory clock buffer
(``clkbuf_memory_7`` at 72.25, 86.67), which the new pitch left off a strap. Three layouts of the tag's grid have
each moved the worst place without bringing it under 1.0%, so the drop stays open in ``signoff/pending``
(slc_tag:ir), and with it the top's levels check in both revisions. The taken layout is the 1.0019% one.

.. list-table::
   :header-rows: 1

   * - Tag layout
     - Flow setup, SS
     - Flow hold, FF
     - IR drop
     - Worst place
   * - r13
     - +8.7 ps
     - +8.9 ps
     - 0.98%
     - 
   * - r17, new RTL
     - +9.2 ps
     - +10.6 ps
     - 1.40%
     - a memory clock buffer in a channel
   * - r17, buffers under the straps (taken)
     - +6.0 ps
     - +10.3 ps
     - 1.0019%
     - two clock leaf buffers between straps
   * - r17 trial, channel straps
     - +10.2 ps
     - +10.3 ps
     - 1.25%
     - a tag memory
   * - r17 trial, channel straps, memories' own straps kept
     - +6.9 ps
     - +10.3 ps
     - 1.45%
     - a memory clock buffer

Sign-off runs
-------------

Each level was signed off whole with ``--record``, the partitions first (``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup, SS
     - Hold, FF
     - IR drop
     - Mutants
   * - ``slc_data``
     - SIGNOFF PASS, 28 passed
     - +4.8 ps
     - +8.4 ps
     - 0.78%
     - 93.3% by its own bench
   * - ``slc_tag``
     - SIGNOFF FAIL, 27 passed; failed: ir
     - +6.4 ps
     - +9.9 ps
     - 1.0019%
     - 90.0%

The top
-------

The first whole run of the top on the r17 partitions failed on its own cells' drop, with every partition under
1.15%::

    fail drop/VDD: 2.943 % (at most 2), 20.6 mV at clkbuf_10_1__f_clk (129.816, 227.61)
    fail drop/VSS: 3.0113 % (at most 2), 21.1 mV at clkbuf_10_1__f_clk (129.816, 227.88)

The place is the east end of the 8 um strip between the spine and ``u_tag``, against the north-west data
partition. The grid's M6 rows stand 10.8 um apart, so the strip's upper rows reach none, and the M5 straps east of
x = 122.7 um stop at the data partition, so the rows there fed a clock buffer along 7 um of their 18 nm rails.
The tighter skew bound of r16 put more and larger buffers at that corner, where the r15 layout had read 1.57%.
One strap of each layer from M5 to M8 is now placed there from the tag partition's outline
(``flow/slc_top/pdn.tcl``). The check's own analysis script on the failing layout, with the grid rebuilt, gave:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Worst place
   * - r16 grid
     - 2.94%
     - 3.01%
     - ``clkbuf_10_1__f_clk`` (129.8, 227.6)
   * - with M7 and M8 in the strip
     - 2.56%
     - 2.77%
     - the same buffer
   * - with M5, M6, M7 and M8 in the strip (taken)
     - 1.54%
     - 1.42%
     - a leaf buffer at the spine's east end (498.0, 173.1)

Every other check of that run passed up to the point it was stopped (lock, size, placement, structure, design,
crossings, equivalence, parasitics, electrical, slack, corners, rtl, lvs, routing and macros).
