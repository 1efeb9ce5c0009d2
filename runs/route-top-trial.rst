Trial top on the tile's clock-tree views
========================================

This run took the top from synthesis to detailed routing (commit de959d2, flow variant ``trial``, 6 threads) while
the tile was routed, against the tile's views written from its clock tree database. It was run to find the top's
problems before its sign-off build, and was judged by ``signoff run --only`` with every group that needs no GDS
and no simulation (structure, crossings, placement, macros, grid, routing, antenna, corners, parasitics, slack,
clocks, electrical, sdc, constrained, exceptions). No GDS was written.

Flow
----

.. code-block:: text

   clock_eco: 0 registers moved to their tap's tree, 0 buffers removed
   cts_after: tile pins at 587.0 ps, tile insertion 142.0 ps, target 729.0 ps at SS
   repair_timing -hold ...  final | -53.854 | u_axi_regs.tile_mask[7]$_SDFFE_PN0P_/SI   (after the tree, 802 s)
   Total          7041589        301907            4.29%             0 /  0 /  0          (global route)
   [INFO DRT-0199]   Number of violations = 5415.  ... 859 ... 650 ... 10 ... 0.

The clock tree step cloned no tap buffer this time, so the clone removal (``clock_eco.tcl``) had nothing to do.
Hold repair after the tree stopped at -53.9 ps on scan paths from core registers into the AXI registers: with
both corners loaded, the register clock takes the slow corner's latency up to its gate at the fast corner too,
and the repair spent 13 minutes on it. After global routing the same repair reached +10.0 ps. Detailed routing
took 80 minutes on 6 threads and 15 GB, and ended with no violation. The top has 15,114 cells besides fill and
taps.

Sign-off, groups without GDS
----------------------------

.. code-block:: text

   FAIL  structure    1 of 6 items passed
   FAIL  crossings    3 of 5 items passed
   FAIL  electrical   6 of 13 items passed
           fail slew/func/SS: 2293 pins over; worst u_axi_regs.aw_word[7]$_DFFE_PP_/SE 67.35 ns (at most 0.32)
           fail port_buffers: 8 ports meet logic with no buffer or pad between: pll_cfg_en, pll_cfg_mult[0], ...
   FAIL  slack        32 of 39 items passed
           fail setup/func/SS: -0.018115 ns, ofm_out_ready to u_egress.out_data[11]$_DFFE_PP_/D; 118 of 6907 endpoints miss
           fail hold/func/SS: -0.031531 ns, u_ingress_ifm.ready$_SDFF_PN0_/QN to u_sequencer.state[3]$_DFF_P_/SI; 23 miss
           fail hold/shift/SS: -0.16176 ns, s_axi_wvalid to u_axi_regs.aw_full$_SDFF_PN0_/D; 238 of 6897 endpoints miss
   FAIL  grid         8 of 9 items passed
           fail pins: 662 supply pins are on no net of their kind
   FAIL  exceptions   2 of 3 items passed
   FAIL  clocks       10 of 13 items passed
           fail port_skew/func/SS/clk_core: 0.24583 ns (at most 0.04545), u_clock_root.u_lock_sync.sync_out$_DFF_PN0_/CLK
   PASS  placement, parasitics, corners, constrained, sdc, routing, macros; antenna N/A (the kit has no rules)
   SIGNOFF FAIL trial (not signed off): 7 passed

Causes and changes
------------------

============================================ ================================================ ===========
miss                                         cause                                            change
============================================ ================================================ ===========
slew on 2,271 SE pins (52 ns at SS)          the functional SDC held scan_en and test_mode    dc1bde1
                                             by case analysis in the flow too, so the port
                                             buffer and repair skipped their nets
8 loops and 8 fighting drivers (structure)   each scan return's tile net kept the port's      dc1bde1
                                             name when the port moved to the channel
                                             buffers; the written netlist joined them
662 supply pins on no net (grid)             the clock cells were held before any global      dc1bde1
                                             connection after the tree
hold -31.5 ps (func), setup -18.1 ps         extraction took 41 ps of hold and 28 ps of       dc1bde1
                                             setup from the flow's last estimate              (margins)
hold in shift mode, 213 of 238 endpoints     AXI inputs into D pins, which no edge captures   77f393d
                                             while scan enable is high
constant outputs, unread inputs, 4,260       the AXI responses, the ignored address bits and  77f393d
undriven tile pins (structure)               the tile inputs that no router reads (listed)
4 unlisted crossings, 1 entry matching none  the lock synchronizer's entry named an RTL net;  77f393d
                                             EN's clear and the chain inputs had no entry
port skew 246 ps on the lock synchronizer    it sat on the gate enables' tap                  3d1e70b
2 exceptions without reason                  the reason stood two lines above them            3d1e70b
8 PLL ports without buffer (electrical)      the ports feed the PLL straight up the keep-out  open
                                             corridor (pll_ports.tcl); no change yet
============================================ ================================================ ===========

The free scan enable and test mode and the wider margins of dc1bde1 were taken back in 936b343, after the second
build stopped on them (run route-top-second).

Not run
-------

GDS, drc, lvs, power, ir and the function and logic groups that simulate or prove (design, bench, coverage,
mutants, gatesim, size, equiv, rtl) were not run on this trial. The sign-off builds of the top have records of
their own.
