# Kannur-GTD

Kannur-GTD is the golden-template alignment and difference engine of an
automated optical inspection camera ASIC. It takes a live tile and a golden
tile, four pixels per cycle, resamples the golden tile to the sub-pixel offset
of the tile descriptor, and flags every live pixel, after a per-channel gain,
that falls outside the aligned golden's 3x3 minimum and maximum widened by a
gradient-dependent tolerance. For each pixel it returns a 3-bit candidate mask
and an 8-bit excess score exactly 16 cycles after the live pixel. The block is
hardened flat on IHP SG13G2 at 160 MHz, with 58,463 synthesized cells and
twelve 256x32 two-port SRAMs.

![Final layout of the release run](runs/layout.png)

## Release 1.0

Release 1.0 is commit 4a24fc3. `make signoff` on a clean checkout of that
commit rebuilt the block from RTL to GDS, built the hand-off views, ran the
sign-off command and the project's routed checks (run 10 of the runs table).
The sign-off command ended SIGNOFF PASS, and every project check passed.
`signoff run signoff/kannur_gtd.toml --release` on the same build also ended
SIGNOFF PASS. Later commits add only records and documents. Short excerpts of
the reports are in runs/signoff_excerpt.txt, runs/checks_routed_excerpt.txt
and runs/eco_excerpt.txt, and the record is runs/10_release.rst.

## Targets and results

The table gives each target of the specification against the measured
figure. Every figure is from run 10 (commit 4a24fc3): the sign-off command's
run, or the project's own check named in the last column.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Pixel clock, setup at the slow corner (1.08 V, 125 C) | 160 MHz (6.25 ns) | +0.342 ns slack (lane data path), reset recovery +0.570 ns | sign-off slack |
| Configuration clock, asynchronous | 50 MHz (20 ns) | met, bounded crossings | sign-off slack, crossings |
| Scan shift, both clocks | 25 MHz (40 ns) | +26.4 ns setup, +0.115 ns hold | sign-off slack, mode shift |
| Hold at the fast corner | 0 ns or more | +0.115 ns (SRAM A_DIN, estimate) | sign-off slack |
| Uncertainty, setup and hold | 0.19 ns, 50 ps | in the SDC | sign-off sdc |
| Stream ports, in and out | 2.5 ns, 2.8 ns | met, port skew 0.075 ns | sign-off slack, clocks |
| Register port | 10 ns | met | sign-off slack |
| Fixed latency | 20 cycles at most | 16 cycles on every beat, RTL and both netlists | bench, gate simulation |
| Throughput | 4 pixels per cycle | 4.000 over a full 1,024-pixel tile | bench workload |
| Outline | 1.6:1 at 62% starting utilization | 2,386.4 x 1,491.5 um, 62.07% at start, 65.08% final | sign-off goals, check-utilization |
| North pins | middle 1.2 mm, hub order | 326 pins in order within the span | check-pins |
| West pins | register port, clocks, scan | 97 pins | check-pins |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5, nothing on TopMetal2 | sign-off routing, check-topmetal2 |
| Grid current | technology LEF DC limits | 3.1% of the limit at most (Via4) | check-current |
| Static IR drop | 2.5% per rail | 0.12% (1.46 mV) | sign-off ir |
| Datapath fanout | 24 | 24 | check-stages |
| Stage balance | 50% of the period or more | 80.9% to 84.8% | check-stages |
| Full scan, clock gating per lane | every flop on a chain, a gate per lane | 7,282 flops on 8 chains, 4 lane gates held by assertions | sim-scan, bench, sign-off faults |
| DRC, LVS | no violation | 0 markers, LVS clean | sign-off drc, lvs |
| Kit's extra DRC rules | no violation | 0 markers; density is the chip's, after its fill (run 9) | extra-rules configuration |
| Power (workload) | none | 206 mW, of which SRAMs 89 mW (estimate) | sign-off power |
| Cells | about 60,000 planned, 120,000 at most | 58,463 synthesized (57,415 without buffers and ties) | sign-off size |

## What is closed and what is open

Closed: the specification, interface, review and integration documents, the
reference model and its twelve bench runs, the RTL (frozen at af963a4, with
the lane clock-gate assertions added after the freeze), the flow from
synthesis through scan, clock tree, routing and the ECO stage to GDS, the
spare cells, the hand-off views and their read-back, the sign-off
configuration and the project's checks. Line and branch coverage are 100%,
and the mutant draws are caught at 100% (control logic 90%).

Open:

- The SRAM timing and power rest on the kit's abstract models, so the hold
  margin into the SRAM data inputs, the read paths and the SRAM power are
  estimates.
- Two mutants of the default draw survive. The lane 1 clock-gate enable held
  on breaks the clock gating of that lane but no output. The lane gate
  assertions catch it on the RTL, but the sign-off command's mutant runs
  simulate the RTL without assertions. A lost reset on a lane 2 valid
  register changes no output within the minimum reset. The design review
  gives the reasons.
- The block carries no metal fill, and without it the block misses the kit's
  minimum densities on Activ and Metal1 to TopMetal2 (run 9, 48 markers). The
  chip's fill must enter the block's outline, as the integration notes say.
  The kit's extra DRC rules are otherwise clean on the release layout, and a
  release of this size leaves them out of the sign-off command's run.
- The metal-only change procedure of the integration notes has not been
  tried on this layout.

## Hand-off views

`make handoff` writes every view into build/kannur_gtd/handoff/ from the
final layout, and `make signoff` builds them the same way before it runs the
sign-off command. views/ holds the committed abstract LEF and the slow and
fast timing models, which the sign-off command's rebuilt check compares with
the built ones. `make readback` times the views in a stand-in top against the
block's own extracted timing (run 7 and run 10). The integration notes
describe each view.

| View | File in build/kannur_gtd/handoff/ |
|---|---|
| GDS, merged with the kit's cells and SRAMs | kannur_gtd.gds |
| Abstract | kannur_gtd.lef (also views/) |
| Netlist, and with supply pins for the chip's LVS | kannur_gtd.v, kannur_gtd.pg.v |
| Timing models, slow (1.08 V, 125 C) and fast (1.32 V, -40 C) | kannur_gtd_slow.lib, kannur_gtd_fast.lib (also views/) |
| Parasitics, maximum and minimum RC | kannur_gtd_max.spef, kannur_gtd_min.spef |
| Constraints, mode func and mode shift | kannur_gtd_func.sdc, kannur_gtd_shift.sdc |
| Pin order | pin_order.txt |

## Building

Every step is started by make from the top of the repository. The stages
write checkpoints under build/kannur_gtd/ and are redone when the content of
their inputs changes. A new user needs only `make signoff` and `make handoff`
from an empty build folder.

| Command | What it does |
|---|---|
| `make synth floorplan place` | Synthesis, floorplan, scan swap and stitching, spare cells, power grid and placement |
| `make cts route eco gds` | Clock tree, routing, the ECO stage on the routed database and the merged GDS |
| `make equivalence equivalence-routed` | Equivalence of the synthesized and the final netlist with the RTL |
| `make early` | Early sign-off on the placed layout |
| `make check-pins check-floorplan check-selftest` | Pin order, floorplan and scan targets, and each check on a planted fault |
| `make checks-routed` | Stage report, utilization, current density, TopMetal2, four-state and scan shift simulations on the final layout |
| `make signoff` | Everything to GDS, the hand-off views, then the sign-off command and the project's own checks |
| `make handoff`, `make readback` | The hand-off views, and their read-back in a stand-in top |
| `.ci/run` | The checks run on every landing (23 minutes from a clean clone of commit bba0a46 with an empty HOME, recorded with run 10) |

The tools that the project needs are the sign-off command `signoff` (its
verdict SIGNOFF PASS is the only sign-off), the synthesis, layout, simulation
and equivalence tools named in tools/README.rst, OpenROAD and KLayout for
pictures, hand-off parasitics, the read-back and the GDS merge, Verilator,
and Python 3 for the reference model (model/README.rst). The IHP SG13G2 kit
is read where it is installed (`PDK_ROOT`). The documents are in doc/, and
the runs table with the record of each run that decided something is in
runs/.
