Top grid at a 5.4 um M7 pitch, judged on the routed sixth build
=================================================================

The sixth top build (run route-top-sixth) failed sign-off's ``ir`` check on ``VDD`` alone: 2.025% against the
2.0% limit, 12.8 mV at the supply point of ``u_tile_r1c3``, with every tile within 0.2 mV of it. The top's own
cells drop at most 5.1 mV; the tiles draw 408 of the 414 mW, each through the top's M7 straps and the M6 to M7
cuts over its own M6 straps. A change of the grid needs a new floorplan and a new build of the top, so it was
judged first on the routed database of that build.

Method
------

``scripts/redraw_grid.tcl`` reads a routed database, removes the special wires of ``VDD``, ``VSS`` and
``VDDPLL``, draws the grid again from a grid script and ``pdn_keepout.tcl``, and writes a new database; the
signal wires stay as they were, so the result judges the drop alone, not DRC or routing. Sign-off's ``ir`` check
then ran on it from a copy of ``signoff/npu_top.toml`` whose ``[files]`` entry ``odb`` names the new database,
with the routed tile's views and the tile's whole sign-off run beside it, as in the top's own runs:

.. code-block:: text

   REDRAW_ODB=build/npu_top/final.odb REDRAW_PDN=flow/npu_top/pdn.tcl REDRAW_OUT=redraw.odb \
     TOP_FLOW_DIR=flow/npu_top openroad -no_init -exit scripts/redraw_grid.tcl
   signoff run npu_top_redraw.toml -D tile_views=build/npu_tile/views/routed -j 2 --only ir --out ...

Drawn again from the sixth build's own grid script, the database gave the sixth build's figures to the last digit
(first row), so the method adds nothing of its own. The second row is the committed grid script with the M7
pairs every 5.4 um in place of 10.8 um (``redraw_grid: 4 special wires removed, grid drawn again from
flow/npu_top/pdn.tcl``):

============================================ ========== ========== ========== ============================
grid on the sixth build's routed database    VDD        VSS        VDDPLL     ``ir`` verdict
============================================ ========== ========== ========== ============================
M7 every 10.8 um (sixth build's grid)        2.0251%    1.74%      0.47%      FAIL, drop/VDD
M7 every 5.4 um                              1.73%      1.37%      0.47%      PASS, 3 of 3 items
============================================ ========== ========== ========== ============================

.. code-block:: text

   PASS  ir           3 of 3 items passed, 389 s
   VDD  Worstcase IR drop: 1.09e-02 V   Percentage drop  : 1.73 %
   VSS  Worstcase IR drop: 8.66e-03 V   Percentage drop  : 1.37 %

Sign-off's ``grid`` check passed on the redrawn database too (9 of 9 items). The 5.4 um pitch went into
``flow/npu_top/pdn.tcl`` for the seventh build, which draws it at its floorplan; that build's own ``ir`` run
gives the figures that count.

Not judged here: DRC and routing of the new grid (the signal wires were not routed against it), and M7's
capacity for the top's own routing, which the seventh build's global route shows.
