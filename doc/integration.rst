============================
Kannur-GTD integration notes
============================

.. sectnum::
   :depth: 2

Block
=====

Description
-----------

Kannur-GTD is delivered to the chip as a flat hard block on IHP SG13G2. It
holds the twelve ``RM_IHPSG13_2P_256x32_c2_bm_bist`` line-buffer macros and
58,463 standard cells after synthesis (sign-off run), and runs on two
asynchronous clocks, ``pix_clk`` at 160 MHz and ``cfg_clk`` at 50 MHz. Its
function, ports and registers are defined in the Kannur-GTD specification and
the Kannur-GTD interface. These notes give what the chip needs to place,
connect, feed, time and test the block, and how a late fix is made in the
metal layers alone.

Sources of the figures
----------------------

Every measured figure in these notes comes from the run below, which the
text calls the sign-off run, or from the read-back of the views of its
layout (section 9.6), unless it names another layout. Figures that rest on
the kit's abstract timing or power models of the SRAM macro are marked as
estimates.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Name here
     - What was run
     - Layout
   * - Sign-off run
     - ``make signoff`` in the working tree of commit 288e7d8 (run 8 of
       the run table in Kannur-GTD runs). It built the block from the RTL
       to GDS, wrote the hand-off views, ran the whole sign-off command,
       which ended SIGNOFF PASS, and ran the project's routed checks. The
       release run (run 10), ``make signoff`` on a clean checkout of
       commit 4a24fc3, rebuilt the same layout and gave the same sign-off
       figures, its record check comparing them with run 8's. The
       figures are read from the sign-off
       command's timing, clock, power and IR reports, from the routed
       checks and from the final DEF, the output of the ECO stage.
     - The RTL frozen at commit af963a4, with the lane clock-gate
       assertions of commit da6741d, which leave the synthesized netlist
       unchanged. Outline of section 2, spare cells of section 10, and the
       ECO stage's hold repair

The layout now holds the spare cells of section 10 and the repairs of the ECO
stage, and the ports of scan chain 0 are timed against ``cfg_clk`` (section
5.2). The sign-off run of commit e4051f7 (run 6) is superseded. Its layout
had no spare cells and no ECO repair, and its constraints bounded the ports
of chain 0 by a maximum delay alone.

Outline
=======

The outline below is taken from the final DEF of the sign-off run. It is the
outline that was fixed at RTL freeze (specification, section 10).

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
final DEF of the sign-off run follow the file in order and edge (``make
check-pins`` passes on it), and every north pin shape lies inside the 1.2 mm
window.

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
     - 7,012
     - 1.615 ns
     - 1.540 to 1.693 ns
     - 0.153 ns
     - 0.075 ns
   * - ``pix_clk``
     - Fast (1.32 V, -40 C)
     - 7,012
     - 0.688 ns
     - 0.644 to 0.733 ns
     - 0.089 ns
     - 0.044 ns
   * - ``cfg_clk``
     - Slow (1.08 V, 125 C)
     - 270
     - 0.518 ns
     - 0.501 to 0.523 ns
     - 0.021 ns
     - 0.016 ns
   * - ``cfg_clk``
     - Fast (1.32 V, -40 C)
     - 270
     - 0.226 ns
     - 0.219 to 0.232 ns
     - 0.014 ns
     - 0.008 ns

The twelve macro clocks are left out, because each is taken from higher up
the tree on purpose, ahead of its read-data registers (specification,
section 8.5).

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
below are those of the scan shift simulation of the sign-off run, which
shifted a pattern through every chain.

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
section 10 join no chain, because they are inserted after the chains are
stitched and their scan pins are tied low.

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
     - +29.159 ns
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
``flow/power_sources.py`` writes from a routed DEF, and the list made from
the final DEF of the sign-off run is the same as the one committed. A chip
grid at another pitch or offset must be analysed again.

The block draws nothing on TopMetal2, so the layer is free for the chip over
the whole block. ``make check-topmetal2`` found no TopMetal2 shape in the GDS
of the sign-off run.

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
(``make check-current``) on the currents of the same run.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure (sign-off run)
     - Value
   * - Power, workload run, typical corner
     - 206.4 mW, 172 mA at 1.2 V
   * - SRAM macros
     - 88.8 mW (estimate)
   * - Clock trees
     - 21.7 mW
   * - Static drop, VDD
     - 0.111% (1.33 mV)
   * - Static drop, VSS
     - 0.121% (1.45 mV)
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
or on the release layout, where the density rules ran with them (run 9). The
table below gives the block's own densities and the minimum-density rules
that they miss. No maximum-density or slit rule failed.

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
     - 18.50% to 22.68%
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
     - +0.342 ns, a data path (``tolerance_e10`` to ``score_e11`` in
       lane 1)
   * - Worst recovery slack, mode ``func``, slow corner
     - +0.570 ns, in the pixel reset tree
   * - Worst setup slack from a stream input, mode ``func``, slow corner
     - +1.110 ns (``gold_tvalid``)
   * - Worst setup slack at an output port, mode ``func``, slow corner
     - +2.436 ns (``out_tdata[32]``)
   * - Worst hold slack at a port, mode ``func``, fast corner
     - +0.146 ns (``scan_in[1]``), and +0.157 ns at a stream input
       (``live_tdata[111]``)
   * - Worst hold slack, mode ``func``, fast corner
     - +0.115 ns, at an SRAM data input (estimate)
   * - Worst setup slack of an SRAM read path, mode ``func``, slow
       corner
     - +0.448 ns (estimate)
   * - Mode ``shift``, worst setup slack at the slow corner and worst hold
       slack at the fast corner
     - +26.404 ns, +0.115 ns at an SRAM data input (estimate)

The port skew that these results include is given in section 4.

Hand-off views
==============

Views
-----

``make handoff`` writes the views below into ``build/kannur_gtd/handoff/``
from the final database of the flow, the output of the ECO stage, and fails
when any of them is missing or empty. ``make signoff`` writes them in the
same way before it runs the sign-off command. Each text view starts with a
comment line that names the target, and a rebuild from the same layout gives
the same bytes. ``make views`` copies the abstract and the two timing models
into ``views/``, where the rebuilt check of the sign-off command compares
them with the files of its own run.

The views of these notes are built from the layout of commit abe815d and
later, the layout of the sign-off run (run 8). The abstract and the timing
models in ``views/`` come from that layout, and the rebuilt check of the
sign-off run passed on them.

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
to ``build/kannur_gtd/handoff/readback.rpt``.

The read-back of the views of the sign-off run's layout gave the largest
differences below, model minus block, over every port but the two resets.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Corner
     - Setup
     - Hold
     - Ports beyond 5 ps
   * - Slow
     - -7.9 ps (``cfg_addr``)
     - -16.0 ps (``cfg_we``)
     - Setup of ``cfg_addr``, ``cfg_req`` and ``cfg_we``, hold of
       ``cfg_we``, ``cfg_wdata`` and ``desc_data``
   * - Fast
     - -8.9 ps (``cfg_addr``)
     - -2.9 ps (``cfg_wdata``, ``desc_data``)
     - Setup of ``cfg_addr``

Every difference beyond 5 ps gives the model less slack than the block. The
bound of the reset inputs (section 5.1) cannot be represented in a timing
model. The model is therefore 4.288 ns too generous for ``pix_rst_n`` and
0.451 ns for ``cfg_rst_n`` at the slow corner (1.756 and 0.202 ns at the
fast corner), and the chip must bound the reset wires itself.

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

Every instance of a cluster is named ``spare_lane<L>_<NN>_<kind>_<i>``, where
L is the lane (0 to 3) and NN the cluster (00 to 09). Clusters 00 to 04 lie
in the southern band of the lane's arithmetic and 05 to 09 in the northern
band, each from west to east. A cluster holds the cells below. Every output
of a spare is left open.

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

The tie cells are ``spare_lane<L>_<NN>_tie_<t>`` (``sg13g2_tielo``, t from
0 to 2), and each drives net ``spare_lane<L>_<NN>_low_<t>``. No tie net
carries more than seven inputs, within the library's fanout limit of 8, and
an unused tie output can serve as a constant in a fix. The final DEF of the
sign-off run holds all of these cells, and no output of a spare is
connected. On that layout the ECO stage added or resized 151
cells and routed 275 nets again to repair hold in mode ``func``, and found
nothing to do in mode ``shift`` (Kannur-GTD runs, run 8).

Metal-only changes
------------------

A fix with the spare cells changes only the signal routing, on Metal1 to
Metal5 and Via1 to Via4. The base layers (NWell, Activ, GatPoly, the pSD and
nSD implants and Cont) must stay unchanged, and with them every cell, filler
and macro in its place. TopVia1, TopMetal1 and the pins stay unchanged as
well. No such change has been made on this block yet. It takes the steps
below.

#. The fix is made in the RTL first, with the written reason that every
   change after freeze needs (specification, section 10.2).
#. A copy of the final database of the signed-off layout is kept as the
   start of the comparison.
#. In the final database, each input of a spare that the fix uses is
   disconnected from its tie net and connected to its net in the logic, the
   spare's output takes over the net that it replaces, and only the changed
   nets are routed again. An antenna violation on a new wire is removed by
   a change of layer, never by a diode cell.
#. The ECO stage is run on the changed database. It times both modes at
   both corners with extracted parasitics, and it must end with nothing to
   do, because any repair that it makes places or resizes cells, and the
   change is then no longer metal-only.
#. The GDS is written and the whole sign-off is run again, with the table
   below added to the sign-off configuration. The sign-off reads a copy of
   the build folder (``-D build=FOLDER``) that holds the synthesized netlist
   of the changed RTL beside the changed layout. Its equivalence checks prove
   the changed layout equal to the changed RTL, and its frozen check confirms
   that no cell, filler or base-layer shape has moved.

Note that the stages of ``make`` follow the RTL through the synthesized
netlist, so once the RTL holds the fix, ``make eco`` or ``make gds`` would
start a new layout from synthesis. Steps 3 to 5 must keep the stages before
the ECO stage from running again, which the flow has no target for yet. The
``[frozen]`` table for such a change is shown below.

.. code-block:: toml

   [frozen]
   start  = "build/frozen/kannur_gtd.odb"
   keep   = ["ports", "placement", "base_layers", "clock_tree", "pins",
             "pin_order", "outline"]
   layers = ["TopVia1", "TopMetal1"]
   reason = "metal-only fix with the spare cells"

The start is the copy of the signed-off database. ``logic`` and ``netlist``
are not kept, because the fix changes both. ``clock_tree`` is left out when
the fix clocks a spare flop, which adds a sink to a lane's tree. A spare
flop that a fix uses stays off the scan chains unless the fix also threads
its SCD and SCE pins into one.

Open items
==========

The block is signed off on the layout of the sign-off run. The following
items are open at the time of these notes.

* The block carries no metal fill, and its densities meet the kit's
  minimum-density rules only once the chip's fill enters its outline
  (section 7.1).
* Hold into the SRAM data inputs has the least margin in the block, in both
  modes at the fast corner (section 8.3). That figure, the SRAM read paths
  and the SRAM power rest on the kit's abstract models of the macro and
  remain estimates.
* The metal-only change of section 10.2 has not been tried, and the flow has
  no target that keeps the routed layout while the RTL changes.
