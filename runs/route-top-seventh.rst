Seventh top build: M7 pairs over the tiles, tie cells within reach, a tap for the far array registers
======================================================================================================

The seventh top was built whole from the committed files of commit 5bc2fa0 (``make top-final``, placement at 6
threads, the rest at 12), on the routed tile of run route-tile-pes3-140, and run whole through sign-off. Its
database did not outlive the machine that built it; the figures below are those that the run wrote into its logs
and into runs/signoff.csv, and the layout picture was not kept.

Causes taken on
---------------

Run route-top-sixth left four classes open, each with a cause found in its reports:

- ``VDD`` drop 2.025% at the tiles' supply pins, every tile within 0.2 mV of the worst: the drop lay in the top's
  grid over the tiles. The sixth build's routed database, with its grid drawn again at an M7 pitch of 5.4 um in
  place of 10.8 um (``scripts/redraw_grid.tcl``, run ir-top-m7), read 1.73%.
- Slew on 101 tile inputs of column 3, tied low by TIELO cells up to 100 um away across the east margin, since the
  tiles filled the rows to the core's east edge.
- Stream inputs' setup at SS (-57.6 ps on 319 endpoints) against their hold at FF: on one tap with the tile reset
  registers up to 400 um east, the stream registers' clock ran out and back along the channel, scaled from SS to
  FF by 0.603 against 0.555 for the ``stream_clk`` port's branch, and the hold delay that this asked cost setup.
- Two scan return repeaters at 0.346 ns against 0.32 ns, whose drivers were already at BUFx16f.

Changes
-------

- ``pdn.tcl``: M7 pairs every 5.4 um.
- ``config.mk``: the core reaches 1 um short of the die's east edge (``CORE_AREA`` x to 688.716 um), so that rows
  stand east of column 3 and the 168 tied east inputs get their tie cells 2.5 to 4.5 um away at placement.
- ``channel_nets.tcl``: a buffer at the midpoint of each scan return segment (``scan_out_N_mC``).
- ``cts_before.tcl``: a tap of its own (``clk_array_far_regs``) for the 81 array registers east of the west
  column, balanced as a group of its own in ``cts_after.tcl`` (``array_far``), so that the stream registers' tree
  stays in the west column.

Flow
----

Global routing ended with no overflow. The clock tree step's report, on estimated wires, gave the array registers
an FF to SS arrival ratio of 0.563 against the core registers' 0.559. The routed ECO's clock step read the stream
registers at 786.6 ps at SS, took 3 stages off the core tap's delay chain and 3 off the AXI chain, and put the
``stream_clk`` port buffer on ``clknet_1_1__leaf_clk_core_regs``; the route step put in 149 hold buffers and the
ports step 82 (226 in the sixth build).

Extracted at sign-off, the ``stream_clk`` port's clock arrives at 795.6 ps at SS and 448.4 ps at FF, and the stream
registers' at 789.4 ps at SS (780.5 to 808.8 ps) and 449.4 ps at FF (440.3 to 470.3 ps): ratios of 0.564 and
0.569, so that the two branches now track.

Sign-off
--------

``signoff run signoff/npu_top.toml -D tile_views=build/npu_tile/views/routed -j 12 --record``, with the sixth
build's pending list:

.. code-block:: text

   FAIL  electrical   nothing fails under the pending row npu_top:electrical:slew/*: remove the row
   FAIL  ir           nothing fails under the pending row npu_top:ir:drop/VDD: remove the row
   FAIL  clocks       slew/*: 79.5 ps at TT (at most 60 ps) on 7 pins
   OPEN  slack        setup/func/SS: -0.020578 ns, 54 endpoints; output_hold/shift/FF: -0.007265 ns, stream_clk
   OPEN  mutants      25 of 30
   PASS  routing, lvs, drc (414 of 2,070 windows), power, grid, levels, goals
   SIGNOFF FAIL npu_top (not signed off): 24 passed

============================== =============================== ===============================
figure                         run route-top-sixth             this run
============================== =============================== ===============================
setup, func SS                 -57.6 ps, 319 endpoints         -20.6 ps, 54 endpoints
                                                               (``ofm_out_ready`` 44,
                                                               ``ifm_in_valid`` 9,
                                                               ``wgt_in_valid`` 1)
hold, shift FF (stream_clk)    -34.4 ps                        -7.3 ps (-0.35 ps at TT)
pins over the slew limit       103                             none
clock slew at TT               38.2 ps                         79.5 ps on 7 pins (new miss)
IR drop VDD                    2.025%                          passed
power at sign-off              417.5 mW                        417.3 mW
hold buffers, ports step       226                             82
top cell area                  2,381 um2                       2,313 um2
wire length                    180,903 um                      165,729 um
============================== =============================== ===============================

The worst setup path runs from ``ifm_in_valid`` to ``u_ingress_ifm.g_activations.words_left[14]`` through about
335 ps of cells and no hold buffer: after the tracking change the misses are logic depth from the stream inputs,
not clock. The clock slew misses are the leaves of the new far tap: ``clknet_3_7_0_clk_array_far_regs``, a BUFx24
in the channel at (204, 149) um, drives four ``u_egress.g_link[0].u_fifo.entry_data`` registers at 79.5 ps, and the
tile reset registers of tiles 1 and 5 read 62 ps and that of tile 7, behind a wire repeater, 67.6 ps. The tree
builder hung these sparse registers straight on an upper-level buffer with a long leaf wire, and its own repair
keeps only the library's 320 ps.

Project's checks
----------------

On the routed databases (a script of the same session): floorplan of tile and top, SLVT share, PLL keep-out, clock
report, scan shift at both levels, four-state reset, idle power of tile and top and the top's IR report passed.
``make flat-timing`` failed on the top's own paths only: functional setup at SS -21 ps on 54 endpoints, as sign-off
reads it, and shift-mode hold -25 ps at SS on 141 endpoints and -14 ps at FF on 223. Sign-off's own shift-mode hold
reads only the ``stream_clk`` port short; where the flat run's shift-mode hold parts from it was not analysed
before the database was lost.

Not done in this build: a second-seed DRC of the top, the hand-off views, and the top's release run.
