Top clock wiring from the root pin
==================================

In release 1.0 the script drew the H-tree arms and the tap nets, and the
router took the root net, the trunk and the split on Metal4 and Metal5. This
trial drew all 17 nets from the root pin to the tile pins by script, under a
clock rule of our own, and ran the top from floorplan to GDS against the
release 1.0 tile views, at four threads, outside the repository.

Change
------

* ``flow/top/htree_wires.tcl`` draws the root net (a TopMetal1 drop from the
  middle of the root pin), the trunk nets, the split, both arms and the four
  tap nets, straight along Metal5 or with one TopMetal1 drop, with via stacks
  only into cell pins. The root buffer, trunk cells and arm drivers are turned
  so that each output faces its loads.
* The wires follow a non-default rule ``htree_clock`` (Metal5 0.40 um wide at
  0.48 um spacing, TopMetal1 at 3.28 um spacing), derived in the
  specification (Clocks, Clock wiring), and a 0.27 um Metal5 routing
  obstruction borders each run, so the router keeps out of the double
  spacing.
* ``flow/top/htree.tcl`` inserts each new trunk delay cell next to the root
  buffer, so the chain runs west to east between neighbouring cells.
* ``signoff/own/floorplan_targets.tcl`` follows the chain from the ``clk`` pin
  to the arm drivers and checks every wire of those nets; the new bad case
  ``tests/cases/floorplan_targets/htree_trunk.def`` fails it.

What the trial showed
---------------------

Global route had no overflow (Metal5 use 7.63%, 7.28% in release 1.0), every
drawn net was still special with its drawn length, and detailed route ended
with no violation. The sign-off routing check then failed with 151 Metal5
shorts between ``clk`` and the obstructions, since a routed wire touching an
obstruction counts as a short. ``htree_release.tcl`` now removes the
obstructions after detailed routing. That fix was tried on the trial's final
database, where ``signoff run --only routing`` passed, and was not rerun
through the flow before the release run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Trial
   * - insertion at slow
     - 4.781 to 5.027 ns
     - 4.702 to 5.054 ns
   * - skew at slow / fast
     - 0.418 / 0.175 ns
     - 0.530 / 0.191 ns
   * - tap spread at slow / fast
     - 2.7 / 2.5 ps
     - 2.9 / 1.7 ps
   * - nearest other Metal5 wire to a clock run
     - 0.22 um
     - 0.54 um
   * - link output hold at fast (``LINK_OUTPUT_HOLD_NS`` 0.70)
     - +0.130 ns (0.35)
     - +0.473 ns
   * - top hold buffers
     - 847 cells, 6.20%
     - 1,760 cells, 11.98%
   * - sign-off setup / hold (top)
     - +0.238 / +0.090 ns
     - +0.138 / +0.031 ns

The first release run of commit e75a318 stopped at global routing of the
top: with the tile views of release 1.1 the trunk cells stood side by side,
and the search found no clear route for the second trunk net::

    htree wires: clk_trunk_delay_6_clk_9400 blocked: clk_trunk_start Metal5 (1688.500 1434.100 1698.540 1434.500) ...
    Error: global_route.tcl, 121 htree wires: no clear route for clk_trunk_delay_6_clk_9400 among 90 candidates

The first net's Metal5 run passes over the next cell's output pin on every
track that the pin can reach. A detour over other Metal5 tracks and a retry at
the layers' own spacing did not clear it, because the run overlaps the pin's
access vias. Release 1.1 therefore keeps the release 1.0 wiring (arms and
taps drawn, root net, trunk and split left to the router), and the drawn
root and trunk stay open.

Two misses followed from other changes of the same trial. The top's hold
buffers went over the 10% limit, because the 0.70 ns asked at the link outputs
was all added at the top; the tile now asks the same at its link outputs, so
the delay lands inside the tiles. One crossbar net of 664 um, driven by a
``nand4_1``, reached 2.568 ns of slew against 2.507 ns at slow; the top's
``SLEW_MARGIN`` went from 50 to 60. Both fixes went into the release run
without a trial of their own (``runs/signoff_1_1.rst``).
