# Kannur-GTD

Kannur-GTD is the golden-template alignment and difference engine of an
automated optical inspection camera ASIC. It takes a live tile and a golden
tile, four pixels per cycle, resamples the golden tile to the sub-pixel offset
of the tile descriptor, and flags every live pixel, after a per-channel gain,
that falls outside the aligned golden's 3x3 minimum and maximum widened by a
gradient-dependent tolerance, or whose gained value is at full scale. For each
pixel it returns a 3-bit candidate mask and an 8-bit excess score exactly 16
cycles after the live pixel. The block is hardened flat on IHP SG13G2 at
160 MHz, with 56,821 synthesized cells and twelve 256x32 two-port SRAMs.

![Final layout of release 1.2](runs/layout.png)

## Releases

The block has been signed off in three releases, and release 1.3 is being
built. The table lists each release with the run that signed it off.

| Release | Commit | Function revision | pix_clk | Workload power | Sign-off verdict | Run |
|---|---|---|---|---|---|---|
| 1.0 | 4a24fc3 | 1 (ID 0x4754_4401) | 160 MHz (6.25 ns) | 206 mW | SIGNOFF PASS | 10 |
| 1.1 | 74d9e43 | 2 (ID 0x4754_4402) | 160 MHz (6.25 ns) | 206.9 mW | SIGNOFF PASS | 12 |
| 1.2 | 9a86112 | 2 (ID 0x4754_4402) | 160 MHz (6.25 ns) | 194.2 mW | SIGNOFF PASS | 16 |
| 1.3 | in progress | 2 (ID 0x4754_4402) | 180 MHz (5.556 ns) | in progress | in progress | in progress |

Release 1.3 is a 180 MHz speed grade of revision 2, with the same latency,
pins and outline as release 1.2. Its sign-off configuration is
signoff/kannur_gtd_180.toml (`kannur_gtd-180`), and it builds into
build/kannur_gtd_180/. doc/release_history.rst describes releases 1.0 to 1.2
with their targets, figures and open items.

## Release 1.3 targets and results

Release 1.3 must meet the targets below. Timing is in mode func unless
stated.

| Target | Required | Measured | Run |
|---|---|---|---|
| Pixel clock, setup at the slow corner | 5.556 ns (180 MHz), slack 0 ns or more with 0.19 ns uncertainty and 5% derates | open | open |
| Hold, both corners | 0 ns or more with 0.05 ns uncertainty | open | open |
| Pixel reset recovery | 0 ns or more | open | open |
| Configuration clock, scan shift | 20 ns and 40 ns, unchanged | open | open |
| Port budgets | 2.5 ns in and 2.8 ns out on the streams, 10 ns on the register port | open | open |
| Port skew | within the sign-off bound | open | open |
| Latency, throughput | 16 cycles, 4 pixels per cycle | open | open |
| Power (workload) | 229 mW at most, at 180 MHz | open | open |
| Outline, pins | 2,386.4 x 1,491.5 um, pins unchanged | open | open |
| Signal layers | Metal1 to Metal5, nothing on TopMetal2 | open | open |
| Grid current | within the technology LEF's DC limits | open | open |
| Static IR drop | 2.5% per rail at most | open | open |
| Datapath fanout | 24 at most | open | open |
| Stage balance | every arithmetic stage's worst path 50% of the period (2.78 ns) or more | open | open |
| Full scan | every flop on a scan chain | open | open |
| DRC, LVS, antennas | clean | open | open |
| Coverage | 100% of lines and branches | open | open |
| Mutants | 30 of 30 and 17 of 20, or the command's bars | open | open |

## Hand-off views

`make handoff` writes every view of release 1.3 into
build/kannur_gtd_180/handoff/ from the final layout, and `make signoff`
builds them the same way before it runs the sign-off command. views/ holds
the committed abstract LEF and the slow and fast timing models of release
1.3, and releases/1.2/views/, releases/1.1/views/ and releases/1.0/views/
those of the older releases. The sign-off command's rebuilt check compares
each with the one just built. `make readback` times the views in a stand-in
top against the block's own extracted timing. The integration notes describe
each view and what changes for the chip.

| View | File in build/kannur_gtd_180/handoff/ |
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
write checkpoints under build/ and are redone when the content of their
inputs changes. A new user needs only `make signoff` and `make handoff` from
an empty build folder. `RELEASE=1.3` is the default and builds into
build/kannur_gtd_180/. `RELEASE=1.2` builds release 1.2 into
build/kannur_gtd_lp/ from the file list, design description and views in
releases/1.2/. `RELEASE=1.1` builds release 1.1 into build/kannur_gtd_rev2/
from release 1.0's final layout, and `RELEASE=1.0` builds release 1.0 into
build/kannur_gtd/. Releases 1.0 and 1.1 read every RTL file that a later
release changed from releases/1.0/ and releases/1.1/.

| Command | What it does |
|---|---|
| `make synth` | Synthesis of the release's RTL |
| `make floorplan place cts route` | Floorplan, scan swap and stitching, spare cells, reset trees, power grid, placement, clock tree and routing (with `RELEASE=1.1`, those of release 1.0, which release 1.1 keeps) |
| `make eco gds` | The ECO stage and the merged GDS |
| `make RELEASE=1.1 change` | Release 1.1's metal-only change of release 1.0's final layout, with its report |
| `make check-start`, `make check-change` | Releases 1.0 and 1.1 rebuilt and compared with the sums that runs 10 and 12 recorded |
| `make check-1.2` | Release 1.2 rebuilt and compared with releases/1.2/layout.sha256 (run 16's sums) |
| `make equivalence equivalence-routed` | Equivalence of the synthesized and the final netlist with the RTL |
| `make early` | Early sign-off on the placed layout |
| `make check-pins check-floorplan check-selftest` | Pin order, floorplan and scan targets, and each check on a planted fault |
| `make checks-routed` | Stage report, utilization, current density, TopMetal2, clock slew, four-state and scan shift simulations on the final layout |
| `make signoff` | Release 1.3: everything to GDS, the hand-off views, then the sign-off command, the project's own checks, `make check-start`, `make check-change` and `make check-1.2` |
| `make signoff-1.2`, `make signoff-1.1`, `make signoff-1.0` | The same for releases 1.2, 1.1 and 1.0, with their own configurations, RTL and views |
| `make handoff`, `make readback` | The hand-off views, and their read-back in a stand-in top |
| `make power STAGE=place\|cts\|route\|eco` | Power of one stage on the workload run's activity, per instance and by group, into the build folder's power/STAGE/ (run 13) |
| `.ci/run` | The checks run on every landing, as the table below shows (1,876 s on release 1.2 with check-start and check-change, run 16) |

Continuous integration and `make signoff` share the work as the table below
shows. Steps that no longer fit in CI's 30 minutes run in `make signoff`
alone.

| Step | `.ci/run` | `make signoff` |
|---|---|---|
| Release 1.3 from synthesis through routing, and its checks | yes | yes |
| Release 1.3's ECO stage, GDS, hand-off views and sign-off command | no | yes |
| check-start and check-change (releases 1.0 and 1.1 rebuilt against their sums) | no | yes |
| check-1.2 (release 1.2 rebuilt against releases/1.2/layout.sha256) | no | yes |

The tools that the project needs are the sign-off command `signoff` (its
verdict SIGNOFF PASS is the only sign-off), the synthesis, layout, simulation
and equivalence tools named in tools/README.rst, OpenROAD and KLayout for
pictures, hand-off parasitics, the read-back and the GDS merge, Verilator,
and Python 3 for the reference model (model/README.rst). The IHP SG13G2 kit
is read where it is installed (`PDK_ROOT`). The documents are in doc/, and
the runs table with the record of each run that decided something is in
runs/.
