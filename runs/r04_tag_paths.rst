r04: tag partition paths
========================

Run in a private folder on the same flow as r05 (before the tree). All changes went in together.

.. list-table::
   :header-rows: 1

   * - Change
     - Path group it removed
     - Worst slack before (ps)
   * - every cfg input registered first
     - cfg_inject_bit -> tag macro write data
     - -203.9
   * - (same)
     - cfg_decay_tick -> sweep and register-file address
     - -131
   * - sixteen compares in the tag-read cycle, beside the syndromes
     - p2_words -> issue pointer, cmd_valid, ack_dirty, err
     - -145
   * - error tag taken at L3 from the corrected words
     - p2_syndrome -> p2_first_error_tag
     - -122.5
   * - req_ready worked out ahead for both handshake outcomes
     - req_valid -> req_ready
     - -57

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Cells
     - Failing endpoints
   * - before
     - -203.9
     - -68,802
     - 27,814
     - 819
   * - r04
     - -5.5
     - -8.4
     - 28,873
     - 3

The three left are a flop and a buffer against a 149 ps output budget (cmd_id -5.5, err_line -2.6) and the
correction cycle's compare (-0.3).
