r06: tag partition routed to the end
====================================

The stages had been redone from a netlist of hours before, because the flow skipped the synthesis database
when only the netlist changed. With stages keyed to their inputs' content, the current tag RTL was laid out for
the first time.

.. image:: img/slc_tag_final_r06.png

Detailed route first left 2,786 violations. Two causes were found in the router's report:

- Back-to-back memories stood 20 nm apart (an M4 spacing fault), and the upper row's lowest pin sat 48 nm above
  the lower row's corner, which also stopped the final extraction (RCX-0577). Backs now get 0.1 to 0.2 um and
  rows 0.48 um.
- The register file's pins lie level with its own M4 supply rails. Its origin is now held three quarters of a
  track off the M5 grid, so the router reaches all 64 pins through vias.

Early sign-off had failed constrained with 82 unconstrained scan inputs. They were all fed by the evict flops of
buffer line 0, whose clock gate synthesis had tied off (line 0 is never the second line of an allocation), so
those flops got no clock edge in either mode. Such flops now stay out of the chains (128 flops).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ps)
     - Hold slow / fast (ps)
     - Overflow
     - DRC
   * - placed
     - +3.2 / 0
     - -
     - -
     - -
   * - after the tree
     - -6.9 / -182
     - +18.9 / +8.1
     - -
     - -
   * - global route
     - -16.8 / -
     - -
     - 11
     - -
   * - routed, own extraction
     - +4.3 / 0
     - +10.0 / -1.5
     - -
     - 0

Insertion after routing is 127 to 146 ps with 18.6 ps of skew. The whole sign-off run that followed (eight
minutes) passed slack, clocks, electrical, drc, lvs, routing, placement, grid and crossings, and failed these::

    FAIL  structure  unread inputs cfg_inject_bit[5], cfg_inject_bit[6]
    FAIL  equiv      8 of 738 macro inputs differ: g_tag[7].u_sram.u_macro/clk ... (the tree hook hung
                     memory clock pins on gated leaves)
    FAIL  gatesim    retention_awake fired in u_data0 from the all-ones start, before reset reached it
    FAIL  mutants    70 % (21 of 30 caught)
    ERROR power, ir  (no activity window named)

The first was answered with an [[allow]] entry, the third by clearing the reset synchronizers from the pin, and
the second went back to the clock-tree hook.
