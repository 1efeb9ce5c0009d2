Top mutants, idle reset and PLL relock
======================================

The top's mutants passed exactly at the bars at RTL freeze. We ran ``signoff run signoff/npu_top.toml --only
lock,design,bench,mutants --out build/verif/signoff_mutants -j 4`` on the frozen RTL to list the survivors, traced
each one, and added two bench runs for review rows V5 and V6. The draw follows the RTL's text, which did not
change, so every run below judges the same mutants.

First run
---------

17 minutes at 4 jobs, with the ten runs of the bench:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1012 s
   all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
   control: 70 % (at least 70), 14 of 20 caught (1 others proved equivalent)

Two survivors (16 and 18) invert a register's output that also feeds the register's own hold path, so the bit
toggles on every clock edge while the register holds, as the mutated netlist shows for both. No survivor
can be shown at a port or a register in any sequence that the interface allows, so none got a test:

.. list-table::
   :header-rows: 1
   :widths: 6 30 64

   * - #
     - mutant
     - why no port or register shows it
   * - 7
     - r0c0 psm arbiter, ``ahead[3]`` of the local input inverted
     - It only matters when a DRAIN (west input) and an OUT word of the tile's own drain (local input) request
       together. The sequencer sends the next DRAIN only after the egress has taken the last OUT word of the block,
       so they never meet.
   * - 16
     - sequencer ``ifm_count[13]`` inverted
     - The bit toggles while held. Its only reader, the ifm ingress, loads it at ``layer_start``, exactly two core
       edges after the latch in every sequence, and so reads the latched value.
   * - 18
     - r0c1 ``act_mode[1]`` inverted
     - The mode toggles between BROADCAST and INTERLEAVE, or GROUP and UNICAST. With the ROUTE act mode equal to the
       ifm mode, as the interface requires, BROADCAST and INTERLEAVE flits already carry mask 8'hFF, and GROUP and
       UNICAST differ only in the Y step, whose outputs are not built.
   * - 20
     - r1c1 psm local grant without ``drain_space``
     - A DRAIN would be dropped at a full drain register. The register empties before the last OUT word of its block
       leaves the tile, and the next DRAIN for the tile comes after that word reaches the egress.
   * - 92
     - quiescence without the stream and credit terms
     - The last block completes only after every ifm and weight word of the layer has reached its PE, and the
       injection credits are back a few cycles later, so at the last block both streams are done and the counters
       full. Only a layer with more stream words than its jobs take, which the interface excludes, shows it.
   * - 94
     - sequencer ``route_word`` latched in every cycle
     - Its only reader is the unit-9 CFG flit, loaded into the wgt injection at the fourth core edge after the START
       write's edge (the credits are full at START). The next register write can complete at that edge at the
       earliest, so the flit carries the value from START.
   * - 99
     - r1c1 wgt router ``position_col[0]`` stuck at 1
     - Column 1 sets the bit anyway. The strap is sampled at the tile's first clock edge, which comes in the power-up
       reset with the array gate forced open.
   * - 106
     - array clock gate always requested
     - The gate never closes. Only idle power shows it.
   * - 108
     - PE weights ``upper_pending`` not cleared
     - It differs only when a WGT flit is written in the first cycle of a tile reset. The stray bit clears itself at
       the next edge, still in reset, since a reset in traffic holds the tile for two edges. The one-edge tile reset
       comes only with the gate closed, when no weights flow.
   * - 109
     - quiescence without the act injection credits
     - As 92.

New bench runs
--------------

``+test=reset_idle`` makes four idle resets of exactly two core periods with the array gate closed, two with the
register clock on the even core edges from n and two on the odd ones, and checks the edges that the interface
notes give under Resets. AWREADY and WREADY, STATUS.CORE_RESET and the write channel behave as specified in all
four. The last reset offers a START in the reset, taken at the first register clock edge from m + 4, and its layer
gives the right output, but CYCLES is short:

.. code-block:: text

   idle reset at 1147.3 ns, register clock on the even edges from n: writes closed after n + 2 to n + 3
   ERROR at 2118.280 ns: CYCLES 1044 after a START in the first cycle after the reset, expected 1046
   BENCH FAIL

With m = n + 2 the forced gate request (``~core_reset_n``) falls after edge n + 3, but ``gate_hold`` is loaded
from the low ``array_reset_n`` only at edge n + 5, so the gate stays closed for edges n + 5 and n + 6.
``array_reset_n`` rises only at the next array edge, n + 7, and the sequencer leaves reset at m + 6 against the
interface's m + 4. The START stays pending and the layer runs, but it starts two edges late. With the register clock
on the odd edges the first write lands at m + 5 and the delay does not show. Mutant 106, whose gate never closes,
passes the run. So does a copy of the RTL whose gate request also holds while ``array_delay`` or ``array_reset_n``
is low, and that copy passes the other eleven runs too. We leave the RTL frozen, so the run stays a listed miss in
the pending list.

``+test=pll_relock`` lowers ``pll_cfg_en`` for five reference cycles with ``rst_n`` low, after the lock. It passes:

.. code-block:: text

   PLL off at 998.7 ns, on at 1048.7 ns, first stream_clk edge at 1049.2 ns, lock at 1685.0 ns
   first s_axi_aclk edge 4 core cycles after the lock

Both runs were seen to fail on copies of the RTL with one fault each (built under ``build/verif``, not kept):

=============================================== ============ ====================================================
copy                                            run          first message
=============================================== ============ ====================================================
AWREADY and WREADY without ``core_open``        reset_idle   write taken at edge n + 5, expected n + 7
AWREADY and WREADY without ``core_open``        pll_relock   START taken at edge m + 3 after the relock
register clock divider not held by the lock     pll_relock   s_axi_aclk not started a few core cycles after the lock
lock synchronizer not cleared by ``pll_cfg_en`` pll_relock   s_axi_aclk not started a few core cycles after the lock
=============================================== ============ ====================================================

Second run
----------

The same command with the twelve runs stops before any mutant, since every run must pass with no mutant on:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 44 s
   ERROR mutants      0 of 1 items passed, 162 s
           error run: with no mutant on, run test=reset_idle of npu_tb does not pass on the RTL as Yosys reads it

For the figures we ran the mutants once more with a copy of ``design.json`` in the build folder that leaves
``reset_idle`` out (11 runs):

=============== ===================== ============================= =====================
mutants         first run (10 runs)   same command (12 runs)        without reset_idle
=============== ===================== ============================= =====================
all             26 of 30              not run, reset_idle fails     26 of 30
control         14 of 20              not run, reset_idle fails     14 of 20
=============== ===================== ============================= =====================

The run without ``reset_idle`` took 17 minutes and left the same ten survivors, as the reasons above predict, and
``pll_relock`` passes on every one of them. Coverage stops on ``reset_idle`` in the same way. Without it, it gives
99.41% of lines (1015 of 1021) and 98.78% of branches (484 of 490), as at freeze. Until the gate request is fixed,
the bench run, the mutants and the coverage stand in the pending list, and CI ends its top bench step open instead
of passed. Not run: the gate-level simulation, where ``reset_idle`` will fail as it does on the RTL.

After the gate change
---------------------

The gate request of ``npu_reset_ctrl`` now also holds while ``array_delay`` or ``array_reset_n`` is low, which
fixes the late release that ``reset_idle`` found. We ran ``signoff run signoff/npu_top.toml --only
lock,design,bench,coverage,mutants -j 3`` on the changed RTL with the bench unchanged. It took 21 minutes:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 130 s
   PASS  coverage     3 of 3 items passed, 138 s
   FAIL  mutants      1 of 2 items passed, 1285 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
           control: 75 % (at least 70), 15 of 20 caught (1 others proved equivalent)

Coverage is 99.41% of lines (1015 of 1021) and 98.78% of branches (484 of 490), as before. The changed line of
``array_request`` moved the draw. The earlier survivor 106 (``~core_reset_n`` stuck at 1) left the control draw,
and a new mutant of the same line entered the draw over all modules as number 18. The other survivors are the earlier
ones under new numbers, with the same text:

=== ======= ================================================ ====================================================
#   earlier mutant                                           reason
=== ======= ================================================ ====================================================
7   7       r0c0 psm arbiter, ``ahead[3]`` of the local      as earlier
            input inverted
16  16      sequencer ``ifm_count[13]`` inverted             as earlier
18  new     ``~array_delay`` inverted in ``array_request``   below
19  18      r0c1 ``act_mode[1]`` inverted                    as earlier
21  20      r1c1 psm local grant without ``drain_space``     as earlier
92  92      quiescence without the stream and credit terms   as earlier
94  94      sequencer ``route_word`` latched in every cycle  as earlier
99  99      r1c1 wgt router ``position_col[0]`` stuck at 1   as earlier
107 108     PE weights ``upper_pending`` not cleared         as earlier
108 109     quiescence without the act injection credits     as 92
=== ======= ================================================ ====================================================

Mutant 18 requests the gate while ``array_delay`` is high, which it is from the power-up reset on, so the gate never
closes. The two requests differ only in the cycle after edge n + 3 of a reset of two core periods (m = n + 2) that
found the gate closed, and the mutant never closes the gate. Its resets therefore all take the path with the gate
open, which the interface notes (Resets) say changes nothing at the ports. We checked this on a copy of the RTL with
the mutant (built under ``build/verif2``, not kept). A trace of every output at every core edge was the same as on
the RTL in all twelve runs.

The register that shows it is the gate's enable in the clock root, and the array clock at the tile pins shows it
too. We wrote the check for the idle window as a count of clock edges at a tile's ``clk`` pin, and the bench may not
reach inside the design:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 25 s
           fail bench/inside: 1 places where the bench reaches inside the design: tb/npu_tb.sv:1223 dut.u_tile_r0c0

The mutants are also simulated on the flattened netlist that Yosys writes, where no such scope exists
(``Can't find definition of 'u_tile_r0c0' in dotted scope/variable: 'dut.u_tile_r0c0'``). The check was
therefore taken out again, and the bench is as it was. The gate's state shows only in idle power, which ``make
idle-power-top`` measures over the workload's idle window (``idle_start_ns`` to ``idle_end_ns``). A gate that stays
open raises that figure, which the specification limits to 15% of full load. The proof that would replace the mutant as equivalent gave no result
within its time limit on this design.

================= =================================== ==============================
check             frozen RTL                          after the gate change
================= =================================== ==============================
bench             15 of 16, ``reset_idle`` fails      16 of 16
coverage          stops on ``reset_idle``             pass, 99.41% lines
mutants, all      26 of 30, without ``reset_idle``    25 of 30 (bar 26)
mutants, control  14 of 20, without ``reset_idle``    15 of 20 (bar 14)
================= =================================== ==============================

The mutants over all modules stay one short of the bar, with mutant 18 as the cause, so the mutants check needs its
row in the pending list. Not run: the gate-level simulation and the power and idle-power checks, so the idle power
with the new request is not measured yet.

Second look at the top's survivors
----------------------------------

We took the five survivors of the draw over all modules again, from the interface alone, and looked for a legal
sequence after which any top-level output differs in any cycle. We found none, so the bench is unchanged. Each
mutant was rebuilt by hand in a copy of the RTL under ``build/verif_mut`` (not kept) and switched on by a plusarg. A scratch
copy of the bench wrote every top-level output at every core edge and counted the condition that each mutant needs
inside the design. We ran the twelve runs, 200 more seeds of ``stalls``, ``reset_core``, ``modes``, ``unicast``
and ``mode_change``, and five extra layers on tile 0 alone, tile 5 alone, tiles 0 and 1, tiles 0 and 5 and tiles
4 and 5 (GROUP, three to nine blocks, with and without output stalls). Every run passed on every mutant, and every
output trace matched the unmutated RTL's.

7, r0c0 psm arbiter, ``ahead[3]`` of the local input inverted
  Only ``grant[4]`` changes, and only in a cycle where the west input (``request[3]``) and the local input
  (``request[4]``) both request. The west input of r0c0's psm router carries only DRAIN flits for tiles 0 to 3,
  and the local input only the OUT words of tile 0's read queue. Let edge L grant tile 0's last OUT word of a
  block. The egress takes it at L + 1 at the earliest, ``block_done`` is high after L + 1, the sequencer enters
  DRAIN_ISSUE at L + 2, ``drain_inject_valid`` rises at L + 3, and the next DRAIN requests at the west input
  from L + 3 to L + 4. Output stalls only delay this. From L on, tile 0's queue is empty, since
  ``drain_issued_all`` and then ``drain_pending`` stop its reads, and it stays empty until a later DRAIN for
  tile 0 has been written into its drain register. No further DRAIN is issued until that block's last word has
  reached the egress. The first DRAIN of a layer finds every queue empty, because the previous layer left
  DRAIN_WAIT only after its last ``block_done``. The two requests therefore never meet after the power-up reset.
  They met once per run, at the first core edge after ``pll_cfg_en`` rose, on the random start state before the
  reset had acted, and the traces were still the same.

16, sequencer ``ifm_count[13]`` inverted
  The latch has no reset, and its hold path reads the inverted bit, so after the load edge e0 the bit reads wrong,
  after e1 right, after e2 wrong, and so on. Its only reader is ``u_ingress_ifm``, which loads ``words_left``
  while ``layer_start`` is high. ``layer_start`` is high only between e1 and e2, because the sequencer goes
  IDLE to WAKE at e0 with ``wait_count`` 1, reaches 0 at e1 and leaves for CONFIGURE at e2. ``gate_enable`` is
  set at e0 and ``array_enable`` at e1, so the array clock has an edge at e2 whether the gate was closed or open.
  The ingress therefore always loads the correct value at e2. The latch cannot load again at e1, since the state
  is WAKE. A START that is pending while the sequencer is in reset reloads the latch at every edge, and the last
  load is still e0. A core reset between e0 and e2 resets the sequencer and the ingress from the same
  ``array_reset_n``.

18, ``~array_delay`` inverted in ``array_request``
  ``array_delay`` is high outside a reset, and ``~core_reset_n`` covers the reset itself, so the gate never closes.
  With the gate closed, every array register holds. With it open, every array register is clocked, but at rest
  it loads its own value: ``inject_valid`` and the link ``out_valid`` load 0, the credit counters stay full,
  the FIFOs take no flit, and the egress's ``out_data`` reloads ``word_data``, which changes only with
  ``result_valid``. The partial-sum clear is the one exception. It runs 128 tile edges after a tile reset, but
  the gate closes 16 edges after the array reset, so the unmutated array finishes it in the next layer. Each
  layer's BUF_PSUM flit restarts the clear in every tile of TILE_MASK, and tiles outside TILE_MASK take no words,
  so the clear index is never seen. At reset entry the unmutated array restarts at n + 3 and the core logic
  enters reset at n + 5 instead of n + 4. In that extra edge the sequencer can take a START written at n + 2 or
  n + 3, but it is reset at n + 5, before ``layer_start`` reaches the ingress, and ``~core_ready`` clears
  ``start_request`` in both designs. BUSY and the layer end are masked by ``core_ready`` meanwhile. Only the
  array gate's enable, the array clock (11210 against 12579 array edges in ``workload``) and idle power differ.

19, r0c1 ``act_mode[1]`` inverted
  The act router reads its mode only as ``broadcast_mode`` (mode 0) and ``unicast_mode`` (mode 3).
  ``unicast_mode`` only feeds the north and south routes, which the act router does not build. The flipped bit
  turns 0 into 2 and 1 into 3, so ``broadcast_mode`` differs only while the configured act mode is BROADCAST or
  INTERLEAVE. The interface requires the IFM_CFG mode to match then, and in those two modes the ingress gives
  every ACT and ABUF flit the mask 8'hFF. Forcing the mask to 8'hFF therefore changes nothing in ``need``,
  ``load`` or ``wanted``. The reset value UNICAST reads as GROUP or UNICAST, never as BROADCAST. The router mode
  flit reached r0c1 at least 21 cycles before the first ACT flit of its layer, because the ingress opens only
  after SETTLE. Only a layer that breaks the rule on the act and IFM_CFG modes would show the mutant.

21, r1c1 psm local grant without ``drain_space``
  The mutant drops a DRAIN that the unmutated tile would hold, and only in a cycle with a DRAIN in r1c1's psm
  local output register and ``drain_space`` low. ``drain_space`` is low during the tile's reset and one edge
  after it, for one edge after a BUF_PSUM configuration flit, for one edge after each ``drain_write``, and from a
  ``drain_write`` to the edge after ``drain_free``. A reset clears every DRAIN in flight, and a new one needs a
  START. The first DRAIN of a layer follows 16 edges of SETTLE after the BUF_PSUM flit, which is at least 17
  edges from the clear to the first ``drain_write``. With tile 5 alone in TILE_MASK, let edge X issue the
  block's last read. ``drain_free`` raises ``drain_space`` at X + 1, and the last word enters the queue at X + 2.
  It leaves r1c1 at X + 3 and r1c0 at X + 4 at the earliest, and the egress takes it at X + 5. Then
  ``block_done`` is followed by DRAIN_ISSUE at X + 6, injection at X + 7, r1c0's east register at X + 8 and
  r1c1's local register at X + 9, so the next ``drain_write`` comes at X + 10. That is nine edges after the space
  returned, which is also the smallest gap that we measured. With more tiles the other tiles' drains come
  between. Stalls only lengthen every one of these gaps.

======== ========================================== =============================================
mutant   condition counted over every run            outputs against the unmutated RTL
======== ========================================== =============================================
7        west and local request at r0c0: 0           same in every cycle of every run
16       wrong count loaded: 0 of 892 layer starts   same
18       array gate closed: never                    same, array edges differ
19       ACT flit without 8'hFF in mode 0 or 2: 0    same
21       DRAIN waiting with ``drain_space`` low: 0   same
======== ========================================== =============================================

We then ran ``signoff run signoff/npu_top.toml --only lock,design,bench,mutants -j 3`` on the unchanged tree.
It took 20 minutes and gave the same survivors:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 41 s
   OPEN  mutants      1 of 2 items passed, 1197 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   control: 75 % (at least 70), 15 of 20 caught (1 others proved equivalent)

The mutants over all modules stay one short of the bar, and the pending entry stands. Not checked: a formal proof
of any of the five, since the command's own proof gave no result in its time limit. Layers that break the rules
in the Layer sequence section of the interface were not tried, because the array does not check its settings.

A longer proof
--------------

The mutants check replaces a mutant that a proof shows to change no output, and counts one whose proof is still
undecided after about a minute as a survivor. The command's ``patience`` setting multiplies every tool's time-out.
We ran ``signoff run signoff/npu_top.toml --only lock,design,bench,mutants -j 3`` once more with ``patience = 5``
in a copy of the configuration outside the checkout (not committed), on the RTL of commit 37dfbac, which is the
frozen RTL with its four changes. It took 19 minutes and gave the same verdict and the same ten survivors:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1165 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
           note: survivor 18 (all): ../main/rtl/npu_reset_ctrl.sv:85: '~array_delay' inverted, in the logic of
           u_clock_root.array_request

None of the five survivors over all modules was proved equivalent with this setting either, so the configuration
keeps the default. This is the third attempt on the mutants over all modules, after the new bench runs and the second look
above; the check stays in the pending list with 25 of 30 against 26.
