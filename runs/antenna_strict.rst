Strict antenna check
====================

The top's sign-off does not judge the nets into the tile's inputs, because the
tile's abstract has no antenna data. ``make own-antenna-strict`` therefore
runs the kit's antenna deck in KLayout on the merged top GDS, which holds the
four tiles' and the SRAMs' layouts. The deck is edited at run time as the
flow's tool notes give it (``signoff help closing``): a driver's diffusion
counts only on the layers at which the net already reaches it, and every net
is held to the limit of 200 without a diode. The check fails on any marker
(Own checks, section Method).

Eighth routed top
-----------------

We first ran the check on the merged GDS of the eighth routed top (commit
9fcad93), in 14 minutes. It failed with 26 markers::

   marker Ant.b_Metal4 in xbr_tile, ratio 210.7, polygon: (336.49,1266.4;336.49,1266.96;336.62,1266.96;336.62,1266.4)
   marker Ant.b_Metal3 in xbr_tile, ratio 200.8, polygon: (336.49,1266.4;336.49,1266.96;336.62,1266.96;336.62,1266.4)
   marker Ant.b_Metal4 in xbr_top, ratio 200.1, polygon: (1698.9,2111.725;1698.9,2112.445;1699.03,2112.445;1699.03,2111.725)
   FAIL antenna strict: 26 markers in xbr_tile, xbr_top on top_run8.gds

Each marker is a gate shape, repeated for every layer from which the
cumulative ratio is over the limit. Places are in the coordinates of the cell
named, so the tile's markers stand for each of its four placements.

.. list-table::
   :header-rows: 1

   * - Cell
     - Gate shapes
     - Place (um)
     - Ratio
     - Markers
   * - ``xbr_tile``
     - 2
     - x 336.49 to 336.62, y 1,264.38 to 1,266.96
     - 200.8 after Metal3, 210.7 from Metal4 up
     - 10, Metal3 to TopMetal2
   * - ``xbr_top``
     - 4
     - x 1,698.90 to 1,699.54, y 2,109.84 to 2,112.45
     - 200.1 from Metal4 up
     - 16, Metal4 to TopMetal2

Cause and fix
-------------

The flow's antenna repair judged each net with the kit's technology LEF, whose
tables let a diffusion of 0.16 um2 or more on a net raise the allowed
cumulative ratio from 200 to 3,200. A driver's output diffusion is that large,
so these nets passed repair without a diode, while the stricter deck held them
to 200.

The flow now reads a run-time copy of the technology LEF whose diffusion step
is at 2.0 um2 (``flow/strict_antenna.py``). An antenna diode (2.0154 um2)
still raises the allowed ratio, and a gate's own driver no longer does. The
closing run built both levels with it. Global-route repair found 633 nets at
the tile, against 86 on the frozen tile (Tile rebuilt at 52% utilization), and
754 at the top, and ended with none at either level. The repair rounds after
detailed routing also ended with none.

Closing run
-----------

In the closing run (commit ed6d01c) the check gave no verdict, because KLayout
saved its report relative to the folder of the GDS (Own checks, section
Status). Commit a3c5fe7 gives it absolute paths. Rerun on the closing run's
build after commit a3c5fe7, on the same merged GDS, it passed in 13 min 29 s::

   timeout 7200 python3 signoff/own/antenna_strict.py --gds build/top/final.gds --top xbr_top \
           --out build/own/antenna_strict
   PASS antenna strict: 0 markers on final.gds

The report holds all 31 rule categories of the deck (Ant.a to Ant.i, over
every metal and via layer) and no item, so no marker remains.

.. list-table::
   :header-rows: 1

   * - Figure
     - Eighth routed top, commit 9fcad93
     - Closing run, rerun after commit a3c5fe7
   * - diffusion step in the flow's technology LEF
     - 0.16 um2
     - 2.0 um2
   * - nets found by global-route antenna repair, tile and top
     - 86 and not recorded
     - 633 and 754
   * - markers
     - 26 (10 in the tile, 16 at the top)
     - 0
   * - worst cumulative ratio, limit 200
     - 210.7
     - none over the limit
   * - run time
     - 14 min
     - 13 min 29 s

The layouts differ in more than the LEF: the closing run's tile is the
370-row rebuild, and the top was rebuilt around it. The markers of the eighth
run were not repaired on that layout.

Not checked
-----------

* The chip's own nets into our input pins, which it must check in its merged
  layout (Integration notes, section Not checked).
* The check had no bad input under ``tests/cases`` then, since a merged layout
  is not kept in the repository. Release 1.1 added a small generated layout
  that fails it (``tests/cases/antenna_strict``).

Release 1.1
-----------

The first release 1.1 run marked one gate inside a tile SRAM at 219.4. The
cause and the fix are in ``runs/tile/15_sram_antenna.rst``; the release run of
commit 87fe2d1 gives 0 markers.
