==================================================================
Run 24: release 1.4 synthesis, outline and floorplan candidates
==================================================================

This run takes release 1.4 (``make RELEASE=1.4``, the default, with
``THREADS=8``; candidate C on four threads in a copy of the checkout) from
the head's RTL through synthesis, the outline and three floorplan
candidates, each judged at placement and global route, to a layout with no
global-route overflow. The flow is that of commits 4ba1d18 and abfe4cb.
Every figure below is the flow's own report at the stage named (slow corner
for setup, both corners for hold, propagated clocks, before the ECO stage).

Synthesis
=========

Synthesis at the whole period of 6.25 ns, on the head's RTL at four lanes:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Medium effort
     - High effort
   * - Cells
     - 56,483
     - 55,094
   * - Flops
     - 7,342
     - 7,342
   * - Cell area with macros
     - 1,985,680 um2
     - 1,972,988 um2
   * - Sum A of the outline rule (flops as scan twins, macros)
     - 2,092,462 um2
     - 2,079,781 um2
   * - Estimate's worst slack, ideal clocks
     - -1.07 ns
     - -1.26 ns

The goal ``area`` at medium effort gave the same netlist as the default.
High effort takes 1.5% off the standard-cell area. On the same floorplan
(candidate B below at 2,213.6 x 1,383.5 um) it routed with setup +0.365 ns
against +0.258 ns at medium effort, hold +0.238 and +0.094 ns against
+0.207 and +0.082 ns, one global-route overflow against none, and 2,185,496
against 2,194,210 um2 of design area after routing, so release 1.4
synthesizes at high effort. The outline rule at 72% then gives a die of
2,206.4 x 1,379.0 um (3,042,626 um2, starting utilization 72.16%), which
the Kannur-GTD specification sets out in section 16.3; the candidates A and
B were first judged on the 2,213.6 x 1,383.5 um die of the medium-effort
netlist.

Floorplan candidates
====================

.. list-table::
   :header-rows: 1
   :widths: 16 28 14 14 14 14

   * - Candidate
     - Settings
     - Placement slack
     - Global-route overflow
     - Setup after routing
     - Routed wire
   * - A, medium effort
     - density 0.72, macro band 40%, channels 52.63 and 69.03 um
     - -0.282 ns
     - 244 (Metal2 227, Metal4 17)
     - +0.387 ns
     - 3.387 m
   * - B, medium effort
     - density 0.76, macro band 25%, same channels
     - -0.308 ns
     - 0
     - +0.258 ns
     - 3.300 m
   * - B, high effort, final outline
     - as B, channels 52.63 and 67.03 um
     - +0.195 ns
     - 0
     - +0.279 ns
     - 3.292 m
   * - C, high effort, final outline
     - as B, with a region for each lane
     - +0.054 ns
     - 106 (Metal2 89, Metal4 16, Metal3 1)
     - +0.352 ns
     - 3.939 m

Candidate A, with release 1.2's macro-band limit of 40%, filled the
channels with band logic: 29 to 41% of their top 150 um and 16 to 33%
lower down, 700 to 950 cells in each shared channel. All 244 overflows lay
in the top 125 um of the channels, most in the previous golden channels of
lanes 2 and 3 and the shared channel of lane 2 (about 70 each), where these
cells' nets climb into the band. The detailed router cleared them (no
violation), but the plan starts detailed routing only on a global route
without overflow.

Candidate B lowers the macro band's limit to 25% and raises the placement
density to 0.76, which the band's mean of about 0.74 needs. The channels
then held 14 to 29% of cells, and the global route had no overflow; its
tightest area (216, 346 um, in lane 0's shared channel) reached 92% of what
detailed routing can fill. The channel mouths carried 54 to 95 nets in the
previous golden channels and 91 to 127 in the shared ones at the final
outline, within 78 and 82% of the channels' Metal2 and Metal4 capacity.

Candidate C adds an inclusive region for each lane over its quarter of the
die (x = 20.2 to 647.3, 647.3 to 1,155.7, 1,155.7 to 1,665.0 and 1,665.0 to
2,185.9 um, sized by cell area with the sequencer in lane 0), below a 60 um
transport strip for the cells of no lane, during global placement alone
(``lane_regions 1``). The placer closes a region to all other cells, so the
strip is needed. The lanes exchange their edge columns, and the streams and
outputs use the pins in the middle 1.2 mm, so the regions lengthened the
routed wire by 20% and overflowed in the band (tightest area 98% at 1,714,
1,123 um, between lanes 2 and 3). It gained 73 ps of setup slack after
routing, which B does not need. Release 1.4 takes candidate B.

Without regions, the timing-driven placer spreads each lane over the band
in lane order: at the final outline the median x of each lane's cells is
680, 946, 1,441 and 1,599 um (quarters at 551.6, 1,103.2 and 1,654.8 um),
lanes 0 and 3 pulled toward the pins.

Result
======

Candidate B at high effort on the final outline, before the ECO stage:
design area 2,154,021 um2 placed (74.8% of the core) and 2,184,520 um2
routed; no global-route overflow, no router violation, no antenna
violation; setup +0.279 ns, hold +0.228 ns at the slow and +0.095 ns at
the fast corner. Its first sign-off run is run 25.
