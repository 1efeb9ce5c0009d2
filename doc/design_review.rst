CAPERS-NPU design review
========================

The plan was reviewed before design work by readers who had no part in it and worked concrete cases through it.
R1 to R13 come from that review. S1 to S4 come from a second review of the revised plan, which added the forwarded
stream clock, the drain path on the psm mesh and the reset rules. Every R and S finding is fixed in the
specification, and none is waived. The last column names the run that covers each one.

Five later changes have since been through a review of the same kind, which gave V1 to V9: the routers build only
the ports that their network's traffic uses (no router turns a flit north or south), CFG flits route by their mask
in every router mode with the router modes sent to all eight tiles, each tile's ``rst_n`` comes from its own reset
register and is registered again at the tile's pin, a tile has three PEs instead of four, and the register clock is
a clock gate passing every second core pulse, with both clocks forwarded. The rows describe the design with these
changes. Every row has the fix and the run that it names.

T1 to T4 are faults of the top's RTL found in simulation of the whole block at its ports, and their fixes are in
the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - The array gate is closed between layers and every flop resets synchronously, so a core reset between frames
       reaches no tile flop. Stale credits and FIFO valid bits release flits in the next layer.
     - high
     - The gate enable is forced on while the core reset is asserted and for 16 cycles after it.
     - ``+test=reset_core``, four-state reset simulation (``make fourstate``)
   * - R2
     - With the top's mesh side on the ungated clock and a gate that closes before every credit counter is full,
       a credit pulse sent to the frozen ``u_tile_r0c0`` is lost, and column 0 runs out of credits after a few
       layers. Either condition alone loses no credit. Separately, a gate that closes with ``ofm_out_valid`` high
       lets the SoC take the held word twice.
     - high
     - Ingress, injection registers, credit counters and egress run on the gated array clock. The gate closes only
       when the readies are low, every credit counter has been full for 2 cycles, the egress is empty and
       ``ofm_out_valid`` is low. Both halves are kept, so that no single fault loses a credit.
     - Murphi ``mesh_messages`` scenario 3: the run with either half alone passes, the run with both
       (``fault_r2_ungated_credit``) and the run without ``ofm_out_valid`` in the rule
       (``fault_ofm_valid_at_close``) must fail. ``+test=stalls``
   * - R3
     - ``ifm_in_ready`` comes from a register with synchronous reset, so it is still high in the first cycle of a
       core reset and a word is taken while the ingress is cleared.
     - medium
     - Every ready and valid output is ANDed with its domain's reset synchronizer output.
     - ``+test=reset_core``, ``+test=reset_axi``
   * - R4
     - An unreset divider leaves ``s_axi_aclk`` unknown. Reset by ``rst_n`` it stops the SoC's AXI clock mid-read,
       and reset by ``s_axi_aresetn`` it stops the clock of its own synchronizer.
     - medium
     - The divider is held only while the synchronized PLL lock is low. Neither reset stops ``s_axi_aclk``.
     - ``+test=reset_core`` (reads during the core reset), four-state reset simulation (``make fourstate``), which
       watches ``s_axi_aclk`` from unknown state from the rise of ``pll_cfg_en``
   * - R5
     - A unicast flit for ``u_tile_r1c0`` injected into both rows arrives twice, once by the row-0 copy turning
       south at ``u_tile_r0c0``. Weights land one address late and configuration is applied twice.
     - high
     - The ingress injects into both rows only when the mask names tiles in both rows. No router turns a flit
       north or south, so a copy in a row without its tiles is dropped.
     - Murphi ``mesh_messages`` scenario 1, whose both-rows variant passes since the built-port routers drop the
       stray copy, and whose wrong-row variant must fail. ``+test=unicast``. Two-tile testbench (a unicast for
       row 1 that enters row 0 leaves no tile)
   * - R6
     - The next fill flit waits in the act router's local output register, through which the full bank also
       feeds the PEs. The PEs starve and the bank is never freed.
     - high
     - The local bus has two masters (router and buffer slice), and a master is granted only when every consumer
       it addresses has space.
     - Murphi ``mesh_messages`` scenario 2, whose single-master variant must fail. ``+test=buffered``
   * - R7
     - With M0 = 1 both lanes of a dense word update entry 0 in the same cycle, and one product is lost. A sparse
       list collides the same way.
     - medium
     - Lane entries are compared, and equal entries are summed by one three-input adder into one write.
     - ``+test=workload`` (collides in every cycle), ``+test=sparse``
   * - R8
     - Sums of eight tiles interleave at the routers, and the order between rows shifts with output stalls.
     - medium
     - The sequencer drains one tile's block at a time, and the interface notes state the order.
     - Every bench run compares the output word by word with the reference model. ``+test=stalls``
   * - R9
     - The core straps stop at the keep-out and both PLL bumps are ``VDDPLL``, so nothing reaches the PLL's ground
       pins.
     - high
     - A VSS ring inside the keep-out joins the PLL's ground pins to core VSS in metal.
     - Sign-off grid, IR and LVS at the top, with the drop of VDD, VSS and VDDPLL
   * - R10
     - One feed point per bump on a 50 um pitch reads 2.5 to 3.2% against the top's 2.0%.
     - high
     - Each bump is modelled as feed points under its 16 um pad. The split stays 1.0% tile and 2.0% top.
     - Sign-off IR at both levels
   * - R11
     - Activations filled the buffer slice first, so a broadcast reached a PE only after a bank swap and an SRAM
       read, at cycle 9 at the earliest.
     - high
     - Activation and weight flits write the PE scratchpads directly from the local bus. The count is 7 against
       the limit of 8.
     - White-box broadcast simulation of the farthest tile
   * - R12
     - About 9,600 flops, 3,000 hold buffers and the macros put a 110 um tile at about 60% utilization.
     - medium
     - Utilization counts cells and macros over the core. The first synthesis counted far more cells than
       planned, so the tile has three PEs and seven macros, and the synthesis of the three-PE tile set its edge
       at 141.48 um (V1).
     - Floorplan check on the routed tile
   * - R13
     - A flop read ahead of the 8 x 8 multiply in one stage needs about 950 ps at SS against 862 ps, or more SLVT
       than the limit.
     - medium
     - Operands are registered after the scratchpad read, and the multiply has its own stage.
     - Placed tile timing at SS (``signoff run --early``) and the SLVT share
   * - S1
     - The stream ports are timed on ``clk_core``, but no such clock leaves the block, so the SoC can't meet their
       budgets.
     - high
     - ``stream_clk`` forwards the ungated core clock on the west edge.
     - Every bench run clocks its stream sources from ``stream_clk``. Sign-off port budgets at the top
   * - S2
     - A DRAIN sent on the wgt mesh can queue behind the next layer's weights, which wait for PE space, which waits
       for that drain.
     - high
     - DRAIN goes east on the psm mesh into a one-entry drain register in the buffer slice.
     - Murphi ``mesh_messages`` scenario 3. ``+test=workload`` (16 blocks), ``+test=stalls``
   * - S3
     - A START written while the core domain is in reset is acknowledged but never seen by the sequencer.
     - medium
     - AWREADY and WREADY are low while the core domain is in reset. A write already taken is still answered.
     - ``+test=axi`` (START during the core reset), ``+test=reset_core``
   * - S4
     - An asynchronous reset assertion clears running synchronous logic between clock edges, and a handshake can
       complete with half of the logic cleared.
     - medium
     - After the first PLL lock both edges of each reset are synchronized, and ready and valid drop in the cycle
       in which the logic enters reset. Asynchronous assertion remains only before the lock.
     - ``+test=reset_core``, ``+test=reset_axi``, sign-off clock-domain-crossing check
   * - V1
     - A three-PE tile with its macros needs about 10,600 um2 before scan, hold repair and the clock tree, which
       fills the planned 124 um tile to 69%, so no accepted PE count fits it, and the die, channels, H-tree points,
       clock wire and reset net all follow from that edge. The cells also come to about twice the specification's
       206,000, and the level table still gave 15,000 cells a tile.
     - high
     - The outline is 141.48 um, set from the three-PE synthesis (58,420 cells, 9,027 um2 with macros). The die
       (697.2 x 303.12 um), channels, tile origins, H-tree points (308 um to each tile pin) and reset net are
       rederived from it, and the level table gives the measured cells. The total of about 490,000 cells stays
       listed as a miss, caused by the flop scratchpads' read and write ports (about 13,000 cells a PE).
     - Runs place-tile-pes3-141 (49.0%) and cts-tile-pes3-141 (51.0%), run place-top-tile. Floorplan check on the
       routed tile and top: not yet run
   * - V2
     - The plan's sequencer sent the router modes to TILE_MASK alone. After a BROADCAST layer on all tiles, a
       GROUP layer on tile 2 leaves tile 0 in BROADCAST. Tile 0 takes the layer's ACT flits and is never drained,
       so its fork blocks for good, tile 2 starves and the layer never sets DONE.
     - high
     - The plan's sequencer sends unit 9 with dest = 8'hFF, as the interface notes and the RTL do.
     - Bench run ``mode_change`` at both levels: a BROADCAST layer on all tiles, then a GROUP layer on tile 2
       with more jobs than tile 0's banks hold. It passes on the RTL and hits the watchdog on a copy whose
       sequencer sends the router modes to TILE_MASK alone.
   * - V3
     - The router modes were sent last, and the mode write at column c comes at most one cycle before the first
       ACT flit is routed there. If the unit-9 flit waits two cycles in any tile, an ACT flit is routed under the
       old mode, and a stale vector becomes vector 0 of that tile's next layer.
     - medium
     - The router modes are sent first, ahead of the PE and buffer settings. The mode register always has space,
       so nothing holds the unit-9 flit back, and the ingresses open 16 cycles after the last CFG flit. The
       mode register stays, and a PE CFG still leaves the activation slots as they are, since with the modes
       written first no ACT flit of a layer reaches a tile outside it.
     - Top unit bench ``top_control_tb`` checks the order of the four CFG flits. Bench run ``mode_change``
       changes the mode between two layers, on all tiles and then on one
   * - V4
     - ``stream_clk`` has no generated clock. The stream ports are timed against ``clk_core`` at the mean
       register arrival, but the SoC's edge reaches the ``stream_clk`` pin d later (about 20 to 40 ps at SS), so
       the input budget is 427 - d ps, and no hold check covers the outputs at the SoC's edge.
     - medium
     - The constraints define ``clk_core_fwd``, the ungated core clock forwarded on port ``stream_clk``, and time
       the stream ports' 455 ps input and 410 ps output delays against it at the pin, hold included. The clock
       tree hangs the port's buffer on the branch of the core registers' tree whose arrival comes nearest the
       stream registers' mean, and the routed ECO moves it again on extracted wires before its hold repair. In
       the shift mode both forwarded clocks are generated clocks on their ports, and no port is timed against them.
     - Sign-off at the top, run route-top-tenth: the sdc check passes with the port budgets counted against the
       pin, and setup and hold at the stream ports are judged at SS, TT and FF in both modes and met. Flat timing
       across both levels (``make flat-timing``) passes on the same build
   * - V5
     - The plan's reset chain cleared the core logic at n + 3 against the interface's n + 4, so a write could
       complete at the edge of the clear. An idle reset (gate closed) entered reset one edge later than a
       mid-traffic one, and a one-cycle reset pulse left AWREADY high, against the interface.
     - medium
     - The plan states the RTL's chain register by register: clear at n + 4 and release at m + 4, with AWREADY
       and WREADY closed by n + 3. With the gate closed the clear is at n + 5, unseen at the ports, and the
       release stays at m + 4. The interface requires ``rst_n`` low for at least three core periods, so the
       register clock always sees the reset. The array gate stays open while either array reset register is low,
       since with a pulse of two periods the synchronizer rose before the gate's hold window was loaded and the
       gate closed again for edges n + 5 and n + 6 (the core logic then left reset at m + 6).
     - ``+test=reset_core`` (three resets in traffic), four-state reset simulation. Bench run ``reset_idle``: four
       idle resets of exactly two core periods with the gate closed, two with the register clock on the even edges
       from n and two on the odd ones. It checks AWREADY and WREADY after every edge (low from the first register
       clock edge from n + 2 until the first from m + 2), STATUS reads taken at n + 1, n + 2, n + 3 and n + 4
       (CORE_RESET 0, 1, 1, 0, BUSY 0), a write taken at the edge that closes the channel (n + 2 or n + 3),
       writes offered in the reset taken at the first register clock edge from m + 4, a START there whose layer
       reads the expected CYCLES, and no stream port open. It failed on the frozen RTL (CYCLES 1044 against 1046)
       and passes with the gate change (run mutants-top)
   * - V6
     - ``s_axi_aclk`` stops while ``pll_cfg_en`` is low, against the interface's "never stops", and a read
       completes only while the synchronized lock is 1, so STATUS.PLL_LOCK never reads 0.
     - low
     - Both documents say that ``s_axi_aclk`` runs only while the synchronized lock is high, stopping while
       ``pll_cfg_en`` is low and before the first lock. PLL_LOCK stays as the synchronized lock, reads 1 in every
       completed read, and is kept for software that polls after configuring the PLL.
     - Bench start-up (no stream clock before ``pll_cfg_en``, polls PLL_LOCK). Bench run ``pll_relock``: with
       ``rst_n`` low, ``pll_cfg_en`` is low for five reference cycles after the lock. Neither forwarded clock has
       an edge and no port opens until ``s_axi_aclk`` runs again. ``stream_clk`` runs within a core period of
       ``pll_cfg_en`` rising, and ``s_axi_aclk`` starts 4 core cycles after the lock, 64 reference cycles later,
       on every second core edge. A STATUS read offered while the PLL was off is taken at the first
       ``s_axi_aclk`` edge and returns PLL_LOCK 1 and CORE_RESET 1, the registers keep their values, and a START
       offered meanwhile is taken at the first register clock edge from m + 4 and runs a layer. It passes
   * - V7
     - The gated register clock is high for the PLL's high phase, not half the period, and the plan still
       called it a divide by 2. At a 45% PLL duty cycle it would be 409 ps against the 455 ps promised.
     - low
     - The constraints define ``clk_axi`` with ``-edges {1 2 5}``. Both documents give the high time as the
       PLL's high phase, 454.5 ps at the 50% that its model and constraints take (its views give no duty), less
       the tree and pad distortion. The minimum high time at the pin waits for the routed top.
     - Sign-off pulse width at the top, run route-top-first: met in both modes at every corner (worst slack
       288 ps at SS)
   * - V8
     - Both protocol models still have the router Y step and a north input, which the design no longer has. The
       injection row choice, the drop with credit and the three-input psm router are not modelled, and a flit
       injected into a row without its tiles is lost unchecked.
     - medium
     - The models are brought to the built-port routers and the injection row choice, with a fault switch for a
       flit injected into a row that holds none of its tiles, which must give a lost-flit counterexample.
     - Murphi ``mesh_messages`` and ``router_pipeline`` with the built-port routers, the three-input psm router
       and the ingress row choice. All 16 runs of ``make model`` end as expected, the longest in 6 s. The
       wrong-row fault (``fault_r5_wrong_row``) loses a row-0 multicast at ``u_tile_r1c0`` and stops on "no flit
       dropped for want of a route"
   * - V9
     - The figures disagreed: 15,000 cells a tile in the level table against about 51,900 in the text, 32 weight
       lists against 24, and 0.24 um2 a cell against 0.156 um2 from the first synthesis.
     - low
     - The level table gives the measured cells, the weight load counts 24 lists, and the top area uses the top's
       own synthesis (0.13 um2 a cell).
     - None (figures of the specification)
   * - T1
     - The divider phase has no reset and keeps its value while the PLL is stopped. With it alone as the register
       clock gate's enable, a phase of 1 from power-up or from a PLL stop passes the gate's latch at the PLL's first
       edge, so ``s_axi_aclk`` pulses 455 ps after ``pll_cfg_en`` rises, about 640 ns before the lock. An SoC that
       waits for ``s_axi_aclk`` then releases its resets early.
     - medium
     - ``pll_cfg_en`` low clears the divider phase at once, so the gate's latch holds 0 at the PLL's first edge
       and ``s_axi_aclk`` has no edge before the lock.
     - ``+test=aclk_lock``: power-up and PLL restarts with ``rst_n`` low, no ``s_axi_aclk`` edge before the lock.
       Four-state reset simulation (R4)
   * - T2
     - The sequencer drops busy at the core edge that raises its end pulse, and DONE is set one or two core edges
       later on the register clock. If STATUS.BUSY follows the sequencer's busy, a read at the edge that sets DONE
       returns BUSY = 0 and DONE = 0, so software skips the clear at step 1 of the layer sequence and finds DONE
       already set by the old layer at step 5.
     - medium
     - STATUS.BUSY and the acceptance of START count the end pulse as busy, so BUSY stays 1 up to the edge that
       sets DONE and a START written at that edge is ignored.
     - ``+test=done_edge``: STATUS reads and a START at the edge that sets DONE
   * - T3
     - With ``rst_n`` sampled low by two core edges (m = n + 2), ``core_reset_n`` rises after edge n + 3, but the
       core logic is cleared only at edges n + 4 and n + 5. Ports masked by ``core_reset_n`` alone take a stream
       word at the edge of the clear, offer a result of the killed layer, set DONE and pulse ``irq`` for a layer
       that ended at n + 3, and read BUSY = 1 at n + 4.
     - medium
     - The stream readies, ``ofm_out_valid``, the setting of DONE and STATUS.BUSY follow ``core_running``, the
       AND of ``core_reset_n`` and both array reset registers, so they open two array edges after
       ``core_reset_n`` rises, once the core logic has been reset.
     - ``+test=reset_short``: the shortest core reset during a layer, with words offered on both inputs and a
       result held on the output
   * - T4
     - When edge n + 1 is an ``s_axi_aclk`` edge and the PLL is stopped after it, ``core_open`` without reset
       keeps the 1 that it sampled there. After the restart with ``rst_n`` still low, AWREADY and WREADY are high
       at the first ``s_axi_aclk`` edge, and a START written there is answered OKAY and dropped, so no DONE comes.
     - medium
     - The synchronized lock clears ``core_open``, so AWREADY and WREADY stay low until the first ``s_axi_aclk``
       edge from m + 2.
     - ``+test=relock_write``: a PLL restart with ``rst_n`` low and a write offered at the first ``s_axi_aclk``
       edge after it

The Murphi models and the white-box simulation are run by the project's own targets, and the bench runs by the
sign-off command. Apart from V8, the model ``router_pipeline`` covers no row of this table. It checks the router's own cycle
behaviour (the FIFO bypass and its credit, the all-or-nothing fork, the drop of a PSUM, the local output register
reloaded in the cycle of its grant), and its fault run, no credit for a bypassed flit, must fail. Where a row names
a sign-off check at layout level, the figure comes from the routed database, and until that run the row stays open.
