=====================================================================
Run 22: the kit's extra DRC rules on release 1.3 and the derivative
=====================================================================

The kit's extra DRC rules were last read on release 1.0's layout (run 9).
This run reads them once on release 1.3's final layout (DEF 5add3057...,
GDS e072034b..., the layout of run 20) and on the derivative's final layout
of run 21 (DEF 30a86b5f..., GDS db1b963f...). Each drc check ran alone on a
copy of its build, in the background beside other work, with the density
rules on as well:

.. code-block:: text

   signoff run signoff/kannur_gtd_extra_rules.toml --only drc -D build=COPY --out OUT
   signoff run signoff/kannur_gtd_2l_extra_rules.toml --only drc -D build=COPY --out OUT

Results
=======

No rule other than minimum density gave a marker on either layout, so the
extra rules are clean on both. Each run ended FAIL on density alone, as
run 9 did on release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.3
     - Derivative
     - Release 1.0 (run 9)
   * - Run time of the drc check
     - 3,997 s
     - 1,926 s
     - 3,653 s
   * - Markers of the extra rules
     - 0
     - 0
     - 0
   * - Density markers
     - 48
     - 38
     - 48

.. code-block:: text

   FAIL  drc          3 of 15 items passed, 1926 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (860.00, 537.50) in kannur_gtd_2l
           fail rule/M2Fil.h: 8 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' ...
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (860.00, 537.50) in kannur_gtd_2l

Density
=======

The blocks carry no metal fill, and the kit's density rules judge a filled
chip. The table gives the global densities that the deck measured. Every
marker is a minimum-density marker, global or in an 800 um window, and is
left to the chip's fill, as for release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 22 22 22 34

   * - Layer
     - Release 1.3
     - Derivative
     - Kit's bounds
   * - Activ
     - 34.90%
     - 34.21%
     - 35% to 55%
   * - GatPoly
     - 21.76%
     - 21.16%
     - 15% at least
   * - Metal1
     - 28.58%
     - 28.18%
     - 35% to 60%
   * - Metal2
     - 18.60%
     - 17.90%
     - 35% to 60%
   * - Metal3
     - 21.02%
     - 20.80%
     - 35% to 60%
   * - Metal4
     - 19.38%
     - 17.96%
     - 35% to 60%
   * - Metal5
     - 22.42%
     - 13.19%
     - 35% to 60%
   * - TopMetal1
     - 11.12%
     - 10.89%
     - 25% to 70%
   * - TopMetal2
     - 0%
     - 0%
     - 25% to 70%

The derivative's windows fail on Metal2, Metal4 and Metal5 in 8 of its
800 um windows and on Metal3 in 6, against 10 each in release 1.3. Its
Metal5 is sparser, because its core straps start above the macro stacks
and the macros' own straps cross them instead of covering their stripes.
