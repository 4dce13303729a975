===================================================
Run 25: first sign-off runs of release 1.4
===================================================

Two runs of ``make signoff`` (release 1.4, the default) on the working
build, each after the layout of run 24 had been built to its GDS and its
views written with ``make views``.

First run: port_buffers
=======================

The first run (commit 4ba1d18 with the layout of run 24) ended SIGNOFF FAIL
on two checks. ``record`` failed because runs/signoff.csv had no figures of
``kannur_gtd-compact`` yet. ``electrical`` failed one item:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 219 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: cfg_rst_n

Every other check passed: setup +0.268 ns and hold +0.077 ns at the fast
corner after the ECO stage, 192.71 mW, DRC and LVS clean in 1,152 and
1,242 s of the run. The final DEF showed ``cfg_rst_n`` wired to the two
flops of the configuration reset synchronizer and to one gate of the
register port. Placement's ``buffer_ports`` had refused the port, because
the synchronizer's flops are kept from repair (RSZ-0085, "can't be buffered
due to dont-touch fanout"), and with three loads repair added no buffer
either. In releases 1.2 and 1.3 the same port met a repair buffer
(``load_slew``), since their synthesis left more loads on it.

Placement now gives every input whose loads include a kept cell and are
not all buffers a ``sg13g2_buf_2`` after ``repair_design`` (commit abfe4cb).
Only ``cfg_rst_n`` of release 1.4 took one. The earlier layouts are
byte-identical under the changed flow: in the same run check-start,
check-change, check-1.2 and check-1.3 found their recorded sums, and
``make check-2l`` found the derivative's. The rebuilt layout of release 1.4
had setup +0.360 ns and hold +0.181 and +0.071 ns before the ECO stage, and
still no global-route overflow and no router violation.

Second run: SIGNOFF PASS
========================

The second run (commit 31d3a6e, ``make signoff SIGNOFF_FLAGS=--record``)
ended SIGNOFF PASS for ``kannur_gtd-compact`` with 31 checks (frozen and
levels not applicable, record written by the run), in 1,348 s for the
sign-off command and 27 minutes in all. Every project routed check passed,
and check-start, check-change, check-1.2 and check-1.3 found their sums.
The recorded figures are committed in runs/signoff.csv (commit c3ee85c).

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - Value
   * - Setup slack, pix_clk, slow corner
     - +0.347 ns (+0.360 ns before the ECO stage in the flow's report)
   * - Hold slack, fast corner
     - +0.105 ns (slow corner +0.402 ns)
   * - Scan shift, setup at 40 ns
     - +27.01 ns
   * - Pixel reset recovery, slow corner
     - +3.799 ns (lane 2), removal +1.193 ns (flow's reset report)
   * - Workload power at 160 MHz
     - 192.70 mW: macros 88.80, registers 59.27, combinational 29.39,
       clock tree 15.24, leakage 0.015 mW
   * - Cells
     - 55,082 synthesized (the command's count), 67,507 placed
   * - Cell area, utilization
     - 1,030,352 um2 of standard cells, 75.84% of the core with the macros
       (72.17% at the start)
   * - Wire, vias
     - 3.288 m, 497,496 vias, no router violation
   * - Clock
     - pix_clk 10 levels, mean insertion 1.743 ns at the slow corner,
       skew 0.408 ns (the command), 0.380 ns (flow's tree report);
       cfg_clk 4 levels, 0.662 ns; port skew 0.133 ns
   * - Clock slew, slow corner
     - 0.183 ns at most (pix_clk, lane 3's previous golden macro's clock
       buffer), limit 0.20 ns
   * - Static IR drop
     - 0.118% (1.42 mV) on the worst rail
   * - Grid current
     - 3.1% of the limit at most (Via4), TopVia1 2.7%
   * - Stage balance
     - 81.1 to 85.7% of 6.25 ns
   * - Datapath fanout
     - 21 at most (limit 24)
   * - Scan
     - 7,382 flops on 8 chains (270 and 7 of 1,016), none outside; every
       chain shifted in the simulator on the final netlist
   * - Coverage, mutants
     - 100% of lines and branches; 30 of 30 and 17 of 20, survivors 94, 103
       and 107, those of releases 1.2 and 1.3

The ECO stage added or resized 246 cells and routed 476 nets again for
hold at the fast corner, which it took from +0.071 to +0.141 ns in the
flow's own report. In the sign-off command's timing, the worst setup path
runs from lane 1's ``u_window.left_e8[61]`` to
``u_gradient_tolerance.half_magnitude_e9[10]`` (edge 9, the Sobel
magnitude), and the worst hold path at the fast corner from the input
stage's ``live_data_e0[73]`` to lane 2's ``live_e1[13]``, the transport of
the edge-1 stage from the pins to the lane.

Read-back
=========

``make readback`` on the same build timed the block from its views in a
stand-in top. The models agree with the block within 5 ps on every data
port but ``cfg_addr`` (10.3 ps less setup slack at the slow corner, 6.3 ps
at the fast one) and ``out_tdata`` (5.2 ps at the slow corner), all on the
safe side for the chip. The bound of the reset inputs cannot be written
into a timing model, as in every release.
