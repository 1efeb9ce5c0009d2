Third top build, routed, lost before finishing
==============================================

This build (flow variant ``final``, the ``top-final`` recipe of commit af8de57, synthesis to placement at 6
threads, clock tree and routing at 12) carried the changes that run route-top-first called for. It was routed
with no overflow and no router violations; the machine was replaced before finishing, so it has no GDS and no
sign-off run. Its figures come from the flow's logs and from an OpenSTA session set up as sign-off sets up
timing (one corner loaded, parasitics extracted from the routed wires, the SDC read after the tree with
``scan_en`` free), which gave the first routed top's sign-off slack (func SS -19.91 and -35.64 ps, func FF
-14.70 ps, shift SS -147.06 ps, shift FF -72.98 ps) to the hundredth of a picosecond.

Changes
-------

- Grid (0afdf6d): the M8 and M9 core straps are 2.0 um wide at the same 8 um pitch and the same centres, so that
  the bump feed points stay where signoff/npu_top.toml puts them. ``pdn_keepout.tcl`` puts no via array where a V7
  array already lies within 0.1 um, and carries no PLL strap east where a core strap already overlaps it. Its log:
  ``11 core VSS straps carried onto the PLL's VSS ring, 2 through a via that was there`` and ``0 PLL VSS straps
  carried east``. The project's grid estimate (OpenROAD's ``analyze_power_grid`` with each tile at 50.9 mW) read
  a VSS drop of 1.83% against 2.10% before; it is not sign-off's figure.
- Ports (001d54d): the PLL's eight configuration ports stand on the south edge east of the keep-out, from
  x = 62.016 um, 1.008 um apart, so that a port buffer fits outside the keep-out. ``port_buffers.tcl`` buffers
  ``pll_ref_clk``, ``test_mode`` and ``scan_en``, which the flow leaves alone; ``scan_enable.tcl`` builds a
  tree for ``scan_en`` by location (fanout 24, BUFx4f): 100 leaf buffers and 6 above them.
- Timing ECO between the clock tree and routing (af8de57, ``cts_eco.tcl``): four runs, one mode and one corner
  each, on placement-estimated wires with the SDC read after the tree. In shift mode the AXI and scan inputs
  get a second minimum input delay 45 ps below the first, and only input hold is repaired.

Flow
----

.. code-block:: text

   clock tree (12 threads, 889 s): worst slack max +2.43 ps, min -44.81 ps (the flow's two-corner view)
   cts_eco shift fast: 36 hold buffers, hold -11.6 -> -2.7 ps
   cts_eco shift slow: no change, hold +28 ps
   cts_eco func fast:  22 hold buffers, hold -> +15.0 ps
   cts_eco func slow:  setup -158.8 -> -44.0 ps (483 cells added or resized), hold +26.8 ps
   global route: 0 overflow, 4.52% of the resources used
   detailed route: 0 violations

The -158.8 ps of the functional SS run lay on the functional input ports' paths; the ECO took them to -44.0 ps,
which is where the input budgets leave them (see below).

Timing of the routed database
-----------------------------

============ ============ ===================================================================================
mode, corner slack (ps)   paths
============ ============ ===================================================================================
func SS      -54.59 setup 385 endpoints, all from ifm_in_valid, ofm_out_ready, wgt_in_valid and wgt_in_data
func SS      -24.12 hold  sequencer registers (done_hold, quiet_count) at D, out_relu at SI
func FF      -18.96 hold  sequencer registers, tile r1c0's act_w_in_data pins
shift SS     -24.12 hold  the same register paths; the AXI inputs pass
shift FF     -18.96 hold  the same register paths
============ ============ ===================================================================================

The shift mode's hold misses fell from -147 and -73 ps to -24 and -19 ps, and the AXI inputs pass. The
setup misses are input paths whose capture registers are clocked about 46 ps before the registers' mean
arrival, against which the input budgets count, with 5% OCV on about 800 ps of insertion. Delaying the early
clock leaf nets behind those endpoints (18 of 40 leaves, by ``insert_buffer -load_pins``) took the worst slack
from -44.4 to -41.2 ps only, and was dropped.

Outcome
-------

The remaining hold misses appear only once the wires are extracted, so they call for a timing ECO on the
routed database with one corner loaded, as sign-off loads it: ``route_eco.tcl``, which the next build runs
between routing and finishing.

Not run
-------

Finishing, GDS, sign-off and the project's own checks: the build's databases were lost with the machine.
