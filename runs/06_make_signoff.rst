===========================================
Run 6: make signoff from a clean checkout
===========================================

``make signoff`` was run on a clean checkout of commit e4051f7 with 6
threads. It built every stage from the RTL to the merged GDS, ran the whole
sign-off with runs/signoff.csv of run 5 committed, and then ran
``make checks-routed``. It took 28.5 minutes and ended with exit status 0.

The sign-off command ended SIGNOFF PASS with 30 checks passed, the lock and
the record among them, and frozen, rebuilt, levels and faults not
applicable. The rebuilt layout gave the same figures as run 5 (setup +0.166
ns, hold +0.056 ns, 205 mW, 0.12% static drop, 64.92% utilization), so the
flow repeats exactly with the thread count pinned. Every routed check of the
project passed: stage balance 80.5% to 84.6%, datapath fanout 24, grid
current 3.7% of its limit at most, no TopMetal2 shape, and the four-state and
scan shift simulations (7,282 flops on 8 chains).

The kit's extra DRC rules were not run, as in run 5.
