r01: first placement of the partitions
======================================

Both partitions were synthesized and placed at full size at 0.689 ns, with every flop swapped for a scan flop
and stitched into four chains. Neither met the -35 ps bound at placement.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells synthesized
     - Cells placed
     - Flops
     - SLVT
     - WNS (ps)
     - TNS (ps)
   * - slc_data
     - 28,428
     - 33,468
     - 8,455
     - 10.3%
     - -111.3
     - -7,651
   * - slc_tag
     - 25,710
     - 28,679
     - 7,563
     - 16.9%
     - -220.5
     - -73,029

Worst paths of the placed timing report::

    slc_data  -111.3  g_bank[1].u_bank.select[0] -> u_read.raw_data[226]   fanout 40, last wire 108 ps
    slc_data   -86    u_read.raw_data[*] -> err_valid, rd_err, err_fatal      one-cycle decode and event OR
    slc_data   -78    command_line[*] -> data macro inputs                   fill row lookup
    slc_tag   -220    cfg_decay_tick[*] -> u_decay.sweep_set, register file  input with no flop
    slc_tag   -158    p2_words[2][46] -> p2_victim_dirty                     25 levels in L3

The first synthesis counts are half of the estimates (55,000 per data partition, 40,000 for the tag). The
bank access width is at the top of its range (512 bits), and a smaller width would shrink the data partition
further, so it stays at 512. Both partitions were sent back to RTL: r02 and r04.

Picture: none was kept of this run.
