First routed top and whole sign-off at both levels
==================================================

We rebuilt the tile from a clean build and took the top from synthesis to GDS against the routed tile's views,
then ran ``signoff`` whole at both levels and the project's own checks on the routed databases.

Tile
----

``make tile-views`` (8 threads, commit 55ec1a5, whose tile inputs equal those of 642a7e5) rebuilt the tile that
run route-tile-pes3-141-b signed off. It repeated that run exactly: the clock tree step reported ``worst slack max
9.68`` and ``min 9.47`` again, and detailed routing started from the same 22,138 violations and ended with none
(59 minutes this time). The whole run ``signoff run signoff/npu_tile.toml -j 4`` gave ``SIGNOFF PASS npu_tile: 28
passed``, with frozen, antenna, rebuilt, levels, goals and faults not applicable, and its record check found every
figure within 2% of runs/signoff.csv.

Top build
---------

The build followed the ``top-final`` recipe of commit f42c0a0. Synthesis, floorplan and placement are those of run
route-top-trial, which used the same settings (6 threads) and the tile's clock-tree views, equal byte for byte to
those that ``top-tile-abstract TILE_STAGE=4_cts`` writes. The clock tree, routing and finishing then ran on the
routed tile's views at 12 threads, with the 10 ps setup and hold margins of that commit.

.. code-block:: text

   cts_after: tile pins at 593.2 ps, tile insertion 191.2 ps, target 784.4 ps at SS
   cts_after: array registers (1890) from 573.8 to 793.6 ps at SS with 9 delay stages
   clock slow: array registers mean 796.4 ps, 716.3 to 888.8 ps
   Total          7041589        303464            4.31%             0 /  0 /  0          (global route)
   repair_timing -hold ...  final | -10.616 | u_egress.out_data[1]$_DFFE_PP_/D           (after global route)
   [INFO DRT-0199]   Number of violations = 5267. ... 837 ... 662 ... 19 ... 1 ... 1 ... 0.

The clock tree step took 25 minutes, global routing 14 and detailed routing 48 (12 threads, 15.6 GB). The top has
15,443 cells besides fill, taps and macros, 3,522 of them repair buffers.

The written netlist of this build joined each scan return's tile net to its ``scan_out`` port, since the tile's
net kept the port's name after the port moved to the channel buffers, and 339 held cells, clock tree cells among them, had no supply
connection. A first sign-off run stopped its power and ir checks on that netlist (``Wire inputs its own output``)
and failed structure, equiv and grid. ``flow/npu_top/final_eco.tcl`` (commit 59ba6e5) then renamed the eight nets
and connected the held cells, with no change of geometry, and wrote the database, netlist and parasitics again.
Since dc1bde1 the flow renames those nets and connects the clock cells after the tree, and since 936b343 the
recipe runs the ECO as its last step.

Sign-off
--------

``signoff run signoff/npu_top.toml -D tile_views=build/npu_tile/views/routed -j 12 --record`` on the database after
the ECO, with the settings of commit af0adfe. A first whole run at 4 jobs, with the shift SDC's hold exception of
77f393d still in, was stopped after 55 minutes when its drc had drawn 71 of 434 windows; sign-off had refused that
exception (constrained, port_hold: 192 ports timed for setup with hold cut), which af0adfe takes out again.

.. code-block:: text

   FAIL  electrical   6 of 13 items passed
           fail slew/func/SS: 2293 pins over; worst u_axi_regs.aw_word[7]$_DFFE_PP_/SE 67.75 ns (at most 0.32)
           fail port_buffers: 8 ports meet logic with no buffer or pad between: pll_cfg_en, pll_cfg_mult[0], ...
   FAIL  slack        32 of 39 items passed
           fail setup/func/SS: -0.019914 ns, ofm_out_ready to u_egress.queue_data[95]$_DFFE_PP_/D; 108 of 6907 endpoints miss
           fail hold/func/SS: -0.035636 ns, u_ingress_ifm.ready$_SDFF_PN0_/QN to u_sequencer.state[3]$_DFF_P_/SI; 22 miss
           fail hold/shift/SS: -0.14706 ns, s_axi_wvalid to u_axi_regs.aw_full$_SDFF_PN0_/D; 236 of 6897 endpoints miss
   FAIL  clocks       10 of 13 items passed
           fail port_skew/func/SS/clk_core: 0.29326 ns (at most 0.04545), u_clock_root.u_lock_sync.sync_out$_DFF_PN0_/CLK
   FAIL  ir           2 of 3 items passed
           fail drop/VSS: 2.054 % (at most 2), 12.9 mV at u_tile_r0c3 (621.444, 75.483)
   PASS  lock, size, structure, design, parasitics, corners, equiv, grid, constrained, exceptions, sdc, power,
         crossings, placement, bench, coverage, macros, routing, gatesim, lvs, rtl
   FAIL  drc          3 of 4 items passed, 4199 s
           fail rule/V7.S.1-2-3: 238 of 'Min. spacing between V7 : 45nm' at (61.90, 36.13) in npu_top, ...
           note: the deck ran on 434 of the die's 2170 windows; --seed draws others
   PASS  levels, goals, mutants (26 of 30 and 14 of 20 caught, the control set at its bar)
   figures: ... synth_cells=12188 die_area_um2=2.1134e+05 core_area_um2=2.0158e+05 cell_area_um2=2052.3
   wire_length_um=1.745e+05 power_mw=416.64 setup_slack_ns=-0.019914 hold_slack_ns=-0.14706
   SIGNOFF FAIL npu_top (not signed off): 24 passed; failed: ir, drc, slack, clocks, electrical

=================================== ========================================================================
miss                                cause and the change made for it
=================================== ========================================================================
slew on 2,271 scan enables          the functional SDC held scan_en by case analysis in the flow too, so its
                                    port net was never buffered; free in the flow since dc1bde1
setup -19.9 ps, hold -35.6 ps       extraction took more than the flow's 10 ps margins; 30 and 45 ps since
(func)                              dc1bde1
port skew 293 ps                    the lock synchronizer sat on the gate enables' tap; on the core tap since
                                    3d1e70b
hold -147 ps in shift mode (236     the AXI inputs against the scan clock's mean arrival, and scan_in[9]
endpoints)                          into the top's first scan flop: the flow repairs hold with the
                                    functional SDC only, which cuts hold through the scan ports; open
8 PLL ports without buffer          the ports feed the PLL straight up the keep-out's corridor; open
VSS drop 2.054%                     at tile r0c3, 0.054 points over the top's 2%; open
238 V7 spacing markers (drc)        all at two spots, (54, 36.5) and (62, 36.5) um, the ends of the PLL's M8
                                    VSS strap that pdn_keepout.tcl carries east across the keep-out edge,
                                    where its copied via meets the grid's own; open
=================================== ========================================================================

The run took 71 minutes at 12 jobs; drc drew its 434 windows in the last 52 of them. It wrote the top's figures to runs/signoff.csv. Its
mutant survivors (4 of 30, and 6 of 20 in control logic) are listed in the run's output; the control set passes
exactly at its 70% bar, as at RTL freeze.

Project checks
--------------

Each target ran on the routed databases after the ECO, with ``-o`` on the layout files so that make did not
rebuild them.

=============================== ======= ======================================================================
target                          result  figures
=============================== ======= ======================================================================
check-floorplan-top-final       PASS    aspect 2.300, widest channel 10.008 um, keep-out clean and blocked,
                                        10 chains, 2,269 of 2,269 top scan flops on a chain
check-floorplan-tile-final      PASS    7,368 of 7,368 scan flops on a chain, no chain ends on a synchronizer
vt-share                        PASS    SLVT tile 10.8%, top 8.8%, whole die 10.8% of 495,427 cells
check-keepout-top               PASS    no cell and no foreign signal wire in the PLL keep-out
clock-report-top                PASS    tile pins 486.4 to 519.4 ps at SS, 307.1 to 336.0 ps at FF; core port
                                        registers 425.6 to 775.6 ps at SS (mean 706.9); AXI port registers
                                        795.5 to 802.5 ps
clock-report-selftest           PASS    fails on a copy whose tile r0c0 has no clock
scan-shift-tile, scan-shift-top PASS    every chain shifts; each fails on its broken copy (82 mismatches at
                                        the top)
fourstate                       PASS    fails on a forced unknown
idle-power-tile, idle-power-top PASS    tile 4.66% (1.033 of 22.19 mW), die 5.14% (9.463 of 184.16 mW)
ir-report-tile                  PASS    VDD 0.675%, VSS 0.670% (tile 1%)
ir-report-top                   FAIL    VDD 1.621%, VSS 2.054%, VDDPLL 0.475% (top 2%)
flat-timing                     FAIL    func SS: setup -19 ps on 24 paths from the top into tile r1c0's
                                        activation router, hold -36 ps on the top's own paths; func FF: hold
                                        -15 ps; inside the tiles setup +23 ps, hold +28 ps (SS), +3 ps (FF).
                                        Shift mode: setup +4.24 ns, hold -109 ps (SS, 156 endpoints) and
                                        -65 ps (FF) on the top's own paths, +28 and +3 ps inside the tiles
coverage-tile, coverage-top     PASS    in the whole runs: coverage 3 of 3 at both levels
=============================== ======= ======================================================================

Four of these targets failed on their first run on a routed top for faults of their own, which were fixed
before the figures above: ``check-floorplan-*-final`` made no folder for its dump, the clock report took tie cells
named after a tile for tiles and called ``all_fanout``, which this OpenROAD lacks, ``scan-shift-top`` did not link
its hierarchical Verilator bench, and flat timing counted unread input ports as unannotated and passed a port where
``get_nets`` takes none. In shift mode it now takes test mode and the two resets as launched by the scan clock,
as the functional SDC does for the resets, since the shift SDC bounds them by a maximum delay alone and the
clock gates' SE pins and the synchronizers' first stages otherwise read as unconstrained endpoints. The flat
timing self-test still passes its 2 good cases and fails its 11 faulty ones; it has no shift-mode case.

Flat timing finds what the top's own run cannot: the paths into tile r1c0's activation router end 19 ps late at
SS, while the tile's Liberty view gives the top slack on them.

.. image:: img/route-top-first.png

Not run
-------

The DRC deck ran on 434 of the top's 2,170 windows and on 45 of the tile's 225; the others were not drawn. The
current flow (commit 936b343 and later) has not completed a build: it keeps three changes of the second build
on top of the first build's settings (run route-top-second). ``make signoff`` was not run from a clean checkout
in one piece; its steps ran as described above, partly by hand with the recipe's commands.
