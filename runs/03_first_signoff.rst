===========================
Run 3: first whole sign-off
===========================

The whole sign-off ran on the routed layout of commit 0436908 in 28 minutes
and ended SIGNOFF FAIL. Every function, timing, layout and LVS check passed.
The figures below are from that run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow
     - +0.351 ns
   * - Hold slack, func, fast
     - +0.081 ns
   * - Clock skew, pix_clk
     - 0.187 ns
   * - Power (workload)
     - 206 mW, of which SRAMs 89 mW
   * - Static IR drop
     - 0.11% (1.33 mV)
   * - Utilization
     - 64.8%
   * - Line and branch coverage
     - 100% and 99.5%
   * - Mutants caught
     - 93% (control 85%)

Four checks failed.

- structure: twelve write-data bits (``cfg_wdata[15:12]`` and
  ``cfg_wdata[31:24]``) are read by no register, because no register field
  uses them. Commit c749498 lists them under ``[[allow]]`` with that reason.
- drc: 744 markers of rule NW.b1 (PWell width between N-wells of different
  nets, 1.8 um), between the SRAMs' n-well and the first cell of each channel
  row. Commit f4eaf60 widens the SRAM halo from 2 um to 2.5 um, and the next
  whole run found no DRC marker.
- constrained: the eight scan inputs had no input delay in mode func, where
  the stitched chains now reach them. Commit f4eaf60 gives the scan ports the
  stream budgets in mode func.
- record: the run had not been recorded yet.
