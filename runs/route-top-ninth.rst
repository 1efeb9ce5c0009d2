Ninth top build: ingress slots off the accept, shift-mode hold at the stream inputs, final routed ECO
=====================================================================================================

The top was built again with ``make top-final`` from the flow at commit 5a221f5 (placement at 6 threads, the rest at
12) through the routed ECO's shift step. The final step of the routed ECO was then added (commit 3fa2230) and run on
the shift step's database with the recipe's own commands, followed by the fill, finishing and final ECO steps, and the
build folder's input stamps were rewritten to that commit's content. A fresh ``make top-final`` runs all six steps in
one go; that run was not made in this session. The tile was not rebuilt: its database is that of run
route-top-eighth, and its views were written again from it, since the view rule's makefile changed (the top's
comparison of the abstracts from its clock tree and routed databases passed).

.. image:: img/route-top-ninth.png
   :alt: routed top, ninth build: the PLL in its keep-out at the south-west corner, the top's logic in the west
         column, the eight tiles as blocks, and the clock and link wires in the channels

Causes taken on
---------------

From run route-top-eighth:

- Setup -22.1 ps at SS on 80 endpoints, every one from ``ifm_in_valid``; 75 of them were the ingress slot
  registers, whose enables the accept reached through three gates and 334 ps of data path.
- Hold in the shift mode at the stream inputs (-11.5 ps at SS, -6.3 ps at TT, -4.1 ps at FF), which the routed ECO
  did not see, since it repaired hold in the functional mode only.
- Output hold -2.7 ps at FF on 13 ``ofm_out_data`` outputs, which the ECO's ports step had read above its 5 ps
  margin, and functional hold -1.1 ps at FF on one internal path that the route step had read above it.
- Flat timing read the shift mode 26 ps worse than sign-off at SS. The eighth record put this down to the tile's
  clock insertion, measured there with a mean of 210.7 ps at SS. That figure came from a session that read the
  tile's functional SDC, whose BUFx4 driving cell on ``clk`` adds its own delay: the same script reproduces 210.7 ps
  that way, and gives 188.0 ps with the clock slew that the tile views take (below). The cause lay in the flat run
  itself, as measured below.

Changes
-------

- ``npu_ingress``: the port word is written every cycle into the slot that is free at the end of the cycle, and
  only the slot count takes the accept (row in runs/rtl-freeze.rst). The unit benches, the four-state reset run and
  ``make ci-bench-top`` (lock, design, bench 16 of 16, coverage) passed; the mutants stayed at 25 of 30 and 15 of 20
  with the same survivors.
- ``clock_insertion.tcl`` (``make tile-insertion``): the routed tile's register clock insertion at each corner, one
  corner a session, with the views' clock slew, written beside the routed views: mean 188.0 ps at SS (178.4 to
  198.0, 7,368 registers), 148.8 ps at TT, 126.1 ps at FF. The top's clock tree balances its registers to the tile
  pins plus the SS mean (``cts_after.tcl``), where it took the midpoint of the view's shortest and longest clock path
  (192.6 ps) before.
- ``route_eco.tcl``: a shift step that repairs hold at the stream inputs in the shift mode, with each port's maximum
  input delay raised until its setup slack there equals the functional one at SS that the ports step writes, so
  that the repair spends no more than that; hold repair in every step now keeps the 5 ps setup margin; the route
  ECO's hold margin is 8 ps; the ports step repairs the stream outputs' hold to 10 ps above the margin.
- ``route_eco.tcl``, final step (added after the sign-off run below): slew repair at every loaded corner, where a
  driver that is already the largest buffer gets a second one for half of its loads (or a repeater for all of them
  where they lie over 20 um away), then setup by sizing and pin swaps at SS, then hold, with the ports step's model
  of the forwarded clocks.
- ``shift_mode.tcl``: the shift mode's handling of ``test_mode`` (held at its loads, the clock gates' SE pins left
  free), shared by the clock tree ECO and the routed ECO.
- ``flat_timing.tcl``: see Flat timing.

Flow
----

.. code-block:: text

   cts_after: tile pins at 659.4 ps, tile insertion 188.0 ps (mean of 7368 registers), target 847.4 ps at SS
   cts_eco func slow after: clk_core -8.21 ps at SS (estimated; -58.65 ps in the eighth build)
   route_eco clock: stream registers 813.0 ps, core registers 863.0 ps, lock synchronizer 868.3 ps,
     stream_clk port buffer 804.1 ps at SS; 2 core and 2 AXI delay stages removed
   route_eco clock: stream_clk port buffer on clknet_0_clk_core_regs, 804.1 ps to 787.0 ps expected, against the
     stream registers' 813.0 ps at SS
   route_eco place: clk_core -2.69 ps before, +11.43 ps after (SS, extracted, torn nets unextracted)
   route_eco route: 77 hold buffers
   route_eco ports: 330 hold buffers; ofm_out_ready -20.25 ps at SS in this step's port model
   route_eco shift: maximum input delay of 131 stream inputs set to their functional setup slack at SS;
     shift-mode hold +21.5 ps at SS and +12.0 ps at FF before repair, 0 cells added
   route_eco final: net2651 of place2652 (BUFx16f_ASAP7_75t_L), 18.7 um from its loads' centroid: 41 of 82 loads
     moved to a second BUFx16f_ASAP7_75t_L at (90.6, 118.7)
   route_eco final: 28 cells resized for setup, 60 hold buffers; clk_core +0.76 ps at SS after its detailed route

The clock step's rule that the ``stream_clk`` port buffer goes no later than 2 ps after the stream registers' mean
left it on a net 26 ps before that mean: the nets of the core tree within the rule were that far apart after the
two delay stages came off. The stream inputs then needed more hold delay at FF (330 buffers in the ports step,
against 54 in the eighth build), and the shift step found nothing left to repair.

Sign-off before the final step
------------------------------

``signoff run signoff/npu_top.toml -D tile_views=build/npu_tile/views/routed -j 10 --record`` on the database of the
shift step: ``SIGNOFF FAIL npu_top: 25 passed; failed: slack, electrical, levels; open: mutants``.

.. code-block:: text

   fail slew/func/FF: 18 pins over; worst _21297_/A2 0.3342 ns (at most 0.32)
   fail setup/func/SS: -0.002882 ns, ofm_out_ready to u_egress.out_data[21]; 6 of 6851 endpoints miss
   fail output_hold/shift/SS: -0.010525 ns, scan_clk to stream_clk; 1 of 117 endpoints
   fail output_hold/shift/TT: -0.012112 ns
   fail output_hold/shift/FF: -0.016411 ns
   fail pending/hold/*: nothing fails under the pending row npu_top:slack:hold/*: remove the row
   fail levels: npu_tile: build/signoff/npu_tile/report.json says PASS, but changed since: rtl/npu_ingress.sv

The 18 slew misses were loads of one net, ``net2651``, driven by a BUFx16f (the largest buffer) with 82 loads,
14 ps over the 320 ps limit at FF alone; no ECO step judged slew at FF. The setup misses ran from ``ofm_out_ready``
through two hold buffers and a chain of six buffers into the egress's port register. The levels miss asks for the
tile's sign-off run again after any RTL change, since its run reads the whole RTL.

Sign-off of the final database
------------------------------

``signoff run signoff/npu_top.toml -D tile_views=build/npu_tile/views/routed -j 12 --record``, after the tile's own
whole run below, with the pending list rewritten from the run before:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   OPEN  slack        36 of 39 items passed
           fail output_hold/shift/SS: -0.010188 ns, scan_clk to stream_clk; 1 of 117 endpoints miss
           fail output_hold/shift/TT: -0.012188 ns
           fail output_hold/shift/FF: -0.015924 ns
   PASS  clocks       13 of 13 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           3 of 3 items passed
   SIGNOFF OPEN npu_top (not signed off): 27 passed; open: mutants, slack

Setup at SS and hold at every corner in both modes now pass. The closest setup paths at SS are ``ofm_out_ready``
into the egress's port register (+18.3 ps) and the ingress's injection registers into the row-0 tiles (+14.7 ps).
The one miss left is the ``stream_clk`` port in the shift mode: the forwarded scan clock's falling edge leaves the
port before the mean scan register's (reference ``u_ingress_ifm.inject_tag[24]``) by more than the early and late
derates allow. Its port buffer hangs on ``clknet_0_clk_core_regs``, 26 ps before the stream registers' mean at SS,
where the routed clock step's 2 ps bound on lateness left it; in the eighth build the buffer stood 1.5 ps after that
mean on the extracted wires before the clock step, and the check passed. Moved later, the port clock costs every
stream input as much setup at SS, and ``ofm_out_ready`` has 18.3 ps of it, against some 25 ps at SS that the
15.9 ps at FF would take (an estimate from the ratio of FF to SS delays on the clock path, not a run); so the port
buffer was not moved in this build.

A first whole run of this database, started while the tile's run was still writing its folder, counted the tiles at
0 mW ("the power of npu_pll, npu_tile is only what Liberty and power.macro_mw state"), so that its ``VDD`` drop read
0.475%. It was stopped, and the run above was made once the tile's run had ended.

``signoff run signoff/npu_tile.toml -j 3 --record`` on the unchanged tile, since its report must be newer than the
RTL for the top's levels check: ``SIGNOFF PASS npu_tile: 28 passed``, with every figure as before; then ``signoff run
signoff/npu_tile.toml --release -j 3``: ``SIGNOFF PASS npu_tile: 29 passed``, its record check comparing 20 of 20
figures with runs/signoff.csv.

============================== =============================== ===============================
figure                         run route-top-eighth            this run
============================== =============================== ===============================
setup, func SS                 -22.1 ps, 80 endpoints          passed (+14.7 ps; stream inputs
                                                               +18.3 ps)
hold, func                     -1.1 ps FF, 1 endpoint          passed
hold, shift                    -11.5 ps SS, -6.3 ps TT,        passed
                               -4.1 ps FF (stream inputs)
output hold, func              -2.7 ps FF (13 ofm outputs)     passed
output hold, shift             passed                          -10.2 ps SS, -12.2 ps TT,
                                                               -15.9 ps FF (``stream_clk``)
pins over the slew limit       none                            none (18 at FF before the final
                                                               step)
IR drop VDD / VSS / VDDPLL     1.735% / 1.373% / 0.475%        1.735% / 1.383% / 0.475%
                                                               (``make ir-report-top``)
top cells (vt-share)           18,825 (SLVT 10.8%)             18,128 (SLVT 12.7%)
============================== =============================== ===============================

Clocks (``make clock-report-top``): tile pins 568.7 to 603.1 ps at SS (34.4 ps skew, against 8.0 ps in the eighth
build) and 337.2 to 365.6 ps at FF; core port registers 802.3 to 830.4 ps at SS (mean 813.5 ps), AXI registers
844.1 to 852.2 ps. The column-1 tiles (``u_tile_r0c1``, ``u_tile_r1c1``) are clocked 22 to 34 ps before the
others; why was not traced in this session. The sign-off clocks check and flat timing between the tiles (setup
+65 ps at SS, hold +15 ps at FF) pass with it.

Flat timing
-----------

In the shift mode the flat run read the stream inputs 26 ps worse than sign-off at SS. The flat script printed the
reference register that the SDC's ``at_mean_arrival`` had chosen: ``u_reset_ctrl.gate_hold[2]``, an ungated
register 44 ps before the mean of all registers. The SDC was read while ``test_mode`` was held at its port, so that
the clock gates passed no edge and every register behind them, the tiles' among them, dropped out of the mean; the
script moved the constant to the gates' neighbours only after the SDC was read. With that order reversed, the
reference became a tile register at 899.0 ps, the mean of all 61,221 registers, which the tiles' 58,944 dominate,
while sign-off at the top, where the tiles are blocks, takes its reference among the top's registers alone
(``u_ingress_wgt.inject_data[83]`` in run route-top-eighth). The flat run now finds its reference as sign-off does, among the top's registers,
and holds ``test_mode`` at its loads before it reads the SDC. It gives ``test_mode`` no hold check in the shift mode,
where the SDC holds it at 1 and sign-off times no path from it. Rerun on the eighth build's databases:

============== ============================ ============================ ==============================
shift mode     flat, before                 flat, after                  sign-off (run route-top-eighth)
============== ============================ ============================ ==============================
hold at SS     -37 ps, 141 endpoints        -11 ps, 17 endpoints         -11.5 ps, 17 endpoints
hold at FF     -18 ps, 223 endpoints        -4 ps, 29 endpoints          -4.1 ps, 29 endpoints
============== ============================ ============================ ==============================

The self-test has a new case, ``top_reference``, whose SDC counts an output from ``at_mean_arrival``: the run must
name a register of the toy top as the reference. The script as it was before named the toy tile's ``first_stage``.

On the final database, ``make flat-timing FLAT_JOBS=2``:

.. code-block:: text

   mode   corner  check  wns_ns  tns_ns  failing  inside_tile  tile_to_tile  tile_to_top  top_to_tile  top_only
   func   SS      setup  0.018   0.000   0        0.024        0.065         0.068        0.024        0.018
   func   SS      hold   -0.000  -0.000  1        0.027        0.085         -0.000       0.149        0.008
   func   FF      hold   0.003   0.000   0        0.003        0.015         0.016        0.019        0.004
   shift  SS      setup  4.096   0.000   0        9.115        9.156         4.296        4.343        4.096
   shift  SS      hold   -0.010  -0.010  2        0.027        0.085         -0.000       0.149        -0.010
   shift  FF      hold   -0.016  -0.016  1        0.003        0.015         0.016        0.019        -0.016

The top's own paths now read as sign-off reads them: setup +18 ps at SS (sign-off's ``ofm_out_ready`` paths,
+18.3 ps) and the ``stream_clk`` output in the shift mode (-10 ps at SS, -16 ps at FF). From the top into a tile, flat
setup is +24 ps where sign-off on the tile view reads +14.7 ps: the view errs on the safe side there. One path from a tile's credit output into ``u_ingress_ifm.g_row[0].u_credits.credit_registered``
misses hold at SS by 0.27 ps flat, which the top's run on the tile view reads as met; at FF it passes. Flat timing
therefore still fails.

Project's checks
----------------

On the final database, as ``make signoff`` runs them after the sign-off runs: ``check-floorplan-top-final``,
``vt-share`` (tile 11.0%, top 12.7%, die 11.0% of 496,240 cells), ``check-keepout-top``, ``clock-report-top``,
``scan-shift-tile``, ``scan-shift-top`` (chains 8 and 9 of 1,123 flops each, the row chains of 7,368; each fails on
its broken copy), ``idle-power-tile`` (4.65%), ``idle-power-top`` (die 5.23%, 9.659 of 184.865 mW),
``ir-report-tile`` and ``ir-report-top`` (``VDD`` 10.93 mV, ``VSS`` 8.71 mV, ``VDDPLL`` 2.99 mV) passed;
``fourstate`` passed on the changed RTL. ``flat-timing`` failed, as above. Coverage ran inside both sign-off runs.
The tile's floorplan check was not run again, since the tile is unchanged.

``make handoff`` collected both levels' views, the top's written by ``make top-views`` from the final database, and
``make check-views`` passed at SS, TT and FF (``VIEWS PASS npu_top``, 340 ports, 6 arcs).

DRC drew 414 of the top's 2,070 windows and passed, with 539,998 markers in the 19 rules that the tool does not
judge. ``signoff run signoff/npu_top.toml ... -j 12 --only drc --seed 2`` drew 414 others and passed in 30 minutes,
with 539,110 markers in the 20 rules not judged. At most 828 of the 2,070 windows of this top have been checked; the
rest of the die has not. Power at sign-off 417.26 mW; setup +14.7 ps at SS, hold +7.9 ps at SS, +4.6 ps at TT and
+4.0 ps at FF in the functional mode; coverage 99.41% of lines and 98.78% of branches; mutants 25 of 30 and 15 of 20
(runs/signoff.csv).

Not done
--------

- A fresh ``make top-final`` at commit 3fa2230, which runs the final ECO step inside the recipe, and ``make signoff
  RELEASE=1`` from a clean clone.
- The ``stream_clk`` port in the shift mode: placing its port buffer on the array tap's branch would share the stream
  registers' clock path and give back most of the OCV, but the port must carry the ungated core clock. A tree whose
  register taps share their delay chain ahead of the gates would do the same; neither was built.
- Why the column-1 tiles' clock pins come 22 to 34 ps early.
