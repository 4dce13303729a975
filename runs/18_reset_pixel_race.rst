=========================================================
Run 18: the reset_pixel read in the project's simulator
=========================================================

The project's simulator has failed bench run ``reset_pixel`` on every
release, while the sign-off command's Verilator build passes it. This run
traced the failing read on the RTL of commit 49bb4e8 (``rtl/kannur_gtd.f``,
with the locked bench and vectors) in both simulators, in a scratch folder
outside the repository. A trace module, kept outside the repository too, was
placed beside the bench. It printed every change on the path from
``pix_rst_n`` to ``cfg_rdata`` and every time step that holds edges of both
clocks. The project's simulator command gives this failure:

.. code-block:: text

   FAIL 7587.000 ns: cfg cycle 379: op 0 read of 11 gave 00000000, expected 00000001 under mask ffffffff
   BENCH FAIL

Cause
=====

The failure comes from the bench's clock periods, not from a race. The bench
sets no ``timescale``, and in the project's simulator command it follows the
RTL files, which set none either. It therefore runs at the simulator's
default precision of 1 ns, and every delay in it is rounded to whole
nanoseconds. The half period of 3.125 ns becomes 3 ns and the 7.3 ns phase
of ``cfg_clk`` becomes 7 ns, so ``pix_clk`` runs at 6.000 ns against 20 ns.
The vectors were generated for 6.25 ns. The sign-off command's build gives
the bench 1 ps, and its clocks are exact.

Only STATUS bit 0 (PIXEL_RESET) differs. Op 0 of ``reset_pixel`` is the one
STATUS read that the vectors time exactly. The pixel reset of cycle 1257
falls 1.05 ns before a ``cfg_clk`` rise, and the read expects PIXEL_RESET at
the first edge that can show it. At 6 ns the reset falls 5 ns after a rise
instead. The bench also starts the read from its pixel cycle count, which
now runs about 4% fast. The ``pixel_running`` synchronizer therefore turns at
the same ``cfg_clk`` rise that loads ``cfg_rdata``, and ``cfg_rdata`` takes
the flag from before that edge.

The table gives the traced events of op 0 at the two precisions, in ns. Both
simulators printed the same times and values at each precision.

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Event
     - 1 ps, passes
     - 1 ns, fails
   * - ``pix_clk`` period
     - 6.250
     - 6.000
   * - ``cfg_clk`` rise before the reset
     - 7837.300
     - 7537.000
   * - ``pix_rst_n`` falls with the ``pix_clk`` fall of cycle 1257, and
       ``pix_rst_sync_n`` and ``pixel_running`` fall in the same step
     - 7856.250
     - 7542.000
   * - Synchronizer stage 1 falls at a ``cfg_clk`` rise
     - 7857.300
     - 7557.000
   * - Synchronizer output falls, PIXEL_RESET set
     - 7877.300
     - 7577.000
   * - ``cfg_req`` raised to STATUS (0x11) at a ``cfg_clk`` fall
     - 7887.300
     - 7567.000
   * - ``cfg_ack`` and ``cfg_rdata`` loaded at a ``cfg_clk`` rise
     - 7897.300, 0x00000001
     - 7577.000, 0x00000000
   * - Bench samples the read at a ``cfg_clk`` fall
     - 7907.300, pass
     - 7587.000, FAIL

Race check
==========

The mismatch is neither a race in the bench nor a zero-delay race in the
RTL. The pixel reset falls with a ``pix_clk`` fall, where the bench drives
its pixel inputs, and no ``cfg_clk`` edge shares that step at either
precision. The reset synchronizer, ``pix_rst_sync_n`` and ``pixel_running``
fall in that step through their asynchronous clears. The only shared edge on
the path is the ``cfg_clk`` rise at 7577 ns. It loads the synchronizer output
and ``cfg_rdata`` by nonblocking assignment on the same ungated clock, so
``cfg_rdata`` takes the old flag in any simulator.

At 1 ns the clocks share 1,792 time steps, a ``pix_clk`` rise with a
``cfg_clk`` edge every 30 ns, where the 1 ps clocks share none. In every one
of them the project's simulator wakes the processes on ``cfg_clk`` first and
Verilator those on ``pix_clk`` first. Every traced change of the design is
still the same in both, and Verilator built with a forced 1 ns precision
fails the same read at 7587.000 ns, cfg cycle 379. The scheduling order
therefore plays no part.

Every flop on the path was checked for a gated clock and for a reset release
in the step of its own clock edge. The table lists them. None sits behind a
clock gate.

.. list-table::
   :header-rows: 1
   :widths: 24 12 18 46

   * - Flop
     - Clock
     - Asynchronous reset
     - Finding
   * - ``u_pix_reset_sync`` stage1 and stage2
     - ``pix_clk``
     - ``pix_rst_n``
     - The pin changes only at ``pix_clk`` falls, half a period from the
       flops' rise.
   * - ``pixel_running``
     - ``pix_clk``
     - ``pix_rst_sync_n``
     - The release comes from stage2 at a rise of the flop's own clock. The
       flop sees the reset still low and rises one cycle later (7965.625 to
       7971.875 ns at 1 ps, 7647 to 7653 ns at 1 ns), as specified.
   * - ``u_pixel_running_sync`` stage1 and ``q``
     - ``cfg_clk``
     - none
     - The input did not change at a ``cfg_clk`` rise in the traced window.
   * - ``cfg_ack`` and ``cfg_rdata``
     - ``cfg_clk``
     - ``cfg_rst_sync_n``
     - Loaded with the old flag at 7577 ns.

The clock gates of ``gtd_config_port`` and ``gtd_pixel_settings`` serve the
staging, transfer, snapshot, settings, descriptor, tile count, tag and
status-send registers, and none of these feeds STATUS. The sequential blocks
on the path are ``always_ff`` blocks with nonblocking assignments, and their
clocks come straight from the pins.

Remedy
======

No RTL change is needed. The project's simulator passes all twelve runs when
the RTL files and the bench take a default precision of 1 ps and the kit's
models follow them, as the power run's workload simulation already does. A
precision of 10 ps is not enough. It rounds the half period to 3.13 ns, and
then ``reset_pixel`` (at 7907.300 ns) and ``tile_settings`` both fail. That
happens when the kit's cell models, which set 1 ns/10 ps, are listed ahead of
the bench.

The simulator's command line in ``tools/tools.mk`` now gives the 1 ps
default, and ``make bench-sim`` runs the twelve runs of the design
description on the RTL with it. On the RTL of release 1.3 every run passes,
``reset_pixel`` included (38 s). With the old command line, given as
``make bench-sim SIMULATE="..."`` without the precision, the same target
fails ``reset_pixel`` alone, so the target is seen to fail on the fault that
this run found.

Runs
====

The table lists the runs of this record. Every run used ``+period_ns=6.25``.

.. list-table::
   :header-rows: 1
   :widths: 40 11 11 16 22

   * - Simulator and sources
     - Precision
     - ``pix_clk``
     - ``reset_pixel``
     - Other eleven runs
   * - Project's simulator, RTL files and bench, then the kit's cell models
     - 1 ns
     - 6.000 ns
     - FAIL, 7587 ns
     - pass
   * - Verilator, 1 ns forced
     - 1 ns
     - 6.000 ns
     - FAIL, 7587 ns
     - pass
   * - Project's simulator, kit's cell models ahead of the bench
     - 10 ps
     - 6.260 ns
     - FAIL, 7907.3 ns
     - ``tile_settings`` fails, the rest pass
   * - Verilator, 10 ps forced
     - 10 ps
     - 6.260 ns
     - FAIL, 7907.3 ns
     - not run
   * - Project's simulator, RTL files and bench with a 1 ps default, then
       the kit's cell models
     - 1 ps
     - 6.250 ns
     - pass
     - pass
   * - Project's simulator, sign-off command's gate model ahead of the bench
     - 1 ps
     - 6.250 ns
     - pass
     - not run
   * - Verilator as the sign-off command builds it
     - 1 ps
     - 6.250 ns
     - pass
     - not run

Not checked
===========

Releases 1.0 and 1.1 and release 1.0's bench were not rerun, and no netlist
was simulated. Verilator ran in two states with unique initial values, as
the sign-off command builds it, and the project's simulator in four states.
In the runs of the project's simulator with timing checks on, the kit's SRAM
model reports hold checks at the same 648 places whether the bench passes or
fails. These were not examined.
