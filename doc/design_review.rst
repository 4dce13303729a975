========================
Kannur-GTD design review
========================

.. sectnum::

Review
======

The implementation plan was reviewed once, before design work, by reading it
against the requirements. The reading worked concrete cases through the plan
step by step, for three kinds of fault: ordinary operation, limits and mode
changes, and budgets. It recomputed the plan's budgets and kept only faults
that could be shown with a failing case. Nine were found (R1 to R9). A second
reading of the corrected plan found three more (R10 to R12). The plan and the
specification were corrected for all twelve.

The reading also corrected one figure. The largest L1 Sobel magnitude is
6,138, not 8,184, so L1 takes 13 bits.

Findings
========

The findings are listed below, each with the test or run that covers it. A
row stays open until every test or run named in it exists in the project. The
bench runs are named by their ``+test`` name.

All twelve bench runs pass on the RTL of commit e62d038 with the assertions
compiled in, from an all-zero start state and from the random start states
of seeds 1 to 10 (in Verilator, as the sign-off command runs the bench, with
``+verilator+rand+reset+2``), with a latency of 16 cycles on every beat and
four pixels per cycle in the workload. In these runs the first clock edges
can sample a state that no reset has cleared yet. Since commits a488e30 and
af963a4 the assertions of the sequencer and of the line buffer are judged
from one edge after they start. Without those commits the workload run stops
on a sequencer assertion from seeds 1, 4 and 7 (RTL of commit ea24760), and
on a line-buffer assertion from seeds 4, 7 and 10 (line buffer of commit
b77f6ec). The whole sign-off run at commit f4eaf60 passed the twelve runs on
the RTL, and on the synthesized and routed netlists of its layout (RTL of
commit 33ec69a) from three random start states and from all ones.

The four-state simulation (``make sim-four-state``) and the scan shift
simulation (``make sim-scan``) pass on the routed netlist of commit e62d038.
No control output is unknown after both resets, and each of the eight chains
(7,282 flops in all) shifts more than 4,000 bits correctly. The stage report
(``make check-stages``) on the same layout gives every arithmetic stage's
worst path 79.4% to 84.9% of the period, and a largest datapath fanout of
24.

.. list-table::
   :header-rows: 1
   :widths: 5 8 27 27 25 8

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - R1
     - Blocking
     - A row after a 16-cycle gap, with fx > 0. Lane 3 needs lane 0's
       previous-golden word k+1 before the edge that captures beat 0, when no
       register knows that a row has started and the lane clock gate is
       closed. Pixels 0 and 3 of every row use stale words.
     - Every line-buffer read is issued after its beat is captured. The
       previous-golden address comes from the column count registered with
       the beat, the lane gates open from the input valid, and the aligner
       starts at edge 5. L rises from 13 to 16.
     - Bench run ``row_gaps``, with gaps of 0, 1, 2, 3, 7, 16, 250, 320 and
       500 cycles, offsets (15, 1), (1, 15) and random, and every pixel
       checked, columns 0 to 4 and 1,019 to 1,023 included. Bench runs
       ``workload`` and ``frame_edges``. The line-buffer assertions that no
       read runs ahead of its beat and that no read and write of one edge
       meet on one word at the macro's pins.
     - Closed
   * - R2
     - Serious
     - Any beat k. Lane 3's window needs lane 0's aligned beat k+1, which
       lane 0 registers one edge after lane 3's window has closed.
     - The window is assembled at edge 8, after lane 0's aligned beat k+1 is
       registered at edge 7. Lane 0's column enters lane 3's window register
       through the border multiplexer only.
     - Bench run ``workload``, with random golden texture across every lane
       boundary. The routed setup check, which times this path with every
       other. On the layout of commit e62d038, with extracted parasitics,
       the lane 0 to lane 3 window path has +2.115 ns of slack at the slow
       corner.
     - Closed
   * - R3
     - Serious
     - A commit pending and two tiles with no row gap. One load of the lane
       copies at the live tile start gives the last 28 pixels of tile t the
       new slope and base, or the first beats of tile t+1 the old gain. The
       descriptor has the same fault in the aligner.
     - A tile-start flag travels with the data, and each stage loads its copy
       of a setting when the flag reaches it. The descriptor offsets apply
       from beat 0 of golden row 1 of their tile.
     - Bench run ``tile_settings``, with five tiles of 3 and 4 rows, each
       with its own gain, base, slope and descriptor, no row gaps, and
       commits landing in the last two rows of the tile before, at the edge
       of its tile start, just after it and one edge before it.
     - Closed
   * - R4
     - Blocking
     - After reset, two commits before the camera starts. The first commit
       waits for a live tile start that never comes, so the second either
       never gets ``cfg_ack`` or overwrites a transfer register that the
       pixel side samples at an unrelated edge.
     - The pixel domain copies the transfer register into its pending
       settings as soon as the request arrives and acknowledges at once. The
       pending settings apply at the next accepted live tile start, and the
       last commit wins.
     - Bench run ``commits``, with two and then three commits while the
       streams are idle (the last two back to back), each followed by a
       checked frame. The same run issues a commit at every ``cfg_clk``
       step of the re-send after a pixel reset, so that it arrives before
       the re-send and in each of its cycles until the handshake is idle,
       each followed by a checked tile of the last commit. The port holds a
       commit's ``cfg_ack`` until the pixel side answers, so a second port
       commit can meet only the last cycle of the first one's handshake,
       which the back-to-back commits cover.
     - Closed
   * - R5
     - Serious
     - (a) A pixel reset alone after an even number of commits leaves the
       reset gains active while the registers show the committed ones. (b) A configuration
       reset alone after one commit makes a spurious transfer of the reset
       values. (c) A commit written while the pixel domain is in reset is
       acknowledged.
     - After a pixel reset alone the last commit is sent again. A
       configuration reset alone keeps the transfer register and returns the
       handshake to idle without a transfer. A commit is held without
       acknowledge while the synchronized pixel-reset flag is set.
     - Bench runs ``reset_pixel`` and ``reset_config``, each reset alone at
       its minimum length after zero, one and two commits, ``reset_both``,
       and ``reset_transfer``, with a pixel reset in every pixel cycle of a
       commit transfer and a configuration reset at every third pixel cycle
       of a posted commit, each followed by a fresh commit and a checked
       tile. Every result is checked against the settings that the
       specification makes active.
     - Closed
   * - R6
     - Serious
     - A tile of 8 rows, with a pixel reset during live row 2. After the
       block resynchronizes at the next golden tile start, live rows 6 and 7
       of the interrupted tile leave with ``out_tvalid`` high and results
       built from unwritten line buffers.
     - After a pixel reset, ``out_tvalid`` stays low until the first live
       tile start whose golden rows were all received after the reset.
     - Bench run ``reset_pixel``, with pixel resets during live row 0 of
       3-row tiles, which expects no valid output before the next complete
       tile and exact results from it. In the revision 3 vectors the same
       run also has pixel resets whose release lets the logic start at beat
       254 or 255 of rows back to back, followed by tiles checked in full.
     - Closed
   * - R7
     - Serious
     - The SRAM read path at the slow corner. B_CLK to B_DOUT of 5.345 ns at
       0.19 ns slew and 10 fF, 5.61 ns with derate, 0.19 ns of uncertainty
       and the scan flop's 0.30 ns setup leave 0.15 ns. The end registers of
       a 703 um pin edge hang on other leaf buffers than the macro clock, and
       the derate on that tree costs about 0.05 ns more.
     - Every read-data register is a scan flop within 20 um of its B_DOUT
       pin. Each macro clock has its own buffer, taken as many tree levels
       above those registers' leaf buffers as needed to arrive at least
       0.3 ns before them, which also eases hold at the macro inputs.
     - The placement step that puts each read-data register beside its pin,
       and the checks of the 20 um distance after placement and in CI. The
       routed slow-corner timing of the twelve read paths in the whole
       sign-off run at commit f4eaf60, 0.459 to 0.670 ns of setup slack
       (estimates, on the kit's abstract macro timing). The SRAM clock
       report of ``flow/report_clocks.tcl`` on the routed layout of commit
       e62d038, with every macro clock 0.319 to 0.541 ns ahead of its
       earliest read-data register at the slow corner.
     - Closed
   * - R8
     - Minor
     - The plan read the size limit as twice the planned cells. The sign-off
       command fits about 150,000 synthesized cells at 130 nm on this
       machine, and IHP synthesis has been seen to add about one buffer per
       logic cell.
     - The first synthesis is counted without synthesis buffers and ties and
       must stay below about 150,000 cells, or ``LANES`` is lowered.
     - The cell count of the synthesis of commit e62d038, by unit. It gives
       58,475 cells, 57,427 without synthesis buffers and ties.
     - Closed
   * - R9
     - Minor
     - A flat golden at 500 (L1 = 0), base 40 and a gained value of 520. The
       plan's grouping gives t = 40 and no candidate. The literal operator
       precedence of the requirement gives t = 2 and a candidate with
       score 18.
     - The specification states t = min(1023, base + ((slope x L1) >> 4)),
       with the slope in four fraction bits, and gives the reason.
     - Bench run ``flat_tolerance``, a directed case with a flat region that
       tells the two groupings apart, and the reference model's own test of
       it.
     - Closed
   * - R10
     - Serious
     - Power-up, then the pixel domain leaves reset. The transfer register is
       cleared by neither reset, and a pixel reset alone asks for the last
       commit again, so the pixel domain loads a transfer register that was
       never written. The same happens after a commit, a configuration reset
       alone and then a pixel reset alone.
     - A committed flag, cleared by the configuration reset and set by a
       commit. When the pixel domain leaves reset and the flag is clear,
       nothing is sent and the register reset values stand.
     - Bench run ``reset_pixel``, with a pixel reset before any commit since
       power-up, and one after a commit and a configuration reset alone,
       each expecting the reset values. The four-state simulation, in which
       no control output is unknown after reset, on the routed netlist of
       commit e62d038. The random start states above.
     - Closed
   * - R11
     - Serious
     - Error events that cross as toggles. Two events in consecutive pixel
       cycles toggle 0, 1, 0 within one ``cfg_clk`` period, and both are
       lost. After a reset of one domain the two sides' toggles differ, and
       a false error is reported.
     - Each error is sent as a level, held until a synchronized acknowledge
       returns, in a four-phase handshake that idles low after either reset.
       Events during a handshake stay pending for the next one.
     - Bench run ``protocol_errors``, with two errors in consecutive pixel
       cycles on different bits (ROW, then DESC) and on one bit (DESC
       twice), and a read of ERROR after each error case. The same run
       reads ERROR unchanged after a pixel reset alone. Bench run
       ``reset_config``, which reads ERROR clear after a configuration
       reset alone.
     - Closed
   * - R12
     - Serious
     - A commit held on the port through a configuration reset. After the
       reset it copies the reset values of the staging registers into the
       transfer register and overwrites the active settings.
     - After a configuration reset, a commit is acknowledged without any
       transfer until at least one staging register has been written since
       that reset.
     - Bench runs ``reset_config`` and ``reset_transfer``, with a commit
       posted and held across a configuration reset, and a read of the
       staging registers and STATUS after it.
     - Closed

Release 1.2 plan
================

The plan for release 1.2, a new layout of revision 2 that draws at least 5%
less power, was reviewed once by reading it against the requirements before
work started. The reading found the five faults below (P1 to P5), and the
plan was corrected for each.

.. list-table::
   :header-rows: 1
   :widths: 5 8 27 27 25 8

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - P1
     - Blocking
     - An edit of ``gtd_lane.sv`` for release 1.2 changes release 1.0's
       netlist, since 16 of its 18 RTL files came from ``rtl/``, so the
       comparison of release 1.0's layout with its recorded sums fails.
       Release 1.1's configuration read the head's design description, and
       the planted lane gate fault patched the edited file.
     - Each release has its own folder with its design description, file
       list, views and the RTL files that a later release changes, and
       each configuration plants its faults in its own release's files.
     - ``make check-start``, ``make check-change``, ``make signoff-1.1``
       and ``make signoff-1.0`` in the release run
     - Closed
   * - P2
     - Serious
     - Gating by beat valid, coarser leaf clusters and gating of SRAM
       accesses cannot move the figure. The workload has no row gap, clock
       nets are held to a fanout of 8, and each macro is already enabled
       about as often as the beats need.
     - Levers aimed at registers that are constant for a tile or longer,
       clock buffer sizes, cell sizes and hold cells, with a 5% target
       taken from their bounded saving.
     - The power breakdowns before and after, in the run records
     - Closed
   * - P3
     - Serious
     - A missed target listed as pending ends the sign-off as SIGNOFF OPEN,
       which a release run refuses, so a fallback could never end as
       SIGNOFF PASS.
     - The fallback is SIGNOFF OPEN with the power row alone, and the
       documents then say that release 1.2 is not signed off.
     - The release run record
     - Closed
   * - P4
     - Serious
     - A mutant in the gating logic that only an extra bench catches counts
       at ``make signoff`` but not in a release run, and the locked bench
       cannot grow.
     - Mutants are judged on the locked bench alone, and each gate is
       designed so that a gate closed when a load is needed shows at the
       outputs of the locked runs.
     - The mutant run on the changed RTL before layout
     - Closed
   * - P5
     - Serious
     - The documents define the ID register's low byte as the layout
       revision. Release 1.2 is a new layout, but the locked vectors read
       0x4754_4402.
     - The low byte is the revision of the function in every document, and
       each release is named by its hand-off views and notes.
     - Bench runs ``workload``, ``commits`` and ``reset_pixel``, and the
       four-state simulation
     - Closed

Release 1.3 plan
================

Release 1.3 is a 180 MHz (5.556 ns) speed grade of revision 2, with the same
latency of 16 cycles, the same pins and the same outline as release 1.2. The
plan was checked by reading it against the requirements and release 1.2
before work started. The reading found the five faults below (S1 to S5), and
the plan was corrected for each.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - Blocking
     - The locked bench vectors time three operations between the two
       clocks for a 6.25 ns ``pix_clk`` against a 20 ns ``cfg_clk``. With
       the bench at 5.556 ns, the ``tile_settings`` commit that starts at
       cycle 4476 lands at cycle 4483 instead of 4482, so tile 4 runs with
       tile 3's settings. The ``reset_pixel`` STATUS read samples 6.6 ns
       before the pixel reset falls.
     - The bench keeps its 6.25 ns clock (``period_ns`` 6.25 in the design
       description, ``target_ns`` 5.556), and the constraints time
       5.556 ns. Only the workload run of the power check takes the 180 MHz
       period, once it has been seen to pass there.
     - All twelve bench runs on the RTL and both netlists. The workload run
       at 5.556 ns on the RTL and both netlists.
   * - S2
     - Serious
     - Lane 1's previous-golden macro. The flow's arrival table gives its
       clock a lead of 0.298 ns, but the setup path credits only 0.219 ns.
       At 5.556 ns the read path (5.562 ns derated access, 0.321 ns setup
       and 0.19 ns uncertainty) needs 0.517 ns of lead as the setup check
       credits it. Starting the read a cycle earlier does not help, because
       every macro is read in every cycle.
     - The lead is stated as the setup check credits it, at least 0.52 ns
       at the slow corner and about 0.60 ns in the arrival table.
     - The lead report of every macro at both corners. The SRAM read paths
       in the sign-off timing.
   * - S3
     - Serious
     - The sign-off command cannot see the Makefile's ``RELEASE``. The
       shared constraints set 6.25 ns and the mode tables of the shared
       settings carry no variable, so release 1.3's run would miss its
       period goal. With a default of 5.556 ns, release 1.2's would fail by
       about 0.39 ns instead. The check self-test rejects constraints
       without a literal period of 6.25 ns.
     - Each release's configuration states its own modes, and release
       1.3's mode func sets the period. The default stays 6.25 ns, and the
       self-test reads the release's period.
     - ``make signoff-1.2``, ``make signoff-1.1`` and ``make signoff-1.0``
       ending SIGNOFF PASS with byte-identical layouts. Release 1.3's
       period goal. ``make check-selftest``.
   * - S4
     - Serious
     - A clock tree like release 1.1's costs about 6 mW more than release
       1.2's power tree (run 14, 200.00 mW in trial 4 against 194.34 mW in
       trial 5, at 160 MHz). At 180 MHz that is about 6.4 mW of the 10.5 mW left
       under 229 mW.
     - Skew and macro leads are won within the power tree's leaves and its
       slew sizing, unless a run record shows why they cannot be. The
       derivation of the power goal states the tree's cost.
     - Power by group in each run record. The power goal in the release
       run.
   * - S5
     - Minor
     - CI took 1,876 s on release 1.2 (run 16), over its aim of 30 minutes,
       before release 1.3's path and the rebuild of a third older release
       are added.
     - Steps that no longer fit move to ``make signoff`` and are named in
       the README's build table. The measured CI time is recorded.
     - CI on a clean clone, in the release run record.

Two-lane derivative plan
========================

The derivative ``kannur_gtd_2l``, in its release 2L-1.0, is revision 2 of the
function at two lanes, with six macros, its own outline and release 1.2's
clocks, hardened beside the four-lane block, whose four releases stay as they
are. The plan was checked by reading it against the requirements and the
project at release 1.3 before work started. The reading found the five faults
below (D1 to D5), and the plan was corrected for each.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - Blocking
     - The four-lane limits set ``bench_pixels_per_cycle`` to at least 4.0
       and the die area to 3,559,000 to 3,560,000 um2. The derivative gives
       2.0 pixels a cycle and about 1,850,000 um2, and included settings
       files cannot override one another.
     - The derivative has limits of its own, and its outline is a goal on
       ``die_area_um2`` in its own configuration, derived in the
       specification (section 15.5).
     - The lock check in CI. ``make signoff-2l`` with the locked files
       beside the checkout (runs 21 and 23).
   * - D2
     - Serious
     - No chain may cross a clock domain, so the ``cfg_clk`` chain keeps
       its 270 flops while about 3,800 ``pix_clk`` flops share seven chains
       of about 540. Every chain within 10% of every other cannot hold.
     - Only the ``pix_clk`` chains are balanced against each other. The
       eight chains and their shift time are stated in the specification
       (section 15.9).
     - The floorplan check of the chains. The scan shift simulation of the
       final layout (runs 21 and 23).
   * - D3
     - Serious
     - The shared sign-off settings hold the four-lane die's 872 feed
       points, 373 of which lie outside a die of 1,730 x 1,080 um.
     - The settings of both blocks stand in one file and each outline's
       feed points in a file of its own, written by the same generator
       from that layout's grid.
     - The ir and grid checks of the derivative. The four-lane releases'
       sign-off runs (run 23).
   * - D4
     - Serious
     - The ID is a local constant of ``gtd_config_port``, which releases
       1.2 and 1.3 read from ``rtl/``, and release 1.3 has no folder of its
       own.
     - Release 1.3's folder comes first, and every shared RTL file that the
       derivative changes is copied into the folders of the releases that
       read it before the edit.
     - ``check-1.3``, ``check-1.2``, ``check-start`` and ``check-change``
       in the release run (run 23).
   * - D5
     - Minor
     - The build gives every release outside 1.0 to 1.2 release 1.3's
       period of 5.556 ns and its synthesis aim of 92%.
     - The derivative's settings name its period, synthesis aim and effort,
       build folder and configuration.
     - The derivative's synthesis log and the period of its sign-off run
       (run 21).

Release 1.4 plan
================

Release 1.4 is revision 2 of the four-lane block at 160 MHz in a smaller
slot of the chip's floorplan, a 1.6:1 rectangle of at most 3,100,000 um2,
laid out anew; releases 1.0 to 1.3 and the derivative stay as they are. The
plan was checked by reading it against the requirements and the project at
release 2L-1.0 before work started. The reading found the four faults below
(A1 to A4), and the plan was corrected for each. The review of release
2L-1.0 added case A5.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - A1
     - Blocking
     - The outline target is a 1.6:1 rectangle at 62% starting
       utilization, fixed at RTL freeze. At 3,100,000 um2 a 62% core holds
       at most 1,824,500 um2 against the 2,102,414 um2 of release 1.0's
       sum, so release 1.4 cannot meet it, and the utilization check
       (0.62 within a point) fails.
     - Release 1.4 states the outline as the one changed target, toward
       less area: the same rule at 72% for the smaller slot, with the
       check's figure at 0.72. Releases 1.0 to 1.3 keep 62%.
     - The utilization check on release 1.4; the README's target table.
   * - A2
     - Serious
     - A new release falls to the 180 MHz grade's defaults (5.556 ns,
       synthesis aim of 92%, speed grade 1, no full scan); a new block
       would rename the top; a new default could leak into the older
       releases' checks.
     - Release 1.4 is a release of ``kannur_gtd`` with a settings file of
       its own that names its period, aim, effort, speed grade, scan rule,
       utilization and outline. The sign-off target's filters take 1.4,
       and the older releases are checked with their own release.
     - Release 1.4's synthesis log and sign-off period; check-start,
       check-change, check-1.2 and check-1.3 in the release run.
   * - A3
     - Serious
     - Only Metal2 and Metal4 run north to south. About 115 nets leave a
       shared aligned-row channel, and a 50 um channel holds about 97
       usable tracks after the layer adjustments and via stacks, so scaled
       channels of 41 and 62 um or a 50 um least channel overflow.
     - Core insets at the die edges alone; channel widths derived from the
       Metal2 and Metal4 capacity (least 62.88 um shared, 46.08 um previous
       golden, specification section 16.5), with the floorplan's least
       widths and the floorplan check following them.
     - Global-route overflow of each floorplan candidate in the run
       record; the floorplan check.
   * - A4
     - Serious
     - The logic under the 1.2 mm pin window alone would need 125%
       density; the band needs a global placement density of about 0.7
       against the flow's 0.65; lane 0's strip also holds the register
       port.
     - Release 1.4's own placement density (0.76) and channel density
       limit (25%). Lane regions sized for equal density were tried as a
       candidate and left out, with the reason in the specification
       (section 16.6).
     - Placement density, congestion and timing of each candidate in the
       run record.
   * - A5
     - Serious
     - The derivative's routed-netlist equivalence proof takes 1,269 to
       1,640 s of the checker's 1,800 s budget, against 726 to 768 s for
       the four-lane block at twice the size, so a loaded machine can time
       it out and fail CI.
     - The routed netlist is proved in two steps, the synthesized netlist
       against the RTL and the routed netlist against the synthesized one;
       the second takes seconds, the whole under three minutes for the
       derivative.
     - Run 26; CI on a clean clone (run 27).

Derivative kannur_gtd_sp plan
=============================

The single-port derivative, in its release SP-1.0, is revision 2 of the
four-lane block at 160 MHz on twenty single-port banks, five a lane, in the
same slot of the chip as release 1.4, with less workload power. The plan was
read once against the requirements, the kit's SRAM views and the project at
release 1.4 before work started. The reading found the five faults below (B1
to B5), and the plan was corrected for each.

.. list-table::
   :header-rows: 1
   :widths: 6 10 32 30 22

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - B1
     - Blocking
     - The frozen-outline rule at 72% holds for upright macros. Twenty
       flat banks in stacks of five take about 594 um of height before
       their channels, and the 72% die of about 2,146 x 1,341.5 um leaves
       a logic band of 1,030,000 to 1,150,000 um2 for about 1,086,000 um2
       of placed cells, 94 to 106% dense against release 1.4's 74 to 76%.
     - The outline is derived from the arrangement: the stack height from
       the channels, the die width from the demand in the gaps, the band
       from a placement density of at most 0.76, checked against the
       slot's 3,100,000 um2 from the first synthesis, before the floorplan
       candidates; the starting utilization is reported.
     - The outline arithmetic in the specification (section 17.12); the
       placement density and overflow of each candidate in run 28.
   * - B2
     - Serious
     - A flat bank's nets turn north only in the gaps between the stacks.
       At the 72% die the gaps total about 419.5 um, about 772 nets at 80%
       of their capacity, against about 860 to 1,000 nets if every bank's
       read data crosses the band's south edge.
     - The row store keeps its borders in synthesis, so the bank read-data
       registers, the bank-select multiplexers and the first-word
       registers stay with the banks and only the selected words cross
       (192 nets a lane, counted on the synthesized netlist); each gap is
       sized from its demand, and the floorplan check holds the least gap
       and channel widths. Under the slot's ceiling the gaps reach about
       87% of the router's adjusted capacity, and the global route keeps
       a small overflow (README, open items).
     - Global-route overflow of each candidate in run 28; the floorplan
       check.
   * - B3
     - Serious
     - With one idle cycle between rows, word 0 of the next row is read
       (edge 5) at the edge at which word 255 of the last is written
       (edge 7), in the same bank. The locked row-gap run forces the
       golden near full scale in the eight columns at each row end, which
       are exactly the words of a turn, so a wrong word gives the same
       results, and an assertion against a read and a write at one edge
       does not fire when one of them is suppressed.
     - The collisions are listed per buffer and gap, and the first words
       of every row come from registers (specification, section 17.8); an
       assertion that every access of the two-port schedule is made; an
       extra bench with random texture in every column and gaps of 0, 1
       and 2 cycles at row, tile and frame turns and the bottom clamp,
       against the reference model, seen to fail on a planted row-turn
       fault.
     - The extra bench in the derivative's sign-off; the planted faults
       (specification, section 17.11).
   * - B4
     - Serious
     - The power estimate (192.70 mW less 16.7 mW of writes, 176 mW) left
       out about 600 new registers, their share of the clock tree and the
       multiplexers, 5 to 7 mW with the first-word registers on the
       running lane clock: 181 to 183 mW against a first ceiling of
       182 mW.
     - The estimate counts them (about 180 mW); the first-word registers
       load through clock gates, and an idle bank's read-data register is
       left unclocked; the power limit is 184 mW.
     - The workload power, with the macros apart, in the release run
       (run 29).
   * - B5
     - Serious
     - CI aims at 30 minutes and took 1,730 s for two blocks; a third
       block of the four-lane size adds about half again.
     - CI keeps its aim, measured with the derivative on a clean clone; a
       full rebuild that no longer fits moves to its own sign-off target,
       named with its reason in the README's build table.
     - CI time on a clean clone in the release run record (run 29).

Mutant survivors
================

The mutant check of the sign-off command runs on its default draw, which
numbers the mutants by the expressions of the RTL, so a change of the RTL
moves the numbers. On release 1.2's RTL, and again on release 1.3's, whose
only change holds the right weights twice, the check kills all 30 mutants of
the datapath and 17 of 20 in control logic, with the same three survivors
under the same numbers. Release 1.4, built from the RTL of commit 0a27251 at
four lanes, release 1.3's function with the ID as a parameter, left the same
three survivors under the same numbers in its sign-off runs (run 25), and so
did release 1.5, revision 3 of the same RTL (run 30). All three survivors of
the earlier draws sit on the valid flags that hold a lane's clock gate open,
and none is in the settings gates, whose mutants are all killed. Two of them
survived the draw of release 1.0 (RTL of commit af963a4, and again with the
lane gate assertions added) under other numbers, and release 1.1 left the same
two. The locked testbench cannot grow (case P4), so no case was added, and the
design was not changed for them.

The survivors are listed below by the mutated signal, with their number in
each draw.

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 7 24 24 15

   * - Mutant
     - Releases 1.3 to 1.5
     - Release 1.2
     - Release 1.0
     - Effect
     - Covered by
     - Mutant check
   * - ``g_lane[1].u_lane.valid_e10`` stuck at 1
     - 94
     - 94
     - 96
     - Reachable. Lane 1's enable is always high, so its lane clock never
       stops. Every result is still correct, but the lane is no longer
       gated, which breaks the requirement of clock gating per lane
       (Kannur-GTD specification, section 7.3).
     - The lane gate assertions. The planted fault ``lane1_gate_held_open``
       of the sign-off configuration holds lane 1's enable high, and the
       assertion for idle lanes fails all twelve bench runs on it.
     - Survives, because the mutant runs simulate the RTL without its
       assertions (the sign-off command's help, section mutants) and no
       output port differs.
   * - ``g_lane[2].u_lane.valid_e3`` never reset
     - 103
     - 103
     - 110
     - No port differs. When a pixel reset starts while the flag is high,
       the enable stays high until the next edge, which loads the flag from
       the edge-2 flag, already cleared by the reset. That edge clocks only
       registers that are held in reset, data registers that are used under
       a valid flag alone, and line buffers whose enables are low. From the
       second edge of the reset on, the lane is as without the mutant, and a
       reset of the minimum length (16 cycles) holds many more edges.
     - The lane gate assertions are disabled in reset and see no
       difference after it. The extra edge breaks only the rule that the
       enable is low in reset, which no port shows, so no testbench case
       or planted fault is added for it. A copy of the RTL with the flag
       unreset in every lane passes all twelve runs with the assertions,
       from zero, all-ones and ten random start states, and its
       ``reset_pixel`` run starts resets while the flag is high.
     - Survives, as no output differs.
   * - ``g_lane[3].u_lane.valid_e8`` stuck at 1
     - 107
     - 107
     - none
     - Of the same kind as ``valid_e10`` in lane 1. Lane 3's clock gate is
       held open and no output differs.
     - The lane gate assertions, the only check that sees it.
     - Survives, because the mutant runs leave the assertions out and no
       output port differs.

The derivative's draw
---------------------

The derivative's draw numbers the mutants of its own RTL, the four-lane RTL
at two lanes under ``u_gtd``. Its bench is not locked, so each survivor of
run 21 was answered by a better test where one could be written. The
sign-off command's design check allows no bench that reaches inside the
design, so only the ports can be observed. A check of the scan bypass at
RTL (``scan_out`` follows ``scan_in`` bit for bit in test mode) kills
mutant 15, and the draw then kills 27 of 30 mutants and 19 of 20 in control
logic (commit cbf0b20). Revision 3's read guard in ``gtd_line_buffer`` adds
one mutant to the draw and moves the later numbers up by one, and release
2L-1.1 kills 26 of 30 and 19 of 20 (run 30). The survivors are listed below
with their numbers in release 2L-1.1's draw.

.. list-table::
   :header-rows: 1
   :widths: 10 38 52

   * - Mutant
     - Change
     - Why no test catches it
   * - 2, 26
     - Lane 1's ``u_gradient_tolerance.slope_e9`` and ``u_gain.gain_e3``
       never reset
     - Each copy loads the tile's setting at every accepted tile start,
       before any beat uses it, and the outputs stay low until then, so no
       port shows the reset value.
   * - 13
     - ``test_mode`` inverted in a reset synchronizer, so that mode func
       takes the reset pin past the two flops
     - The domain's logic then leaves reset two edges early. The vectors
       start no transfer in the first edges after a release, and a test that
       does would need the reference model to place beats there, so the
       mutant is only seen as the loss of the synchronizer.
   * - 14
     - The same-word term of lane 0's previous-golden read guard stuck at 0,
       so that the buffer keeps a read that meets a write of the same word
     - The guard acts only before the stream tracker is synchronized, on
       rows that reach no enabled output, and the kit's behavioural model
       of the macro returns a word for such a read, so no port differs.
       The collision assertion at the macro's pins sees it in the revision
       3 part of ``reset_pixel``, and the planted fault
       ``line_buffer_read_kept`` of the sign-off configuration fails the
       bench on it; the mutant runs leave the assertions out.
   * - 100
     - Lane 0's ``valid_e7`` stuck at 1
     - The lane's clock gate stays open and no output differs. The lane
       gate assertions see it, and the mutant runs leave them out, as for
       the four-lane survivors above.

The single-port derivative's draw
---------------------------------

The single-port derivative's draw numbers the mutants of its own RTL, the
four-lane RTL with the row store, under ``u_gtd``. Its generated bench is
the locked bench and cannot grow, but its extra bench can. The first draw
(sign-off runs of run 29) left three survivors: 10, 17 and 109, and the
draws of release SP-1.1 (runs 30 and 31) have the same numbers. The extra
bench now checks the scan bypass at RTL (``scan_out`` follows ``scan_in``
bit for bit in test mode and stays low otherwise, with walking ones and
zeros), seen to fail on an inverted expectation, which kills mutant 17.
The draw then kills 29 of 30 mutants and 19 of 20 in control logic with
both benches, and 28 and 18 with the generated bench alone, which is what
binds at a release. The survivors are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 38 52

   * - Mutant
     - Change
     - Why no test catches it
   * - 10
     - Lane 3's ``u_aligner.weight_lower_e5`` never reset
     - The lower weights load from the tile's offset at golden row 1 of
       every tile, before any aligned row that uses them is formed, and
       the outputs stay low until a tile is accepted, so no port shows
       the reset value.
   * - 109
     - Lane 3's ``valid_e4`` inverted in the lane's clock-gate enable
     - The lane's clock then runs while the lane is idle, and stops only
       in a cycle in which a lone beat stands at edge 4 with no other beat
       in the lane. The only lone beats of the vectors are the one-beat
       rows of the protocol-error run, whose tile scores every pixel 0
       whatever its data, so no output differs. The lane gate assertions
       see it, and the mutant runs leave them out, as for the four-lane
       survivors above. A lone beat with a nonzero score in the extra
       bench would catch it; it was not added.

Open items
==========

No row of the findings or of the release 1.2 plan is open. The release
1.3 cases S1 to S5 are covered by the runs of release 1.3 named in their
last column, the derivative's cases D1 to D5 by the runs named in theirs,
release 1.4's cases A1 to A5 by the runs named in theirs, and the
single-port derivative's cases B1 to B5 by the runs named in theirs; B2's
residual overflow stands in the README's open items.

The register copies and the edge-10 band distances (commits 3f5eb6a and
b77f6ec) keep the latency, the interfaces and the units, so they are not
architecture changes in the sense of this review. Neither are the lane gate
assertions, the spare cells, the ECO stage or the timing of scan chain 0's
ports against ``cfg_clk``, which leave the function, the ports and the
pipeline as they are, nor the single-port row store's bank assertions that
allow the write-through after a stream error (specification, section
17.10), which change no logic.

Revision 2 (release 1.1) changes the function itself. A channel at full
scale always sets its mask bit, and the ID register reads 0x4754_4402, whose
low byte is the revision of the function (case P5). Releases 1.1, 1.2 and
1.3 share that revision, and each layout is named by its release. The
Kannur-GTD specification records the change as a change after freeze
(section 10.2). It adds one register per channel beside the edge-10 band
distances and keeps the latency, the interfaces and the units, and it was
made in the metal layers with the spare cells, so it reopens no row of this
review.

Revision 3 (release 1.5 and the derivatives' releases 2L-1.1 and SP-1.1) takes
the full-scale rule out again, so a channel's mask bit follows its band alone,
and the ID register reads 0x4754_4403 (two-lane derivative 0x4754_3203). The
same RTL drops a line-buffer read when the write of the same edge addresses
the same word, which only happens before the stream tracker is synchronized,
on rows that reach no enabled output. The Kannur-GTD specification records
both as changes after freeze (section 10.2). They remove the full-scale
registers and add a comparator to each line buffer, keep the latency, the
interfaces and the units, and are covered by the revision 3 parts of the
bench runs ``flat_tolerance`` and ``reset_pixel`` and by the directed
full-scale cases of ``row_gaps`` and ``flat_tolerance``, so they reopen no row
of this review.
