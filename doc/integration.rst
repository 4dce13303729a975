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
58,463 standard cells after synthesis (sign-off run of commit e4051f7), and
runs on two asynchronous clocks, ``pix_clk`` at 160 MHz and ``cfg_clk`` at
50 MHz. Its function, ports and
registers are defined in the Kannur-GTD specification and the Kannur-GTD
interface. These notes give what the chip needs to place, connect, feed and
time the block.

Sources of the figures
----------------------

The figures come from the two layouts below, and each figure names its
source.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Name here
     - What was run
     - Layout
   * - Layout e62d038
     - ``make route`` and ``make handoff`` on commit e62d038, and the
       clock and pin reports of that flow
     - The RTL of the specification, with the outline of section 2
   * - Sign-off run
     - The whole sign-off command at commit f4eaf60
     - The RTL of commit 33ec69a, with the flow and constraints of commit
       f4eaf60, on a die of 2,389.6 x 1,493.5 um

The sign-off run read the RTL of commit f4eaf60 for its RTL checks but the
layout of the older RTL, which lacks the register copies and the edge-10
band distances (specification, section 3). It has not been repeated on
layout e62d038, so its figures for supplies, power and port timing stand for
the frozen block only as far as those changes leave them.

Outline
=======

The outline below is taken from the routed DEF of layout e62d038. It is the
outline of the specification, section 10, which is fixed at RTL freeze.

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

The origin is the die's lower-left corner and the LEF's origin (``FOREIGN
kannur_gtd 0 0``, ``SIZE 2386.4 BY 1491.5``). The stream pins are on the
north edge, so the block is placed in orientation R0 (N) with that edge
facing the stream hub. The routing tracks start at the origin, at a pitch of
0.48 um in x and 0.42 um in y on Metal1 to Metal5, and 2.28 um with an offset
of 1.64 um on TopMetal1.

Pins
====

North edge
----------

The 326 stream, descriptor and output pins lie on the north edge, in the
stream hub's order, within the middle 1.2 mm (x = W/2 - 600 um to
W/2 + 600 um, here 593.2 to 1,793.2 um). Each pin is a Metal2 rectangle of
0.2 x 0.72 um whose north edge lies on the die edge, centred on a Metal2
track. The pitch is 3.36 or 3.84 um, 3.69 um on average. The groups are
listed below, west to east, with the pin centres of layout e62d038.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Pins, in order
     - Count
     - First x (um)
     - Last x (um)
   * - ``live_tdata[29:0]``, bit 0 first (lane 0)
     - 30
     - 593.28
     - 700.32
   * - ``gold_tdata[29:0]`` (lane 0)
     - 30
     - 704.16
     - 811.20
   * - ``live_tdata[59:30]`` (lane 1)
     - 30
     - 815.04
     - 921.60
   * - ``gold_tdata[59:30]`` (lane 1)
     - 30
     - 925.44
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
     - 1,364.64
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
     - 1,619.04
   * - ``out_tdata[43:0]``, ``out_tvalid``, ``out_tuser[1:0]``
     - 47
     - 1,622.88
     - 1,792.32

Within each lane's 30 bits of a stream the channels follow the data format
of the interface (red, green and blue of the lane's pixel, bit 0 first).

West edge
---------

The 97 register port, clock, reset and scan pins lie on the west edge, level
with the logic band. Each pin is a Metal3 rectangle of 0.72 x 0.2 um whose
west edge lies on the die edge. The pitch is 7.14 um, or 6.72 um where a pin
is rounded to the 0.42 um track grid. The groups are listed below, north to
south, with the pin centres of layout e62d038.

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
against it, and ``make handoff`` copies it beside the views. The pins of
layout e62d038 follow the file in order and edge. On that outline the check
fails on one point, the first north pin, whose shape starts 0.02 um west of
the 1.2 mm window (section 10).

Clocks
======

Both clocks enter on the west edge, next to each other in the middle of the
west pins, and are asynchronous to each other. No timing relationship
between them is needed at the chip. Every signal that crosses between them
is synchronized or held by a handshake inside the block, and those paths are
bounded there to one ``pix_clk`` period.

The insertion delay is the late arrival at the clock pins of the block's
registers, with extracted parasitics and the 5% derate, from the clock pin.
The figures below are from layout e62d038.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 20 20 16

   * - Clock
     - Period, func
     - Period, shift
     - Insertion delay, slow (mean, range)
     - Insertion delay, fast (mean, range)
     - Skew, slow and fast
   * - ``pix_clk``
     - 6.25 ns
     - 40 ns
     - 1.737 ns, 1.653 to 1.828 ns
     - 0.762 ns, 0.710 to 0.793 ns
     - 0.176 ns, 0.083 ns
   * - ``cfg_clk``
     - 20 ns
     - 40 ns
     - 0.516 ns, 0.495 to 0.533 ns
     - 0.224 ns, 0.217 to 0.230 ns
     - 0.038 ns, 0.013 ns

The ``pix_clk`` figures cover its 7,012 registers and the ``cfg_clk``
figures its 270. The twelve macro clocks are left out, because each is taken
from higher up the tree on purpose. They lead their read-data registers by
0.319 to 0.541 ns at the slow corner and 0.134 to 0.231 ns at the fast
corner (the clock report of the routing stage).

The chip must drive each clock at least as strongly as an ``sg13g2_buf_8``,
the driver that the block was timed with. The timing models of section 9
include the insertion delay in every arc, so the chip balances its own clock
tree against them and not against the clock pins. In mode ``shift`` the
tester drives both clocks at 40 ns.

Resets
======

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
     - Path bound from the pin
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
its domain and check no hold on it. In test mode (``test_mode`` high) the reset pins
bypass the synchronizers, so the tester controls the release directly.

Supplies
========

Pins and straps
---------------

The block has one supply, VDD, and one ground, VSS, at 1.2 V nominal. Both
are pins on TopMetal1, formed by the block's own straps, which run north to
south over the full core height, as the table below shows for layout
e62d038. The same straps cross the macros.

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
     - 22.05 to 1,467.27, some from 22.46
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
layout e62d038 is the same as the one committed. A chip grid at another
pitch or offset must be analysed again.

The block draws nothing on TopMetal2, so the layer is free for the chip over
the whole block. ``make check-topmetal2`` found no TopMetal2 shape in the GDS
of layout e62d038.

Static drop and power
---------------------

The sign-off run measured the static drop below from ideal sources at the
feed points above, with the activity of the testbench's workload run at the
typical corner. The limit is the specification's 2.5% per rail. The chip's
own drop down to the feed points adds to these figures. The grid current
share comes from the project's grid current check (``make check-current``)
on the currents of the same run.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure (sign-off run)
     - Value
   * - Static drop, VDD
     - 0.126% (1.51 mV)
   * - Static drop, VSS
     - 0.141% (1.69 mV)
   * - Power, workload run, typical corner
     - 207.7 mW, of which 88.8 mW in the macros and 22.3 mW in the clock
       trees
   * - Grid current, largest share of the DC electromigration limit
     - 3.7%, in a Via4 cut of VSS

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
     - ``pix_clk``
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

In mode ``func``, ``scan_en`` and ``test_mode`` are held at 0. In mode
``shift`` both are 1.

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
   * - Worst setup slack, mode func, slow corner
     - +0.284 ns
   * - Worst hold slack, mode func, fast corner
     - +0.052 ns
   * - Worst setup slack at an output port, slow corner
     - +2.281 ns (``out_tdata[18]``)
   * - Largest offset of a port register from the mean arrival, slow
       corner
     - 0.076 ns (``pix_clk``), 0.005 ns (``cfg_clk``)

The flow's own extracted timing of layout e62d038 gives +0.293 ns setup at
the slow corner and +0.099 ns hold at the fast corner.

Hand-off views
==============

``make handoff`` builds the block from a clean checkout to GDS and writes the
views below into ``build/kannur_gtd/handoff/``. The timing models are
written in mode ``func`` from the extracted parasitics, one corner per
session. ``make handoff`` was run on commit e62d038 and wrote every file
below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``kannur_gtd.gds``
     - Layout, merged with the kit's cell and SRAM layouts
   * - ``kannur_gtd.lef``
     - Abstract: outline, pins, supply straps, obstructions on Metal1 to
       TopMetal1
   * - ``kannur_gtd_slow.lib``
     - Timing model at the slow corner (1.08 V, 125 C)
   * - ``kannur_gtd_fast.lib``
     - Timing model at the fast corner (1.32 V, -40 C)
   * - ``kannur_gtd.v``
     - Routed netlist, with the scan chains and the clock trees
   * - ``kannur_gtd.spef``
     - Extracted parasitics of the routed layout
   * - ``kannur_gtd.sdc``
     - Constraints of mode ``func`` as applied to the routed layout
   * - ``kannur_gtd_model.sdc``
     - The constraints from which the timing models were written
   * - ``pin_order.txt``
     - The pin order file of section 3.3

The constraints of mode ``shift`` are ``constraints/kannur_gtd.sdc`` read
with the mode set to ``shift``.

Open items
==========

The block is not signed off. The following items are open at the time of
these notes.

* The whole sign-off has not run on layout e62d038 or on the frozen RTL.
  The figures of the sign-off run in sections 6 and 8 come from the earlier
  layout, and that run ended SIGNOFF FAIL. Its RTL check found 44 registers
  of the band compare whose next states differ from the RTL, because its
  netlist was synthesized before the edge-10 change. It also failed on
  twelve unused ``cfg_wdata`` bits not yet listed as allowed, on the scan
  inputs' budget in mode ``func``, which the sign-off limits do not yet
  give, and on its missing run record.
* On the outline of layout e62d038 the first north pin (``live_tdata[0]``,
  centred at x = 593.28 um) has its west edge 0.02 um outside the 1.2 mm
  window, because the floorplan rounds pin positions down to the Metal2
  track. The pin must move one track east.
* The freeze commit is not yet set, and the outline has not yet joined the
  sign-off limits (specification, section 10).
