Eighth top build: stream counts and egress queue off the port's carry and enables, clock repeaters
=================================================================================================

Both levels were built again from the committed files on a fresh machine: the tile with ``make tile-views`` at 8
threads (flow at commit 821ef89) and the top with ``make top-final`` (commit 8d494f8; placement at 6 threads, the
rest at 12). Each level then ran whole through sign-off with ``--record``.

.. image:: img/route-top-eighth.png
   :alt: routed top, eighth build: the PLL in its keep-out at the south-west corner, the top's logic in the west
         column, the eight tiles as blocks, and the clock and link wires in the channels

Tile
----

The tile's rebuild first left 6 pins of the wgt router's 89-pin net 3.2 ps over the slew limit at FF: the final
ECO swapped the net's driver to SLVT and stopped, where the recorded tile had also had 38 of its SLVT loads swapped
to RVT. The ECO now judges slew again after each round, up to three:

.. code-block:: text

   final_eco: u_router_wgt/place7979 BUFx10_ASAP7_75t_L to BUFx10_ASAP7_75t_SL
   final_eco: slew round 1, 1 cells swapped
   final_eco: 38 RVT loads on u_router_wgt/net7978
   final_eco: slew round 2, 38 cells swapped
   final_eco: slew round 3, 0 cells swapped

``signoff run signoff/npu_tile.toml -j 3 --record``: ``SIGNOFF PASS npu_tile: 28 passed``, with setup +5.2 ps,
hold +3.05 ps and 51.016 mW, every recorded figure equal to run route-tile-pes3-140.

Causes taken on
---------------

From run route-top-seventh:

- The worst setup path at SS, ``ifm_in_valid`` to ``u_ingress_ifm.g_activations.words_left[14]``, ran through
  about 335 ps of cells. The placed top showed why: synthesis had folded the accept into the count's borrow chain,
  ten cells from the input buffer to the register.
- 44 of the 54 setup misses came from ``ofm_out_ready``, which reached the enables of the egress queue's 192
  registers through the bypass term (``queue_push``).
- Clock slew of up to 79.5 ps at TT on seven register clock pins of the far array tap, against 60 ps.

Changes
-------

- ``npu_ingress``: the next values of the stream counts (``words_left``, ``tile_words``, ``word_pe``,
  ``flits_left``) are kept apart in synthesis, so that the accept selects them at the register. With only
  ``words_left`` kept apart, the placed top's next worst path from ``ifm_in_valid`` ran the same way into
  ``tile_words``, so the others followed.
- ``npu_egress``: every output word is written at the queue's write pointer, which moves only for a word not taken
  straight into the port register, as ``npu_flit_fifo`` does. The slot is always free, since the reservation caps the
  words in flight at the port register and the three queue words.
- ``cts_after.tcl``: registers more than 80 um from their clock net's driver get a repeater.
- ``route_eco.tcl``, clock step: each register clock pin over 50 ps of slew at SS on the extracted wires gets a
  repeater beside it, one for the pins of a net within one 40 um square.

Both RTL changes have rows in runs/rtl-freeze.rst. The unit benches passed, and ``make ci-bench-top`` passed lock,
design, bench (16 of 16) and coverage, with the mutants as before (25 of 30, the same five survivors).

Placed top, worst path from each stream input at SS with ideal clocks (a script of the session on the placed
database, not a committed step):

============================== ==================== ==================== ====================
input                          RTL at 5bc2fa0       egress, words_left   egress, all counts
============================== ==================== ==================== ====================
``ifm_in_valid``               +8.3 ps, words_left  +3.8 ps, tile_words  +7.3 ps, slot_data
``ofm_out_ready``              +12.0 ps, queue_data +48.0 ps, out_data   +12.0 ps, out_data
``wgt_in_valid``               +11.5 ps, slot_data  +3.6 ps, slot_data   +5.0 ps, slot_tag
============================== ==================== ==================== ====================

Flow
----

.. code-block:: text

   cts_after: 6 clock repeaters for registers over 80 um from their driver
   cts_after: tile pins at 682.3 ps, tile insertion 192.6 ps, target 874.9 ps at SS
   cts_after: array_far registers (45) from 671.3 to 866.8 ps at SS with 8 delay stages
   cts_eco func slow after: clk_core -58.65 ps at SS (estimated)
   route_eco clock: clkrep_route_0 on net4061 for 1 registers at (237.5, 148.8)
   route_eco clock: clkrep_route_1 on net4061 for 1 registers at (241.5, 148.5)
   route_eco clock: stream registers 782.4 ps, core registers 872.1 ps, lock synchronizer 845.1 ps,
     stream_clk port buffer 783.9 ps at SS; 4 core and 4 AXI delay stages removed
   route_eco place: clk_core -27.35 ps before, -10.12 ps after (SS, extracted)
   route_eco route: 252 hold buffers; clk_core -50.30 ps at SS after its detailed route
   route_eco ports: 54 hold buffers

The route step put in 252 hold buffers, against 149 in the seventh build: the shortened stream paths need more delay
at FF.

The clock tree step's repeaters left the worst estimated register clock slew where it was (153.7 ps at SS before and
after, a pin that the 80 um rule does not reach; which pin was not traced). The routed step put two repeaters on the
net of two far registers in the channel, and sign-off's clock slew check then passed; which of the two changes it
owes that to was not separated.

Sign-off
--------

``signoff run signoff/npu_top.toml -D tile_views=build/npu_tile/views/routed -j 10 --record``, with the seventh
build's pending list:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   FAIL  slack        33 of 39 items passed
           fail hold/func/FF: -0.001082 ns, u_sequencer.buffer_act_word[21] to u_ingress_wgt.inject_data[21]
           fail hold/shift/SS: -0.011477 ns, ifm_in_valid to u_ingress_ifm.g_activations.word_pe[1]; 17 endpoints
           fail hold/shift/TT: -0.006319 ns; 22 endpoints
           fail hold/shift/FF: -0.004066 ns, ifm_in_data[12] to u_ingress_ifm.slot_data[76]; 29 endpoints
           fail setup/func/SS: -0.022127 ns, ifm_in_valid to u_ingress_ifm.slot_data[95]; 80 of 6907 endpoints
           fail output_hold/func/FF: -0.002732 ns, u_egress.out_data[14] to ofm_out_data[14]; 13 of 105
   FAIL  clocks       fail pending/slew/*: nothing fails under the pending row npu_top:clocks:slew/*
   PASS  ir           3 of 3 items passed
   OPEN  mutants      1 of 2 items passed (25 of 30)

Every setup miss now starts at ``ifm_in_valid`` (slot_data 67, slot_tag 8, unicast_tile 3, words_left 1, ready 1;
counted from the sign-off database in a script of the session). ``ofm_out_ready`` and ``wgt_in_valid`` no longer
miss. The worst path's data part is 334 ps, buffers and three gates that fan the accept out to the slot registers'
enables; the rest of the window goes to the clock. The ``stream_clk`` port's branch (811 ps at SS) and the stream
registers' branch (766 ps) part at the root mux, so the 5% OCV costs 79 ps, of which the common path gives back 27 ps.
Writing the slots at a free slot in every cycle, as the egress queue now is, would take the accept off those enables.

The shift-mode hold misses are new. The stream inputs count in the shift mode from a mean scan register
(``u_ingress_wgt.inject_data[83]``, 820 ps early at SS), with OCV on both clock paths and no common path given back,
and the count change shortened the paths from ``ifm_in_valid``, while the routed ECO repairs hold in the functional
mode only.

============================== =============================== ===============================
figure                         run route-top-seventh           this run
============================== =============================== ===============================
setup, func SS                 -20.6 ps, 54 endpoints          -22.1 ps, 80 endpoints, all from
                               (ofm_out_ready 44)              ``ifm_in_valid``
hold, func FF                  passed                          -1.1 ps, 1 endpoint
hold, shift                    passed but the port             -11.5 ps SS, -6.3 ps TT,
                                                               -4.1 ps FF (stream inputs)
output hold                    -7.3 ps shift FF (stream_clk)   -2.7 ps func FF (13 ofm outputs);
                                                               stream_clk passes
clock slew at TT               79.5 ps on 7 pins               passed
pins over the slew limit       none                            none
IR drop VDD / VSS / VDDPLL     passed                          1.735% / 1.373% / 0.475%
                                                               (``make ir-report-top``)
power at sign-off              417.3 mW                        see runs/signoff.csv
top cells (vt-share)           not kept                        18,825 (SLVT 10.8%)
============================== =============================== ===============================

Clocks (``make clock-report-top``): tile pins 603.1 to 611.1 ps at SS (8.0 ps skew) and 368.9 to 375.7 ps at FF;
core port registers 755.6 to 801.9 ps at SS (mean 785.9 ps), AXI registers 776.8 to 784.3 ps.

Flat timing
-----------

``make flat-timing FLAT_JOBS=4``:

.. code-block:: text

   mode   corner  check  wns_ns  tns_ns  failing  inside_tile  tile_to_tile  tile_to_top  top_to_tile  top_only
   func   SS      setup  -0.022  -0.686  80       0.024        0.081         0.049        0.044        -0.022
   func   SS      hold   0.007   0.000   0        0.027        0.134         0.052        0.120        0.007
   func   FF      hold   -0.003  -0.020  14       0.003        0.036         0.051        0.003        -0.003
   shift  SS      hold   -0.037  -1.711  141      0.027        0.134         0.052        0.120        -0.037
   shift  FF      hold   -0.018  -1.918  223      0.003        0.036         0.051        0.003        -0.018

Across the tile boundary every path passes. The functional misses are sign-off's own. In the shift mode the flat run
reads the stream inputs 26 ps worse at SS than sign-off. Its inputs count from the mean of all registers, the
tiles' 58,944 among them. On the routed tile with its extracted wires (a script of the session), the tile's clock
insertion has a mean of 210.7 ps at SS (201.1 to 220.7) and 134.8 ps at FF. The top balances its registers to the
midpoint of the tile view's shortest and longest clock paths: 192.6 ps at SS and 128.4 ps at FF. Balancing to the
tile's measured mean, written beside its views, is the next change. It was not built in this session.

Project's checks
----------------

On the routed databases, as ``make signoff`` runs them after the sign-off runs: ``check-floorplan-tile-final``,
``check-floorplan-top-final``, ``vt-share`` (tile 11.0%, top 10.8%, die 11.0% of 496,937 cells), ``check-keepout-top``,
``clock-report-top``, ``scan-shift-tile``, ``scan-shift-top`` (each fails on its broken copy), ``fourstate``,
``idle-power-tile`` (4.65%), ``idle-power-top`` (die 5.21%, 9.635 of 184.98 mW), ``ir-report-tile`` and
``ir-report-top`` (``VDD`` 10.93 mV, ``VSS`` 8.65 mV, ``VDDPLL`` 2.99 mV) passed. ``flat-timing`` failed, as above.
Coverage ran inside both sign-off runs.

``make handoff`` collected both levels' views from this build, and ``make check-views`` passed at SS, TT and FF
(``VIEWS PASS npu_top``, 340 ports, 6 arcs).

With the pending list rewritten from this run, ``signoff run ... --only slack,clocks,electrical,ir,levels -j 6``
gave OPEN, PASS, PASS, PASS and PASS.

``signoff run signoff/npu_top.toml ... -j 6 --only drc --seed 2`` drew another 414 windows of the top and passed in
51 minutes, with 540,737 markers in the 20 rules that the tool does not judge. Together with the whole run, at most
828 of the 2,070 windows have been checked; the rest of the die has not.

``signoff run signoff/npu_tile.toml --release -j 3`` on the rebuilt tile: ``SIGNOFF PASS npu_tile: 29 passed``, its
record check finding every figure equal to runs/signoff.csv.

Not done in this build: the top's release run, which fails as long as any item is open, and ``make signoff
RELEASE=1`` from a clean clone.
