Second top build, stopped in its clock tree step
================================================

This build (flow variant ``final2``, the ``top-final`` recipe's commands and thread counts) was to carry the
changes that the trial and the first routed top called for: scan enable and test mode free in the flow, so that
the scan enable net is buffered and shift paths are repaired; hold and setup margins of 45 and 30 ps; the tile
scan nets renamed; the clock cells connected after the tree; the lock synchronizer on the core tap. It never
reached global routing.

Stops
-----

================================== ============================================================ =========
stop                               cause                                                        change
================================== ============================================================ =========
guard: 2,279 unconstrained         scan_en free without an input delay in the flow              55ec1a5
endpoints (global placement)
repair at -968 ps on stream_clk,   test_mode free: its paths run through the root mux and the   8ce9798
770 rounds, stopped by hand        clock network to the forwarded clock ports
guard: 2 unconstrained endpoints   the false path from test_mode left the clock gates' SE pins  017458a
                                   with no other path
DPL-0033, overlap                  repair sized a held root cell to AND2x6, wider than the      1af408b
                                   space left after it
DPL-0033, site alignment           the new 1.5 um gap was off the site grid                     aee9535
repair at -184 ps on the gates'    the flow's input delay on test_mode counts from the          cea8bee
SE pins, 1,700 rounds              registers' mean clock, the gates sit at the clock's source
EST-0104 after the tree            global_connect after the last parasitics estimate            c7e7d7e
RSZ-0060 after the tree            the 45 ps hold margin asked for 4,673 hold buffers, on scan  none
                                   paths above all, and reached the buffer limit
================================== ============================================================ =========

.. code-block:: text

   repair_timing -setup ... final | -213.451 | u_clock_root.u_axi_gate.u_icg/SE
   repair_timing -hold ...  final | -43.280 | u_axi_regs.buffer_psum_config[3]$_SDFFE_PN0P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 4673 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The last -184 ps became -213 ps with the maximum delay of cea8bee, since the port's input delay still counts the
registers' clock latency. The build was stopped there, and the whole sign-off run of the first routed top took
the machine.

Outcome
-------

A blanket hold margin is the wrong tool here: the first routed top missed hold on 22 endpoints in functional
mode, while a 45 ps margin asks for thousands of buffers on scan paths that already pass. Freeing test mode in the
flow needs a flow-only clocking of the port that neither counts the registers' latency nor reaches the forwarded
clock ports. Commit 936b343 therefore takes the flow back to the settings of the first routed top (functional SDC,
10 ps margins, the clock root's spacing), and keeps the changes that this build passed through: the renamed tile
scan nets, the clock cells' connection after the tree and the lock synchronizer on the core tap. The remaining
slack, slew and port-buffer misses stand in the pending list. The next step for hold is an ECO on the routed
database with sign-off's parasitics, one corner at a time.

Not run
-------

Global and detailed routing, GDS and sign-off of this build were not run.
