======================================
Run 13: power breakdown of release 1.1
======================================

Release 1.1 draws 206.9 mW in the sign-off command's power check, on the
workload run at the typical corner with the routed netlist's activity. Its
source is sign-off run 12 of commit 74d9e43, whose per-instance table
(power/instances.tsv, 181,285 rows) belongs to the changed layout's final
DEF (build/kannur_gtd_rev2/eco/kannur_gtd.def of that build). This run
splits that table by group with ``scripts/power_breakdown.py`` and compares
it with the flow's own power report, ``make power``, on the same layout.
Both were run at commit fe4bf26 with 4 threads.

.. code-block:: text

   python3 scripts/power_breakdown.py SIGNOFF/power/instances.tsv BUILD/eco/kannur_gtd.def OUT
   make power RELEASE=1.1 STAGE=eco POWER_BUILD=BUILD THREADS=4

SIGNOFF and BUILD stand for build/signoff/kannur_gtd_rev2 and
build/kannur_gtd_rev2 of run 12's build.

Power by group
==============

The script traces the clock network from ``pix_clk`` and ``cfg_clk``
through buffers, inverters and clock gates to the clock pins, so clock tree
buffers are found by their wiring, not their names. Logic is counted by the
unit in its instance name. Cells without a unit in their name (repair
buffers, restructured logic) go to the one unit that their loads lead to,
and 6,103 cells (4.07 mW) were placed that way. The rest are other buffers
or other logic. The table gives the sign-off table by group.

=========================================  =========  ========  =========  =======  ======
Group                                      Instances  Internal  Switching  Total    Share
                                                      (mW)      (mW)       (mW)     (%)
=========================================  =========  ========  =========  =======  ======
SRAM macros                                       12    88.735      0.063   88.799    42.9
Clock tree buffers                             1,223    10.407     11.367   21.775    10.5
Clock gates                                        4     0.018      0.016    0.034     0.0
Registers, data changed                        5,750    48.812      8.184   57.000    27.5
Registers, changed rarely                        791     4.717      0.001    4.718     2.3
Registers, data constant                         753     4.290      0.000    4.291     2.1
Registers, clock pin off the clock nets           28     0.000      0.000    0.000     0.0
Logic, aligner                                18,226     3.645      5.868    9.516     4.6
Logic, gain                                    6,990     1.094      1.776    2.871     1.4
Logic, window                                  1,786     0.260      1.657    1.917     0.9
Logic, gradient and tolerance                 13,134     2.326      3.522    5.850     2.8
Logic, band compare                            9,973     1.899      3.661    5.561     2.7
Logic, line buffers                              249     0.062      0.130    0.192     0.1
Logic, lane outside its units                  2,141     0.332      1.111    1.443     0.7
Logic, sequencer                               1,776     0.014      0.030    0.044     0.0
Logic, input stage                               209     0.076      0.454    0.530     0.3
Logic, output stage                               99     0.003      0.002    0.005     0.0
Logic, spare cells                               282     0.015      0.042    0.057     0.0
Logic, other                                      18     0.002      0.002    0.004     0.0
Other buffers                                  2,657     0.174      1.385    1.559     0.8
Hold and delay cells                             553     0.462      0.280    0.742     0.4
Antenna, fill and tie cells                  114,631    -0.000      0.000    0.000     0.0
Total                                        181,285   167.344     39.549  206.908   100.0
=========================================  =========  ========  =========  =======  ======

Leakage is 0.015 mW in all and is left out of the table. The groups add up
to the table's total, which the script requires within 0.1%.

Registers
=========

A register is split by the switching power of its own output, which the
table gives from the run's activity. Zero means that the output never
toggled, so the register held its data for the whole run and drew power at
its clock pin alone. Changed rarely means more than zero and less than
10 nW, a few toggles in the run. The 28 registers whose clock pin is on no
net traced from the clock ports are the spare flops that the change left
clocked from a tie. Of the 7,322 registers, 1,544 clocked ones (9.01 mW) are
constant or change rarely. They draw 5.7 to 6.0 uW each on average, nearly
all at the clock pin, against 9.9 uW for a register whose data changes.

The register names with the most constant or rarely changing bits are
listed below, with the lane index dropped. None of their bits changes more
often. The settings copies in the lanes and the pixel-side settings of the
sequencer hold most of the 9.01 mW.

=============================================  ========  =====  ======  =====
Register                                       Constant  (mW)   Rarely  (mW)
=============================================  ========  =====  ======  =====
lane.u_gain.gain_e3                                 112  0.752      32  0.188
lane.u_gradient_tolerance.base_e9                    76  0.498      44  0.259
u_sequencer.u_pixel_settings.pending_settings        64  0.445      26  0.183
lane.u_gradient_tolerance.slope_e9                   68  0.447      28  0.167
lane.u_aligner.weight_upper_e5                       24  0.163      36  0.218
lane.u_aligner.weight_left_e4                        12  0.078      48  0.294
lane.u_aligner.weight_right_e4                       24  0.160      24  0.149
lane.u_aligner.weight_lower_e5                       12  0.077      36  0.224
u_sequencer.u_pixel_settings.tile_gain               28  0.195       8  0.050
u_sequencer.u_pixel_settings.descriptor              17  0.124      15  0.103
u_sequencer.u_pixel_settings.tile_base               19  0.137      11  0.071
u_sequencer.u_config_port.transfer_data              67  0.145      23  0.050
=============================================  ========  =====  ======  =====

By block, the pixel settings hold 300 such registers (2.08 mW), the
aligners 264 (1.68 mW), gradient and tolerance 252 (1.62 mW), the lanes
outside their units 204 (1.29 mW), the gain stages 156 (1.02 mW) and the
register port 246 (0.53 mW).

Clock tree
==========

The tree has 1,223 buffers and no inverter. Its cells are given below.

=============  =====  ==========
Cell           Count  Total (mW)
=============  =====  ==========
sg13g2_buf_2      57       0.432
sg13g2_buf_4     611       7.665
sg13g2_buf_8     450       8.984
sg13g2_buf_16    105       4.693
=============  =====  ==========

The 996 leaf buffers drive 2 to 8 sinks each, 7.3 on average, and 684 of
them drive 8. Each of the four lane clock gates drives a whole lane's
subtree, 1,565 to 1,586 registers. Most pixel registers sit seven buffers
below ``pix_clk`` (6,234 clock pins), 790 sit eight or nine below, and the
SRAM clocks four or five. The ``cfg_clk`` registers (270) sit three below.

The flow's own power report
===========================

``make power`` runs the workload test of the locked bench on the stage's
netlist in the simulator, in four states from X with the kit's cell and
SRAM models. A second top, ``tb/activity_dump.sv``, dumps the DUT to a
VCD to depth 2, which holds every cell pin and none of the bench's own
signals. OpenROAD then reads the layout's DEF, the typical-corner Liberty of
the cells and the SRAM, the SDC in mode func with propagated clocks, the
stage's extracted SPEF and the VCD, writes ``report_power``, a per-instance
table in the sign-off command's form and the pins left without activity,
and the breakdown script groups the table. The run times on release 1.1's
final layout are given below, from four runs on a machine shared with
other builds. The last run, at commit fe4bf26, took the longest.

================================  ==========  ========
Step                              Last (s)    All (s)
================================  ==========  ========
Simulation, 9,472 pixel cycles    61          48 to 68
VCD (2.7 GB) read                 413         303 to 436
Power report and table            55          52 to 57
Breakdown                         5           5
Whole target                      535         415 to 549
================================  ==========  ========

The four-state run takes about a minute, so no faster mode of the
simulator was needed. The VCD's read dominates, and the VCD is deleted
after it unless ``POWER_KEEP_VCD=1``. The reader annotated 242,673 pins,
every pin on a signal net and the ports, and the run covers the whole
workload (59,200 ns, the sign-off command's workload time).

The flow's table adds up to 206.913 mW (``report_power`` gives
206.910 mW) against the sign-off table's 206.908 mW, 0.005 mW apart. The
groups are compared below.

=========================================  ========  =======  =======
Group                                      Sign-off  Flow     Change
                                           (mW)      (mW)     (mW)
=========================================  ========  =======  =======
SRAM macros                                  88.799   88.738   -0.061
Clock tree buffers                           21.775   22.065   +0.291
Clock gates                                   0.034    0.035   +0.000
Registers, data changed                      57.000   56.470   -0.530
Registers, changed rarely                     4.718    5.174   +0.456
Registers, data constant                      4.291    3.821   -0.469
Logic, all units                             27.989   28.300   +0.310
Other buffers                                 1.559    1.565   +0.007
Hold and delay cells                          0.742    0.745   +0.003
Total                                       206.908  206.913   +0.005
=========================================  ========  =======  =======

Spare flops, antenna, fill and tie cells draw nothing in either table.

The totals agree because three differences of about 0.6 mW cancel.

- The power tool drops the VCD's activity at the SRAM data outputs, because
  the SRAM's Liberty has no register model from which its propagation
  starts. The 768 SRAM outputs and the D pins of the 360 read-data
  registers that they drive stay without activity, which
  ``no_activity.txt`` lists (1,128 pins). The SRAMs then show no switching
  power (0.063 mW in the sign-off table), and each read-data register
  (``rd_data_q``) draws about 2.1 uW less, 0.61 mW in all. Disabling the
  SRAMs' clock-to-output arcs did not bring the activity back.
- Logic and buffers switch about 2% more in the flow's report (the median
  over cells) at equal internal power, and the clock tree 0.29 mW more.
  Switching power follows the net capacitance alone at equal activity, so
  this points to the parasitics. The flow reads the layout tool's SPEF,
  and the sign-off command extracts its own.
- The flow's run starts from X in four states, and the power tool counts
  a change from X as half a toggle. 114 registers that never change after
  reset therefore show 0.04 to 0.35 nW and move from data constant to
  changed rarely (0.47 mW).

Apart from the register split and the SRAM read-data registers, every
group of the flow's report lies within 1.3% of the sign-off table's.

Release 1.2's placed layout
===========================

``make power STAGE=place`` of commit a3fa74d ran on the release 1.2 path,
whose layout was built with the flow of commit 03d8c03 (synthesis to
placement in 47 s). Placement is timed with the
activity of the synthesized netlist and placement parasitics, and its
clocks are ideal with a sink slew of 0.047 ns, the median register clock
slew of release 1.1's tree at the typical corner. It gave 189.5 mW in
353 s: SRAMs 88.74 mW, registers 66.26 mW and logic 28.78 mW, close to the
routed figures of release 1.1, clock gates 4.00 mW, and no clock tree.

The first tries at placement went wrong, and the script now guards
against each cause. With propagated clocks, the unbuffered clock nets'
slews of about 20 ns entered every clock pin's energy (160.5 mW in all).
With ideal clocks the energies took the ideal slew, but the power tool
caps a pin's toggle rate at one over its timing slew, so the clock pins
still toggled at about a quarter of the clock rate (88.3 mW). The clock
pins now also get the ideal slew as an annotation. The tie cells that the
layout added are not in the simulated netlist, and the kit's Liberty gives
their outputs no function, so they got the default input activity
(0.23 mW). Tie outputs are now set constant.

Self-test
=========

``make check-selftest`` now ends with ``make power-selftest``. Both passed
at commit fe4bf26, check-selftest in 279 s and power-selftest in about
5 s of it. The power self-test writes a small layout with its power table,
fifteen broken copies of them and a netlist that does not compile. It
passes when each of its twenty cases fails with its message, the
breakdown script with one line.

.. code-block:: text

   power-selftest: good: power_breakdown: PASS, 12 instances, 0.114 mW, report in build/checks_lp/power_faults/good
   power-selftest: empty: power_breakdown: FAIL power table build/checks_lp/power_faults/empty.tsv is empty
   power-selftest: wrong_header: power_breakdown: FAIL power table ... has the header instance/cell/internal_w/dynamic_w/leakage_w/total_w, expected instance/cell/internal_w/switching_w/leakage_w/total_w
   power-selftest: truncated_row: power_breakdown: FAIL power table ... line 6 has 4 fields, expected 6
   power-selftest: nan_value: power_breakdown: FAIL power table ... line 8 has a value that is not finite
   power-selftest: extra_instance: power_breakdown: FAIL 1 instances of the table are not in the DEF, first stray_buffer
   power-selftest: sums_open: power_breakdown: FAIL groups add up to 0.0308 mW, the table to 0.0000 mW
   power-selftest: def_connection: power_breakdown: FAIL DEF ... line 32: connection of net gated_clk does not parse
   power-selftest: simulation_fails: power: FAIL in simulate

The other cases are a missing table, a header alone, a word among the
values, a repeated row, a component missing from the table, another cell
in the DEF, a missing, truncated and miscounted DEF, a clock port without a
net, a stage the target does not know and a missing netlist. Sums that do
not close cannot come from a well-formed table, because every instance
falls in exactly one group, so that case uses values of 1e20 W that cancel
in floating point. The scope check of ``flow/report_power.tcl`` was run
once by hand with a scope that is not in the VCD and failed after 73 s:

.. code-block:: text

   report_power: FAIL activity on 0 of 242076 pins, so kannur_gtd_tb/no_such_scope is not the netlist's scope in .../eco.vcd

Not run
=======

``make power`` was not run at the clock tree and routing stages, because
no release 1.2 layout has them yet. Release 1.1 has no placed or clock tree
stage of its own. The SRAM output activity remains missing from the flow's
report. The failure of a workload run without BENCH PASS and of a power
report without a total were not provoked.
