==================
Kannur-GTD runs
==================

.. sectnum::

Run table
=========

Each row is one run of the flow at full size, of the four-lane block (LANES = 4,
twelve SRAMs) unless the stage names the two-lane derivative (LANES = 2, six
SRAMs) or the single-port derivative (LANES = 4, twenty single-port banks). WNS and
TNS are setup figures in mode func at the slow corner, hold is the worst hold
slack at the fast corner, and area is standard-cell area without the SRAMs.
Placed figures use ideal clocks and estimated parasitics. A dash means the run
did not reach the stage that gives the figure. The record of each run that
decided something is listed in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm2)
     - Record
   * - 1
     - c4bbc15
     - placement
     - +0.185
     - 0
     - -0.53 (ideal clocks)
     - -
     - -
     - 0.85
     - 01_first_placement
   * - 2
     - 334b050
     - detailed route
     - +0.38
     - 0
     - +0.04
     - 0
     - 0 (router)
     - 1.05
     - 02_first_route
   * - 3
     - 0436908
     - sign-off
     - +0.351
     - 0
     - +0.081
     - 0
     - 744 (deck)
     - 1.05
     - 03_first_signoff
   * - 4
     - af963a4
     - placement
     - -0.038
     - -0.224
     - -
     - -
     - -
     - 0.85
     - 04_fanout_and_score_stage
   * - 5
     - 127ae3c
     - sign-off
     - +0.166
     - 0
     - +0.056
     - 0
     - 0 (deck)
     - 1.04
     - 05_frozen_signoff
   * - 6
     - e4051f7
     - sign-off
     - +0.166
     - 0
     - +0.056
     - 0
     - 0 (deck)
     - 1.04
     - 06_make_signoff
   * - 7
     - e4051f7
     - hand-off views
     - +0.166
     - 0
     - +0.056
     - 0
     - 0 (deck)
     - 1.04
     - 07_views_readback
   * - 8
     - 288e7d8
     - sign-off
     - +0.342
     - 0
     - +0.115
     - 0
     - 0 (deck)
     - 1.05
     - 08_spares_eco_signoff
   * - 9
     - e4051f7, 4a24fc3
     - extra DRC rules
     - -
     - -
     - -
     - -
     - 0 (extra rules), 48 (density, no fill)
     - -
     - 09_extra_rules
   * - 10
     - 4a24fc3
     - release
     - +0.342
     - 0
     - +0.115
     - 0
     - 0 (deck)
     - 1.05
     - 10_release
   * - 11
     - 6620c8e
     - metal-only change, sign-off
     - +0.311
     - 0
     - +0.115
     - 0
     - 0 (deck)
     - 1.05
     - 11_metal_change
   * - 12
     - 74d9e43
     - release 1.1
     - +0.311
     - 0
     - +0.115
     - 0
     - 0 (deck)
     - 1.05
     - 12_release_1_1
   * - 13
     - 74d9e43 (layout), fe4bf26
     - power breakdown of release 1.1
     - -
     - -
     - -
     - -
     - -
     - -
     - 13_power_breakdown
   * - 14
     - 03d8c03 to 9d0145e
     - power trials, routed layouts
     - +0.249
     - 0
     - +0.087
     - 0
     - -
     - 1.04
     - 14_power_trials
   * - 15
     - b814588, 0f056be
     - first sign-off of release 1.2
     - +0.303
     - 0
     - +0.089
     - 0
     - 0 (deck)
     - 1.04
     - 15_first_signoff_1_2
   * - 16
     - 9a86112
     - release 1.2
     - +0.303
     - 0
     - +0.089
     - 0
     - 0 (deck)
     - 1.04
     - 16_release_1_2
   * - 17
     - e1835e7
     - routing, release 1.2 at 5.556 ns
     - -0.267
     - -62.07
     - +0.098
     - 0
     - 0 (router)
     - 1.04
     - 17_timing_at_180
   * - 18
     - 49bb4e8
     - RTL simulation, bench run reset_pixel
     - -
     - -
     - -
     - -
     - -
     - -
     - 18_reset_pixel_race
   * - 19
     - fc4626d
     - attempt 1 at 5.556 ns, sign-off of the working build
     - +0.092
     - 0
     - +0.132
     - 0
     - 0 (deck)
     - 1.06
     - 19_attempt_1_180
   * - 20
     - 66382ca
     - release 1.3
     - +0.092
     - 0
     - +0.132
     - 0
     - 0 (deck)
     - 1.06
     - 20_release_1_3
   * - 21
     - 8371220
     - derivative, first layout and sign-off of the working build
     - +0.295
     - 0
     - +0.090
     - 0
     - 0 (deck)
     - 0.56
     - 21_derivative_first_layout
   * - 22
     - 66382ca (1.3), 8371220 (derivative)
     - extra DRC rules on release 1.3 and the derivative
     - -
     - -
     - -
     - -
     - 0 (extra rules), 48 and 38 (density, no fill)
     - -
     - 22_extra_rules_1_3_and_2l
   * - 23
     - cbf0b20
     - derivative, release 2L-1.0 (clean clone); releases 1.0 to 1.3 signed off again
     - +0.295
     - 0
     - +0.090
     - 0
     - 0 (deck)
     - 0.56
     - 23_release_2l_1_0
   * - 24 A
     - 4ba1d18 (settings of the candidate)
     - release 1.4, candidate A (medium effort, density 0.72, macro band 40%), route
     - +0.387
     - 0
     - +0.066
     - 244
     - 0 (router)
     - 1.04
     - 24_release_1_4_floorplan
   * - 24 B
     - 4ba1d18 (settings of the candidate)
     - release 1.4, candidate B (medium effort, density 0.76, macro band 25%), route
     - +0.258
     - 0
     - +0.082
     - 0
     - 0 (router)
     - 1.04
     - 24_release_1_4_floorplan
   * - 24 B high
     - 4ba1d18
     - release 1.4, candidate B at high effort on the final outline, route
     - +0.279
     - 0
     - +0.095
     - 0
     - 0 (router)
     - 1.03
     - 24_release_1_4_floorplan
   * - 24 C
     - abfe4cb with lane_regions 1
     - release 1.4, candidate C (lane regions), route
     - +0.352
     - 0
     - +0.082
     - 106
     - 0 (router)
     - 1.02
     - 24_release_1_4_floorplan
   * - 25
     - 4ba1d18, 31d3a6e
     - release 1.4, first sign-off runs of the working build (port_buffers, then SIGNOFF PASS)
     - +0.347
     - 0
     - +0.105
     - 0
     - 0 (deck)
     - 1.03
     - 25_release_1_4_first_signoff
   * - 26
     - 76d2cf2
     - equivalence of the routed netlists: the direct proof's run time and the two-step proof
     - -
     - -
     - -
     - -
     - -
     - -
     - 26_equivalence_proof_time
   * - 27
     - c3ee85c
     - release 1.4 (clean clone); releases 1.0 to 1.3 and the derivative signed off again; extra DRC rules on release 1.4
     - +0.347
     - 0
     - +0.105
     - 0
     - 0 (deck), 45 density (extra rules, no fill)
     - 1.03
     - 27_release_1_4
   * - 28
     - 9e5d6bb, c967ab4, dff48ac to 9e39e45
     - single-port derivative: synthesis, outline and six floorplan candidates at global route (A to F); E taken
     - +0.411 (E)
     - 0
     - +0.104 (E)
     - 625 (E)
     - 0 (router)
     - 1.06
     - 28_sp_floorplan
   * - 29
     - c3f7b7a
     - single-port derivative SP-1.0: medium-effort synthesis, clock-slew repair, sign-off of the working build and the clean clone; earlier layouts' sums; CI
     - +0.101
     - 0
     - +0.081
     - 288
     - 0 (deck)
     - 1.11
     - 29_release_sp
   * - 30
     - 5a54326
     - revision 3: releases 1.5, 2L-1.1 and SP-1.1 laid out again from synthesis and signed off (working build, clean clone); final layout check; CI
     - +0.228 (1.5), +0.333 (2L), +0.143 (SP)
     - 0
     - +0.113, +0.100, +0.092
     - 2, 0, 380
     - 0 (deck, router, final check)
     - 1.03, 0.55, 1.12
     - 30_revision_3
   * - 31
     - e8ec9f1
     - single-port derivative SP-1.1: the row store's bank assertions after a stream error (assertions only, run 30's netlist and layout), the row_errors run, sign-off of the working build and a clean clone; CI
     - +0.143
     - 0
     - +0.092
     - 380 (run 30's route)
     - 0 (deck, router, final check)
     - 1.12
     - 31_sp_write_through
