===================
Run 16: release 1.2
===================

Release 1.2 is commit 9a86112. This run built it from a clean clone of that
commit with an empty build folder and an empty HOME, 8 threads, and judged
every release from the same clone:

.. code-block:: text

   make signoff                                                   # release 1.2, then check-start and check-change
   signoff run signoff/kannur_gtd_lp.toml --release --out build/signoff/kannur_gtd_lp_release
   make signoff-1.0
   make signoff-1.1
   make handoff

The release judgement started as soon as ``make signoff`` had written the
hand-off views, on the same build. Releases 1.0 and 1.1 were built to GDS
first (``make RELEASE=1.0 gds``, ``make RELEASE=1.1 gds``), and their
sign-offs then ran beside release 1.2's.

Verdicts
========

Every run ended with exit 0. The verdicts and times are listed below.

=========================================  ======================================================  =======
Run                                        Verdict                                                 Time
=========================================  ======================================================  =======
``make signoff`` (release 1.2)             SIGNOFF PASS, 31 checks passed, the power goal among     2,087 s
                                           the goals; every project routed check passed;
                                           check-start and check-change found their sums
``signoff run ... --release`` (1.2)        SIGNOFF PASS, the same 31 checks                         1,738 s
``make signoff-1.0``                       SIGNOFF PASS (kannur_gtd), 31 checks; routed checks      1,961 s
                                           and check-start passed
``make signoff-1.1``                       SIGNOFF PASS (kannur_gtd-rev2), 32 checks, frozen        2,053 s
                                           among them; routed checks, check-start and
                                           check-change passed
``make handoff`` (release 1.2)             11 views written                                            66 s
``.ci/run`` (another clean clone, same     passed                                                   1,876 s
commit, empty HOME)
=========================================  ======================================================  =======

The lock check compares the project with the locked files, and it applies
wherever those files lie beside the checkout. In this run's clone, outside
the working folder, they did not, so it reported N/A here. It passed in the
working folder's runs of the same inputs (run 15), and ``signoff lock``
passes at the head. The release judgement notes that the kit's extra DRC
rules were left out, as for every release of this size.

Figures
=======

The table compares release 1.2 with release 1.1 (run 12). Power is the
workload run at the typical corner, slacks are the worst over both corners
of the mode.

=================================  ==============  ==============
Figure                             Release 1.1     Release 1.2
=================================  ==============  ==============
Power, workload (mW)               206.9           194.2
Clock tree power (mW, sign-off)    21.8            15.8
Setup, func, slow corner (ns)      +0.311          +0.303
Hold, fast corner (ns)             +0.115          +0.089
Pixel reset recovery (ns)          +0.566          +3.621
Scan shift setup (ns)              +26.3           +25.6
Port skew, pix_clk (ns)            0.076           0.118
Clock skew, slow corner (ns)       0.213           0.347
Static drop (%)                    0.12            0.10
Grid current, largest share        3.1% (Via4)     3.0% (Via4)
Final utilization (%)              65.08           64.67
Synthesized cells                  58,629          56,821
Placed cells, fill aside           69,837          68,588
Stage balance (%)                  80.9 to 84.9    80.7 to 84.2
Largest datapath fanout            24              23
Flops on scan chains               7,282 (1)       7,334 (all)
=================================  ==============  ==============

Release 1.2's final DEF has sha256 24d04fbb..., its GDS 62dbf0eb...; the
working build's second run of run 15 gave the same DEF and 194.233 mW, so
the flow repeats exactly with 8 threads. (1) Release 1.1's twelve full-scale
registers and its 28 unused spare flops were off the chains.

Power by group
==============

The table gives the power check by group, written by ``scripts/power_breakdown.py``
from run 12's table (release 1.1) and this run's.

=======================================  ========  ========  ========
Group                                    1.1 (mW)  1.2 (mW)  Change
=======================================  ========  ========  ========
SRAM macros                                88.799    88.799    -0.000
clock tree buffers                         21.775    15.401    -6.373
clock gates                                 0.034     0.406    +0.371
registers, data changed                    57.000    56.285    -0.715
registers, changed rarely                   4.718     2.598    -2.121
registers, data constant                    4.291     0.401    -3.890
registers, clock pin off the clock nets     0.000     0.000    -0.000
logic: aligner                              9.516     9.498    -0.017
logic: gain                                 2.871     2.917    +0.047
logic: window                               1.917     1.978    +0.061
logic: gradient and tolerance               5.850     5.903    +0.053
logic: band compare                         5.561     5.777    +0.217
logic: line buffers                         0.192     0.233    +0.041
logic: lane, outside its units              1.443     1.336    -0.108
logic: sequencer                            0.044     0.038    -0.007
logic: input stage                          0.530     0.477    -0.053
logic: output stage                         0.005     0.004    -0.001
logic: spare cells                          0.057     0.006    -0.051
logic: other                                0.004     0.000    -0.004
other buffers                               1.559     1.530    -0.029
hold and delay cells                        0.742     0.643    -0.099
total                                     206.908   194.233   -12.675
=======================================  ========  ========  ========

Worst paths
===========

The worst setup path of release 1.2 is lane 0's Sobel stage,
``centre_e8[80]`` to ``half_magnitude_e9[34]`` (+0.303 ns), where release
1.1's was lane 1's score stage (+0.311 ns). The power tree's skew (0.347 ns
against 0.213 ns) reaches these single-cycle paths, and the sizing recovery
stops at 0.4 ns of slack on the global routes. The worst hold path is the
pixel settings' ``tile_base[17]`` into lane 3's gated copy ``base_e9[17]``
(+0.089 ns at the fast corner): the copy's clock passes the lane gate and a
settings gate, so it arrives later than its source's. Release 1.1's was an
SRAM data input (+0.115 ns, estimate). The pixel reset's recovery grew from
+0.566 ns, which placement had left, to +3.621 ns through the reset tree.

Clock tree
==========

The table gives the routed ``pix_clk`` tree of each release at the slow
corner (release 1.1 from its final layout, release 1.2 from this run's
``reports/route_func_tree.rpt``), and the power of all tree buffers of both
clocks from the power check.

=====================================  =====================  =====================
Figure                                 Release 1.1            Release 1.2
=====================================  =====================  =====================
Leaf buffers, buf_2/4/8/16             53/609/280/20          1137/8/0/0
Above the leaves, buf_2/4/8/16         4/2/137/77             78/89/86/49
Clock gates                            4                      195
Sinks a leaf, min/mean/max             2/7.33/8               1/5.72/8
Insertion at the registers (ns)        1.498 to 1.723         1.410 to 1.753
Skew at the registers (ns)             0.225                  0.343
Worst slew at the sinks (ns)           0.175                  0.166
Tree buffer power, both clocks (mW)    21.8                   15.4
=====================================  =====================  =====================

The leaves under the settings gates hold fewer sinks, since each gate drives
at most 8 flops, which brings the mean below release 1.1's. Those leaves
switch only when their gate opens.

Not run
=======

The kit's extra DRC rules (density among them) were not run on release
1.2's layout. Release 1.1's run of them found only the minimum-density
markers of an unfilled block (run 12), and release 1.2 has the same grid,
rows and macros, but no figure of its own stands.
