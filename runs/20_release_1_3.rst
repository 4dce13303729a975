===================
Run 20: release 1.3
===================

Release 1.3 is commit 66382ca. This run built it from a clean clone of that
commit, placed beside the locked files so that the lock check applies, with
an empty build folder and an empty HOME, 8 threads, and judged every
release from the same clone:

.. code-block:: text

   make signoff                 # release 1.3, then check-start, check-change and check-1.2
   signoff run signoff/kannur_gtd_180.toml --release --out build/signoff/kannur_gtd_180_release
   make signoff-1.2
   make signoff-1.1
   make signoff-1.0
   make readback

The release judgement started as soon as ``make signoff`` had written the
hand-off views, on the same build. The older releases' sign-offs ran after
``make signoff``, on the layouts that its checks had rebuilt.

Verdicts
========

Every run ended with exit 0. The verdicts and times are listed below.

=========================================  ========================================================  =========
Run                                        Verdict                                                        Time
=========================================  ========================================================  =========
``make signoff`` (release 1.3)             SIGNOFF PASS, 32 checks passed (lock and record             2,275 s
                                           among them), the period and power goals among the
                                           goals; every project routed check passed;
                                           check-start, check-change and check-1.2 found their
                                           sums
``signoff run ... --release`` (1.3)        SIGNOFF PASS, the same 32 checks                            1,566 s
``make signoff-1.2``                       SIGNOFF PASS (kannur_gtd-lp), 32 checks; routed checks,     1,576 s
                                           check-start and check-change passed
``make signoff-1.1``                       SIGNOFF PASS (kannur_gtd-rev2), 33 checks, frozen           1,798 s
                                           among them; routed checks, check-start and
                                           check-change passed
``make signoff-1.0``                       SIGNOFF PASS (kannur_gtd), 32 checks; routed checks         1,691 s
                                           and check-start passed
``make readback`` (release 1.3)            11 views and the read-back at both corners                    186 s
``.ci/run`` (another clean clone,          passed                                                      2,053 s
commit f6ba126, empty HOME)
=========================================  ========================================================  =========

The lock check compared the clone with the locked files beside it and
passed in every sign-off of this run. The release judgement notes that the
kit's extra DRC rules were left out, as for every release of this size.

Figures
=======

The table compares release 1.3 with release 1.2 (run 16). Power is the
workload run at the typical corner, at each release's own period, and slacks
are the worst over both corners of the mode.

=================================  ==============  ==============
Figure                             Release 1.2     Release 1.3
=================================  ==============  ==============
Pixel clock (ns)                   6.25            5.556
Power, workload (mW)               194.2           220.1
Clock tree power (mW, sign-off)    15.8            18.6
Setup, func, slow corner (ns)      +0.303          +0.092
Hold, fast corner (ns)             +0.089          +0.132
Pixel reset recovery (ns)          +3.621          +3.052
Scan shift setup (ns)              +25.6           +26.7
Port skew (ns)                     0.118           0.139
Clock skew, slow corner (ns)       0.347           0.416
Static drop (%)                    0.10            0.11
Grid current, largest share        3.0% (Via4)     2.8% (Via4)
Final utilization (%)              64.67           65.29
Synthesized cells                  56,821          58,712
Stage balance (%)                  80.7 to 84.2    84.0 to 87.1
Largest datapath fanout            23              23
Flops on scan chains               7,334 (all)     7,382 (all)
=================================  ==============  ==============

Release 1.3's final DEF has sha256 5add3057..., its GDS e072034b.... The
recovery figure is the flow's reset report at the slow corner, and the clock
skew is the sign-off command's figure for both releases. The flow's own
clock report gives 0.380 ns over the registers of release 1.3, and 0.340 ns
without lane 3's delayed read-data registers (release 1.2: 0.343 ns, run
19). The edge table of ``make edges STAGE=eco`` in the clone
is identical, line for line, to run 19's, so run 19's per-edge table, macro
leads, clock tree and power by group stand for this layout.

At sign-off the worst setup path runs from lane 3's ``centre_e8[1]`` to
``u_band_compare.maximum_e9[6]`` (window edge 8 to 9, +0.092 ns at the slow
corner), where the flow's own edge report gave that edge +0.157 ns and its
worst read path +0.127 ns. The worst hold path runs from lane 2's
``gold_e1[1]`` into its previous-golden macro's write data (+0.132 ns at the
fast corner).

The layout is the one that run 19 signed off in the working build: the
final DEF of the clean clone has the same sha256 (5add3057...) as the
working build's.

Read-back
=========

``make readback`` timed the hand-off views in the stand-in top against the
block's own extracted timing. The differences, model less block in ps, are
the same as in the working build. The aim of 5 ps is missed on the pixel
outputs and on ``cfg_addr[0]`` at the slow corner, in the pessimistic
direction:

.. code-block:: text

   group        dir    ports setup_blk setup_mdl     diff   widest  hold_blk  hold_mdl     diff   widest
   cfg_addr     input      8  6.677958  6.673587     -4.4     -6.5  0.830063  0.829093     -1.0     -1.2
   live_tdata   input    120  1.081423  1.082410      1.0      2.1  0.418591  0.415140     -3.5     -4.1
   out_tdata    output    44  1.332128  1.325669     -6.5     -6.6  0.724051  0.726308      2.3      2.6
   out_tvalid   output     1  1.626311  1.621645     -4.7     -4.7  0.774036  0.776254      2.2      2.2

Every other data port agrees within 3.1 ps at the slow corner and 4.5 ps at
the fast one. The reset ports differ by design, since their bound is a
maximum delay that no timing model carries.

Clock edges at 5.556 ns
=======================

The power check's workload run is the bench's workload run given
``+period_ns=5.556`` ahead of the ``+period_ns=6.25`` that the command
appends. The bench takes the first: the run ended at 52.6 us of simulated
time, against 59.0 us at 6.25 ns. At 5.556 ns, with the bench's 1 ps
precision, ``pix_clk`` toggles every 2.778 ns and ``cfg_clk`` every 10 ns
from 7.3 ns, so a ``pix_clk`` edge meets a ``cfg_clk`` edge every 13,890 ns
(2,500 pixel cycles), at 7,917.3, 21,807.3, 35,697.3 and 49,587.3 ns in the
workload run. Each is a falling ``pix_clk`` edge, met alternately by a
falling and a rising ``cfg_clk`` edge. At a falling ``pix_clk`` edge the
bench drives only pixel-side inputs, which the pixel registers sample at the
next rising edge, and at a falling ``cfg_clk`` edge only register-port
inputs, so no register samples an input that changes in the same step. The
workload run passed at 5.556 ns on the RTL and on the synthesized and final
netlists (three random starts and all ones each), with a latency of 16
cycles, before the release run (run 19's benches, rerun by hand).

Continuous integration
======================

``.ci/run`` ran on another clean clone, of commit f6ba126 (release 1.3's
commit with the CI, self-test and document changes that followed it), with
an empty HOME and 4 threads, while the sign-off of release 1.2 ran beside it
for most of the time. It passed in 2,053 s, against 1,876 s for release
1.2's CI, which still rebuilt releases 1.0 and 1.1. The steps took:

=============================================  ========
Step                                           Time (s)
=============================================  ========
Function sign-off, release 1.3                 198
Release 1.3 from synthesis to the GDS          219
Equivalence, synthesized netlist               24
Equivalence, routed netlist                    917
Early sign-off                                 75
Layout checks and check self-test              393
Placed and routed sign-off scripts             94
Bench in the project's simulator               41
Reference model and test cases                 23
Design and bench of releases 1.2, 1.1, 1.0     47
Final slack, router report, stages, fanout     22
=============================================  ========

A second run on a clean clone of commit 721e94f, the head after the
records, with the machine otherwise idle, passed in 2,007 s (routed
netlist 882 s). CI stays over its aim of 30 minutes by about 4 minutes. Moving the older
releases' rebuilds to ``make signoff`` saved their share, but the proof of
the routed netlist against the RTL now takes 917 s of the run, against
about 9 minutes for release 1.1's changed netlist, and it stays in CI as the
one check of the final netlist's function there.

Not run
=======

The kit's extra DRC rules (density) were not run on release 1.3's layout,
as for every release of this size. The timing of the SRAM macros rests on
the kit's abstract model.
