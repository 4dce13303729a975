========================
Kannur-GTD specification
========================

.. sectnum::
   :depth: 2

Design
======

Function
--------

Kannur-GTD is the golden-template alignment and difference engine of an
automated optical inspection camera ASIC. It receives a live tile from the
camera and a golden tile of the same scene from the stream hub, four pixels
per pixel-clock cycle. Each pixel has three 10-bit channels (red, green and
blue rings at three lighting angles). The golden tile is offset from the live
tile by a sub-pixel shift that the tile descriptor gives in 1/16 pixel.

The block resamples the golden tile to that shift, takes the 3x3 minimum and
maximum of the aligned golden around every pixel and widens both by a
tolerance that grows with the local Sobel gradient. A live pixel channel that
falls outside this band after a per-channel gain is a candidate. For every
pixel the block returns a 3-bit candidate mask and an 8-bit excess score,
exactly 16 pixel-clock cycles after the live pixel entered. The latency is
fixed because the downstream blob labeler rejoins the mask with its own
delayed copy of the live tile.

The block is one level, hardened flat on IHP SG13G2. The pixel clock runs at
160 MHz, which follows from rows of 272 cycles (256 active and 16 blanking) at
588 k rows/s from the camera front end. A register port runs on its own 50 MHz
clock, asynchronous to the pixel clock. The design holds twelve 256x32
two-port SRAM macros and 58,463 cells after synthesis (release run of
commit 4a24fc3), against a planned size of about 60,000 cells.

This specification describes revision 3 of the function, which release 1.5
and the derivatives' releases 2L-1.1 and SP-1.1 carry. Section 10.2 gives
the revisions and the releases that carry each.

Units
-----

The top level ``kannur_gtd`` instantiates the units below. The sizing
parameter ``LANES`` is 4, which the camera line rate caps. Values from 2 to 4
are accepted, and a tile row is always 256 pixels per lane.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Module
     - Function
   * - ``gtd_reset_sync``
     - Reset synchronizer, one for each clock domain
   * - ``gtd_sequencer``
     - Register file, settings transfer, stream tracking and status, made of
       the three units below
   * - ``gtd_config_port``
     - Register port, staging and transfer registers, commit handshake and
       status receive, on ``cfg_clk``
   * - ``gtd_pixel_settings``
     - Pending and active tile settings, descriptor, tile count and status
       send, on ``pix_clk``
   * - ``gtd_stream_tracker``
     - Beat counters, protocol checks, row control and output enable
   * - ``gtd_input_stage``
     - Pin registers of the live and golden pixel data
   * - ``gtd_lane``
     - One lane (``LANES`` instances), holding the clock gate and the units
       from the aligner to the band compare
   * - ``gtd_aligner``
     - Bilinear resampling of the golden stream, three channels
   * - ``gtd_gain``
     - Live gain, three channels
   * - ``gtd_line_buffer``
     - One 256-word row memory with read-before-write scheduling and a
       guard against a read and a write of one word at one edge
   * - ``gtd_window``
     - 3x3 aligned-golden windows, border replication, cross-lane columns
   * - ``gtd_gradient_tolerance``
     - Sobel L1 magnitude and tolerance
   * - ``gtd_band_compare``
     - 3x3 minimum and maximum, band, mask and score
   * - ``gtd_output_stage``
     - Collection of the lane results and the output pin registers
   * - ``gtd_sram_256x32``
     - Wrapper of the SRAM macro
   * - ``gtd_clock_gate``
     - Wrapper of the clock gate cell, for the lane gates and the settings
       gates
   * - ``gtd_sync``
     - Two-flop synchronizer of one bit

Data flow
---------

Beat k of a row carries pixels 4k to 4k+3, and lane i handles pixel 4k+i.
The input stage registers both streams at the north pins, and the sequencer
derives the row and tile control from TVALID, TUSER and the descriptor. In
each lane the golden path reads the previous golden row from its line buffer
and resamples the two golden rows into aligned row y+1. Two further line
buffers hold aligned rows y and y-1, so the window unit can assemble the 3x3
aligned-golden neighbourhood of live row y. The gradient unit computes the
Sobel magnitude and the tolerance from that window, and the band unit forms
the band from the window's minimum and maximum. The live path applies the gain
and waits in a delay line until the band of the same pixel is ready. The
output stage collects the four 11-bit lane results and registers them at the
north pins together with the live beat's delayed TVALID and TUSER.

Lanes 0 and 3 exchange columns across the die. Pixel 4k+3 needs the golden
and aligned columns of pixel 4k+4, which lane 0 holds in beat k+1, and pixel
4k needs pixel 4k-1 from lane 3 in beat k-1. Every such column travels from
register to register with no arithmetic between.

Arithmetic
==========

Definitions
-----------

Each channel is computed independently, and the reference model and the RTL
implement the following definitions bit-exactly. Coordinates outside the tile
are clamped to its edge, which replicates the borders.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Step
     - Definition
   * - Alignment
     - a(x,y) = ((16-fx)(16-fy) g(x,y) + fx(16-fy) g(x+1,y) +
       (16-fx)fy g(x,y+1) + fx fy g(x+1,y+1) + 128) >> 8
   * - Gain
     - v = min(1023, (live x gain + 512) >> 10), gain unsigned Q2.10
   * - Gradient
     - L1 = abs(Gx) + abs(Gy), 3x3 Sobel on a
   * - Tolerance
     - t = min(1023, base + ((slope x L1) >> 4)), slope unsigned Q4.4
   * - Band
     - lo = min3x3(a) - t and hi = max3x3(a) + t, signed, not clamped
   * - Mask
     - mask = (v < lo) or (v > hi)
   * - Excess
     - v - hi when v > hi, lo - v when v < lo, else 0
   * - Score
     - min(255, maximum of the three channels' excess)

The Sobel terms are Gx = (a(x+1,y-1) + 2a(x+1,y) + a(x+1,y+1)) -
(a(x-1,y-1) + 2a(x-1,y) + a(x-1,y+1)), and Gy is the same with rows in place
of columns. The alignment is computed separably with full precision and one
rounding. The horizontal step gives h0 = (16-fx) g(x,y) + fx g(x+1,y) and h1
likewise for row y+1, and the vertical step gives
a = ((16-fy) h0 + fy h1 + 128) >> 8. Both roundings of the design (alignment
and gain) round half up, because every operand is unsigned.

The band is compared in two steps. The distances of the gained value to the
window's extremes, v - max3x3(a) and min3x3(a) - v, are formed first, and the
tolerance is then subtracted from both, which gives v - hi and lo - v. A
channel is a candidate when one of the two is positive, and that one is its
excess. This is the definition above rearranged, so the result is the same
bit for bit.

A gained value of 1023 may have been clipped, by the saturation of the gain
or already by the camera. Its mask bit follows the band like that of any
other value, so a channel at full scale inside its band is no candidate and
has excess 0. Revision 2 of the function (releases 1.1 to 1.4, 2L-1.0 and
SP-1.0) also set the mask bit of every channel at 1023 whatever the band,
with the excess that the band gives, so a pixel could carry a mask bit with
a score of 0. Revision 1 (release 1.0) has the rule of revision 3.

Operand ranges
--------------

The widths of the datapath follow from the ranges below.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Quantity
     - Range
     - Width
   * - g, live, a, v, t
     - 0 to 1,023
     - 10 bits
   * - gain
     - 0 to 4,095 (x 2^-10)
     - 12 bits, Q2.10
   * - live x gain
     - 0 to 4,189,185
     - 22 bits
   * - h0, h1
     - 0 to 16,368
     - 14 bits
   * - Vertical sum with rounding constant
     - 0 to 262,016
     - 18 bits
   * - Gx, Gy
     - -4,092 to 4,092
     - 13 bits signed
   * - L1
     - 0 to 6,138
     - 13 bits
   * - slope x L1
     - 0 to 1,565,190
     - 21 bits
   * - v - max3x3(a), min3x3(a) - v
     - -1,023 to 1,023
     - 11 bits signed
   * - v - hi, lo - v
     - -2,046 to 1,023
     - 12 bits signed
   * - excess
     - 0 to 1,023
     - 10 bits

The largest L1 is 6 x 1,023. The coefficients of Gx + Gy are +2 on three
pixels of the window, -2 on three and 0 on the rest, so no window reaches
abs(Gx) = abs(Gy) = 4,092 at once. L1 is always even, because Gx and Gy both
have the parity of the sum of the window's four corners, so its lowest bit
need not be stored.

Tolerance grouping
------------------

The requirements write the tolerance as "base + (slope x L1) >> 4". This
specification reads the shift as scaling the product, because the slope
carries four fraction bits and the base is an integer in the units of the
pixel. The base is therefore not shifted. The literal precedence of most
programming languages, in which the sum is shifted, gives a different result.

A flat region tells the two readings apart, as the table below shows for a
flat golden of 500 (L1 = 0 at every offset), base 40, any slope and a live
value of 520 at gain 1.0.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Reading
     - t
     - lo
     - hi
     - mask
     - score
   * - base + ((slope x L1) >> 4), this specification
     - 40
     - 460
     - 540
     - 0
     - 0
   * - (base + slope x L1) >> 4
     - 2
     - 498
     - 502
     - 1
     - 18

The testbench's ``flat_tolerance`` run contains this case, and the reference
model's own test checks it.

Pipeline
========

Stages
------

The pipeline is counted in clock edges of ``pix_clk``. A live beat presented
on the pins in cycle n is captured by the rising edge that ends cycle n, which
is edge 0. Golden beat k arrives in the same cycle as live beat k. The result
of the beat is loaded into the output registers at edge 15 and is on the
output pins in cycle n + 16. The latency L is therefore 16 cycles, for every
pixel, setting and tile position, which leaves 4 cycles of the 20-cycle limit
in reserve.

The stages are listed below. The last column marks the arithmetic stages,
whose worst path must use at least half the period (3.125 ns). Every stage
must fit the full period at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 8 46 30 16

   * - Edge
     - Golden and window path
     - Live path
     - Arithmetic
   * - 0
     - Input registers at the pins, column count and row flags of the beat
     - Input registers at the pins
     - no
   * - 1
     - Transport registers in each lane, previous-golden word k read by the
       macros, row control and active tile settings from the sequencer
     - Transport registers
     - no
   * - 2
     - Read data registered beside the macro, previous-golden word k written
       with golden beat k
     - Transport registers
     - no
   * - 3
     - Previous and current golden in every lane, lane 0's word k+1 (its
       edge 2 of beat k+1) on its way to lane 3, bottom clamp and right
       border copies loaded
     - Transport registers, gain copy loaded
     - no
   * - 4
     - Neighbour columns in place, lane 0's word k+1 in lane 3, right border
       and bottom clamp selected
     - Gain multiply, round and saturate
     - yes
   * - 5
     - Aligner horizontal step, aligned-row words k read by the macros
     - Delay
     - yes
   * - 6
     - Aligner vertical step and rounding, aligned-row read data registered
     - Delay
     - yes
   * - 7
     - Own column with top and bottom borders, aligned rows 1 and 2 written
     - Delay
     - no
   * - 8
     - Window assembly with left and right borders, lane 0's column of beat
       k+1 in lane 3
     - Delay
     - no
   * - 9
     - Sobel sums and L1 magnitude, 3x3 minimum and maximum, base and slope
       copies loaded
     - Delay
     - yes
   * - 10
     - Slope multiply, base add, shift and saturation. Distances of the
       gained value to the 3x3 maximum and minimum
     - (joins the golden path)
     - yes
   * - 11
     - Tolerance subtracted from both distances, compare, mask and score
     -
     - yes
   * - 12, 13
     - Result delay in the lane
     -
     - no
   * - 14
     - Transport toward the output pins, output valid copies
     -
     - no
   * - 15
     - Output registers at the pins
     -
     - no

The live beat's valid and TUSER leave the sequencer at edge 1 and travel to
the output registers in the output stage, beside the data rather than through
the lanes. The two plain delay stages sit at the end of the lane, where the
word is narrowest (11 bits).

The gained value waits from edge 4 to edge 9 and is set against the window's
3x3 maximum and minimum at edge 10, while the tolerance is being formed. Edge
11 then subtracts only the tolerance before the compare, the excess and the
three-channel maximum. With both subtractions at edge 11, the score path of
the placed layout of commit 3f5eb6a missed the period by 0.68 ns.

Reasons for the schedule
------------------------

A line-buffer read is issued only after the beat that addresses it has been
captured, because the start of a row cannot be known earlier. Rows may follow
each other with no gap, and a row after a gap starts in a cycle that no
register has announced. The previous-golden address therefore comes straight
from the column count registered with the beat at edge 0, the lane clock gates
open from the beat's valid at edge 0, and the aligner starts its arithmetic at
edge 5, once lane 0's word k+1 has reached lane 3 at edge 4.

The window of lane 3 needs lane 0's aligned column of beat k+1. Lane 0 holds
its three rows of that column in its edge-6 registers (the aligner output and
the read-data registers of the aligned rows), which for beat k of lane 3 is
edge 7. The window is therefore assembled at edge 8, and lane 0's column
enters lane 3's window register through the row and column border
multiplexers only, so the cross-die wire ends in no arithmetic. Lane 0 takes
lane 3's column of beat k-1 from lane 3's own window register in the same way.

Each cross-lane column travels from register to register. The previous and
current golden words of lane 0 leave at edge 2 for lane 3, one stage earlier
than between the other lanes, because lane 3 works on the previous beat.

Setting copies
--------------

Settings change only between tiles, and two tiles can share the pipeline when
rows have no gap. The sequencer loads the active tile settings at edge 1 of
an accepted live tile start, and a tile-start flag then travels with the data.
Each stage's copy of a setting loads when the flag reaches that stage, as the
table below shows, so every pixel of a tile uses the settings that were
active at its own live tile start.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Copy
     - Loaded at edge
     - Used at edge
   * - Active tile settings (sequencer)
     - 1
     - 3 and 9, by the copies below
   * - Gain, per lane and channel
     - 3
     - 4
   * - Base and slope, per lane and channel
     - 9
     - 10
   * - Horizontal weights (fx), per lane and channel
     - 4
     - 5
   * - Vertical weights (fy), per lane and channel
     - 5
     - 6

The offsets load on the flag of beat 0 of golden row 1, as section 4.2
describes.

Register copies
---------------

No register may drive more than 24 datapath inputs, counted through buffers
and inverters. The per-tile offsets, per-channel gains, bases, slopes and the
row flags are therefore copied into registers in every lane, and in every
channel where needed. Synthesis builds a multiplexer select in both
polarities, so a flag that selects two groups of multiplexers can load its
register twice as heavily as the RTL suggests. The flags below have one copy
for each use for that reason.

.. list-table::
   :header-rows: 1
   :widths: 30 10 24 36

   * - Flag
     - Edge
     - Copies
     - Each copy selects
   * - Bottom clamp of the aligner
     - 3
     - Two per channel
     - The current golden word, or its right neighbour
   * - Right tile border, lane 3's aligner
     - 3
     - Two per channel
     - The previous golden's right neighbour, or the current golden's
   * - Tile start of the tolerance copies
     - 8
     - Two per channel
     - The base copy, or the slope copy (from release 1.2, the enable of
       their clock gates)
   * - Output valid
     - 14
     - One per lane and one more
     - One lane's 11 result bits, or ``out_tvalid`` and ``out_tuser``

With one copy of each, the stage report on the routed layout of commit
0436908 found 47 loads on the output valid and 25 to 40 on the other three.
Every copy carries a keep attribute, and synthesis is told to keep it.

Row slots and line buffers
==========================

Row slots
---------

Golden row y+2 beat k arrives in the same cycle as live row y beat k. A row
slot is the 256 consecutive cycles of one live row, one golden row, or both,
which start in the same cycle when both are present. A tile is 1,024 pixels
wide and at least 3 rows high, and any number of idle cycles may separate two
row slots.

The slots of a frame follow the order below, for tiles of H rows.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Slot
     - Live row
     - Golden row
   * - First of a frame
     - none
     - Row 0 of the first tile, with its descriptor
   * - Second of a frame
     - none
     - Row 1 of the first tile
   * - Inside a tile
     - Row y of tile t
     - Row y+2 of tile t
   * - Live row H-2
     - Row H-2 of tile t
     - Row 0 of tile t+1, with its descriptor
   * - Live row H-1
     - Row H-1 of tile t
     - Row 1 of tile t+1
   * - Last two of a frame
     - Rows H-2 and H-1 of the last tile
     - none

Work in a slot
--------------

In the slot of live row y the aligner computes aligned row y+1 from the
previous-golden buffer (golden row y+1) and the golden beat of the slot
(golden row y+2). When the slot's golden row is row 0 of the next tile, or the
slot has no golden row, the previous-golden row takes the place of the
current golden. This is the bottom clamp of the aligner.

The window of live row y takes aligned row y-1 from the aligned-row-2 buffer,
row y from the aligned-row-1 buffer and row y+1 from the aligner output of the
same slot. When live row y is row 0 of its tile (live TUSER bit 0 on beat 0),
row -1 is replaced by row 0 from the aligned-row-1 buffer. When the previous
slot had the aligner bottom clamp, live row y is the last row of its tile, and
row y+1 is replaced by row y from the aligned-row-1 buffer. In every row,
column -1 takes column 0 and column 1,024 takes column 1,023.

The descriptor offsets fx and fy are captured with the golden tile's first
beat and take effect at beat 0 of golden row 1 of that tile. The slot of
golden row 0 still completes aligned row H-1 of the previous tile, with the
previous offsets. After a pixel reset the offsets are 0 until the first
descriptor.

Buffer schedule
---------------

Each lane holds its quarter of three line buffers. Each word holds one
pixel's three channels in bits 29 to 0, and bits 31 and 30 are written 0.

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - Line buffer
     - Written in every slot with
     - Read for
   * - Previous golden
     - The slot's golden row (slots with a golden row only)
     - The aligner's upper row
   * - Aligned row 1
     - The aligner output, row y+1
     - Window row y, and the write data of aligned row 2
   * - Aligned row 2
     - Aligned row 1's read data, row y
     - Window row y-1

The kit's documentation of the two-port macro states that both ports operate
independently, with no conflict handling. A read and a write of one word at
one edge is therefore not harmless, since the kit defines no result for it,
and the design never lets one reach the macro. Every address is read before it
is written in the same row slot, as the table below shows.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Line buffer
     - Read at edge
     - Written at edge
     - Read ahead by
   * - Previous golden
     - 1
     - 2
     - 1 cycle
   * - Aligned row 1
     - 5
     - 7
     - 2 cycles
   * - Aligned row 2
     - 5
     - 7
     - 2 cycles

While the stream tracker is synchronized, the address rises by one per beat
within a row, so the read and the write of one edge address different
words. Before the tracker is synchronized, two beats a cycle or two apart
can carry one column. This happens after a pixel reset whose release lets
the logic start at beat 254 or 255 of a row with rows back to back, and
after a protocol error such as a live row that starts some cycles after the
golden row of its slot. Each line buffer therefore drops its read when the
write of the same edge addresses the same word
(``rd_go = rd_en && !(wr_en && wr_addr == rd_addr)``). The write
completes, and the read-data register takes the macro's held output,
because the macro holds ``B_DOUT`` when it is not read. The rows concerned
reach no enabled output (Kannur-GTD interface, section 3.2). The read and
the write that reach the macro at one edge thus always address different
words.

Two assertions in the line buffer check the enables at the macro's pins
(``rd_go`` and ``wr_en``). ``no_read_write_collision`` fails when a read and
a write of the same edge address the same word, and the guard makes it hold
on every input. ``read_follows_beat`` fails when a read does not belong to
a beat captured at the input registers the expected number of edges
earlier, with the same column, which would mean that a read ran ahead of
its beat.

Memories
========

Macro
-----

The twelve line-buffer memories are ``RM_IHPSG13_2P_256x32_c2_bm_bist``
macros, three per lane, each behind ``gtd_sram_256x32``. Port A writes and
port B reads. ``A_DLY`` and ``B_DLY`` are tied to 1, as the macro requires,
every BIST input is tied to 0 and the bit masks are all ones.

The figures of the macro that the floorplan and timing use are listed below.
They are taken from the kit's LEF and Liberty views, whose timing is an
abstract model, so the timing figures are estimates until the routed design is
timed.

.. list-table::
   :header-rows: 1
   :widths: 48 52

   * - Item
     - Value
   * - Size
     - 702.83 x 136.97 um, 0.0963 mm2
   * - Against the requirements' estimate of 0.07 mm2
     - 38% larger, 1.155 mm2 for twelve
   * - Pins
     - All on one long edge, Metal2, data bits spread over 700 um, clocks
       near the middle
   * - Supply pins
     - Metal4 stripes across the macro, VDD, VDDARRAY and VSS
   * - B_CLK to B_DOUT, slow corner
     - 5.25 to 5.45 ns (clock slew up to 0.35 ns, load up to 34 fF)
   * - B_CLK to B_DOUT at 0.19 ns slew and 10 fF
     - 5.345 ns
   * - Input hold, fast corner
     - up to 0.43 ns for slews up to 0.11 ns

Read path
---------

The clock-to-output time leaves less than 1 ns of the 6.25 ns period, so the
read data is registered at once. Each read-data register is a scan flop
placed within 20 um of its ``B_DOUT`` pin, in the channel that the macro's pin
edge faces, and held there from global placement on. Each macro has a clock
buffer of its own at its clock pin, which drives ``A_CLK`` and ``B_CLK``. Its
input is taken from the lane's tree above the leaf buffers of the read-data
registers, as many levels up as needed for the macro clock to arrive at least
0.3 ns before the earliest of them (three levels in the first tree). The
early macro clock also eases hold at the macro inputs. The macros of a lane
and their read-data registers hang below that lane's clock gate. The budget
is derived in section 9, and that of the 180 MHz grade, whose macro clocks
lead by 0.62 ns, in section 14.2.

Clocks, resets and crossings
============================

Clocks
------

The two clocks below are asynchronous to each other. No clock is divided
inside the block.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Clock
     - Mode func
     - Mode shift
     - Domain
   * - ``pix_clk``
     - 6.25 ns, 5.556 ns from release 1.3 on (section 14)
     - 40 ns
     - Streams, lanes, outputs, pixel part of the sequencer
   * - ``cfg_clk``
     - 20 ns
     - 40 ns
     - Register port, staging, transfer and status registers

Resets
------

Both resets (``pix_rst_n`` and ``cfg_rst_n``) are active low, asserted
asynchronously and released through a two-flop synchronizer in their own
domain. In test mode the reset pin bypasses the synchronizer. A reset clears
only its own domain. The transfer register holds no reset, and neither reset
clears it. A pixel-domain flag that is low in reset and rises one cycle after
the release is synchronized into the configuration domain, where its inverse
is read as ``STATUS`` bit 0.

No port accepts a transfer while the logic behind it is in reset. The register
port gives no acknowledge while the configuration logic is in reset. The
streams are ignored while the pixel logic is in reset and until the next
golden tile start.

Each reset must be held for the minimum length below.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Minimum assertion
     - What the length must cover
   * - ``pix_rst_n``
     - 16 ``pix_clk`` periods (100 ns)
     - The configuration domain's sight of the reset, and the return of both
       handshakes to idle
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` periods (80 ns)
     - The pixel side's answer to the dropped commit request and status
       acknowledge

From release 1.2 on the layout flow builds each synchronized reset as a
buffer tree of its own after global placement. The tree starts at one
test-mode select beside the synchronizer, groups the reset pins by location
with at most 8 loads a buffer and leaf groups within 200 um, adds repeaters
where a load lies more than 600 um from its driver, and sizes each buffer to
a drive time of 0.1 ns. Later repair keeps its cells. The route stage reports
the recovery and removal slack of every reset pin at the slow corner, by
lane. Releases 1.0 and 1.1 leave the distribution to timing repair.

The synchronizer stages of every crossing carry no reset. They keep sampling
the far side through a reset of their own domain, so they hold its true level
on the first cycle after the reset, once they have seen two edges of their
clock within it. Both minimum lengths contain many more than two edges.

The pixel reset is long enough for the following reasons.

* The configuration domain must see the pixel reset, to hold back commits and
  to send the last commit again after it. The flag that it samples drops with
  the reset and rises one cycle after the release. A two-flop synchronizer
  passes a level that lasts two ``cfg_clk`` periods and its capture window,
  and 100 ns holds five periods, so the flag is seen at any phase of the
  clocks. A shorter pulse could pass unseen and leave the reset values active
  while the registers show the last commit.
* The valid, tile-start and output registers of the pipeline are cleared at
  once by the reset, so no result from before it leaves after it. The data
  registers carry no reset, and they are used only under a valid flag.
* While the pixel side is in reset its commit acknowledge and status request
  are low. The configuration side sees both and drops its own status
  acknowledge within 80 ns, so both handshakes are idle on both sides when a
  pixel reset of the minimum length ends.

The configuration reset is long enough for the following reasons.

* The commit request and the status acknowledge drop at once. The pixel side
  sees each drop within three or four ``pix_clk`` edges (25 ns at most). It
  drops its commit acknowledge in answer, and keeps a status request that has
  not yet seen its acknowledge. The 80 ns of the reset cover this three times,
  so when the configuration logic leaves reset the commit handshake is idle on
  both sides, and a status request still high is served as a new round.
* A new transfer starts only after the configuration side has seen the pixel
  acknowledge low, so even a transfer that the reset interrupted cannot
  overlap the next one.

Settings transfer
-----------------

Register writes go to staging registers in the configuration domain. A commit
copies them into the transfer register, which then stays stable, and raises a
request level toward the pixel domain. The pixel domain synchronizes the
request in two flops. At its rising edge the pixel domain copies the transfer
register into its own pending settings and raises its acknowledge, and it
drops the acknowledge when the synchronized request is low. The configuration
side acknowledges the commit on the register port once the synchronized pixel
acknowledge is high, drops its request, and stays busy until the pixel
acknowledge is low again. The handshake is four-phase and idles low after
either reset.

The pending settings are copied into the active tile settings at every
accepted live tile start, and from there reach the pipeline stages with the
tile-start flag. A commit never waits for a tile, and the last commit before a
tile start wins.

The committed flag (``STATUS`` bit 1) is set by a commit and cleared only by
the configuration reset. The staged flag (``STATUS`` bit 3) is set by any
write to a staging register and cleared only by the configuration reset. The
two flags make every reset of one domain alone leave the other coherent:

* After a pixel reset alone, the pending and active settings return to the
  register reset values. When the configuration side sees the pixel domain
  leave reset and the committed flag is set, it sends the transfer register
  again, without a staging copy and without a port acknowledge. The active
  settings then match the last commit. With the committed flag clear nothing
  is sent, and the reset values stand. This covers the transfer register
  after power-up, which was never written.
* After a configuration reset alone, the pixel domain keeps its settings and
  receives nothing. A commit held on the port through the reset is
  acknowledged after it without a transfer until a staging register has been
  written, so the reset values of the staging registers never overwrite the
  active settings.

Status transfer
---------------

Errors, the tile count and the last tag cross from the pixel domain in one
four-phase handshake. Error events of any pixel cycle are collected in a
pending register. When the handshake is idle, the pending errors move into a
held send register, the tile count and tag are copied beside them, and the
request level rises. At the rising edge of its synchronized request, the
configuration side ORs the sent errors into ``ERROR``, loads the ``TILES`` and
``TAG`` snapshots, and raises its acknowledge until the request is low. Events
that arrive during a handshake stay pending for the next one, so two errors in
consecutive pixel cycles are both reported. Both sides idle low after either
reset, so the reset of one domain reports no error.

Crossings
---------

Every signal that crosses between the domains is one of those listed below.
Every multi-bit value is held stable by its handshake from before the request
rises until after the acknowledge has been seen.

.. list-table::
   :header-rows: 1
   :widths: 32 20 48

   * - Signal
     - Direction
     - Crossing
   * - Commit request
     - cfg to pix
     - Level, two-flop synchronizer
   * - Transfer register (90 bits)
     - cfg to pix
     - Held data, sampled after the synchronized request rises
   * - Commit acknowledge
     - pix to cfg
     - Level, two-flop synchronizer
   * - Status request
     - pix to cfg
     - Level, two-flop synchronizer
   * - Errors, tile count, tag (43 bits)
     - pix to cfg
     - Held data, sampled after the synchronized request rises
   * - Status acknowledge
     - cfg to pix
     - Level, two-flop synchronizer
   * - Pixel running flag
     - pix to cfg
     - Level, two-flop synchronizer (``STATUS`` bit 0)

Modes, scan and clock gating
============================

Modes
-----

Two modes are timed. Mode ``func`` has ``scan_en`` = 0 and ``test_mode`` = 0
and times both clocks at their functional periods. Mode ``shift`` has
``scan_en`` = 1 and ``test_mode`` = 1 and times scan shift at 40 ns on both
clocks, which the tester drives.

Scan
----

Every flop is a mux-D scan flop. The RTL connects each ``scan_out`` bit to
its ``scan_in`` bit through an AND gate with ``test_mode``, so the scan
outputs stay low in mode ``func``. The layout flow inserts the chains between
``scan_in`` and the AND gate. The eight chains are stitched by location after
the first global placement, as the table below shows.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Chain
     - Flops
     - Order
   * - 0
     - Every ``cfg_clk`` flop
     - Bands of 25 um, north to south, each run west to east and back in
       turn
   * - 1 to 7
     - The ``pix_clk`` flops, cut into seven vertical strips of equal count
       (1,011 each in the first layout), west to east
     - As chain 0, within the strip

Every chain stays within one clock domain, so no lockup latch is needed. No
chain ends on the first stage of a synchronizer, so that a metastable capture
never reaches ``scan_out`` directly. Where a strip would end on one, that
flop swaps places with the nearest flop before it that is not a first stage.

The project's own shift simulation pushes a pattern through every chain.

In releases 1.0 and 1.1 the spare flops (section 8.7) join no chain, and
release 1.1's twelve full-scale registers are spare flops with their scan pins
tied low. From release 1.2 on every flop is on a chain: the full-scale
registers of revision 2 (releases 1.2 to 1.4, 2L-1.0 and SP-1.0) are ordinary
registers of the RTL, revision 3 has none, and the 40 spare flops are stitched
with the others, with their data input tied low, so that a spare flop that a
later change uses has already been tested by scan. Each spare flop is clocked
through a clock gate of its own whose enable is the flop's own output, which
the reset holds low, and whose test enable is ``scan_en``. The gate is clocked
from the nearest settings gate of its lane with room for a load (section 7.3),
so it shifts in mode ``shift`` and adds no load to a free-running tree in mode
``func``.

Clock gating
------------

Each lane has one lane clock gate, ``sg13g2_slgcp_1`` behind
``gtd_clock_gate``. Its enable is the lane's beat valid ORed with the lane's
valid flags of edges 1 to 12. The beat valid is loaded at edge 0 from TVALID
of either stream, so
it is high in the cycle after a live or golden beat is presented, and the
valid flag of edge k repeats it k cycles later. The enable of a cycle
decides whether the gate passes the rising edge that ends that cycle. The
test enable is ``scan_en``, so every lane clock runs in shift. The input
stage, the output stage and the sequencer's control registers are not gated.
The settings registers have gates of their own, described at the end of this
section.

A beat captured at edge 0 needs the lane's edges 1 to 13, from the transport
registers to the second result delay stage (section 3.1), and edges 14 and
15 belong to the ungated output stage. The beat valid itself gates edge 1 and
the valid flags of edges 1 to 12 gate edges 2 to 13. The enable of every lane
must therefore follow the rule below, counted in ``pix_clk`` cycles.

* The enable is high in a cycle exactly when the lane's beat valid was high
  in that cycle or in one of the 12 cycles before it, counting only cycles
  since the last pixel reset.
* The enable is low while the pixel reset is asserted.

While ``scan_en`` is low, the gated clock thus gives each beat the edges that
carry it from edge 0 to its last lane stage, and no edge once the lane has
been idle for more than 12 cycles. A lane clock that never stops leaves every
output correct, so the rule is held by two assertions beside the clock gate
in ``gtd_lane``, one for each direction. One fails when the enable is low in
a cycle in which the rule needs it high, and the other when it is high after
more than 12 idle cycles. They are judged at every ``pix_clk`` edge outside
the pixel reset in every testbench run on the RTL. Synthesis ignores them,
and the gate-level simulations have none.

Release 1.2 loads every register that holds its value for a tile or longer
through clock gates of its own, a change after freeze for power (section
10.2). Before, each of these registers was loaded through an enable
multiplexer on a running clock. Now it loads at every edge of its gated
clock, and the gate's enable is the old load condition. Every gate is a
``gtd_clock_gate`` with ``scan_en`` as its test enable, so every flop shifts
in mode shift. A gate drives at most eight flops, the fanout limit that the
cells set on a clock net, so a register is split into slices of eight flops
or fewer, each behind its own gate on the same enable. The gates in the lane
units take the lane clock as their input, so they sit below the lane gate.

The table below lists the gates. The lane rows count one lane, and the four
lanes hold four times as many.

.. list-table::
   :header-rows: 1
   :widths: 17 23 7 7 32 14

   * - Module
     - Registers
     - Flops
     - Gates
     - Enable
     - Clock
   * - ``gtd_gain``
     - ``gain_e3``
     - 36
     - 6
     - ``tile_start_e2`` of the channel
     - Lane clock
   * - ``gtd_gradient_tolerance``
     - ``base_e9``, ``slope_e9``
     - 54
     - 9
     - ``tile_start_e8`` of the channel, its base copy for the base and its
       slope copy for the slope
     - Lane clock
   * - ``gtd_aligner``
     - ``weight_left_e4``, ``weight_right_e4`` (the right weight twice from
       release 1.3 on, 27 flops before)
     - 39
     - 6
     - ``offset_load_e3`` of the channel
     - Lane clock
   * - ``gtd_aligner``
     - ``weight_upper_e5``, ``weight_lower_e5``
     - 27
     - 6
     - ``offset_load_e4`` of the channel
     - Lane clock
   * - ``gtd_lane``
     - ``fx_e3``, ``fy_e3``
     - 8
     - 1
     - ``offset_load_e2``
     - Lane clock
   * - ``gtd_pixel_settings``
     - ``pending_settings``
     - 90
     - 12
     - A transfer arrives (synchronized request high, acknowledge low), or
       pixel reset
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
     - Status capture or pixel domain in reset, or configuration reset
     - ``cfg_clk``

In all, 951 ``pix_clk`` flops (903 in release 1.2) sit behind 151 gates and
220 ``cfg_clk`` flops behind 32, and the synthesized netlist holds 187 gates with the four lane
gates. The register port's groups are gated too, although a ``cfg_clk`` flop
draws about a third of the clock power of a ``pix_clk`` flop. Its 220 flops
drew 0.47 mW in release 1.1's power table, 2.1 to 2.2 uW each, and in the
``workload`` run the staging registers load at 6 edges, the transfer
register at one and the snapshots at 472 of 2,841, so each gate still saves
more than it draws.

A gate in front of a register with a reset is also open while its domain's
reset is asserted. The flops are held in reset either way, but a reset that
is low from power-up has no falling edge in simulation, and flops behind a
closed gate would keep their start state. The gate therefore also passes the
edge at which the synchronized reset is released, so the removal check of
these flops must hold, as it must for every flop whose data differs from its
reset value. The gates in the lane units are not opened in reset, because
their input, the lane clock, runs in reset only while a beat is still in the
lane, as before release 1.2.

A gate that is closed at an edge where its register must load leaves the
previous tile's or the previous write's value in place. Where a beat or a
read needs that load, the rule is held by an assertion that ties the gate's
enable to the event that calls for the load, one stage before or after the
enable itself where the design has such a stage. The lane units' checks sit
in ``gtd_lane`` and count ``pix_clk`` cycles. The control bit they start from
travels with a beat, so the lane clock passes both edges that a check spans.
Every check uses ``disable iff`` on its domain's reset and is judged one edge
after it starts, at every edge of its clock in every testbench run on the
RTL, as the lane gate assertions are.

The assertions are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 20 46

   * - Assertion
     - Module, clock
     - Fails when
   * - ``gain_gates_open_for_tile``
     - ``gtd_lane``, ``pix_clk``
     - A gain gate is closed in the cycle after ``tile_start_e1``
   * - ``tolerance_gates_open_for_tile``
     - ``gtd_lane``, ``pix_clk``
     - A base or slope gate is closed in the cycle after ``tile_start_e7``
   * - ``weight_gates_open_for_load``
     - ``gtd_lane``, ``pix_clk``
     - A horizontal weight gate is closed one cycle after
       ``offset_load_e2``, or a vertical one two cycles after it
   * - ``weight_gates_closed_otherwise``
     - ``gtd_lane``, ``pix_clk``
     - A weight gate is open in any other cycle
   * - ``offset_gate_open_for_load``
     - ``gtd_lane``, ``pix_clk``
     - The offset gate is closed in the cycle after ``offset_load_e1``
   * - ``offset_gate_closed_otherwise``
     - ``gtd_lane``, ``pix_clk``
     - The offset gate is open in any other cycle
   * - ``pending_gate_open_for_transfer``
     - ``gtd_pixel_settings``, ``pix_clk``
     - The commit acknowledge rises at an edge that the pending gate did not
       pass
   * - ``tile_gates_open_for_accept``
     - ``gtd_pixel_settings``, ``pix_clk``
     - The tile settings, count and tag gates are closed at a tile accept
   * - ``descriptor_gate_open_for_tile``
     - ``gtd_pixel_settings``, ``pix_clk``
     - The descriptor gate is closed at the descriptor beat
   * - ``status_gate_open_for_launch``
     - ``gtd_pixel_settings``, ``pix_clk``
     - The status request rises at an edge that the send register's gates
       did not pass
   * - ``staging_gates_open_for_write``
     - ``gtd_config_port``, ``cfg_clk``
     - A write of ``GAIN_x`` or ``TOL_x`` is acknowledged and its staging
       gates did not pass the edge that acknowledged it (one check a
       channel)
   * - ``transfer_gates_open_for_commit``
     - ``gtd_config_port``, ``cfg_clk``
     - The bus commit flag rises at an edge that the transfer gates did not
       pass
   * - ``transfer_gates_closed_otherwise``
     - ``gtd_config_port``, ``cfg_clk``
     - The transfer gates pass any other edge
   * - ``snapshot_gates_open_for_capture``
     - ``gtd_config_port``, ``cfg_clk``
     - The status acknowledge rises, or the pixel domain is in reset, at an
       edge that the snapshot gates did not pass
   * - ``snapshot_gates_closed_otherwise``
     - ``gtd_config_port``, ``cfg_clk``
     - The snapshot gates pass any other edge, apart from the first edge
       after a configuration reset

In shift every gate passes the clock, and in the RTL the transfer and send
registers then load at every edge. ``transfer_stable`` and ``status_stable``
therefore rest while ``scan_en`` is high.

Each rule was tried in the simulator on copies of the RTL of commit
9aad130 with one enable changed, in the eleven testbench runs other than
``reset_pixel``, which the simulator fails on every revision. Every change
below failed at least one assertion in every run. A gain or tolerance gate
closed one cycle early also changes scores in the ``tile_settings``,
``flat_tolerance``, ``reset_both`` and ``reset_transfer`` runs. A pending,
tile, descriptor, staging or transfer gate that stays closed changes outputs
or register reads in every run, and a status or snapshot gate that stays
closed changes the reads of ``ERROR``, ``TILES`` or ``TAG`` in ten runs. An
offset or weight gate closed one cycle early changes no output in any run,
because the offset that it loads an edge early is already the new tile's.

A gate held open loads its register at every edge, so the register takes a
new value as soon as its input changes instead of at the load. That shows at
the outputs for the gain and tolerance copies, where the beats just before a
tile start are judged with the new tile's settings (``tile_settings``,
``flat_tolerance`` and reset runs), for the pending settings
(``tile_settings`` and two reset runs), the tile settings (nine runs), the
descriptor and the staging registers (every run), and ``status_stable`` fails
on the send register. The offset, weights, transfer register and snapshots
changed no output in any run when held open, because their inputs change
only at or near their own load. A held-open snapshot would still sample the
send register while the pixel side may be changing it. For these four groups
the second assertion, closed otherwise, fails in every run instead.

Floorplan and clocking
======================

Outline
-------

The outline is a 1.6:1 rectangle, wider than tall, sized so that standard
cells and macros fill 62% of the core at the start of placement. The plan's
estimate of the cell area gave a first die of 2,600 x 1,625 um. Until RTL
freeze the floorplan script sizes the die from the synthesized netlist
instead, with every flop counted as its scan twin. The first full-size
synthesis gave 2,389.6 x 1,493.5 um (section 9.2). The outline is fixed at
RTL freeze at 2,386.4 x 1,491.5 um (section 10), and it joins the sign-off
limits then.

Pins
----

The pins are placed from the project's pin order file, and a script checks
the placed pins against it. The placement is given below for a die of width W
and height H.

.. list-table::
   :header-rows: 1
   :widths: 12 12 34 42

   * - Edge
     - Layer
     - Span
     - Pins, in order
   * - North
     - Metal2
     - x = W/2 - 600 um to W/2 + 600 um, evenly spread
     - Lanes 0 to 3 west to east, each with live R, G, B and then golden R,
       G, B, bit 0 first. Then the stream valids and TUSER bits, the
       descriptor, and the outputs in lane order with their valid and TUSER
       last (326 pins, the stream hub's order)
   * - West
     - Metal3
     - From 20 um below the core top down to 40 um above the macros, level
       with the logic band
     - Register port requests, both clocks with their resets in the middle,
       acknowledge and read data, then the scan ports (97 pins)
   * - South, east
     -
     -
     - None

Regions
-------

Lane i owns the vertical strip from x = i W/4 to (i+1) W/4. Its logic sits in
the northern band of the strip, under the pins, and its three macros in the
southern band. The input and output stages form a strip under the north pins.
The pixel part of the sequencer sits under the descriptor pins, and its
register file near the west edge.

Macros
------

Each lane's three macros stand upright (rotated by 90 degrees, long edge
north to south) side by side, flush with the south core edge. Each pin edge
faces a channel of at least 50 um, which holds the read-data registers and the
write-path buffers. The macros are placed west to east in the order below.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Macro
     - Pin edge
     - Channel
   * - Previous golden
     - East
     - Its own, toward the back of aligned row 1, 40% of the room left
   * - Aligned row 1
     - East
     - Shared with aligned row 2, the other 60%
   * - Aligned row 2
     - West
     - Shared with aligned row 1

The room left is the strip width less the two core insets and the three
macros, and the script fails when either channel would be narrower than
50 um. Aligned rows 1 and 2 face each other because row 1's read data is row
2's write data. A halo of 2.5 um surrounds every macro, and the standard-cell
density in the macro band is held at 40% so that the channels keep room for
the read-data registers and the wires to the pins. The macro's n-well reaches
0.22 um past its outline, and the halo keeps the n-well of the first cell in
each row the kit's 1.8 um (rule NW.b1) away from it. A halo of 2 um left 744
markers of that rule in the whole sign-off run on the layout of commit
0436908, and the run at commit f4eaf60 found none.

Clock tree
----------

``pix_clk`` enters at the west edge and runs east along the logic band. Each
lane's clock gate is placed at the centre of its own sinks, so the lane's
tree starts in the middle of the lane. Below each gate the tree serves the
lane's logic, its macros and their read-data registers, with each macro clock
taken from above the read-data registers' leaf buffers (section 5.2).
``cfg_clk`` also enters at the west edge and serves the register file near
it. Timing is repaired at both corners after the tree, with a hold margin of
0.1 ns for the macro inputs at the fast corner.

Releases 1.0 and 1.1 build the tree from buffers of 2 to 16 drive strength,
with at most 8 sinks a buffer and a skew bound of 0.1 ns given to the tree
builder. Release 1.2 builds it for power (section 13.3). Every sink cluster
is driven by ``sg13g2_buf_2``, the settings gates are moved to the centre of
their sinks from the bottom of the tree up, and every buffer above the
leaves is then sized down to the smallest that keeps a slew of 0.15 ns at
the slow corner, as long as no register below it ends later than the
clock's latest register or its earliest plus 0.1 ns. The skew bound given to
the tree builder stays, but the sizing pass trades skew for power, and the
routed tree of release 1.2 has a skew of 0.35 ns at the slow corner (0.21 ns
in release 1.1), which the timing repair takes into account.

The 0.15 ns is the sizing pass's aim on the placement estimate of the
wires. On the routed layout the slew at the slow corner must stay within
0.20 ns at every pin of both clock trees, from the clock port through the
buffers and clock gates to the clock pins of the flops and SRAMs.

Power grid
----------

The grid is built from the layers below. Signals use Metal1 to Metal5, and
nothing is drawn on TopMetal2, which belongs to the chip.

.. list-table::
   :header-rows: 1
   :widths: 14 16 18 52

   * - Layer
     - Direction
     - Width and pitch
     - Use
   * - Metal1
     - East to west
     - 0.44 um, every row
     - Standard-cell rails, joined to TopMetal1 by via stacks at every
       crossing
   * - Metal5
     - East to west
     - 2.0 um at 75.6 um
     - Straps along the rows of the logic band, joined to TopMetal1, each
       centred on a row
   * - Metal5
     - East to west
     - Stripe width, 4.42 um
     - One strap over every Metal4 supply stripe of every macro, which runs
       east to west once the macro is upright, joined to the stripe and to
       TopMetal1
   * - TopMetal1
     - North to south
     - 2.2 um at 37.8 um
     - Straps across the whole core, over the macros too, and the block's
       supply pins

The Metal5 strap over a macro stripe also joins the macro's VDD and VDDARRAY
pins, which share the stripe's track. The row straps start above the macro
band, because lower down they would meet the macro straps of the other net at
the macro edges. The channels between the macros are fed by the rails' via
stacks to TopMetal1 alone.

Spare cells
-----------

Spare cells allow a late fix of the datapath as a change of the metal and
via layers alone. Each lane holds ten clusters among its arithmetic (gain,
alignment, gradient and tolerance, band compare). The lane's arithmetic
cells are split into two bands of equal count by height and each band into
five groups of equal count by width, and a cluster is placed at the centre
of each group, so the clusters follow the cells where a fix would be made.
A cluster holds the cells below. Every input is tied low through a tie cell
(at most seven inputs a tie cell, within the library's fanout limit of 8),
and every output is left open. The spares are inserted after global
placement, and repair never sizes or removes them. Up to release 1.1 they
are inserted after scan stitching and join no chain. From release 1.2 on
they are inserted before it, and each spare flop is stitched into a chain
with its own clock gate (section 7.2), which adds 40 gates to the 440 cells
below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Cell
     - Count
     - Use
   * - ``sg13g2_inv_2``
     - 2
     - Inversion, buffering
   * - ``sg13g2_nand2_2``
     - 2
     - Gating, any two-input function with the inverters
   * - ``sg13g2_nor2_2``
     - 2
     - Gating, any two-input function with the inverters
   * - ``sg13g2_mux2_2``
     - 1
     - Select, hold with a flop
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - One more register stage, with reset and scan pins
   * - ``sg13g2_tielo``
     - 3
     - Input ties, reused as constants in a fix

The 40 clusters hold 440 cells (320 spares and 120 ties), about 0.7% of the
standard cells after placement and of their area. A share near 1% is usual
for a block past RTL freeze. This block's datapath is a fixed pipeline of
four identical lanes, so a fix is expected to need a few gates and perhaps a
register in each lane rather than new logic.

Sizes and margins
=================

The block has one level and is hardened flat, so the flat timing across a
hierarchy that a hierarchical design needs does not apply, and the whole IR
drop limit belongs to this level. Figures marked as estimates rest on planned
cell counts or on the abstract timing and power models of the kit, and are
replaced by measured figures as runs give them.

Cells and flops
---------------

The plan estimated about 100,000 cells at ``LANES`` = 4 before any
synthesis. The first full-size synthesis, recorded at commit d9f4664, gave
the counts below, so the planned size is corrected to about 60,000 cells at
``LANES`` = 4. The sign-off size cap is twice the corrected figure, 120,000
cells. The synthesis timing and wires are estimates by fanout, before any
layout.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Planned
     - First synthesis
   * - Cells
     - about 60,000 (about 100,000 before synthesis)
     - 58,915
   * - Flops
     - about 8,000
     - 7,347
   * - Logic cells
     -
     - 50,471
   * - Synthesis buffers and ties
     -
     - 1,081
   * - Clock gates and SRAM macros
     - 4 and 12
     - 4 and 12
   * - Standard-cell area
     - about 1.4 mm2
     - 0.846 mm2
   * - Standard-cell area with scan flops
     -
     - 0.953 mm2

Every flop becomes a mux-D scan flop of 63.5 to 68.9 um2 after synthesis.
The sign-off command fits about 150,000 synthesized cells at 130 nm on this
machine, counted without synthesis buffers and ties, because synthesis of IHP
designs has been seen to add about one buffer per logic cell. The first
synthesis without buffers and ties (57,834 cells) is well below that, so
``LANES`` stays at 4.

Outline arithmetic
------------------

The outline follows from the areas below at 62% starting utilization and an
aspect ratio of 1.6, with the core inset by 20.16 um at the sides and 22.68 um
at the top and bottom so that tracks, sites and 3.78 um rows share one
origin.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Plan's estimate
     - First synthesis
   * - Standard cells with scan flops
     - 1.40 mm2
     - 0.953 mm2
   * - Macros, 12 x 0.0963 mm2
     - 1.155 mm2
     - 1.155 mm2
   * - Sum
     - 2.555 mm2
     - 2.108 mm2
   * - Core at 62%
     - 4.12 mm2
     - 3.40 mm2
   * - Die
     - 2,600 x 1,625 um
     - 2,389.6 x 1,493.5 um
   * - Core
     - 2,559.7 x 1,576.3 um
     - 2,349.3 x 1,447.7 um

On the frozen outline (section 10) a lane strip is 596.6 um wide. It holds
three macros of 137 um (410.9 um) and two core insets (40.3 um), which leaves
145.4 um for the channels, 58.08 um beside the previous-golden macro and
86.40 um between the aligned rows once both are rounded to the 0.48 um site.
The macros and their halo reach 728.0 um above the die's south edge, which
leaves a logic band of about 739 um under the north pins. The standard cells
fill about 42% of the core outside the macros. After placement and repair
the layout of commit e62d038 is at 64.0% utilization.

Pins and pitch
--------------

The pin counts and the average pitches are derived below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Group
     - Pins
     - Placement
   * - Live stream
     - 123
     - North
   * - Golden stream
     - 123
     - North
   * - Descriptor
     - 33
     - North
   * - Output
     - 47
     - North
   * - North total
     - 326
     - 1,200 um, 3.68 um average pitch
   * - Register port
     - 75
     - West
   * - Clocks and resets
     - 4
     - West
   * - Scan
     - 18
     - West
   * - West total
     - 97
     - 679 um of the 1,491.5 um edge, 7.1 um pitch

On the frozen outline the north window spans x = 593.2 to 1,793.2 um. Each
lane's 60 data pins take about 221 um, so lane 0's pins sit over lane 1's
strip and lane 3's over lane 2's. The distance from a lane's pins to the
middle of its strip is therefore up to about 0.8 mm, which the transport
registers at edge 1 absorb in one full stage. The north pins lie on Metal2,
whose 0.48 um track pitch gives about 7.7 tracks per pin.

SRAM read path
--------------

The read path from the macro clock to the read-data register is budgeted
below at the slow corner. The access time is the kit's abstract model, so
every figure of this path is an estimate, the routed ones included.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - ns
     - Remaining
   * - Period
     - 6.25
     - 6.25
   * - B_CLK to B_DOUT at 0.19 ns slew and 10 fF
     - 5.345
     - 0.905
   * - 5% derate on the access
     - 0.267
     - 0.638
   * - Setup uncertainty
     - 0.19
     - 0.448
   * - Scan-flop setup
     - 0.30
     - 0.148
   * - Macro clock early by at least
     - +0.30
     - 0.448
   * - Derate on the register's clock branch (estimate)
     - 0.05
     - 0.40

In the routed layout of commit e62d038 the macro clocks lead their earliest
read-data register by 0.319 to 0.541 ns at the slow corner and by 0.134 to
0.231 ns at the fast corner. With extracted parasitics, the whole sign-off
run at commit f4eaf60, whose layout was built from the RTL of commit
33ec69a, gives the twelve read paths 0.459 to 0.670 ns of setup slack at the
slow corner, against the 0.40 ns left above.

The 10 fF load covers the flop's input and 20 um of wire, which is why each
read-data register must stay within 20 um of its pin.

Input and output budgets
------------------------

The port budgets are taken against the mean clock arrival at the registers of
the domain, so the insertion delay of the tree cancels. What remains inside
the block is set out below. The clock tree stage gives arrivals of 1.18 to
1.78 ns at the slow corner, the early macro clocks included, so a port
register may lie about 0.3 ns from the mean. That offset and the
clock-to-output time are estimates.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Input path item
     - ns
     - Remaining
   * - Period
     - 6.25
     - 6.25
   * - Input delay outside
     - 2.5
     - 3.75
   * - Setup uncertainty
     - 0.19
     - 3.56
   * - Scan-flop setup
     - 0.30
     - 3.26
   * - Port register earlier than the mean (estimate)
     - 0.3
     - 2.96

The input registers sit in the strip under the pins, so the 2.96 ns carry a
wire of less than 100 um and the few gates of the row counters.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Output path item
     - ns
     - Remaining
   * - Period
     - 6.25
     - 6.25
   * - Output delay outside
     - 2.8
     - 3.45
   * - Setup uncertainty
     - 0.19
     - 3.26
   * - Port register later than the mean (estimate)
     - 0.3
     - 2.96
   * - Clock-to-output of the register (estimate)
     - 0.4
     - 2.56

The output registers sit under the output pins, so the 2.56 ns carry a wire
of less than 100 um. The register port has 10 ns outside on a 20 ns period,
which leaves about 9.8 ns inside.

Cross-die column
----------------

The longest register-to-register wire is the column from lane 0 to lane 3. It
runs three strips east (about 1.8 mm on the die of the first synthesis), plus
up to 0.7 mm from a read-data register in lane 0's macro channel to lane 3's
logic band, so at most about 2.5 mm. A buffered wire at the slow corner takes
about 0.8 ns/mm (an estimate), which gives about 2.0 ns. The stage holds
6.25 ns less 0.19 ns of uncertainty, 0.30 ns of setup and about 0.4 ns of
clock-to-output, so 5.36 ns, and the column takes one full register stage
with more than 3 ns of margin.

Static IR drop
--------------

The limit is 2.5% of 1.2 V (30 mV) per rail at the typical corner, and it
belongs to this single level. The power below is an estimate from the typical
Liberty views, with every row read and written at the camera rate.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Figure
   * - Macro access energy, typical corner
     - 33.4 pJ per write, 26.0 pJ per read
   * - Macro power, 12 macros, 256 of 272 cycles active
     - about 107 mW (estimate)
   * - Logic and clock power
     - 40 to 100 mW (estimate)
   * - Total
     - 150 to 210 mW, 125 to 175 mA (estimate)
   * - Macro band current density
     - about 49 mA/mm2 (estimate)
   * - Logic band current density
     - 13 to 30 mA/mm2 (estimate)

The sign-off analysis feeds each supply where the chip's TopMetal2 straps
cross the block's TopMetal1 straps of the same net, each net every 200 um and
the two nets 100 um apart, as the Kannur-GTD integration notes (section 6.2)
give them. The currents below follow from the power estimate.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Path
     - Current (estimate)
   * - Metal1 rail between two TopMetal1 straps 37.8 um apart
     - 2 to 4 uA
   * - One via stack from a rail to TopMetal1, at 20 ohm a cut from Metal1
       to Metal5
     - 2 to 4 uA
   * - One macro, through its 40 Metal5 straps and their TopMetal1 crossings
     - about 7.5 mA, 0.19 mA a strap

The via stacks carry most of the drop, which is why the TopMetal1 straps stand
at 37.8 um, half the Metal5 pitch. The placed analysis of the flow, at the
slow-corner supply and the default activity (38 mW, of which 6 mW in the
macros), has reported 0.35% to 0.77% (3.8 to 8.3 mV) on VDD and 0.29% on VSS
with that pitch, against 1.2% with straps at 75.6 um. The macros' current
enters through many crossings and adds little, so the logic's share is what
grows with the activity. At full traffic the logic takes 40 to 100 mW (an
estimate that depends on the activity of the pixel data), which puts the drop
at about 10 to 25 mV against the limit of 30 mV, and a narrower TopMetal1
pitch is the remedy if it is over. At the activity of the workload run the
whole sign-off run at commit f4eaf60 gives 207.7 mW at the typical corner, of
which 88.8 mW in the macros, and a drop of 0.126% (1.51 mV) on VDD and
0.141% (1.69 mV) on VSS, well inside the estimate.

The TopMetal1 straps would dominate only if the chip fed them at their ends.
A 2.2 um strap over the full height of the first die would then drop 3 to
4 mV when fed at both ends and 15 to 21 mV when fed at one end (an
estimate). The chip's TopMetal2 grid must therefore cross the block's straps
and feed them along their length.

The currents are far below the DC electromigration limits of the technology
LEF. A TopMetal1 strap carries at most about 4 mA against 33 mA, a macro's
Metal5 strap 0.19 mA against 8.8 mA, and a TopVia1 cut well below 1.4 mA. The
project's grid current check (``make check-current``) on the currents of that
sign-off run finds no grid layer or via above 3.7% of its limit.

RTL freeze
==========

Frozen outline
--------------

The RTL is frozen at commit af963a4, the last commit that changes rtl/, and
the outline is fixed from the netlist that synthesis makes of that RTL. The floorplan stage counts every flop at the
area of its mux-D scan twin, because the layout flow swaps the flops after the
floorplan, and adds the twelve macros. The core must hold this sum A at 62%,
the die is a 1.6:1 rectangle, and the core is inset by 20.16 um at the west
and east edges and by 22.68 um at the south and north edges. The die height h
therefore solves (1.6 h - 40.32)(h - 45.36) = A / 0.62, rounded up to 0.5 um,
and the core holds the whole 3.78 um rows that fit.

The arithmetic is set out below for the synthesis of commit e62d038, whose
RTL is that of af963a4, with the figures of its floorplan stage. From commit
73d5c70 on, the floorplan stage holds this outline instead of deriving it again.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Figure
   * - Cells after synthesis
     - 58,475, of which 7,282 flops
   * - Standard-cell area after synthesis
     - 841,244 um2
   * - Standard-cell area, every flop as its scan twin
     - 947,214 um2
   * - Macros, 12 x 702.83 x 136.97 um
     - 1,155,200 um2
   * - Sum A
     - 2,102,414 um2
   * - Core at 62%, A / 0.62
     - 3,390,990 um2
   * - Die height h, from (1.6 h - 40.32)(h - 45.36) = 3,390,990
     - 1,491.12 um, rounded up to 1,491.5 um
   * - Die width, 1.6 x 1,491.5 um
     - 2,386.4 um
   * - Die area, 2,386.4 x 1,491.5 um
     - 3,559,316 um2
   * - Core rows, (1,491.5 - 45.36) / 3.78, rounded down
     - 382 rows, 1,443.96 um
   * - Core, 2,346.08 x 1,443.96 um
     - 3,387,646 um2
   * - Starting utilization, A / core
     - 62.06%

The rows end on the last whole 0.48 um site, 0.32 um short of the core's east
edge, so a DEF of this outline shows rows over 2,345.76 x 1,443.96 um. The
first synthesis gave 2,389.6 x 1,493.5 um (section 9.2). The RTL of commit
e62d038 has 65 flops fewer, because the edge-10 distances replace the delayed
gained value and extremes, which outweighs the register copies, and its die
is 3.2 um narrower and 2.0 um lower.

Changes after freeze
--------------------

From the freeze on, the outline is a fixed figure of the floorplan and of the
sign-off limits, and it no longer follows the netlist. Any later change to the
RTL needs a reason taken from a report, a review or a failing test, and the
commit that makes the change states that reason.

The lane gate assertions in ``gtd_lane`` were added after the freeze,
because the requirement of clock gating per lane had no check (a lane whose
gate never closes passed every testbench run). They are assertions alone, and
the synthesized netlist is byte-identical to that of the frozen RTL.

Revision 2 (release 1.1) changes the function as a metal-only change of
release 1.0's layout. A channel at full scale always sets its mask bit
(section 2.1), through a flag registered beside the edge-10 distances in
``gtd_band_compare``, and the ID register reads 0x4754_4402, whose low byte is
the revision of the function. Revision 1 (release 1.0) lacks the full-scale
rule and its ID register reads 0x4754_4401. Release 1.2 is a new layout of
revision 2 and reads the same ID, since the low byte counts changes of the
function, not of the layout.

Release 1.2 adds the settings gates of section 7.3 and their assertions.
The reason is release 1.1's power table in the run record "Power breakdown of
release 1.1": the registers draw 66.0 mW of 206.9 mW, and a register whose
data never changes still draws 5 to 6.3 uW at its clock pin. The 1,123 flops
that are now gated drew 6.4 mW in that table. The function is revision 2's,
bit for bit. Every register keeps its name, reset value and keep attribute,
the latency and the ports are unchanged, and the lane gates are as before.

Release 1.3 holds each lane's right weights twice in ``gtd_aligner``, one
copy for the previous golden row's product and one for the current row's,
each loading the same ``fx_e3`` through the same gate (8 flops a gate). The
reason is the stage report of the 180 MHz build (run 19): synthesized for
5.556 ns, the multipliers read some right weight bits from up to 29 pins
behind buffers, over the datapath fanout limit of 24. With the copies the
largest datapath fanout is 23. The 48 new flops are on the scan chains like
every other, the function and latency are unchanged, and the routed netlist
is proved equal to the changed RTL.

Revision 3 (release 1.5 and the derivatives' releases 2L-1.1 and SP-1.1)
takes the full-scale rule out again, because the requirements define a
candidate by the band alone. ``gtd_band_compare`` sets the mask at edge 11
from the two band compares alone and no longer registers a full-scale flag
at edge 10, and the score is unchanged. The same revision adds the read
guard of ``gtd_line_buffer`` (section 4.3), because the kit's documentation
of the macro defines no result for a read and a write of one word at one
edge, and two beats can carry one column before the tracker is
synchronized. The latency, the ports and the pipeline are unchanged.

Releases 1.0 to 1.3 read the earlier ``gtd_band_compare`` and
``gtd_line_buffer`` from their release folders and keep their layouts.
Releases 1.4, 2L-1.0 and SP-1.0, whose RTL was the head's at revision 2, are
rebuilt from commit 0a27251, the last commit before revision 3. The
revisions are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 30 28 30

   * - Revision
     - Mask bit of a channel
     - ID
     - Releases
   * - 1
     - Outside the band
     - 0x4754_4401
     - 1.0
   * - 2
     - Outside the band, or gained value 1023
     - 0x4754_4402, two lanes 0x4754_3202
     - 1.1 to 1.4, 2L-1.0, SP-1.0
   * - 3
     - Outside the band
     - 0x4754_4403, two lanes 0x4754_3203
     - 1.5, 2L-1.1, SP-1.1

Verification
============

A reference model implements section 2 and the stream rules of the interface
specification, and writes the vectors that the testbench replays. The
self-checking testbench is written from the specifications, independently of
the RTL. It compares every output with the model, measures the latency on
every beat and fails if it differs from 16, and sustains four pixels per
cycle over full tiles in its workload run. The same testbench runs on the RTL
and on the synthesized and routed netlists. The runs that cover each case of
the design review are named in the design review.

The model takes the revision and the lane count as settings, and each
revision has a vector set of its own, as the table below shows. The locked
testbench reads any of the four-lane sets, and the two-lane derivative's
testbench reads its own.

.. list-table::
   :header-rows: 1
   :widths: 26 24 14 36

   * - Vector set
     - Function
     - Runs
     - Read by
   * - ``tests/cases``
     - Revision 3, four lanes
     - 12
     - Release 1.5 and the single-port derivative
   * - ``tests/cases_2l``
     - Revision 3, two lanes
     - 12
     - The two-lane derivative
   * - ``tests/cases_sp``
     - Revision 3, four lanes
     - 2
     - The single-port derivative's extra testbench, ``row_turns`` and
       ``row_errors`` (section 17.11)
   * - ``releases/1.1/cases``
     - Revision 2, four lanes
     - 12
     - Releases 1.1 to 1.3
   * - ``releases/1.0/cases``
     - Revision 1, four lanes
     - 12
     - Release 1.0

Every set has the same twelve runs, and revision 3 extends two of them.

* ``flat_tolerance`` ends with a tile of three rows at the reset settings.
  The golden is 1000 everywhere, live red is 1023 and live green and blue
  are 1000, so every channel lies inside its band and every mask and score
  is 0.
* ``reset_pixel`` ends with frames of rows back to back, in which pixel
  resets release the logic at beat 254 or 255 of a row, in a slot with both
  streams, a slot with a golden row alone and a slot with a live row alone,
  and with a PAIR error, a live row that starts two cycles after its golden
  row. These are the cases in which two beats carry one column (section
  4.3). The tiles after each event are checked as in every other run.

The revision 2 and 3 sets hold directed cases of channels at full scale in
the ``row_gaps`` and ``flat_tolerance`` runs, and the random texture of
every run meets such channels as well. In revision 3 each of the two runs
checks at least one channel at full scale inside its band, which sets no
mask bit. In revision 2 the same cases check the mask bits that the
full-scale rule sets. The ``workload``, ``commits`` and ``reset_pixel``
runs read the ID register.

Changes from the implementation plan
====================================

This specification refines the Kannur-GTD implementation plan. It differs from
the plan at the points below, each for the reason given.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Plan, with its section
     - Specification
     - Reason
   * - After a pixel reset alone, the pixel domain requests the last commit
       again (section 6)
     - The configuration side resends the transfer register when it sees the
       pixel domain leave reset, and only if the committed flag is set
     - The transfer register has no reset. Without the flag the pixel domain
       would load an uninitialized transfer register after power-up, or
       after a commit, a configuration reset alone and a pixel reset alone
   * - Error events cross as toggles into sticky bits (section 6)
     - Errors cross as levels in a four-phase handshake with a pending
       register
     - Two events in consecutive pixel cycles cancel as toggles within one
       ``cfg_clk`` period, and a reset of one domain leaves the toggles
       unequal, which reports a false error
   * - A commit copies the staging registers whenever it is written
       (section 6)
     - A commit with no staging write since the configuration reset is
       acknowledged without a transfer
     - A commit held through a configuration reset would copy the staging
       reset values over the active settings
   * - The pixel domain copies the transfer register two cycles after the
       request (section 6)
     - The copy happens at the rising edge of the request after its two-flop
       synchronizer
     - The same timing, stated at the synchronizer's output so that it holds
       after either reset
   * - Counters cross as held snapshots beside the error toggles
       (section 6)
     - Errors, tile count and tag share one handshake
     - One handshake keeps the three values of one round coherent
   * - ``out_tdata`` is zero whenever ``out_tvalid`` is low (section 2)
     - ``out_tuser`` is zero too
     - Every output is defined in every cycle, which the labeler and the
       testbench can rely on
   * - Gain multiply at edge 2 and rounding at 3, Sobel and minimum over
       edges 9 and 10, slope multiply and base add over 11 and 12, compare at
       13 (section 4)
     - Gain at edge 4, aligner at 4 to 6, window at 7 and 8, Sobel and
       minimum at 9, tolerance at 10, compare at 11, two delay stages at 12
       and 13, aligned rows written at edge 7
     - Every arithmetic stage must use at least half the period, which a
       stage holding only a rounding or an add would not. The latency stays
       16.
   * - A first die of 2,600 x 1,625 um from about 1.4 mm2 of cells
       (section 8)
     - The die follows the synthesized cell area at 62% and 1.6:1 until RTL
       freeze, 2,389.6 x 1,493.5 um for the first synthesis
     - The first synthesis gives 0.95 mm2 of cells with scan flops, so the
       planned die would start at 52% instead of 62%
   * - The macro clock is taken one tree level above the read-data
       registers' leaf buffers and arrives at least 0.25 ns before them
       (section 5)
     - Each macro clock has its own buffer, fed as many levels up as needed
       for a lead of 0.3 ns, three levels in the first tree
     - A lead of 0.3 ns covers the plan's 0.25 ns and the derate of about
       0.05 ns on the registers' branch. In the first tree, one and two
       levels up gave less
   * - 98 west pins (section 9)
     - 97 west pins
     - The count of the register port (75), clocks and resets (4) and scan
       (18)

Power
=====

Workload figure
---------------

The power figure of a release is the sign-off command's power check of its
routed layout: the ``workload`` run of the testbench (9,472 ``pix_clk``
cycles, 59.2 us, with no gap between rows), averaged over the whole run at
the typical corner, with the
activity of the routed netlist and the parasitics extracted from its routing.
The activity comes from a run without cell delays, so glitch power is left
out. The SRAM figures rest on the kit's abstract power model and are
estimates. Release 1.2 must draw at most 196 mW in this check, 5% below
release 1.1's 206.9 mW, with every other target of this specification held.

Release 1.1
-----------

The breakdown below is that of release 1.1's routed layout (commit 74d9e43,
sign-off run 12), written by ``scripts/power_breakdown.py`` from the power
check's table of instances. The run record "Power breakdown of release 1.1"
holds the full report. Registers are split by the switching power of their
own output: zero means the register never changed during the run, and below
10 nW it changed only a few times.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Group
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
   * - SRAM macros (estimate)
     - 12
     - 88.7
     - 0.1
     - 88.8
   * - Clock tree buffers
     - 1,223
     - 10.4
     - 11.4
     - 21.8
   * - Lane clock gates
     - 4
     - 0.0
     - 0.0
     - 0.0
   * - Registers whose data changed
     - 5,750
     - 48.8
     - 8.2
     - 57.0
   * - Registers that changed rarely
     - 791
     - 4.7
     - 0.0
     - 4.7
   * - Registers whose data was constant
     - 753
     - 4.3
     - 0.0
     - 4.3
   * - Logic of the units
     - 54,883
     - 9.7
     - 18.3
     - 28.0
   * - Other buffers
     - 2,657
     - 0.2
     - 1.4
     - 1.6
   * - Hold and delay cells
     - 553
     - 0.5
     - 0.3
     - 0.7
   * - Total
     - 181,285
     - 167.3
     - 39.5
     - 206.9

The macros take 43%, and each of them is already enabled only for the
accesses that the beats need. Registers and the clock tree take 42%. A
register whose data never changes still draws about 6 uW at 160 MHz through
its clock pin, against 9 to 12 uW for a datapath register. The 1,544
registers that changed rarely or never drew 9.0 mW, and most of them are
settings and coefficients that load once a tile or on a commit: the lanes'
gain, base, slope and weight copies, the pending and active tile settings,
the descriptor, the status send register and the register port's staging,
transfer and snapshot registers.

Fixes
-----

The fixes below were chosen from that table. Each saving is the expected
one, judged on the flow's placed and routed layouts with the power check's
activity, before the release run.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - Fix
     - Expected saving
     - Timing
     - Area
     - Test
   * - Settings registers load through clock gates (section 7.3): 903
       ``pix_clk`` flops behind 151 gates and 220 ``cfg_clk`` flops behind 32,
       at most 8 flops a gate
     - About 6.5 mW: the clock pins of the constant registers and the leaf
       nets under the gates, less 0.4 mW in the gates (a trial layout with
       the gates and the old tree drew 200.0 mW against 206.5 mW)
     - Gate enables are timed to the gates' clock pins, and the gates in
       front of reset registers also open in reset, which adds the reset to
       their enables
     - 183 gates (5,640 um2); the load-enable multiplexers go, and synthesis
       gives about 2,000 fewer cells
     - ``scan_en`` opens every gate, so every flop shifts. Assertions hold
       each enable rule, and a planted fault holds the gain gate closed one
       stage early
   * - Clock tree for power (section 8.5): ``sg13g2_buf_2`` leaves, buffers
       above them sized to a 0.15 ns slew at the slow corner
     - About 5 mW in the tree's buffers (a trial layout without the gates
       drew 201.5 mW against 206.5 mW)
     - Skew about 0.25 ns instead of 0.15 ns, which the repair after the
       tree takes into account
     - More but smaller buffers, about the same area
     - None
   * - Sizing recovery on paths with more than 0.4 ns of setup slack after
       global routing
     - About 0.5 mW, mostly in repair buffers
     - Keeps 0.4 ns of setup slack on the global routes on every path it
       touches
     - A few thousand um2 less
     - None
   * - Spare flops on the scan chains (section 7.2), their gates clocked from
       the settings gates
     - Costs about 0.8 mW when the spare gates hang on the free-running tree,
       nothing measurable when they hang on the settings gates
     - Shift paths to and from the spares
     - 40 gates
     - Every flop is tested by scan

Levers left out
---------------

The levers below were judged and left out.

* Gating by beat valid. The workload carries its beats back to back with no
  row gap, so the lane gates already stay open for the whole run, and no
  finer gate on the valid would close either.
* Gating the SRAM accesses. Each line buffer is read and written every cycle
  by requirement, and each macro is enabled only on the cycles that carry a
  beat, about 7,300 write and read pairs a macro against 7,680 beats with
  both streams.
* Coarser leaf clusters. Clock nets are held to the cells' fanout limit of 8.
* Hold cells. Release 1.2 has about 630 hold and delay cells drawing about
  0.8 mW. About 58% of them sit on scan paths between chain neighbours on
  different leaves, and a chain order by leaf could save at most about
  0.4 mW. A larger SRAM clock lead (0.45 ns instead of 0.3 ns) saved 121
  hold cells but only 0.04 mW, and a smaller hold margin on the routes left
  more work to the ECO stage and more cells in the end.
* Fewer window registers. The left and right window registers of a lane
  repeat its neighbours' centre registers, about 540 flops in all. Taking
  them away puts a cross-lane wire of about 600 um into the Sobel stage,
  which has 0.46 ns of slack, and lane 3's column from lane 0 of the next
  beat could no longer arrive in time.

Release 1.2
-----------

The table below compares release 1.2's routed layout with release 1.1's,
group by group, from the power check of each layout and the same breakdown
script. Release 1.2's figures come from its release run (run 16, commit 9a86112),
and the run records "Power trials of release 1.2" and "Release 1.2" give the
layouts and commits.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Group
     - Release 1.1 cells
     - Release 1.1 (mW)
     - Release 1.2 cells
     - Release 1.2 (mW)
   * - SRAM macros (estimate)
     - 12
     - 88.80
     - 12
     - 88.80
   * - Clock tree buffers
     - 1,223
     - 21.77
     - 1,528
     - 15.40
   * - Clock gates
     - 4
     - 0.03
     - 227
     - 0.41
   * - Registers whose data changed
     - 5,750
     - 57.00
     - 5,734
     - 56.29
   * - Registers that changed rarely
     - 791
     - 4.72
     - 807
     - 2.60
   * - Registers whose data was constant (release 1.1: with the 28 spare
       flops clocked from a tie)
     - 781
     - 4.29
     - 793
     - 0.40
   * - Logic of the units
     - 54,883
     - 27.99
     - 53,334
     - 28.17
   * - Other buffers
     - 2,657
     - 1.56
     - 2,375
     - 1.53
   * - Hold and delay cells
     - 553
     - 0.74
     - 596
     - 0.64
   * - Total
     - 181,285
     - 206.91
     - 180,568
     - 194.23

The registers and the clock tree give 13.1 mW, and the gates cost 0.4 mW.
The gated registers draw almost nothing while their gates are closed, and
most of the leaf nets under the gates switch once a tile. The tree has more
buffers than release 1.1's, but most are ``sg13g2_buf_2``, and those under
the settings gates switch only when their gate opens. The logic is within
0.3 mW of release 1.1's.

Speed grade of 180 MHz
======================

Release 1.3 runs ``pix_clk`` at 5.556 ns (180 MHz) in mode func, with the
function, latency, pins and outline of release 1.2. ``cfg_clk`` stays at
20 ns, scan shift at 40 ns, and the port budgets keep their nanoseconds,
since they are the adjacent hub's timing. The testbench keeps its 6.25 ns
clock, because its vectors time three operations between the two clocks for
that ratio, so the design description gives ``pix_clk`` a period of 6.25 ns
and a target of 5.556 ns, and the constraints time 5.556 ns. The figures
below are derived for the slow corner with the 5% derates. The run records
"Release 1.2 at 5.556 ns, before any change" and "Attempt 1 at 5.556 ns"
give the measured figures.

Stage budgets
-------------

The budget of one register-to-register stage is set out below. Clock skew
is the allowance for a stage whose two registers sit on different branches
of a lane's tree.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - ns
     - Remaining
   * - Period
     - 5.556
     - 5.556
   * - Setup uncertainty
     - 0.19
     - 5.366
   * - Scan-flop setup
     - 0.34
     - 5.026
   * - Clock-to-output of the launching register
     - 0.47
     - 4.556
   * - Clock skew against the stage (allowance)
     - 0.10
     - 4.456

Each arithmetic stage thus has about 4.46 ns for its logic and wires,
against 5.14 ns at 6.25 ns. The stage report requires each arithmetic
stage's worst path to use at least half the period, 2.78 ns, so that no
stage is left idle. Stages 9 and 11 (Sobel magnitude, band and score) held
30 to 36 cells of drive strength 1 in a row at 4.7 to 4.8 ns when
synthesized for the whole period. Synthesis for release 1.3 therefore aims
at 92% of the period (5.11 ns), which leaves room for placement, the tree's
skew and the derates.

The port budgets leave less inside the block than at 6.25 ns. An input has
5.556 - 2.5 - 0.19 - 0.30 - 0.3 = 2.27 ns for its wire and the few gates of
the row counters, and an output 5.556 - 2.8 - 0.19 - 0.3 - 0.4 = 1.87 ns
for its wire from the output register, with the same estimates of the port
register's offset from the mean (0.3 ns) and of the clock-to-output time
(0.4 ns) as in section 9.5. The register port keeps about 9.8 ns.

Macro clock lead
----------------

Every macro is read in every cycle, and its data output changes again
within one cycle of the next read, so the read path has exactly one period
from the macro's clock to its read-data register. Starting the read a cycle
earlier would not relax it. The path is budgeted below from the kit's
abstract model, so every figure of it is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - ns
     - Remaining
   * - Period
     - 5.556
     - 5.556
   * - B_CLK to B_DOUT with the 5% derate
     - 5.56
     - -0.004
   * - Setup uncertainty
     - 0.19
     - -0.194
   * - Scan-flop setup
     - 0.32
     - -0.514
   * - Macro clock lead over its read-data registers, as the setup check
       credits it, at least
     - +0.52
     - 0.006

The setup check credits the lead from the macro clock's late arrival to the
register clock's early arrival, with the reconvergence credit. The flow's
clock report counts late arrivals on both sides, which reads 0.05 to 0.08 ns
more, so the flow aims at 0.62 ns in its own arrivals. Each macro's clock
buffer is hung above the leaf buffers of its read-data registers, as many
levels up as that aim needs, but never on or above its lane's clock gate:
the macro must stay behind the gate, and the gate's small cell would slow
its whole lane if it drove the macro branches' long wires. Where a lane's
tree below the gate is too shallow for the aim, the read-data registers of
that macro take their clock through one or two buffers of their own on each
of their leaf nets, until they lag the macro clock by 0.70 ns in the flow's
arrivals (0.08 ns over the aim, which routing has taken from the lead).
These buffers go in after the tree's power sizing, so that the sizing does
not let other branches slip as late as the delayed registers.

The delayed read-data registers are the only deliberate offset in the tree.
They serve the SRAM read paths. Their own outputs pay for it, and those
paths had 1.9 ns or more to spare at 5.556 ns before any change (the run
record of release 1.2 at 5.556 ns) and keep 1.45 ns or more in release
1.3's layout. The macro inputs pay for the lead itself: their worst
path had 1.66 ns to spare there, and the early macro clock widens their
hold margin at the same time.

Fanout
------

The faster multipliers of release 1.3 read each right weight bit of the
aligner from more pins than at 6.25 ns, up to 29 behind buffers, against the
datapath fanout limit of 24. Each lane therefore holds its right weights
twice (section 10.2), one copy for each row's product, and the largest
datapath fanout is 23.

Power budget
------------

The workload power goal of release 1.3 is 229 mW at 180 MHz. Release 1.2
drew 194.2 mW at 160 MHz, which scales to 218.5 mW at 180 MHz, and 5% is
added for the sizing that a faster grade needs. A timing tree like release
1.1's would cost about 6.4 mW of the 10.5 mW left, so release 1.3 keeps
release 1.2's power tree, with its ``sg13g2_buf_2`` leaves and slew sizing,
and wins its macro leads inside it.

Two-lane derivative
===================

Function and size
-----------------

``kannur_gtd_2l`` is the two-lane derivative of revision 3 of the function
(release 2L-1.1), for camera front ends whose tiles are 512 pixels wide.
Release 2L-1.0 is revision 2 in the same outline and settings, rebuilt from
commit 0a27251. The rows keep 272 cycles (256 active beats and 16 of
blanking) at 588 k rows/s, so the pixel clock stays at 160 MHz, and each
beat carries two pixels instead of four.
Beat k of a row carries pixels 2k and 2k+1, and lane i handles pixel 2k+i.
Column -1 takes column 0 and column 512 takes column 511. The latency is 16
cycles on every beat, as in the four-lane block, and a full tile is taken at
two pixels per cycle.

The top module ``kannur_gtd_2l`` holds ``kannur_gtd`` at ``LANES`` = 2 as
its instance ``u_gtd``, so every unit, register and assertion is that of
the four-lane block, and the cross-lane columns of section 1 run between
lanes 0 and 1. Its own ports are sized for two lanes, because the testbench
cannot override parameters. ``kannur_gtd`` keeps ``LANES`` = 4 as its
default.

Ports
-----

The ports keep the four-lane block's names, prefixes and timing. Only the
widths in the table below differ.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Port
     - Four-lane block
     - Derivative
   * - ``live_tdata``
     - [119:0]
     - [59:0]
   * - ``gold_tdata``
     - [119:0]
     - [59:0]
   * - ``out_tdata``
     - [43:0]
     - [21:0]

Registers
---------

The register map is that of the four-lane block. ID reads 0x4754_3203
(0x4754_3202 in release 2L-1.0). Its bits 15:8 name the part (0x44 for the
four-lane block, 0x32 for the derivative), and its bits 7:0 count changes of
the function, as in section 10.2. The value reaches the register file as the
parameter ``ID_VALUE`` of ``kannur_gtd``, ``gtd_sequencer`` and
``gtd_config_port``, whose default is the four-lane block's 0x4754_4403.

Memories
--------

Six ``RM_IHPSG13_2P_256x32_c2_bm_bist`` macros hold the three line buffers
of each lane (previous golden row, aligned rows 1 and 2), each 256 words,
read and written in every cycle with the read data registered at once, as in
section 5.

Outline
-------

The outline follows from the derivative's first synthesis by the rule of
the frozen outline (section 10.1): every flop at the area of its scan twin,
the six macros, a 1.6:1 rectangle, 62% of the core, core insets of 20.16 um
west and east and 22.68 um south and north, and rows of 3.78 um. The
arithmetic is set out below for the synthesis of commit 1203de7, the
derivative's first RTL. The outline is held from then on, and the
derivative's sign-off configuration holds the die area within a window of
1,000 um2 around it.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Figure
   * - Cells after synthesis
     - 28,949, of which 4,022 flops
   * - Standard-cell area after synthesis
     - 436,155 um2
   * - Standard-cell area, every flop as its scan twin
     - 494,535 um2
   * - Macros, 6 x 702.83 x 136.97 um
     - 577,600 um2
   * - Sum A
     - 1,072,134 um2
   * - Core at 62%, A / 0.62
     - 1,729,248 um2
   * - Die height h, from (1.6 h - 40.32)(h - 45.36) = 1,729,248
     - 1,074.93 um, rounded up to 1,075.0 um
   * - Die width, 1.6 x 1,075.0 um
     - 1,720.0 um
   * - Die area, 1,720.0 x 1,075.0 um
     - 1,849,000 um2
   * - Core rows, (1,075.0 - 45.36) / 3.78, rounded down
     - 272
   * - Starting utilization
     - 62.08%

Pins
----

The north edge holds 184 pins, evenly spread over the middle 1.2 mm on
Metal2 in the stream hub's order: lane 0's live R, G, B and golden R, G, B,
then lane 1's, then the stream valids and TUSER bits, the descriptor and
the outputs with their valid and TUSER last. The west edge holds the
four-lane block's 97 pins on Metal3 in the same order, level with the logic
band: the register port, both clocks with their resets, and the scan ports.
The pin order file of the derivative lists them, and the same pin check
holds the placed pins to it.

Floorplan
---------

Each lane owns half of the die width. Its logic sits in the northern band
under its pins, and its three macros lie flat (long edge west to east),
stacked in the southern band and centred in the lane's half. The four-lane
block's upright columns would fill two thirds of the derivative's height
and leave a logic band of about 300 um, so the derivative stacks its
macros instead. The stack follows the line buffers' data flow, as the table
below shows from south to north.

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - Macro
     - Orientation
     - Placement
   * - Aligned row 1
     - MX
     - At the south core edge, pins facing north into the shared channel
   * - Aligned row 2
     - R0
     - Above a shared channel of 93.61 um (the 90.72 um of the setting,
       rounded up to the row grid), pins facing south, so that row 1's
       read-data registers and row 2's write data meet in the channel
   * - Previous golden row
     - MX
     - Back to back on row 2, 10.45 um above it, pins facing north into
       the logic band, next to the golden stream's input registers and the
       aligner

The 157 um gap between the two stacks and the 58 um strips at the west
and east core edges carry the shared channels' wires up to the logic band. The macro band
keeps a density limit of 40% during global placement, as in the four-lane
block, so the read-data registers, the write-path buffers and those wires
have room. Each read-data register is placed in the first row clear of its
macro's halo, centred on its ``B_DOUT`` pin, before global placement.

Power grid
----------

The core grid is the four-lane block's: Metal1 rails, Metal5 straps above
the macro band and TopMetal1 straps at 37.8 um. A flat macro's ``VDD!``,
``VDDARRAY!`` and ``VSS!`` stripes run north to south on Metal4, so its
Metal5 straps cross them: one VDD strap of 6 um over each band of power
stripes (three a macro) and a VSS strap of 6 um midway between each pair,
each joined to TopMetal1 above. The static drop limit is 2.5% a rail, as
for the four-lane block. The chip's feed points, where its TopMetal2 straps
cross the block's TopMetal1 straps every 200 um a net, are the derivative's
own in the sign-off settings.

Scan
----

Every flop is on a chain, and no chain crosses a clock domain. The eight
chains of section 7.2 remain, so ``scan_in`` and ``scan_out`` keep 8 bits:
chain 0 holds the 270 ``cfg_clk`` flops, and chains 1 to 7 share the
``pix_clk`` flops in seven strips of equal count (3,772 flops, 538 or 539
a chain in the first layout). Only the ``pix_clk`` chains are balanced
against each other, to within 10%. A full load of the longest chain takes
539 cycles of the 25 MHz shift clock, 21.6 us.

Clocks and timing
-----------------

The clocks, modes, uncertainties, derates, port budgets and fanout limit
are those of release 1.2 (sections 6 and 9): ``pix_clk`` at 6.25 ns,
``cfg_clk`` at 20 ns asynchronous to it, shift at 40 ns, the stream budgets
of 2.5 ns in and 2.8 ns out, and 10 ns on the register port. The layout
flow is that of release 1.2 (section 13), with its power tree and sizing
recovery. Synthesis aims at the whole period. The 180 MHz grade's macro
clock lead and delayed read-data registers (section 14.2) are left out,
because the read path of section 5.2 meets 6.25 ns without them, so the
derivative's tree holds no deliberate offset.

Power
-----

The workload goal is 102 mW at 160 MHz. Release 1.2 drew 194.2 mW at
160 MHz, and half of it is 97.1 mW. The clock root, the register port and
sequencer and the reset trees do not halve, so 5% is added.

What is the same
----------------

The function, the register map but the ID, the stream rules, the latency,
the clocks and resets, the crossings, the clock gating and its assertions,
the settings copies, the spare cells of each lane and the RTL of every unit
are those of the four-lane block at revision 3.

Releases 1.4 and 1.5
====================

Purpose
-------

Release 1.4 is revision 2 of the function at four lanes and 160 MHz for a
smaller slot in the chip's floorplan: a 1.6:1 rectangle of at most
3,100,000 um2. It is a new layout of the same block, not an ECO. Its RTL is
that of commit 0a27251 at ``LANES`` = 4 (release 1.3's function, with the
ID as a parameter, ID 0x4754_4402), from which it is rebuilt, and the pins,
ports, latency, throughput, clocks, modes and port budgets are those of
release 1.2. The outline is the one target that changes, and it changes
toward less area: releases 1.0 to 1.3 keep the outline fixed at RTL freeze
(1.6:1 at 62% starting utilization, section 10.1), and release 1.4 takes
the same rule at 72%.

Release 1.5 is revision 3 of the function (ID 0x4754_4403) in the same
slot, built from the head's RTL. It keeps release 1.4's outline
(2,206.4 x 1,379.0 um), floorplan, pins, latency (16 cycles), throughput
(four pixels per cycle), clocks, modes and settings, so the derivation in
this section serves both releases. The figures measured on a layout in
the sections below are release 1.4's, and the README gives release 1.5's.

Synthesis
---------

Synthesis aims at the whole period of 6.25 ns, as in release 1.2, and runs
at high effort, which trades run time for area. The table compares the two
efforts on the same RTL. The layout at high effort met timing with more
slack than the one at medium effort on the same floorplan (run record
"Release 1.4: synthesis, outline and floorplan candidates"), so the paths
allow the trade.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Medium effort
     - High effort
   * - Cells after synthesis
     - 56,483
     - 55,094
   * - Flops
     - 7,342
     - 7,342
   * - Standard-cell area after synthesis
     - 830,480 um2
     - 817,788 um2
   * - Standard-cell area, every flop as its scan twin
     - 937,262 um2
     - 924,581 um2
   * - Worst slack of the synthesis estimate, ideal clocks
     - -1.07 ns
     - -1.26 ns

Outline
-------

The outline follows from this synthesis by the rule of the frozen outline
(section 10.1): every flop at the area of its scan twin, the twelve macros, a
1.6:1 rectangle, core insets of 20.16 um west and east and 22.68 um south and
north, and rows of 3.78 um, with the core held at 72% instead of 62%. The die
height h solves (1.6 h - 40.32)(h - 45.36) = A / 0.72, rounded up to 0.5 um.
The sign-off configuration of releases 1.4 and 1.5 holds the die area within a
window of 1,000 um2 around the result, below the slot's ceiling of
3,100,000 um2.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Figure
   * - Standard-cell area, every flop as its scan twin
     - 924,581 um2
   * - Macros, 12 x 702.83 x 136.97 um
     - 1,155,200 um2
   * - Sum A
     - 2,079,781 um2
   * - Core at 72%, A / 0.72
     - 2,888,585 um2
   * - Die height h, from (1.6 h - 40.32)(h - 45.36) = 2,888,585
     - 1,378.96 um, rounded up to 1,379.0 um
   * - Die width, 1.6 x 1,379.0 um
     - 2,206.4 um
   * - Die area, 2,206.4 x 1,379.0 um
     - 3,042,626 um2, 14.5% less than release 1.2's 3,559,316 um2
   * - Core rows, (1,379.0 - 45.36) / 3.78, rounded down
     - 352 rows, 1,330.56 um
   * - Core, 2,166.08 x 1,330.56 um
     - 2,882,099 um2
   * - Starting utilization, A / core
     - 72.16%

Macro arrangement
-----------------

The macros stand in upright columns at the south core edge, three to a
lane, in release 1.2's order and orientations (section 8.4): previous
golden (pin edge east), aligned row 1 (east) and aligned row 2 (west).
Stacks of flat macros (section 15.7) do not fit, since four lanes of
702.83 um would need 2,811 um of width. Scaling release 1.2's arrangement
does not work either: there every lane's strip keeps both core insets and
splits the rest 40/60 between its channels, which at a strip of 551.6 um
gives channels of 40.8 and 61.4 um, and the previous golden channel falls
below the flow's least channel of 50 um.

In releases 1.4 and 1.5 the core insets stand at the die edges alone. Lane 0's
macros start at the west core edge, lane 3's end at the east one, and lanes 1
and 2 lie evenly between them, each lane inside its quarter of the die. A
lane's footprint is 3 x 136.97 um of macros plus its two channels, and the
quarter of 551.6 um less the core inset leaves 531.44 um for it, so the two
channels of a lane take at most 120.53 um together. The gap between two lanes,
where aligned row 2 of one lane stands back to back with the previous golden
macro of the next, is about 14 um and carries no pins.

Channel widths
--------------

Only Metal2 and Metal4 run north to south, so a channel's capacity for the
nets that leave it northward, into the logic band, is its Metal2 and Metal4
tracks. Both layers have a pitch of 0.48 um, 2.083 tracks a micron. The
global router's layer adjustments leave 35% of Metal2 and 85% of Metal4, and
the TopMetal1 straps (2.2 um every 37.8 um) take about 3 um of both layers
under each strap for their via stacks, 8% of the width. That leaves

  c = 2.083 x (0.35 + 0.85) x 0.92 = 2.30 tracks a micron.

The demand is the count of nets that cross a channel's mouth, the north
edge of the macro band. ``gtd_lane`` sends the valid, column, aligned,
centre and above fields north from the aligned rows' read-data registers,
with clocks, scan and reset, about 115 nets out of a shared channel, and
the previous golden row's data, about 84 nets out of its own. A channel is
sized so that this demand fills at most 80% of its capacity, which leaves
the detailed router room for pin access and vias:

.. list-table::
   :header-rows: 1
   :widths: 28 18 27 27

   * - Channel
     - Demand
     - Least width, demand / (0.8 c)
     - Width in releases 1.4 and 1.5
   * - Shared by aligned rows 1 and 2
     - about 115 nets
     - 62.5 um, set at 62.88 um
     - 67.20 um
   * - Previous golden
     - about 84 nets
     - 45.7 um, set at 46.08 um
     - 52.80 um

The two least widths take 108.96 um of the 120.53 um that a lane has, and
the remaining 11.57 um is shared so that the previous golden channel gains
6.72 um and the shared channel 4.32 um, both on the 0.48 um grid. After
the macros' edges are snapped to the grid, the placed channels measure
52.63 and 67.03 um. The floorplan stage fails when a channel would be
narrower than its least width, and the floorplan check holds every shared
channel (one between two pin edges) to 62.88 um and every other pin channel
to 46.08 um. The placement of release 1.4 counted 54 to 95 nets across the
previous golden channels' mouths and 91 to 127 across the shared channels',
78% and 82% of their capacity at most.

Density
-------

The logic band runs from the macro band's top, with its halo, at
y = 728.0 um to the core top at 1,353.24 um, 2,166.08 x 625.23 um or
1,354,300 um2. Release 1.4's placement holds about 999,000 um2 of standard
cells, so the band's mean density is near 74% if the channels take none.
Global placement therefore aims at a density of 0.76, and the macro band
keeps a density limit during global placement, lowered from release 1.2's
40% to 25%. At 40% the placer filled the channels' mouths with logic of the
band, and the global route overflowed there (244 overflows on Metal2 and
Metal4, all in the top 125 um of the channels); at 25% it did not overflow.

The plan also weighed a region for each lane over its own quarter of the
die, sized for equal density with the sequencer in lane 0's, below a
60 um transport strip along the north edge for the input and output stages
and the cells of no lane. The lanes exchange their edge columns with their
neighbours, and lane 0 takes column -1 from lane 3's previous beat, so the
regions lengthened the wires by a fifth and overflowed in the band (106
overflows), for 73 ps more setup slack before the ECO stage. Releases 1.4
and 1.5 therefore place without regions: the timing-driven placer spreads
the lanes over the band in lane order. The median cells of lanes 1 and 2 lie
in their own quarters, and those of lanes 0 and 3 lie 128 and 56 um past
their quarters' inner edges, toward the pins.

Pins
----

The pin order file, edges and layers are release 1.2's (section 8.2). The
326 north pins spread over the middle
1.2 mm of the north edge, x = 503.2 to 1,703.2 um, and the 97 west pins lie
level with the logic band, from 20 um below the core top down to 40 um
above the macro band.

Power grid
----------

The grid is release 1.2's (section 8.6): Metal1 rails, Metal5 straps of
2.0 um at 75.6 um above the macro band, a Metal5 strap over every Metal4
supply stripe of every upright macro, and TopMetal1 straps of 2.2 um at
37.8 um across the core, which are the block's supply pins. Nothing is drawn
on TopMetal2. The chip's feed points, where its TopMetal2 straps cross the
block's TopMetal1 straps every 200 um a net, are written for this outline
by the generator of the other outlines (407 VDD and 354 VSS points), and
the static drop limit stays 2.5% a rail.

Clocks, scan and power
----------------------

The clocks, modes, uncertainties, derates, port budgets and fanout limit
are those of release 1.2. The layout flow is release 1.2's, with its power
tree and sizing recovery, and without the 180 MHz grade's macro clock lead
and delayed read-data registers (section 14.2). Every flop is on one of the
eight chains, with the ``pix_clk`` chains within 10% of each other. The
workload power goal is release 1.2's, 196 mW.

Derivative kannur_gtd_sp
========================

Purpose
-------

``kannur_gtd_sp`` is revision 3 of the function at four lanes and 160 MHz
with its line buffers on single-port memories. It holds twenty
``RM_IHPSG13_1P_256x32_c2_bm_bist`` macros, five per lane, in place of the
twelve two-port macros of releases 1.4 and 1.5. The ports, pins, latency
(16 cycles), throughput (four pixels per cycle), clocks, modes and port
budgets are those of releases 1.4 and 1.5, and the derivative is laid out
for the same slot of the chip, a 1.6:1 rectangle of at most 3,100,000 um2
(section 16.1). Its release is SP-1.1. Release SP-1.0 is revision 2 in the
same outline and settings, rebuilt from commit 0a27251. The figures
measured on a layout in this section are release SP-1.0's, and the README
gives release SP-1.1's.

The derivative must draw less workload power (section 13.1) than release
1.4, at most 184 mW against 192.70 mW (Kannur-GTD integration notes,
section 12.5). The saving comes from the aligned rows. A single-port bank
cannot be read and written at the same edge, so the banks take turns by row
slot, and the aligned row is no longer copied from one buffer into the
other. Each lane therefore writes one word fewer in every beat.

Top level
---------

The top module ``kannur_gtd_sp`` holds ``kannur_gtd`` as its instance
``u_gtd`` with ``LANES`` = 4, ``ID_VALUE`` = 0x4754_4403 and
``SINGLE_PORT`` = 1. ``kannur_gtd`` holds two loops of lane instances whose
bounds ``SINGLE_PORT`` sets, so that exactly one of them has iterations, as
the table below shows.

.. list-table::
   :header-rows: 1
   :widths: 14 24 26 36

   * - Loop
     - Runs for
     - Instances
     - Lane module
   * - ``g_lane``
     - ``SINGLE_PORT`` = 0, the default
     - ``g_lane[0..3].u_lane``
     - ``gtd_lane``, three two-port line buffers
   * - ``g_sp_lane``
     - ``SINGLE_PORT`` = 1
     - ``g_sp_lane[0..3].u_lane``
     - ``gtd_lane_sp``, the row store ``gtd_row_store``

Because the loop bounds choose the lanes, the two-port lanes keep their
instance names, and the earlier releases and the two-lane derivative
elaborate to the same design as before the parameter was added.
``gtd_lane_sp`` is ``gtd_lane`` with its three line buffers replaced by the
row store. Every other unit, register, setting copy and assertion of the
lane is unchanged, and so are the sequencer, the input and output stages
and the register port.

ID reads 0x4754_4403, as in release 1.5 (0x4754_4402 in release SP-1.0,
as in release 1.4). Bits 15:8 of ID name the part, and software takes the
tile width from them (Kannur-GTD interface, section 4.2). The derivative
has the four-lane block's tile width and function, so it is named by its
block, its release (SP-1.1) and its hand-off views, not by the ID.

The modules that the derivative adds are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Module
     - Function
   * - ``kannur_gtd_sp``
     - Top level, ``kannur_gtd`` with ``SINGLE_PORT`` set
   * - ``gtd_lane_sp``
     - One lane on single-port banks
   * - ``gtd_row_store``
     - The lane's five banks, pointers and rotation, first-word registers,
       bank-select multiplexers and access assertions
   * - ``gtd_sram_1p_256x32``
     - Wrapper of the single-port macro and its read-data register
   * - ``gtd_word_register``
     - One 30-bit word behind six clock gates

Banks
-----

Each lane holds five banks of 256 words. A word holds one pixel's three
channels in bits 29 to 0, and bits 31 and 30 are written 0, as in section
4.3. A bank makes one access at an edge, a read or a write, apart from the
write-through that a stream error can give (section 17.10). The
three line buffers of section 4.3 map onto the banks as the table below
shows.

.. list-table::
   :header-rows: 1
   :widths: 18 20 38 24

   * - Line buffer
     - Banks
     - Use in a slot
     - Change of roles
   * - Previous golden
     - Two, ``g_golden[0]`` and ``g_golden[1]``
     - The read bank holds the latest golden row and is read. The other
       bank is written with the slot's golden row
     - At the start of a slot that follows a slot with a golden row
   * - Aligned rows 1 and 2
     - Three, ``g_row[0]`` to ``g_row[2]``
     - The writer bank W takes the aligner output, aligned row y+1. The
       centre bank C is read for window row y and the above bank A for
       window row y-1
     - At every slot start, W becomes C, C becomes A and A becomes W

Under rotation r (0, 1 or 2), bank r is W, bank r+1 (modulo 3) is A and
bank r+2 is C. An aligned row stays in the bank it was written to and is
read from there as C in the next slot and as A in the slot after, where the
two-port lanes copy aligned row 1 into aligned row 2. A lane thus writes at
most two words a beat (the golden word of a golden beat and the aligned
word) instead of three, and it reads at most three, as before. A slot
starts with a beat of column 0, and section 17.9 gives the one exception.

Macro
-----

Each bank is one ``RM_IHPSG13_1P_256x32_c2_bm_bist`` behind
``gtd_sram_1p_256x32``, whose port A reads and writes. ``A_MEN`` is high
only at an edge with a read or a write, so an idle bank is disabled.
``A_ADDR`` takes the write column when the bank is written and the read
column otherwise. ``A_DLY`` is tied to 1, every BIST input is tied to 0 and
the bit masks are all ones. With ``A_WEN`` and ``A_REN`` both high the macro
makes a write-through, one of the operations in the kit's datasheet of the
macro: the word is written, and ``A_DOUT`` gives the written word.

The figures below are taken from the kit's LEF and Liberty views. These are
abstract models, so the timing and energy figures are estimates until the
routed design is timed and its power analysed.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Item
     - Value
   * - Size
     - 416.64 x 118.78 um, 0.0495 mm2
   * - Twenty macros
     - 0.990 mm2 (989,770 um2), 14% less than release 1.4's twelve
       two-port macros (1.155 mm2)
   * - Pins
     - All on one long edge, Metal2, data bits spread over 410 um, clock
       and controls near the middle
   * - Supply pins
     - Metal4 stripes across the macro, VDD, VDDARRAY and VSS
   * - A_CLK to A_DOUT, slow corner
     - 5.13 to 5.31 ns (clock slew up to 0.35 ns, load up to 34 fF)
   * - A_CLK to A_DOUT at 0.19 ns slew and 10 fF
     - 5.216 ns, 0.129 ns less than the two-port macro (section 5.1)
   * - Access energy, typical corner
     - 33.4 pJ per write and 26.0 pJ per read, as for a port of the
       two-port macro, and none at an edge with ``A_MEN``, ``A_WEN`` and
       ``A_REN`` low

The access leaves 1.034 ns of the 6.25 ns period, against 0.905 ns for the
two-port macro (section 9.4), so the read data is again registered at once.
The write that each lane saves in every beat is 33.4 pJ at the typical
corner, 134 pJ a beat for the four lanes, or 21.4 mW at 160 MHz with a beat
in every cycle (estimate).

Bank registers
--------------

The read data of each bank is registered at once in a register of 30 scan
flops, which takes ``A_DOUT`` directly. As in section 5.2, each of its flops
must be placed within 20 um of its ``A_DOUT`` pin. The register is a
``gtd_word_register``: six ``gtd_clock_gate`` cells, two per channel, each
driving five flops on the same enable, with ``scan_en`` as the test enable
and the lane clock as the input. Five flops a gate keep within the limit of
eight of section 7.3. The enable is the bank's read enable one edge later,
held in a flop with reset (``read_taken``), so the register loads only at
the edge after a read. The register of a bank that is written or idle keeps
its clock stopped and holds the last word read.

Four more word registers of the same kind hold the first words of the rows
(section 17.8). One holds word 0 of each previous-golden bank's row and
loads with that bank's word-0 write at edge 2. The other two hold words 0
and 1 of the aligned row and load with their write to W at edge 7.

The bank-select multiplexers follow these registers. They take each beat's
word from the register that its own pointer or rotation names, and only the
three selected words leave the row store. The row store keeps its borders
in synthesis (``keep_hierarchy``), so that the multiplexers are placed with
the banks. Only 90 data bits then leave each lane's row store, where the
registers alone would give 270.

The row store of each lane holds the registers below.

.. list-table::
   :header-rows: 1
   :widths: 46 10 10 34

   * - Registers
     - Flops
     - Gates
     - Loaded
   * - Read data, one per bank (``u_rd_data_q``)
     - 150
     - 30
     - At the edge after a read of the bank
   * - ``read_taken``, one per bank
     - 5
     -
     - At every edge of the lane clock, reset to 0
   * - Previous-golden first words (``u_golden_first``)
     - 60
     - 12
     - With word 0 of a golden row written to the bank
   * - Aligned first words (``u_row_first``)
     - 60
     - 12
     - With words 0 and 1 written to W
   * - Pointers and slot flags (section 17.6)
     - 7
     -
     - At every edge of the lane clock, reset to 0
   * - ``rotation_e1`` to ``rotation_e6``
     - 12
     -
     - At every edge of the lane clock, reset to 0
   * - Total
     - 294
     - 54
     -

The four lanes hold 1,176 such flops, 1,080 of them behind 216 gates. The
two-port lanes hold 360 read-data flops, so the derivative's RTL has 816
flops more than release 1.4's.

Buffer schedule
---------------

Edges are counted from the capture of the beat at the input registers, as
in section 3.1. The accesses of beat k of a slot are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 20 10 26 16

   * - Bank
     - Access
     - Edge
     - Address and data
     - Words
   * - Previous golden, read bank
     - Read
     - 1
     - ``beat_col``
     - 1 to 255
   * - Previous golden, other bank
     - Write, golden beats only
     - 2
     - ``col_e1``, ``gold_e1``
     - 0 to 255
   * - Aligned, C
     - Read
     - 5
     - ``col_e4``
     - 2 to 255
   * - Aligned, A
     - Read
     - 5
     - ``col_e4``
     - 0 to 255
   * - Aligned, W
     - Write
     - 7
     - ``col_e6``, ``aligned_e6``
     - 0 to 255

The read and write edges are those of section 4.3. Within a slot every bank
is either read or written. The words that are not read from a bank (word 0
of the previous golden, words 0 and 1 of C) come from the first-word
registers. Every word is still written. The aligned banks need words 0 and
1 when they are read as A, and word 0 of a previous-golden bank is written
but not read.

The stages of section 3.1 change only in their memory accesses and selects,
as the table below shows. The arithmetic of every edge is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Edge
     - Single-port lanes
   * - 1
     - Previous-golden word k read from the read bank for k of 1 or more.
       At a column-0 beat the pointer, the slot flag and the rotation load
   * - 2
     - Read data registered in the read bank's register. Golden word k
       written to the other bank, word 0 also into that bank's first-word
       register. ``prev_e2`` selected
   * - 5
     - Aligned word k read from A, and from C for k of 2 or more
   * - 6
     - Read data registered in the registers of A and C. ``centre_e6`` and
       ``above_e6`` selected
   * - 7
     - Aligned word k written to W, words 0 and 1 also into the first-word
       registers

The pointers and the rotation are held in the registers below. The pixel
reset clears each of them to 0.

.. list-table::
   :header-rows: 1
   :widths: 32 8 14 46

   * - Register
     - Bits
     - Loaded at edge
     - Holds
   * - ``start_e1``
     - 1
     - 1
     - A column-0 beat in the cycle before
   * - ``slot_gold``
     - 1
     - 1 of beat 0
     - The slot has a golden row
   * - ``golden_read``
     - 1
     - 1
     - The read bank. A column-0 beat loads ``golden_next`` =
       ``golden_read`` XOR ``slot_gold``, so the read bank changes when
       the slot before had a golden row
   * - ``golden_bank_e1``, ``golden_bank_e2``
     - 1 each
     - 1, 2
     - The read bank of the beat
   * - ``golden_first_e1``, ``golden_first_e2``
     - 1 each
     - 1, 2
     - The beat has column 0
   * - ``rotation_e1``
     - 2
     - 1
     - The slot's rotation, advanced by one (0, 1, 2, 0) at a column-0 beat
       that does not directly follow another
   * - ``rotation_e2`` to ``rotation_e6``
     - 2 each
     - 2 to 6
     - The rotation of the beat

The selected words leave the row store as the three outputs below. Each is
a multiplexer output behind registers of the edge given.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Output
     - After edge
     - Word of beat k
   * - ``prev_e2``
     - 2
     - For k = 0 (``golden_first_e2``), the first-word register of bank
       ``golden_bank_e2``, else that bank's read-data register
   * - ``centre_e6``
     - 6
     - For k = 0 and 1, the aligned first-word register of word k, else the
       read-data register of C under ``rotation_e6``
   * - ``above_e6``
     - 6
     - The read-data register of A under ``rotation_e6``

At a row turn the beats of two slots are in the pipeline together, so each
access and each select uses the pointer or rotation of its own beat. The
aligned reads at edge 5 use ``rotation_e4``, and the aligned write and
both selects use ``rotation_e6``. The previous-golden accesses need no such
chain. ``golden_read`` changes at edge 1 of beat 0, which at a turn without
idle cycles is also the edge of the old slot's last write, and the write
enable of that edge still sees the old value. The select at edge 2 does need
the beat's own copy ``golden_bank_e2``, because at such a turn the old
slot's last word is selected after ``golden_read`` has changed.

Cross-lane columns
------------------

Lane 0 sends lane 3 its previous and current golden words and its aligned
column (the aligner output, ``centre_e6`` and ``above_e6``) as section 3.2
describes. In the two-port lanes these are register outputs. In the
single-port lanes
``prev_e2``, ``centre_e6`` and ``above_e6`` are outputs of the bank-select
multiplexers, so each of these cross-die wires starts behind a multiplexer
in lane 0's row store. The receiving end in lane 3 is unchanged. The
previous-golden word enters lane 3's edge-4 registers through the aligner's
right-border and bottom-clamp multiplexers, and the column enters lane 3's
edge-8 window register through the row and column border multiplexers. The
column from lane 3 to lane 0 leaves lane 3's window register
(``centre_e8``), as before. Both directions therefore still end in no
arithmetic, and the sending multiplexer adds its delay to the stage of
section 9.6.

The multiplexer's select stands on that path too: the centre word's select
decodes ``col_e6``, so the block's worst setup path in the sign-off run of
release SP-1.0's final layout (run 29) starts at lane 0's ``col_e6[7]``,
passes the centre multiplexer of lane 0's row store and the wire across the
die, and ends at lane 3's edge-8 window register ``right_e8[34]``, with
+0.101 ns of slack at the slow corner. The paths from lane 0's previous-golden
read-data registers into lane 3's edge-4 registers keep +0.98 ns in the flow's
timing of the same layout.

Row turns
---------

Rows may follow each other with no gap or with any number of idle cycles
(section 4.1). At a turn the last writes of a slot fall in the first edges
of the next slot, in the bank that the next slot reads first, because the
previous-golden bank just written becomes the read bank and W becomes C.

Let the edges be counted from the capture of the old slot's last beat
(word 255), and let g idle cycles separate the two slots. Word 255-i of the
old slot is then written at edge 2-i (previous golden) or 7-i (aligned
rows), and word j of the new slot is captured at edge 1+g+j and read at
edge 2+g+j or 6+g+j. A read meets a write in the same bank when
i + g + j = 0 for the previous golden and when i + g + j = 1 for the
aligned rows, with i, g and j not negative. The table below lists every
solution.

.. list-table::
   :header-rows: 1
   :widths: 24 16 20 20 20

   * - Buffer
     - Idle cycles
     - Read of the new slot
     - Write of the old slot
     - Edge
   * - Previous golden
     - 0
     - Word 0
     - Word 255
     - 2
   * - Aligned rows
     - 0
     - Word 0
     - Word 254
     - 6
   * - Aligned rows
     - 0
     - Word 1
     - Word 255
     - 7
   * - Aligned rows
     - 1
     - Word 0
     - Word 255
     - 7

No read meets a write after one or more idle cycles for the previous golden
or after two or more for the aligned rows. The other banks do not meet at a
turn. The new previous-golden write bank and the new W were last read by
the old slot, at its edges 1 and 5, before their first writes at edges 2
and 7 of beat 0. The new A was last written two slots earlier (section
17.9).

These words are never read from the banks. Word 0 of the previous golden
and words 0 and 1 of the centre row are always taken from the first-word
registers, whatever the gap, so no beat stalls, no write is dropped and no
stale word is used. Each register holds the right word at the edge where it
is sampled, as follows.

* ``golden_first`` of a bank loads only at edge 2 of a column-0 golden beat
  that writes that bank, so it holds word 0 of the last golden row written
  there. The read bank holds the latest golden row, so its register holds
  that row's word 0. Beat 0 of a slot selects it after edge 2, and the
  aligner samples it at edge 3. At edge 2 the slot's own word 0 loads the
  other bank's register, and the register being read does not change.
* The aligned first-word register of word w (0 or 1) loads at edge 7 of
  every beat of column w, with the word written to W. Beat w of a slot
  selects it as its centre word after edge 6, and the window samples it at
  edge 7, the same edge at which the register loads the new slot's word w.
  The window therefore takes the old value, word w of the row written last,
  which is the row in C. Lane 3 takes lane 0's centre word at the same edge
  (its edge 8 of beat w-1) and also sees the old value.

Special slots
-------------

The pointers and the rotation behave as the table below shows in the slots
that differ from a row inside a tile. The slot order is that of section
4.1, for tiles of H rows.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Event
     - Previous-golden pointer
     - Aligned rotation
     - Words used
   * - Pixel reset
     - ``golden_read`` and ``slot_gold`` cleared to 0
     - Cleared to 0
     - The banks and the word registers have no reset. The streams are
       ignored until the next golden tile start (section 6.2), and output
       resumes with live row 0 of that tile, two slots later. By then the
       read bank and C hold rows written after the reset
   * - Tile start
     - No action
     - No action
     - The window replaces row -1 with C on live row 0, and the bottom
       clamps replace the rows of the next tile (section 4.2)
   * - Slot with no golden row (bottom clamp)
     - No write. At the next slot start the read bank stays, since
       ``slot_gold`` is 0
     - Advances
     - The read bank still holds the latest golden row, which the aligner
       takes for both rows
   * - First two slots of a frame
     - Written with golden rows 0 and 1, read bank changes after each
     - Advances
     - The first slot writes W with a row that no window uses, the second
       with aligned row 0, which live row 0 reads as C
   * - Last two slots of a frame
     - No write, the read bank stays on golden row H-1
     - Advances
     - The slot of live row H-2 writes aligned row H-1, and the window of
       live row H-1 replaces row H with C
   * - Two tiles sharing the pipeline
     - Read bank of each beat in ``golden_bank_e1`` and ``golden_bank_e2``
     - Rotation of each beat in ``rotation_e1`` to ``rotation_e6``
     - Each beat of either slot uses its own slot's banks
   * - Column-0 beat in the cycle after a column-0 beat
     - Changes as at any slot start
     - Does not advance, the slot continues
     - See below

A column-0 beat directly after another is given only by a stream error, for
example a row of one beat, or a golden row that starts one cycle after a
live row. For the aligned rows such a beat continues the slot, which
prevents the following collision. Let slot X, with rotation r, end with its
last beat captured at edge p, a slot of one beat follow at edge p+1 and the
next slot start at edge p+2. If both later slots advanced the rotation, the
third would run under rotation r+2, whose A is bank r, the bank of slot X.
Its beat 0 would read that bank at edge p+7 (its own edge 5), the edge at
which slot X writes its last word there (edge 7 of the beat at p).
Continuing the slot keeps rotation r+1, whose A is bank r+2. With the rule,
the slot between a bank's slot as W and its slot as A lasts two cycles or
more, idle cycles included, so the first read as A, at edge 5 of a beat
captured at p+3 or later, follows the last write.

The previous golden needs no such rule. In the same notation, the slot
that starts at edge p+2 makes its first read at edge p+4 (word 1), after the
last writes of the two slots before it, at edges p+2 and p+3. A row after a
stream error is not used for output until the tracker resynchronizes
(Kannur-GTD interface, section 6.2), so the rule serves the access order
alone.

Access assertions
-----------------

The row store holds the nine assertions below. Each uses ``disable iff``
on the pixel reset and is judged one edge after it starts, at every edge of
the lane clock in every testbench run on the RTL, as the line buffer's
assertions are for the two-port lanes. Synthesis ignores them.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Assertion
     - Fails when
   * - ``bank_read_or_write``
     - A bank is read and written at the same edge, other than C for a beat
       of column 2 or more whose beat before has column 0
   * - ``golden_read_made``
     - A beat of column 1 to 255 does not read exactly one previous-golden
       bank at edge 1, at its column
   * - ``golden_write_made``
     - A golden beat does not write exactly one previous-golden bank at
       edge 2, the one other than the read bank, at its column
   * - ``golden_first_made``
     - A previous-golden first-word register loads other than exactly with
       the word-0 write to its bank
   * - ``row_reads_made``
     - A beat does not read exactly two aligned banks at edge 5 (one for
       columns 0 and 1), each at its column unless the bank is also written
       at that edge
   * - ``row_write_made``
     - A beat does not write exactly one aligned bank at edge 7, at its
       column
   * - ``row_first_made``
     - An aligned first-word register loads other than exactly with the
       write of its word
   * - ``golden_read_follows_beat``
     - A previous-golden read does not belong to the beat in the input
       registers, with its column
   * - ``row_read_follows_beat``
     - An aligned read does not belong to a beat captured four edges
       earlier, with the same column

The two checks of section 4.3 hold for every bank, with the one exception
below. The same-address check of the two-port macro becomes
``bank_read_or_write``, since a single-port bank makes one access at an edge
at any address. The two previous-golden banks never meet, because at every
edge one of them can only be read and the other only written. For the aligned
banks the first-word registers at row turns (section 17.8) and the rule for a
column-0 beat after another (section 17.9) keep the read and the write of one
edge in different banks while the columns of a row follow one another.

An aligned read at edge 5 meets the aligned write at edge 7 of the beat
captured two cycles earlier. Both use the same rotation, under which W is
neither C nor A, unless the beat in between turned it. The reading beat then
runs under the next rotation, whose C is the old W. A read and a write of one
aligned bank therefore meet at one edge only where a beat of column 2 or more
directly follows a column-0 beat that turned the rotation, and only at C. Only
a stream error gives such a pair. After a column-0 beat that passes the
tracker's checks (Kannur-GTD interface, section 6.1), both streams stand at
column 0 or 1 in the next cycle, so the tracker is unsynchronized or detects
an error at the column-0 beat. The two beats and the beat after them are then
suppressed (Kannur-GTD interface, section 3.2). The beat before the column-0
beat may be output, but its window takes no word of the later beats.

The macro makes the meeting a write-through (section 17.4). The older beat's
word is written as scheduled, and C's read-data register takes that word in
place of the word of the reading beat's column. A read and a write of one bank
at one edge are therefore harmless on the single-port macro: the bank holds
what the schedule wrote, and the wrong word reaches no enabled output. The
row store has no read guard like the line buffer's, whose two-port macro
leaves a read and a write of one word at one edge undefined.

``bank_read_or_write`` allows exactly this write-through, at C for a beat of
column 2 or more whose beat before has column 0, and fails on every other read
and write of one bank at one edge. ``row_reads_made`` takes the write column
as the address of a bank that is also written. Both hold in every testbench
run, and the ``row_errors`` run of the single-port set makes the write-through
at two stream errors (section 17.11). A read follows its beat by
``golden_read_follows_beat`` at once for the previous-golden banks and by
``row_read_follows_beat`` four edges later for the aligned banks, so no read
runs ahead of its beat. The other six assertions hold every access of the
schedule above, so that no word is left unread or unwritten.

Testbenches and planted faults
------------------------------

The derivative's testbench is the locked four-lane testbench with two lines
changed, the module name (``kannur_gtd_sp_tb``) and the module of the
instance under test (``kannur_gtd_sp``). ``scripts/gen_sp_bench.py`` writes
it, and ``make check-sp-bench`` generates it afresh and fails when the
committed copy differs. It runs the twelve runs of the revision 3 vectors
(section 11).

The locked ``row_gaps`` run hardly sees the words of a row turn. From
revision 2 on it sets the golden to 1020 in the eight columns at each end of
every row and the live pixels of the first and last beat at or near full
scale. The eight columns are words 0 and 1 and words 254 and 255 of every
lane, the words of a turn. The golden words there, and the aligned words
made from them, are 1020 in every row, apart from lane 3's aligned word 1,
which also takes golden column 8. A word taken from the wrong row or bank
therefore changes few outputs or none, and the row-turn fault below
changes none.

The ``row_turns`` run of the single-port vector set therefore covers the
turns, in an extra testbench (``kannur_gtd_sp_turns_tb``, ``make
sp-turns-sim``) that drives the run's streams and register operations into
``kannur_gtd_sp`` and compares every output cycle with the reference model.
The run holds seven tiles in four frames, 3 to 5 rows high, each with its
own fx and fy. The golden carries noise in every column up to both row ends,
and every live value lies outside its band, so every score follows its
window. Its 32 turns are listed below by the slot they enter and by the
idle cycles before it, as the vector generator prints them.

.. list-table::
   :header-rows: 1
   :widths: 58 14 14 14

   * - Slot entered
     - 0 idle
     - 1 idle
     - 2 idle
   * - Golden row 1 of the first tile
     - 2
     - 1
     - 1
   * - Live row 0 of the first tile
     - 1
     - 2
     - 1
   * - Live row y inside a tile
     - 1
     - 1
     - 2
   * - Live row H-2 with golden row 0 of the next tile
     - 1
     - 1
     - 1
   * - Live row H-1 with golden row 1 of the next tile
     - 1
     - 1
     - 1
   * - Live row 0 of the next tile
     - 1
     - 1
     - 1
   * - Live row H-2 of the last tile, no golden row
     - 2
     - 1
     - 1
   * - Live row H-1 of the last tile, no golden row
     - 1
     - 2
     - 1
   * - Golden row 0 of the next frame
     - 1
     - 1
     - 1
   * - Total
     - 11
     - 11
     - 10

The ``row_errors`` run of the single-port set, in the same extra testbench,
brings golden beats of column 0 into the last live row of a frame three
times, with the golden stream otherwise idle. The table below lists them.
Each is followed by ERROR reads with write-one-to-clear and by a frame of two
tiles that resynchronizes the tracker and whose outputs are compared beat by
beat.

.. list-table::
   :header-rows: 1
   :widths: 44 20 36

   * - Stream error
     - ERROR bits
     - Row store
   * - Live beat 64 with ``desc_valid`` high, then live beat 65 with a
       golden tile start beat without descriptor (``TUSER`` 2'b11)
     - DESC, then DESC, ROW and PAIR
     - Beat 66 of column 66 after a column-0 beat, write-through
   * - A golden row that starts with live beat 120 and stops after one beat
     - PAIR
     - Beat 121 of column 121 after a column-0 beat, write-through
   * - Golden tile start beats without descriptor with live beats 200 and
       201
     - DESC, ROW and PAIR at each
     - Two column-0 beats in consecutive cycles (section 17.9)

The reference model leaves the live row of an error unchecked, so the run
checks the bank accesses, the ERROR bits and the tiles after the recovery,
but not the suppressed outputs of the row that holds the error.

The planted faults below check that each check fails on a bad design. The
simulator ran each of them on the RTL of release SP-1.1 (run 31).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Fault
     - Run
     - Result
   * - Previous-golden read data selected with ``golden_read`` instead of
       ``golden_bank_e2`` (row-turn fault)
     - ``row_gaps``, and ``row_turns`` in the extra testbench
     - ``row_gaps`` passes. ``row_turns`` fails on 30 output cycles
       (``workload`` and ``frame_edges`` fail too)
   * - One fault per row store assertion, nine in all (``make
       check-sp-assertions``)
     - ``frame_edges``
     - Each fails its own assertion, and the clean copy passes with no
       assertion failed
   * - Every column-0 beat turns the rotation, the rule of section 17.9
       removed
     - The twelve runs, ``row_turns`` and ``row_errors``
     - Only ``row_errors`` fails, on ``bank_read_or_write`` in every lane at
       the second of the two column-0 beats
   * - The generated testbench edited (latency 17 in place of 16)
     - ``make check-sp-bench``
     - Fails, the file differs from a fresh generation

Of the nine assertion faults, only the one that reads a previous-golden bank
at every edge leaves every output correct, so only its assertion sees it.
The fault that reads the aligned rows one column early also fails
``bank_read_or_write`` at row turns.

Outline
-------

The rule of the frozen outline at 72% (section 16.3) holds for upright
macros, whose channels open straight into the logic band. Twenty flat banks
in stacks of five take 594 um of height before their channels, and a 72%
die would leave a logic band too small for the placed cells. The outline is
therefore derived from the arrangement: the stack height from the channel
widths, the die width from the demand in the gaps between the stacks, and
the height of the logic band from its placement density, in a 1.6:1
rectangle on the 0.5 um grid. The first synthesis of the derivative's RTL
(commit c967ab4, high effort, the whole period) gave the figures below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Figure
   * - Cells and flops after synthesis
     - 57,979 cells, 8,158 flops
   * - Standard-cell area, every flop as its scan twin
     - 1,000,676 um2
   * - Of which the four row stores, outside the banks
     - 103,481 um2
   * - Banks, 20 x 416.64 x 118.78 um
     - 989,790 um2
   * - Placed cells, at release 1.4's ratio of placed to synthesized area
       (1.0805)
     - 1,081,230 um2, of which 111,810 um2 in the row stores
   * - Stack height, five banks, two channels of 50 um least (51.32 um on
       the row grid), two back gaps of 9.74 um and the halo
     - 718.52 um above the core's south edge (y = 741.20 um)
   * - Logic band needed at a density of 0.76, row stores placed over
       their stacks
     - 1,275,550 um2

With the core insets of 20.16 um west and east and 22.68 um south and north
and rows of 3.78 um, the smallest die on the 0.5 um grid whose band holds
this area is 2,177.6 x 1,361.0 um (2,963,714 um2), at a planned band
density of 0.760. The gaps between the stacks then share 470.72 um. That
die is below the slot's ceiling of 3,100,000 um2, and it was the outline of
the first floorplan candidates.

The candidates' global routes (run record "Derivative kannur_gtd_sp:
synthesis, outline and floorplan candidates") showed that the gaps, not the
band, bound the die. At the top of the stacks a gap carried about 290
routes across its width against a capacity of about 2.1 tracks a micron
(section 17.13), so the 470.72 um of gaps left overflow wherever the three
gaps were split. Sized for 80% of their capacity, the three gaps would need
about 540 um and a die of about 2,247 x 1,404 um, 3,155,000 um2, above the
slot's ceiling. The outline therefore takes the largest 1.6:1 die on the
0.5 um grid below the ceiling:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Figure
   * - Die height, 1.6 h x h at most 3,100,000 um2, on the 0.5 um grid
     - 1,391.5 um
   * - Die width, 1.6 x 1,391.5 um
     - 2,226.4 um
   * - Die area, 2,226.4 x 1,391.5 um
     - 3,098,036 um2, 1.8% more than release 1.4's 3,042,626 um2
   * - Core rows, (1,391.5 - 45.36) / 3.78, rounded down
     - 356 rows, 1,345.68 um
   * - Core, 2,186.08 x 1,345.68 um
     - 2,941,766 um2
   * - Starting utilization, (1,000,676 + 989,790) / core
     - 67.66%
   * - Gaps between the stacks, three of equal width
     - 172.80 um each (519.52 um of room)
   * - Logic band, y = 741.20 to 1,368.36 um
     - 2,186.08 x 627.16 um, 1,371,020 um2

The sign-off configuration holds the die area within a window of 1,000 um2
around 3,098,036 um2, below the slot's ceiling of 3,100,000 um2. The banks
take 14% less area than release 1.4's twelve macros (989,790 against
1,155,200 um2), and the outline 1.8% more: five flat banks a lane pack into
stacks whose gaps must carry every net of the stack north, where three
upright macros a lane open their channels straight into the band.

Macro arrangement and channels
------------------------------

Twenty upright banks would need 20 x 118.78 = 2,376 um, more than the core
is wide, so the banks lie flat. Each lane's five banks form a stack at the
south core edge, under its quarter of the band. From the south:

.. list-table::
   :header-rows: 1
   :widths: 16 16 18 50

   * - Bank
     - Orientation
     - y of its south edge
     - Pin edge faces
   * - ``g_row[0]``
     - MX
     - 22.68 um
     - North, the first channel
   * - ``g_row[1]``
     - R0
     - 192.78 um
     - South, the first channel
   * - ``g_golden[0]``
     - MX
     - 321.30 um
     - North, the second channel
   * - ``g_golden[1]``
     - R0
     - 491.40 um
     - South, the second channel
   * - ``g_row[2]``
     - MX
     - 619.92 um
     - North, the logic band

Banks that face each other share a channel, and banks back to back stand
9.74 um apart, two rows of 3.78 um and the halos. The aligned-row banks 0
and 1 share the first channel and the previous-golden banks the second, so
each bank-select multiplexer takes its inputs from one channel, and
aligned-row bank 2 faces the band, where the aligned-row multiplexers stand
beside its read-data registers. Each read-data register takes the row
beside its ``A_DOUT`` pin, the odd bits one row further out, since the data
pins are 11.24 um apart and a scan flop is 16.8 um wide; every register lies
within 9.9 um of its pin in release SP-1.0's placed layout.

Lane 0's stack starts at the west core edge and lane 3's ends at the east
one, and the three gaps between the stacks are equal (``bank_insets
edges``, ``bank_gap_weights`` 1, 1, 1). Gaps of a quarter of the room each,
with half gaps at the core edges (``quarters``), left lanes 0 and 3 with
narrow outer gaps that their nets did not use, and gaps weighted 1.5, 1,
1.5 or 1.1, 0.95, 0.95 moved the overflow from one gap to another (run
record).

Only Metal2 and Metal4 run north to south, and over a bank only slots of
Metal4 between its supply stripes remain, so the nets of the two channels
leave along the channel on Metal3 and Metal5 and turn north in the gaps.
The row store keeps its borders in synthesis, so the bank-select
multiplexers stay in the channels and the gaps, and a region keeps each
lane's row store over its own stack during global placement (``bank_regions``,
from the core's south edge to 20 um above the stack, between the middles of
the gaps on either side). The demand counted on the synthesized netlist
(``make bank-demand``) is 192 nets a lane across the row store's border:
90 selected words out, 60 write-data bits, 32 column bits and 10 enables
and clocks in. A lane has no gap of its own: lanes 0 and 3 send nearly all
their nets through the gap beside them, and lanes 1 and 2 share theirs, so
a gap carries about 1.5 lanes, about 290 nets at the top of the stacks
with the multiplexer and register nets inside the stack area.

A gap's capacity is its Metal2 and Metal4 tracks, 2.083 a micron each, less
the global router's layer adjustments (35% of Metal2 and 85% of Metal4 left)
and the TopMetal1 via stacks, 2.30 tracks a micron by the arithmetic of
section 16.5, about 2.1 as the global router counted it in the gaps. At
172.80 um a gap holds about 363 tracks, so 290 nets fill it to about 80% on
average; the global route of release SP-1.0's final layout still leaves 625
tracks over the adjusted capacity on 1.5% of the gap edges at the stacks' tops
(run record), all with free tracks, which the detailed router cleared with no
violation. The least widths that the floorplan stage and the floorplan check
hold are 50 um for each channel (the pin-facing check of section 8.4 needs
50 um in front of every pin edge) and 144 um for each gap, 290 nets at the
router's full adjusted capacity.

Density
-------

The logic band runs from the stacks' top with its halo at y = 741.20 um to the
core top at 1,368.36 um, 2,186.08 x 627.16 um or 1,371,020 um2. The placement
of release SP-1.0's final layout holds 962,106 um2 of standard cells in the
band and 101,410 um2 below it, in the channels and gaps (89,916 um2 of them
the row stores'), 1,063,516 um2 in all, 1.063 times the synthesized area with
every flop as its scan twin. The band's mean density is 70.2%. Global
placement aims at release 1.4's 0.76 and the stack area keeps its density
limit of 25%, so the channels and gaps hold the row stores and little else.

Regions for each lane's band cells over its own stack, as release 1.4's
candidate C, lengthened the routes and overflowed (17,620 tracks) with a
setup slack of -1.00 ns on the global routes, so the band has no regions.
The timing-driven placer then groups the band by unit rather than by lane:
the aligners of all four lanes gather toward the east, the compare and
gradient units toward the west. The cross-lane columns and the north pins
in the middle 1.2 mm draw them, and the routes from each unit to its lane's
stack cross the band.

Pins and power grid
-------------------

The pin order, edges and layers are those of release 1.4 (section 16.7).
The 326 north pins spread over the middle 1.2 mm of the north edge, x =
513.2 to 1,713.2 um, and the 97 west pins lie level with the logic band,
from 20 um below the core top down to 40 um above the stacks.

The grid is release 1.4's (section 16.8): Metal1 rails, Metal5 straps of
2.0 um at 75.6 um above the stacks, TopMetal1 straps of 2.2 um at 37.8 um
across the core, which are the block's supply pins, and nothing on
TopMetal2. A flat bank's Metal4 supply stripes run north to south, so each
is joined by Metal5 straps of 6 um that cross them, one over each band of
VDD and VDDARRAY stripes and one for VSS between, as in the two-lane
derivative (section 15.8), and those straps reach the TopMetal1 straps. The
chip's feed points, where its TopMetal2 straps cross the block's TopMetal1
straps every 200 um a net, are written for this outline by the generator
of the other outlines: 406 VDD and 348 VSS points. The static drop limit
stays 2.5% a rail.

Clocks, scan and power
----------------------

The clocks, modes, uncertainties, derates, port budgets and fanout limit
are those of release 1.4. Synthesis aims at the whole period of 6.25 ns,
at medium effort. At high effort, as for release 1.4 (section 16.2), the
multipliers of the vertical step in the aligners of lanes 0 and 1 came out
with one lower-weight bit driving 26 datapath inputs, counted through
buffers and inverters, over the limit of 24 (section 3.4); at medium effort
the largest is 21, for 59,683 cells against 57,979. The outline arithmetic
above rests on the high-effort netlist; the medium-effort netlist adds
13,339 um2 of standard cells, which lowers the starting utilization's
margin but not the outline, since the gaps bound it. The clock tree's
power sizing aims at a slew of 0.12 ns on the placement's wire estimate
instead of 0.15 ns: the gated bank and first-word registers lie apart in
the gaps and channels, and on the first routed layout three leaf-buffer
inputs reached 0.2095 ns against the 0.15 ns aimed and the limit of
0.20 ns. Every flop is on one of the
eight chains of section 7.2, the gated bank registers included, since every
gate passes the clock while ``scan_en`` is high. The workload power goal is
184 mW.

Release SP-1.0's layout (run record "Run 29: derivative kannur_gtd_sp,
release SP-1.0") gives the figures below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - Value
   * - Cells
     - 59,663 synthesized, 8,198 flops with the 40 spares
   * - Utilization
     - 67.66% at the floorplan; band density 70.2% after placement
   * - Setup, hold (sign-off, slow corner)
     - +0.101 ns, on lane 0's column to lane 3's window (section 17.7);
       hold +0.081 ns
   * - Clock tree
     - 10 levels, 411 gates, registers from 1.676 to 2.024 ns at the slow
       corner, skew 0.348 ns, slew 0.1916 ns at most; each bank clock
       leads its read-data registers by 0.213 to 0.649 ns at the slow
       corner and 0.092 ns or more at the fast one on the routed layout,
       against the 0.3 ns aimed at when the tree was built (the read
       paths have their setup slack in the sign-off timing)
   * - Scan chains
     - 270 flops on chain 0, 1,132 or 1,133 on each of chains 1 to 7
   * - Workload power
     - 173.23 mW, 62.07 mW of it in the banks (24.43 mW previous golden,
       37.64 mW aligned rows)
   * - Datapath fanout, stage balance
     - 21; every arithmetic stage 81.1 to 84.7% of the period
