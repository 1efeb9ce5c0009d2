Bench: core reset with the egress full
======================================

The egress counts the output space that every flit it takes reserves (two bytes of a result word) until that
word leaves the port, and takes no flit while 16 flits are reserved: the port register and three queued words.
A reset that leaves this count as it was would take no result after the reset, or fewer in flight. The twelve
bench runs passed one such fault: line 123 of ``rtl/npu_egress.sv`` written as ``if (!rst_n && layer_start)``
instead of ``if (!rst_n || layer_start)``, which keeps the count through a core reset. This record gives the run
added for it (commit 80c7669) and what it measured. The RTL is unchanged.

Why the bench missed it
-----------------------

With the fault the count is cleared only when a reset and ``layer_start`` come in the same cycle, so it keeps
through the bench's core resets. The bench's simulation starts it at zero, and ``reset_core`` entered its second
core reset, taken while results stream out, with 4 flits reserved (read with a print added to a copy of the
egress, not committed). The layer after the reset then ran with at most 12 flits in flight instead of 16 and gave
every word, at a rate that the bench does not judge.

The clear at ``layer_start`` alone cannot be shown at the ports: a layer gives a multiple of 8 results
(Interface, Output stream), so every word that it starts is completed and leaves, and the sequencer starts the
next layer only from idle, after the egress has reported itself empty. The count is therefore zero at every
``layer_start`` that the interface allows.

The run
-------

``+test=reset_core`` now makes three core resets in traffic instead of two. The third comes after the sink has
held a result word for 200 edges with ready low, and ready stays low until eight edges after the reset's first
edge, after the core logic has entered reset (edge n + 4, Interface, Resets). After it the layer runs once
more, to the end, with every output word compared. The print in the copy of the egress read 16 flits reserved at
the third reset: the port register, two queued words and four flits behind them.

=============================================== ================================================================
run                                             result
=============================================== ================================================================
bench, RTL as committed (``signoff run          16 of 16 items passed; ``reset_core``: resets at 1,183.9,
signoff/npu_top.toml --only bench``)            2,052.1 and 3,101.2 ns, layer done with 48 words at 4,149.2 ns,
                                                97 words checked, 4,556 core cycles
bench, the fault in a copy of the checkout      15 of 16 items passed: ``reset_core`` failed, "watchdog: 60001
                                                core cycles, 144 ifm, 256 wgt words taken, 0 output words"
bench before commit 80c7669, the fault          16 of 16 items passed (the fault survives, as reported)
``make ci-bench-top`` (lock, design, bench,     lock, design, bench and coverage passed; mutants open, 25 of 30
mutants, coverage; 6 jobs)                      against 26 and 15 of 20, the same five survivors as before
                                                (none is in the egress); coverage 99.415% of lines (1,020 of
                                                1,026) and 98.783% of branches (487 of 493), unchanged
=============================================== ================================================================

All runs of the bench together took under a second of simulation; the bench check took 34 s with its build.

Rebuild and sign-off
--------------------

The bench is also sign-off's gate simulation, so both levels were built again from the committed files at commit
80c7669 in an empty build folder (``make tile-views THREADS=8``, 74 minutes; ``make top-final THREADS=12``, 2 hours
53 minutes) and the top signed off with the new bench. The rebuild repeated the earlier runs: the tile has
46,656 cells, as in run route-tile-clones, and the top 18,964, with the same port hold repair as in run
route-top-port-hold (52 ports in round 1, 8 in round 2, none in round 3; output hold at FF +10.07 ps at
``ofm_out_data[56]``).

``signoff run signoff/npu_top.toml -D tile_views=build/npu_tile/views/routed -j 14 --record`` (37 minutes):

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   OPEN  electrical   11 of 13 items passed      fail slew/func/SS: 6 pins over; worst 0.06741 ns (at most 0.05)
   OPEN  mutants      1 of 2 items passed        fail all: 83.333 % (at least 85), 25 of 30 caught
   OPEN  lvs          6 of 7 items passed        fail shorts: 128 shorts
   FAIL  levels       0 of 1 items passed        fail npu_tile: no run of its own has judged this GDS
   SIGNOFF FAIL npu_top (not signed off): 25 passed; failed: levels; open: mutants, lvs, electrical

Gate simulation ran every bench run, ``reset_core`` with its three resets among them, on the synthesized and on
the final netlist from three random starts and from all ones, and all passed. Slack is that of run
route-top-port-hold to the picosecond: setup +13.1 ps at SS (shift +4.057 ns), functional hold +29.1, +16.1 and
+6.2 ps at SS, TT and FF, output hold +10.07 ps at FF. The three open items are those of ``signoff/pending``, with
the same figures.

The levels check failed because the build folder was new and the tile's own sign-off run had not yet been made on
its GDS. The same gap left the tiles out of the block's power: the run gave 9.13 mW, which is run
route-top-port-hold's 338.2 mW less eight times the tile's 41.134 mW. This run's
``--record`` figures were therefore not kept: ``runs/signoff.csv`` still holds those of run route-top-port-hold.

The tile's run on the rebuilt GDS, ``signoff run signoff/npu_tile.toml -j 14`` (17 minutes), gave ``SIGNOFF PASS
npu_tile: 29 passed``; its record check compared the 20 figures of ``runs/signoff.csv`` and passed (41.134 mW at
SS, 45,945 synthesized cells, as in run route-tile-clones). The tile's bench is not changed.

The top's run again, the same command after the tile's (35 minutes), gave ``SIGNOFF OPEN npu_top: 26 passed;
open: mutants, lvs, electrical``, as run route-top-port-hold did: levels passed, bench 16 of 16, gate simulation
24 of 24, slack 42 of 42 with the figures above, 338.2 mW for the whole block, and the open items of
``signoff/pending`` with their figures. Its ``--record`` wrote the same 19 figures that ``runs/signoff.csv``
already held, so the file is unchanged.

Not run: ``make flat-timing`` and the project's other layout checks on the rebuilt databases (the rebuilt top has run
route-top-port-hold's cell count, slacks and port hold repair), ``make handoff``, ``make check-views``.

Weakness
--------

No port shows that the egress is full at the third reset. The 200-edge stall fills it in the bench's small case,
where it was read with the print, but a later change to the bench's case or to the drain's rate could leave the
run passing with less reserved and no longer catching a count kept through the reset.
