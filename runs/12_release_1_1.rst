===================
Run 12: release 1.1
===================

The release commit is 74d9e43. It was cloned into an empty folder with an
empty build folder and an empty HOME, and the commands below were run in
it, with the Makefile's default settings (release 1.1, 8 threads). The
release run and ``make signoff-1.0`` ran side by side after
``make signoff``, the others one after the other.

.. code-block:: text

   make signoff
   signoff run signoff/kannur_gtd_rev2.toml --release --out build/signoff/kannur_gtd_rev2_release
   make handoff
   make readback
   make signoff-1.0

A first candidate, commit 92b124c, had been through the same commands
except the read-back, with the same results and figures. Commit 74d9e43
adds two clean-ups of the change and check scripts, which leave the changed
layout byte-identical, and ``check-start`` inside ``make signoff``.

``make signoff`` built release 1.0 from its own RTL to its final database
in build/kannur_gtd, synthesized the revision 2 RTL, applied the metal-only
change, ran the ECO stage (nothing to do in either mode), wrote the GDS and
the hand-off views, ran the sign-off command with the release 1.1
configuration, ``make checks-routed`` on the changed layout and ``make
check-start``. It ended with exit status 0 after 2,027 s. The sign-off
command ended SIGNOFF PASS with 33 checks passed, frozen, lock, rebuilt,
faults and record among them, and levels not applicable. The record check compared the figures with
the rows that run 11 wrote and found them equal.

``make check-start`` found the start's final DEF and GDS equal to the sums
that run 10 recorded (0aada86a..., 3c7c071f...). The changed layout's final
DEF (d73753ff...) and GDS (ede44ea7...) equal those of run 11's build, and
every figure of the sign-off equals run 11's but the simulation time.

``signoff run signoff/kannur_gtd_rev2.toml --release`` then judged the same
build with the release bars, in which nothing may be open, and ended SIGNOFF
PASS with the same 33 checks passed and the same figures, after 1,740 s. At
a release of this size the command leaves the kit's extra DRC rules out, and
says so:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 546 s
   PASS  drc          3 of 3 items passed, 1579 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kannur_gtd-rev2: 33 passed; not applicable: levels

``make handoff``, as the README tells a new user, took 80 s and wrote the
eleven views into build/kannur_gtd_rev2/handoff/. ``make readback`` then
timed them in a stand-in top in 163 s. Every stream, output and scan port
agreed with the block's own timing within 5 ps in setup at both corners and
in hold at the fast corner. The register port's inputs differ most, the
model giving up to 45.7 ps less setup slack at the slow corner (7.9 ps in
release 1.0), and the integration notes, section 9.6, give the table.

``make signoff-1.0`` built and signed off release 1.0 in the same clone,
from its own RTL copies, configuration and views, and ended with exit status
0 after 1,812 s. The sign-off command ended SIGNOFF PASS with 32
checks passed, record among them against run 10's figures, and every routed
check passed (four-state ID 0x4754_4401, 40 spare flops unused), and its
``make check-start`` found the sums of releases/1.0/layout.sha256.

Frozen check
============

The frozen check compared the changed layout with the start. It kept ports,
placement, base layers, pins, pin order, outline and the supply layers
TopVia1, TopMetal1, TopVia2 and TopMetal2, and left the clock tree out,
because the change clocks twelve spare flops from the lanes' leaf nets.

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 453 s
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 399

Routed checks
=============

The project's checks of the changed layout, from ``make checks-routed``:

.. code-block:: text

   11           51     5.303    84.9%    0.364  g_lane[1]...tolerance_e10[10] -> g_lane[1]...score_e11[5]
   largest fanout 24 at g_lane\[0\].u_lane.u_gain.tile_start_e2\[0\]$_DFF_PP0_/Q, limit 24
   final       69837      1049347.4      12      1155199.5      3387183.6    1131650.4  65.08%
   Via4         105929     0.0123      0.400 mA/cut      3.1%  VDD Via4 via at (1371.51, 691.74) um
   TM2.bR: 0 violations
   four_state_tb: read of 00 gave 47544402
   spare flops: 28 unused, on no chain
   12 flops outside the chains, from spares, SCE tied low
   scan_shift_tb: PASS, 7282 flops on 8 chains

Stage balance runs from 80.9% to 84.9% of the period (84.8% in release
1.0), the band compare stage again the busiest.

Continuous integration
======================

``.ci/run`` was run on another clean clone of commit 74d9e43 with an empty
HOME and 4 threads, while the runs above were going on. It passed in
1,702 s. The table gives its steps.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
   * - Function sign-off of release 1.1 (lock, design, bench, coverage, mutants)
     - 183
   * - Release 1.0 from synthesis to GDS
     - 235
   * - Start equals release 1.0 (``make check-start``)
     - 3
   * - Metal-only change, ECO check and GDS
     - 91
   * - Equivalence, synthesized netlist
     - 25
   * - Equivalence, changed layout
     - 550
   * - Frozen check
     - 131
   * - Early sign-off of the placement
     - 81
   * - Layout checks and the self-test on planted faults
     - 275
   * - Placed sign-off scripts
     - 15
   * - Routed checks of the changed layout
     - 71
   * - Reference model and test cases
     - 22
   * - Routed timing, router violations, stage delays and fanout
     - 20

Its routed-timing step read both releases' ECO reports: 151 cells added or
resized in mode func and nothing to do in mode shift for release 1.0, and
nothing to do in either mode for release 1.1.

Extra DRC rules
===============

The kit's extra DRC rules, density included, ran with their own
configuration on the first candidate's build, whose GDS (ede44ea7...) is
the one above, in 3,466 s:

.. code-block:: text

   signoff run signoff/kannur_gtd_extra_rules.toml --only drc -D build=build/kannur_gtd_rev2 \
     --out build/signoff_extra_rules_rev2

They found no extra-rule marker. The 48 markers are the same minimum-density
markers as on release 1.0's layout (run 9): AFil.g, M1.j to M5.j, TM1.c and
TM2.c once each, and M2Fil.h to M5Fil.h in ten windows each. The block
carries no fill, so the chip's fill must meet them. Metal2 to Metal5 rose by
0.01 to 0.15 percentage points (Metal4 from 19.41% to 19.56%).

After the release
=================

Two later clean-ups touch flow scripts that the release flow runs. Commit
011ee8c lets placement find the spare cells once instead of twice, and
commit 4326cfc drops a list from the change report that repeated the net
list below it, and renames the header's count to "nets with a pin added or
removed". Both were built again with 4 threads in a working build: the
placed DEF, release 1.0's final DEF and GDS (``make check-start``), the
changed DEF (d73753ff...) and the spare report came out unchanged, and
``make check-pins check-floorplan check-selftest``, sim-scan on the placed
and the changed layout and the four-state simulation of the changed layout
passed. The sign-off was not run again, because it reads only those
unchanged files. ``.ci/run`` passed on a clean clone of commit ee64fb2,
which holds both clean-ups, with an empty HOME in 1,758 s.

Layout picture
==============

runs/layout_release_1.1.png is the final layout of this run, drawn by
``flow/report_place.tcl`` from build/kannur_gtd_rev2/eco/kannur_gtd.def of
the clean checkout and reduced to 700 pixels wide. The change is too small
to show at that size.
