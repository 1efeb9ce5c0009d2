Second routed tile, at RTL freeze
=================================

The routed tile of run route-tile-pes3-141 left four misses: setup -12.1 ps at SS from ``psm_w_in_tag`` into the
psum drain counter, output setup -4.4 ps on seven psm ports, 62.1 ps of clock slew at TT on one flop and an IR drop
of 1.53% and 1.55% against the tile's 1%. We made one change for each and rebuilt the tile from synthesis with
``make tile-views`` (8 threads, commits b092b3c and 642a7e5).

Changes
-------

- The psum drain counter took credit from a pop in the same cycle, and the psm router's ready follows its link
  inputs in that cycle. The read queue behind the drain counter now counts room from registers only and has four
  entries, so one read a cycle still goes out. The bench's workload keeps 89.6% of the MAC slots busy, as before.
- The M5 and M6 straps stand 2.7 um apart instead of 5.4 um. At 5.4 um the eight M4 supply pins of each weight SRAM
  met three M5 straps and one M6 strap of each net.
- The SRAMs' clock pins had joined the leaf net nearest to them. A psum bank's two pins pulled one leaf net 25 um
  across, and a flop on it saw 62.1 ps of slew. Each SRAM now has a leaf buffer of its own, driven from the net that
  feeds the nearest leaf buffer, so it is clocked one leaf stage down like the flops.
- Setup is repaired with 10 ps of margin, for the seven outputs that missed by up to 4.4 ps.

Flow
----

.. code-block:: text

   cts_after: 9 of 9 SRAM clock pins on 7 leaf buffers of their own
   worst slack max 9.68
   worst slack min 9.47
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M5              443947         20328            4.58%             0 /  0 /  0
   M6              280565         37914           13.51%             0 /  0 /  0
   Total          2211138        592649           26.80%             0 /  0 /  0
   [INFO FLW-0009] Clock clk_core slack 7.129
   [INFO DRT-0199]   Number of violations = 22138.
   [INFO DRT-0199]   Number of violations = 0.

Detailed routing took 90 minutes and 21 GB, against 63 minutes before: the denser straps put more via stacks on M3
and M4, and the router started from 22,138 violations instead of 19,917. Its first attempt was killed by the kernel
at 80% for memory, while an OpenSTA session of 9.6 GB ran beside it, and was started again from the global route.
The flow's final report gives -0.17 ps at SS (was -11.25 ps).

============================== =================== ===================
figure                         route-tile-pes3-141 this run
============================== =================== ===================
setup at SS, sign-off          -12.1 ps            +0.4 ps
hold, sign-off                 +4.6 ps (FF)        +3.5 ps
output setup at SS             -4.4 ps             met
clock pin slew at TT           62.1 ps             under 60 ps
IR drop VDD / VSS              1.53% / 1.55%       0.675% / 0.670%
power on the workload          50.7 mW             50.9 mW
router violations              0                   0
overflow                       0                   0
cell area (sign-off)                               7,752 um2
utilization                    52%                 52%
wire length                    346,878 um          349,773 um
============================== =================== ===================

Sign-off
--------

The first whole run of ``signoff run signoff/npu_tile.toml`` (4 jobs, 49 minutes) passed 23 groups, among them
slack, clocks, ir, electrical, routing, power, lvs, drc, equiv, crossings, gatesim, coverage and mutants. It failed on
four items that were not misses of the layout:

- slack, clocks and ir failed on their pending rows, since nothing failed under them any more. The rows were removed.
- structure found 656 constant outputs and 657 unread inputs on the mesh ports that no router builds, and on
  ``test_mode``, which the tile does not use. They are listed under ``[[allow]]``, and ``--only structure`` then
  passed (7 of 7).
- record asked for a recorded run: runs/signoff.csv had no row for the tile yet.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2803 s
           note: the deck ran on 45 of the die's 225 windows; --seed draws others
           note: 24901 markers lie in 15 rules that stock blocks break too, and are not judged
   figures: ... synth_cells=58882 die_area_um2=20017 core_area_um2=19410 cell_area_um2=7752.5 wire_length_um=3.4977e+05
   power_mw=50.949 period_ns=0.909 setup_slack_ns=0.000424 hold_slack_ns=0.003482

The IR figures come from the project's ``scripts/ir_report.py`` on that run's ir folder, and equal the tool's:

.. code-block:: text

   PASS VDD: 4.25 mV, 0.675% of 0.63 V (at most 1%), at g_pe[1].u_pe/u_weights.u_weight_memory.g_64x28.u_macro
   PASS VSS: 4.22 mV, 0.670% of 0.63 V (at most 1%), at g_pe[1].u_pe/u_weights.u_weight_memory.g_64x28.u_macro

The recorded run
----------------

With the pending rows removed and the ports listed, ``signoff run signoff/npu_tile.toml --record`` (4 jobs, 50
minutes) gave ``SIGNOFF PASS npu_tile: 27 passed``, with frozen, antenna, rebuilt, levels, goals, faults and record
not applicable, and wrote the tile's figures to runs/signoff.csv.

============ ============ ============
mode, corner setup (ps)   hold (ps)
============ ============ ============
func SS      +0.4         +28.4
func TT      +48.7        +13.5
func FF      +75.8        +3.5
shift SS     +2273.4      +28.4
shift FF     +2348.8      +3.5
============ ============ ============

Clock latency 211 ps, skew 19.9 ps, worst clock pin slew 24.8 ps at TT, port register skew 10.6 ps.

Setup passes by 0.4 ps at SS, which leaves nothing for the flat timing's view of the tile. Power and drop rest on
typical-only SRAM views and the stated macro power, so they are estimates.

.. image:: img/route-tile-141-b.png

Not run
-------

The DRC deck ran on 45 of the 225 windows that the tool draws by default; the others were not run.
