r15: overflow at global route along the supply straps
======================================================

Runs r12 and r13 left both partitions over the adjusted capacity at the end of global routing, while detailed
routing closed with no violations. This run is the two partitions rebuilt at four threads from commit 0fe4d66 up
to global route (the same netlist and the same 5_1_grt database as r13, byte for byte), then a set of trials on
copies of that database and on the flow. No change to the layout was taken.

Report
------

Global routing of ``slc_data`` ends with 127 gcell edges over the adjusted capacity by 128 tracks, and
``slc_tag`` with 10 edges by 10 tracks. Every such edge is over by one or two tracks, and every one stays within
the tracks that are physically free, which is why detailed routing closes them. The first full route, before the
stage's repair, splits by layer as follows (edges over capacity):

.. list-table::
   :header-rows: 1

   * - Level
     - M2
     - M3
     - M4
     - M5
     - M6
     - Total
   * - ``slc_data``
     - 58
     - 8
     - 66
     - 2
     - 25
     - 159
   * - ``slc_tag``
     - 7
     - 0
     - 10
     - 0
     - 1
     - 18

The overflow is horizontal and lies in the logic band, not at the memories: no edge falls inside a channel or
over a memory. With the M5 straps drawn on the map (``make LEVEL-congestion``), 90 of the 115 marked gcells of
``slc_data`` and all 10 of ``slc_tag`` sit on a strap column. At ``slc_data`` they stack up the columns at
x = 69, 77, 85, 93, 117 and 125 um in the upper half of the band, where the read-beat registers under the
west half of the spine edge take their data from slices 1 and 3 and the write-back registers under the east half
take theirs from slices 0 and 2 (103 and 74 of the 347 long nets that cross x = 93 um there). Of the other 25,
16 sit above the mouth of the check column's channel (x = 19 to 27 um, y = 93 to 98 um), where both banks' slice 0
read data and the check memories' read data meet their merge gates, two at the next channel's mouth and three in
the top row under the spine pins at x = 85 to 93 um. The tag partition's 10 lie on four strap columns
(x = 24.5, 35.3, 46.2 and 57.6 um) in the middle of its logic band.

.. image:: img/slc_data_congestion_r15a.png
.. image:: img/slc_data_congestion_r15b.png
.. image:: img/slc_tag_congestion_r15.png

(``slc_data`` as built, ``slc_data`` on a copy with the grid's M2 to M5 via stacks taken out, and ``slc_tag`` as
built, with the M5 straps in green and the gcells over capacity in red)

Cause
-----

The grid joins the M2 rails to every M5 strap through a via stack at each crossing of a rail of its own net. The
stacks' M4 pads, one at every rail under a strap pair, take about a third of the M4 tracks of the gcell column
that holds the pair. With routing held to M4 and M5 and no adjustment, a 0.57 um gcell passes 12 M4 tracks away
from the straps and 8 or 9 on a strap column, and after the 25% adjustment 9 and 6. M6 is full there too, so
each strap column is a narrow pass for east-west traffic. The data partition has 23 strap pairs at its 8.01 um
channel-strap pitch, the tag partition 10 at 10.8 um. The routed layout of r13 bears this out. Across the strap
column at x = 85.45 um, y = 110 to 138 um, detailed routing used 312 M4 tracks of about 390 left free by the pads
(342 at x = 84.0 um, of 583), so it fills the pass close to the limit but within it.

Trials
------

Global routing was rerun from scratch on copies of the r15 database with the change alone (its own baseline is
112 edges at ``slc_data`` and 14 at ``slc_tag``, against the flow's 127 and 10 after incremental updates), or the
flow was run up to global route with the change. Slack is the global-route stage's own report.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - Trial
     - ``slc_data`` (edges)
     - ``slc_tag`` (edges)
     - Note
   * - copy as built
     - 112
     - 14
     -
   * - copy, every second M2 to M5 via stack taken out
     - 54
     - 5
     - grid change, not taken
   * - copy, every M2 to M5 via stack taken out
     - 35
     - 1
     - bound of a grid change
   * - copy, clock nets without their spacing rule
     - 107
     - -
     - clock nets are a small share
   * - copy, M2 and M3 adjusted by the platform's 25% (now 50% and 35%)
     - 13
     - 1
     - hides the pass, not taken
   * - flow, soft blockages 0.58 um wide over the strap pairs
     - 49 and 81
     - 2
     - cells stayed under the straps
   * - flow, soft blockages over the strap pairs only
     - 106
     - 3
     - as above
   * - flow, hard blockages over the strap pairs only
     - 83
     - stopped
     - 3.9% of the band, and the tag's taps stand under its straps

Soft blockages are not seen by detailed placement, so the soft-blockage trials left the cells in place and only
moved the placement a little: the spread of 49 to 106 edges shows how close to the limit the data partition
sits, since the same inputs at three and at four threads gave 127 edges both times. Hard blockages kept every
cell off the straps and still left 83 edges, and the global-route slack fell from -0.7 ps to between -11.8 and
-17.9 ps in every flow trial at ``slc_data``. None of the trials reached zero, so none was carried to detailed
routing.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slc_data``
     - ``slc_tag``
   * - Overflow at global route
     - 127 edges, 128 tracks
     - 10 edges, 10 tracks
   * - Setup / hold at global route (gate)
     - -9.0 ps / -
     - -11.0 ps / -
   * - Setup slow / hold fast after routing (r13, stage timing)
     - +2.0 / +9.4 ps
     - +5.3 / +9.3 ps
   * - Router violations (r13)
     - 0
     - 0
   * - Run time, floorplan to global route (r15) / detailed route (r13)
     - 110 / 71 s
     - 93 / 53 s

The layout is unchanged, so the figures after routing are those of r13. What this run changed is the congestion
map, which now reads the report after the stage's repair and draws the straps, and the stamps, which now count
the global-route settings for the floorplan. The floorplan step reads them and the database carries them, so
until now a change to them redid global routing with the old values.

Open
----

The cause lies in the partitions' grid, which this run did not change. Fewer M2 to M5 stacks in the logic band
would take most of the overflow away (54 and 5 edges with every second stack, 35 and 1 with none), at a cost in
IR drop that was not measured here. Run r11 set the data partition's strap pitch for the drop at its channel
rows. The data partition's remainder would then lie under the middle of the spine edge,
where the read-beat and fill pins meet, and above the check column's channel. The top's two edges of r13 sit at
x = 316.4 um beside an M5 strap pair of the top's own grid, and were not studied further.
