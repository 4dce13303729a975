===================
Run 12: release 1.1
===================

The release candidate is commit 92b124c. It was cloned into an empty folder
with an empty build folder and an empty HOME, and the commands below were
run in it, one after the other, with the Makefile's default settings
(release 1.1, 8 threads):

.. code-block:: text

   make signoff
   signoff run signoff/kannur_gtd_rev2.toml --release --out build/signoff/kannur_gtd_rev2_release
   make handoff
   make signoff-1.0

``make signoff`` built release 1.0 from its own RTL to its final database
in build/kannur_gtd, synthesized the revision 2 RTL, applied the metal-only
change, ran the ECO stage (nothing to do in either mode), wrote the GDS and
the hand-off views, ran the sign-off command with the release 1.1
configuration and then ``make checks-routed`` on the changed layout. It
ended with exit status 0 after 1,927 s. The sign-off command ended SIGNOFF
PASS with 33 checks passed, frozen, lock, rebuilt, faults and record among
them, and levels not applicable. The record check compared the figures with
the rows that run 11 wrote and found them equal.

The start's final DEF has the sha256 sum that run 10 recorded (0aada86a...).
The changed layout's final DEF (d73753ff...) and GDS (ede44ea7...) equal
those of run 11's build. ``make signoff`` does not write the start's GDS;
the CI run below rebuilt it and ``make check-start`` found both sums equal.

``signoff run signoff/kannur_gtd_rev2.toml --release`` then judged the same
build with the release bars, in which nothing may be open, and ended SIGNOFF
PASS with the same 33 checks passed and the same figures, after 1,684 s. At
a release of this size the command leaves the kit's extra DRC rules out, and
says so:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 564 s
   PASS  drc          3 of 3 items passed, 1520 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kannur_gtd-rev2: 33 passed; not applicable: levels

``make handoff``, as the README tells a new user, took 77 s and wrote the
eleven views into build/kannur_gtd_rev2/handoff/. ``make readback`` then
timed them in a stand-in top in 163 s. Every stream, output and scan port
agreed with the block's own timing within 5 ps in setup at both corners and
in hold at the fast corner. The register port's inputs differ most, the
model giving up to 45.7 ps less setup slack at the slow corner (7.9 ps in
release 1.0), and the integration notes, section 9.6, give the table.

``make signoff-1.0`` then built and signed off release 1.0 in the same
clone, from its own RTL copies, configuration and views, and ended with exit
status 0 after 1,745 s. The sign-off command ended SIGNOFF PASS with 32
checks passed, record among them against run 10's figures, and every routed
check passed (four-state ID 0x4754_4401, 40 spare flops unused). The start's
GDS that it wrote and its final DEF have the sums of releases/1.0/layout.sha256.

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

``.ci/run`` was run on another clean clone of commit 92b124c with an empty
HOME and 4 threads, while the runs above were going on. It passed in
1,746 s. The table gives its steps.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
   * - Function sign-off of release 1.1 (lock, design, bench, coverage, mutants)
     - 200
   * - Release 1.0 from synthesis to GDS
     - 217
   * - Start equals release 1.0 (``make check-start``)
     - 1
   * - Metal-only change, ECO check and GDS
     - 65
   * - Equivalence, synthesized netlist
     - 20
   * - Equivalence, changed layout
     - 580
   * - Frozen check
     - 132
   * - Early sign-off of the placement
     - 84
   * - Layout checks and the self-test on planted faults
     - 297
   * - Placed sign-off scripts
     - 18
   * - Routed checks of the changed layout
     - 82
   * - Reference model and test cases
     - 26
   * - Routed timing, router violations, stage delays and fanout
     - 24

Its routed-timing step read both releases' ECO reports: 151 cells added or
resized in mode func and nothing to do in mode shift for release 1.0, and
nothing to do in either mode for release 1.1.

Layout picture
==============

runs/layout.png is the final layout of this run, drawn by
``flow/report_place.tcl`` from build/kannur_gtd_rev2/eco/kannur_gtd.def of
the clean checkout and reduced to 700 pixels wide. The change is too small
to show at that size.
