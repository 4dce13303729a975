# Kannur-GTD

Kannur-GTD is the golden-template alignment and difference engine of an
automated optical inspection camera ASIC. It takes a live tile and a golden
tile, four pixels per cycle, resamples the golden tile to the sub-pixel offset
of the tile descriptor, and flags every live pixel, after a per-channel gain,
that falls outside the aligned golden's 3x3 minimum and maximum widened by a
gradient-dependent tolerance. For each pixel it returns a 3-bit candidate mask
and an 8-bit excess score exactly 16 cycles after the live pixel. The block is
hardened flat on IHP SG13G2 at 160 MHz, with about 60,000 synthesized cells
and twelve 256x32 two-port SRAMs.

![Routed layout](runs/layout.png)

The documents are in doc/: the specification, the interface specification
(every port and register), the integration notes and the design review. The
runs table and the record of each run that decided something are in runs/.

## Targets and results

The table gives each target of the specification against the measured
figure. Unless the row says otherwise, the figure is from the whole sign-off
run on the layout of commit 127ae3c (run 5 of the runs table), whose RTL was
frozen at commit af963a4, and from the project's own checks on that layout.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Pixel clock, setup at the slow corner (1.08 V, 125 C) | 160 MHz (6.25 ns) | +0.166 ns slack, worst data path +0.22 ns | sign-off slack |
| Configuration clock, asynchronous | 50 MHz (20 ns) | met, bounded crossings | sign-off slack, crossings |
| Scan shift, both clocks | 25 MHz (40 ns) | +25.5 ns setup, +0.056 ns hold | sign-off slack, mode shift |
| Hold at the fast corner | 0 ns or more | +0.056 ns (SRAM A_DIN) | sign-off slack |
| Uncertainty, setup and hold | 0.19 ns, 50 ps | in the SDC | sign-off sdc |
| Stream ports, in and out | 2.5 ns, 2.8 ns | met, port skew 0.072 ns | sign-off slack, clocks |
| Register port | 10 ns | met | sign-off slack |
| Fixed latency | 20 cycles at most | 16 cycles on every beat, RTL and both netlists | bench, gate simulation |
| Throughput | 4 pixels per cycle | 4.000 over a full 1,024-pixel tile | bench workload |
| Outline | 1.6:1 at 62% starting utilization | 2,386.4 x 1,491.5 um, 62.07% at start, 64.92% routed | check-floorplan, check-utilization |
| North pins | middle 1.2 mm, hub order | 326 pins in order within the span | check-pins |
| West pins | register port, clocks, scan | 97 pins | check-pins |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5, nothing on TopMetal2 | sign-off routing, check-topmetal2 |
| Grid current | technology LEF DC limits | 3.7% of the limit at most (Via4) | check-current |
| Static IR drop | 2.5% per rail | 0.12% (1.47 mV) | sign-off ir |
| Datapath fanout | 24 | 24 | check-stages |
| Stage balance | 50% of the period or more | 80.5% to 84.6% | check-stages |
| Full scan, clock gating per lane | every flop on a chain | 7,282 flops on 8 chains, 4 lane gates | sim-scan, sign-off structure |
| DRC, LVS | no violation | 0 markers, LVS clean (extra deck rules not run) | sign-off drc, lvs |
| Power (workload) | none | 205 mW, of which SRAMs 89 mW | sign-off power |
| Cells | about 100,000 planned | 58,463 synthesized (57,415 without buffers and ties) | sign-off size |

## State

The design is signed off. `make signoff` on a clean checkout of commit
e4051f7 rebuilt the design from RTL to GDS, ran the sign-off command, which
ended SIGNOFF PASS with 30 checks passed (lock and record among them) and
frozen, rebuilt, levels and faults not applicable, and ran the project's own
routed checks, which all passed (run 6 of the runs table, 28 minutes on 6
threads). Its layout gave the same figures as run 5 on commit 127ae3c, which
the table above quotes. Short excerpts of the reports are in
runs/signoff_excerpt.txt and runs/checks_routed_excerpt.txt.

What is closed: the specification, interface and review documents, the
reference model and its twelve bench runs, the RTL (frozen at af963a4), the
flow from synthesis to GDS with scan, clock tree and routing, the hand-off
views (`make handoff`), the sign-off configuration and the project's checks.
Line and branch coverage are 100%, and the mutant draws are caught at 100%
(control logic 90%).

What is open:

- The kit's extra DRC rules (including density) are not run
  (`[decks] extra_rules = false`), because they take over an hour on this
  die. Metal fill is not inserted.
- Fast-corner hold into the SRAM data pins has the least margin, +0.056 ns.
  The SRAM timing rests on the kit's abstract models, so the read-path figures
  are estimates.
- Two mutants of the default draw survive because no test can reach them: the
  lane 1 clock-gate enable held on, which only keeps an idle lane's clock
  running, and a lost reset on a valid register whose input is held at zero
  through the minimum reset. The reasons are given in the design review.
- The vectors of three bench runs were extended after the sign-off run
  (commits f259f0a and 326c533, closing review rows R4, R5 and R11). The
  function checks (lock, design, bench, coverage, mutants and gate simulation
  on both netlists) were run again on them in the project folder and passed.

## Building

Every step is started by make from the top of the repository. The stages
write checkpoints under build/kannur_gtd/ and are redone when the content of
their inputs changes.

| Command | What it does |
|---|---|
| `make synth floorplan place` | Synthesis, floorplan, scan swap and stitching, power grid and placement |
| `make cts route gds` | Clock tree, routing and the merged GDS |
| `make equivalence equivalence-routed` | Equivalence of the synthesized and the routed netlist with the RTL |
| `make early` | Early sign-off on the placed layout |
| `make check-pins check-floorplan check-selftest` | Pin order, floorplan and scan targets, and each check on a planted fault |
| `make checks-routed` | Stage report, utilization, current density, TopMetal2, four-state and scan shift simulations on the routed layout |
| `make signoff` | Everything from a clean checkout to GDS, then the sign-off command and the project's own checks |
| `make handoff` | GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and SDC |
| `.ci/run` | The checks run on every landing (33 minutes from a clean clone with an empty HOME, at commit 2d3face) |

The tools that the project needs are the sign-off command `signoff` (its
verdict SIGNOFF PASS is the only sign-off), the synthesis, layout, simulation
and equivalence tools named in tools/README.rst, OpenROAD and KLayout for
pictures and the GDS merge, Verilator, and Python 3 for the reference model
(model/README.rst). The IHP SG13G2 kit is read where it is installed
(`PDK_ROOT`).
