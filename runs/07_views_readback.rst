=========================================
Run 7: hand-off views and their read-back
=========================================

The hand-off views were built with ``make readback views`` from the routed
layout of commit e4051f7, the layout that ended SIGNOFF PASS in run 6, with
``BUILD=build/views/kannur_gtd``, ``FINAL_DIR=build/snap_e4051f7/route``,
``HANDOFF_GDS=build/snap_e4051f7/final/kannur_gtd.gds`` and ``THREADS=4``.
The constraints were those of the working tree, in which scan chain 0 is
timed on ``cfg_clk``. The views took 100 s and the read-back another 104 s.

Views
=====

The eleven views were built once with 4 threads and once with 8, and an
earlier version of the scripts built them twice with 4 threads. Every file
was equal byte for byte between the builds of one version. The check at the end of
``make handoff`` was seen to fail once, on an emptied pin order file:

.. code-block:: text

   cp /dev/null build/views/empty/handoff/pin_order.txt
   handoff: pin_order.txt is missing or empty
   make: *** [Makefile:266: handoff] Error 1

The two SPEF files come from the open extractor that sign-off runs, and
apart from their first line and the date they are equal byte for byte to the
slow and fast parasitics of the sign-off run of this layout. The layout
tool's own extraction of the same layout gave 526.1 pF of wire capacitance
at nominal RC against 509.4 pF from the open extractor (+3.3%, from -7% to
+37% on single nets), so it was not used. ``signoff validate`` accepted the
three new ``[[rebuilt]]`` entries, and ``signoff run ... -D
build=build/views/kannur_gtd --only rebuilt --out build/views/so_rebuilt``
compared ``views/`` with the built files:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s

Insertion delay of the models
=============================

The model writer gives each clock pin the earliest sink (an SRAM clock pin)
as its minimum clock tree path and the latest register as its maximum. The
port budgets count from the mean arrival at the registers, which for
``pix_clk`` at the slow corner lies 0.085 ns before the latest. A chip that
balances its tree against the model's insertion delay would therefore place
its registers late, and the stream inputs would lose about 0.09 ns of setup
slack against the block's own timing. ``flow/handoff.tcl`` now replaces both
clock tree tables with the mean arrival of the rising edge, measured at each
slew of the table. The table below gives the difference of the worst slack,
model minus block, before and after the change, in ps.

.. list-table::
   :header-rows: 1
   :widths: 22 10 17 17 17 17

   * - Ports
     - Corner
     - Setup, before
     - Setup, after
     - Hold, before
     - Hold, after
   * - ``live_tdata``
     - slow
     - -89.8
     - -0.2
     - +78.7
     - -2.4
   * - ``live_tdata``
     - fast
     - -42.9
     - -0.4
     - +37.2
     - -1.3
   * - ``out_tdata``
     - slow
     - +86.4
     - -3.2
     - -80.1
     - +1.0
   * - ``out_tdata``
     - fast
     - +41.8
     - -0.7
     - -38.0
     - +0.4
   * - ``cfg_addr``
     - slow
     - -9.9
     - -2.1
     - +6.1
     - -1.0
   * - ``cfg_rdata``
     - slow
     - +6.7
     - -1.1
     - -7.0
     - +0.1

The insertion delay that the stand-in top read from the models, at the slew
of its clock pins, fell from 1.779 to 1.694 ns for ``pix_clk`` at the slow
corner and from 0.765 to 0.724 ns at the fast corner.

Read-back
=========

``flow/readback.tcl`` timed the block from the DEF with the extracted
parasitics and the committed constraints, which gave the same port slacks as
the sign-off run of this layout (``out_tdata[0]``: +2.551333 ns setup and
+0.585123 ns hold at the slow corner in both). It then timed the stand-in
top, which holds the block by its LEF and Liberty. Its registers outside see
the clock at the block pin's arrival plus the model's insertion delay. A few
lines of the report:

.. code-block:: text

   Port slack, mode func, Slow corner, ns; differences model - block, ps
   Clock arrival at the registers outside, ns
     pix_clk  pin 0.0495/0.0547  model insertion 1.6938  outside registers 1.6586/1.8331 (early/late)
     cfg_clk  pin 0.0392/0.0434  model insertion 0.4786  outside registers 0.4939/0.5459 (early/late)
   group        dir    ports setup_blk setup_mdl     diff   widest  hold_blk  hold_mdl     diff   widest
   live_tdata   input    120  1.791648  1.791474     -0.2     -1.1  0.454006  0.451654     -2.4     -2.7
   cfg_we       input      1  5.802201  5.800204     -2.0     -2.0  1.027578  0.997707    -29.9    -29.9
   out_tdata    output    44  2.442700  2.439503     -3.2     -4.2  0.579646  0.580636      1.0      1.2

The table below compares the worst slack of each bus. The largest
difference is that of any single port of the bus, model minus block. The
report lists every port.

.. list-table::
   :header-rows: 1
   :widths: 16 8 13 13 10 13 13 10

   * - Ports
     - Corner
     - Setup, block (ns)
     - Setup, model (ns)
     - Largest difference (ps)
     - Hold, block (ns)
     - Hold, model (ns)
     - Largest difference (ps)
   * - ``live_tdata``
     - slow
     - +1.792
     - +1.791
     - -1.1
     - +0.454
     - +0.452
     - -2.7
   * - ``live_tdata``
     - fast
     - +2.880
     - +2.879
     - -0.7
     - +0.144
     - +0.143
     - -1.5
   * - ``gold_tdata``
     - slow
     - +1.970
     - +1.970
     - -1.3
     - +0.461
     - +0.459
     - -2.9
   * - ``gold_tdata``
     - fast
     - +2.958
     - +2.958
     - -1.2
     - +0.155
     - +0.153
     - -1.5
   * - ``gold_tvalid``
     - slow
     - +1.049
     - +1.048
     - -0.4
     - +0.608
     - +0.606
     - -2.3
   * - ``gold_tvalid``
     - fast
     - +2.579
     - +2.578
     - -1.4
     - +0.230
     - +0.217
     - -12.5
   * - ``desc_data``
     - slow
     - +1.822
     - +1.822
     - -0.9
     - +0.543
     - +0.533
     - -10.0
   * - ``desc_data``
     - fast
     - +2.867
     - +2.866
     - -0.6
     - +0.197
     - +0.194
     - -3.2
   * - ``scan_in``
     - slow
     - +1.138
     - +1.139
     - -1.8
     - +0.432
     - +0.431
     - -2.8
   * - ``scan_in``
     - fast
     - +2.686
     - +2.686
     - -1.2
     - +0.145
     - +0.143
     - -1.5
   * - ``cfg_we``
     - slow
     - +5.802
     - +5.800
     - -2.0
     - +1.028
     - +0.998
     - -29.9
   * - ``cfg_we``
     - fast
     - +8.275
     - +8.274
     - -0.9
     - +0.353
     - +0.337
     - -15.9
   * - ``cfg_addr``
     - slow
     - +5.484
     - +5.482
     - -4.8
     - +1.042
     - +1.041
     - -1.0
   * - ``cfg_addr``
     - fast
     - +8.157
     - +8.155
     - -3.7
     - +0.354
     - +0.354
     - -0.7
   * - ``cfg_wdata``
     - slow
     - +7.739
     - +7.737
     - -2.1
     - +0.626
     - +0.620
     - -9.2
   * - ``cfg_wdata``
     - fast
     - +9.070
     - +9.070
     - -0.9
     - +0.203
     - +0.200
     - -2.8
   * - ``out_tdata``
     - slow
     - +2.443
     - +2.440
     - -4.2
     - +0.580
     - +0.581
     - +1.2
   * - ``out_tdata``
     - fast
     - +2.961
     - +2.960
     - -1.4
     - +0.186
     - +0.187
     - +0.5
   * - ``cfg_rdata``
     - slow
     - +8.726
     - +8.725
     - -1.7
     - +0.501
     - +0.501
     - -0.5
   * - ``cfg_rdata``
     - fast
     - +9.415
     - +9.415
     - -0.3
     - +0.181
     - +0.181
     - -0.2
   * - ``pix_rst_n``
     - slow
     - +0.649
     - +5.720
     - +5071.0
     - -
     - -
     - -
   * - ``pix_rst_n``
     - fast
     - +4.060
     - +6.104
     - +2044.6
     - -
     - -
     - -
   * - ``cfg_rst_n``
     - slow
     - +19.346
     - +19.796
     - +450.6
     - -
     - -
     - -
   * - ``cfg_rst_n``
     - fast
     - +19.743
     - +19.948
     - +205.4
     - -
     - -
     - -

Every port agreed within 5 ps, except the hold of ``cfg_we``,
``cfg_wdata`` and ``desc_data``, the hold of ``gold_tvalid`` at the fast
corner, and the setup of the two reset inputs. The hold differences (up to -29.9 ps on
``cfg_we``) are all smaller slack in the model. They lie on
input buffers that drive heavy nets with slews near 0.39 ns, where the
layout tool's timer, which writes the models, differs from the open timer
of sign-off. With the block timed by the layout tool instead, the same
ports differed by 1.2 ps at most at the slow corner and 0.8 ps at the fast
corner. The open timer's own model writer was tried as well, but it gives
one value for each arc and no slew tables, so it was not used.

The reset inputs are bounded by ``set_max_delay -ignore_clock_latency``. On
the block, the worst path from ``pix_rst_n`` ends after 5.60 ns at an input
of a test-mode reset mux that case analysis turns off, an endpoint that no
model can carry. The model keeps the recovery checks of the synchronizers,
whose arcs include the clock insertion delay that the bound ignores. The
model is therefore 5.07 ns too generous for ``pix_rst_n`` at the slow
corner, and the chip must bound the reset wires itself, as the Kannur-GTD
integration notes give in section 5.

The flat constraints of mode ``func`` were checked on the block as well.
With them in place of the committed constraints, every port slack stayed
within 1.5 ps at the slow corner and 1.9 ps at the fast corner. That check
was run before the change of scan chain 0 to ``cfg_clk``.

Open points
===========

Sign-off counts an output delay with ``-max`` from the late arrival at the
reference pin and one with ``-min`` from the early arrival, and the stand-in
top does the same. A chip that derates its own registers' clock in the usual
way, early for the capture of a setup check and late for a hold check, sees
each output budget smaller by up to 10% of the insertion delay (0.17 ns for
``pix_clk`` at the slow corner), less the credit of its common clock path.
This was not timed.

Not run: a chip-level LVS with ``kannur_gtd.pg.v``, a placement or routing
of the abstract in a chip, a read-back of mode ``shift``, the typical
corner, and a whole ``make signoff`` with the views.
