=======================================
Run 11: metal-only change to revision 2
=======================================

Revision 2 changes two things in the function (Kannur-GTD specification,
section 10.2): a channel whose gained value is at full scale (1023) always
sets its mask bit, and the ID register reads 0x4754_4402. Release 1.0's
routed layout was changed to revision 2 in the metal and via layers alone,
with the spare cells. This run covers the start, the change stage and its
trials, and the sign-off run that recorded the release 1.1 figures in
runs/signoff.csv. Every build here used 4 threads and every sign-off run 8.

Start
=====

Release 1.0 was rebuilt from the head of the repository with
``make RELEASE=1.0 gds`` (release 1.0's own copies of the two changed RTL
files, the flow scripts of the head). Its final DEF and GDS have the sha256
sums that run 10 recorded, 0aada86a... and 3c7c071f..., and they kept them
after the flow and check scripts were mended (shared spare definition, check
library, ECO stage clean-up), in a fresh build and in an incremental one.
``make check-start`` compares the two sums with releases/1.0/layout.sha256
and was seen to fail on a changed sum.

Joining point
=============

The lane compare paths of the start were read on the flow's extraction
before any spare was chosen. The band compare stage is the busiest of the
pipeline, but its worst path ends in the score register (+0.371 ns), not in
the mask register. The table gives the margins that decided where the new
gate joins.

.. list-table::
   :header-rows: 1

   * - Endpoint (start, slow corner)
     - Setup slack
     - Hold slack, fast corner
   * - Mask register inputs, 12 channels
     - +2.16 to +3.21 ns
     - +0.28 to +0.43 ns
   * - Stage-10 registers fed by the gained value
     - +2.43 ns or more
     - not read
   * - Read data register inputs, bits 0 and 1 (``cfg_clk``)
     - +6.56 and +6.70 ns
     - +0.42 and +0.40 ns

The full-scale flag therefore joins at the mask register's input, through a
spare mux used as an OR, and its own register is a spare flop beside the
stage-10 distances. No later stage is needed.

Trials
======

The first change picked, for each spare flop, the nearest clock leaf of the
lane's gated clock with room under the fanout limit of 8. Most leaves near
the mask registers were full, so some spare flops went onto leaves up to
1.1 mm away. One leaf's load rose from 0.036 to 0.167 pF, the clock of its
other seven registers came 56 ps later at the fast corner, and the worst
hold on the flow's extraction fell from +0.136 to +0.089 ns, under the ECO
stage's 0.09 ns margin. The stage would have had to repair it, which no
metal-only change may do.

The flop and its leaf are now chosen together, with the clock wire counted
three times against the data wires. The worst hold then read +0.135 ns.

A second trial tried to route only the changed nets, with every other net
held for the detailed router as special wires (wire detached, shapes copied,
net marked special, and the wire put back afterwards). The router ran 10
minutes and 33 rounds and left 11 violations and 4 shorts: some new wires
could not reach their pins without moving a neighbour. The stage therefore
removes the wires of the changed nets alone and lets the router move the
neighbours that it must. It moved 26, which the change report lists.

Change and ECO stage
====================

The change used 146 spares: for each of the 12 channels five NAND2 on pairs
of gained bits, two NOR2, one NAND2 and one NOR2 (the value 1023), a flop, an
inverter that holds the flop's reset high, and a mux into the mask register,
and two muxes for the ID bits. From the change report:

.. code-block:: text

   Metal-only change to revision 2, 146 spare cells used, 373 nets changed
   spare cells still free, by lane
   lane       flop   inv  mux2 nand2  nor2
   0             7    17     7     1    12
   1             6    16     7     0     7
   2             8    18     7     2    11
   3             7    17     5     5    14
   all          28    68    26     8    44
   worst slack (ns): setup slow, hold slow, setup fast, hold fast
   before 0.371 0.336 2.598 0.136
   after  0.363 0.336 2.597 0.135
   components added 0, removed 0, moved or changed 0
   nets changed 399 (new 146, rewired 227, rerouted only 26)

The router left no violation and no antenna violation. The ECO stage then
ran in both modes at both corners and had nothing to do:

.. code-block:: text

   ECO stage, mode func, setup margin 0.15 ns, hold margin 0.09 ns
   setup_slow 0.3634  hold_slow 0.3356  setup_fast 2.5969  hold_fast 0.1352
   result: nothing to do, every figure within its margin; the routed database passes unchanged
   ECO stage, mode shift, setup margin 0.15 ns, hold margin 0.09 ns
   result: nothing to do, every figure within its margin; the routed database passes unchanged

The changed DEF has sha256 d73753ff..., the same with the first version of
the spare recognition and with the shared one that replaced it.

Sign-off
========

A first ``--only`` run of the logic checks passed size, structure,
crossings, equiv and rtl (516 s), and failed frozen, because its ``layers``
list named the routing layers, which the check holds unchanged. The list
now names the supply layers above them (TopVia1, TopMetal1, TopVia2,
TopMetal2). The whole sign-off run (``signoff/kannur_gtd_rev2.toml``) then
passed every check but record, which had no row for ``kannur_gtd-rev2`` yet.
The run with ``--record`` wrote those rows into runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 10)
     - Release 1.1 (this run)
   * - Setup, worst, func, slow
     - +0.342 ns, lane 1 ``tolerance_e10[10]`` to ``score_e11[5]``
     - +0.311 ns, lane 1 ``tolerance_e10[20]`` to ``score_e11[5]``
   * - Reset recovery, slow
     - +0.570 ns
     - +0.566 ns
   * - Hold, worst, fast
     - +0.115 ns, lane 3 ``gold_e1[7]`` to an SRAM ``A_DIN`` (estimate)
     - +0.115 ns, the same path
   * - Second hold, fast
     - +0.120 ns, SRAM ``A_DIN``
     - +0.120 ns, lane 1 ``rd_data_q[26]`` scan input
   * - Frozen figures
     - not applicable
     - cells added, removed, resized, moved 0; nets rerouted 399
   * - Power, workload
     - 206.4 mW
     - 206.9 mW

The worst setup path is the same band compare score path of lane 1, now
from bit 20 of the tolerance. No cell on it changed, and both of its
clocks come about 4 ps later, which cancels out. Its data arrival grew by
about 31 ps, in steps of 1 to 14 ps, because new wires beside its nets add
coupling. The largest step is on the 80 fF net of a weak ``sg13g2_nor2b_1``,
which gained 1.8 fF at the slow corner in the sign-off command's extraction
and whose stage alone takes 0.91 ns. The second-worst hold path ends
on a register of the leaf that took lane 1's first spare flop, whose extra
load made that leaf's clock later. The worst hold path is untouched.

Not checked here
================

The simulator fails bench run ``reset_pixel`` on both revisions,
where a STATUS read at the exact edge of a pixel reset reads 0 instead of 1,
and it fails it with release 1.0's bench and vectors as well. The sign-off
command runs the bench in Verilator, where all twelve runs pass. The twelve
full-scale registers are spare flops with SCE and SCD tied low, so they are
on no scan chain, and scan does not cover stuck-at faults on them or on
their gates.
