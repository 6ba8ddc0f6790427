Top clock tree and H-tree
=========================

The top's tree is built in the ``cts`` stage by ``flow/top/htree.tcl`` (before
the tree builder) and ``flow/top/post_cts.tcl`` (after it). Command:
``make top-cts``, reported by ``make top-clock TOP_DB=...`` at both corners.

Structure
---------

``clk`` enters at the root pin on TopMetal1 at the spine center. A root buffer
feeds a trunk of delay cells, and the trunk's last buffer (``clk_trunk_end``)
is the only split. It drives three loads:

* the west and east arm drivers (buf_16), which stand 12 um either side of the
  center and take the clock along the horizontal arm on Metal5;
* ``clk_spine_root``, the root of the spine's own branch.

Each arm ends at a pair of tap buffers (buf_8), one in the channel's first row
beside each tile's ``clk`` pin. The tiles are mirror images about both arms,
so the four branches have the same cells and the same wire (975 um of arm and
a drop of half the channel). The tree builder then fills in only ``clk_spine``
(919 spine registers, 181 buffers, 6 or 7 levels) and ``pclk`` (51 registers),
through ``-clk_nets``. It never sees the trunk or the H-tree.

Insertion
---------

Every flop and SRAM clock pin must land between 4.6 and 5.1 ns at the slow
corner, so we aim the tiles' mean leaf at the middle, 4.85 ns. A tile's leaf
arrival is its tap arrival plus its own insertion, which we read from the
clock tree path arcs of the tile's slow view (1.279 to 1.494 ns, mean 1.387
ns). ``htree.tcl`` adds delay cells ahead of ``clk_trunk_end``, largest step
first, until the tiles' mean leaf is within half a buf_2 step of the target.
It took eight cells: four dlygate4sd3, one dlygate4sd2 and three buf_2
(2.94 ns at slow, placement parasitics).

``post_cts.tcl`` then delays the spine branch, ahead of ``clk_spine_root``, to
the tiles' mean leaf arrival, and only after that reads the SDC again and
repairs timing.

Extraction against the estimate
-------------------------------

The first routed runs showed that the spine's tree is slower, once extracted,
than placement parasitics make it, and by more than the H-tree:

.. list-table::
   :header-rows: 1

   * - Slow corner, nominal (ns)
     - placement estimate
     - global route estimate
     - extracted (sign-off SPEF)
   * - taps (4)
     - 3.423
     - 3.491
     - 3.540
   * - tiles' mean leaf
     - 4.810
     - 4.878
     - 4.927
   * - spine registers, mean
     - 4.773
     - 5.048
     - 5.195
   * - spine registers, first and last
     - 4.623, 4.844
     - 4.914, 5.149
     - 5.091, 5.363

The spine's latest register came 0.26 ns over the 5.1 ns cap. The estimate
models every clock wire as Metal5, which holds for the trunk and the arms but
not for the lower levels of the spine's tree. ``post_cts.tcl`` now stops the
spine branch 0.30 ns short of the tiles' mean leaf, the spine's extra lag
against the taps in that run. In the fourth run, with that setting,
the branch took one dlygate4sd2 where the third took one
dlygate4sd2 and three buf_2, and the flow's own extraction placed the spine's
registers at 4.644 to 4.878 ns (mean 4.797 ns) and the tiles' mean leaf at
4.893 ns. The same extraction read the third run 0.07 ns earlier than the
sign-off SPEF (spine mean 5.121 against 5.195 ns), so the spine should land
near 4.71 to 4.95 ns in sign-off, inside the window. That is not yet checked
by a sign-off run or the flat insertion check.

Tap spread
----------

The four taps arrive within 1 ps of each other, extracted, at both corners
(3.540 to 3.541 ns at slow, 1.522 to 1.523 ns at fast, third run), against the
limit of 60 ps. Their slew at the tile pins is 91 ps at slow and 42 ps at fast.

Not checked here
----------------

* The tiles' leaves in the table are the tap arrival plus the view's mean
  insertion. The flat checks (``make own-clock-insertion own-tap-spread`` on
  the third run's sign-off netlists and SPEF) gave a latest sink of 5.363 ns
  in the spine (fail), an earliest of 4.825 ns in a tile, a derated skew of
  0.728 ns against 0.8 ns, and a tap spread of 1.0 ps at slow and 0.5 ps at
  fast. They were not run on the fourth run.
* The trunk is tuned at slow only. At fast the tiles' mean leaf came at
  2.130 ns and the spine's mean at 2.178 ns.
