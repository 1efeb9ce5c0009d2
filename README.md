# CAPERS-NPU

CAPERS-NPU is the sparse-CNN inference accelerator of the camera SoC, implemented in ASAP7 for a 1.1 GHz core clock
from its own PLL. Eight copies of a hardened cluster tile (`npu_tile`, three PEs of two int8 MACs each, three mesh
routers and a buffer slice) sit in two rows of four beside the top partition (`npu_top`), which holds the PLL, the
clock root, the AXI4-Lite registers, the layer sequencer and the stream ports. Weights are stored without their
zeros, so a PE spends its cycles only on nonzero weights.

![Routed top (run route-top-port-hold): the PLL in its keep-out at the south-west corner, the top's logic and wires in the west column, the eight tiles as blocks, and the clock and link wires in the channels](runs/img/route-top-port-hold.png)

**Status: release 1.0 (commit 7daccf3) stands. Since then the top's control RTL has been repaired (commits 12526fc
and 37d3809, below) and the top laid out again from it on the release 1.1 tile (runs route-top-repair and
route-top-port-hold); release 1.1, the area recovery, is not released.** The tile, whose RTL is unchanged, was
rebuilt from the committed files and repeated run route-tile-clones figure for figure: `signoff run
signoff/npu_tile.toml --record` gave `SIGNOFF PASS npu_tile: 28 passed` (46,656 placed cells, 41.1 mW at SS). The
top's sign-off run gave `SIGNOFF OPEN npu_top: 26 passed; open: mutants, lvs, electrical` at 338.2 mW for the whole
block. The top meets setup and hold in both modes at every corner: setup +13.1 ps at SS, functional hold at SS,
TT and FF +29.1, +16.1 and +6.2 ps, and output hold +10.07 ps at FF, which the last step of the top's routing
(`flow/npu_top/port_hold.tcl`) repairs and checks with one corner loaded, as sign-off times it. It stays open on
slew at six tile inputs (0.067 ns against 0.05 ns) and on LVS, where 128 groups of tile output pins read shorted
through the tile's shared ties, both in `signoff/pending`, and on the mutants, 25 of 30 against 26. `make
flat-timing` times every endpoint of both levels and passes.

The top's bench run `reset_core` now also resets the core with the result port stalled and the egress full, so an
egress that keeps its reserved output space through a reset fails it (commit 80c7669, run bench-reset-full-egress).
With that bench both levels were built again from the committed files in an empty build folder and signed off
again: `SIGNOFF PASS npu_tile: 29 passed` and `SIGNOFF OPEN npu_top: 26 passed; open: mutants, lvs, electrical`,
with the figures above (gate simulation of every bench run on both netlists passed).

## Targets and measured results

Release 1.0 figures come from run route-top-tenth (tile as in route-tile-pes3-140) at commits 0c85a25, 2cafae3 and
cb41e9c; release 1.1 figures from runs route-tile-clones (commit 9f85918, rebuilt unchanged at f40719a) and
route-top-repair (commit 37d3809, the repaired control RTL) with the port hold step of route-top-port-hold (commit
3857840), whose sign-off figures replace route-top-repair's for the top. "Not built" marks a release 1.1 figure whose run has not been made.

| target | specification | release 1.0 | release 1.1 | run (record in `runs/`) |
|---|---|---|---|---|
| core clock, tile, setup at SS with 5% OCV | 909 ps | +5.2 ps routed and extracted, sign-off | +0.09 ps (an input port path into the act router), sign-off | route-tile-pes3-140; route-tile-clones |
| hold, tile | no violation | +3.1 ps at FF, sign-off | +5.1 ps at FF, +5.8 ps at SS, sign-off | route-tile-pes3-140; route-tile-clones |
| tile placed cells | at most 48,000 (20% under release 1.0) | 59,764 | 46,656 (logic 28,986, buffers 7,766, flops 7,314, hold cells 1,048, clock 1,382, ties 160) | route-tile-pes3-140; route-tile-clones, `make tile-census` |
| tile die area | below release 1.0 | 139.86 um square, 19,561 um2 | 130.68 um square, 17,077 um2 | route-tile-pes3-140; route-tile-clones |
| tile power at SS, full load | below release 1.0 | 51.0 mW (clock 8.30 mW) | 41.13 mW (clock 4.20 mW) | route-tile-pes3-140; route-tile-clones |
| tile leakage at SS | below release 1.0 | 1.729 mW | 1.467 mW | route-tile-pes3-140; route-tile-clones |
| tile utilization | 53% on the routed tile | 52.9% (cells 7,804 um2, SRAMs 2,230 um2, core 18,961 um2) | 53.7% (cells 6,638 um2, SRAMs 2,230 um2, core 16,517 um2) | route-tile-pes3-140; route-tile-clones, `make check-floorplan-tile-final` |
| tile clock | clock-pin slew at most 60 ps at TT; port registers within 45.45 ps of the mean | met; register insertion 188.0 ps at SS | 51.9 ps slew, port skew 19.2 ps; register insertion 223.5 ps at SS | route-tile-pes3-140; route-tile-clones, `make tile-insertion` |
| core clock, top, setup at SS | 909 ps | +8.5 ps routed and extracted, sign-off | met: +13.1 ps functional, +4.06 ns shift (slack check) | route-top-tenth; route-top-port-hold |
| hold, top | no violation | met in both modes at SS, TT and FF (functional +9.7, +6.4, +6.0 ps; shift +21.4, +20.8, +8.2 ps), sign-off | met in both modes at SS, TT and FF (functional +29.1, +16.1, +6.2 ps; shift +16.5, +10.5, +6.2 ps), sign-off | route-top-tenth; route-top-port-hold |
| stream ports against `stream_clk` | 455 ps in, 410 ps out, against the pin | met in both modes | met in both modes; output hold +10.07 ps at FF, +16.1 ps at TT, +29.1 ps at SS (functional), repaired and checked after the last route | route-top-tenth; route-top-port-hold |
| top clock tree | tile pins balanced, top registers at tile pin plus tile insertion | tile pins 563.1 to 599.4 ps at SS; core port registers 799.3 to 828.1 ps | tile pins 524.6 to 550.0 ps at SS (25.4 ps skew); clocks check passed (port skew 68.9 ps, clock slew 45.3 ps) | route-top-tenth; route-top-port-hold, `make clock-report-top` |
| tile routing | no overflow, no DRC | 0 overflow, 0 router violations; lvs passed; drc passed on 40 of 196 windows drawn, and 40 others with `--seed 2` | 0 overflow, 0 router violations; lvs passed; drc passed on the 40 of 196 windows drawn | route-tile-pes3-140; route-tile-clones |
| top routing | no overflow, no DRC | 0 overflow, 0 router violations; lvs passed; drc passed on 414 of 2,070 windows drawn, and 414 others with `--seed 2` | routing check passed, 0 router violations; drc passed on the 377 of 1,885 windows drawn; lvs open (128 shorts through the tiles' shared ties), a listed miss | route-top-tenth; route-top-port-hold |
| scan chains | 4 a tile, 10 at the top, none ending on a synchronizer | 4 a tile (7,368 flops), 10 at the top; shift simulation through both levels passed and failed on a broken copy | 4 a tile (7,314 flops, 1,828 or 1,829 a chain), 10 at the top; shift simulation through both levels passed and failed on a broken copy | route-top-tenth; route-tile-clones, route-top-port-hold, `make scan-shift-tile scan-shift-top` |
| MAC slots busy on a dense 3x3 layer | at least 75% | 89.6% | 89.6% (the bench of both levels' sign-off runs, runs route-tile-clones and route-top-port-hold) | bench `+test=workload` |
| broadcast to the farthest scratchpad | at most 8 cycles | 7 (activations), 8 (first weight word) | the tile's RTL is unchanged; `make whitebox` passed in CI | `make whitebox` |
| top aspect ratio and area | 2.3:1, at most 207,500 um2 | 689.724 x 299.88 um, 2.300:1, 206,834 um2 | 647.496 x 281.52 um, 2.300:1, 182,283 um2; the placed top passed `check_floorplan.py --stage placed`, and the routed top of run route-top-port-hold `--stage routed` | route-top-tenth; route-top-clones, route-top-port-hold |
| channels between tiles | at most 12 um | 10.044 um | 10.008 um (routed, `check_floorplan.py`) | route-top-tenth; route-top-port-hold |
| SLVT share | at most 32% | tile 11.0%, top 12.2%, whole die 11.0% | tile 8.2%, top 9.8%, whole die 8.3% | route-top-tenth; route-top-port-hold, `scripts/vt_share.py` |
| cells | about 206,000 | 496,852 (tile 59,764, top 18,740), a listed miss | 392,212 (tile 46,656, top 18,964), still a miss | route-top-tenth; route-top-port-hold |
| static IR drop | 3% per rail (tile 1.0%, top 2.0%), VDDPLL 2% | tile 0.672% VDD, 0.662% VSS; top 1.735% VDD, 1.383% VSS, VDDPLL 0.475% | tile 0.673% VDD, 0.667% VSS at 41.1 mW; top 1.532% VDD, 1.476% VSS, VDDPLL 0.475% | route-top-tenth; route-tile-clones, route-top-port-hold, `make ir-report-tile ir-report-top` |
| idle standard-cell power | at most 15% of full load | tile 4.65% (1.036 of 22.26 mW); die 5.22% | tile 6.44% (0.739 of 11.475 mW); die 7.40% (7.295 of 98.538 mW) | route-top-tenth; route-tile-clones, route-top-port-hold, `make idle-power-tile idle-power-top` |
| line and branch coverage | at least 90% | tile 99.66% and 99.62%, top 99.41% and 98.78% | tile 99.66% and 99.62%, top 99.41% and 98.78% (with the repaired RTL and the new bench) | route-top-tenth; route-tile-clones, route-top-port-hold |
| mutants | 85% of all, 70% of control | tile 29 of 30 and 19 of 20; top 25 of 30 (bar 26), a listed miss | tile 29 of 30 and 19 of 20; top 25 of 30 (bar 26) and 15 of 20, the same listed miss | route-top-tenth; route-tile-clones, route-top-port-hold |
| flat timing across both levels | setup and hold met | met: setup +18 ps at SS, hold +3 ps at FF | met, every endpoint timed: setup +11 ps at SS, hold +6 ps at SS and +5 ps at FF (inside the tiles); shift met | route-top-tenth; route-top-port-hold, `make flat-timing` |

The idle share rose from 4.65% to 6.44% because the clock gates took load power out: the tile's standard cells
draw 11.5 mW under the workload against 22.3 mW in release 1.0, and 0.74 mW idle against 1.04 mW.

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
layout steps run in two lanes side by side; a fresh clone of commit 77e89e9 passed all 16 steps in about 21
minutes on this machine at `THREADS=6`, with an empty environment but for `PATH` and `HOME`; commit 924bdf7 passed them in 17 minutes at `THREADS=4` on an idle machine.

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

Release 1.0 is commit 7daccf3, which rebuilds as it was released with `git checkout 7daccf3` and `make signoff
RELEASE=1`. It holds the frozen RTL with its four later changes, the constraints
by mode, the flow and its ECO stages, the PLL views with their generator, the specification, integration notes and
review table, and the records of the runs whose figures stand above. Both levels come from run route-top-tenth, built
from the committed files in a fresh clone with an empty build folder: the tile at commit 2cafae3 (as in run
route-tile-pes3-140, figure for figure) and the top at commit cb41e9c, whose routed ECO's final step was run by hand
with the recipe's own commands on the database of `make top-final` at 2cafae3. `make handoff` collects the views of
both levels from that build, and `make check-views` loads them.

It goes out with the top not signed off: its mutants stand at 25 of 30 against 26, the one item in
`signoff/pending`. In the same clone, `make signoff RELEASE=1 SIGNOFF_JOBS=14` found both builds up to date and
ran the sign-off command with the release bars at each level and then the project's 15 checks, in 45 minutes:
`SIGNOFF PASS npu_tile: 29 passed`, `SIGNOFF FAIL npu_top: 29 passed; failed: mutants` (an open item fails the
release bars), and every project check passed. The target therefore failed, as it must while the mutants are open. DRC ran at each level on the windows that the tool draws (tile 40 of 196, top 414 of
2,070). With `--seed 2`, 40 other tile windows passed on the same tile (run route-tile-pes3-140) and 414 other top
windows on the tenth top (run route-top-tenth), so at most 80 of 196 and 828 of 2,070 windows have been checked.

## Release 1.1, in progress

Release 1.1 takes area out of both levels without changing what the block does. Its flow changes are listed
below; the top's control RTL and the bench changed for the repair that follows the list.

- The tile is synthesized flat by its own script (`flow/npu_tile/synth.tcl`), and Yosys `clockgate` puts a clock
  gate in front of each group of at least 8 flops that share an enable, in place of the hold multiplexers that the
  kit's enable-less flops need. The gates' test enables are on `scan_en`. Synthesis drops from 59,832 to 45,945
  cells (runs/synth-tile-census.rst). The constant output buses share one tie each.
- After global placement each gate is cloned by place, at most 32 flops within 40 um a gate
  (`flow/npu_tile/gate_clones.tcl`), and the scan chains are stitched by clock net. Before the clock tree each
  gate is sized on its own output slew and drives its flops as a leaf, with no buffer below it; the tree builder
  clusters the gates 16 to a leaf. After it, leaves more than 8 ps ahead of the 80th percentile of the register
  leaves get delay stages, a round at a time, the SRAMs are clocked one level up, the scan enable tree is split
  where its nets are slow (`flow/npu_tile/scan_enable.tcl`), and hold is repaired with the kit's HB delay cells
  allowed (runs/route-tile-clones.rst).
- The final ECO's threshold swaps now take an input port path's cells as well as a register path's.
- The outline follows the new area: the tile is 130.68 um square (128.52 um core), and the top's die follows the
  tile (`scripts/top_outline.py`): 647.496 x 281.52 um, 2.300:1, channels 10.008 um, west column 89.712 um, with
  63 VDD and 64 VSS bumps written by `flow/npu_top/bumps.tcl`.
- The top's routing ends with a port hold step (`flow/npu_top/port_hold.tcl`): with FF alone loaded and the
  functional SDC as written, each output port under 10 ps of hold gets delay cells ahead of its port buffer and
  the top is routed again; then hold at every port and setup at every output port are checked at FF, TT and SS,
  one corner a session, and a port under zero stops the build. The routed ECO's earlier steps time the
  forwarded-clock ports from the port clock's buffer with both corners loaded, a model that read the stream
  outputs far above their margin while sign-off missed seven of them at FF (runs/route-top-port-hold.rst).

Between release 1.0 and this build, the routed tile went through two builds that missed (run route-tile-gated:
48,390 cells, clock slew 230.9 ps at TT from gates driving up to 80 um of unbuffered clock wire, `scan_en` slew
at FF) and three cloned-gate builds (run route-tile-clones), the third of which is signed off. The top was placed
on the 130.68 um tile's clock tree views and routed against its routed views (run route-top-clones).

The top's control RTL was repaired for four faults that simulation of the whole block at its ports showed
(`runs/rtl-freeze.rst` lists the change with the failing runs): `s_axi_aclk` had an edge before the PLL's lock,
STATUS read BUSY = 0 and DONE = 0 at the edge that sets DONE, after the shortest core reset the stream ports, DONE
and BUSY followed logic that was still to be cleared, and the write channel opened at the first register edge after
a PLL restart in reset. Bench runs `aclk_lock`, `done_edge`, `reset_short` and `relock_write` and the four-state
simulation fail on the RTL before the repair (commit f40719a) and pass after it. The tile's RTL is unchanged; the
top was laid out again from the repaired RTL (run route-top-repair) and its output ports repaired by the port hold
step (run route-top-port-hold).

Open in release 1.1: the top's sign-off (slew at six tile inputs and LVS, both in `signoff/pending`; the LVS fix is
one tie a port bit in the tile, which means building both levels again), the top's mutants, `make handoff` and
`make check-views` on it,
and `make signoff RELEASE=1` in a fresh clone. No change to the microarchitecture was made (the scratchpad ports
and router buffers that the area census located stay as in release 1.0), so no design review was needed for the
recovery; the cell target was met by the flow alone.
