Top on the cloned-gate tile
===========================

The top is rebuilt for the 130.68 um tile of run route-tile-clones (commit 9f85918, with the bump lists of
the same commit): ``make top-final-place`` on the tile's clock tree views, then ``make top-final`` on its routed
views (12 threads). The die, tile origins and pins come from ``scripts/top_outline.py``: 647.496 x 281.52 um,
2.300:1, 182,283 um2, channels 10.008 um, west column 89.712 um. ``flow/npu_top/bumps.tcl`` on the top's
floorplan wrote 63 VDD and 64 VSS bumps (504 and 512 feed points) and the two VDDPLL bumps.

Placement
---------

On the placed top (commit 9f85918), ``scripts/check_floorplan.py --block npu_top --stage placed`` passed every
item: aspect 2.300, widest channel 10.008 um, eight tiles in R0, PLL origin (10, 10), no instance in the PLL
keep-out, the keep-out's placement blockage, and 85 to 100% of it blocked on M1 to M7; 10 scan chains with 2,246
of 2,246 scan flops. Placement ended at +17.0 ps of setup at SS.

Clock tree
----------

The routed tile's views give a mean register insertion of 223.5 ps at SS (release 1.0: 188.0 ps; run
route-top-gated-first: 301.5 ps). The top's registers are balanced to the tile pins plus that mean:

.. code-block:: text

   cts_after: tile pins at 638.9 ps, tile insertion 223.5 ps (mean of 7314 registers), target 862.4 ps at SS
   cts_after: core registers (220) from 295.7 to 856.0 ps at SS with 23 delay stages
   cts_after: array registers (1738) from 539.0 to 855.5 ps at SS with 13 delay stages
   cts_after: axi registers (256) from 284.0 to 856.8 ps at SS with 25 delay stages

The target is 105 ps earlier than on the gated tile of run route-top-gated-first (967.8 ps) and 50 ps later than
release 1.0's (about 812 ps). After the clock tree's four-run ECO, the functional mode at SS alone read
clk_core -7.65 ps, clk_axi +26.8 ps and clk_core_fwd +137.7 ps (the run with both corners loaded reads the
forwarded clocks with mixed corners, -321.6 ps, as in every earlier top build).

Routing
-------

After global and detailed routing, the routed ECO's clock step read, at SS in the functional mode:

=============== ============== ==============
clock group     setup at SS    hold at SS
=============== ============== ==============
clk_core        +28.8 ps       -44.6 ps
clk_axi         +42.6 ps       +39.6 ps
clk_core_fwd    +188.1 ps      -8.9 ps
clk_axi_fwd     +841.3 ps      +68.5 ps
=============== ============== ==============

Hold is repaired by the route step that follows, with both corners loaded.

(run route-top-gated-first, before its routed ECO: clk_core -8.0 ps, clk_core_fwd -283.7 ps, clk_axi -92.3 ps).

The routed ECO's route, ports and shift steps ran to their end. Its final step stopped in its slew repair
with ``[ERROR RSZ-3017] insertBufferBeforeLoad: Failed to insert buffer before load for load pin
'u_tile_r1c3/rst_n'``, after reading, before its repairs, setup at SS of -10.1 ps and hold at FF of +1.5 ps.
The slew repair splits a net whose driver has no larger size, and named the moved loads to ``insert_buffer``;
where every load moves, as on the one-load net into that tile's ``rst_n``, it now names only the net
(``route_eco.tcl``). That net is a held channel net (``channel_nets.tcl``), on which the resizer refused the
insertion in turn (RSZ-3003), so the net and its driver are released for it and the net and its new repeater
held again. The step then went on:

.. code-block:: text

   route_eco final: channel_tile_reset_n_7_c3_net of channel_tile_reset_n_7_c3 (BUFx16f_ASAP7_75t_L), 8.2 um from its loads' centroid: 1 of 1 loads moved to a second BUFx16f_ASAP7_75t_L at (511.8, 145.7) for u_tile_r1c3/rst_n
   route_eco final: 2 cells sized up or added for slew
   route_eco final: 35 of 89 hold buffers taken off paths under the setup margin at SS The final step and the recipe's later commands (fill, the flow's route and finish steps, GDS,
the final ECO) were run again by hand with the recipe's own arguments on the shift step's database, and the
build's stamp was written again for the changed script.

Sign-off
--------

``signoff run signoff/npu_top.toml -D tile_views=build/npu_tile/views/routed -j 14`` on the routed top (55 minutes,
started with only the mutants row in ``signoff/pending``) ended ``SIGNOFF FAIL npu_top (not signed off): 26 passed;
failed: lvs, electrical, record; open: mutants``. The record check compares with release 1.0's row, whose die,
core, power and wire length this build undercuts; the run was not recorded. DRC passed on the 377 of the die's
1,885 windows drawn. Mutants: 25 of 30 (83.3%, bar 85%) and 15 of 20 in control logic, the listed miss of release
1.0. Figures: 18,646 placed cells, 2,361 um2 of cells, die 182,283 um2, 338.39 mW for the whole block at SS
(release 1.0: 417.27 mW), top leakage 0.346 mW, IR drop 1.532%, clock slew 39.5 ps at TT, port skew 63.6 ps,
lines 99.41% and branches 98.78%. The checks:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       13 of 13 items passed
   PASS  ir           3 of 3 items passed
   PASS  routing, rtl, equiv, crossings, bench, gatesim, power, constrained, exceptions, sdc, coverage, grid, macros
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 7 pins over; worst scan_en_tree_1_133468/A 0.3824 ns (at most 0.32), u_tile_r1c2/psm_w_in_data[25] 0.06741 ns (at most 0.05)
         (TT and FF: scan_en_tree_1_133468/A alone, 0.367 and 0.3608 ns; the shift mode the same)
   FAIL  lvs          6 of 7 items passed
         fail shorts: 128 shorts: in_data[6016] to in_data[6017] to in_data[6018] to in_data[6019], ... and 123 more

The worst paths in the run's timing reports: functional setup +18.7 ps at SS, +129.9 ps at TT, +191.6 ps at FF;
functional hold +11.5 ps at SS, +5.1 ps at TT, +2.5 ps at FF; shift hold +21.3, +19.3 and +7.9 ps.

The LVS shorts come from the tile, not the top: ``in_data[6016]`` to ``[6019]`` join bits of
``u_tile_r0c1``'s ``act_w_out_data``, a constant output bus, to ``u_tile_r0c0``'s unread ``act_e_in_data``. The
tile's shared ties (``share_ties.tcl``) drive several bits of such a bus from one tie net, so the tile's layout
joins pins that the top's netlist keeps apart; the tile's own LVS compares against its own netlist, in which
they are one net, and passes. Each tile port bit needs its own tie; that change and the tile and top builds
after it were not made in this run. Both misses stand in ``signoff/pending``; with that list, ``signoff run ... --only electrical`` on the same top
gives ``open: electrical``. LVS was not run again with it.

Project checks on the routed top (run by hand on ``build/npu_top/final.odb`` and its netlist, since ``make``
would have rebuilt the top: the routed ECO script is a placement input, and it changed after placement):

- ``check_floorplan.py --stage routed``: 0 failed (aspect 2.300, channels 10.008 um).
- ``check_keepout.tcl``: KEEPOUT PASS.
- ``scripts/vt_share.py``: tile 8.2%, top 11.6% (2,160 of 18,646 cells), whole die 8.4% of 391,894 cells.
- ``make scan-shift-top``: scan shift passes on the top and fails on a broken chain.
- ``make clock-report-top``: tile pins 549.3 to 579.7 ps at SS (30.4 ps of skew) and 332.4 to 353.3 ps at FF;
  core port registers 779.8 to 806.1 ps at SS (mean 791.8 ps), AXI port registers 819.8 to 828.9 ps.
- ``make flat-timing``: FAIL. Its first run stopped in every session with ``parasitics annotate less than the
  netlist (tile 104, top 0 drivers)``: the 104 drivers are tie cells on the tiles' constant output ports that the
  top leaves open (13 a tile), whose nets reach no load. The check now passes over a driver whose timing-graph
  vertex has no fanout edge (``scripts/flat_timing.tcl``); ``make flat-timing-selftest`` still fails all 11 of its
  faulty cases, among them the tile net cut from the SPEF and the tile port net cut from it. The second run then
  stopped on unconstrained endpoints: 638 in the tiles in the functional mode (scan inputs such as
  ``u_tile_r0c3/g_pe[1].u_pe.psum_entry[0][19]$_DFFE_PP_/SI``) and 66,288 in the shift mode (66,280 in the
  tiles). The tiles' flops are now behind clock gates, and OpenSTA passes no rising edge through an ICG whose
  test enable is held at 1, as the shift mode holds ``scan_en``; sign-off times those registers itself. The
  flat check has no answer for the gated tile yet, so flat timing across both levels stays unmeasured in
  release 1.1.

Not run on this top: idle power, IR report per net, coverage as its own target, ``make top-views``, ``make
handoff``, ``make check-views``, and the sign-off run's ``--record``.
