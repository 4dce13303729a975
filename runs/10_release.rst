=======================
Run 10: release 1.0
=======================

The release candidate is commit 4a24fc3. It was cloned into an empty folder
with an empty build folder, and two commands were run in it, one after the
other, with the default settings of the Makefile (8 threads):

.. code-block:: text

   make signoff
   signoff run signoff/kannur_gtd.toml --release --out build/signoff/kannur_gtd_release

``make signoff`` built every stage from the RTL to the merged GDS, the ECO
stage included, wrote the hand-off views, ran the sign-off command and then
``make checks-routed``. It ended with exit status 0 after 1,774 s. The
sign-off command ended SIGNOFF PASS with 32 checks passed, lock, rebuilt,
faults and record among them, and frozen and levels not applicable. No
signoff/pending file exists. The record check compared the run's figures
with runs/signoff.csv of run 8 and found them equal, and the rebuilt check
found the committed LEF and timing models equal to the ones just built.
The final DEF and the GDS of the clean checkout are equal byte for byte to
those of run 8's build and of the copy that run 9 read (sha256 of the DEF
0aada86a..., of the GDS 3c7c071f...).

``signoff run signoff/kannur_gtd.toml --release`` then judged the same build
with the release bars, in which nothing may be open, and ended SIGNOFF PASS
with the same 32 checks passed and the same figures, after 1,464 s. At a
release of this size the command leaves the kit's extra DRC rules out, and
says so:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1308 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kannur_gtd: 32 passed; not applicable: frozen, levels

``make handoff`` then ran in the same clone, as the README tells a new user,
took 64 s and wrote the eleven views into build/kannur_gtd/handoff/.

Stage table
===========

The row of this run in the runs table, and the stage times of the flow.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm2)
   * - 10
     - 4a24fc3
     - release
     - +0.342
     - 0
     - +0.115
     - 0
     - 0 (deck)
     - 1.05

.. code-block:: text

   synth 13 s, place 9 s, cts 13 s, route 51 s, eco_func 14 s, eco_shift 5 s, gds 19 s
   handoff_rc 52 s, handoff_slow 10 s, handoff_fast 9 s, handoff_func 2 s, handoff_shift 1 s

Sign-off summary
================

A few lines of the sign-off command's output (the whole summary is in
runs/signoff_excerpt_release_1.0.txt):

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  slack        39 of 39 items passed, 200 s
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  faults       1 of 1 items passed, 16 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... cell_area_um2=1.0493e+06 wire_length_um=3.5652e+06 power_mw=206.38
            period_ns=6.25 setup_slack_ns=0.34192 hold_slack_ns=0.11505 ...
   SIGNOFF PASS kannur_gtd: 32 passed; not applicable: frozen, levels

The ECO stage repaired hold in mode func and had nothing to do in mode shift
(runs/eco_excerpt.txt). Run once more by hand on its own output, the final
database, ``flow/eco.tcl`` reported nothing to do in either mode (setup
+0.371 ns and hold +0.136 ns on the flow's extraction), so the release layout
is closed at the stage's margins. The project's routed checks all passed
(runs/checks_routed_excerpt_release_1.0.txt): stage balance 80.9% to 84.8%, datapath
fanout 24, utilization 62.07% at start and 65.08% final, grid current 3.1%
of its limit at most, no TopMetal2 shape, and the four-state and scan shift
simulations (7,282 flops on 8 chains).

Read-back of the views
======================

``make readback`` on the same layout (built in the project folder from the
same commit's inputs) timed the hand-off views in a stand-in top against the
block's own extracted timing. Every stream, output and scan port agreed
within 5 ps. The largest differences were on the register port, all of them
giving the model less slack than the block:

.. code-block:: text

   Port slack, mode func, Slow corner, ns; differences model - block, ps
   group        dir    ports setup_blk setup_mdl     diff   widest  hold_blk  hold_mdl     diff   widest
   cfg_addr     input      8  6.403912  6.398676     -5.2     -7.9  1.021685  1.020918     -0.8     -1.2
   cfg_we       input      1  6.826034  6.819305     -6.7     -6.7  0.890355  0.874317    -16.0    -16.0
   live_tdata   input    120  1.707690  1.708117      0.4     -1.0  0.449652  0.447324     -2.3     -2.8
   out_tdata    output    44  2.435915  2.433568     -2.3     -3.4  0.591849  0.592562      0.7      0.9
   Port slack, mode func, Fast corner, ns; differences model - block, ps
   cfg_addr     input      8  8.469967  8.463818     -6.1     -8.9  0.353867  0.353093     -0.8     -0.8
   live_tdata   input    120  2.841944  2.841632     -0.3     -0.6  0.156792  0.155844     -0.9     -1.3
   out_tdata    output    44  2.945109  2.943780     -1.3     -1.3  0.201020  0.201407      0.4      0.4

The reset pins' bound, a maximum delay that ignores clock latency, cannot be
carried by a timing model, so the chip keeps its own bound on those wires
(run 7 gives the cause of each difference).

Layout picture
==============

runs/layout_release_1.0.png is the final layout of this run, drawn by
``flow/report_place.tcl`` from build/kannur_gtd/eco/kannur_gtd.def of the
clean checkout and reduced to 700 pixels wide.

Continuous integration
======================

``.ci/run`` was run on a clean clone of commit bba0a46, whose flow and
checks are those of the release commit, with an empty HOME and 4 threads. It
passed in 1,393 s. Its flow repaired the same 151 cells in the ECO stage.

What was not run
================

The kit's extra DRC rules are left out at a release of this size. They were
run on this layout with its own configuration (run 9). The chip's LVS with
the supply-pin netlist, the abstract placed in a chip, and a read-back in
mode shift were not run.
