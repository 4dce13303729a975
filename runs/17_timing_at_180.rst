===================================================
Run 17: release 1.2 at 5.556 ns, before any change
===================================================

This run builds release 1.2's RTL and layout flow with the pixel clock at
5.556 ns (180 MHz) and nothing else changed, and times the routed layout by
pipeline edge. It is the analysis that every change of release 1.3 cites.

The build is commit e1835e7, where the constraints take the pixel period
from ``PIX_PERIOD_NS`` and make's release 1.3 sets it to 5.556 ns, with the
RTL of release 1.2 and its flow:

.. code-block:: text

   FLOW_GLOBAL_FLOOR=-5 make RELEASE=1.3 THREADS=8 route
   make RELEASE=1.3 edges STAGE=route

Synthesis timed the new period (medium effort, 57,473 cells). The route
stage stops where the global routes miss setup by more than 0.15 ns, and
they missed by 0.302 ns, so ``FLOW_GLOBAL_FLOOR`` let this one run go on to
detailed routing, for the record. The ECO stage was not run. The edge table
is ``make edges`` (``flow/report_edges.tcl``, commit cfc8d7b) on the routed
layout, mode func, slow corner, extracted parasitics, and the whole report
is committed beside this record as ``17_edges_route.txt``.

Result
======

The routed layout misses setup by 0.267 ns (TNS -62.07 ns) at 5.556 ns. Of
17,229 timed endpoints 399 fail: 357 SRAM read-data registers and 42 in two
arithmetic stages. Hold, the ports, the settings paths, the SRAM inputs and
the reset recovery all pass.

======================================  ==========================
Figure (run 17)                         Value
======================================  ==========================
Setup, slow corner (flow's timing)      -0.267 ns, TNS -62.07 ns
Failing endpoints                       399 of 17,229
Hold, both corners                      +0.098 ns
Global routes, setup                    -0.302 ns
Router violations                       0
Standard-cell area                      1.043 mm2 (release 1.2: 1.035)
Workload power (sign-off power check)   218.87 mW at 5.556 ns
Datapath fanout (project check)         30, over the limit of 24
======================================  ==========================

The failing endpoints fall into four groups. The first three rows of the
edge table carry 42 endpoints, the SRAM read rows the other 357.

.. list-table:: Failing groups
   :header-rows: 1

   * - Group
     - Worst slack (ns)
     - Failing / endpoints
     - Worst path
   * - SRAM read, aligned row 1 macros
     - -0.267
     - 120 / 120
     - lane 3, B_CLK to ``rd_data_q[28]``
   * - SRAM read, previous-golden macros
     - -0.248
     - 117 / 120
     - lane 3, B_CLK to ``rd_data_q[4]``
   * - SRAM read, aligned row 2 macros
     - -0.238
     - 120 / 120
     - lane 1, B_CLK to ``rd_data_q[12]``
   * - Stage 11, tolerance to score
     - -0.262
     - 14 / 33
     - lane 0, ``tolerance_e10[1]`` to ``score_e11[4]``
   * - Stage 11, band to score
     - -0.175
     - 5 / 11
     - lane 3, ``over_maximum_e10`` to ``score_e11[2]``
   * - Stage 9, Sobel magnitude
     - -0.143
     - 23 / 144
     - lane 0, ``right_e8[0]`` to ``half_magnitude_e9[10]``

Pipeline edges
==============

The table gives the worst path of each pipeline edge, worst first, with the
lanes folded. Times are in ns. Skew is the capture latency less the launch
latency, with the reconvergence credit (CRPR) that the check gives, in
parentheses, already counted. Drive 1 is the share of the path's cells of
drive strength 1.

.. list-table::
   :header-rows: 1

   * - Launch
     - Capture
     - Lane
     - Slack
     - Failing / endpoints
     - Cells / depth
     - Cell / wire delay
     - Launch delay
     - Setup
     - Skew (CRPR)
     - Drive 1
   * - u_gradient_tolerance e10
     - u_band_compare e11
     - 0
     - -0.262
     - 14 / 33
     - 36 / 27
     - 4.839 / 0.015
     - 0.450
     - 0.342
     - +0.018 (0.067)
     - 94%
   * - u_band_compare e10
     - u_band_compare e11
     - 3
     - -0.175
     - 5 / 11
     - 31 / 24
     - 4.755 / 0.012
     - 0.380
     - 0.345
     - -0.049 (0.083)
     - 100%
   * - u_window e8
     - u_gradient_tolerance e9
     - 0
     - -0.143
     - 23 / 144
     - 30 / 28
     - 4.661 / 0.003
     - 0.472
     - 0.330
     - -0.042 (0.104)
     - 93%
   * - u_aligner e5
     - u_aligner e6
     - 0
     - +0.025
     - 0 / 120
     - 27 / 21
     - 4.462 / 0.006
     - 0.478
     - 0.334
     - -0.060 (0.086)
     - 89%
   * - u_window e8
     - u_band_compare e9
     - 2
     - +0.196
     - 0 / 240
     - 28 / 20
     - 4.368 / 0.002
     - 0.405
     - 0.360
     - -0.036 (0.111)
     - 89%
   * - u_aligner e4
     - u_aligner e5
     - 1
     - +0.215
     - 0 / 336
     - 20 / 19
     - 4.118 / 0.002
     - 0.481
     - 0.345
     - -0.205 (0.068)
     - 95%
   * - lane e3
     - u_gain e4
     - 2
     - +0.235
     - 0 / 115
     - 23 / 20
     - 4.337 / 0.002
     - 0.435
     - 0.335
     - -0.023 (0.134)
     - 100%
   * - u_gradient_tolerance e9
     - u_gradient_tolerance e10
     - 2
     - +0.373
     - 0 / 120
     - 24 / 21
     - 4.172 / 0.003
     - 0.476
     - 0.360
     - +0.018 (0.111)
     - 100%
   * - u_gain e3
     - u_gain e4
     - 0
     - +0.392
     - 0 / 5
     - 27 / 24
     - 4.238 / 0.003
     - 0.461
     - 0.332
     - +0.059 (0.086)
     - 96%
   * - lane e9
     - u_band_compare e10
     - 2
     - +1.509
     - 0 / 222
     - 18 / 15
     - 3.080 / 0.002
     - 0.390
     - 0.342
     - -0.043 (0.113)
     - 100%

Every other pipeline edge has 1.7 ns or more. The three failing edges are
cell delay: 30 to 36 cells in a row, nearly all of drive strength 1, in
chains of NAND, AOI and XOR cells that carry the sums of the Sobel stage,
the tolerance subtraction and the score's comparisons. Wire delay is under
0.02 ns on each, and the skew against them is within 0.06 ns either way, so
neither the floorplan nor the tree is their cause. Synthesis aimed at the
whole period and met it in its own estimate, and placement, the tree's skew
and the 5% derates took the rest.

SRAM read paths
===============

Every macro is read in every cycle, so each read path has one period from
the macro's clock to its read-data register: 5.560 ns of derated access,
about 0.32 ns of register setup and 0.19 ns of uncertainty. The macro's
clock must therefore lead its registers by about 0.52 ns as the setup check
credits it. The tree gives 0.24 to 0.42 ns.

.. list-table:: SRAM read paths
   :header-rows: 1

   * - Macros
     - Lane
     - Slack
     - Failing / endpoints
     - Access (launch delay)
     - Setup
     - SRAM clock / register clock
     - Credited lead (CRPR)
   * - aligned row 1
     - 3
     - -0.267
     - 120 / 120
     - 5.560
     - 0.314
     - 1.219 / 1.375
     - 0.240 (0.084)
   * - previous golden
     - 3
     - -0.248
     - 117 / 120
     - 5.558
     - 0.319
     - 1.211 / 1.371
     - 0.262 (0.102)
   * - aligned row 2
     - 1
     - -0.238
     - 120 / 120
     - 5.560
     - 0.314
     - 1.225 / 1.393
     - 0.271 (0.102)

Each macro's lead is given below at the slow corner as the flow's clock
report counts it (late arrivals on both sides) and as its worst read path
is credited, and at the fast corner as the flow's report counts it. The
table's figure exceeds the credit by 0.05 to 0.07 ns.

=========================  ==========  ===============  ==========
Macro                      Slow lead   Slow, credited   Fast lead
=========================  ==========  ===============  ==========
lane 0, aligned row 1      0.382       0.323            0.161
lane 0, aligned row 2      0.382       0.324            0.157
lane 0, previous golden    0.359       0.284            0.136
lane 1, aligned row 1      0.328       0.282            0.139
lane 1, aligned row 2      0.315       0.271            0.135
lane 1, previous golden    0.482       0.419            0.204
lane 2, aligned row 1      0.399       0.346            0.168
lane 2, aligned row 2      0.397       0.344            0.166
lane 2, previous golden    0.355       0.306            0.145
lane 3, aligned row 1      0.301       0.240            0.113
lane 3, aligned row 2      0.431       0.372            0.172
lane 3, previous golden    0.305       0.262            0.136
=========================  ==========  ===============  ==========

SRAM inputs, ports and settings
===============================

The SRAM inputs pay for any lead. Their worst paths have 1.659 ns (the
previous-golden macros' enable from the stream tracker) and 1.928 ns (their
address), with setup times of 0.59 ns on the enable. A lead of 0.6 ns or
more is therefore affordable there, and it also widens their hold margin.

.. list-table:: SRAM input, port and settings paths, worst of each class
   :header-rows: 1

   * - Class
     - Worst path
     - Slack
     - Cells / depth
     - Skew (CRPR)
   * - SRAM enable
     - ``beat_valid`` to the previous-golden macro's enable
     - +1.659
     - 7 / 0
     - -0.517 (0.026)
   * - SRAM address
     - ``beat_col[1]`` to the previous-golden macro's address
     - +1.928
     - 7 / 0
     - -0.522 (0.026)
   * - SRAM write data
     - ``aligned_e6[20]`` to the aligned row 1 macro
     - +3.057
     - 3 / 0
     - -0.450 (0.067)
   * - Input port
     - ``gold_tuser[0]`` to a descriptor clock gate
     - +0.617
     - 4 / 2
     - -0.580 (0)
   * - Input port, stream data
     - ``gold_tdata[92]`` to ``gold_data_e0``
     - +1.354
     - 1 / 0
     - -0.284 (0)
   * - Register port
     - ``cfg_addr[5]`` to ``cfg_rdata[0]``
     - +6.920
     - 11 / 7
     - -0.085 (0)
   * - Settings
     - pixel settings to the gradient's ``base_e9``
     - +3.036
     - 1 / 0
     - -0.205 (0.026)

The port budgets are the specification's nanoseconds, not shares of the
period, so the ports keep their release 1.2 margins less the skew change.
Outputs (not in the table) have 1.4 ns or more.

Clock trees, hold, stages and power
===================================

The pixel clock tree is release 1.2's power tree: 1,600 ``sg13g2_buf_2``
leaves and 195 clock gates over 9 levels, register latency 1.377 to
1.695 ns at the slow corner (skew 0.318 ns), sink slew 0.149 ns. The
configuration clock's tree has latency 0.630 to 0.742 ns.

Hold passes with +0.098 ns (``gold_data_e0[23]`` from its input port, fast
corner). The SRAM data inputs hold by 0.271 ns at the slow corner.

The stage check's delays at 5.556 ns are all above half the period:
stage 4 85.9%, 5 82.8%, 6 89.0%, 9 92.5%, 10 83.7%, 11 95.5%. Its fanout
check fails: with synthesis at 5.556 ns, the slope registers of the
gradient tolerance (``slope_e9``) drive up to 30 datapath inputs through
buffers, against the limit of 24 (24 register outputs listed, all
``slope_e9`` bits, and 14 more over the limit).

Workload power is 218.87 mW in the sign-off command's power check (its
workload run at 5.556 ns, on this routed layout with its netlist standing
in as final, ``--only power``). Scaled from release 1.2's 194.2 mW by
180/160 that would be 218.5 mW.

==================================  ==========  =======
Group (power check, run 17)         mW          Share
==================================  ==========  =======
SRAM macros                         99.88       45.6%
Registers                           66.53       30.4%
Logic                               31.61       14.4%
Clock tree buffers and gates        18.24        8.3%
Other buffers, hold and delay        2.60        1.2%
Total                               218.87
==================================  ==========  =======

Levers
======

The table points to three changes, in order of cost.

1. SRAM clocks. The read paths need about 0.27 ns more lead than the tree
   gives, and the SRAM inputs can pay for it. The flow hangs each macro's
   clock buffer above its read-data registers' leaves until it leads them
   by an aim, 0.3 ns so far. An aim of 0.62 ns in the flow's own arrivals
   covers the 0.52 ns that the check credits with the 0.05 to 0.08 ns by
   which the two differ. No delay is added to the tree.
2. Synthesis for the new period. The three failing stages are long chains
   of small cells that synthesis met in its own estimate, so it must aim
   below the period to leave room for placement, skew and derates, with
   more effort spent on the structure of the sums. The fanout miss on
   ``slope_e9`` is a structure of the same synthesis and is checked again
   with it.
3. RTL rebalancing of stages 9 and 11 only if the two changes above leave
   them failing.

The floorplan stays, since no failing path has more than 0.02 ns of wire.

Not run
=======

The ECO stage, the GDS and the sign-off command's other checks were not
run on this layout. The power figure uses the routed layout in place of the
ECO stage's.
