==================================
Run 9: the kit's extra DRC rules
==================================

The release configuration leaves the kit's extra DRC rules out, as the
sign-off command does at a release of over 10,000 cells, and no earlier run
read them. signoff/kannur_gtd_extra_rules.toml reads the same limits and the
same layout with the extra rules on, and its drc check was run alone on a
copy of the build, in the background beside other work:

.. code-block:: text

   signoff run signoff/kannur_gtd_extra_rules.toml -D build=COPY -j 4 --only drc --out OUT

Two layouts were read. The first was the signed-off layout of commit e4051f7
(runs 5 and 6), with the extra rules alone. The second was the release
layout (commit abe815d and later, runs 8 and 10), with the density rules on
as well, which the commit after the first run added to the configuration.

Extra rules
===========

On the layout of e4051f7 the deck ran 862 rules, against the 590 of the
standard run, in 3,900 s, and found no marker. Its six parts, which run one
core each, took 750 to 3,900 s.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3900 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

On the release layout, the same 862 rules and the density rules ran in
3,653 s. No rule other than minimum density gave a marker, so the extra
rules are clean on this layout too. The run ended FAIL on density alone:

.. code-block:: text

   FAIL  drc          3 of 15 items passed, 3653 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1193.20, 745.75) in kannur_gtd
           fail rule/M2Fil.h: 10 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' ...
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1193.20, 745.75) in kannur_gtd

Density
=======

The block carries no metal fill, and the density rules of the kit judge a
filled chip. On the release layout they give the global densities below, and
48 markers, all of them on minimum density. The table lists each rule that
failed and its markers.

.. list-table::
   :header-rows: 1

   * - Layer
     - Density in the block
     - Kit's bounds
     - Markers
   * - Activ
     - 34.96%
     - 35% to 55%
     - AFil.g (global)
   * - GatPoly
     - 21.86%
     - 15% at least
     - none
   * - Metal1
     - 28.54%
     - 35% to 60%
     - M1.j (global)
   * - Metal2
     - 18.50%
     - 35% to 60%
     - M2.j (global), 10 of M2Fil.h (800 um windows, 25%)
   * - Metal3
     - 21.10%
     - 35% to 60%
     - M3.j (global), 10 of M3Fil.h
   * - Metal4
     - 19.41%
     - 35% to 60%
     - M4.j (global), 10 of M4Fil.h
   * - Metal5
     - 22.68%
     - 35% to 60%
     - M5.j (global), 10 of M5Fil.h
   * - TopMetal1
     - 11.12%
     - 25% to 70%
     - TM1.c (global)
   * - TopMetal2
     - 0%
     - 25% to 70%
     - TM2.c (global)

Every marker belongs to the chip. No maximum density and no slit rule
failed, so nothing in the flow needs changing. The chip's fill must enter the
block's outline on Activ and on Metal1 to TopMetal2, as the
integration notes say, and the chip's DRC then judges density on the filled
chip. TopMetal2 carries only the chip's own grid and wires over the block.
