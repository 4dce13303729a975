====================================
Run 1: first synthesis and placement
====================================

The first synthesis of the full design gave 58,915 cells: 7,347 registers,
50,471 logic cells, 1,079 buffers, 2 ties, 4 clock gates and 12 SRAMs (57,834
without buffers and ties). This is well below the 150,000 synthesized cells
that sign-off fits at 130 nm, so ``LANES`` stays at 4. The aligner is the
largest unit (4,287 logic cells per lane), followed by gradient and tolerance
(3,223) and band compare (2,527).

The placer was first run at a target density of 0.55, which spread the lanes
over the whole logic band and gave a worst slack of -1.6 ns on the cross-lane
columns. At 0.65 the three seeds tried gave +0.05 to +0.19 ns, so 0.65 is the
setting. The placed worst path ran from ``tolerance_e10`` to ``score_e11``
(band limits, compare, excess and the three-channel maximum, about 35 gates)
at +0.185 ns. The SRAM read paths into ``rd_data_q`` followed at +0.19 ns.
Hold into the SRAM data and address pins missed by up to 0.53 ns with ideal
clocks, which the clock tree stage takes over.
