=====================================================
Run 21: first synthesis and layout of kannur_gtd_2l
=====================================================

This run takes the two-lane derivative from its first RTL (commit 1203de7)
through synthesis, the outline, the floorplan, placement, the clock tree,
routing and the ECO stage to the GDS, and runs the whole sign-off command
on it. The flow is that of commit 8371220 (``make BLOCK=kannur_gtd_2l
THREADS=8``), with the derivative's settings in blocks/kannur_gtd_2l/. It
reached the GDS on its first build, and the sign-off command passed every
check but the record, which needs a first recorded run.

Synthesis and outline
=====================

Synthesis at the whole period (no aim below it, medium effort) gave 28,949
cells, 4,022 of them flops, and met 6.25 ns by its own estimate with
0.09 ns to spare. The latest path ran from lane 1's tolerance to its score
register. The outline follows from this netlist by the rule of the frozen
outline, as the Kannur-GTD specification sets out in section 15.5: the
sum of the cells at their scan twins' area (494,535 um2) and the six
macros (577,600 um2) fills 62.08% of the core of a 1,720.0 x 1,075.0 um
die. The outline has been held from then on. The sign-off command counts
28,943 cells in the synthesized netlist by its own rule, against the 28,949
of the synthesis log.

Floorplan
=========

.. image:: layout_2l.png

The picture shows the final layout, north up. Each lane owns half of the
die, lane 0 to the west. Its three macros lie flat in a stack centred in
its half: aligned row 1 at the south core edge with its pins facing north,
aligned row 2 above a shared channel of 93.61 um with its pins facing
south, and the previous golden row back to back on row 2 with its pins
facing the logic band. Row 1's read-data registers feed row 2's write data
across the channel, and the previous golden macro sits next to the golden
input registers and the aligner. The 157 um gap between the stacks and the
strips beside them carry the channels' other wires north. The pins are on
the north edge over the middle 1.2 mm and on the west edge level with the
logic band.

The first placement stopped on the read-data register check: the flow held
each register beside its macro's east or west edge, which a flat macro
does not have, and one register landed 215 um from its pin. The flow now
holds it in the first row clear of the halo, centred on its pin, and every
``B_DOUT`` load then lay within 7.7 um of its pin.

Results
=======

The table gives the flow's figures at each stage, setup and hold in mode
func with the margins of the repair.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Notes
   * - Placement, ideal clocks
     - +0.186
     - -
     - 65.1% utilization after legalization, 36,069 placed cells
   * - Clock tree
     - +0.376
     - +0.100
     - ``pix_clk`` skew 0.163 ns in the tree builder's estimate
   * - Routing, extracted
     - +0.297
     - +0.096
     - 0 router violations, 0 antenna violations after one repair
   * - ECO stage
     - +0.297
     - +0.096
     - Nothing to do in either mode

The sign-off command (``signoff run signoff/kannur_gtd_2l.toml``, 800 s)
passed 31 checks and failed the record alone, because runs/signoff.csv had
no row for the block yet. Its figures are given below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Setup, slow corner
     - +0.295 ns, lane 0 ``u_window.left_e8[23]`` to
       ``u_gradient_tolerance.half_magnitude_e9[32]``
   * - Hold, fast corner
     - +0.090 ns, lane 1 ``col_e4[0]`` to the aligned-row-2 macro's address
   * - Recovery of the pixel reset, slow corner
     - +4.054 ns, at lane 1's ``u_aligner.weight_upper_e5[0]``
   * - Clock skew, port skew
     - 0.224 ns, 0.122 ns; the tree holds no deliberate offset
   * - ``pix_clk`` insertion, slow, typical and fast corners
     - 1.645, 1.038 and 0.686 ns
   * - Macro clock lead over the read-data registers, slow corner
     - 0.358 to 0.527 ns (flow's clock report)
   * - Workload power at 160 MHz
     - 97.85 mW: macros 44.45, registers 29.96, combinational 15.52,
       clock tree 7.93
   * - Static IR drop
     - 0.08% (0.96 mV)
   * - Wire length, vias
     - 1.71 m, 254,583
   * - Mutants
     - 86.7% and 95% of the control draw; survivors 2, 13, 15, 25 and 99
   * - DRC, LVS, antennas
     - Clean

The project's power run (``make BLOCK=kannur_gtd_2l power STAGE=eco``,
scripts/power_breakdown.py) on the same layout and the workload run's
activity gives 97.825 mW, split by group as the table below shows.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Group
     - mW
     - Share
   * - SRAM macros (6)
     - 44.412
     - 45.4%
   * - Registers whose data changed (2,912)
     - 27.878
     - 28.5%
   * - Clock tree buffers (873) and clock gates (149)
     - 8.069
     - 8.3%
   * - Aligner logic
     - 4.810
     - 4.9%
   * - Gradient and tolerance logic
     - 3.057
     - 3.1%
   * - Band compare logic
     - 2.965
     - 3.0%
   * - Registers changed rarely or held (1,130)
     - 1.784
     - 1.8%
   * - Gain, window, line buffer, lane, sequencer, input and output logic
     - 3.573
     - 3.7%
   * - Other buffers, hold and delay cells
     - 1.278
     - 1.3%

The project's stage report (``check-stages`` on the final layout) gives
every arithmetic stage 80.9 to 86.1% of the period, the worst at edge 9
(lane 0's window to its Sobel magnitude), and a largest datapath fanout of
21, against the limit of 24.

The project's routed checks passed on the same layout: grid current at
2.3% of the limit at most (Via4 and TopVia1), nothing on TopMetal2, clock
slew 0.175 ns at most against 0.20 ns, the four-state and scan shift
simulations. The read-back of the views in a stand-in top agrees with the
block within 5 ps on every data port but ``cfg_addr``, which reads up to
7.6 ps less setup slack through the model at the slow corner and 6.5 ps at
the fast one, the safe side for the chip. This misses the aim of 5 ps and
is listed as open. The bound of the reset inputs cannot be represented in a
timing model, as in the four-lane block.

What this run did not check: the kit's extra DRC rules (run 22) and a
build from a clean checkout (run 23).
