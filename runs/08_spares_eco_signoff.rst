===============================================
Run 8: spare cells, ECO stage and chain 0 ports
===============================================

Three changes went into the layout after run 6. Forty clusters of spare
cells (440 cells) are placed among the lanes' arithmetic after global
placement (commit f88604b). The ports of scan chain 0 are timed against
``cfg_clk``, the clock of its flops, where they had been crossings bounded by
a maximum delay alone (commit c358e6a). A scripted ECO stage times each mode
on the routed database at both corners with extracted parasitics and
repairs what falls short of its margins (commits f88604b and abe815d).

``make signoff SIGNOFF_FLAGS=--record`` was run in the working tree of
commit 288e7d8, on a layout built with 8 threads. It built the hand-off
views, ran the whole sign-off, which wrote runs/signoff.csv (commit
4a24fc3), and ran ``make checks-routed``. The sign-off command ended SIGNOFF
PASS with 31 checks passed, rebuilt and faults among them, and frozen,
levels and record not applicable. Every routed check of the project passed.

Spare cells
===========

The first trial build with the spares passed placement, structure, equiv,
crossings, grid, macros, antenna, electrical, slack, clocks, constrained,
sdc and exceptions (``--only`` run on the trial build). The spare flops have
their clock, reset and data pins tied low, and neither the structure nor the
equivalence check objected to them. The project's floorplan check failed on
the first try, because it found 40 scan flops on no chain:

.. code-block:: text

   FAIL 40 scan flops have no scan input from a chain (spare_lane0_00_flop_0, ...)
   FAIL 40 of 7322 scan flops are on no chain from scan_in

The check now counts the spare flops apart and prints them (commit 5ecd9f3),
and the scan shift simulation leaves them out of its flop count.

ECO stage
=========

With its first hold margin of 0.03 ns on the flow's extraction, the ECO
stage had nothing to do on the layout with spares, and the sign-off run of
that layout read hold +0.035 ns at the fast corner, into ``A_DIN[27]`` of an
aligned-row SRAM from the read-data register of the row before it. Run 6 had
read +0.056 ns at the same kind of pin. The spares changed the placement, and
the hold repair of the routing stage, which works on estimated parasitics,
left less margin there. The flow's extraction reads hold about 0.03 ns better
than the sign-off command's, so the margin was raised to 0.09 ns (commit
abe815d). The stage's report of this run:

.. code-block:: text

   ECO stage, mode func, setup margin 0.15 ns, hold margin 0.09 ns
   result: 151 cells added or resized, 275 nets routed again
   figure                     before        after
   setup_slow                 0.3712       0.3712
   hold_slow                  0.1349       0.3356
   setup_fast                 2.5981       2.5981
   hold_fast                  0.0628       0.1360
   ECO stage, mode shift, setup margin 0.15 ns, hold margin 0.09 ns
   result: nothing to do, every figure within its margin; the routed database passes unchanged

The router finished the repaired nets with no violation, and the one antenna
violation of global routing got a jumper. The repair path was first seen to
act with a setup margin of 0.6 ns forced through ``FLOW_ECO_SETUP_MARGIN``,
where it resized or added 46 cells and routed 127 nets again.

Margins
=======

The table below compares the two thinnest margins of run 6 with this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6 (commit e4051f7)
     - Run 8 (commit 288e7d8)
   * - Setup, worst, func, slow
     - +0.166 ns, pixel reset recovery
     - +0.342 ns, ``tolerance_e10`` to ``score_e11`` (lane 1)
   * - Pixel reset recovery, slow
     - +0.166 ns
     - +0.570 ns
   * - Hold, worst, fast
     - +0.056 ns, SRAM ``A_DIN``
     - +0.115 ns, SRAM ``A_DIN`` (``gold_e1[7]`` of lane 3)
   * - Power, workload
     - 205.5 mW
     - 206.4 mW
   * - Utilization, final
     - 64.92%
     - 65.08%
   * - Stage balance
     - 80.5% to 84.6%
     - 80.9% to 84.8%
   * - Grid current, worst
     - 3.7% of the limit (Via4)
     - 3.1% of the limit (Via4)

The hold margin into the SRAM data inputs grew because the ECO stage now
repairs every path below 0.09 ns on the flow's extraction. The reset
recovery margin grew without any change made for it. The pixel reset
synchronizer's clock leaf arrives 0.19 ns earlier in the new clock tree
(1.63 against 1.82 ns), and the reset's buffer chain to the same lane flop
is 0.29 ns shorter in the new placement, so the reset arrives at 6.84 ns
against 7.33 ns. The capturing flop's clock comes 0.08 ns earlier. This
margin depends on the placement and may move back in another layout. Both
SRAM figures rest on the kit's abstract SRAM models and are estimates.

What was not run
================

The kit's extra DRC rules were not run in this run (run 9 covers them). The
function checks ran on the RTL with the lane gate assertions, and the
synthesized netlist is byte-identical to that of the frozen RTL.
