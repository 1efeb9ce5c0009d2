Top clock tree and first global routes
======================================

These runs took the top's placement of commit 5313604 (run place-top-scan) through the new clock tree step and
into global routing, against the routed tile's views of run route-tile-pes3-141. They were trial runs in flow
variants of their own, at 4 threads, to settle the clock tree and the routing of the top before its sign-off build.

Clock tree
----------

``flow/npu_top/cts_before.tcl`` feeds the two clock gates straight from the root mux and the eight tile clock pins
straight from the array gate, through a trunk and an H-tree of 19 buffers placed by script: five trunk stages over
387 um (north in the west column, east along the channel between the rows), the centre, two branch points and four
column points in that channel, and a leaf buffer beside each tile's clock pin. The top's registers hang on taps of
their own, and the tree builder builds only those taps and the register clock. ``cts_after.tcl`` then delays each tap
by a chain of buffers until its registers' mean arrival meets the tile pins plus the tile's own insertion, the
midpoint of the ``min_clock_tree_path`` and ``max_clock_tree_path`` of the tile's slow view (204.3 ps).

.. code-block:: text

   cts_before: H-tree of 19 buffers, trunk 387 um in 5 stages
   cts_after: tile pins at 561.5 ps, tile insertion 204.3 ps, target 765.8 ps at SS
   cts_after: core registers (220) from 194.2 to 776.4 ps at SS with 24 delay stages
   cts_after: array registers (1883) from 413.2 to 753.9 ps at SS with 14 delay stages
   cts_after: axi registers (254) from 215.5 to 758.7 ps at SS with 24 delay stages
   cts_after: root registers (4) from 85.4 to 402.6 ps at SS with 13 delay stages

========================= ===================== =====================
group (placement RC)      SS mean, spread (ps)  FF mean, spread (ps)
========================= ===================== =====================
tile clock pins           549.5 to 573.5        356.0 to 378.1
core registers            791.0, 756 to 800     465.7, 443 to 474
array registers           759.9, 703 to 777     456.7, 415 to 474
register clock (clk_axi)  771.5, 769 to 774     481.4, 479 to 484
root registers            408.3                 231.7
========================= ===================== =====================

At FF the tiles' registers sit at about 367 + 145 = 512 ps (the fast view's insertion midpoint), so the taps arrive
30 to 55 ps early there; hold repair covers that.

Three problems were found and fixed on the way:

- With every top register on a delayed tap, the array gate's enable register was clocked 600 ps after its gate and
  missed setup by 41 ps. With the root's registers beside the gates instead, the enable's own input missed by 95 ps,
  and shifting from those registers into the chains needed 648 ps of hold delay. The root's registers now have a tap
  delayed half as much, and the two gate enables stay out of the scan chains (test mode holds both gates open).
- With both corners loaded, the forwarded register clock takes the slow latency at FF too, and hold at the AXI
  outputs read 360 ps short, so repair spent 196 buffers on it. Sign-off times one corner at a time; the flow leaves
  those outputs out of hold repair only.
- The buffers of ``stream_clk`` and ``s_axi_aclk`` made the tree builder skip their nets (CTS-0105). They leave the
  nets before the tree and join the nearest leaf after it.

Global routing
--------------

The first global route of the top ran extra iterations for 20 minutes without clearing its overflow and was stopped.
A route with two congestion iterations and ``-allow_congestion`` showed where:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1364325         76865            5.63%             3 /  0 / 8544
   M5             1212026       1049156           86.56%             0 /  9 / 942238
   Total          7043294       1476711           20.97%            23 / 18 / 1037399

The guides put 336,000 um2 on M5, in pieces of 177 um2 on the mesh link nets. Each of those ran from a row-0 tile's
south edge at y = 5 um to a row-1 tile's north edge at y = 298 um, across both tiles. The RTL linked row 0's south
ports to row 1's north ports as if row 0 were the northern row, but no router builds a north or south port, so these
links only carried constants. The top now ties every north and south input low and links no rows (commit 7699b83).

The same report showed about 30 nets crossing tiles in straight lines: test_mode, scan_en, the six far tiles' resets
and the eight scan returns, which leave column 3 on its east edge. Repair had buffered them on straight lines through
the tiles, where no horizontal layer is free. ``flow/npu_top/channel_nets.tcl`` now gives each of them held buffers
along the channel between the rows, and places each far tile's reset register in the channel beside its rst_n pin:
at the west column, that path missed the tile's 273 ps input budget by 104 ps after placement.

With the row links gone, the next route of the same kind (run on the clock tree database of the first sign-off
build, before it was stopped) still ran 14 extra rounds: 16,858 overflow, 12,494 congestion entries. Most lay at the
die's north, south and east edges over column 3. The tied-off north and south inputs had 4,610 tie cells, which
could not stand in the 5 um margins, where no row lies, so their nets ran along the margins from the channels. The
top now leaves every input that no router reads unconnected (commit after 41dcdf2), and global routing hands any
overflow left after 15 rounds to detailed routing.

Two more stops came from the channel nets: repair could not buffer the core reset ahead of a held channel buffer
(RSZ-3006), and a held first buffer that repair had sized up overlapped its neighbour (DPL-0033). The first buffer
of each chain is now placed but not held. The reset registers in the channels were scan flops, and the chains
through them crossed the tiles, so they are no scan flops now.

Not run
-------

Detailed routing of the top was not run in these variants. The figures of the top's sign-off build are in its own
record.
