# CAPERS-NPU

CAPERS-NPU is the sparse-CNN inference accelerator of the camera SoC, implemented in ASAP7 for a 1.1 GHz core clock
from its own PLL. Eight copies of a hardened cluster tile (`npu_tile`, three PEs of two int8 MACs each, three mesh
routers and a buffer slice) sit in two rows of four beside the top partition (`npu_top`), which holds the PLL, the
clock root, the AXI4-Lite registers, the layer sequencer and the stream ports. Weights are stored without their
zeros, so a PE spends its cycles only on nonzero weights.

![Routed top (run route-top-ninth): the PLL in its keep-out at the south-west corner, the top's logic and wires in the west column, the eight tiles as blocks, and the clock and link wires in the channels](runs/img/route-top-ninth.png)

**Status: not signed off.** The RTL is frozen (runs/rtl-freeze.rst), with four changes since freeze, each with its
report. The top was built again in run route-top-ninth: `make top-final` at commit 5a221f5, then the routed ECO's
final step of commit 3fa2230 on that database with the recipe's own commands. The tile is the build of run
route-top-eighth, whose whole run, made again after the RTL change, gave `SIGNOFF PASS npu_tile` with 28 checks
passed. The top gave `SIGNOFF OPEN npu_top` with 27 checks passed, open: slack and mutants, each open item in the
pending list. Setup at SS, hold at every corner in both modes, electrical (slew), IR (`VDD` 1.735%), clocks, routing,
LVS and DRC on the windows drawn pass. One timing miss is left, in the pending list with its cause: the `stream_clk`
port's own output hold in the shift mode (-15.9 ps at FF), whose port buffer stands 26 ps before the stream registers,
so that moving it later would cost the stream inputs as much setup, of which they keep 18.3 ps. The top's mutants
stand at 25 of 30 against 26, and flat timing fails on that port and on one tile-to-top hold path at SS (-0.27 ps).
DRC ran on the windows that the tool draws, not on the whole die. Release 1.0 is described at the end of this page.

## Targets and measured results

| target | specification | measured | run (record in `runs/`) | commit |
|---|---|---|---|---|
| core clock, tile, setup at SS with 5% OCV | 909 ps | +5.2 ps routed and extracted (port paths; +12.0 ps inside), sign-off | route-tile-pes3-140 | 0c85a25 |
| hold, tile | no violation | +3.1 ps at FF, sign-off | route-tile-pes3-140 | 0c85a25 |
| tile utilization | 53% on the routed tile | 52.9% routed (cells 7,804 um2, SRAMs 2,230 um2, core 18,961 um2), outline 19,561 um2 against at most 19,600 | route-tile-pes3-140, `make check-floorplan-tile-final` | 0c85a25 |
| core clock, top, setup at SS | 909 ps | met: +14.7 ps routed and extracted (the stream inputs +18.3 ps, `ofm_out_ready`), sign-off | route-top-ninth | 3fa2230 |
| hold, top | no violation | met at every register and tile pin in both modes at SS, TT and FF (+4.0 ps at FF), sign-off; the `stream_clk` port's output hold in the shift mode misses, see the next row | route-top-ninth | 3fa2230 |
| stream ports against `stream_clk` | 455 ps in, 410 ps out, against the pin | sdc check passed; input and output setup and hold met in the functional mode; in the shift mode the `stream_clk` port's own output hold misses by 10.2 ps at SS, 12.2 ps at TT and 15.9 ps at FF, a listed miss | route-top-ninth | 3fa2230 |
| top clock tree | tile pins balanced, top registers at tile pin plus tile insertion | tile pins 568.7 to 603.1 ps at SS (34.4 ps skew; the column-1 tiles early) and 337.2 to 365.6 ps at FF; core port registers 802.3 to 830.4 ps at SS (mean 813.5 ps), balanced to the routed tile's measured mean insertion (188.0 ps at SS); clocks check passed | route-top-ninth, `make clock-report-top` | 3fa2230 |
| tile routing | no overflow, no DRC | 0 overflow, 0 router violations; lvs passed, drc passed on the 40 of 196 windows drawn, and on 40 others with `--seed 2` | route-tile-pes3-140 | 0c85a25 |
| top routing | no overflow, no DRC | 0 overflow, 0 router violations, routing check passed; lvs passed; drc passed on the 414 of 2,070 windows drawn, and on 414 others with `--seed 2` | route-top-ninth | 3fa2230 |
| scan chains | 4 a tile, 10 at the top, none ending on a synchronizer | 4 chains a tile (7,368 flops), 10 at the top (8 through the tiles and the top's own two); shift simulation through both routed levels passed and failed on a broken copy | route-top-ninth, `make scan-shift-tile scan-shift-top` | 3fa2230 |
| MAC slots busy on a dense 3x3 layer | at least 75% | 89.6% | bench `+test=workload` | a71a4dc |
| broadcast to the farthest scratchpad | at most 8 cycles | 7 (activations), 8 (first weight word) | `make whitebox` | ceb82a1 |
| top aspect ratio and area | 2.3:1, at most 207,500 um2 | 689.724 x 299.88 um, 2.300:1, 206,834 um2 | route-top-ninth | 3fa2230 |
| channels between tiles | at most 12 um | 10.044 um | route-top-ninth | 3fa2230 |
| SLVT share | at most 32% | tile 11.0%, top 12.7%, whole die 11.0% (routed) | route-top-ninth, `make vt-share` | 3fa2230 |
| cells | about 206,000 | 496,240 routed (tile 59,764, top 18,128), a listed miss | route-top-ninth, `make vt-share` | miss, listed |
| static IR drop | 3% per rail (tile 1.0%, top 2.0%), VDDPLL 2% | tile 0.672% VDD, 0.662% VSS at 51.0 mW; top 1.735% VDD, 1.383% VSS, VDDPLL 0.475%, with the tiles' 408 mW counted | route-tile-pes3-140, route-top-ninth, `make ir-report-tile ir-report-top` | 0c85a25, 3fa2230 |
| idle standard-cell power | at most 15% of full load | tile 4.65% (1.036 of 22.26 mW); die 5.23% (9.659 of 184.87 mW) | route-top-ninth, `make idle-power-tile idle-power-top` | 3fa2230 |
| line and branch coverage | at least 90% | tile 99.66% and 99.62%, top 99.41% and 98.78% | route-tile-pes3-140, route-top-ninth | 821ef89, 3fa2230 |
| mutants | 85% of all, 70% of control | tile 29 of 30 and 19 of 20; top 25 of 30 (bar 26) and 15 of 20, a listed miss; no port shows the five survivors (runs/mutants-top.rst) | route-tile-pes3-140, route-top-ninth, mutants-top | 3fa2230 |
| flat timing across both levels | setup and hold met | setup met at SS (+18 ps, the top's own paths; across the tile boundary +24 ps top into a tile, +68 ps tile into the top); hold met at FF in the functional mode (+3 ps); the `stream_clk` output in the shift mode misses as sign-off reads it (-10 ps at SS, -16 ps at FF), and one path from a tile's credit output into the ingress misses hold at SS by 0.27 ps, which the top's run on the tile view reads as met; a listed miss | route-top-ninth, `make flat-timing` | 3fa2230 |

The cell count is about twice the plan's. The flop scratchpads of the PE have the planned sizes and ports, but their
two write and four read ports map to about 13,000 cells a PE in ASAP7. Three PEs a tile, the lowest count the
specification accepts, was chosen from the first synthesis (runs/synth-tile-first.rst).

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, package `npu_pkg` first |
| `tb/`, `tests/` | top testbench and macro models, unit benches, white-box broadcast test, four-state reset test, generated cases |
| `model/` | Python reference model and case generator, Murphi protocol models |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | flow settings and hook scripts per block (`npu_tile`, `npu_top`) and the shared Tcl library |
| `views/` | PLL LEF and Liberty (SS, TT, FF) written from its data sheet, with their generator |
| `signoff/` | sign-off configuration of each level; the `*.limits.toml` files are locked |
| `scripts/` | the project's own checks: floorplan and scan targets, scan shift simulation, SLVT share, flat timing, clock report, idle power, IR drop per net, PLL keep-out, hand-off view load |
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), integration notes, design review |
| `runs/` | run table (`runs.csv`), a record of each run that decided something, and layout pictures |

## Tools

The sign-off command `signoff` is required: it is the project's sign-off, and only its SIGNOFF PASS at every level
signs the design off. The flow also needs OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with its built-in
slang reader, Verilator, Icarus Verilog, KLayout and Python 3, as installed on the project's machines, and Rumur
(Debian package `rumur`) for `make model`.

## Building and testing

The landing test, which CI runs, is:

    bash .ci/run

It runs `signoff lock`, the project's own check self-tests (floorplan, SLVT share, IR report, idle power, flat
timing), the unit benches, the white-box broadcast and four-state reset simulations, `signoff run --only
lock,design,bench,mutants,coverage` at both levels, the tile through global placement with its floorplan and scan
targets, and `signoff run --early` at both levels. It ends with a line `N passed, N failed`. The simulations and the
layout steps run in two lanes side by side; a fresh clone of commit 2cafae3 passed all 16 steps in about 16 minutes
on this machine at `THREADS=6`, with an empty environment but for `PATH` and `HOME`.

`make signoff` builds both levels from a clean checkout to GDS (the routed tile and its views, then the top against
them), runs the sign-off command on each and then the project's own checks, and fails if any of them failed;
`RELEASE=1` applies the release bars. `make handoff` then collects GDS, abstract, Liberty, SDC and the PLL's views
with their generator and model in `build/handoff`, and each level's netlist and SS, TT and FF parasitics from its
sign-off run. `make check-views` then loads the top's abstract and Liberty with the PLL's views in OpenROAD, one
corner a session, and `make check-views-selftest` shows it failing on broken copies. The PLL keep-out self-test
(`make check-keepout-selftest`) needs a placed top and is not in CI.

Other targets: `make model` (Murphi models, outside CI), `make tile-synth tile-place tile-cts tile-final
tile-views`, `make top-synth top-place top-final top-views`, `make whitebox`, `make fourstate`, `make unit`,
`make coverage-tile coverage-top`, `make flat-timing`, `make scan-shift-tile scan-shift-top`. Build results go to `build/`, which may be a link to a
folder outside the checkout.

## Release 1.0

Release 1.0 is the commit that brings this page. It holds the frozen RTL with its four later changes, the constraints
by mode, the flow and its ECO stages, the PLL views with their generator, the specification, integration notes and
review table, and the records of the runs whose figures stand above: route-tile-pes3-140 and route-top-eighth for
the tile (flow at commit 821ef89, built from the committed files on a fresh machine) and route-top-ninth for the top
(flow at commit 3fa2230). `make handoff` collects the views of both levels from that build, and `make check-views`
loads them.

It goes out with the top not signed off, and with every miss in `signoff/pending`. The release bars were run on the
tile only, as `signoff run signoff/npu_tile.toml --release -j 3` after the RTL change (run route-top-ninth): `SIGNOFF
PASS npu_tile: 29 passed`, its record check comparing its figures with runs/signoff.csv (20 of 20). DRC ran at each
level on the windows that the tool draws, and again with `--seed 2` (tile 40 and 40 of 196 windows, on the build of
run route-tile-pes3-140; top 414 and 414 of 2,070, on the build of run route-top-ninth). `make signoff RELEASE=1` from
a clean clone, which rebuilds both levels (about four hours here), was not run for this release, and the top's whole
run above, whose verdict is not PASS, fails the release bars as it stands.
