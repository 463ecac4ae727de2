Runs
====

``signoff.csv`` holds the main figures of each level's last recorded sign-off run; the sign-off command writes it
with ``--record``, and the record check compares later runs with it. Each row below is one layout run that
decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5%
derates, 10% on the memories and 20 ps setup uncertainty; hold is at the fast corner. Placement figures come
before timing repair, so they are the RTL's own. Area is the standard-cell area. A dash means that the stage
did not produce the figure. Each record below gives the paths or report lines, the cause, the fix and the
figures before and after.

.. list-table::
   :header-rows: 1
   :widths: 8 10 10 10 10 10 10 10 12

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells / area
   * - r01
     - slc_data
     - place
     - -111.3
     - -7,651
     - -
     - -
     - -
     - 33,468
   * - r01
     - slc_tag
     - place
     - -220.5
     - -73,029
     - -
     - -
     - -
     - 28,679
   * - r02
     - slc_data
     - place
     - -36.9
     - -290
     - -
     - -
     - -
     - 32,203
   * - r03
     - slc_top
     - place
     - -317.3
     - -306,663
     - -
     - -
     - -
     - 30,905
   * - r04
     - slc_tag
     - place
     - -5.5
     - -8.4
     - -
     - -
     - -
     - 28,873
   * - r05
     - slc_data
     - grt
     - -85.0
     - -5,200
     - +0.3
     - 1,148
     - -
     - 6,176 um2
   * - r05
     - slc_tag
     - grt
     - -159.6
     - -
     - +1.0
     - 5
     - -
     - 5,296 um2
   * - r05
     - slc_top
     - grt
     - -482
     - -798,000
     - -4.4
     - 341
     - -
     - 7,991 um2
   * - r06
     - slc_tag
     - route
     - +4.3
     - 0
     - -1.5
     - 11
     - 0
     - 8,415 um2
   * - r07
     - slc_data
     - grt
     - -24.3
     - -
     - -
     - 72
     - -
     - -
   * - r08
     - slc_data
     - route
     - -7.4
     - -54.6
     - -19.0
     - 72
     - 0
     - 18,705 um2
   * - r09
     - slc_top
     - route
     - -9.7
     - -45.8
     - +0.2
     - 5
     - 0
     - 123,025 um2
   * - r10
     - slc_data
     - sign-off
     - -0.02
     - -
     - -30.8
     - -
     - 0
     - 5,957 um2
   * - r11
     - slc_data
     - sign-off
     - -3.1
     - -4.9
     - +0.7
     - 1
     - 0
     - 6,040 um2
   * - r12
     - slc_data
     - sign-off
     - +4.8
     - 0
     - +8.4
     - 128
     - 0
     - 6,041 um2
   * - r12
     - slc_tag
     - sign-off
     - +8.7
     - 0
     - +8.9
     - 10
     - 0
     - 5,217 um2

   * - r13
     - slc_data
     - sign-off
     - +4.8
     - 0
     - +8.4
     - 128
     - 0
     - 6,041 um2
   * - r13
     - slc_tag
     - sign-off
     - +8.7
     - 0
     - +8.9
     - 10
     - 0
     - 5,217 um2
   * - r13
     - slc_top
     - sign-off
     - +0.7
     - 0
     - +6.9
     - 2
     - 0
     - 7,947 um2
   * - r14
     - slc_top
     - route
     - +3.0
     - 0
     - -15.7
     - -
     - -
     - -
   * - r15
     - slc_data
     - grt
     - -9.0
     - -25
     - -
     - 128
     - -
     - 6,321 um2
   * - r15
     - slc_tag
     - grt
     - -11.0
     - -124
     - -
     - 10
     - -
     - 5,248 um2
   * - r16
     - slc_top
     - sign-off, slack only
     - +4.4
     - 0
     - +5.8
     - 3
     - 0
     - -
   * - r17
     - slc_data
     - sign-off
     - +4.8
     - 0
     - +8.4
     - 128
     - 0
     - 6,041 um2
   * - r17
     - slc_tag
     - sign-off
     - +6.4
     - 0
     - +9.9
     - 5
     - 0
     - 5,251 um2
   * - r17
     - slc_top
     - sign-off, stopped
     - -
     - -
     - -
     - 5
     - 0
     - -
   * - r18
     - slc_data_eco
     - sign-off
     - +2.8
     - 0
     - +8.4
     - -
     - 0
     - 6,046 um2
   * - r18
     - slc_top_eco
     - sign-off, OPEN on levels
     - +6.9
     - 0
     - +11.8
     - 5
     - 0
     - -

   * - r19
     - slc_data
     - sign-off, release
     - +4.8
     - 0
     - +8.4
     - 128
     - 0
     - 6,041 um2
   * - r19
     - slc_tag
     - sign-off, release
     - +6.4
     - 0
     - +9.9
     - 5
     - 0
     - 5,251 um2
   * - r19
     - slc_top
     - sign-off, recorded
     - +6.9
     - 0
     - +11.8
     - 5
     - 0
     - -
   * - r20
     - slc_data
     - sign-off, release
     - +4.8
     - 0
     - +8.4
     - 128
     - 0
     - 6,041 um2
   * - r20
     - slc_tag
     - sign-off, recorded
     - +5.2
     - 0
     - +9.7
     - 5
     - 0
     - 5,342 um2
   * - r21
     - slc_tag
     - sign-off, recorded
     - +5.2
     - 0
     - +9.7
     - 5
     - 0
     - 5,342 um2
   * - r21
     - slc_top
     - route (flow, sign-off extraction)
     - +4.9
     - -
     - +0.2
     - 7
     - 0
     - -
   * - r21
     - slc_top
     - sign-off, recorded (levels failed)
     - +5.4
     - 0
     - +2.2
     - 7
     - 0
     - 8,050 um2
   * - r21
     - slc_data
     - sign-off, release
     - +4.8
     - 0
     - +8.4
     - 128
     - 0
     - 6,041 um2
   * - r22
     - slc_data
     - sign-off, release (make signoff)
     - +4.8
     - 0
     - +8.4
     - 128
     - 0
     - 6,041 um2
   * - r22
     - slc_tag
     - sign-off, release (make signoff)
     - +5.2
     - 0
     - +9.7
     - 5
     - 0
     - 5,342 um2
   * - r22
     - slc_top
     - sign-off, release (make signoff)
     - +5.4
     - 0
     - +2.2
     - 7
     - 0
     - 8,050 um2
   * - r22
     - slc_data_eco
     - sign-off, release (make signoff)
     - +2.8
     - 0
     - +8.4
     - 128
     - 0
     - 6,046 um2
   * - r22
     - slc_top_eco
     - sign-off, release (make signoff)
     - +5.4
     - 0
     - +2.2
     - 7
     - 0
     - 8,050 um2
   * - r23
     - slc_data
     - sign-off, recorded
     - +10.2
     - 0
     - +10.9
     - 139
     - 0
     - 6,016 um2
   * - r23
     - slc_tag
     - sign-off, recorded
     - +6.1
     - 0
     - +10.1
     - 5
     - 0
     - 5,230 um2
   * - r23
     - slc_top
     - sign-off, recorded
     - +7.2
     - 0
     - +2.3
     - 1
     - 0
     - 8,228 um2
   * - r23
     - slc_data_eco
     - sign-off, recorded
     - +10.6
     - 0
     - +10.9
     - 139
     - 0
     - 6,020 um2
   * - r23
     - slc_top_eco
     - slack check
     - +7.0
     - 0
     - +2.3
     - 1
     - -
     - -
   * - r24
     - slc_tag
     - sign-off, recorded
     - +7.8
     - 0
     - +9.5
     - 4
     - 0
     - 5,264 um2
   * - r24
     - slc_top
     - sign-off, recorded
     - +4.4
     - 0
     - +6.0
     - 1
     - 0
     - 8,203 um2
   * - r24
     - slc_top_eco
     - checks recorded
     - +4.4
     - 0
     - +6.0
     - 1
     - -
     - 8,203 um2
   * - r25
     - slc_data
     - sign-off, release (make signoff)
     - +10.2
     - 0
     - +10.9
     - 139
     - 0
     - 6,016 um2
   * - r25
     - slc_tag
     - sign-off, release (make signoff)
     - +7.8
     - 0
     - +9.5
     - 4
     - 0
     - 5,264 um2
   * - r25
     - slc_top
     - sign-off, release (make signoff)
     - +4.4
     - 0
     - +6.0
     - 1
     - 0
     - 8,203 um2
   * - r25
     - slc_data_eco
     - sign-off, release (make signoff)
     - +10.6
     - 0
     - +10.9
     - 139
     - 0
     - 6,020 um2
   * - r25
     - slc_top_eco
     - sign-off, release (make signoff)
     - +4.4
     - 0
     - +6.0
     - 1
     - 0
     - 8,203 um2

Records
-------

- r01: first placement of the partitions
- r02: data partition paths
- r03: top placement on trial partition views
- r04: tag partition paths
- r05: clock trees and global route at every level
- r06: tag partition routed to the end
- r07: data partition congestion
- r08: data partition routed to the end
- r09: top routed to the end
- r10: first whole sign-off run of the data partition
- r11: data partition hold, typical corner and channel straps
- r12: routed repair, memory grids and the top's trunk at every level
- r13: every level from an empty build, the data partition's own bench and the top's sign-off
- r14: a denser top grid over the partitions (not taken)
- r15: overflow at global route along the partitions' M5 supply straps (trials only, layout unchanged)
- r16: a grid over each partition from its own pins, and the top's port hold
- r17: the tag partition's reissue fix, its IR drop, and whole sign-off runs of the base revision
- r18: the retention ECO on the routed data partition
- r19: the new IR split, date-free GDS, and release runs
- r20: reissue in place (R8), the line-match park (R9), and the tag partition laid out again
- r21: the top's routed repair on the sign-off extraction, the tag and both tops recorded, four tests for surviving mutants
- r22: release 1.0, one make signoff RELEASE=1 from a clean checkout, the hand-off views, and tests for the tag's survivors
- r23: three functional repairs, dead flops removed, every level laid out and signed off again
- r24: the tag partition's memory clocks on register leaves, the tag and both tops laid out and signed off again
- r25: release 1.0.1, one make signoff RELEASE=1 from a clean checkout, and the surviving mutants judged
