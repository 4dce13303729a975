=====================================
Run 5: whole sign-off, frozen outline
=====================================

The RTL was frozen at commit af963a4 and the outline at 2,386.4 x 1,491.5 um
(commit 73d5c70). The layout of commit 127ae3c was built from a clean build
folder (synthesis to GDS in about 5 minutes on 6 threads) and signed off with
``signoff run signoff/kannur_gtd.toml --record``, which wrote
runs/signoff.csv. The run ended SIGNOFF PASS in 36 minutes, with 28 checks
passed. It ran in a separate checkout, where the lock has nothing to compare
against, so the lock check was run on its own in the project folder and
passed. Record, frozen, rebuilt, levels and faults have nothing to judge on
this block.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3 (commit 0436908)
     - Run 5 (commit 127ae3c)
   * - Setup slack, func, slow
     - +0.351 ns
     - +0.166 ns
   * - Hold slack, fast
     - +0.081 ns
     - +0.056 ns
   * - pix_clk latency and skew
     - 1.59 ns, 0.187 ns
     - 1.73 ns, 0.164 ns
   * - Port skew
     - 0.094 ns
     - 0.072 ns
   * - Power (workload)
     - 206 mW
     - 205 mW
   * - Static IR drop
     - 0.11%
     - 0.12% (1.47 mV)
   * - DRC markers
     - 744
     - 0
   * - Utilization
     - 64.8%
     - 64.9%
   * - Mutants caught, all and control
     - 93%, 85%
     - 100%, 90%

The setup slack fell by 0.19 ns, to the recovery check of the pixel reset
tree, and the worst data path (``tolerance_e10`` to ``score_e11``) has
+0.22 ns. Fast-corner hold at the SRAM A_DIN pins is positive but thin
(+0.056 ns), against +0.08 ns in the flow's own extraction. The kit's extra
DRC rules were not run (``[decks] extra_rules = false``), because they take
over an hour on this die, so density rules were not checked.
