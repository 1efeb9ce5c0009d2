Top: hold at the output ports after the last route
==================================================

Run route-top-repair missed functional hold at FF on seven ``ofm_out_data`` ports (-2.07 ps at
``ofm_out_data[59]``, 8.5 ps in all), and ``make flat-timing`` missed on the same seven. This run finds the cause,
adds a last step to the top's routing that repairs and checks hold at the output ports at FF after the last
change to the wiring, and signs the result off again. The tile is that of run route-tile-clones, untouched; the
top's placement, clock tree and routed ECO up to its final step are those of run route-top-repair (commit 37d3809,
whose stamps the new step leaves unchanged), so ``make top-final`` at commit 3857840 ran only the new step and
what follows it.

Cause
-----

The routed ECO's ports and final steps load SS and FF together. With both loaded a forwarded clock takes the slow
latency at FF, so those steps count each port's delays from the port clock's buffer with ``-reference_pin``
(``route_eco.tcl``). On route-top-repair's final step that model read no port under +7.42 ps at FF after its
detailed route. It does not reproduce sign-off's view of the stream outputs:
on the routed database with FF alone loaded and the route ECO's output delays, ``ofm_out_data[59]`` read +47.0 ps,
where the functional SDC as written reads -2.07 ps. With one corner loaded and the SDC as written, the flow's
extraction of the routed database gave sign-off's FF slacks to the hundredth of a picosecond (``ofm_out_data[59]``
-2.07, ``[47]`` -1.97, ``[9]`` -1.79 ps), so the misses were in the layout the final step left, not made by a
later change of wires: filling places cells and the last ECO renames nets. The top before the control repair (run
route-top-clones), routed by the same steps, met functional hold at FF by +2.5 ps at sign-off; nothing in those
steps held the ports to a margin as sign-off reads them.

The step
--------

``flow/npu_top/port_hold.tcl`` runs after the routed ECO's final step and before filling:

- repair, FF alone: each output port under 10 ps of functional hold gets BUFx2 (RVT) delay cells ahead of its
  port buffer, about 12 ps each; new cells are placed with every other cell locked, the changed nets are routed
  again globally and the top again in detail along the global routes, and the ports are timed on the new wires,
  up to three rounds;
- check, one session a corner (FF, TT, SS): functional hold at every input and output port and setup at every
  output port; a port under zero stops the build.

The check failed on the database before the repair: ``port_hold check fast: 7 port checks under zero``.

A detailed route of a routed top loaded in a new session routes every net again even with its wires kept: the
first try kept them and its first pass stood at 297,823 violations half way, and was stopped. The step therefore
routes from the global routes, as the route ECO's steps do. Within one session the router's second call is
incremental; renaming a cell that ``insert_buffer`` had named stopped it (DRT-0297), so the cells keep the names
that ``insert_buffer`` gives them.

============================= ================================================================================
round                         result
============================= ================================================================================
1, on the final step's wires  52 ports under 10 ps (``ofm_out_data[59]`` -2.07 ps worst), 53 cells; top routed
                              again in detail, 0 violations; every port at +9.12 ps or more at FF
2                             8 ports between +9.12 and +9.96 ps, 8 cells; incremental route, 0 violations
3                             no port under 10 ps; 61 cells in all
check, FF                     output hold +10.07 ps (``ofm_out_data[56]``), input hold +32.63 ps, output setup
                              +238.1 ps
check, TT                     output hold +16.11 ps (``ofm_out_valid``), input hold +46.93 ps, output setup
                              +192.8 ps
check, SS                     output hold +29.06 ps (``ofm_out_valid``), input hold +71.69 ps, output setup
                              +108.4 ps
============================= ================================================================================

The step took 25 minutes at 12 threads, 9 of them in the second, incremental route, and the three checks under a
minute each. Wire length 156,400 um (156,282 um before).

Sign-off
--------

``signoff run signoff/npu_top.toml -D tile_views=build/npu_tile/views/routed -j 10 --record`` (commit 3857840 with
the output-hold row taken out of ``signoff/pending``, 41 minutes; a first start with the row still in failed the
slack check with "nothing fails under the pending row ... remove the row" and was stopped):

.. code-block:: text

   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 6 pins over; worst u_tile_r1c2/psm_w_in_data[25] 0.06741 ns (at most 0.05)
   PASS  slack        42 of 42 items passed
   PASS  crossings    8 of 8 items passed
   OPEN  lvs          6 of 7 items passed      fail shorts: 128 shorts
   OPEN  mutants      1 of 2 items passed      fail all: 83.333 % (at least 85), 25 of 30 caught
   PASS  drc          3 of 3 items passed      377 of the die's 1885 windows
   SIGNOFF OPEN npu_top (not signed off): 26 passed; open: mutants, lvs, electrical

The three open items are those listed in ``signoff/pending`` before this run, with the same figures.

=============================== ======================== ========================
figure                          route-top-repair         route-top-port-hold
=============================== ======================== ========================
setup at SS (func, shift)       +14.0 ps, +4,062 ps      +13.1 ps, +4,057 ps
hold func at SS, TT, FF         +6.0, +0.2, -2.07 ps     +29.1, +16.1, +6.2 ps
hold shift at SS, TT, FF        +16.8, +11.3, +7.4 ps    +16.5, +10.5, +6.2 ps
output hold func at FF          -2.07 ps                 +10.07 ps (``ofm_out_data[56]``)
power, whole block              338.2 mW                 338.2 mW
placed cells, top               18,903                   18,964
cell area, top                  2,375.45 um2             2,379.89 um2
wire length                     156,282 um               156,400 um
=============================== ======================== ========================

The worst functional hold at SS and TT is now ``ofm_out_valid``, which the step did not need to touch, and at FF
an internal path into ``u_ingress_wgt.inject_data[30]`` (+6.2 ps; the final step's wires gave it +7.4 ps).

Flat timing
-----------

``make flat-timing FLAT_JOBS=2`` on both routed netlists with their SPEF (11 minutes):

.. code-block:: text

   mode   corner  check  wns_ns  tns_ns  failing  inside_tile  tile_to_tile  tile_to_top  top_to_tile  top_only  result
   func   SS      setup  0.011   0.000   0        0.013        0.236         0.150        0.011        0.022     PASS
   func   SS      hold   0.006   0.000   0        0.006        0.142         0.019        0.167        0.029     PASS
   func   FF      hold   0.005   0.000   0        0.005        0.054         0.022        0.041        0.006     PASS
   shift  SS      setup  4.057   0.000   0        9.104        9.327         4.363        4.272        4.057     PASS
   shift  SS      hold   0.006   0.000   0        0.006        0.142         0.019        0.167        0.016     PASS
   shift  FF      hold   0.005   0.000   0        0.005        0.054         0.022        0.041        0.006     PASS
   flat timing: PASS

Project checks
--------------

On the new top: ``check-floorplan-top-final`` (2.300:1, channels 10.008 um), ``check-keepout-top``,
``vt-share`` (tile 8.2%, top 9.8% of 18,964 cells, die 8.3% of 392,212), ``clock-report-top`` (tile pins 524.6 to
550.0 ps at SS, 25.4 ps apart), ``ir-report-top`` (1.532% VDD, 1.476% VSS, 0.475% VDDPLL), ``scan-shift-top`` (its
broken copy failed, 59 mismatches) and ``idle-power-top`` (7.295 mW idle, 7.40% of 98.538 mW) passed.

Not run: ``make handoff``, ``make check-views``, a second DRC draw (``--seed 2``).

Weakness
--------

The routed ECO's ports and final steps still time the forwarded-clock ports with the buffer-referenced model,
which reads the stream outputs far kinder than sign-off at FF. This step makes the last reading with the SDC as
written; the earlier steps' port repairs are estimates under that model.
