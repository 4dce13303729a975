==============================================
Run 23: release 2L-1.0 and the four releases
==============================================

Release 2L-1.0, the two-lane derivative ``kannur_gtd_2l``, is commit
cbf0b20. This run built it from a clean clone of that commit beside the
locked files, with an empty build folder and an empty HOME, and signed it
off. The same clone then rebuilt and signed off the four releases of the
four-lane block from the head, to show that the derivative's changes to
shared files left them as they were. CI ran on clean clones of the head.
The runs went side by side, two or three at a time, so their times are
those of a loaded machine.

.. code-block:: text

   make signoff-2l                                    # the derivative, then its routed checks
   signoff run signoff/kannur_gtd_2l.toml --release   # the release run of the derivative
   make BLOCK=kannur_gtd_2l readback
   make signoff                                       # release 1.3, then check-start, check-change, check-1.2, check-1.3
   signoff run signoff/kannur_gtd_180.toml --release
   make signoff-1.2
   make signoff-1.1
   make signoff-1.0

Results
=======

The table gives each step with its verdict and its time.

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Step
     - Result
     - Time
   * - ``make signoff-2l``
     - SIGNOFF PASS, 32 checks (lock and record among them); every routed
       check of the project passed
     - 992 s
   * - ``signoff run ... --release`` (derivative)
     - SIGNOFF PASS, the same 32 checks
     - 1,075 s
   * - ``make BLOCK=kannur_gtd_2l readback``
     - 11 views and the read-back at both corners, the same report as
       run 21's
     - 147 s
   * - ``make signoff`` (release 1.3)
     - SIGNOFF PASS, 32 checks; check-start, check-change, check-1.2 and
       check-1.3 found their sums
     - 3,161 s
   * - ``signoff run ... --release`` (release 1.3)
     - SIGNOFF PASS
     - 1,485 s
   * - ``make signoff-1.2``
     - SIGNOFF PASS, 32 checks; check-start and check-change found their sums
     - 1,673 s
   * - ``make signoff-1.1``
     - SIGNOFF PASS, 33 checks (frozen among them); check-start and check-change found their sums
     - 1,744 s
   * - ``make signoff-1.0``
     - SIGNOFF PASS, 32 checks; check-start found its sums
     - 1,743 s

The derivative's final DEF has sha256 30a86b5f... and its GDS db1b963f...,
the same bytes as the working build of run 21, and
``blocks/kannur_gtd_2l/layout.sha256`` records them for ``make check-2l``.
Release 1.3's figures are run 20's to the last digit (setup +0.092 ns,
hold +0.132 ns, 220.11 mW, 58,712 cells), and the four layouts of the
four-lane block kept their recorded sums (1.3: 5add3057..., e072034b...;
1.2: 24d04fbb..., 62dbf0eb...; 1.1 and 1.0 as recorded in their
folders).

The derivative's figures in the release run are those of run 21: setup
+0.295 ns and hold +0.090 ns in mode func, 97.85 mW in the workload run
(goal 102 mW), 28,943 synthesized cells, a die of 1,849,000 um2, a clock
skew of 0.224 ns with no deliberate offset, a port skew of 0.122 ns, IR
drop 0.08%, coverage 100% of lines and branches, and the mutant draw at
27 of 30 and 19 of 20 (design review, the derivative's draw).

Equivalence
===========

The equivalence checker proved the derivative's synthesized netlist equal
to its RTL in 29 s and its final netlist in about 1,640 s of its 1,800 s
budget, with 8 threads on a loaded machine, and in 1,353 s with 4 threads in
CI. Its first CI run stopped on the job file, which named the four-lane
block; the job now takes the block's name from the build (commit 0e346e6).

CI
==

The first CI run on a clean clone (commit 0e346e6) passed every step but
the derivative's last, the stage report, whose call passed the make command
as an argument, after 2,572 s. The four-lane path took the whole time, and
the derivative's path beside it 1,967 s. The second run, on commit c731806,
passed in 2,056 s with an empty HOME, beside ``make signoff-1.2`` of this
run. The four-lane path took the whole time again (its routed-netlist proof
768 s), and the derivative's path 1,753 s (its routed-netlist proof
1,327 s). CI's derivative, built with 4 threads, has the release's DEF and
GDS sums. A third run, on commit bd08e71 with the machine otherwise idle,
passed in 1,928 s, its routed-netlist proofs taking 726 s (four-lane
block) and 1,269 s (derivative).

Excerpts of the sign-off command's summary and of the routed checks of
``make signoff-2l`` are in runs/signoff_excerpt_2l.txt and
runs/checks_routed_excerpt_2l.txt.

What was not run
================

The kit's extra DRC rules ran on both final layouts in run 22, not again
here. The derivative's power by group and stage report are run 21's, on
the same layout.
