# Kannur-GTD

Kannur-GTD is the golden-template alignment and difference engine of an
automated optical inspection camera ASIC. It takes a live tile and a golden
tile, four pixels per cycle, resamples the golden tile to the sub-pixel offset
of the tile descriptor, and flags every live pixel channel whose value, after
a per-channel gain, falls outside the aligned golden's 3x3 minimum and
maximum widened by a gradient-dependent tolerance. For each pixel it returns
a 3-bit candidate mask and an 8-bit excess score exactly 16 cycles after the
live pixel. The block is hardened flat on IHP SG13G2. Its current release,
1.5, is revision 3 of the function (ID 0x4754_4403) at 160 MHz with 55,052
synthesized cells and twelve 256x32 two-port SRAMs in the chip's smaller
slot, 2,206.4 x 1,379.0 um. Release 1.3 is revision 2's 180 MHz grade in the
original outline. The two-lane derivative kannur_gtd_2l (release 2L-1.1)
takes tiles 512 pixels wide at two pixels per cycle and 160 MHz, with 29,054
synthesized cells and six SRAMs, in a block of its own. The single-port
derivative kannur_gtd_sp (release SP-1.1) is the four-lane function at
160 MHz on twenty single-port 256x32 banks in the same slot as release 1.5,
at 176.2 mW against release 1.5's 193.3 mW.

| Release 1.5 (kannur_gtd, 2,206 x 1,379 um) | Release SP-1.1 (kannur_gtd_sp, 2,226 x 1,392 um) | Release 2L-1.1 (kannur_gtd_2l, 1,720 x 1,075 um) |
|---|---|---|
| ![Final layout of release 1.5](runs/layout.png) | ![Final layout of the single-port derivative](runs/layout_sp.png) | ![Final layout of the two-lane derivative](runs/layout_2l.png) |

The single-port derivative's final layout without the power grid, coloured
by lane (its row stores bright), and its global-route congestion map
(run 30):

![Placement of kannur_gtd_sp by lane and unit](runs/30_sp_release_cells.png)

![Global-route congestion of kannur_gtd_sp](runs/30_sp_release_congestion.png)

Release 1.3's layout is runs/layout_release_1.3.png.

## Releases

The four-lane block has been signed off in six releases, the two-lane
derivative in two and the single-port derivative in two. The table lists
each release with the run that signed it off.

| Release | Block | Commit | Function revision | pix_clk | Outline | Workload power | Sign-off verdict | Run |
|---|---|---|---|---|---|---|---|---|
| 1.0 | kannur_gtd | 4a24fc3 | 1 (ID 0x4754_4401) | 160 MHz (6.25 ns) | 2,386.4 x 1,491.5 um | 206 mW | SIGNOFF PASS | 10 |
| 1.1 | kannur_gtd | 74d9e43 | 2 (ID 0x4754_4402) | 160 MHz (6.25 ns) | 2,386.4 x 1,491.5 um | 206.9 mW | SIGNOFF PASS | 12 |
| 1.2 | kannur_gtd | 9a86112 | 2 (ID 0x4754_4402) | 160 MHz (6.25 ns) | 2,386.4 x 1,491.5 um | 194.2 mW | SIGNOFF PASS | 16 |
| 1.3 | kannur_gtd | 66382ca | 2 (ID 0x4754_4402) | 180 MHz (5.556 ns) | 2,386.4 x 1,491.5 um | 220.1 mW | SIGNOFF PASS | 20 |
| 2L-1.0 | kannur_gtd_2l | cbf0b20 | 2 (ID 0x4754_3202) | 160 MHz (6.25 ns) | 1,720.0 x 1,075.0 um | 97.85 mW | SIGNOFF PASS | 23 |
| 1.4 | kannur_gtd | c3ee85c | 2 (ID 0x4754_4402) | 160 MHz (6.25 ns) | 2,206.4 x 1,379.0 um | 192.7 mW | SIGNOFF PASS | 27 |
| SP-1.0 | kannur_gtd_sp | c3f7b7a | 2 (ID 0x4754_4402) | 160 MHz (6.25 ns) | 2,226.4 x 1,391.5 um | 173.2 mW | SIGNOFF PASS | 29 |
| 1.5 | kannur_gtd | 5a54326 | 3 (ID 0x4754_4403) | 160 MHz (6.25 ns) | 2,206.4 x 1,379.0 um | 193.3 mW | SIGNOFF PASS | 30 |
| 2L-1.1 | kannur_gtd_2l | 5a54326 | 3 (ID 0x4754_3203) | 160 MHz (6.25 ns) | 1,720.0 x 1,075.0 um | 98.57 mW | SIGNOFF PASS | 30 |
| SP-1.1 | kannur_gtd_sp | e8ec9f1 (layout of 5a54326) | 3 (ID 0x4754_4403) | 160 MHz (6.25 ns) | 2,226.4 x 1,391.5 um | 176.2 mW | SIGNOFF PASS | 30, 31 |

Revision 3 sets a channel's mask bit from its band alone, as the
requirements define a candidate; revision 2 also set it for every channel
at full scale (1023), and revision 1 is release 1.0's rule. Revision 3 also
keeps each line buffer from reading and writing one word at one edge, which
the stream tracker could ask for before it is synchronized (Kannur-GTD
specification, sections 4.3 and 10.2). Release 1.5 is revision 3 of the
four-lane block with release 1.4's outline, floorplan, pins, latency,
clocks, modes and settings, laid out again from synthesis. It builds from
releases/1.5/ and the head's RTL into build/kannur_gtd_compact/, and its
sign-off configuration is signoff/kannur_gtd_compact.toml
(`kannur_gtd-compact`). Releases 2L-1.1 and SP-1.1 are the derivatives'
blocks at revision 3, each laid out again with its own settings. SP-1.1 was
signed off again at commit e8ec9f1 (run 31), whose row store assertions
allow the write-through that a stream error gives; its netlist and layout
are those of run 30.

Releases 1.0 to 1.3 still build at the head, from file lists that read
every RTL file that a later change touched from their releases/ folders,
and their four layouts are byte-identical (check-start, check-change,
check-1.2 and check-1.3 in `make signoff`, run 30). Release 1.3, the
180 MHz grade, builds into build/kannur_gtd_180/ and is signed off with
`make signoff-1.3`. Releases 1.4, 2L-1.0 and SP-1.0, whose RTL was the
head's, build at commit 0a27251, the last commit of revision 2, with
`make check-1.4`, `make check-2l` and `make check-sp` there. No script or
patch of an earlier ECO or metal change was left unused by the new
layouts: release 1.1's metal-only change (flow/metal_change.tcl) still
runs at the head in `make check-change`. The Kannur-GTD release history,
in doc/, describes releases 1.0 to 1.2 with their targets, figures and
open items.

## Release 1.5 targets and results

Release 1.5 must meet release 1.4's targets, and the table gives each
measured figure with the run that gave it. Timing is in mode func at the
slow corner (1.08 V, 125 C) unless stated. Releases 1.0 to 1.3 keep the
outline fixed at RTL freeze (1.6:1 at 62% starting utilization), and
releases 1.4 and 1.5 are the same block in the chip's smaller slot, a 1.6:1
rectangle at 72% by the same rule (Kannur-GTD specification, section 16).
The figures are those of run 30, the working build of the release commit
5a54326, which make signoff built from synthesis. A clean clone of that
commit reproduced the final DEF and GDS byte for byte and signed off with
the same figures (`make signoff` and `signoff run --release`, SIGNOFF
PASS with 32 checks).

| Target | Required | Measured | Run |
|---|---|---|---|
| Pixel clock, setup | 6.25 ns, slack 0 ns or more with 0.19 ns uncertainty and 5% derates | +0.228 ns (lane 0's window to its gradient stage); +0.262 ns in the flow's timing | 30 |
| Hold, both corners | 0 ns or more with 0.05 ns uncertainty | +0.113 ns (fast corner), +0.398 ns (slow) | 30 |
| Pixel reset recovery | reported | +3.599 ns (slow corner, sign-off timing) | 30 |
| Configuration clock, scan shift | 20 ns and 40 ns | met; shift setup +26.47 ns | 30 |
| Port budgets, port skew | 2.5 ns in and 2.8 ns out on the streams, descriptor and outputs, 10 ns on the register port; skew within the sign-off bound | sdc check passed; port skew 0.159 ns | 30 |
| Latency, throughput | 16 cycles, 4 pixels per cycle | 16 cycles, 4.0 | 30 |
| Outline | 1.6:1 at 72% by the frozen-outline rule, 3,100,000 um2 at most; die area goal 3,042,100 to 3,043,100 um2 | 2,206.4 x 1,379.0 um, 3,042,626 um2, 72.13% at the start of placement | 30 |
| Pins | release 1.4's order and edges; north pins within the middle 1.2 mm, west pins level with the logic band | release 1.4's pin order file; pin check passed | 30 |
| Size | 120,000 cells at most | 55,052 synthesized cells | 30 |
| Power (workload) | 196 mW at most, at 160 MHz (release 1.4: 192.70 mW) | 193.28 mW (macros 88.80) | 30 |
| Signal layers | Metal1 to Metal5, nothing on TopMetal2 | no wire above Metal5, 0 shapes on TopMetal2 | 30 |
| Grid current | within the technology LEF's DC limits | 3.3% of the limit at most (Via4) | 30 |
| Static IR drop | 2.5% per rail at most, at the chip's feed points | 0.12% | 30 |
| Datapath fanout | 24 at most | 21 | 30 |
| Stage balance | every arithmetic stage's worst path 50% of the period or more | 81.6 to 87.7% | 30 |
| Clock slew, clock skew | 0.20 ns at most at every clock pin; skew stated | slew 0.1857 ns; skew 0.310 ns (sign-off), no deliberate offset | 30 |
| Full scan | every flop on one of 8 chains, pix_clk chains within 10%, shifted on the final layout | 7,370 flops (270, then 1,014 or 1,015 on each of 7), none outside; every chain shifted | 30 |
| Final layout | no router violation, unrouted or open net; global route without overflow | final check: 0 violations, 0 unrouted and 0 open of 67,834 nets; the last global route before detailed routing 2 tracks over on 2 gcell edges | 30 |
| DRC, LVS, antennas | clean with no waiver; the kit's extra rules once | clean; extra rules: no marker but the 44 density markers of the unfilled block | 30 |
| Coverage | 100% of lines and branches | 100%, 100% | 30 |
| Mutants | the command's bars, survivors answered or listed | 30 of 30, 17 of 20 (survivors 94, 103, 107, listed in the design review) | 30 |
| Equivalence | final netlist against the synthesized one and the RTL | equiv and rtl checks passed | 30 |
| Hand-off views | rebuilt by make, compared by the rebuilt check, read back in a stand-in top | rebuilt check passed; within 5 ps on setup but cfg_addr (6.2 ps slow, 5.4 ps fast) and on hold but the stream and descriptor inputs (up to 5.8 ps slow), pessimistic | 30 |

The floorplan is release 1.4's (run 24, specification section 16). The
twelve SRAMs stand upright at the south core edge in release 1.2's order,
with the core insets at the die edges alone, so each lane's channels take
52.80 um (previous golden) and 67.20 um (shared by aligned rows 1 and 2).
Placement aims at a density of 0.76, and the macro band's limit drops from
40% to 25% during global placement. Synthesis runs at high effort. The ECO
stage added or resized 386 cells on the routed database for hold and
routed 730 nets again (reports in runs/eco_excerpt.txt).

What stays open in release 1.5:

- The last global route before detailed routing leaves 2 tracks over the
  router's adjusted capacity on 2 gcell edges near the top of the SRAM
  columns, so the plan's rule to start detailed routing only from a route
  without overflow is not met; the detailed router left no violation, and
  the final check found no violation, unrouted or open net (run 30).
- SRAM timing and power rest on the kit's abstract models, so the read
  paths and the 88.8 mW of the macros are estimates.
- Mutant survivors 94, 103 and 107, as in releases 1.2 to 1.4 (design
  review, mutant survivors).
- No metal fill; the 44 density markers of the kit's extra rules are left
  to the chip's fill (run 30).
- The timing models read back up to 6.2 ps less setup slack than the block
  on cfg_addr at the slow corner (5.4 ps at the fast one) and up to 5.8 ps
  less hold slack on the stream and descriptor inputs at the slow corner,
  against an aim of 5 ps, on the safe side for the chip; the reset inputs'
  bound cannot be modelled.
- The pix_clk tree's skew is 0.310 ns at the slow corner (release 1.4:
  0.408 ns), which the timing repair takes into account. In the flow's
  timing (0.312 ns, `make skew-pair`) it is set by lane 0's aligner
  register `gold_next_e4[28]` at 1.559 ns against lane 2's spare flop
  `spare_lane2_06_flop_0` at 1.871 ns.
- The flow's own power report sees no activity on the SRAM data outputs
  (about 0.6 mW low); the sign-off power check is not affected.

## Release SP-1.1 targets and results

kannur_gtd_sp is the four-lane block at 160 MHz on twenty single-port
256x32 banks, five a lane: the previous golden row in two banks that
alternate by golden row, the aligned rows in three banks that rotate by row
slot, so no aligned row is copied and each lane writes one word fewer a
beat. Release SP-1.1 is revision 3 of the function, with release 1.5's
ports, pins, latency, throughput, clocks, modes and port budgets, for the
same slot of the chip (Kannur-GTD specification, section 17). It builds
with `make BLOCK=kannur_gtd_sp` into build/kannur_gtd_sp/ from the head's
RTL (rtl/kannur_gtd_sp.f) and the settings in blocks/kannur_gtd_sp/, and
`make signoff-sp` signs it off with signoff/kannur_gtd_sp.toml. The figures
are those of run 30, the working build of the release commit 5a54326, which
a clean clone reproduced byte for byte and signed off with the same figures
(`make signoff-sp` and `signoff run --release`, SIGNOFF PASS with 32
checks). Run 31 changed only the row store's bank assertions and added the
row_errors run to the extra bench. Its netlist and layout have run 30's
sums, and the working build and a clean clone of commit e8ec9f1 signed it
off again with every figure below unchanged.

| Target | Required | Measured | Run |
|---|---|---|---|
| Pixel clock, setup | 6.25 ns, slack 0 ns or more with 0.19 ns uncertainty and 5% derates | +0.143 ns (sign-off, lane 0's golden bank select to lane 3's aligner); +0.319 ns in the flow's timing | 30 |
| Hold, both corners | 0 ns or more with 0.05 ns uncertainty | +0.092 ns (sign-off, fast corner), +0.290 ns (slow) | 30 |
| Pixel reset recovery | reported | +3.554 ns (slow corner, sign-off timing) | 30 |
| Configuration clock, scan shift | 20 ns and 40 ns | met; shift setup +26.66 ns | 30 |
| Port budgets, port skew | as release 1.5 | sdc check passed; port skew 0.122 ns | 30 |
| Latency, throughput | 16 cycles, 4 pixels per cycle | 16 cycles, 4.0 | 30 |
| Outline | 1.6:1, 3,100,000 um2 at most; derived from the arrangement; die area goal 3,097,536 to 3,098,536 um2 | 2,226.4 x 1,391.5 um, 3,098,036 um2 (1.8% more than release 1.5), 68.08% at the start of placement | 28, 30 |
| Pins | release 1.5's order, edges and layers; north pins within the middle 1.2 mm, west pins level with the logic band | pin check passed | 30 |
| Size | 120,000 cells at most | 59,638 synthesized cells | 30 |
| Power (workload) | 184 mW at most, at 160 MHz | 176.23 mW, 62.07 mW of it in the banks (release 1.5: 193.28 mW, 88.80 mW of macros) | 30 |
| Static IR drop, grid current | 2.5% per rail at most at the chip's feed points; within the technology LEF's DC limits | 0.10%; 3.3% of the limit at most (TopVia1) | 30 |
| Datapath fanout | 24 at most | 21 (synthesis at medium effort) | 30 |
| Stage balance | every arithmetic stage's worst path 50% of the period or more | 82.8 to 85.2% | 30 |
| Clock slew, clock skew | 0.20 ns at most at every clock pin; skew stated with its pair and cause | slew 0.1501 ns; skew 0.268 ns (sign-off); in the flow's timing 0.276 ns, lane 0's first-word register behind its own gate at 2.032 ns against lane 0's window register eight buffers below its lane gate at 2.308 ns | 30 |
| Full scan | every flop on one of 8 chains, pix_clk chains within 10%, shifted on the final layout | 8,186 flops (270, then 1,130 or 1,131 on each of 7), none outside; every chain shifted | 30 |
| Final layout | no router violation, unrouted or open net; global route without overflow | final check: 0 violations, 0 unrouted and 0 open of 72,407 nets; the last global route before detailed routing 380 tracks over on 347 gcell edges | 30 |
| DRC, LVS, antennas | clean with no waiver; the kit's extra rules once | clean; extra rules: no marker but the 56 density markers of the unfilled block | 30 |
| Coverage | 100% of lines and branches, with the extra bench | 100%, 100% (the generated bench alone) | 30 |
| Mutants | the command's bars, survivors answered or listed | 29 of 30 (one set aside by the command), 19 of 20 with the extra bench (28, 18 with the generated bench alone); survivors 10 and 109 listed with their reasons (design review) | 30 |
| Equivalence | final netlist against the synthesized one and the RTL | equiv and rtl checks passed | 30 |
| Hand-off views | rebuilt by make, compared by the rebuilt check, read back in a stand-in top | rebuilt check passed; within 5 ps on every data port but cfg_addr (11.2 ps slow, 7.6 ps fast), cfg_req (7.1 ps), out_tdata (5.3 ps) and out_tuser (5.1 ps) at the slow corner, pessimistic; the reset inputs cannot be modelled | 30 |

The floorplan study (run 28) derived the outline from the arrangement.
Each lane's five banks lie flat in a stack at the south core edge, the two
aligned-row banks and the two previous-golden banks facing each other
across 50 um channels and the last aligned-row bank facing the logic band;
lanes 0 and 3 stand at the core edges and the three gaps between the
stacks take 172.80 um each. The row store keeps its borders in synthesis
and a region over its stack, so only the selected words, write data,
columns and enables (192 nets a lane) climb the gaps. The gaps, not the
band, bound the die. The single-port row store has no line buffer, so
revision 3's read guard does not apply to it. Its two previous-golden banks
are never read and written at one edge, and the aligned banks' schedule
keeps the read and the write of an edge in different banks while the
columns of a row follow one another. Only a stream error breaks that order:
a beat of column 2 or more directly after a column-0 beat reads the centre
bank at the edge of a write there. The macro makes that a write-through, so
the bank keeps the scheduled word, and the word read reaches no enabled
output. The bank assertions allow exactly that case and judge every other
access in every run (specification, section 17.10), and the extra bench's
row_errors run makes it.

What stays open in release SP-1.1:

- The last global route before detailed routing leaves 380 tracks over the
  router's adjusted capacity on 347 gcell edges in the gaps' tops, all
  with free tracks; the plan's rule to start detailed routing only from a
  route without overflow is not met, and the detailed router cleared them
  with no violation (final check, run 30).
- Bank timing and power rest on the kit's abstract models of the
  single-port macro, so the read paths and the 62.07 mW of the banks are
  estimates.
- Mutant survivors 10 and 109 of the derivative's draw (design review, the
  single-port derivative's draw).
- The reference model leaves the live row of a protocol error unchecked,
  so row_errors does not compare the suppressed outputs of its three host
  rows; that the write-through's word reaches no enabled output rests on
  the argument of the specification, section 17.10 (run 31).
- No metal fill; the 56 density markers of the kit's extra rules are left
  to the chip's fill (run 30).
- The timing models read back up to 11.2 ps less setup slack than the
  block on cfg_addr at the slow corner (7.6 ps at the fast one), and 5.1 to
  7.1 ps on cfg_req, out_tdata and out_tuser, against an aim of 5 ps, on
  the safe side for the chip; the reset inputs' bound cannot be modelled.
- The flow's own power report sees no activity on the bank data outputs,
  as in the other blocks; the sign-off power check is not affected.

## Release 1.3 targets and results

Release 1.3 must meet the targets below, and the table gives each measured
figure with the run that gave it. Timing is in mode func unless stated.

| Target | Required | Measured | Run |
|---|---|---|---|
| Pixel clock, setup at the slow corner | 5.556 ns (180 MHz), slack 0 ns or more with 0.19 ns uncertainty and 5% derates | +0.092 ns | 20 |
| Hold, both corners | 0 ns or more with 0.05 ns uncertainty | +0.132 ns (fast corner) | 20 |
| Pixel reset recovery | 0 ns or more | +3.052 ns (slow corner, flow's reset report) | 20 |
| Configuration clock, scan shift | 20 ns and 40 ns, unchanged | 20 ns, 40 ns; shift setup +26.68 ns | 20 |
| Port budgets | 2.5 ns in and 2.8 ns out on the streams, 10 ns on the register port | unchanged, sdc check passed | 20 |
| Port skew | within the sign-off bound | 0.139 ns | 20 |
| Latency, throughput | 16 cycles, 4 pixels per cycle | 16 cycles, 4.0 | 20 |
| Power (workload) | 229 mW at most, at 180 MHz | 220.11 mW, workload run at 5.556 ns | 20 |
| Outline, pins | 2,386.4 x 1,491.5 um, pins unchanged | unchanged (die area goal, pin order file) | 20 |
| Signal layers | Metal1 to Metal5, nothing on TopMetal2 | no wire above Metal5, 0 shapes on TopMetal2 | 20 |
| Grid current | within the technology LEF's DC limits | 2.8% of the limit at most (Via4) | 20 |
| Clock slew | 0.20 ns at most at every clock pin, slow corner | 0.160 ns | 23 |
| Static IR drop | 2.5% per rail at most | 0.11% | 20 |
| Datapath fanout | 24 at most | 23 | 20 |
| Stage balance | every arithmetic stage's worst path 50% of the period (2.78 ns) or more | 84.0 to 87.1% | 20 |
| Full scan | every flop on a scan chain | 7,382 flops on 8 chains, none outside | 20 |
| DRC, LVS, antennas | clean | clean | 20 |
| Coverage | 100% of lines and branches | 100%, 100% | 20 |
| Mutants | 30 of 30 and 17 of 20, or the command's bars | 30 of 30, 17 of 20 (survivors 94, 103, 107) | 20 |
| Hand-off views | rebuilt from the layout, read back within 5 ps | rebuilt; within 5 ps but the pixel outputs and cfg_addr[0] at the slow corner (up to 6.6 ps, pessimistic) | 20 |

Three levers closed the period, each chosen from the per-edge timing of
release 1.2's flow at 5.556 ns (run 17, setup -0.267 ns). The SRAM clocks
now lead their read-data registers by 0.64 to 0.70 ns as the setup check
credits it, won inside the power tree: each macro hangs higher in its
lane's tree, and lane 3's read-data registers take their clock through
buffers of their own. Synthesis aims at 92% of the period, which took the
Sobel and score stages from 30 to 36 cells in a row to 25 to 29. The ECO
stage repairs the last 0.06 ns. One RTL change, two copies of each lane's
right weights, keeps the datapath fanout within 24 (run 19). Section 14 of
the Kannur-GTD specification derives the budgets.

The bench keeps its 6.25 ns clock, since its vectors time operations
between the two clocks for that ratio. The constraints time 5.556 ns, and
the power check's workload run is given the 5.556 ns period, which the run's
length (52.6 us against 59 us) shows the bench took.

What stays open in release 1.3:

- SRAM timing and power rest on the kit's abstract models, so the read
  paths, the macro leads and the 99.9 mW of the macros are estimates.
- Mutant survivors 94, 103 and 107, all on lane-gate valid flags (design
  review, mutant survivors).
- No metal fill. The kit's extra DRC rules on release 1.3's layout:
  clean but for the 48 density markers of the unfilled block (run 22).
- The pixel clock's insertion grew by about 0.3 ns against release 1.2
  (12 levels), which the chip's tree must balance against.
- The flow's own power report sees no activity on the SRAM data outputs
  (about 0.6 mW low); the sign-off power check is not affected.
- The timing models read back up to 6.6 ps less setup slack than the block
  on the pixel outputs and cfg_addr[0] at the slow corner, against an aim of
  5 ps. The error is on the safe side for the chip.

Closed on the way: the project's simulator now passes bench run
reset_pixel. It had run the bench at a 1 ns default precision, which
rounded the 3.125 ns half period to 3 ns (run 18). check-clock-slew now
measures the worst slew at every clock pin of the final layout against
0.20 ns (specification, section 8.5), where it used to pass whenever the
constraints set no limit.

## Release 2L-1.1 targets and results

The derivative kannur_gtd_2l is the block at two lanes (Kannur-GTD
specification, section 15), and release 2L-1.1 is revision 3 of the
function. It builds with `make BLOCK=kannur_gtd_2l` from
blocks/kannur_gtd_2l/ into build/kannur_gtd_2l/, and `make signoff-2l`
signs it off with signoff/kannur_gtd_2l.toml (`kannur_gtd_2l`), which reads
the locked limits signoff/kannur_gtd_2l.limits.toml. The table gives each
target with its measured figure and the run that gave it: the working build
of the release commit 5a54326, which a clean clone reproduced byte for byte
and signed off with the same figures (`make signoff-2l` and
`signoff run --release`, SIGNOFF PASS with 32 checks).

| Target | Required | Measured | Run |
|---|---|---|---|
| Pixel clock, setup at the slow corner | 6.25 ns, slack 0 ns or more with 0.19 ns uncertainty and 5% derates | +0.333 ns (lane 0's window to its gradient stage) | 30 |
| Hold, both corners | 0 ns or more with 0.05 ns uncertainty | +0.100 ns (fast corner), +0.358 ns (slow) | 30 |
| Pixel reset recovery | reported | +3.950 ns (slow corner, sign-off timing) | 30 |
| Configuration clock, scan shift | 20 ns, 40 ns | met; shift setup +26.62 ns | 30 |
| Port budgets, port skew | 2.5 ns in and 2.8 ns out on the streams, 10 ns on the register port; skew within the sign-off bound | sdc check passed; port skew 0.071 ns | 30 |
| Latency, throughput | 20 cycles at most, 2 pixels per cycle at least | 16 cycles, 2.0 | 30 |
| Outline | 1.6:1 at 62% by the frozen-outline rule, die area goal 1,848,500 to 1,849,500 um2 | 1,720.0 x 1,075.0 um, 1,849,000 um2, 62.11% at the start of placement | 21, 30 |
| Pins | north: streams, descriptor, outputs within the middle 1.2 mm; west: register port, clocks, scan | pin order file of release 2L-1.0; pin check passed | 30 |
| Size | 60,000 cells at most | 29,054 synthesized cells | 30 |
| Power (workload) | 102 mW at most, at 160 MHz | 98.57 mW (macros 44.45) | 30 |
| Signal layers | Metal1 to Metal5, nothing on TopMetal2 | no wire above Metal5, 0 shapes on TopMetal2 | 30 |
| Grid current | within the technology LEF's DC limits | 2.6% of the limit at most (TopVia1) | 30 |
| Static IR drop | 2.5% per rail at most | 0.07% | 30 |
| Datapath fanout | 24 at most | 21 | 30 |
| Stage balance | every arithmetic stage's worst path 50% of the period or more | 80.2 to 85.2% of 6.25 ns | 30 |
| Full scan | every flop on a chain, pix_clk chains within 10% | 4,036 flops on 8 chains (270 and 7 of 538) | 30 |
| Clock skew, clock slew | skew stated with and without deliberate offsets; slew 0.20 ns at most at every clock pin | skew 0.314 ns (sign-off), no deliberate offset; in the flow's timing 0.318 ns, the sequencer's slope register at 1.282 ns against lane 0's previous-golden read-data register at 1.600 ns; slew 0.1731 ns | 30 |
| Final layout | no router violation, unrouted or open net; global route without overflow | final check: 0 violations, 0 unrouted and 0 open of 35,795 nets; the last global route before detailed routing without overflow | 30 |
| DRC, LVS, antennas | clean; the kit's extra rules run once | clean; extra rules: no marker but the 37 density markers of the unfilled block | 30 |
| Coverage | 100% of lines and branches | 100%, 100% | 30 |
| Mutants | the command's bars, survivors answered or listed | 26 of 30, 19 of 20; survivors 2, 13, 14, 26 and 100 with their reasons (design review) | 30 |
| Equivalence | final netlist against the synthesized one and the RTL | equiv and rtl checks passed | 30 |
| Hand-off views | rebuilt from the layout, read back within 5 ps | rebuilt check passed; within 5 ps on every data port but cfg_addr (7.2 ps slow, 6.3 ps fast) and desc_valid (5.1 ps fast), pessimistic; the reset inputs cannot be modelled | 30 |

The floorplan is the derivative's own. The four-lane block's upright SRAM
columns would take two thirds of the shorter die's height, so each lane's
three SRAMs lie flat in a stack under its half of the logic band: aligned
row 1 at the south edge faces aligned row 2 across a shared channel, and
the previous golden row lies back to back on row 2, facing the logic (run
21). The flow is selected by `BLOCK` with the derivative's settings in
blocks/kannur_gtd_2l/, and meets timing without the 180 MHz grade's SRAM
clock lead or delayed read-data registers.

What stays open in release 2L-1.1:

- SRAM timing and power rest on the kit's abstract models, so the read
  paths and the 44.45 mW of the macros are estimates.
- The timing models read back up to 7.2 ps less setup slack than the block
  on cfg_addr (slow corner, 6.3 ps at the fast corner) and 5.1 ps on
  desc_valid at the fast corner, against an aim of 5 ps, on the safe side
  for the chip; the reset inputs' bound cannot be modelled, as in the
  four-lane block.
- Mutant survivors 2, 13, 14, 26 and 100 of the derivative's draw, which no
  port shows (design review, the derivative's draw). The draw kills 26 of
  30, the command's bar exactly.
- No metal fill; the 37 density markers of the extra rules are the chip's
  fill (run 30).
- The flow's own power report sees no activity on the SRAM data outputs,
  as in the four-lane block; the sign-off power check is not affected.

## Hand-off views

`make handoff` writes every view of release 1.5 into
build/kannur_gtd_compact/handoff/ from the final layout, and `make signoff`
builds them the same way before it runs the sign-off command.
releases/1.5/views/ holds the committed abstract LEF and the slow and fast
timing models of release 1.5, releases/1.3/views/ to releases/1.0/views/
those of the older releases, and blocks/kannur_gtd_2l/views/ and
blocks/kannur_gtd_sp/views/ those of the derivatives, whose views
`make BLOCK=kannur_gtd_2l handoff` and `make BLOCK=kannur_gtd_sp handoff`
write into their build folders' handoff/ under the block's name. The sign-off command's rebuilt check compares
each with the one just built. `make readback` times the views in a stand-in
top against the block's own extracted timing. The integration notes describe
each view and what changes for the chip.

| View | File in build/kannur_gtd_compact/handoff/ |
|---|---|
| GDS, merged with the kit's cells and SRAMs | kannur_gtd.gds |
| Abstract | kannur_gtd.lef (also releases/1.5/views/) |
| Netlist, and with supply pins for the chip's LVS | kannur_gtd.v, kannur_gtd.pg.v |
| Timing models, slow (1.08 V, 125 C) and fast (1.32 V, -40 C) | kannur_gtd_slow.lib, kannur_gtd_fast.lib (also releases/1.5/views/) |
| Parasitics, maximum and minimum RC | kannur_gtd_max.spef, kannur_gtd_min.spef |
| Constraints, mode func and mode shift | kannur_gtd_func.sdc, kannur_gtd_shift.sdc |
| Pin order | pin_order.txt |

## Building

Every step is started by make from the top of the repository. The stages
write checkpoints under build/ and are redone when the content of their
inputs changes. A new user needs only `make signoff`, `make signoff-2l`,
`make signoff-sp` and `make handoff` from an empty build folder.
`RELEASE=1.5` is the default and builds into build/kannur_gtd_compact/ from
the head's RTL with the settings, design description and views in
releases/1.5/. `RELEASE=1.3`
builds release 1.3 into build/kannur_gtd_180/ from releases/1.3/.
`RELEASE=1.2` builds release 1.2
into build/kannur_gtd_lp/ from releases/1.2/. `RELEASE=1.1` builds release
1.1 into build/kannur_gtd_rev2/ from release 1.0's final layout, and
`RELEASE=1.0` builds release 1.0 into build/kannur_gtd/. Each release reads
every RTL file that a later change touched from its own folder under
releases/, and no release takes another's settings. `BLOCK=kannur_gtd_2l` builds the derivative from rtl/ into
build/kannur_gtd_2l/ with the settings in blocks/kannur_gtd_2l/, and
`BLOCK=kannur_gtd_sp` the single-port derivative into build/kannur_gtd_sp/
with the settings in blocks/kannur_gtd_sp/.

| Command | What it does |
|---|---|
| `make synth` | Synthesis of the release's RTL |
| `make floorplan place cts route` | Floorplan, scan swap and stitching, spare cells, reset trees, power grid, placement, clock tree and routing (with `RELEASE=1.1`, those of release 1.0, which release 1.1 keeps) |
| `make eco gds` | The ECO stage, which fails on any violation of its own route and ends with the final check (router rules over the whole layout, unrouted and open nets, func timing after the last ECO step), and the merged GDS |
| `make check-final-selftest` | The final check on three broken copies of the final layout: a net's wire removed, two nets' wires exchanged, a stray Metal2 wire |
| `make RELEASE=1.1 change` | Release 1.1's metal-only change of release 1.0's final layout, with its report |
| `make check-start`, `make check-change` | Releases 1.0 and 1.1 rebuilt and compared with the sums that runs 10 and 12 recorded |
| `make check-1.2`, `make check-1.3`, `make check-1.5`, `make check-2l` | Releases 1.2, 1.3 and 1.5 and the two-lane derivative rebuilt and compared with the sums in releases/1.2/, releases/1.3/, releases/1.5/ and blocks/kannur_gtd_2l/ (runs 16, 20 and 30) |
| `make equivalence equivalence-routed` | Equivalence of the synthesized netlist with the RTL, and of the final netlist in two proofs: the synthesized netlist with the RTL, then the final netlist with the synthesized one (run 26) |
| `make early` | Early sign-off on the placed layout |
| `make check-pins check-floorplan check-selftest` | Pin order, floorplan and scan targets, and each check on a planted fault |
| `make checks-routed` | Stage report, utilization, current density, TopMetal2, clock slew, four-state and scan shift simulations on the final layout |
| `make signoff` | Release 1.5: everything to GDS, the hand-off views, then the sign-off command, the project's own checks and their self-test, the final check's self-test, `make check-start`, `make check-change`, `make check-1.2` and `make check-1.3` |
| `make signoff-1.3`, `make signoff-1.2`, `make signoff-1.1`, `make signoff-1.0` | The same for releases 1.3, 1.2, 1.1 and 1.0, with their own configurations, RTL and views |
| `make signoff-2l` | The derivative: everything to GDS, its hand-off views, the sign-off command with signoff/kannur_gtd_2l.toml, the project's own checks and their self-test, the final check's self-test and `make check-2l` |
| `make signoff-sp` | The single-port derivative: everything to GDS, its hand-off views, the sign-off command with signoff/kannur_gtd_sp.toml, the project's own checks and their self-test, the final check's self-test, the generated-bench check, the planted assertion faults, the extra bench's two runs and, once blocks/kannur_gtd_sp/layout.sha256 exists, `make check-sp` |
| `make check-sp` | The single-port derivative rebuilt and compared with blocks/kannur_gtd_sp/layout.sha256 (run 30) |
| `make check-sp-bench`, `make sp-turns-sim`, `make check-sp-assertions` | The generated bench against a fresh generation, the extra bench's two runs (row_turns, row_errors) in the project's simulator, and each row store assertion on its planted fault |
| `make BLOCK=kannur_gtd_sp bank-demand` | The nets of each lane's gaps and channels, counted on the synthesized netlist |
| `make study-pictures`, `make skew-pair` | Placement by lane and unit without the grid and the global-route congestion map of a layout (run 28); the register pair that sets each clock's skew, with their clock paths |
| `make handoff`, `make readback` | The hand-off views, and their read-back in a stand-in top |
| `make picture` | The small picture of the final layout at the top of this README |
| `make power STAGE=place\|cts\|route\|eco` | Power of one stage on the workload run's activity, per instance and by group, into the build folder's power/STAGE/ (run 13) |
| `make bench-sim` | The twelve bench runs of the release's design description on the RTL in the project's simulator, each with its own plusargs (run 18) |
| `make edges STAGE=route\|eco` | Setup by pipeline edge and path class, and each SRAM clock's lead, at the slow corner or with `EDGES_CORNER=fast` at the fast one (runs 17 and 19) |
| `.ci/run` | The checks run on every landing, as the table below shows (574 s on a clean clone of commit b8a83d3, run 30) |

Continuous integration, `make signoff`, `make signoff-2l` and
`make signoff-sp` share the work as the table below shows. CI runs the two
derivatives' chains beside the four-lane block's, each chain on four
threads, and aims at 30 minutes; it passed in 576 s on a clean clone of
commit 5a54326 (run 30), whose three final layouts had the recorded sums,
and in 574 s on a clean clone of b8a83d3, with the same sums.
It gates each block's final layout on the
final check's reports: router violations, unrouted and open nets, and func
setup and hold after the last ECO step.

| Step | `.ci/run` | `make signoff` | `make signoff-2l` | `make signoff-sp` |
|---|---|---|---|---|
| Release 1.5's function checks (bench, coverage, mutants) | yes | yes | no | no |
| Release 1.5 from synthesis to the GDS, with equivalence of both netlists, early sign-off, the project's placed and routed checks and the final check's self-test | yes | yes | no | no |
| The two-lane derivative's function checks and bench | yes | no | yes | no |
| The two-lane derivative from synthesis to the GDS, with equivalence, early sign-off, the project's routed checks and the final check's self-test | yes | no | yes | no |
| The single-port derivative's function checks (with the extra bench), generated-bench check, assertion faults and the extra bench's two runs | yes | no | no | yes |
| The single-port derivative from synthesis to the GDS, with equivalence, early sign-off, the project's placed and routed checks and the final check's self-test | yes | no | no | yes |
| The project checks' self-test on planted faults, each block's own | no | yes | yes | yes |
| The benches in the project's simulator, the reference model and the test cases | yes | no | no | no |
| Design description and bench of releases 1.3, 1.2, 1.1 and 1.0 | yes | in `make signoff-1.x` | no | no |
| Hand-off views and the whole sign-off command | no | release 1.5 | the two-lane derivative | the single-port derivative |
| check-start, check-change, check-1.2, check-1.3 (the four layouts rebuilt against their sums) | no | yes | no | no |
| check-2l, check-sp (each derivative rebuilt against its sums) | no | no | check-2l | check-sp |

The tools that the project needs are the sign-off command `signoff` (its
verdict SIGNOFF PASS is the only sign-off), the synthesis, layout, simulation
and equivalence tools named in tools/README.rst, OpenROAD and KLayout for
pictures, hand-off parasitics, the read-back and the GDS merge, Verilator,
and Python 3 for the reference model (model/README.rst). The IHP SG13G2 kit
is read where it is installed (`PDK_ROOT`). The documents are in doc/, and
the runs table with the record of each run that decided something is in
runs/.
