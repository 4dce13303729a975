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
notes describe release 1.1, which is revision 2 of the block (ID register
0x4754_4402). It holds the twelve ``RM_IHPSG13_2P_256x32_c2_bm_bist``
line-buffer macros and runs on two asynchronous clocks, ``pix_clk`` at
160 MHz and ``cfg_clk`` at 50 MHz. Its function, ports and registers are
defined in the Kannur-GTD specification and the Kannur-GTD interface.

The layout of release 1.1 is the final layout of release 1.0, changed in the
metal and via layers alone with the block's spare cells (section 10).
Synthesis of the revision 2 RTL gives 58,629 standard cells (sign-off run),
and the equivalence checks of the sign-off prove the changed layout equal to
that netlist. These notes give what the chip needs to place, connect, feed,
time and test the block, and how a late fix is made in the metal layers
alone.

Releases
--------

Release 1.0 is revision 1 of the block (ID register 0x4754_4401), signed off
on commit 4a24fc3 in the release run (run 10). Release 1.1 starts from
release 1.0's final layout, so release 1.0 must still build, byte for byte,
from the head of the repository. The start is therefore rebuilt from
committed files and never kept as a copy by hand.

The Makefile selects the release with ``RELEASE``. Release 1.1 is the
default and builds in ``build/kannur_gtd_rev2``, where it takes release
1.0's final database as its start. ``RELEASE=1.0`` builds release 1.0 in
``build/kannur_gtd`` from the files under ``releases/1.0``: full copies of
the two RTL files that revision 2 changed (``gtd_band_compare.sv`` and
``gtd_config_port.sv``), the RTL file list, the design description and the
bench vectors of revision 1, which ``python3 model/gen_cases.py --revision
1`` regenerates byte for byte. Every other source (the rest of the RTL, the
testbench, the constraints and the layout flow) is shared. Both releases
thus keep one flow, one testbench and one set of constraints, and every
change to the flow is tested against the start's recorded hashes. Building
release 1.0 from the repository's history (an archive of commit 4a24fc3) was
not chosen, because it needs the history in every checkout and would leave
the start out of reach of fixes to the flow.

The targets for the two releases are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Target
     - Action
   * - ``make signoff``
     - Release 1.1. Builds release 1.0's layout as the start, the metal-only
       change, the ECO stage, the GDS and the hand-off views, then runs the
       sign-off command with ``signoff/kannur_gtd_rev2.toml``, the
       project's routed checks and ``make check-start``
   * - ``make signoff-1.0``
     - ``make RELEASE=1.0 signoff``, release 1.0 as it was signed off, with
       ``signoff/kannur_gtd.toml``, the design description
       ``releases/1.0/design.json`` and the views in ``releases/1.0/views``
   * - ``make check-start``
     - Builds release 1.0 to GDS and compares the sha256 of its final DEF
       and GDS with ``releases/1.0/layout.sha256``, the hashes that run 10
       recorded (DEF 0aada86a..., GDS 3c7c071f...). Any other hash fails.
       ``make signoff`` and ``make signoff-1.0`` run it too
   * - ``make RELEASE=1.0 TARGET``
     - Any stage or target of release 1.0, in ``build/kannur_gtd``

``make check-start`` was seen to fail on a changed hash. Release 1.0, built
again with 4 threads from the files of the head after the flow changes made
for release 1.1, gave run 10's DEF and GDS byte for byte. Release 1.0's
committed abstract and timing models stay in ``releases/1.0/views``, and
``views/`` holds those of release 1.1 (section 9.1).

Sources of the figures
----------------------

Every measured figure in these notes comes from the run below that the text
calls the sign-off run, unless it names another run or layout. Figures that
rest on the kit's abstract timing or power models of the SRAM macro are
marked as estimates. Release 1.0's figures, given for comparison, come from
the release run.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Name here
     - What was run
     - Layout
   * - Sign-off run
     - ``make signoff`` on a clean checkout of commit 74d9e43 (run
       12 of the run table in Kannur-GTD runs). It built release 1.0's
       layout as the start, made the metal-only change, ran the ECO stage
       on it, wrote the GDS and the hand-off views, ran the whole sign-off
       command with the release 1.1 configuration and ran the project's
       routed checks. The figures are read from the sign-off command's
       timing, clock, power and IR reports, from the final DEF and from the
       change report (section 10).
     - Release 1.0's final layout changed in the metal and via layers by
       the change stage (section 10.2). Final DEF sha256 d73753ff..., GDS
       ede44ea7...
   * - Release run
     - ``make signoff`` on a clean checkout of commit 4a24fc3 (run 10),
       release 1.0, which ended SIGNOFF PASS with the same figures as run 8
       on the same layout.
     - The RTL frozen at commit af963a4, with the lane clock-gate
       assertions of commit da6741d. Spare cells of section 10.1 and the
       ECO stage's hold repair. Final DEF sha256 0aada86a..., GDS
       3c7c071f...

The project's routed checks (scan chains, grid current, TopMetal2, stage
balance) ran in the sign-off run on the changed layout, and the read-back of
the views (section 9.6) and the kit's extra DRC rules (section 7.1) on the
same layout after it. One figure still comes from release 1.0's layout, and
it names its run and gives the reason it
holds: the pin order (section 3.3).

Outline
=======

The outline below is taken from the final DEF of the sign-off run. It is the
outline that was fixed at RTL freeze (specification, section 10). The
sign-off command's frozen check of that run found the outline, the placement
of every cell and the base layers unchanged from release 1.0's layout.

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
     - 69,837, with the macros 65.08% of the core
     - 1,049,347 um2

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
listed below, west to east, with the pin centres of the sign-off run.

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
south, with the pin centres of the sign-off run.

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
the 1.2 mm window. The frozen check of the sign-off run found the pins and
their order unchanged from that layout.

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
354 port registers of ``pix_clk`` and 221 of ``cfg_clk``. The arrivals are
taken from the timing reports of the sign-off run and the port skew from its
clock check, both in mode ``func``. Mode ``shift`` gives the same arrivals.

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
     - 7,024
     - 1.620 ns
     - 1.544 to 1.757 ns
     - 0.213 ns
     - 0.076 ns
   * - ``pix_clk``
     - Fast (1.32 V, -40 C)
     - 7,024
     - 0.690 ns
     - 0.645 to 0.740 ns
     - 0.095 ns
     - 0.045 ns
   * - ``cfg_clk``
     - Slow (1.08 V, 125 C)
     - 270
     - 0.519 ns
     - 0.503 to 0.524 ns
     - 0.021 ns
     - 0.016 ns
   * - ``cfg_clk``
     - Fast (1.32 V, -40 C)
     - 270
     - 0.227 ns
     - 0.219 to 0.233 ns
     - 0.014 ns
     - 0.007 ns

The twelve macro clocks are left out, because each is taken from higher up
the tree on purpose, ahead of its read-data registers (specification,
section 8.5).

The ``pix_clk`` registers include the twelve full-scale registers of
revision 2 (section 10.3), whose clock wires were added to leaves of the lane
trees. At the slow corner two of them, on lane 2 leaves, arrive last (up to
1.757 ns), and the other registers on those two leaves arrive up to 93 ps
later than in release 1.0 (section 10.5). The range at the slow corner was
1.540 to 1.693 ns in release 1.0 (run 10), and the skew 0.153 ns. The means
moved by less than 5 ps.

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

Scan hook-up
------------

Every flop of the block is a mux-D scan flop on one of eight chains, which
the layout flow stitches by location after the first global placement. Chain
k runs from ``scan_in[k]`` to ``scan_out[k]``. Chain 0 holds every
``cfg_clk`` flop, and chains 1 to 7 hold the ``pix_clk`` flops, cut into
seven vertical strips of equal count from west to east. Each chain stays
within one clock domain, so it needs no lockup latch, and no chain ends on
the first stage of a synchronizer (specification, section 7.2). The lengths
below are those of the project's scan shift simulation of the sign-off
run's final netlist, which shifted a pattern through every chain, and they
equal release 1.0's (run 10). The metal-only change moves no cell and
connects no scan pin, and the twelve spare flops that it uses keep SCE and
SCD tied low, so they are on no chain and the simulation counts them apart.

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
     - 1,001
   * - 2
     - ``pix_clk``
     - 1,002
   * - 3
     - ``pix_clk``
     - 1,002
   * - 4
     - ``pix_clk``
     - 1,001
   * - 5
     - ``pix_clk``
     - 1,002
   * - 6
     - ``pix_clk``
     - 1,002
   * - 7
     - ``pix_clk``
     - 1,002

The 7,282 flops are loaded in 1,002 shift cycles. The spare flops of
section 10 join no chain. They are inserted after the chains are stitched,
with their scan pins tied low, and the twelve that revision 2 uses as
full-scale registers keep SCE and SCD on their tie nets.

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
directly and every chain's output reaches its ``scan_out`` pin, and with
``scan_en`` high every flop shifts and every lane clock gate stays open. The
scan inputs may be tied to either level in operation. The capture cycles of
a test pattern (``test_mode`` 1, ``scan_en`` 0) are not a timed mode.

In mode ``shift`` the constraints give every port 10 ns of input and output
delay (section 8.1). Each chain's ports are timed against the clock of its
flops, ``scan_in[0]`` and ``scan_out[0]`` against ``cfg_clk`` and the ports
of chains 1 to 7 against ``pix_clk``, all with setup and hold checks. The
ports of chain 0 gave the worst slacks below in the sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Port, mode ``shift``
     - Setup, slow corner
     - Hold, fast corner
   * - ``scan_in[0]``
     - +28.867 ns
     - +0.170 ns
   * - ``scan_out[0]``
     - +29.158 ns
     - +0.182 ns

Supplies
========

Pins and straps
---------------

The block has one supply, VDD, and one ground, VSS, at 1.2 V nominal. Both
are pins on TopMetal1, formed by the block's own straps, which run north to
south over the full core height, as the table below shows for the sign-off
run. The same straps cross the macros.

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
``[power]`` section of ``signoff/kannur_gtd.toml``, which
``flow/power_sources.py`` writes from a routed DEF. The list made from the
final DEF of release 1.0 (run 10) is the same as the one committed, and the
frozen check of the sign-off run found TopVia1 and TopMetal1 unchanged from
that layout. A chip grid at another pitch or offset must be analysed again.

The block draws nothing on TopMetal2, so the layer is free for the chip over
the whole block. ``make check-topmetal2`` found no TopMetal2 shape in the GDS
of the sign-off run, and its frozen check found TopVia2 and TopMetal2
unchanged from release 1.0's layout.

Power and static drop
---------------------

The power below is the sign-off run's figure for the testbench's workload
run (``+test=workload``). That run streams one tile of 32 rows of random
texture at four pixels per cycle, with no gap between rows, and reads the
``ID``, ``STATUS``, ``TILES`` and ``TAG`` registers while it streams. It
gives 8,192 valid beats in 9,472 ``pix_clk`` cycles (59.2 us), with
``pix_clk`` at 6.25 ns and ``cfg_clk`` at 20 ns. The activity of every pin
comes from a simulation of the routed netlist without cell delays, so glitch
power is not counted. The power is computed in mode ``func`` at the typical
corner (1.20 V, 25 C) with extracted parasitics, and averaged over the whole
run. The SRAM share rests on the kit's abstract power model of the macro, so
it is an estimate, and the total and the static drop include it.

The static drop was computed at that power from ideal sources at the feed
points of section 6.2. The limit is the specification's 2.5% per rail, and
the chip's own drop down to the feed points adds to these figures. The grid
current share comes from the project's grid current check
(``make check-current``) on the currents of the sign-off run, and it equals
release 1.0's (run 10).
Release 1.0 drew 206.4 mW (run 10). The metal-only change added 0.5 mW, of
which 0.33 mW is in the registers, the twelve new ones among them, and
0.10 mW in the clock trees.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure (sign-off run)
     - Value
   * - Power, workload run, typical corner
     - 206.9 mW, 172 mA at 1.2 V
   * - SRAM macros
     - 88.8 mW (estimate)
   * - Clock trees
     - 21.8 mW
   * - Static drop, VDD
     - 0.111% (1.33 mV)
   * - Static drop, VSS
     - 0.122% (1.46 mV)
   * - Grid current, largest share of the DC electromigration limit
     - 3.1%, in a Via4 cut of VDD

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
On release 1.1's layout (the GDS of the sign-off run, ede44ea7...) they ran
again with the density rules, with their own configuration, and found no
extra-rule marker and the same 48 minimum-density markers as on release
1.0's (run 12). The table below gives the densities of release 1.1's layout
and the minimum-density rules that they miss. No maximum-density or slit
rule failed. The sign-off run checks no density. The metal-only change
raised Metal2 to Metal5 by 0.01 to 0.15 percentage points (Metal4 the most).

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

The sign-off run gave the figures below for these budgets, with extracted
parasitics and the 5% derate.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure (sign-off run)
     - Value
   * - Worst setup slack, mode ``func``, slow corner
     - +0.311 ns, a data path (``tolerance_e10`` to ``score_e11`` in
       lane 1)
   * - Worst recovery slack, mode ``func``, slow corner
     - +0.566 ns, in the pixel reset tree
   * - Worst setup slack from a stream input, mode ``func``, slow corner
     - +1.108 ns (``gold_tvalid``)
   * - Worst setup slack at an output port, mode ``func``, slow corner
     - +2.438 ns (``out_tdata[32]``)
   * - Worst hold slack at a port, mode ``func``, fast corner
     - +0.147 ns (``scan_in[1]``), and +0.157 ns at a stream input
       (``live_tdata[111]``)
   * - Worst hold slack, mode ``func``, fast corner
     - +0.115 ns, at an SRAM data input (estimate)
   * - Worst setup slack of an SRAM read path, mode ``func``, slow
       corner
     - +0.450 ns (estimate)
   * - Mode ``shift``, worst setup slack at the slow corner and worst hold
       slack at the fast corner
     - +26.330 ns, +0.115 ns at an SRAM data input (estimate)

In release 1.0 (run 10) the worst setup slack was +0.342 ns in mode
``func`` and +26.404 ns in mode ``shift``. Section 10.5 gives the cause of
each change, and every other figure above moved by less than 5 ps.

The port skew that these results include is given in section 4.

Hand-off views
==============

Views
-----

``make handoff`` writes the views below into the ``handoff/`` folder of the
release's build folder (``build/kannur_gtd_rev2/handoff/`` for release 1.1)
from the final database of the flow, the output of the ECO stage, and fails
when any of them is missing or empty. ``make signoff`` writes them in the
same way before it runs the sign-off command. Each text view starts with a
comment line that names the target, and a rebuild from the same layout gives
the same bytes. ``make views`` copies the abstract and the two timing models
into ``views/``, where the rebuilt check of the sign-off command compares
them with the files of its own run.

The views of these notes are built from the changed layout of release 1.1,
the layout of the sign-off run (commit 74d9e43). The abstract and
the timing models in ``views/`` come from that layout, and the rebuilt check
of the sign-off run compares them with the files that it builds. Release
1.0's abstract and timing models stay in ``releases/1.0/views``.

The abstract differs from release 1.0's only in the obstructions on Metal2
to Metal5, where the change drew its wires. The outline, the signal pins and
the supply pins are the same. The timing models differ from release 1.0's
in most arcs by a few picoseconds. The largest changes are at the slow
corner: up to 0.16 ns in the minimum period of ``cfg_clk`` and 0.14 ns in
the setup arcs of ``cfg_addr``, ``cfg_req`` and ``cfg_we``, whose paths now
include the long wires from the ID read select to the two read-data muxes
of section 10.3, and up to 0.14 ns in the setup and hold arcs of
``scan_in[5]`` and ``scan_in[6]``, whose input wires gained 26 and 31 fF of
coupling to new wires beside them (nominal extraction).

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
decap cells, as the netlists of the sign-off run do. The chip's LVS uses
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

``make readback`` was run on the views of the sign-off run, in its build,
after the sign-off. The table gives the largest differences, model minus
block, over every port but the two resets, with release 1.0's (run 10) for
comparison.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Corner
     - Setup
     - Hold
     - Ports beyond 5 ps
   * - Slow
     - -45.7 ps (``cfg_addr``), release 1.0 -7.9 ps
     - -15.9 ps (``cfg_we``), release 1.0 -16.0 ps
     - Setup of ``cfg_addr``, ``cfg_req`` and ``cfg_we``, hold of
       ``cfg_we``, ``cfg_wdata`` and ``desc_data``
   * - Fast
     - -21.6 ps (``cfg_addr``), release 1.0 -8.9 ps
     - -2.9 ps (``desc_data``), release 1.0 -2.9 ps
     - Setup of ``cfg_addr``, ``cfg_req`` and ``cfg_we``

Every difference beyond 5 ps gives the model less slack than the block. The
stream, output and scan ports agree within 5 ps in setup at both corners
and in hold at the fast corner. The register port's setup differences grew
with the change, most likely because ``cfg_addr``, ``cfg_req`` and ``cfg_we`` now also
reach the two spare muxes of the ID bits through the ID read select, and the
model's arcs for those inputs read that longer path with more pessimism
than the block's own timing. Their slack stays above 6.2 ns in the model.
The bound of the reset inputs (section 5.1) cannot be represented in a
timing model. Release 1.1's model is therefore 4.296 ns too generous for
``pix_rst_n`` and 0.453 ns for ``cfg_rst_n`` at the slow corner (1.759 and
0.203 ns at the fast corner), and the chip must bound the reset wires itself.

Spare cells and metal-only changes
==================================

Spare cells
-----------

The layout flow places spare cells so that a late fix of the datapath can be
made in the metal and via layers alone (specification, section 8.7). Each
lane holds ten clusters among its arithmetic (gain, alignment, gradient and
tolerance, band compare). The lane's arithmetic cells are split by height
into two bands of equal count and each band by width into five groups of
equal count, and a cluster is placed at the centre of each group. The
spares are inserted after global placement and scan stitching, so they join
no scan chain, and timing repair never sizes or removes them. The 40
clusters hold 440 cells, 320 spares and 120 tie cells.

A cluster holds the cells below, as ``flow/spare_kit.tcl`` defines them. In
an unused spare every output is left open and every input is tied low.

.. list-table::
   :header-rows: 1
   :widths: 30 26 44

   * - Kind and index
     - Cell
     - Inputs, tied low through
   * - ``inv2_0``, ``inv2_1``
     - ``sg13g2_inv_2``
     - A, by net ``low_0``
   * - ``nand2_0``, ``nand2_1``
     - ``sg13g2_nand2_2``
     - A and B, by net ``low_0``
   * - ``nor2_0``, ``nor2_1``
     - ``sg13g2_nor2_2``
     - A and B, by net ``low_1``
   * - ``mux2_0``
     - ``sg13g2_mux2_2``
     - A0, A1 and S, by net ``low_1``
   * - ``flop_0``
     - ``sg13g2_sdfrbpq_1``
     - D, SCD, SCE, CLK and RESET_B, by net ``low_2``

The flow names each spare ``spare_lane<L>_<NN>_<kind>_<i>`` and each tie
cell ``spare_lane<L>_<NN>_tie_<t>`` (``sg13g2_tielo``, t from 0 to 2), which
drives net ``spare_lane<L>_<NN>_low_<t>``. L is the lane (0 to 3) and NN the
cluster, 00 to 04 in the southern band of the lane's arithmetic and 05 to
09 in the northern band, each from west to east. These names are for
reading only. The flow and the project's checks recognize a spare by its
wiring, through ``flow/spare_kit.tcl``: an unused spare drives nothing, and
every input, the flop's clock among them, lies on a net driven by a tie
cell. A change may therefore use any spare for any lane, and a used spare
keeps its name. No tie net carries more than seven inputs, within the
library's fanout limit of 8, and an unused tie output can serve as a
constant in a fix.

A spare flop that a change uses keeps SCE and SCD on its tie net, so it is
on no scan chain and always captures D. The floorplan check and the scan
shift simulation count such flops apart from the chains, and fail when the
clock of one reaches no clock port.

Release 1.0's layout holds all 320 spares unused. On that layout the ECO
stage added or resized 151 cells and routed 275 nets again to repair hold
in mode ``func``, and found nothing to do in mode ``shift`` (Kannur-GTD
runs, run 8). Revision 2 uses 146 of the spares (section 10.3).

Metal-only changes
------------------

A metal-only change draws only on Metal1 to Metal5 and Via1 to Via4. The
base layers (NWell, Activ, GatPoly, the pSD and nSD implants and Cont) stay
unchanged, and with them every cell, filler and macro in its place. TopVia1,
TopMetal1, the pins and the layers above stay unchanged as well. Revision 2
was made in the steps below, each a target of the Makefile with
``RELEASE=1.1``.

#. The RTL was changed first, in commit 5dcb7ec, with the written reason
   that every change after freeze needs (specification, section 10.2).
   Release 1.0's two RTL files were kept under ``releases/1.0`` (section
   1.2).
#. Release 1.0 was built again to GDS and gave the hashes that run 10
   recorded, which ``make check-start`` checks. Its final database,
   ``build/kannur_gtd/eco``, is the start of the change, and the release
   1.1 targets build it with ``RELEASE=1.0`` when it is missing or out of
   date.
#. ``make change`` runs ``flow/metal_change.tcl`` on the start. Each input
   of a spare that the change uses is taken off its tie net and connected
   to its net in the logic, the spare's output takes over the net that it
   replaces, and the changed nets are routed again (section 10.4).
   ``flow/changed_nets.py`` then compares the changed DEF with the start's
   and completes the change report.
#. ``make eco`` runs the ECO stage on the changed database with
   ``FLOW_ECO_EXPECT_CLEAN=1``. It times both modes at both corners with
   extracted parasitics and must find nothing to do, because any repair
   would place or resize cells. A database short of a margin fails the
   stage, and no database is written.
#. ``make gds`` writes the GDS, ``make views`` copies the abstract and the
   timing models into ``views/``, and ``make signoff`` runs the whole
   sign-off with ``signoff/kannur_gtd_rev2.toml``. That configuration holds
   the ``[frozen]`` table of section 10.4 and reads the synthesized netlist
   of the revision 2 RTL beside the changed layout. Its equivalence checks
   prove the changed layout equal to the changed RTL, and its frozen check
   confirms that no cell, filler, pin or base-layer shape has moved.

``make signoff`` runs steps 3 to 5 itself. The stages from synthesis to
routing are those of release 1.0 and run only in ``build/kannur_gtd``.
Synthesis of the revision 2 RTL in ``build/kannur_gtd_rev2`` serves the
equivalence checks alone. In the sign-off run the sign-off command proved
every output and all 7,298 register next states of the changed layout equal to
that netlist. Its comparison with the RTL proved 6,506 register next states
and left 792 compare points to 64 random runs of 20,000 cycles, which found no
difference, as for release 1.0. The project's own equivalence run on the
routed netlist (``make equivalence-routed``), run on the same layout, found it
equivalent to the revision 2 RTL.

Change of revision 2
--------------------

Revision 2 sets the mask bit of every channel whose gained value is 1023,
and the ID register reads 0x4754_4402. The full-scale test needs the AND of
the ten bits of each gained value, which is registered at pipeline edge 9
(``gained_e9``), and an OR into the channel's mask bit, registered at edge
11 (``mask_e11``). The point where the new logic joins was chosen from the
slacks of the start, timed on the flow's extraction at both corners, which
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Paths of the start
     - Setup
     - Hold
   * - Band compare (stage 11), worst: the score path from
       ``tolerance_e10`` to ``score_e11`` in lane 1
     - +0.371 ns
     -
   * - Inputs of the 12 mask registers ``mask_e11``
     - +2.16 to +3.21 ns, the least in lane 3 blue
     - +0.28 to +0.43 ns
   * - Stage-10 inputs from ``gained_e9``
     - +2.43 ns or more
     -
   * - Inputs of the read-data registers ``cfg_rdata[0]`` and
       ``cfg_rdata[1]``, on ``cfg_clk``
     - +6.56 and +6.70 ns
     -

The score path has no room for another gate, while the mask register's
input has more than 2 ns. The full-scale AND therefore feeds a new stage-10
register, a spare flop with a whole period for its input, and the registered
flag joins the old mask input through an OR at the mask register's input,
not later in the pipeline. The latency stays at 16 cycles.

Each of the twelve channels (four lanes of three) is given the logic below,
12 spares a channel and 144 in all.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Spares
     - Function
   * - 5 NAND2
     - NAND of the gained bits 0 and 1, 2 and 3, 4 and 5, 6 and 7, 8 and 9
   * - 2 NOR2
     - AND of bits 0 to 3 and AND of bits 4 to 7
   * - 1 NAND2
     - NAND of bits 0 to 7
   * - 1 NOR2
     - AND of bits 0 to 9, the value 1023
   * - 1 flop
     - Full-scale register at edge 10, with D from the AND and CLK from a
       leaf net of the lane's gated clock
   * - 1 inverter
     - Logic 1 on the flop's RESET_B, with its own input left on its tie
   * - 1 MUX2
     - OR into the mask register's D, with S and A1 on the full-scale flag
       and A0 on the old mask input

The full-scale register of the RTL has no reset, so RESET_B is held high.
The revision in the ID register takes two more spare muxes, for 146 spares
in all. Bits 31 to 24 of the read data come from the ID register alone, so
the input of every register of those bits that reads 1 in the ID (24, 25,
26 and 30) is the ID read select. The script takes that net from bit 24 and
stops if bits 25, 26 and 30 do not share it. The mux of bit 0 has S on the
select, A0 on the register's old input and A1 left on its tie, which clears
bit 0 under the select. The mux of bit 1 has S and A1 on the select and A0
on the old input, which sets bit 1 under the select.

Each full-scale flop and its clock leaf are chosen together, among the free
spare flops and the leaf nets of the lane's gated clock with fewer than 8
loads. The choice minimizes three times the clock wire (from the flop to the
nearest pin of the leaf) plus the data wires (from the gained registers and to
the mask register), because load on a leaf delays the clock of its other
registers and eats their hold margin, while the data wires have most of a
period to spare. A first try took the nearest leaf with room, measured from
its driver, and connected flops to leaves up to 1.1 mm away. One leaf's load
rose from 0.036 to 0.167 pF, its other registers were clocked 56 ps later at
the fast corner, and the worst hold slack at the fast corner fell from +0.136
to +0.089 ns on the flow's extraction, below the ECO stage's margin of 0.09
ns. With the joint choice it is +0.135 ns.

Routing and checks
------------------

Every net that gained or lost a pin, tie nets included, loses its wires and
is routed again, by incremental global routing and then detailed routing.
The other nets keep their wires, but the router may move some of them to
make room, and it moved 26 (for example ``net11640``, ``net12321`` and the
lane 3 clock leaf ``clknet_leaf_61_g_lane_3__u_lane__0372_``). The router
left no violation and no antenna violation, and the stage fails on either.
An antenna violation on a new wire is to be removed by a change of layer,
never by a diode, which would add a cell. A run that held every other net
(about 70,000) as fixed wiring was tried and not used. Its detailed routing
ran for 10 minutes over 33 rounds and left 11 violations and 4 shorts,
because some new wires could not reach their pins without moving a
neighbour.

The change report, ``build/kannur_gtd_rev2/reports/metal_change.rpt``,
lists every spare used with its cluster, kind and function, the spares
still free by lane and kind, the slacks of the mask and read-data
endpoints before and after, and every changed net with its layers and vias.
It counts the nets below.

.. code-block:: text

   routing compared with the start (build/kannur_gtd/eco/kannur_gtd.def)
   components added 0, removed 0, moved or changed 0
   nets changed 399 (new 146, rewired 227, rerouted only 26)

The changed nets lie on Metal1 to Metal5 and Via1 to Via4, and none on
TopVia1 or TopMetal1. The ECO stage found nothing to do in either mode on
the changed database. Its figures on the flow's extraction, against margins
of 0.15 ns for setup and 0.09 ns for hold, are given below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Mode
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - ``func``
     - +0.363 ns
     - +0.336 ns
     - +2.597 ns
     - +0.135 ns
   * - ``shift``
     - +26.378 ns
     - +0.336 ns
     - +28.398 ns
     - +0.135 ns

The sign-off configuration of release 1.1 holds the ``[frozen]`` table
below.

.. code-block:: toml

   [frozen]
   start  = "$start/eco/kannur_gtd.def"
   keep   = ["ports", "placement", "base_layers", "pins", "pin_order", "outline"]
   layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
   reason = "metal-only functional change with spare cells: clipped channels always set their mask bit, and the ID register reads function revision 2"

The start is release 1.0's final layout, rebuilt by the same run.
``logic`` and ``netlist`` are not kept, because the change alters both, and
``clock_tree`` is left out, because the full-scale flops add sinks to the
lane trees. ``layers`` lists the layers that must not change at all, those
above the change, and not the layers that the change draws on. The frozen
check of the sign-off run gave the figures below, and found no change in
any kept item or listed layer.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure (sign-off run)
     - Value
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - Nets routed again
     - 399

Spares left and timing
----------------------

The spares still free after the change are given below by lane and kind,
from the change report. A lane's count covers the spares of its clusters,
whichever lane they serve.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Lane
     - Flop
     - Inverter
     - MUX2
     - NAND2
     - NOR2
   * - 0
     - 7
     - 17
     - 7
     - 1
     - 12
   * - 1
     - 6
     - 16
     - 7
     - 0
     - 7
   * - 2
     - 8
     - 18
     - 7
     - 2
     - 11
   * - 3
     - 7
     - 17
     - 5
     - 5
     - 14
   * - All
     - 28
     - 68
     - 26
     - 8
     - 44

The table below compares the timing of the two releases where the change
moved it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (run 10)
     - Release 1.1 (sign-off run)
   * - Worst setup slack, mode ``func``, slow corner, lane 1 score path
     - +0.342 ns, from ``tolerance_e10[10]``
     - +0.311 ns, from ``tolerance_e10[20]``
   * - Worst hold slack, mode ``func``, fast corner, SRAM data input
     - +0.115 ns (estimate)
     - +0.115 ns (estimate)
   * - Worst setup slack, mode ``shift``, slow corner, ``cfg_addr`` to
       ``cfg_rdata``
     - +26.404 ns
     - +26.330 ns
   * - Mask register inputs, flow's extraction, setup and hold
     - +2.16 to +3.21 ns, +0.28 to +0.43 ns
     - +1.87 to +2.84 ns, +0.19 to +0.45 ns
   * - Worst clock slew, typical corner (limit 150 ps)
     - 64 ps
     - 125 ps, at the full-scale flop of lane 2 green
   * - Least capacitance margin on a pin, slow corner
     - 6.6 fF of 64 fF, at an SRAM output
     - 250.6 fF of 300 fF, at ``gained_e9[18]`` of lane 3

The worst setup path is still the lane 1 score path through band compare,
now from ``tolerance_e10[20]``. Its nets keep their wires, but new wires
beside them added coupling, 1.8 fF at the slow corner on the 80 fF net of a
weak gate (an ``sg13g2_nor2b_1``), whose stage alone takes 0.91 ns. The
clock reaches both ends of the path about 4 ps later than in release 1.0,
which cancels out. In mode ``shift`` the worst path now runs from
``cfg_addr[0]`` through the ID read select and its new wire to the read-data
mux of bit 1 in a lane 2 cluster. The worst hold slack, at the data input of
lane 3's previous-golden SRAM, is unchanged.

The new clock wires load the twelve leaves that the full-scale flops joined.
On each leaf the other registers are clocked later than in release 1.0, by at
most 11 to 93 ps at the slow corner and 5 to 29 ps at the fast corner,
depending on the leaf. The most are on the two lane 2 leaves of the green and
blue flags, whose wire capacitance at the slow corner rose from 13 and 16 fF
to 88 and 60 fF. Some gained registers now drive long wires to spares in
another lane's clusters. The least capacitance margin in the block is at
lane 3's ``gained_e9[18]``, which drives a NAND2 in a lane 2 cluster.

Open items
==========

The following items are open for release 1.1.

* The block carries no metal fill, and its densities meet the kit's
  minimum-density rules only once the chip's fill enters its outline
  (section 7.1).
* Hold into the SRAM data inputs has the least margin in the block, in both
  modes at the fast corner (section 8.3). That figure, the SRAM read paths
  and the SRAM power rest on the kit's abstract models of the macro and
  remain estimates.
* The twelve full-scale registers of revision 2 are outside the scan chains
  (section 10.1), so stuck-at faults on them and on their gates are not
  covered by scan tests.
* The project's simulator fails the testbench's ``reset_pixel`` run on both
  revisions. A ``STATUS`` read at the exact edge of a pixel reset returns 0
  where 1 is expected, and release 1.0's testbench and vectors fail the same
  way. The sign-off command's testbench runs, in Verilator, pass all twelve
  runs on both releases (runs 10 and 12).
* The detailed router moved 26 nets that the change did not rewire, beside
  the changed ones, and an attempt to hold every other net left violations
  and shorts (section 10.4). The change is still confined to Metal1 to
  Metal5 and their vias.
