Tile with cloned clock gates
============================

The routed tile of run route-tile-gated missed the clock slew at TT (230.9 ps against 60 ps on 5,137 of
7,314 clock pins), because each of its 168 clock gates drove up to 80 um of clock wire with no buffer, and
the slew on ``scan_en`` at FF (0.3457 ns against 0.32 ns on 71 pins). It also missed the 48,000-cell target by
390 cells and the floorplan check's 52.5% utilization, and its register clock insertion (325.8 ps at SS
against 210.7 ps in release 1.0) kept the top from closing. This run record covers the builds that answer
those four misses. The machine of the earlier runs was replaced, so every build here starts from synthesis
(``make tile-synth``, 3 minutes at 8 threads, the same netlist as before: 7,830 um2 of chip area in Yosys).
The first two builds ran from the working tree with the settings described below; commit 980c427 holds the
third build's, and commit 9f85918 its final ECO.

Changes
-------

- Outline: the first two builds shrank the core from 130.41 to 129.33 um (die 131.49 um square), which held
  the third gated build's 6,563 um2 of cells and 2,230 um2 of SRAMs at 53.0%. The second build came out of
  global routing with 8,859 um2 (53.0% of that core) but its clock tree had been 200 um2 lighter, so the third
  build shrank it again to 128.52 um (die 130.68 um square, 8,760 um2 at 53.0%). The top's outline follows from
  ``scripts/top_outline.py --write``: 647.496 x 281.52 um, 2.300:1, 182,283 um2.
- Clock gate clones (``flow/npu_tile/gate_clones.tcl``, after global placement, before the scan chains are
  stitched): each gate's flops are split by place into parts of at most 32 flops within 40 um (half
  perimeter), each part on a gate of its own with the gate's clock, enable and test enable.
- Gate sizing (``cts_before.tcl``): each gate takes the smallest of ICGx2, x3, x4, x5 and x8DC whose output
  slew at SS on the placement estimate stays within the bound; gates with trees of their own are gone.
- Scan enable (``scan_enable.tcl``, in ``cts_after.tcl``): a net of the scan enable tree whose slowest load
  reads over 140 ps on the placement estimate is split in two by place, with a copy of its driver.
- Hold repair after the clock tree may use the kit's delay cells HB1xp67 to HB4xp67, which the platform's
  don't-use list bars with every other xp cell.

First build: gates halved by place
----------------------------------

The first build split a gate's flops at the median of the longer axis until each part fitted, which gave
401 clones of 151 gates (569 gates). The sizing step measured each gate's slew with the clock net still
unbuffered, whose 5 ns slew at the gates' clock pins swamped their own, so every gate became ICGx8DC (worst
reading 132.0 ps). The clock tree put the 569 gates on five levels of BUFx24 with two to four gates a leaf,
207 ps at SS from the clock pin to a gate:

.. code-block:: text

   clk (in)                    31.2 ps
   clkbuf_0_clk                43.1
   clkbuf_2_0_0_clk            37.6
   clkbuf_3_1_0_clk            38.7
   clkbuf_4_3__f_clk           39.8
   clkbuf_leaf_13_clk          48.5    four loads
   clkdly_17 (balance stage)   35.5
   clkgate_clone_307/GCLK      35.9    ICGx8DC, six flops

The balance step then put 600 delay stages on 592 of the 632 leaves, since the target was the latest leaf
(273.8 ps) and most gates lay between 216.6 and 269.0 ps. Hold repair after the tree, with the delay cells
allowed, found 1,835 endpoints and inserted 486 cells (2,162 buffers in run route-tile-gated). At global
routing:

=================================== ============================
cells (no taps or fillers)          46,471
  clock gates                       569
  delay cells (HB)                  868
setup at SS                         -8.82 ps, TNS -26.0 ps
hold at FF                          +8.71 ps (margin 10 ps)
register clock arrival at SS        mean 281.4 ps, 176.0 to 306.9 ps (SRAMs the earliest)
worst clock pin slew, slow corner   78.1 ps (32 flops on an ICGx8DC, 32 um)
scan enable, worst load             249.0 ps at SS
=================================== ============================

These figures are the flow's own readings in an OpenROAD session with both of the flow's corners loaded and
the global-route parasitics; the same database read in a session with the SS Liberty alone gave at most
31.1 ps of clock slew and 69.4 ps on the scan enables, so the two sessions disagree, and the sign-off run
decides. The build was not routed further: the gate sizing and the tree were changed first.

Second build: fewer gates, sized on their own slew, a shallower tree
---------------------------------------------------------------------

Three changes went in from the first build's readings:

- Clones are found by k-means (``clone_split``): k starts at the count that 32 flops a gate need and grows
  until every part keeps to both bounds. On the same placement this gave 495 gates where halving gave 569.
  Tighter bounds would have cost more gates: 24 flops within 40 um gave 564, 24 within 32 um 674.
- While the gates are sized, each gate's clock pin is given 20 ps of slew (``set_assigned_transition``), about
  what a leaf of the tree delivers. With that, the sizes spread: 90 ICGx2, 149 ICGx3, 67 ICGx4, 5 ICGx5 and
  185 ICGx8DC on 496 gates (328 clones), worst estimate 31.5 ps at SS against the bound of 25 ps, which only
  the largest gate can keep for the largest parts. On a sample of twelve gates the estimate at SS read, with
  ICGx2, ICGx5 and ICGx8DC in turn: 15.5, 13.6 and 8.6 ps for three flops; 102.4, 48.3 and 29.9 ps for 30.
- The tree builder clusters the gates, its macro sinks, 16 to a leaf within 40 um (``CTS_ARGS``,
  ``-macro_clustering_size 16 -macro_clustering_max_diameter 40``) in place of its default of four: the
  gates' tree went from 171 buffers to 39.

Before the balance step the gated registers read a mean of 236.5 ps at SS (205.7 to 264.5 ps), the ungated
238.4 ps. The balance step, with one stage delay measured as the mean of the first stages (11.6 ps), then put
1,246 stages on 518 leaves and overshot to 295 ps; sized from each leaf's own first stage it overshot to
377.8 ps, since one stage moves its neighbours' arrivals as well. Both were stopped at the clock tree. The
step now adds one stage a round on every leaf still more than 8 ps short of the target and measures again
(four rounds), and the target is the 80th percentile of the register leaves (249.2 ps) instead of the latest:

.. code-block:: text

   cts_after: 560 leaves, target 249.2 ps (the 80th percentile of register leaves), 578 delay buffers on 395 leaves, mean stage 13.1 ps, 7 early buffers that drive tree buffers left alone, 4 rounds
   cts_after: after balance ungated: 740 pins, mean 247.4, 226.2 to 265.4 ps at SS
   cts_after: after balance gated: 6574 pins behind 496 gates, mean 251.7, 240.0 to 273.6 ps at SS
   [INFO RSZ-0046] Found 2021 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1048 hold buffers.
   worst slack max 7.20
   worst slack min 9.76
   Design area 8660 um^2 52% utilization.

The scan enable split added 114 buffers (worst load 139.8 ps on the estimate).

At global routing the second build read (same session as the first build's table):

=================================== ============================
cells (no taps or fillers)          46,552
  clock gates                       496
  delay cells (HB)                  1,048
setup at SS                         +8.81 ps
hold at FF                          +10.04 ps
register clock arrival at SS        mean 255.8 ps, 126.1 to 278.6 ps
worst clock pin slew, slow corner   86.6 ps (six flops on an ICGx2 over 33 um)
scan enable, worst load             279.4 ps at SS
cells, taps and SRAMs               8,859 um2, 53.0% of the 129.33 um core
=================================== ============================

The worst clock pins all sat behind small gates (five to eight flops over 27 to 38 um) that the sizing had
left at ICGx2 or ICGx3, since their clock input had been given 20 ps where the tree's leaves delivered 47 to
54 ps at SS. ``make tile-views`` (8 threads) routed this build with no violations, and
``signoff run signoff/npu_tile.toml --only clocks,electrical,slack -j 4`` on it gave:

.. code-block:: text

   FAIL  clocks       10 of 12 items passed, 813 s        (the two that failed are pending rows with nothing left under them)
   FAIL  electrical   13 of 14 items passed, 148 s        (the same)
   FAIL  slack        35 of 37 items passed, 148 s
         fail setup/func/SS: -0.004835 ns, act_w_in_tag[7] to u_router_act.g_input[3].g_fifo.u_fifo.count[1]$_SDFF_PN0_/D; 1 of 15540 endpoints

   clock_slew_ps 58.634 (at most 60)   port_skew_ns 0.0209   clock_latency_ns 0.2402 (SS)
   hold_slack_func_FF_ns 0.000139      hold_slack_func_TT_ns 0.005539

So the clones brought the clock slew from 230.9 to 58.6 ps at TT and the port skew from 52.1 to 20.9 ps, and
the scan enable split cleared the slew on ``scan_en``. The one setup miss is an input port path, which the
final ECO had skipped: it took a path's data cells to start at a register's output. The flow read it at
-0.89 ps after that ECO, 3.9 ps better than sign-off. The ECO now takes an input path's cells from its port
(``final_eco.tcl``).

Third build, commit 9f85918
------------------------------------------------------------

The third build took the 128.52 um core and gave each gate's clock input 50 ps while it was sized. It ran
from the floorplan in a build folder of its own (``make tile-views`` at 6 threads), beside the second build's
detailed routing; the final ECO's change for input paths went in before its final step ran. Placement cloned
351 gates (519 in all); the sizes came out 56 ICGx2, 134 ICGx3, 123 ICGx4, 23 ICGx5 and 183 ICGx8DC. The
balance step put 755 stages on 414 of 580 leaves in seven rounds, to a target of 263.0 ps, and hold repair
after the tree inserted 971 cells for 1,915 endpoints (setup +5.62 ps, hold +9.08 ps at the margins). At
global routing: setup +3.00 ps, hold +8.78 ps, 46,663 cells, worst clock pin 71.0 ps at SS, scan enable
219.2 ps at SS, 8,867 um2. Detailed routing took 48 minutes and ended with no violations. The final ECO read
-18.75 ps at SS before it and -3.73 ps after it, with 62 cells on setup paths and 3 on slew swapped to SLVT.

``signoff run signoff/npu_tile.toml -j 8`` on this build passed every check but ``record`` (its figures
differ from release 1.0's and the earlier build's rows) and the five pending rows of the tile, under which
nothing failed any more:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed     fail pending/slew/*: nothing fails under the pending row
   FAIL  slack        36 of 38 items passed     fail pending/setup/func/SS and pending/hold/*/FF: the same
   FAIL  clocks       10 of 12 items passed     fail pending/slew/* and pending/port_skew/func/SS/clk_core: the same
   FAIL  record       17 of 20 items passed     core_area_um2, die_area_um2, timed_endpoints
   SIGNOFF FAIL npu_tile (not signed off): 25 passed; failed: slack, clocks, electrical, record

   placed_cells 46656        cell_area_um2 6576.5     die_area_um2 17077.3 (130.68 um square)
   utilisation_pct 53.68     power_mw 41.134          leakage_power_mw 1.4667     clock_power_mw 4.195
   setup_slack_func_SS_ns 0.000088                    hold_slack_func_FF_ns 0.005108
   clock_slew_ps 51.92       port_skew_ns 0.01923     clock_latency_ns 0.2488 (SS)
   bench_mac_util_pct 89.6   mutants 96.7% and 95.0%  lines 99.66%, branches 99.62%
   ir_drop_pct 0.673         drc_violations 0 (windows drawn)

The flow's reading after its final ECO (-3.73 ps) was 3.8 ps worse than sign-off's (+0.09 ps); on the second
build it had been 3.9 ps better. Setup at sign-off is met with no margin. ``make check-floorplan-tile-final``
passed: 53.7% (cells 6,638 um2, macros 2,230 um2, core 16,517 um2). The routed tile's mean register insertion,
from its views (``make tile-insertion``), is 223.5 ps at SS, 172.2 ps at TT and 142.8 ps at FF (release 1.0:
188.0 ps at SS; run route-tile-gated: 301.5 ps).

The routed tile by kind (``make tile-census`` on the third build; the flat netlist keeps module names on its
registers only, so the census has no split by module):

=============================== =============== =============== ===============
routed tile                     release 1.0     route-tile-gated this build
=============================== =============== =============== ===============
placed cells                    59,764          48,390          46,656
  logic                         39,714          28,963          28,986
  buffers and inverters         8,701           7,865           7,766
  flops                         7,368           7,314           7,314
  hold cells                    2,685           3,202           1,048
  clock (gates, tree, stages)   491             886             1,382
  ties                          805             160             160
=============================== =============== =============== ===============

.. image:: img/route-tile-clones.png

The routed tile of the third build (``make tile-image TILE_IMAGE=final``), 130.68 um square.

With the five tile rows taken out of ``signoff/pending``, ``signoff run signoff/npu_tile.toml --record -j 3``
(34 minutes, beside the top's build) gave ``SIGNOFF PASS npu_tile: 28 passed`` with the figures above, and
wrote them to ``runs/signoff.csv``.
