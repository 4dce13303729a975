=============================================
Run 15: first sign-off of release 1.2 layouts
=============================================

Two whole sign-off runs of release 1.2 (``make signoff`` with
``SIGNOFF_FLAGS=--record``, 8 threads, in the working build) preceded the
release run. The first, on trial 7's layout (commit b814588, run 14), ended
with the sign-off command at SIGNOFF PASS (31 checks) and the project's
routed checks at one failure. The second, on the fixed RTL, wrote the
recorded figures of ``runs/signoff.csv``.

Fanout of the pixel domain's state
==================================

The stage report of the first run failed on the datapath fanout:

.. code-block:: text

   FAIL register output u_sequencer.u_config_port.u_pixel_running_sync.q$_DFF_P_/Q has a fanout of 45, limit 24
   check_stages: FAIL (1 failures)

The synchronized pixel state (``pixel_in_reset`` is its inverse) drove 40
AND gates in front of the TILES and TAG snapshots, besides the gate enables
and the port's control. In release 1.1 the snapshots' load enable took that
role, and synthesis built the clear from a signal that combined it with the
capture, so the register's own fanout stayed low. With the snapshots behind
a clock gate, the clear became a data select on ``pixel_in_reset`` itself.

The snapshots now select their data on ``snapshot_load``, the capture of a
running pixel domain (``status_capture && !pixel_in_reset``), and load zero
otherwise. Under the gate's enable (``pixel_in_reset || status_capture``, or
the configuration reset) both forms load the same value at every edge, so
the function does not change. The synthesized netlist of the fix is
equivalent to the RTL, and the second run's stage report gives a largest
fanout of 23 (``weight_right_e4[0]`` of lane 0).

Figures
=======

The table compares the two runs. Both layouts are release 1.2's flow, the
second with the fixed register port.

==========================  ==============  ==============
Figure                      First run       Second run
==========================  ==============  ==============
Commit                      b814588         0f056be
Sign-off command            SIGNOFF PASS    rebuilt failed
Power (mW)                  194.73          194.23
Setup (ns)                  +0.240          +0.303
Hold (ns)                   +0.108          +0.089
Synthesized cells           56,655          56,821
Largest datapath fanout     45 (fails)      23
check-start, check-change   pass            pass
==========================  ==============  ==============

The second run (commit 0f056be and the documents after it) failed only the
sign-off command's rebuilt check, because the committed views were still
those of the first layout. ``make views`` copied the new ones, and commit
5f1b29e holds them with the recorded figures. Every project routed check
and both layout sums passed in it.

The worst setup path sits in a Sobel stage in both runs: lane 3's
``right_e8[81]`` to ``half_magnitude_e9[34]`` in the first (+0.240 ns), lane
0's ``centre_e8[80]`` to ``half_magnitude_e9[34]`` in the second
(+0.303 ns). Release 1.1's was the score stage of lane 1 (+0.311 ns). The
power tree's larger skew is taken from these paths. The worst hold path of
the second run is ``tile_base[17]`` of the pixel settings into lane 3's
``base_e9[17]`` (+0.089 ns at the fast corner), a register behind a settings
gate, whose clock comes later than that of its source. Release 1.1's was an
SRAM data input (+0.115 ns, estimate). Pixel reset recovery read +3.817 and
+3.621 ns at the slow corner, against release 1.1's +0.566 ns, which
placement alone had given.
