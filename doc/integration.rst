CAPERS-NPU integration notes
============================

CAPERS-NPU is delivered as one hard block, ``npu_top``, with its eight ``npu_tile`` copies and the PLL inside. The SoC
connects its stream fabric and the test controller to the west edge, its AXI4-Lite interconnect, resets and PLL controls
to the south edge, and its supplies to bumps above the block. These notes list what the SoC must provide and what it
receives. The ports, registers and protocols are specified in the interface notes (CAPERS-NPU ports and registers).

The measured figures below come from run route-top-tenth, which built both levels from the committed files in a
fresh clone. Its tile gave the figures of run route-tile-pes3-140 again.

Release 1.1 (in progress) keeps every port, clock, mode, budget and supply of these notes, and shrinks the outline:
the die is 647.496 x 281.52 um (2.300:1, 182,283 um2) around eight 130.68 um tiles with 10.008 um channels, and
the bumps keep their 50 um pitch (63 ``VDD``, 64 ``VSS`` and the two ``VDDPLL`` bumps). The stream and scan pins
stay on the west edge above the PLL keep-out, and the AXI pins, ``irq`` and ``rst_n`` on the south edge up to the
east edge of ``u_tile_r0c0``, now at x = 220.392 um (run route-top-clones, placed). The figures below stay release
1.0's until the release 1.1 top has been signed off; the release 1.1 tile's figures are in the README.

Clocks
------

The block makes its own core clock. The SoC gives a 100 MHz reference and receives two forwarded clocks, on which its
stream logic and its AXI master must run.

=============== ==== ========= ===================================================================================
port            dir  period    use
=============== ==== ========= ===================================================================================
``pll_ref_clk`` in   10 ns     PLL reference, asynchronous to every other clock
``stream_clk``  out  909 ps    ungated core clock, for the SoC's stream logic
``s_axi_aclk``  out  1818 ps   core clock with every second pulse removed, for the SoC's AXI master and ``irq``
``scan_clk``    in   10 ns     shift clock, used only with ``test_mode`` high
=============== ==== ========= ===================================================================================

**PLL configuration.** The SoC drives three static inputs, which go through port buffers beside the keep-out to the
PLL's south pins.

* ``pll_cfg_mult`` sets the multiplier. The core period is 10 ns / ``pll_cfg_mult``, values 1 to 11 are allowed,
  and 11 gives the 909 ps core clock. It is changed only while ``pll_cfg_en`` is low.
* ``pll_cfg_en`` starts the PLL. ``stream_clk`` carries the PLL output from then on, and its frequency holds once the
  PLL has locked, 64 reference cycles (640 ns) after the rise.
* The lock is not a port. It is synchronized on the core clock, starts ``s_axi_aclk`` and reads as STATUS.PLL_LOCK.
  ``s_axi_aclk`` has no edge before it.
* Lowering ``pll_cfg_en`` drops the lock and stops both forwarded clocks, low, within one core period, so the SoC
  lowers it only with ``rst_n`` low. The AXI write channel stays closed across the restart, and the first write
  after ``rst_n`` rises is taken as the reset table below gives.

In the constraints the reference is ``clk_ref``. The configuration inputs are bounded to one reference cycle with no
hold check, and the path from the PLL's LOCK to its synchronizer to one core cycle.

**Forwarded clocks.** Each synchronous port is timed against a generated clock on its forwarded clock's own pin, so
the budgets count from the edge that the SoC sees at the block's boundary.

==================================== ================ ================================ ========= =========
ports                                clock            defined as                       input     output
==================================== ================ ================================ ========= =========
``ifm_in_*``, ``wgt_in_*``,          ``clk_core_fwd`` ``clk_core`` (``u_pll/CLKOUT``)   455 ps    410 ps
``ofm_out_*``                                         divided by 1 on ``stream_clk``
``s_axi_*``, ``irq``                 ``clk_axi_fwd``  ``clk_axi`` divided by 1 on       730 ps    730 ps
                                                      ``s_axi_aclk``
==================================== ================ ================================ ========= =========

The input delay is the latest arrival after the clock edge at the pin, and the output delay is the time that the SoC
needs before its next capturing edge. Both have a minimum of 0. Every port is timed with a BUFx4_ASAP7_75t_L driver
and a 10 fF load, and every clock with 27 ps of setup and 8 ps of hold uncertainty and 5% OCV.

``s_axi_aclk`` rises with every second core rising edge and is high for one high phase of the PLL output, 454.5 ps at
the PLL's nominal 50% duty, less the distortion of the tree and the pad driver. That distortion has not been
measured, so the SoC's AXI master must be checked against the 454.5 ps high time with its own margin. The constraints
hold the ``s_axi_aclk`` pin between 0 and 909 ps after the register clock's mean arrival at the registers.

Both forwarded clocks leave the die with no fixed phase to anything outside, so the SoC must not retime them against
its own PLL.

**Scan clock.** With ``test_mode`` high the root mux takes ``scan_clk`` and both forwarded clocks carry it. In shift
mode (``clk_scan``, 100 MHz) every synchronous port is held to half the scan period either way from the scan clock's
mean arrival at the registers, not from ``stream_clk`` or ``s_axi_aclk``. The constraints make both forwarded clocks
generated clocks on their ports in that mode, and time no port against them, so a tester or SoC that samples the
stream or AXI ports during shift takes them against the scan clock.

Resets
------

Both reset pins are active low and asynchronous. Each has a two-flop synchronizer on its domain's clock. Until the
PLL has locked, a low pin takes effect at once and the core domain is held in reset. The interface notes (section
Resets) give the cycle-exact behaviour. In the table, edge m is the first edge of the domain's clock that samples the
pin high again.

================= ====================================== ======================== ==================================
reset             alone it does                          minimum low time         first access accepted after it
================= ====================================== ======================== ==================================
``rst_n``         resets the sequencer, the ingresses,   three core periods       first AXI write at the first
                  the egress and all eight tiles. A      (2727 ps at              ``s_axi_aclk`` edge from m + 4,
                  running layer is lost without DONE.    ``pll_cfg_mult`` = 11)   reads go on throughout. The stream
                  The registers keep their values and    once locked              readies open only when a layer
                  both forwarded clocks keep running                              starts
``s_axi_aresetn`` resets the register interface. RW      not given in the         AWREADY, WREADY and ARREADY are
                  registers, DONE and CYCLES return to   interface notes, see     high at edge m + 2, and a
                  0 and transfers in progress are        below                    transfer can complete there
                  dropped. A running layer goes on
================= ====================================== ======================== ==================================

The interface notes state no minimum for ``s_axi_aresetn``. Once locked, its synchronizer samples the pin only at
rising edges of ``s_axi_aclk``, so a pulse takes effect only if one of them sees it low. A low time longer than one
``s_axi_aclk`` period (1818 ps) always contains such an edge. The testbench holds it low for more than twelve register
cycles.

At power-up the SoC:

1. holds ``rst_n`` and ``s_axi_aresetn`` low and sets ``pll_cfg_mult`` to 11,
2. raises ``pll_cfg_en``,
3. waits until ``s_axi_aclk`` runs, which starts a few core cycles after the lock (64 reference cycles),
4. releases ``rst_n`` and ``s_axi_aresetn`` in either order.

In shift mode both reset pins are held high.

Power
-----

=========== ========= ======== ==========================================================================
net         nominal   SS       feed
=========== ========= ======== ==========================================================================
``VDD``     0.7 V     0.63 V   bumps on M9 every 50 um both ways, over the whole die except the keep-out
``VSS``     0 V                bumps on M9 every 50 um, offset by half a pitch from VDD
``VDDPLL``  0.7 V     0.63 V   two bumps directly above the PLL body, nothing else
=========== ========= ======== ==========================================================================

* Each bump is modelled as feed points on the M9 straps of its net under a 16 um pad, four points 4 um apart on each
  strap. The sign-off configuration of run route-top-eighth holds 584 ``VDD`` points, 616 ``VSS`` points and 8
  ``VDDPLL`` points (2 bumps). The bump lists follow the die and are written again for each outline.
* The top's grid has M8 and M9 straps 2.0 um wide on an 8 um pitch for each ``VDD`` and ``VSS`` pair, over the whole
  die. M7 straps, a VDD and VSS pair every 5.4 um, tie them to the tiles' M6 power pins. The tiles have their own
  grid from M1 to M6.
* The PLL body (40 x 40 um at (10, 10)) sits inside a 10 um keep-out, (0, 0) to (60, 60). No cell stands in it and no
  signal other than the PLL's own crosses it. The core straps stop at its edge.
* ``VDDPLL`` has its own M7 to M9 straps over the PLL. The PLL's ground reaches core ``VSS`` through a ``VSS`` ring
  inside the keep-out, so the SoC provides no separate PLL ground. The PLL draws 3 mW.
* The top's abstract has three power pins, ``VDD``, ``VSS`` and ``VDDPLL``.

The static IR limit of 3% is shared between the levels, 1.0% inside a tile and 2.0% in the top, which also binds
``VDDPLL`` (its own limit is 2%). The SoC's package and bump drop is not part of either. Power is taken at SS, with
the SRAMs at the specification's figures for IR.

=============================================== ======================== ============ ===============================
figure                                          measured                 limit        run
=============================================== ======================== ============ ===============================
static IR, tile ``VDD`` / ``VSS``               0.672% / 0.662%          1.0%         route-top-tenth,
                                                (4.23 / 4.17 mV)                      ``make ir-report-tile``
static IR, top ``VDD`` / ``VSS``                1.735% / 1.383%          2.0%         route-top-tenth,
                                                (10.93 / 8.71 mV)                     ``make ir-report-top``
static IR, ``VDDPLL``                           0.475% (2.99 mV)         2%           route-top-tenth
power at sign-off, one tile                     51.02 mW                              route-top-tenth
power at sign-off, the whole block (eight       417.3 mW                              route-top-tenth
tiles at 51.02 mW, the top's own cells, the
PLL at 3 mW)
all of the block under the workload             417.89 mW                             route-top-tenth,
(eight tiles)                                                                         ``make idle-power-top``
standard cells under the workload, one tile     22.26 mW (SRAMs 33.61)                route-top-tenth,
                                                                                      ``make idle-power-tile``
standard cells under the workload, whole die    184.88 mW                             route-top-tenth,
                                                                                      ``make idle-power-top``
idle standard cells, one tile                   1.036 mW, 4.65% of load  15%          route-top-tenth,
                                                                                      ``make idle-power-tile``
idle standard cells, whole die                  9.658 mW, 5.22% of load  15%          route-top-tenth,
                                                                                      ``make idle-power-top``
=============================================== ======================== ============ ===============================

The idle window is the thousand cycles between frames after the workload's layer, with the PLL locked. The SRAM
power rests on the SRAMs' typical-only Liberty, so it is an estimate. The top's IR figures of the earlier runs
(route-top-fourth and route-top-fifth, 0.51% on ``VDD``) counted no tile power, since a partial tile run then stood
beside the whole one. With each tile at its 51.02 mW the top's ``VDD`` drop was 2.025% with M7 pairs every 10.8 um
(run route-top-sixth), every tile's supply pins within 0.2 mV of the worst, and is 1.735% with M7 pairs every 5.4 um
(runs route-top-eighth, route-top-ninth and route-top-tenth).

Test
----

``test_mode`` selects ``scan_clk`` at the clock root and opens the top's clock gates, so the register clock gate
passes every pulse. The tiles' clock gates open on ``scan_en``. ``scan_en`` high then shifts the ten chains from
``scan_in[9:0]`` to ``scan_out[9:0]`` at up to 100 MHz.

=========== ============================================ ============
chains      path                                         flops each
=========== ============================================ ============
0 to 3      row 0, ``u_tile_r0c0`` to ``u_tile_r0c3``    7,368
4 to 7      row 1, ``u_tile_r1c0`` to ``u_tile_r1c3``    7,368
8           the top's own flops                          1,123
9           the top's own flops                          1,123
=========== ============================================ ============

The lengths are those that ``make scan-shift-top`` traced and shifted in run route-top-tenth. A row chain passes
1,842 flops in each of its four tiles. A full load takes 7,368 shifts, about 74 us at 100 MHz.
Every scan flop drives the next from its inverted output, so a chain of odd length (chains 8 and 9) inverts the data it
passes. Synchronizer flops are on no chain. In functional mode ``test_mode`` and ``scan_en`` are held low, and the
scan ports carry no data.

Hand-off views
--------------

``make handoff`` collects the views of both levels and the PLL in ``build/handoff``, after building whatever is out
of date. The netlist and the SPEF of each corner are those of each level's sign-off run, which must come first.

============================ ============================================ ======================== ==================
view                         files                                        contents                 made by
============================ ============================================ ======================== ==================
GDS, top                     ``npu_top/npu_top.gds``                      the eight tiles merged,  ``make top-final``
                                                                          the PLL and the SRAMs
                                                                          as empty cells
GDS, tile                    ``npu_tile/npu_tile.gds``                    the SRAMs as empty cells ``make tile-final``
abstract LEF                 ``npu_top/npu_top.lef``,                     pins, power pins and     ``make top-views``,
                             ``npu_tile/npu_tile.lef``                    obstructions             ``make tile-views``
Liberty, SS, TT and FF       ``npu_top/npu_top_{slow,typ,fast}.lib``,     one corner loaded per    ``make top-views``,
                             ``npu_tile/npu_tile_{slow,typ,fast}.lib``    session, routed          ``make tile-views``
                                                                          database with its SPEF
netlist                      ``npu_top/npu_top.v``,                       the netlist that         ``signoff run``
                             ``npu_tile/npu_tile.v``                      sign-off read
SPEF, SS, TT and FF          ``npu_top/npu_top_{SS,TT,FF}.spef``,         as sign-off extracted    ``signoff run``
                             ``npu_tile/npu_tile_{SS,TT,FF}.spef``        them (one set of RC
                                                                          rules in the kit)
SDC, func and shift          ``npu_top/npu_top.{func,shift}.sdc``,        copies of the            ``make handoff``
                             ``npu_tile/npu_tile.{func,shift}.sdc``       constraints
PLL LEF                      ``npu_pll/npu_pll.lef``                      40 x 40 um body, pins,   the PLL views'
                                                                          M1 to M6 obstructed      generator
PLL Liberty, SS, TT and FF   ``npu_pll/npu_pll_{ss,tt,ff}.lib``           pins and the LOCK arc    the PLL views'
                                                                                                   generator
PLL model and generator      ``npu_pll/npu_pll.sv``,                      behavioural, lock after  written by hand
                             ``npu_pll/npu_pll_views.py``
                                                                          64 reference cycles
============================ ============================================ ======================== ==================

Both levels' views come from the build of run route-top-tenth (tile flow at commit 2cafae3, whose figures equal run
route-tile-pes3-140's, and top flow at commit cb41e9c), each level's netlist and SPEF from its sign-off run in that
record. The tile's folder also holds its measured register
clock insertion (``npu_tile_insertion.txt``, ``make tile-insertion``), to which the top's clock tree balances.

The PLL's views are written from its data sheet by their generator (``views/npu_pll_views.py``, run by hand) and kept
in ``views/``, and ``make handoff`` copies them. We ran the generator again, and its output matched the kept files
byte for byte. Both levels' Liberty is written from an SDC with the clock ports undriven (``TILE_TIMING_VIEWS`` and
``TOP_TIMING_VIEWS``), since ``write_timing_model`` would count a driver into every arc. The tile's views carry
the slews that the top gives at its pins, its own 5% OCV in the check arcs and a 50 ps slew limit on the link
inputs (``flow/npu_tile/view_limits.py``).

``make check-views`` loads the top's views in a fresh OpenROAD session for each corner: the kit's technology and cell
LEFs, the top's abstract and Liberty and the PLL's LEF and Liberty. It links them under a wrapper made from the
RTL's port list and fails on a missing or unreadable file, a reader's error, a port count that differs from the RTL,
a wrapper port without its pin, or a Liberty without arcs. ``make check-views-selftest`` shows it failing on nine
broken copies of the views and on an RTL port line that the wrapper's writer can't parse. On the views of run
route-top-tenth it gave the same lines at SS, TT and FF, here at SS:

.. code-block:: text

   rtl ports: 340 (219 in, 121 out)
   PASS liberty ports: 219 in, 121 out
   PASS lef pins: 219 in, 121 out, supplies VDD VDDPLL VSS, 689.724 x 299.880 um
   PASS connections: every wrapper port reaches its pin of npu_top
   PASS arcs: 6 (Reg Clk to Q 4, max clock tree path 1, min clock tree path 1)
   NOTE arcs: 3 of 340 ports have one (pll_ref_clk s_axi_aclk stream_clk)
   VIEWS PASS npu_top SS

Known limits and open items
---------------------------

* The block is not signed off. The tile gave ``SIGNOFF PASS npu_tile`` with the release bars, 29 checks passed, and
  the top gave ``SIGNOFF OPEN npu_top`` with 28 passed and the mutants open, 25 of 30 caught against 26 (run
  route-top-tenth). Setup, hold in both modes, slew, IR and the clocks check pass at the top, and flat timing
  across both levels passes.
* The top's routed database comes from ``make top-final`` at commit 2cafae3 and the routed ECO's final step of
  commit cb41e9c, run again on that build's shift-step database.
* The top's Liberty has no arc on the stream ports, the AXI ports or ``irq``. Its six arcs at each corner are the
  clock tree paths of ``pll_ref_clk`` and arcs from ``s_axi_aclk`` and ``stream_clk`` to themselves, which OpenSTA
  reads with warning STA-1212 (timing group from output port). The core and register clocks start inside the
  block, so the SoC must time these ports from the SDC budgets above and not from the Liberty.
* The SDC files source the sign-off command's helper (``/opt/signoff/sdc.tcl``) for the mean clock arrival at the
  registers, so they read only where that is installed. The functional SDC creates ``clk_scan`` only when
  ``SIGNOFF_MODE`` is set.
* The high time of ``s_axi_aclk`` at the pin is not measured.
* The SRAMs are the flow platform's fake macros (``fakeram``), with abstract views and typical-only Liberty that the
  constraints derate by 10%. Every figure that passes through an SRAM is therefore an estimate, and their cells are
  empty in both GDS files.
* DRC ran on the windows that the tool draws, not on the whole die: on the top of run route-top-tenth 414 of 2,070
  and 414 more with ``--seed 2``, on the tile 40 of 196 and 40 more with ``--seed 2``.
* The block has 496,852 cells routed against the specification's about 206,000, a listed miss.
* ``report_lib_cell`` of the installed OpenROAD (26Q2) stops with a segmentation fault on both levels' Liberty views
  when it reaches their clock tree path arcs, which have no from pin. Reading and linking the views are not affected.
