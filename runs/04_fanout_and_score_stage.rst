========================================
Run 4: fanout copies and the score stage
========================================

The stage report on the routed layout of run 3 found register-driven datapath
nets with more than 24 loads once buffers and inverters are counted through:
the output valid (47), each lane's bottom clamp (33 to 40), the tile start of
the tolerance copies (36) and lane 3's right edge (25 to 26). Synthesis builds
each multiplexer select in both polarities, which doubles the count of one
copy. The RTL now holds one copy per use (one per lane for the output valid,
one per multiplexer group for the others), and the largest fanout is 24.

The changed netlist placed less well on the score stage, which missed by
0.68 ns. The gained value's distances to the 3x3 maximum and minimum are now
formed at edge 10, where the tolerance is still being computed, so edge 11
subtracts only the tolerance. The score stage then had +0.26 ns. The placed
worst slack of -0.038 ns is on the pixel reset's recovery paths with ideal
clocks, which the reset buffer tree and the clock tree take over.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Largest datapath fanout
     - 47
     - 24
   * - Edge 11 worst path
     - 6.385 ns (102.2%)
     - 5.430 ns (86.9%)
   * - Placed WNS
     - -0.681 ns
     - -0.038 ns
