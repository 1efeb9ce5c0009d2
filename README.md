# CAPERS-NPU

CAPERS-NPU is the sparse-CNN inference accelerator of the camera SoC, implemented in ASAP7 for a 1.1 GHz core clock
from its own PLL. Eight copies of a hardened cluster tile (`npu_tile`, three PEs of two int8 MACs each, three mesh
routers and a buffer slice) sit in two rows of four beside the top partition (`npu_top`), which holds the PLL, the
clock root, the AXI4-Lite registers, the layer sequencer and the stream ports. Weights are stored without their
zeros, so a PE spends its cycles only on nonzero weights.

![Top placement: the PLL in the south-west corner, the top's logic in the west column and the eight tiles](runs/img/place-top-tile.png)

**Status: not signed off.** The RTL is frozen (runs/rtl-freeze.rst). The tile is signed off: a clean rebuild
repeated run route-tile-pes3-141-b exactly, and its whole run gave `SIGNOFF PASS npu_tile` with 28 checks passed
(runs/route-top-fourth.rst). The top has been routed to GDS and run whole through `signoff` twice. The latest
build (run route-top-fourth, with timing ECOs after the clock tree and after routing) gave `SIGNOFF FAIL npu_top`
with 24 checks passed. Four of its failures were pending rows whose misses are gone (hold, IR drop, DRC, port
buffers). Three misses remain and stand in `signoff/pending` with their figures: setup -29.2 ps at SS on 52
endpoints, clock slew over 0.32 ns on 47 pins, and 79.4 ps of port skew at the lock synchronizer. The DRC of
both levels ran on the windows that the tool draws, not on the whole die. `make handoff` collected the views of
both levels from the latest build.

## Targets and measured results

| target | specification | measured | run (record in `runs/`) | commit |
|---|---|---|---|---|
| core clock, tile, setup at SS with 5% OCV | 909 ps | +0.4 ps routed and extracted, SIGNOFF PASS | route-tile-pes3-141-b | 642a7e5 |
| hold, tile | no violation | +3.5 ps, sign-off | route-tile-pes3-141-b | 642a7e5 |
| tile port budgets and clock pin slew | the specification's | met, sign-off (clock pin slew under 60 ps at TT) | route-tile-pes3-141-b | 642a7e5 |
| core clock, top, setup at SS | 909 ps | -29.2 ps routed and extracted (52 endpoints, from the sequencer into the weight ingress), a listed miss | route-top-fourth | c923177 |
| hold, top | no violation | +1.2 ps (func and shift, FF), +12.8 ps (func SS), sign-off | route-top-fourth | c923177 |
| top clock tree | tile pins balanced, top registers at tile pin plus tile insertion | tile pins 478 to 503 ps at SS (25 ps skew) and 306 to 324 ps at FF; core port registers 635 to 756 ps at SS (mean 656 ps); the lock synchronizer 79.4 ps after the port registers' mean at sign-off, a listed miss | route-top-fourth, `make clock-report-top` | c923177 |
| tile routing | no overflow, no DRC | 0 overflow, 0 router violations; lvs passed, drc passed on the 45 of 225 windows drawn | route-tile-pes3-141-b | 642a7e5 |
| top routing | no overflow, no DRC | 0 overflow, 0 router violations; lvs passed; drc passed on the 434 of 2,170 windows drawn | route-top-fourth | c923177 |
| scan chains | 4 a tile, 10 at the top, none ending on a synchronizer | 4 chains a tile (7,368 flops), 10 at the top (8 through the tiles, 2,269 flops in the top's own two); shift simulation through both routed levels passed and failed on a broken copy | route-top-fourth, `make scan-shift-tile scan-shift-top` | c923177 |
| MAC slots busy on a dense 3x3 layer | at least 75% | 89.6% | bench `+test=workload` | c7dd716 |
| broadcast to the farthest scratchpad | at most 8 cycles | 7 (activations), 8 (first weight word) | `make whitebox` | ceb82a1 |
| tile utilization | 53% on the routed tile | 51.8% routed | route-tile-pes3-141-b | 642a7e5 |
| top aspect ratio | 2.3:1 | 697.2 x 303.12 um, 2.300:1 | rtl-freeze | c7dd716 |
| channels between tiles | at most 12 um | 10.008 um | rtl-freeze | c7dd716 |
| SLVT share | at most 32% | tile 10.8%, top 13.8%, whole die 10.9% (routed) | route-top-fourth, `make vt-share` | c923177 |
| cells | about 206,000 | 496,508 routed (tile 59,998, top 16,524), a listed miss | route-top-fourth, `make vt-share` | miss, listed |
| static IR drop | 3% per rail (tile 1.0%, top 2.0%), VDDPLL 2% | tile 0.675% VDD, 0.670% VSS at 50.9 mW; top 1.429% VDD, 1.809% VSS, VDDPLL 0.475% | route-tile-pes3-141-b, route-top-fourth, `make ir-report-top` | 642a7e5, c923177 |
| idle standard-cell power | at most 15% of full load | tile 4.66% (1.033 of 22.19 mW); die 5.18% (9.560 of 184.39 mW) | `make idle-power-tile idle-power-top` | 642a7e5, c923177 |
| line and branch coverage | at least 90% | tile 99.66% and 99.62%, top 99.41% and 98.78% | rtl-freeze | ed249ba |
| flat timing across both levels | setup and hold met | func SS setup -36 ps on 143 endpoints (from the top into a tile -36 ps, from a tile into the top -33 ps, the top's own -29 ps) and FF hold -3 ps on 2 paths from the top into a tile, a listed miss; inside the tiles setup +23 ps, hold +28 ps (SS) and +3 ps (FF); shift mode setup +4.05 ns, hold +13 ps (SS) and -3 ps (FF) on the same 2 paths | route-top-fourth, `make flat-timing` | c923177 |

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
layout steps run in two lanes side by side; a fresh clone passed all 16 steps in 21 minutes on this machine at
the default `THREADS=8` (commit a70e7a9).

`make signoff` builds both levels from a clean checkout to GDS (the routed tile and its views, then the top against
them), runs the sign-off command on each and then the project's own checks, and fails if any of them failed.
`make handoff` collects GDS, abstract, Liberty, netlist, SPEF and SDC of both levels and the PLL's views in
`build/handoff`. `make check-views` then loads the top's abstract and Liberty with the PLL's views in OpenROAD, one
corner a session, and `make check-views-selftest` shows it failing on broken copies. The PLL keep-out self-test
(`make check-keepout-selftest`) needs a placed top and is not in CI.

Other targets: `make model` (Murphi models, outside CI), `make tile-synth tile-place tile-cts tile-final
tile-views`, `make top-synth top-place top-final top-views`, `make whitebox`, `make fourstate`, `make unit`,
`make coverage-tile coverage-top`, `make flat-timing`, `make scan-shift-tile scan-shift-top`. Build results go to `build/`, which may be a link to a
folder outside the checkout.
