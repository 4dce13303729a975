=====================================
Run 27: release 1.4
=====================================

Release 1.4 is commit c3ee85c. This run builds and signs it off on a clean
clone of that commit beside the locked files, with an empty build folder
and an empty HOME (``/work/rel27``, build folder under ``/var/cache``),
then signs off the derivative and releases 1.0 to 1.3 from the same head,
in two chains side by side. CI ran on a clean clone of the later commit
7e76057, whose flow differs from c3ee85c only by the two-step equivalence
proof (run 26), and the kit's extra DRC rules ran once on the final layout.

Release 1.4
===========

``make signoff`` ended SIGNOFF PASS for ``kannur_gtd-compact`` with 32
checks, the lock and record checks among them (frozen and levels not
applicable), in 2,623 s. Every project routed check passed, and
check-start, check-change, check-1.2 and check-1.3 found their sums, so
releases 1.0 to 1.3 are byte-identical under the head's flow. The clean
build reproduced the working build's layout byte for byte: the final DEF
and the GDS match releases/1.4/layout.sha256 (DEF de6f427c..., GDS
435968d2...), and the recorded figures of run 25 to the last digit.
Excerpts: runs/signoff_excerpt_release_1.4.txt,
runs/checks_routed_excerpt_release_1.4.txt and
runs/eco_excerpt_release_1.4.txt.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - Value
   * - Setup slack, slow corner, mode func
     - +0.347 ns
   * - Hold slack, fast corner
     - +0.105 ns
   * - Scan shift setup
     - +27.01 ns
   * - Workload power
     - 192.70 mW at 160 MHz (goal 196 mW)
   * - Die
     - 2,206.4 x 1,379.0 um, 3,042,626 um2
   * - Cells
     - 55,082 synthesized, 67,507 placed, 75.84% of the core
   * - Wire
     - 3.288 m, no router violation
   * - Clock skew, port skew, clock slew
     - 0.408 ns, 0.133 ns, 0.183 ns
   * - Static drop, grid current
     - 0.12%, 3.1% of the limit (Via4)
   * - Stage balance, fanout
     - 81.1 to 85.7%, 21
   * - Scan
     - 7,382 flops on 8 chains, every chain shifted

``signoff run signoff/kannur_gtd_compact.toml --release`` then ended
SIGNOFF PASS (1,583 s), and ``make readback`` gave the read-back of run 25:
within 5 ps on every data port but ``cfg_addr`` (10.3 ps less setup slack
at the slow corner, 6.3 ps at the fast one) and ``out_tdata`` (5.2 ps at the
slow corner), the safe side for the chip.

Earlier releases and the derivative
===================================

Each was signed off from the same clean clone of c3ee85c, with its own
configuration, RTL and views, after release 1.4's ``make signoff`` had
rebuilt the four older layouts.

.. list-table::
   :header-rows: 1
   :widths: 24 46 15 15

   * - Target
     - Verdict
     - Layout sums
     - Time
   * - ``make signoff-2l``
     - SIGNOFF PASS ``kannur_gtd_2l``, 32 checks
     - check-2l OK
     - 991 s
   * - ``make signoff-1.3``
     - SIGNOFF PASS ``kannur_gtd-180``, 32 checks
     - four sums OK
     - 2,038 s
   * - ``make signoff-1.2``
     - SIGNOFF PASS ``kannur_gtd-lp``, 32 checks
     - two sums OK
     - 2,210 s
   * - ``make signoff-1.1``
     - SIGNOFF PASS ``kannur_gtd-rev2``, 33 checks with frozen
     - two sums OK
     - 1,938 s
   * - ``make signoff-1.0``
     - SIGNOFF PASS ``kannur_gtd``, 32 checks
     - check-start OK
     - 2,185 s

Every project routed check passed in each run, and no layout of releases
1.0 to 1.3 or of the derivative changed.

The kit's extra DRC rules
=========================

The drc check of signoff/kannur_gtd_extra_rules.toml ran once on a copy
of the final layout (the same DEF and GDS sums), with the density rules
on, in 2,964 s:

.. code-block:: text

   signoff run signoff/kannur_gtd_extra_rules.toml --only drc -D build=COPY --out OUT

No rule other than minimum density gave a marker. The 45 density markers
(global density of Metal1 to Metal5, TopMetal1 and TopMetal2, one each;
Metal2 to Metal5 coverage in 800 um windows, 10, 10, 10 and 8) are those
of an unfilled block, left to the chip's fill as in runs 9 and 22.

CI
==

``.ci/run`` on a clean clone of commit 7e76057 with an empty HOME, beside
the two chains of this run: CI PASS in 1,401 s. The derivative's two
equivalence proofs of the routed netlist took seconds in place of 1,269 to
1,659 s, and release 1.4's took 28 s. After the equivalence jobs came to
share their set-up (commit 37ddc3f), CI passed again on a clean clone of
commit a803d14 with an empty HOME, alone on the machine, in 1,730 s.
