=======================================
Run 19: attempt 1 at 5.556 ns (180 MHz)
=======================================

This run takes release 1.2 to 5.556 ns with the levers that run 17's edge
table points to: the SRAM clock lead, synthesis for the shorter period, and
the ECO stage's repair. It met the period on the first attempt, after five
builds that each corrected a fault of the one before, and its last build is
release 1.3's layout. Every build ran ``make RELEASE=1.3 THREADS=8`` to GDS
in a worktree, and the last one in the working build of commit fc4626d.

Builds
======

The table lists the builds in order, with the flow's own routed timing
(setup at the slow corner, before the ECO stage) and what each one showed.

.. list-table::
   :header-rows: 1
   :widths: 8 34 12 46

   * - Build
     - Change
     - Setup (ns)
     - Finding
   * - 1a
     - Synthesis aims at 92% of the period at high effort; each SRAM clock
       hung until it leads its registers by 0.62 ns in the flow's arrivals
     - +0.161
     - Met, 221.4 mW. The sign-off's equivalence checks failed: lane 2's
       macros had climbed above the lane clock gate, so they ran ungated.
   * - 1b
     - The climb stops at the lane gate's output
     - (stopped)
     - Lane 2's three macro buffers on the gate's own output delayed that
       lane's whole tree by 0.6 ns, and the reset removal repair then put
       a buffer in the pixel reset's root.
   * - 1c
     - The climb never uses the gate's output; a macro short of the aim
       takes the best net below the gate
     - -0.076
     - Lane 2's tree is one level shallower than the others, and its
       macros led by 0.51 to 0.54 ns only.
   * - 1d to 1f
     - Read-data registers of a macro still under 0.70 ns take one, then
       up to two, buffers of their own on their clock
     - +0.121
     - Met, and the whole sign-off passed but for the project's fanout
       check (29 on a right weight bit, 28 on ``live_e3``). The register
       skew grew to 0.556 ns: the tree's power sizing bounds every branch
       by the latest register, which the delayed registers had moved.
   * - 1g
     - The read-data register buffers go in after the power sizing
     - +0.125
     - Register skew 0.333 ns without the delayed registers. Fanout still
       over 24.
   * - 1h
     - Right weights held twice in the RTL (specification, section 10.2);
       synthesis at medium effort, whose multipliers read ``live_e3``
       from at most 24 pins
     - -0.059
     - The ECO stage resized and added 415 cells and routed 838 nets
       again, to +0.127 ns. Largest datapath fanout 23. This is release
       1.3's layout.

Builds 1a, 1f and 1h were judged by the whole sign-off command. The
high-effort synthesis of builds 1a to 1g and three other settings of it
(another seed, medium effort, a higher price on pins) all left some weight
bits over 24, and register copies made by synthesis could not reach the
kept weight registers, which is why the weights are copied in the RTL.

Per-edge timing
===============

The table compares run 17 with build 1h after the ECO stage, edge by edge,
for every group under 0.7 ns in either. Times are in ns, at the slow corner
in mode func, from ``make edges``.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 10 10 10 10

   * - Edge
     - Slack, run 17
     - Slack, 1h
     - Failing, run 17
     - Cells / depth, run 17
     - Cells / depth, 1h
     - Cell delay, 1h
     - Skew, 1h
   * - SRAM read, aligned row 1
     - -0.267
     - +0.129
     - 120 / 120
     - -
     - -
     - 5.560 (access)
     - +0.637
   * - SRAM read, previous golden
     - -0.248
     - +0.156
     - 117 / 120
     - -
     - -
     - 5.558 (access)
     - +0.667
   * - SRAM read, aligned row 2
     - -0.238
     - +0.127
     - 120 / 120
     - -
     - -
     - 5.560 (access)
     - +0.644
   * - Gradient tolerance e10 to band compare e11
     - -0.262
     - +0.166
     - 14 / 33
     - 36 / 27
     - 29 / 25
     - 4.353
     - -0.031
   * - Band compare e10 to e11
     - -0.175
     - +1.671
     - 5 / 11
     - 31 / 24
     - 19 / 17
     - 2.846
     - -0.058
   * - Window e8 to gradient tolerance e9
     - -0.143
     - +0.154
     - 23 / 144
     - 30 / 28
     - 25 / 23
     - 4.331
     - -0.067
   * - Aligner e5 to e6
     - +0.025
     - +0.147
     - 0
     - 27 / 21
     - 26 / 26
     - 4.325
     - -0.080
   * - Window e8 to band compare e9
     - +0.196
     - +0.157
     - 0
     - 28 / 20
     - 26 / 21
     - 4.380
     - -0.083
   * - Aligner e4 to e5
     - +0.215
     - +0.282
     - 0
     - 20 / 19
     - 24 / 22
     - 4.383
     - +0.066
   * - Lane e3 to gain e4
     - +0.235
     - +0.367
     - 0
     - 23 / 20
     - 28 / 24
     - 4.151
     - -0.003
   * - Gradient tolerance e9 to e10
     - +0.373
     - +0.266
     - 0
     - 24 / 21
     - 25 / 23
     - 4.249
     - -0.048

The arithmetic stages gained 0.3 to 0.4 ns from the synthesis aim: the
paths of stages 9 and 11 lost 5 to 7 cells and about 0.4 ns of cell delay,
and the tree's skew against them stayed within 0.09 ns. The SRAM read paths
gained from the lead alone: the credited skew went from 0.24 to 0.27 ns to
0.64 to 0.67 ns. The SRAM inputs paid for it and kept 1.609 ns (the
previous-golden macros' enable) and 2.155 ns (their address). The worst port
path is ``gold_tuser`` into the stream tracker at +0.601 ns (run 17:
+0.709 ns), and the settings paths keep 2.966 ns or more.

Macro clocks
============

Every macro's clock buffer hangs on the first buffered net below its lane's
clock gate (5 or 6 levels above the leaves). The credited lead is 0.637 to
0.699 ns against the 0.52 ns that the read path needs. Lane 3's aligned
row 1 macro reached only 0.591 ns there, so lane 3's read-data registers
take their clock through 29 buffers of their own, and lead by 0.77 to
0.81 ns at the tree stage. The table gives the lead of each macro on the final layout, at
both corners in the flow's arrivals and as the setup check credits it. The
fast-corner credit comes from ``make edges STAGE=eco EDGES_CORNER=fast``,
which times the final layout with the fast libraries and the hand-off
parasitics at minimum RC (setup slack 3.48 ns or more on the read paths
there).

=========================  ==========  ===============  ==========  ===============
Macro                      Slow lead   Slow, credited   Fast lead   Fast, credited
=========================  ==========  ===============  ==========  ===============
lane 0, aligned row 1      0.730       0.637            0.294       0.262
lane 0, aligned row 2      0.738       0.644            0.298       0.269
lane 0, previous golden    0.762       0.667            0.308       0.276
lane 1, aligned row 1      0.728       0.640            0.299       0.261
lane 1, aligned row 2      0.792       0.699            0.326       0.287
lane 1, previous golden    0.773       0.681            0.317       0.277
lane 2, aligned row 1      0.761       0.671            0.307       0.269
lane 2, aligned row 2      0.755       0.665            0.304       0.266
lane 2, previous golden    0.761       0.670            0.310       0.271
lane 3, aligned row 1      0.772       0.681            0.320       0.282
lane 3, aligned row 2      0.752       0.658            0.308       0.275
lane 3, previous golden    0.774       0.678            0.320       0.288
=========================  ==========  ===============  ==========  ===============

Clock tree
==========

The pixel clock's tree is release 1.2's power tree with the macro branches
above: 1,579 ``sg13g2_buf_2``, 108 ``sg13g2_buf_4``, 74 ``sg13g2_buf_8``
and 39 ``sg13g2_buf_16`` buffers and 195 clock gates over 12 levels. The
registers' clocks arrive from 1.711 to 2.091 ns at the slow corner, a skew of
0.380 ns, and of 0.340 ns without lane 3's delayed read-data registers
(release 1.2: 1.411 to 1.754 ns, 0.343 ns). Sink slew is 0.143 ns at the
slow corner. The insertion grew by about 0.3 ns with the deeper lane trees
that the faster synthesis gave, which the port budgets do not see, since
they count from the mean arrival.

Hold, stages and fanout
=======================

Hold passes with +0.112 ns before and +0.136 ns after the ECO stage at the
fast corner, and the SRAM data inputs hold by 0.309 ns at the slow corner.
The stage report on the final layout:

========  ===========  ==========  ==========
Stage     Delay (ns)   Share       Slack (ns)
========  ===========  ==========  ==========
4         4.666        84.0%       +0.367
5         4.821        86.8%       +0.282
6         4.806        86.5%       +0.147
9         4.810        86.6%       +0.154
10        4.703        84.6%       +0.266
11        4.837        87.1%       +0.166
========  ===========  ==========  ==========

Every stage uses more than half the period. The largest datapath fanout is
23, at a lower weight bit of lane 0's aligner.

Sign-off of the working build
=============================

``make signoff SIGNOFF_FLAGS=--record`` on the working build of commit
fc4626d (build 1h) ended SIGNOFF PASS with 31 checks, and recorded its
figures in ``runs/signoff.csv`` as ``kannur_gtd-180``. The project's routed
checks passed (stages, utilization, grid current, TopMetal2, clock slew,
four-state and scan simulation, 7,382 flops on 8 chains, none outside).

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  power        4 of 4 items passed
   PASS  goals        6 of 6 items passed
   figures: ... power_mw=220.11 period_ns=5.556 setup_slack_ns=0.091545 hold_slack_ns=0.1317 ...
   SIGNOFF PASS kannur_gtd-180: 31 passed; not applicable: frozen, levels, record

Its setup slack is 0.035 ns below the flow's own figure after the ECO
stage. The table compares it with release 1.2 (run 16) and with run 17.

==============================  ==============  ==============  ==============
Figure                          Release 1.2     Run 17          Run 19
==============================  ==============  ==============  ==============
Pixel clock                     6.25 ns         5.556 ns        5.556 ns
Setup, slow corner              +0.303 ns       -0.267 ns       +0.092 ns
                                                (flow)
Hold, fast corner               +0.089 ns       +0.098 ns       +0.132 ns
                                                (flow)
Workload power                  194.23 mW       218.87 mW       220.11 mW
Synthesized cells               56,821          57,473          58,712
Flops on the chains             7,334           -               7,382
Datapath fanout                 23              30              23
Static drop                     0.10%           -               0.11%
Port skew                       0.118 ns        -               0.139 ns
==============================  ==============  ==============  ==============

Power by group, from the power check and the breakdown script:

==================================  ==========  ==========
Group                               Run 17      Run 19
==================================  ==========  ==========
SRAM macros (estimate)              99.88       99.89
Registers                           66.53       66.46
Logic of the units                  31.61       32.67
Clock tree buffers and gates        18.24       18.60
Other buffers, hold and delay        2.60        2.50
Total (mW)                          218.87      220.11
==================================  ==========  ==========

The right weight copies, the faster synthesis and the macro and read-data
register buffers cost 1.24 mW against run 17 (release 1.2's RTL and flow at
180 MHz), and the whole grade 1.6 mW against release 1.2 scaled to 180 MHz
(218.5 mW). The workload run of the power check took the 5.556 ns period:
it ended at 52.6 us, against 59 us at the bench's own 6.25 ns.

Not run here
============

The hand-off views' read-back and a clean-clone build are left to the
release run. The macro figures are the kit's abstract model's, so the SRAM
read paths, their leads and the SRAM power are estimates.
