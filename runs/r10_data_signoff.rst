r10: first whole sign-off run of the data partition
===================================================

The sign-off command judged the routed data partition of run r08 (rerun on the RTL with the two-cycle write
data) in 44 minutes on four threads. Verdict: SIGNOFF FAIL, with 24 checks passed, ir, slack and record failed,
and mutants open (listed). Placement, grid, structure, LVS, DRC, equivalence with the synthesized netlist and with
the RTL, electrical limits, crossings, clocks, gate simulation from random starts, bench and coverage pass.

::

    FAIL  slack   setup/func/SS: -1.9e-05 ns, wb_done to u_buffer.busy[0]; 1 of 17969 endpoints
                  hold/func/SS:  -0.01357 ns, cmd_line[1] to command_line[1]; 6 endpoints
                  hold/func/TT:  -0.017147 ns, cmd_line[0] to command_line[0]; 16 endpoints
                  hold/func/FF:  -0.030824 ns, rst_n to g_bank[0].u_bank.g_data[2].u_sram.u_macro/ce_in; 36 endpoints
    FAIL  ir      drop/VSS: 1.2547 % (at most 1), 8.78 mV at clkbuf_memory_3 (140.076, 51.3)
    OPEN  mutants 18 of 30 caught
    ERROR record  runs/signoff.csv has no row for slc_data

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Clock latency, slow corner
     - 195.2 ps (limit 250 inside a partition)
   * - Clock skew
     - 22.5 ps (limit 60)
   * - Port registers from the mean
     - 15.0 ps
   * - Clock slew
     - 27.1 ps (limit 60)
   * - Cells (logic / placed)
     - 26,395 / 35,711
   * - Core area / utilization
     - 24,742 um2 / 75.7% after repair
   * - Power (typical, workload)
     - 72.4 mW
   * - IR drop
     - 8.78 mV, 1.25% on VSS (budget 1.0%)

Causes. The hold misses at the slow and typical corners are input ports whose budget starts at 0 ps after the
mean arrival while their registers sit up to 15 ps after it; the flow repairs hold at the slow and fast corners
only, and the typical corner is judged too. The fast-corner miss is the reset into the memories' enables, which
must also cover the memories' 50 ps hold time. The drop peaks at the memory clock buffer in the macro band,
where the grid reaches the memories' edge through M5 straps only. None of these was fixed in this session.
