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
