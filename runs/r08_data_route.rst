r08: data partition routed to the end
=====================================

Detailed route of r17 converged at once: 3,538, 906, 270, 96, 46 and 0 violations over five iterations.

.. image:: img/slc_data_final_r08.png

Timing after routing was read with extracted parasitics, one corner per session. The flow's own scripts had
timed routed databases without their wires (extraction reaches the timer only through a parasitics file), which
showed +1.0 ps; the figures here come from a session that writes and reads the parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - After detailed route
     - Setup, slow (ps)
     - Hold, fast (ps)
     - Hold buffers
   * - r17
     - nothing
     - -31.5 / -1,160
     - -19.0 / -70
     - 6,155
   * - r19
     - global-route hold buffers taken out, then repair
     - -21.8 / -99
     - -19.0 / -92
     - 2,969
   * - r21
     - buffers taken out, routed again, then repair
     - -7.4 / -54.6
     - -19.0 / -94.5
     - 3,112

Read as sign-off reads it, r21 leaves 56 setup misses at the slow corner (cmd_line -13.1 ps, rst_n into the
memories' ce_in -7.3 ps, rd_data -3.5 ps) and 7 hold misses at the fast corner (cmd_line -15.8 ps). The port
budget at each corner counts from a different reference register, gated at one corner and ungated at the other,
and the scan flop's setup is 35 ps, so repair pads the short branch and cannot speed up the long one. Insertion is
213.4 ps at the slow corner and 133.0 ps at the fast one; early sign-off on the routed DEF passes.
