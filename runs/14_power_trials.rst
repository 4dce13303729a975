===================================
Run 14: power trials of release 1.2
===================================

Release 1.2 is a new layout of revision 2 that must draw at most 196 mW in
the sign-off command's power check, 5% below release 1.1's 206.9 mW (run 13).
Each trial below is a full layout of release 1.2's flow, from synthesis to
the GDS, judged by the sign-off command's power check alone
(``signoff run signoff/kannur_gtd_lp.toml --only power``, about 5 minutes),
and grouped by ``scripts/power_breakdown.py``. Each layout took about two
minutes from synthesis to the GDS with 4 or 8 threads.

Trials
======

The table gives every trial in the order it was run. Setup and hold are the
flow's own figures after routing (``reports/route_timing.rpt``), on its
extraction, except where a sign-off figure is named.

==  ===============================================  ========  =======  =========  =========  ==========
No  Layout                                           Power     Clock    Registers  Setup      Kept
                                                     (mW)      tree     (mW)       / hold
                                                               (mW)                (ns)
==  ===============================================  ========  =======  =========  =========  ==========
1   Revision 2 RTL, release 1.1's flow settings      206.47    21.24    65.52      +0.411     baseline
    (commit 03d8c03)                                                               / +0.092
2   1 with a power weight in synthesis               205.13    -        65.77      +0.127     no
                                                                                   / +0.091
3   1 with the tree for power and sizing             201.45    16.86    -          +0.396     yes
    recovery (lp_cts at de958fc)                                                   / +0.097
4   Settings gates in the RTL, release 1.1's         200.00    20.67    -          -          yes
    tree (lp_rtl at 32fe0e4)
5   3 and 4 together (merge f3dde91)                 194.34    15.69    59.18      +0.247     yes
                                                                                   / +0.100
6   5 with the reset trees and the spare flops       195.50    16.55    59.20      +0.376     yes
    on the chains, spare gates on the pixel clock                                  / +0.083
    (commit adf526b)
7   6 with the spare gates clocked from the          194.73    15.82    59.27      +0.249     yes
    settings gates (commit 9d0145e)                                                / +0.087
8   7 with a power weight in synthesis               194.65    -        59.08      +0.298     no
                                                                                   / +0.089
==  ===============================================  ========  =======  =========  =========  ==========

Trial 5's layout went through a whole sign-off run (every check passed but
the record, which had no row yet): setup +0.165 ns and hold +0.085 ns at
sign-off, reset recovery among the setup paths.

Causes
======

The baseline (trial 1) draws as much as release 1.1, so a new layout alone
saves nothing. Trial 4 takes the clock pins of the constant registers off the
free-running trees, about 6.5 mW. Trial 3's tree drives every sink cluster
with ``sg13g2_buf_2`` and sizes the buffers above to a 0.15 ns slew at the
slow corner, about 5 mW, and the sizing recovery on paths with more than
0.4 ns of setup slack gives about 0.5 mW more. The two together (trial 5)
add up, to 194.34 mW.

Trial 6 adds 1.2 mW. Its 40 spare flops each have a clock gate of their own
so that they shift, and the gates hung on the free-running pixel clock: 40
gate clock pins scattered over the lanes, with their branches of the tree.
Trial 7 clocks each spare gate from the nearest settings gate of its lane
with room for a load. The settings gates open in shift, so the spares still
shift, and the clock tree group falls back to 15.8 mW.

A power weight in synthesis saves 1.3 mW of logic on the baseline but loses
0.28 ns of setup on the flow's extraction (trial 2), and on trial 7 it saves
only 0.08 mW, since the logic's saving is eaten by more repair buffers
(trial 8). It is left out.

The tree of trials 3 and 5 came from a series of tree builds judged at the
clock tree stage with the flow's typical-corner estimate. A slew aim of 0.175
or 0.25 ns in the tree builder left hold misses that repair did not mend, a
buffer list without ``sg13g2_buf_16`` grew the tree to 14 levels, a 50 um
cluster diameter drew more, and a higher skew limit changed nothing.
``sg13g2_buf_2`` leaves with the sizing pass were the best of those tried.

Release 1.2's layout is trial 7's. Hold cells were judged and left out
(Kannur-GTD specification, section 13.4).

Flow's own power report
=======================

``make power`` (8 threads, the workload run of the stage's netlist in the
simulator, the report of the layout tool on its activity) judged trial 7's
layout at each stage. The table gives its figures against the sign-off
command's power check of the same routed layout.

=============================  ============  ===========  =========
Stage                          Total (mW)    Clock tree   Registers
                                             (mW)         changed
                                                          (mW)
=============================  ============  ===========  =========
Placement, ideal clocks        183.19        none         57.17
Clock tree, placement wires    196.71        17.38        56.97
Routing, extracted             194.56        16.10        55.76
Sign-off power check           194.73        15.82        56.30
=============================  ============  ===========  =========

After routing the flow's figure lies 0.17 mW (0.09%) below the sign-off
command's. The SRAM outputs carry no activity in the flow's report, which
reads the read-data registers low (run 13), and the flow's extraction reads
the clock tree a little higher. At placement the tree is missing, and after
the tree the wires are placement estimates, which read the tree's switching
about 1.3 mW high.

Not run
=======

The flow's own report judged trial 7 and the placed layout of the first
gated RTL (189.5 mW without a clock tree), not every trial. The trials were
judged by the sign-off command's power check on their routed layouts
instead, which is the release's figure. Trial 4's figure comes from a
scratch build of its branch, not from a commit of main.
