==========================
Kannur-GTD release history
==========================

.. sectnum::
   :depth: 2

Releases 1.0 to 1.2 of the Kannur-GTD block are described below, newest
first, each with the targets and figures of its release run and the items it
left open.

Release 1.2
===========

Description
-----------

Release 1.2 is commit 9a86112, a new layout of revision 2 of the function
(ID register 0x4754_4402, as in release 1.1) built for lower power. It draws
194.2 mW in the sign-off command's power check, against release 1.1's
206.9 mW (the goal was 196 mW, 5% less), with every other target held, the
same outline and the same pins in the same positions, so it drops into the
same chip floorplan. Three things changed, each as a change after freeze
(Kannur-GTD specification, sections 7.3 and 13):

- Power. The settings and coefficient registers that are constant for a tile
  or longer (the lanes' gain, base, slope and weight copies, the pending and
  active tile settings, the descriptor, the status send register and the
  register port's staging, transfer and snapshot registers) load through 183
  clock gates, at most 8 flops a gate, each held by an assertion on its
  enable. The clock tree is built for power (``sg13g2_buf_2`` leaves, the
  buffers above sized to a 0.15 ns slew), and cell sizes are recovered on
  paths with more than 0.4 ns of setup slack after global routing.
- Scan of every flop. Revision 2's full-scale registers are ordinary
  registers of the RTL, and the 40 spare flops are stitched into the chains
  with their data tied, each clocked through a gate of its own that opens in
  shift.
- Reset distribution. Each synchronized reset is a buffer tree built by the
  flow (at most 8 loads a buffer), whose recovery slack is reported at the
  slow corner.

``make signoff`` on a clean checkout of that commit, with an empty build
folder and HOME, built release 1.2 from synthesis to GDS and its hand-off
views, ran the sign-off command with signoff/kannur_gtd_lp.toml and the
project's routed checks, and rebuilt releases 1.0 and 1.1 byte for byte
(check-start, check-change). The sign-off command ended SIGNOFF PASS (31
checks passed, the power goal among the goals; lock, frozen and levels not
applicable), every project check passed, and both layout sums matched
(run 16, 2,087 s). The lock check applies wherever the locked files lie
beside the checkout. In run 16's clone, outside the working folder, they did
not, so it reported N/A there, and it passed in the working folder's runs
(run 15). ``signoff run signoff/kannur_gtd_lp.toml --release`` on the same
build also ended SIGNOFF PASS (1,738 s), and ``make signoff-1.0`` and
``make signoff-1.1`` in the same clone ended SIGNOFF PASS with every routed
check, their layouts byte for byte those of their release runs.
``make handoff`` then wrote the 11 views. The record is
runs/16_release_1_2.rst, with excerpts in runs/signoff_excerpt.txt and
runs/checks_routed_excerpt.txt. Later commits add records and documents, and
one clean-up of the flow scripts (commit 702cedc, the release test stated
once) that leaves all three layouts byte-identical: release 1.2's final DEF
and GDS sums equal run 16's, and check-start, check-change, check-floorplan
and check-selftest pass.

Release 1.2 still builds from the head of the repository. releases/1.2/
holds its file list, design description, committed views
(releases/1.2/views/) and the sha256 sums of the final DEF and GDS that
run 16 recorded (layout.sha256, 24d04fbb... and 62dbf0eb...).
``make signoff-1.2`` builds and signs it off with signoff/kannur_gtd_lp.toml,
and ``make check-1.2`` rebuilds its layout and compares it with those sums.

Power by group
--------------

The table gives the power check's figure by group, for release 1.1's layout
(run 13) and release 1.2's (run 16), from ``scripts/power_breakdown.py``.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Group
     - Release 1.1 (mW)
     - Release 1.2 (mW)
   * - SRAM macros (estimate)
     - 88.80
     - 88.80
   * - Clock tree buffers
     - 21.77
     - 15.40
   * - Clock gates
     - 0.03
     - 0.41
   * - Registers whose data changed
     - 57.00
     - 56.29
   * - Registers that changed rarely
     - 4.72
     - 2.60
   * - Registers whose data was constant
     - 4.29
     - 0.40
   * - Logic of the units
     - 27.99
     - 28.17
   * - Other buffers
     - 1.56
     - 1.53
   * - Hold and delay cells
     - 0.74
     - 0.64
   * - Total
     - 206.91
     - 194.23

Targets and results
-------------------

Every figure is from run 16 (commit 9a86112): the sign-off command's run, or
the project's own check named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 22 22 36 20

   * - Target
     - Limit
     - Measured
     - Source
   * - Pixel clock, setup at the slow corner (1.08 V, 125 C)
     - 160 MHz (6.25 ns)
     - +0.303 ns slack (lane 0 Sobel stage), reset recovery +3.621 ns
     - sign-off slack
   * - Configuration clock, asynchronous
     - 50 MHz (20 ns)
     - met, bounded crossings
     - sign-off slack, crossings
   * - Scan shift, both clocks
     - 25 MHz (40 ns)
     - +25.6 ns setup, +0.089 ns hold
     - sign-off slack, mode shift
   * - Hold at the fast corner
     - 0 ns or more
     - +0.089 ns (tile setting into a lane's gated copy)
     - sign-off slack
   * - Uncertainty, setup and hold
     - 0.19 ns, 50 ps
     - in the SDC
     - sign-off sdc
   * - Stream ports, in and out
     - 2.5 ns, 2.8 ns
     - met, port skew 0.118 ns
     - sign-off slack, clocks
   * - Register port
     - 10 ns
     - met
     - sign-off slack
   * - Fixed latency
     - 20 cycles at most
     - 16 cycles on every beat, RTL and both netlists
     - bench, gate simulation
   * - Throughput
     - 4 pixels per cycle
     - 4.000 over a full 1,024-pixel tile
     - bench workload
   * - Outline
     - 2,386.4 x 1,491.5 um (the locked die area)
     - 2,386.4 x 1,491.5 um, 64.67% final utilization
     - sign-off goals
   * - Pins
     - release 1.1's, in the same positions
     - 326 north and 97 west pins in order, pin order file unchanged
     - check-pins
   * - Signal layers
     - Metal1 to Metal5
     - Metal1 to Metal5, nothing on TopMetal2
     - sign-off routing, check-topmetal2
   * - Power (workload)
     - 196 mW at most
     - 194.2 mW, of which SRAMs 88.8 mW (estimate)
     - sign-off power, goals
   * - Grid current
     - technology LEF DC limits
     - 3.0% of the limit at most (Via4)
     - check-current
   * - Static IR drop
     - 2.5% per rail
     - 0.10% (1.24 mV)
     - sign-off ir
   * - Datapath fanout
     - 24
     - 23
     - check-stages
   * - Stage balance
     - 50% of the period or more
     - 80.7% to 84.2%
     - check-stages
   * - Full scan
     - every flop on a chain
     - 7,334 flops on 8 chains, the 40 spare flops included
     - sim-scan
   * - Clock gating per lane
     - a gate per lane
     - 4 lane gates and 183 settings gates, each rule held by assertions;
       planted faults caught
     - bench, sign-off faults
   * - DRC, LVS, antennas
     - no violation
     - 0 markers, LVS clean, antennas clean
     - sign-off drc, lvs, antenna
   * - Coverage and mutants
     - 100% lines and branches; the command's bars
     - 100% and 100%; mutants 30 of 30 and 17 of 20
     - sign-off coverage, mutants
   * - Cells
     - about 60,000 planned, 120,000 at most
     - 56,821 synthesized
     - sign-off size

Closed and open items
---------------------

Closed: the power breakdown of release 1.1 and the script that writes it
(run 13), the chosen fixes with their savings in the specification's power
section, the settings gates with their assertions and a planted fault, the
power tree and sizing recovery, scan of every flop, the reset trees, release
folders for 1.0 and 1.1 so that both still build byte for byte and sign off
from the head, and the release 1.2 plan review's five cases (design review).

Open:

- The SRAM timing and power rest on the kit's abstract models, so the hold
  margin into the SRAM data inputs, the read paths and the SRAM power
  (88.8 mW of the total) are estimates.
- Three mutants of the gated RTL's draw survive (94, 103 and 107, all on the
  lane gates' valid flags; the design review gives the reasons). Control
  mutants are caught at 85%, one fewer than release 1.1's 90%, above the
  command's own bar.
- The block carries no metal fill, and its densities meet the kit's minimums
  only once the chip's fill enters its outline.
- The simulator fails bench run ``reset_pixel`` (a STATUS read at the exact
  edge of a pixel reset), as on releases 1.0 and 1.1. The sign-off command
  runs the bench in Verilator, where it passes.
- The clock tree of release 1.2 trades skew for power: 0.35 ns at the slow
  corner against release 1.1's 0.21 ns (sign-off clock figures).
- The hand-off timing models read within 5 ps of the block's own timing on
  every port but ``cfg_addr[3]`` and ``cfg_req``, whose setup the models give
  up to 5.9 ps less slack (fast corner), on the safe side. The read-back ran
  on the working build of the same layout (same DEF sum), not in run 16. The
  reset pins carry no maximum-delay bound in the models, as in earlier
  releases.
- The flow's own power report (``make power``) sees no activity on the SRAM
  data outputs, so it reads the read-data registers about 0.6 mW low
  (run 13).

Release 1.1
===========

Description
-----------

Release 1.1 is commit 74d9e43, revision 2 of the block. It changes two things
in the function of release 1.0:

- A channel whose gained value is at full scale (1023, clipped by the gain or
  already clipped by the camera) always sets its candidate mask bit. Its
  excess and the score still follow the band.
- The ID register reads 0x4754_4402, whose low byte is the revision of the
  function.

Both were made in the metal and via layers alone. The change stage rewired 146
of the 320 spare cells of release 1.0's final layout and routed the changed
nets again. No cell was added, removed, resized or moved, and the base layers,
pins and supply layers are those of release 1.0. The ECO stage then found
nothing to do in either mode at either corner. runs/layout_release_1.1.png
is its final layout.

``make signoff`` on a clean checkout of that commit, with an empty build
folder, rebuilt release 1.0's final layout, applied the change, built the
hand-off views, ran the sign-off command with the release 1.1 configuration,
ran the project's routed checks and found the rebuilt start's DEF and GDS
byte for byte equal to release 1.0's (run 12 of the runs table). The sign-off
command ended SIGNOFF PASS, its frozen check among the passed checks, and
every project check passed. ``signoff run signoff/kannur_gtd_rev2.toml
--release`` on the same build also ended SIGNOFF PASS. Later commits add
records and documents, and two clean-ups of flow scripts (commits 011ee8c
and 4326cfc) that leave release 1.0's and release 1.1's layouts
byte-identical, which ``make check-start``, the change stage's DEF sum and
the project's checks showed again. The records are runs/11_metal_change.rst
and runs/12_release_1_1.rst, with excerpts in
runs/signoff_excerpt_release_1.1.txt,
runs/checks_routed_excerpt_release_1.1.txt and
runs/metal_change_excerpt.txt.

Targets and results
-------------------

Every figure is from run 12 (commit 74d9e43): the sign-off command's run, or
the project's own check named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 22 22 36 20

   * - Target
     - Limit
     - Measured
     - Source
   * - Pixel clock, setup at the slow corner (1.08 V, 125 C)
     - 160 MHz (6.25 ns)
     - +0.311 ns slack (lane data path), reset recovery +0.566 ns
     - sign-off slack
   * - Configuration clock, asynchronous
     - 50 MHz (20 ns)
     - met, bounded crossings
     - sign-off slack, crossings
   * - Scan shift, both clocks
     - 25 MHz (40 ns)
     - +26.3 ns setup, +0.115 ns hold
     - sign-off slack, mode shift
   * - Hold at the fast corner
     - 0 ns or more
     - +0.115 ns (SRAM A_DIN, estimate)
     - sign-off slack
   * - Uncertainty, setup and hold
     - 0.19 ns, 50 ps
     - in the SDC
     - sign-off sdc
   * - Stream ports, in and out
     - 2.5 ns, 2.8 ns
     - met, port skew 0.076 ns
     - sign-off slack, clocks
   * - Register port
     - 10 ns
     - met
     - sign-off slack
   * - Fixed latency
     - 20 cycles at most
     - 16 cycles on every beat, RTL and both netlists
     - bench, gate simulation
   * - Throughput
     - 4 pixels per cycle
     - 4.000 over a full 1,024-pixel tile
     - bench workload
   * - Outline
     - 1.6:1 at 62% starting utilization
     - 2,386.4 x 1,491.5 um, 62.07% at start, 65.08% final
     - sign-off goals, check-utilization
   * - North pins
     - middle 1.2 mm, hub order
     - 326 pins in order within the span
     - check-pins
   * - West pins
     - register port, clocks, scan
     - 97 pins
     - check-pins
   * - Signal layers
     - Metal1 to Metal5
     - Metal1 to Metal5, nothing on TopMetal2
     - sign-off routing, check-topmetal2
   * - Metal-only change
     - no base-layer, cell or supply-layer change
     - 0 cells added, removed, resized or moved; 399 nets changed on Metal1
       to Metal5
     - sign-off frozen, change report
   * - Grid current
     - technology LEF DC limits
     - 3.1% of the limit at most (Via4)
     - check-current
   * - Static IR drop
     - 2.5% per rail
     - 0.12% (1.46 mV)
     - sign-off ir
   * - Datapath fanout
     - 24
     - 24
     - check-stages
   * - Stage balance
     - 50% of the period or more
     - 80.9% to 84.9%
     - check-stages
   * - Full scan, clock gating per lane
     - every flop on a chain, a gate per lane
     - 7,282 flops on 8 chains, 4 lane gates held by assertions; the 12
       full-scale registers of the change are on no chain
     - sim-scan, bench, sign-off faults
   * - DRC, LVS
     - no violation
     - 0 markers, LVS clean
     - sign-off drc, lvs
   * - Kit's extra DRC rules
     - no violation
     - 0 markers; density is the chip's, after its fill
     - extra-rules configuration
   * - Power (workload)
     - none
     - 207 mW, of which SRAMs 89 mW (estimate)
     - sign-off power
   * - Cells
     - about 60,000 planned, 120,000 at most
     - 58,629 synthesized (57,603 without buffers and ties)
     - sign-off size

Closed and open items
---------------------

Closed: the change of function in the specification, interface, reference
model, RTL and bench (directed cases of clipped channels and the ID read,
line and branch coverage 100%, mutant draws caught at 100% and, in control
logic, 90%, as in release 1.0), the metal-only change as a scripted stage with
its report, the ECO stage with nothing to do, the sign-off of the changed
layout against release 1.0's with its frozen check, the hand-off views of the
changed layout, and the flow's spare definition and check library.

Open:

- The SRAM timing and power rest on the kit's abstract models, so the hold
  margin into the SRAM data inputs, the read paths and the SRAM power are
  estimates.
- The same two mutants as in release 1.0 survive (the design review gives the
  reasons).
- The block carries no metal fill, and without it the block misses the kit's
  minimum densities on Activ and Metal1 to TopMetal2 (48 markers on release
  1.1's layout in run 12, as on release 1.0's in run 9). The chip's fill must
  enter the block's outline. The kit's extra DRC rules found no other marker.
  A release of this size leaves them out of the sign-off command's run.
- The change's twelve full-scale registers are spare flops whose scan pins
  stay tied low, so scan does not test them or the gates in front of them.
- The detailed router moved 26 nets that the change did not touch, beside the
  changed ones. An attempt to hold every other net left violations and shorts
  (run 11).
- The simulator fails bench run ``reset_pixel`` on both revisions (a STATUS
  read at the exact edge of a pixel reset), as it fails release 1.0's bench.
  The sign-off command runs the bench in Verilator, where it passes.
- The change stage stops on an antenna violation of a new wire instead of
  moving that wire to a higher layer itself. None occurred.
- Release 1.1's timing models give the register port's inputs up to 46 ps
  less setup slack than the block's own timing (read-back, run 12), on the
  safe side.

Release 1.0
===========

Release 1.0 is commit 4a24fc3, revision 1 of the block (ID register
0x4754_4401, no full-scale rule). ``make signoff`` on a clean checkout of
that commit rebuilt the block from RTL to GDS, built the hand-off views, ran
the sign-off command and the project's routed checks (run 10 of the runs
table). The sign-off command ended SIGNOFF PASS, and every project check
passed. ``signoff run signoff/kannur_gtd.toml --release`` on the same build
also ended SIGNOFF PASS. runs/layout_release_1.0.png is its final layout.

Release 1.0 still builds from the head of the repository. releases/1.0/
holds its copies of the two RTL files that revision 2 changed, its file list,
design description, bench vectors and committed views. ``make check-start``
rebuilds its layout and compares the final DEF and GDS with the sha256 sums
that run 10 recorded, and ``make signoff-1.0`` builds and signs it off as
before. Run 12 ran both on the release 1.1 commit: the sums matched, and
``make signoff-1.0`` ended SIGNOFF PASS with every routed check passing.

The main figures of release 1.0 (run 10): setup +0.342 ns, reset recovery
+0.570 ns, hold +0.115 ns (SRAM A_DIN, estimate), scan shift +26.4 ns, port
skew 0.075 ns, 206 mW, static drop 0.12%, 65.08% final utilization, 58,463
synthesized cells, grid current 3.1% of the limit, stage balance 80.9% to
84.8%, DRC 0, LVS clean.
