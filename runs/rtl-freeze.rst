RTL freeze
==========

The RTL is frozen at commit c7dd716. Later changes to ``rtl/`` need a reason from a report, a review or a failing
test, and each one gets its own record here.

Changes since the trial netlist
-------------------------------

================================================ =====================================================================
change                                           reason
================================================ =====================================================================
psum drain queue takes no pop credit (b092b3c)   routed tile: setup -12.1 ps at SS from ``psm_w_in_tag`` to
                                                 ``drain_word`` (run route-tile-pes3-141)
no row links between the tiles (7699b83)         first global route of the top: the constant links from row 0's south
                                                 edge to row 1's north edge put 336,000 um2 of guides on M5 over the
                                                 tiles (run top-clock-tree-dev)
unread tile inputs left open (c7dd716)           4,610 tie cells for the north and south inputs could not stand at the
                                                 die's edge, and global routing overflowed along the margins (run
                                                 top-clock-tree-dev)
array gate held open while either array reset    bench run ``reset_idle`` (review row V5): after an idle reset of two
register is low (``npu_reset_ctrl``)             core periods the gate closed again for edges n + 5 and n + 6, and the
                                                 core logic left reset at m + 6 against the interface's m + 4 (run
                                                 mutants-top)
``npu_ingress``: the next values of the stream   top sign-off: setup -20.6 ps at SS from ``ifm_in_valid`` to
counts (``words_left``, ``tile_words``,          ``u_ingress_ifm.g_activations.words_left[14]``, about 335 ps of cells:
``word_pe``, ``flits_left``) kept apart in       synthesis had folded the accept into the count's borrow chain (run
synthesis (``keep``)                             route-top-seventh); with that count alone kept apart, the placed top's
                                                 next worst path from the input ran the same way into ``tile_words``
``npu_egress``: every output word written at     top sign-off: 44 of the 54 setup misses at SS came from
the queue's write pointer, which moves only for  ``ofm_out_ready``, which reached the 192 queue registers' enables
a word not taken into the port register          through the bypass term; the slot written is always free, as in
                                                 ``npu_flit_fifo`` (run route-top-seventh)
``npu_ingress``: the port word written every     top sign-off: setup -22.1 ps at SS on 80 endpoints, all from
cycle into the slot that is free at the end of   ``ifm_in_valid``; 75 of them were the slot registers, whose enables
the cycle; only the slot count takes the accept  the accept reached through three gates and 334 ps of data path (run
                                                 route-top-eighth). A word that is not accepted lies in a slot that
                                                 the count leaves out
top control (12526fc): the register clock gate's  bench runs ``aclk_lock``, ``done_edge``, ``reset_short`` and
enable also takes the synchronized lock; STATUS   ``relock_write`` and the four-state simulation failed on the frozen
BUSY and the START acceptance count the           RTL: ``s_axi_aclk`` pulsed 455 ps after ``pll_cfg_en`` rose; a
sequencer's end pulse; the stream readies,        STATUS read at the edge that sets DONE returned 0x4; after a reset
``ofm_out_valid``, DONE and BUSY wait for both    sampled by two core edges a stream word was taken at edge n + 4, as
array reset registers (``core_running``); the     the ingress was cleared; AWREADY and WREADY opened at the first
lock clears ``core_open``                         register edge after a PLL restart with ``rst_n`` low
================================================ =====================================================================

The top bench (10 runs, 12 since the reset and PLL runs of review rows V5 and V6, and 12 since the four runs of the
top control repair, with the five layer runs joined into ``+test=layers``) and the tile bench pass after each change,
and the workload keeps 89.6% of the MAC slots busy.

Outlines
--------

The outlines follow from the routed tile's utilization and the die's aspect ratio. The tile was first routed at
141.48 um, where it held 51.8% (run route-tile-pes3-141-b, cells 7,821 um2, macros 2,230 um2, core 19,410 um2), and
the outline was then set to the 53% that those areas give:

================ ====================================== ======================================================
level            outline                                measured
================ ====================================== ======================================================
``npu_tile``     139.86 x 139.86 um (19,561 um2), core  52.9% routed (cells 7,804 um2, macros 2,230 um2, core
                 137.70 um square with a 1.08 um margin 18,961 um2), target 53%; run route-tile-pes3-140
``npu_top``      689.724 x 299.88 um (206,834 um2)      aspect 2.300:1, channels 10.044 um, tiles in two rows
                                                        of four, west column 95.136 um for the top's logic;
                                                        run route-top-fifth
================ ====================================== ======================================================

Coverage and mutants at freeze
------------------------------

============ ===================== ===================== ==============================================
level        lines                 branches              mutants (all, control)
============ ===================== ===================== ==============================================
``npu_tile`` 99.66% (580 of 582)   99.62% (260 of 261)   29 of 30 and 19 of 20 (bars 26 and 14)
``npu_top``  99.41% (1015 of 1021) 98.78% (484 of 490)   26 of 30 and 14 of 20 (bars 26 and 14)
============ ===================== ===================== ==============================================

The tile's figures come from its recorded sign-off run at freeze. The top's come from ``signoff run
signoff/npu_top.toml --only lock,design,bench,coverage,mutants`` on the frozen RTL (4 jobs, 18 minutes), which passed
all five checks. No
coverage exclusion is listed: both levels are above 90% without one. Coverage now runs in CI with the bench.

The top's control mutants pass exactly at the bar. The survivors were each traced to a change that no port shows
(for example the array gate held open, or a ROUTE setting followed live instead of latched) and have no cheap test.
