============================
Kannur-GTD integration notes
============================

.. sectnum::
   :depth: 2

Block
=====

Description
-----------

Kannur-GTD is delivered to the chip as a flat hard block on IHP SG13G2. These
notes describe release 1.2, a new layout of revision 2 of the function (ID
register 0x4754_4402) built for lower power. The block holds the twelve
``RM_IHPSG13_2P_256x32_c2_bm_bist`` line-buffer macros and runs on two
asynchronous clocks, ``pix_clk`` at 160 MHz and ``cfg_clk`` at 50 MHz. Its
function, ports and registers are defined in the Kannur-GTD specification and
the Kannur-GTD interface.

Release 1.2 is synthesized from the RTL in ``rtl/`` and placed and routed
anew, inside the outline, pin positions, macro row and power grid of releases
1.0 and 1.1. Its RTL loads the settings registers through clock gates and
holds revision 2's full-scale registers as ordinary registers, and its flow
builds the clock tree for power and the two reset trees. Synthesis gives
56,821 cells (run 16), and the equivalence checks of the sign-off prove the
final layout equal to that netlist. The twelve testbench runs pass unchanged,
with a latency of 16 cycles and 4 pixels a cycle. The low byte of the ID
register is the revision of the function, which releases 1.1 and 1.2 share,
so a layout is identified by its release, its views and these notes.

Releases
--------

Three releases build from the head of the repository, as the table below
shows.

.. list-table::
   :header-rows: 1
   :widths: 9 17 24 17 18 15

   * - Release
     - Function
     - Layout
     - Build folder
     - Sign-off configuration
     - Views
   * - 1.0
     - Revision 1, ID 0x4754_4401
     - Signed off in run 10
     - ``build/kannur_gtd``
     - ``signoff/kannur_gtd.toml``
     - ``releases/1.0/views``
   * - 1.1
     - Revision 2, ID 0x4754_4402
     - Release 1.0's final layout changed in the metal and via layers
       alone, signed off in run 12
     - ``build/kannur_gtd_rev2``
     - ``signoff/kannur_gtd_rev2.toml`` (``kannur_gtd-rev2``)
     - ``releases/1.1/views``
   * - 1.2
     - Revision 2, ID 0x4754_4402
     - New layout for power, signed off in run 16
     - ``build/kannur_gtd_lp``
     - ``signoff/kannur_gtd_lp.toml`` (``kannur_gtd-lp``)
     - ``views/``

The Makefile selects the release with ``RELEASE``, and release 1.2 is the
default. The targets of the three releases are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Target
     - Action
   * - ``make signoff``
     - Release 1.2. Builds the layout from synthesis to the GDS and the
       hand-off views, then runs the sign-off command with
       ``signoff/kannur_gtd_lp.toml``, the project's routed checks,
       ``make check-start`` and ``make check-change``
   * - ``make signoff-1.1``
     - ``make RELEASE=1.1 signoff``. Builds release 1.0's layout as the
       start, the metal-only change, the ECO stage, the GDS and the views,
       then runs the sign-off command with ``signoff/kannur_gtd_rev2.toml``,
       the routed checks, ``make check-start`` and ``make check-change``
   * - ``make signoff-1.0``
     - ``make RELEASE=1.0 signoff``, release 1.0 as it was signed off. Runs
       the sign-off command with ``signoff/kannur_gtd.toml`` and the design
       description ``releases/1.0/design.json``, the routed checks and
       ``make check-start``
   * - ``make check-start``
     - Builds release 1.0 to GDS and compares the sha256 of its final DEF
       and GDS with ``releases/1.0/layout.sha256``, the sums that run 10
       recorded (DEF 0aada86a..., GDS 3c7c071f...)
   * - ``make check-change``
     - Builds release 1.1's changed layout and GDS and compares their sha256
       with ``releases/1.1/layout.sha256``, the sums that run 12 recorded
       (changed DEF d73753ff..., GDS ede44ea7...)
   * - ``make RELEASE=1.0 TARGET``, ``make RELEASE=1.1 TARGET``
     - Any stage or target of the older release, in its own build folder

Releases 1.0 and 1.1 build from committed files under ``releases/``, never
from copies kept by hand or from the repository's history.
``releases/1.1`` holds release 1.1's design description, RTL file list,
views and planted fault, and copies of the eight RTL files that release 1.2
changed. ``releases/1.0`` holds release 1.0's design description, file list,
views and bench vectors, and its own ``gtd_config_port.sv`` and
``gtd_band_compare.sv``. It reads the other files that it shares with release
1.1 from ``releases/1.1/rtl``, so each file is kept once. The rest of the
RTL, the testbench, the constraints and the layout flow are shared by all
three releases, and the settings that only release 1.2 uses are selected by
``RELEASE``.

One flow, one testbench and one set of constraints thus serve every release.
A change to a shared file must leave the layouts of releases 1.0 and 1.1
byte-identical, and ``make check-start`` and ``make check-change`` show this
against the sums of their release runs. Both passed in run 16.

What changes for the chip
-------------------------

Release 1.2 keeps everything that the chip's floorplan and wiring depend on.
The outline, the pin positions and their order, the supply pins and straps,
the feed points, the layers, the port budgets and the test modes are those of
releases 1.0 and 1.1. The final DEF of run 16 has the same die area, rows,
routing tracks, macro placements, pins and supply nets as release 1.1's,
line for line. The items that differ from release 1.1 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Release 1.2
   * - Layout and abstract
     - New placement and routing. The abstract keeps release 1.1's outline,
       signal pins and supply pins, and its obstructions and the antenna
       figures of its pins differ.
   * - Netlists
     - New netlists of 68,588 standard cells (release 1.1 69,837), with the
       settings clock gates, the reset trees and the new clock tree.
   * - Timing models
     - New models. At zero input slew the insertion delay of ``pix_clk``
       is 1.560 ns at the slow corner and 0.683 ns at the fast corner
       (release 1.1 1.540 and 0.668 ns), and that of ``cfg_clk`` 0.681 and
       0.304 ns (0.446 and 0.208 ns). The largest change of an input
       capacitance is at ``pix_clk``, 117.3 fF at the slow corner against
       76.4 fF.
   * - Parasitics
     - New SPEF files from the new routing.
   * - Current
     - 194.2 mW, 162 mA at 1.2 V in the workload run (release 1.1 206.9 mW,
       172 mA), section 6.3.
   * - Scan
     - Every flop is on a chain, the 40 spare flops included. The chains
       hold 270 and 1,009 or 1,010 flops (section 5.2), so test patterns
       must be generated again from the new netlist.
   * - Resets
     - Each synchronized reset is distributed by a buffer tree built in the
       flow (section 5.1). The reset pins and their bounds are unchanged.

The chip's clock tree must be balanced again against the new insertion
delays (section 4), and a chip-level timing run must read the new models
or the new netlist and parasitics.

Sources of the figures
----------------------

Every measured figure in these notes comes from run 16, the release run of
release 1.2, unless it names another run or layout. Figures that rest on the
kit's abstract timing or power models of the SRAM macro are marked as
estimates. Release 1.1's and release 1.0's figures, given for comparison,
come from their release runs. The runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Run
     - What was run
     - Layout
   * - 16
     - ``make signoff`` on a clean clone of commit 9a86112, the release
       commit, with an empty build folder and an empty HOME. The target built
       the layout from
       synthesis to the GDS and the hand-off views, ran the whole sign-off
       command with the release 1.2 configuration, which ended SIGNOFF PASS
       (31 checks passed, record among them, and lock, frozen and levels not
       applicable), and ran the project's routed checks, ``make
       check-start`` and ``make check-change``. All of them passed, and the
       target ended with exit status 0 after 2,087 s. The release judgement
       of the same build (``signoff run signoff/kannur_gtd_lp.toml
       --release``) then ended SIGNOFF PASS with the same checks and
       figures, after 1,738 s. ``make signoff-1.0`` and ``make
       signoff-1.1`` in the same clone ended SIGNOFF PASS (31 and 32 checks,
       the frozen check among release 1.1's) with their routed checks and
       layout sums, and ``make handoff`` wrote the 11 views.
     - Release 1.2's final layout. Final DEF sha256 24d04fbb..., GDS
       62dbf0eb...
   * - 12
     - ``make signoff`` on a clean checkout of commit 74d9e43, release 1.1,
       which ended SIGNOFF PASS, and the sign-off command's release
       judgement of the same build.
     - Release 1.0's final layout changed in the metal and via layers.
       Changed DEF sha256 d73753ff..., GDS ede44ea7...
   * - 10
     - ``make signoff`` on a clean checkout of commit 4a24fc3, release 1.0,
       which ended SIGNOFF PASS.
     - Revision 1. Final DEF sha256 0aada86a..., GDS 3c7c071f...

The figures of run 16 are read from the sign-off command's timing, clock,
power and IR reports, from the final DEF, from the flow's reset report and
from the output of the project's routed checks (scan chains, grid current,
TopMetal2, stage balance and fanout). The arithmetic stages take 80.7% to
84.2% of the ``pix_clk`` period, and the largest datapath fanout is 23,
against the limit of 24. The read-back of release 1.2's views (section 9.6)
was not part of run 16 and was run on the same layout in the repository's
build folder. The layouts of releases 1.0 and 1.1, which these notes
compare with, were found unchanged by the ``make check-start`` and ``make
check-change`` of run 16. The release judgement leaves the kit's extra DRC
rules (section 7.1) out for a release of over 10,000 cells, and they have
not been run on release 1.2's layout.

Outline
=======

The outline below is taken from the final DEF of run 16. It is the outline
that was fixed at RTL freeze (specification, section 10). Release 1.2's
sign-off has no frozen check, because every standard cell is placed anew,
and the die, rows and macros were compared with release 1.1's final DEF
instead (section 1.3).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Value
     - Area
   * - Die, (0, 0) to (2,386.4, 1,491.5) um
     - 2,386.4 x 1,491.5 um
     - 3,559,316 um2
   * - Core rows, (20.16, 22.68) to (2,365.92, 1,466.64) um
     - 2,345.76 x 1,443.96 um
     - 3,387,184 um2
   * - Standard-cell rows
     - 382 rows of 3.78 um, sites of 0.48 um
     -
   * - Macros, lanes 0 to 3 west to east
     - 12, upright, flush with the core's south edge
     - 1,155,200 um2
   * - Standard cells after the ECO stage, fill aside
     - 68,588, with the macros 64.67% of the core
     - 1,035,231 um2

The origin is the die's lower-left corner and the LEF's origin (``FOREIGN
kannur_gtd 0 0``, ``SIZE 2386.4 BY 1491.5``). The stream pins are on the
north edge, so the block is placed in orientation R0 (N) with that edge
facing the stream hub. The routing tracks lie on grids from the origin, at a
pitch of 0.48 um in x and 0.42 um in y on Metal1 to Metal5, and of 2.28 um
with an offset of 1.64 um on TopMetal1.

Pins
====

North edge
----------

The 326 stream, descriptor and output pins lie on the north edge, in the
stream hub's order, within the middle 1.2 mm (x = W/2 - 600 um to
W/2 + 600 um, here 593.2 to 1,793.2 um). Each pin is a Metal2 rectangle of
0.2 x 0.72 um whose north edge lies on the die edge, centred on a Metal2
track. The pitch is 3.36 or 3.84 um, 3.69 um on average. The groups are
listed below, west to east, with the pin centres of run 16.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Pins, in order
     - Count
     - First x (um)
     - Last x (um)
   * - ``live_tdata[29:0]``, bit 0 first (lane 0)
     - 30
     - 593.76
     - 700.80
   * - ``gold_tdata[29:0]`` (lane 0)
     - 30
     - 704.64
     - 811.20
   * - ``live_tdata[59:30]`` (lane 1)
     - 30
     - 815.04
     - 922.08
   * - ``gold_tdata[59:30]`` (lane 1)
     - 30
     - 925.92
     - 1,032.48
   * - ``live_tdata[89:60]`` (lane 2)
     - 30
     - 1,036.32
     - 1,143.36
   * - ``gold_tdata[89:60]`` (lane 2)
     - 30
     - 1,146.72
     - 1,253.76
   * - ``live_tdata[119:90]`` (lane 3)
     - 30
     - 1,257.60
     - 1,364.16
   * - ``gold_tdata[119:90]`` (lane 3)
     - 30
     - 1,368.00
     - 1,475.04
   * - ``live_tvalid``, ``live_tuser[1:0]``, ``gold_tvalid``,
       ``gold_tuser[1:0]``
     - 6
     - 1,478.88
     - 1,497.12
   * - ``desc_valid``, ``desc_data[31:0]``
     - 33
     - 1,500.96
     - 1,618.56
   * - ``out_tdata[43:0]``, ``out_tvalid``, ``out_tuser[1:0]``
     - 47
     - 1,622.40
     - 1,791.84

Within each lane's 30 bits of a stream the channels follow the data format
of the interface (red, green and blue of the lane's pixel, bit 0 first).

West edge
---------

The 97 register port, clock, reset and scan pins lie on the west edge, level
with the logic band. Each pin is a Metal3 rectangle of 0.72 x 0.2 um whose
west edge lies on the die edge. The pitch is 7.14 um, or 6.72 um where a pin
is rounded to the 0.42 um track grid. The groups are listed below, north to
south, with the pin centres of run 16.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Pins, in order
     - Count
     - First y (um)
     - Last y (um)
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr[7:0]``, bit 0 first
     - 10
     - 1,446.48
     - 1,382.64
   * - ``cfg_wdata[31:0]``
     - 32
     - 1,375.92
     - 1,156.68
   * - ``pix_rst_n``, ``pix_clk``, ``cfg_clk``, ``cfg_rst_n``
     - 4
     - 1,149.54
     - 1,128.12
   * - ``cfg_ack``, ``cfg_rdata[31:0]``
     - 33
     - 1,121.40
     - 895.02
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 18
     - 887.88
     - 767.76

The south and east edges have no pins. The supply pins are described in
section 6.

Pin order file
--------------

``flow/pin_order.txt`` lists every signal pin bit on a line of its own, the
north pins west to east and then the west pins north to south. The floorplan
places the pins from it, ``make check-pins`` compares a placed or routed DEF
against it, and ``make handoff`` copies it beside the views. The pins of the
final DEF of release 1.0 follow the file in order and edge (``make
check-pins`` passed on it in run 10), and every north pin shape lies inside
the 1.2 mm window. The frozen check of run 12 found release 1.1's pins
unchanged from that layout, and the pins of run 16's final DEF equal release
1.1's.

Clocks
======

Both clocks enter on the west edge, next to each other in the middle of the
west pins, and are asynchronous to each other. No timing relationship
between them is needed at the chip. Every signal that crosses between them
is synchronized or held by a handshake inside the block, and those paths are
bounded there to one ``pix_clk`` period.

The table below gives the insertion delay, the arrival of the clock at the
clock pins of the domain's registers counted from the clock pin, midway
between its early and late values under the 5% derate and with extracted
parasitics. The skew is the spread of those arrivals. The port skew is the
largest offset of a port register's arrival from the mean of its domain, over
356 port registers of ``pix_clk`` and 131 of ``cfg_clk``. The arrivals are
taken from the timing reports of run 16 and the port skew from its clock
check, both in mode ``func``. Mode ``shift`` gives the same arrivals.

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 14 18 12 14

   * - Clock
     - Corner
     - Registers
     - Insertion delay, mean
     - Insertion delay, range
     - Skew
     - Port skew
   * - ``pix_clk``
     - Slow (1.08 V, 125 C)
     - 7,064
     - 1.662 ns
     - 1.419 to 1.766 ns
     - 0.347 ns
     - 0.118 ns
   * - ``pix_clk``
     - Fast (1.32 V, -40 C)
     - 7,064
     - 0.710 ns
     - 0.615 to 0.762 ns
     - 0.147 ns
     - 0.064 ns
   * - ``cfg_clk``
     - Slow (1.08 V, 125 C)
     - 270
     - 0.747 ns
     - 0.657 to 0.807 ns
     - 0.149 ns
     - 0.089 ns
   * - ``cfg_clk``
     - Fast (1.32 V, -40 C)
     - 270
     - 0.321 ns
     - 0.283 to 0.345 ns
     - 0.061 ns
     - 0.038 ns

The twelve macro clocks are left out, because each is taken from higher up
the tree on purpose, ahead of its read-data registers (specification,
section 8.5). The ``pix_clk`` registers include the 40 spare flops
(section 10.1).

Release 1.2's tree is built for power (specification, section 8.5). Every
sink cluster is driven by an ``sg13g2_buf_2``, the buffers above are sized
down to a slew of 0.15 ns at the slow corner, and the settings clock gates
(section 6.3) sit at the centre of their sinks. The tree trades insertion
delay and skew for power. At the slow corner 6,824 of the 7,064 ``pix_clk``
registers are clocked between 1.55 and 1.75 ns, and the earliest are the
pending settings registers of the pixel settings, behind their settings
gates. In release 1.1 (run 12) the mean at the slow corner was 1.620 ns and
the skew 0.213 ns, and the ``cfg_clk`` mean 0.519 ns.

The port budgets of section 8.1 are counted from the mean insertion delay of
each domain, not from the clock pin. The chip must therefore balance its
clock tree against that mean, at each corner, so that the block's clock pin
leads the chip's registers that exchange data with the block by the mean
insertion delay above. A clock tree builder is given that mean as the
insertion delay of the block's clock pin as a sink. The port skew lies inside
the block's share of each budget and needs nothing from the chip. The timing
models of section 9 include the insertion delay in every arc, so a
chip-level timing run with them needs no latency added at the block.

The chip must drive each clock at least as strongly as an ``sg13g2_buf_8``,
the driver that the block was timed with. In mode ``shift`` the tester drives
both clocks at 40 ns.

Resets and scan
===============

Resets
------

Each domain has its own active-low reset, asserted asynchronously at any
time and released through a two-flop synchronizer in its own domain. The
logic of a domain runs from the third rising edge of its clock after the
release, or from the fourth when the release falls within the
synchronizer's capture window. Each reset must be held for the minimum
length below while both clocks run, for the reasons given in the
specification, section 6.2.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Reset
     - Domain
     - Minimum assertion
     - Path bound from the pin, mode ``func``
   * - ``pix_rst_n``
     - ``pix_clk``
     - 16 periods (100 ns)
     - 6.25 ns
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - 4 periods (80 ns)
     - 20 ns

The two resets may be asserted alone or together, and released in either
order. The constraints bound every path from a reset pin to one period of
its domain, 40 ns in mode ``shift``, and check no hold on it. In test mode
(``test_mode`` high) the reset pins bypass the synchronizers, so the tester
controls the release directly.

Each synchronized reset reaches its flops through a buffer tree that the
layout flow builds after global placement, from one test-mode select beside
the synchronizer, with at most 8 loads a buffer (specification, section
6.2). Later repair keeps the tree's cells. The trees of release 1.2 are given
below, their sizes from the flow's reset report after routing and their
slacks from run 16.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 20 20 20

   * - Tree
     - Reset pins
     - Cells
     - Cells from the synchronizer to a pin
     - Recovery, slow corner
     - Removal, fast corner
   * - Pixel reset
     - 1,523
     - 306
     - 5 to 7
     - +3.621 ns
     - +0.438 ns
   * - Configuration reset
     - 172
     - 32
     - 4
     - +18.233 ns
     - +0.379 ns

In release 1.1 timing repair distributed the resets, and the worst recovery
slack of the pixel reset was +0.566 ns at the slow corner (run 12).

Scan hook-up
------------

Every flop of the block is a mux-D scan flop on one of eight chains, which
the layout flow stitches by location after the first global placement. Chain
k runs from ``scan_in[k]`` to ``scan_out[k]``. Chain 0 holds every
``cfg_clk`` flop, and chains 1 to 7 hold the ``pix_clk`` flops, cut into
seven vertical strips of equal count from west to east. Each chain stays
within one clock domain, so it needs no lockup latch, and no chain ends on
the first stage of a synchronizer (specification, section 7.2).

From release 1.2 on the chains hold every flop of the layout. Revision 2's
full-scale registers are ordinary registers of the RTL, and the 40 spare
flops are placed before stitching and stitched like the others, with their
data input tied low (section 10.1). The lengths below are those of the
project's scan shift simulation of run 16's final netlist, which shifted a
pattern through every chain and counted 7,334 flops in the layout, all on
the chains.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Chain
     - Clock
     - Flops
   * - 0
     - ``cfg_clk``
     - 270
   * - 1
     - ``pix_clk``
     - 1,009
   * - 2
     - ``pix_clk``
     - 1,009
   * - 3
     - ``pix_clk``
     - 1,009
   * - 4
     - ``pix_clk``
     - 1,009
   * - 5
     - ``pix_clk``
     - 1,009
   * - 6
     - ``pix_clk``
     - 1,009
   * - 7
     - ``pix_clk``
     - 1,010

The 7,334 flops are loaded in 1,010 shift cycles. Release 1.1's chains held
7,282 flops in chains of 270 and 1,001 or 1,002 (run 12), and its twelve
full-scale registers and 28 free spare flops were on no chain.

The two test pins select the mode as the table below shows. Only the two
modes are timed.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Pin
     - Mode ``func`` (operation)
     - Mode ``shift`` (scan shift)
   * - ``scan_en``
     - 0
     - 1
   * - ``test_mode``
     - 0
     - 1
   * - ``pix_clk``, ``cfg_clk``
     - 6.25 ns, 20 ns
     - 40 ns each
   * - ``scan_in[7:0]``
     - Not used
     - Chain inputs
   * - ``scan_out[7:0]``
     - Held low
     - Chain outputs

The chip must hold ``scan_en`` and ``test_mode`` at 0 in operation, because
the constraints, the timing models and the equivalence proofs of the block
all assume both low. With ``test_mode`` high the reset pins reach the flops
directly and every chain's output reaches its ``scan_out`` pin. With
``scan_en`` high every flop shifts and every clock gate passes the clock,
the lane gates, the settings gates and the spare flops' gates alike. The scan
inputs may be tied to either level in operation. The capture cycles of a
test pattern (``test_mode`` 1, ``scan_en`` 0) are not a timed mode.

In mode ``shift`` the constraints give every port 10 ns of input and output
delay (section 8.1). Each chain's ports are timed against the clock of its
flops, ``scan_in[0]`` and ``scan_out[0]`` against ``cfg_clk`` and the ports
of chains 1 to 7 against ``pix_clk``, all with setup and hold checks. The
worst slacks of the ports of chain 0 in run 16 are given below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Port, mode ``shift``
     - Setup, slow corner
     - Hold, fast corner
   * - ``scan_in[0]``
     - +28.646 ns
     - +0.222 ns
   * - ``scan_out[0]``
     - +29.170 ns
     - +0.178 ns

Supplies
========

Pins and straps
---------------

The block has one supply, VDD, and one ground, VSS, at 1.2 V nominal. Both
are pins on TopMetal1, formed by the block's own straps, which run north to
south over the full core height, as the table below shows for run 16. The
same straps cross the macros, and they are those of releases 1.0 and 1.1.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Net
     - Straps
     - Centres (x, um)
     - Extent (y, um)
   * - VSS
     - 62, 2.2 um wide
     - 29.61 + k 37.8, to 2,335.41
     - 22.46 to 1,467.27, 17 of them from 22.05
   * - VDD
     - 62, 2.2 um wide
     - 48.51 + k 37.8, to 2,354.31
     - 22.46 to 1,466.86
   * - VDD
     - 1, 2.2 um wide, in the macro band between lanes 0 and 1
     - 587.60
     - 22.46 to 730.17

Under TopMetal1 the block has its own grid: the Metal1 rails of the rows,
Metal5 straps every 75.6 um over the logic band and one Metal5 strap over
every Metal4 supply stripe of every macro. The macros' VDD and VDDARRAY pins
are both on VDD. The grid is described in the specification, section 8.6.

Feed points
-----------

The chip feeds the block from its TopMetal2 grid. Its TopMetal2 straps run
east to west, each net every 200 um and the two nets 100 um apart, and each
strap connects by TopVia2 to every TopMetal1 strap of its own net that it
crosses. The block was analysed with exactly these feed points, VDD at
y = 72.68 + k 200 um and VSS at y = 172.68 + k 200 um in block coordinates
(seven of each, 438 VDD and 434 VSS crossings). They are listed in the
``[power]`` section of ``signoff/kannur_gtd.common.toml``, which all three
releases share and which ``flow/power_sources.py`` writes from a routed
DEF. The list made from the final DEF of release 1.0 (run 10) is the same as
the one committed, and the supply nets of run 16's final DEF equal those of
releases 1.0 and 1.1. A chip grid at another pitch or offset must be
analysed again.

The block draws nothing on TopMetal2, so the layer is free for the chip over
the whole block. ``make check-topmetal2`` found no TopMetal2 shape in the GDS
of run 16.

Power and static drop
---------------------

The power below is the sign-off command's figure for the testbench's
workload run (``+test=workload``). That run streams one tile of 32 rows of
random texture at four pixels per cycle, with no gap between rows, and reads
the ``ID``, ``STATUS``, ``TILES`` and ``TAG`` registers while it streams. It
gives 8,192 valid beats in 9,472 ``pix_clk`` cycles (59.2 us), with
``pix_clk`` at 6.25 ns and ``cfg_clk`` at 20 ns. The activity of every pin
comes from a simulation of the routed netlist without cell delays, so glitch
power is not counted. The power is computed in mode ``func`` at the typical
corner (1.20 V, 25 C) with extracted parasitics, and averaged over the whole
run. The SRAM share rests on the kit's abstract power model of the macro, so
it is an estimate, and the total and the static drop include it.

Release 1.2 draws 194.2 mW, 6.1% less than release 1.1's 206.9 mW (run 12),
and meets the goal of at most 196 mW that its sign-off configuration sets.
The saving comes from the clock gates of the settings registers, the clock
tree built for power (section 4) and smaller cells on paths with more than
0.4 ns of setup slack after global routing (specification, section 13.3).
The power of each group of cells is compared with release 1.1's below, from
the specification, section 13.5. The breakdown script
(``scripts/power_breakdown.py``) gives the same figures from run 16's table
of instances.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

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

Every register that holds its value for a tile or longer loads through a
clock gate of its own (specification, section 7.3). The gate's enable is the
register's former load condition, and a gate drives at most 8 flops, so a
register is split into slices that share an enable. Every gate is an
``sg13g2_slgcp_1`` behind ``gtd_clock_gate``, with ``scan_en`` as its test
enable. A gate in front of registers with a reset also opens while its
domain's reset is asserted. The gates are listed below for the whole block.

.. list-table::
   :header-rows: 1
   :widths: 18 22 8 8 30 14

   * - Module
     - Registers
     - Flops
     - Gates
     - Enable
     - Clock
   * - ``gtd_gain``, four lanes
     - ``gain_e3``
     - 144
     - 24
     - ``tile_start_e2`` of the channel
     - Lane clock
   * - ``gtd_gradient_tolerance``, four lanes
     - ``base_e9``, ``slope_e9``
     - 216
     - 36
     - ``tile_start_e8`` of the channel
     - Lane clock
   * - ``gtd_aligner``, four lanes
     - ``weight_left_e4``, ``weight_right_e4``
     - 108
     - 24
     - ``offset_load_e3`` of the channel
     - Lane clock
   * - ``gtd_aligner``, four lanes
     - ``weight_upper_e5``, ``weight_lower_e5``
     - 108
     - 24
     - ``offset_load_e4`` of the channel
     - Lane clock
   * - ``gtd_lane``, four lanes
     - ``fx_e3``, ``fy_e3``
     - 32
     - 4
     - ``offset_load_e2``
     - Lane clock
   * - ``gtd_pixel_settings``
     - ``pending_settings``
     - 90
     - 12
     - A transfer arrives, or pixel reset
     - ``pix_clk``
   * - ``gtd_pixel_settings``
     - ``tile_gain``, ``tile_base``, ``tile_slope``
     - 90
     - 12
     - Tile accept, or pixel reset
     - ``pix_clk``
   * - ``gtd_pixel_settings``
     - ``descriptor``
     - 32
     - 4
     - ``desc_valid`` with the golden stream's tile start beat, or pixel
       reset
     - ``pix_clk``
   * - ``gtd_pixel_settings``
     - ``tile_count``, ``tile_tag``
     - 40
     - 5
     - Tile accept, or pixel reset
     - ``pix_clk``
   * - ``gtd_pixel_settings``
     - ``status_errors``, ``status_tiles``, ``status_tag``
     - 43
     - 6
     - Status launch
     - ``pix_clk``
   * - ``gtd_config_port``
     - ``staging_gain``
     - 36
     - 6
     - Write of ``GAIN_x`` for the channel, or configuration reset
     - ``cfg_clk``
   * - ``gtd_config_port``
     - ``staging_base``, ``staging_slope``
     - 54
     - 9
     - Write of ``TOL_x`` for the channel, or configuration reset
     - ``cfg_clk``
   * - ``gtd_config_port``
     - ``transfer_data``
     - 90
     - 12
     - Commit start
     - ``cfg_clk``
   * - ``gtd_config_port``
     - ``tiles_snapshot``, ``tag_snapshot``
     - 40
     - 5
     - Status capture, pixel domain in reset, or configuration reset
     - ``cfg_clk``

In all, 903 ``pix_clk`` flops sit behind 151 gates and 220 ``cfg_clk``
flops behind 32. With the four lane gates and the 40 gates of the spare flops
the layout holds 227 clock gates.

The two snapshots of the register port take their data on
``snapshot_load`` (``status_capture && !pixel_in_reset``) and load zero
otherwise. They selected on ``pixel_in_reset`` itself in the first sign-off
runs of release 1.2 (run 15), which found a datapath fanout of 45 at the
register port's pixel-running synchronizer, well over the limit given in
section 1.4.

The static drop was computed at that power from ideal sources at the feed
points of section 6.2. The limit is the specification's 2.5% per rail, and
the chip's own drop down to the feed points adds to these figures. The grid
current share comes from the project's grid current check (``make
check-current``) on the currents of run 16. The figures of run 16 are given
below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure (run 16)
     - Value
   * - Power, workload run, typical corner
     - 194.2 mW, 162 mA at 1.2 V
   * - SRAM macros
     - 88.8 mW (estimate)
   * - Clock trees, buffers and gates
     - 15.8 mW
   * - Static drop, VDD
     - 0.103% (1.24 mV)
   * - Static drop, VSS
     - 0.102% (1.23 mV)
   * - Grid current, largest share of the DC electromigration limit
     - 3.0%, in a Via4 cut of VSS

Release 1.1 (run 12) dropped 0.111% on VDD and 0.122% on VSS, with a largest
grid current share of 3.1%.

Layers
======

The layers are divided between the block and the chip as the table below
shows. The LEF carries the block's shapes on Metal1 to TopMetal1 as
obstructions and has none on TopMetal2.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Layer
     - Block
     - Chip over the block
   * - Metal1 to Metal4
     - Signals, standard-cell rails on Metal1, macro internals
     - Nothing
   * - Metal5
     - Signals and the block's Metal5 supply straps
     - Nothing
   * - TopMetal1
     - The block's supply straps, which are its supply pins
     - Nothing, but TopVia2 onto the straps of each net
   * - TopMetal2
     - Nothing
     - The chip's grid and wires

The signal pins are on Metal2 (north) and Metal3 (west), and the chip's
wires reach them from outside the outline.

Fill and density
----------------

The block carries no metal fill, and no fill keep-out is drawn in its LEF or
GDS. The chip's fill must enter the block's outline on Activ and on Metal1
to TopMetal2, because the kit's density rules judge the filled chip and the
block alone falls short of them. The chip's fill must keep the kit's
spacing to the block's shapes, as it does to its own.

The kit's extra DRC rules found no marker on the layout of commit e4051f7
or on release 1.0's layout, where the density rules ran with them (run 9).
On release 1.1's layout (GDS ede44ea7...) they ran again with the density
rules, with their own configuration, and found no extra-rule marker and the
same 48 minimum-density markers as on release 1.0's (run 12). Neither the
extra rules nor the density rules have been run on release 1.2's layout, and
the sign-off command checks no density. The table below gives the densities
of release 1.1's layout and the minimum-density rules that they miss. No
maximum-density or slit rule failed. Release 1.2's layout has new routing
and 1.3% less standard-cell area, and its densities have not been measured.

.. list-table::
   :header-rows: 1
   :widths: 18 22 20 40

   * - Layer
     - Density in the block
     - Kit's bounds
     - Rules missed before the chip's fill
   * - Activ
     - 34.96%
     - 35% to 55%
     - AFil.g (global)
   * - GatPoly
     - 21.86%
     - 15% at least
     - None
   * - Metal1
     - 28.54%
     - 35% to 60%
     - M1.j (global)
   * - Metal2 to Metal5
     - 18.51% to 22.81%
     - 35% to 60%
     - M2.j to M5.j (global), and M2Fil.h to M5Fil.h (25% in each
       800 x 800 um window, ten windows a layer)
   * - TopMetal1
     - 11.12%
     - 25% to 70%
     - TM1.c (global)
   * - TopMetal2
     - 0%
     - 25% to 70%
     - TM2.c (global), the chip's layer

Port timing
===========

Budgets
-------

The stream and register port budgets below are the specification's limits.
The scan ports carry the stream budgets in mode ``func``, so that every port
is constrained. Each input and output delay is counted from the clock as it
arrives at the block's own registers (the register nearest the mean arrival
of its domain), not from the clock pin, so the insertion delay of section 4
lies inside the block's share. Setup is checked at the slow corner (1.08 V,
125 C), and hold at the fast corner as well.

.. list-table::
   :header-rows: 1
   :widths: 34 14 13 13 13 13

   * - Ports
     - Clock
     - Input, max
     - Input, min
     - Output, max
     - Output, min
   * - ``live_*``, ``gold_*``, ``desc_*``
     - ``pix_clk``
     - 2.5 ns
     - 0 ns
     -
     -
   * - ``out_*``
     - ``pix_clk``
     -
     -
     - 2.8 ns
     - 0 ns
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``,
       ``cfg_rdata``
     - ``cfg_clk``
     - 10 ns
     - 0 ns
     - 10 ns
     - 0 ns
   * - ``scan_in``, ``scan_out``, mode ``func``
     - ``pix_clk``, and ``cfg_clk`` for ``scan_in[0]`` and ``scan_out[0]``
     - 2.5 ns
     - 0 ns
     - 2.8 ns
     - 0 ns
   * - Every port, mode ``shift``
     - both, 40 ns
     - 10 ns
     - 0 ns
     - 10 ns
     - 0 ns

The modes are set by ``scan_en`` and ``test_mode`` (section 5.2).

Drivers and loads
-----------------

The block was timed with the drivers and loads below. The chip must not
present a weaker driver or a larger load.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Ports
     - Assumed
   * - ``pix_clk``, ``cfg_clk``
     - Driven by ``sg13g2_buf_8``
   * - Every other input
     - Driven by ``sg13g2_buf_4``
   * - Every output
     - 15 fF load

Results
-------

Run 16 gave the figures below for these budgets, with extracted parasitics
and the 5% derate.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure (run 16)
     - Value
   * - Worst setup slack, mode ``func``, slow corner
     - +0.303 ns, a data path (``centre_e8[80]`` to
       ``half_magnitude_e9[34]`` in lane 0)
   * - Worst recovery slack, mode ``func``, slow corner
     - +3.621 ns, in the pixel reset tree
   * - Worst setup slack from a stream input, mode ``func``, slow corner
     - +0.983 ns (``gold_tvalid``)
   * - Worst setup slack at an output port, mode ``func``, slow corner
     - +2.288 ns (``out_tdata[22]``)
   * - Worst hold slack at a port, mode ``func``, fast corner
     - +0.125 ns, at a stream input (``gold_tdata[65]``), and +0.138 ns at
       a scan input (``scan_in[3]``)
   * - Worst hold slack, mode ``func``, fast corner
     - +0.089 ns (``tile_base[17]`` of the pixel settings to ``base_e9[17]``
       in lane 3)
   * - Worst hold slack at an SRAM data input, mode ``func``, fast corner
     - +0.094 ns (estimate)
   * - Worst setup slack of an SRAM read path, mode ``func``, slow
       corner
     - +0.435 ns (estimate)
   * - Mode ``shift``, worst setup slack at the slow corner and worst hold
       slack at the fast corner
     - +25.643 ns at ``scan_out[6]``, +0.089 ns on the path of the worst
       hold slack in mode ``func``

In release 1.1 (run 12) the worst setup slack was +0.311 ns in mode ``func``
and +26.330 ns in mode ``shift``, the worst hold slack +0.115 ns, at an SRAM
data input, and the worst setup slack from a stream input +1.108 ns. Release
1.2's worst setup path lies in the Sobel stage of lane 0's gradient and
tolerance unit, at pipeline edge 9, where release 1.1's lay in band compare.
Its worst hold path ends at a register behind a settings gate, whose clock
arrives later than that of its source. The port skew that these results
include is given in section 4.

Hand-off views
==============

Views
-----

``make handoff`` writes the views below into the ``handoff/`` folder of the
release's build folder (``build/kannur_gtd_lp/handoff/`` for release 1.2)
from the final database of the flow, the output of the ECO stage, and fails
when any of them is missing or empty. ``make signoff`` writes them in the
same way before it runs the sign-off command. Each text view starts with a
comment line that names the target, and a rebuild from the same layout gives
the same bytes. ``make views`` copies the abstract and the two timing models
into the release's views folder, ``views/`` for release 1.2, where the
rebuilt check of the sign-off command compares them with the files of its
own run.

The views of these notes are built from release 1.2's layout, the layout of
run 16. The abstract and the timing models in ``views/`` come from that
layout, and the rebuilt check of run 16 found them equal to the files that it
built. Release 1.1's abstract and timing models stay in
``releases/1.1/views`` and release 1.0's in ``releases/1.0/views``. Section
1.3 gives how release 1.2's views differ from release 1.1's.

The views are listed below with their corner or mode and the script that
writes them. Each script runs in a tool session of its own.

.. list-table::
   :header-rows: 1
   :widths: 24 38 20 18

   * - File
     - Content
     - Corner or mode
     - Written by
   * - ``kannur_gtd.gds``
     - Layout, merged with the kit's cell and SRAM layouts (a copy of the
       final GDS)
     -
     - ``make gds``
   * - ``kannur_gtd.lef``
     - Abstract: outline, signal pins, supply straps as pins, obstructions
       on Metal1 to TopMetal1
     -
     - ``flow/handoff.tcl``
   * - ``kannur_gtd.v``
     - Netlist of the final layout, with the scan chains and the clock trees
     -
     - ``flow/handoff.tcl``
   * - ``kannur_gtd.pg.v``
     - The same netlist with the VDD and VSS pins of every cell and macro
     -
     - ``flow/handoff.tcl``
   * - ``kannur_gtd_slow.lib``
     - Timing model
     - ``func``, slow (1.08 V, 125 C, maximum RC)
     - ``flow/handoff.tcl``
   * - ``kannur_gtd_fast.lib``
     - Timing model
     - ``func``, fast (1.32 V, -40 C, minimum RC)
     - ``flow/handoff.tcl``
   * - ``kannur_gtd_max.spef``
     - Extracted parasitics for the slow corner
     - Maximum RC
     - ``flow/handoff_rc.tcl``
   * - ``kannur_gtd_min.spef``
     - Extracted parasitics for the fast corner
     - Minimum RC
     - ``flow/handoff_rc.tcl``
   * - ``kannur_gtd_func.sdc``
     - Constraints, flat and standing alone
     - ``func``
     - ``flow/handoff.tcl``
   * - ``kannur_gtd_shift.sdc``
     - Constraints, flat and standing alone
     - ``shift``
     - ``flow/handoff.tcl``
   * - ``pin_order.txt``
     - The pin order file of section 3.3
     -
     - ``flow/pin_order.txt``

Timing models
-------------

Each model is written in a session that has loaded only its own corner, with
the extracted parasitics of its RC corner, from the constraints of mode
``func`` without their ``set_driving_cell`` lines. A driving cell would be
counted into every arc of the model, so the chip's own drivers act through
the model's tables instead. The check arcs (setup, hold, recovery) include
the 5% derates of the constraints. The delay arcs and the clock tree paths
do not, so that the chip's derates apply to them once. Each output has an
early and a late clock-to-output arc, and the early one carries an
``sdf_cond``.

The clock tree paths of each clock pin, minimum and maximum alike, give the
mean arrival of the rising edge at the block's registers against the slew at
the pin. They replace the earliest sink and the latest register that the
model writer gives, because the port budgets count from that mean (section
8.1). A clock tree builder that takes the model's insertion delay therefore
balances the chip's registers to the mean. The range of arrivals is given in
section 4.

Parasitics
----------

The two SPEF files are extracted from the final DEF by the open extractor
that sign-off runs, with the kit's extraction rules and the cut resistances
of the technology LEF. The kit has one set of rules, and sign-off derives
its maximum and minimum RC from it by scaling every capacitance by 1.12 and
0.88. The files do the same through their capacitance unit line, and the
first line of each names its RC corner. The layout tool's own extraction
gave 3.3% more wire capacitance than sign-off's on the layout of commit
e4051f7, so it is not used for these files.

Constraints
-----------

The constraints of each mode are read in a session of that mode at the slow
corner, with the maximum-RC parasitics, and written out flat. The reference
pins of the port budgets (the register nearest the mean arrival of each
clock) are fixed there, so the files source nothing. Sign-off picks its
reference pins again at each corner. With the flat constraints of mode
``func``, the block's port slacks stayed within 2 ps of those of the
committed constraints at both corners on the layout of commit e4051f7.

Netlists
--------

Both netlists leave out the cells that have no signal pin, the fill and
decap cells, as the sign-off command's netlists do. The chip's LVS uses
``kannur_gtd.pg.v``, and ``kannur_gtd.v`` serves simulation and timing.

Read-back
---------

``make readback`` times the block through its views. A stand-in top holds
the block by its LEF and Liberty and takes the port budgets of the flat
constraints of mode ``func``. The chip's registers outside see the clock
when the block's clock pin does, plus the model's insertion delay, each
port delay counted from the late arrival for ``-max`` and the early one for
``-min`` as at sign-off. The worst setup and hold slack of every port is
compared with the block's own extracted timing at both corners and written
to ``readback.rpt`` in the ``handoff/`` folder.

Run 16 did not include ``make readback``, which was run on the same layout
in the repository's build folder, whose final DEF has the sha256 of run 16's
(24d04fbb...), with views equal to those in ``views/``. The table gives the
largest differences, model minus block, over every port but the two resets,
with release 1.1's (run 12) for comparison.

.. list-table::
   :header-rows: 1
   :widths: 14 28 28 30

   * - Corner
     - Setup
     - Hold
     - Ports beyond 5 ps
   * - Slow
     - -5.2 ps (``cfg_addr[3]``), release 1.1 -45.7 ps
     - -4.6 ps (``scan_in[3]``), release 1.1 -15.9 ps
     - Setup of ``cfg_addr[3]``
   * - Fast
     - -5.9 ps (``cfg_addr[3]``), release 1.1 -21.6 ps
     - -2.2 ps (``scan_in[2]``), release 1.1 -2.9 ps
     - Setup of ``cfg_addr[3]`` and ``cfg_req`` (-5.7 ps)

Every difference beyond 5 ps is on the safe side, with the model giving
less setup slack than the block. The model never gives a port more than
1.7 ps more slack than the block. The register port's setup differences of
release 1.1 (up to 45.7 ps at the slow corner), which followed its
metal-only change, do not recur in the new layout.

The bound of the reset inputs (section 5.1) cannot be represented in a
timing model. Release 1.2's model is therefore 1.538 ns too generous for
``pix_rst_n`` and 0.668 ns for ``cfg_rst_n`` at the slow corner (0.648 and
0.292 ns at the fast corner), and the chip must bound the reset wires
itself.

Spare cells and metal-only changes
==================================

Spare cells
-----------

The layout flow places spare cells so that a late fix of the datapath can be
made in the metal and via layers alone (specification, section 8.7). Each
lane holds ten clusters among its arithmetic (gain, alignment, gradient and
tolerance, band compare). The lane's arithmetic cells are split by height
into two bands of equal count and each band by width into five groups of
equal count, and a cluster is placed at the centre of each group. Timing
repair never sizes or removes a spare. Release 1.2 has the clusters of
release 1.0, 40 of them with 440 cells, 320 spares and 120 tie cells, and
adds a clock gate for each spare flop. The spares, their gates and their ties
make up 0.77% of the standard cells after placement and 0.80% of their
area.

A cluster holds the cells below, as ``flow/spare_kit.tcl`` defines them. In
an unused spare every output is left open. The table gives the inputs in
release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - Kind and index
     - Cell
     - Inputs
   * - ``inv2_0``, ``inv2_1``
     - ``sg13g2_inv_2``
     - A, tied low by net ``low_0``
   * - ``nand2_0``, ``nand2_1``
     - ``sg13g2_nand2_2``
     - A and B, tied low by net ``low_0``
   * - ``nor2_0``, ``nor2_1``
     - ``sg13g2_nor2_2``
     - A and B, tied low by net ``low_1``
   * - ``mux2_0``
     - ``sg13g2_mux2_2``
     - A0, A1 and S, tied low by net ``low_1``
   * - ``flop_0``
     - ``sg13g2_sdfrbpq_1``
     - D tied low by net ``low_2``. SCD on its scan chain, SCE on
       ``scan_en``, CLK from its own gate, RESET_B on the pixel reset tree
   * - ``flop_0_gate``
     - ``sg13g2_slgcp_1``
     - GATE from the flop's output, SCE on ``scan_en``, CLK from the
       nearest settings clock gate of the lane with room for a load

The flow names each spare ``spare_lane<L>_<NN>_<kind>_<i>`` and each tie
cell ``spare_lane<L>_<NN>_tie_<t>`` (``sg13g2_tielo``, t from 0 to 2), which
drives net ``spare_lane<L>_<NN>_low_<t>``. L is the lane (0 to 3) and NN the
cluster, 00 to 04 in the southern band of the lane's arithmetic and 05 to
09 in the northern band, each from west to east. These names are for
reading only. The flow and the project's checks recognize a spare by its
wiring, through ``flow/spare_kit.tcl``. An unused gate spare drives nothing
and has every input on a net driven by a tie cell, and an unused spare flop
of release 1.2 has its D on a tie and its clock straight from a spare gate.
A change may therefore use any spare for any lane. No tie net carries more
than seven inputs, within the library's fanout limit of 8, and an unused tie
output can serve as a constant in a fix.

The spare flops of release 1.2 are stitched into the chains with the other
flops, so a spare that a later change uses has already been tested by scan.
The pixel reset holds the flop's output low, so its gate stays closed in
operation and ``scan_en`` alone opens it. Its settings gate opens in shift
and only for a settings load otherwise, so the spares add no load to a
free-running clock. In releases 1.0 and 1.1 the spare flops join no chain,
and every input of an unused one, its clock among them, is tied low.

Every spare of release 1.2's layout is free, because revision 2's function
is in the RTL. The spares are given below by kind, and the scan count of run
16 found all 40 spare flops unused and on the chains.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Kind
     - Free in each lane
     - Free in the block
   * - Flop (``sg13g2_sdfrbpq_1``)
     - 10
     - 40
   * - Inverter (``sg13g2_inv_2``)
     - 20
     - 80
   * - MUX2 (``sg13g2_mux2_2``)
     - 10
     - 40
   * - NAND2 (``sg13g2_nand2_2``)
     - 20
     - 80
   * - NOR2 (``sg13g2_nor2_2``)
     - 20
     - 80

Metal-only changes
------------------

A metal-only change draws only on Metal1 to Metal5 and Via1 to Via4. The
base layers (NWell, Activ, GatPoly, the pSD and nSD implants and Cont) stay
unchanged, and with them every cell, filler and macro in its place. TopVia1,
TopMetal1, the pins and the layers above stay unchanged as well.

Release 1.1 is such a change, made on release 1.0's final layout, and its
steps are still targets of the Makefile with ``RELEASE=1.1``. The RTL was
changed first, with the written reason that every change after freeze needs
(specification, section 10.2). ``make check-start`` rebuilds the start and
compares it with the sums that its release run recorded. ``make change``
runs ``flow/metal_change.tcl`` on the start, which takes each input of a
used spare off its tie net and connects it to the logic and reroutes every
net that gained or lost a pin. ``make eco`` runs the ECO stage with
``FLOW_ECO_EXPECT_CLEAN=1``, so any repair, which would place or resize a
cell, fails the stage. The sign-off configuration reads the synthesized
netlist of the changed RTL beside the changed layout, and its ``[frozen]``
table, given below, holds the start's cells, pins and upper layers.

.. code-block:: toml

   [frozen]
   start  = "$start/eco/kannur_gtd.def"
   keep   = ["ports", "placement", "base_layers", "pins", "pin_order", "outline"]
   layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
   reason = "metal-only functional change with spare cells: clipped channels always set their mask bit, and the ID register reads function revision 2"

A later metal-only change on release 1.2 would take release 1.2's final
layout as its start in the same way, with its sums recorded and checked. A
spare flop that it uses gets its D from the logic and its CLK from a leaf
net of the lane's clock in place of its own gate. It then stays on its chain
as a functional register, with its reset on the pixel reset tree.

Change of revision 2
--------------------

Revision 2 sets the mask bit of every channel whose gained value is 1023,
and the ID register reads 0x4754_4402. In release 1.1 this was made on
release 1.0's layout with 146 spares. Each of the twelve channels took 12
spares, a tree of NAND2 and NOR2 gates for the AND of the ten gained bits,
a spare flop as a new stage-10 full-scale register clocked from a leaf of
the lane's gated clock, an inverter for its RESET_B and a MUX2 as an OR into
the mask register's input. Two more MUX2 gave the ID register its new
revision. The full-scale flops kept their scan pins tied low, so they were on
no chain. The change routed 399 nets again (146 new, 227 rewired and 26
moved by the router beside them), moved no cell and left 28 flops, 68
inverters, 26 MUX2, 8 NAND2 and 44 NOR2 free. The worst setup slack fell from
+0.342 to +0.311 ns. Kannur-GTD runs, runs 11 and 12, record the change and
its sign-off.

Release 1.2 carries revision 2 in its RTL. The full-scale registers are
ordinary registers of ``gtd_band_compare``, synthesized and placed with the
rest of the lane and stitched into the chains, and no spare is used.

Open items
==========

The following items are open for release 1.2.

* The block carries no metal fill, and its densities meet the kit's
  minimum-density rules only once the chip's fill enters its outline
  (section 7.1). The density rules and the kit's extra DRC rules have not
  been run on release 1.2's layout.
* The least hold margin in the block is +0.089 ns in both modes at the fast
  corner, from ``tile_base[17]`` of the pixel settings into lane 3's
  ``base_e9[17]``, a register behind a settings gate (section 8.3). The SRAM
  data inputs follow at +0.094 ns. Their hold, the SRAM read paths and the
  SRAM power rest on the kit's abstract models of the macro and remain
  estimates.
* The sign-off command's mutant check leaves three survivors in control
  logic on release 1.2's RTL, 94, 103 and 107, on the valid flags that hold a
  lane's clock gate open. None changes an output, and each is judged in the
  Kannur-GTD design review, section Mutant survivors.
* The project's simulator fails the testbench's ``reset_pixel`` run on every
  revision, release 1.2's RTL included (specification, section 7.3). A
  ``STATUS`` read at the exact edge of a pixel reset returns 0 where 1 is
  expected. The sign-off command's testbench runs, in Verilator, pass all
  twelve runs on release 1.2 (run 16), and so do its gate-level simulations
  of the synthesized and final netlists.
* The flow's own power report (``make power``) sees no activity on the SRAM
  data outputs, so it puts the read-data registers about 0.6 mW low (run
  13). The power of a release is the sign-off command's figure.
* The ``pix_clk`` tree of release 1.2 has a skew of 0.347 ns at the slow
  corner and 0.147 ns at the fast corner (section 4), against 0.213 and
  0.095 ns in release 1.1, because its buffers are sized for power. Timing
  repair takes it into account, and the port skew stays within the block's
  share of the budgets.
