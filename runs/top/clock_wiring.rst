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
access vias. The release run of commit ffd8093 therefore kept the release 1.0
wiring (arms and taps drawn, root net, trunk and split left to the router),
and the drawn root and trunk stayed open until the folded trunk below.

Two misses followed from other changes of the same trial. The top's hold
buffers went over the 10% limit, because the 0.70 ns asked at the link outputs
was all added at the top; the tile now asks the same at its link outputs, so
the delay lands inside the tiles. One crossbar net of 664 um, driven by a
``nand4_1``, reached 2.568 ns of slew against 2.507 ns at slow; the top's
``SLEW_MARGIN`` went from 50 to 60. Both fixes went into the release run
without a trial of their own (``runs/signoff_1_1.rst``).

Trunk folded into two rows
--------------------------

A second trial drew the root net, trunk and split again, with the trunk laid
out so that no run can cross another trunk cell's pin. It ran on commit 3641d1a.
Its scripts were kept as a patch outside the flow, since its top did not
sign off; they entered the flow with the fourth trial below. Once the delay
cells are in,
``flow/top/htree.tcl`` folds the chain from the root buffer to the trunk's
last buffer into the two rows north of the arm drivers. The root buffer stands
in the first row with its input under the middle of the root pin, so the root
net is a single TopMetal1 drop. The chain runs west from it in that row and
back east in the second, one site between cells, with every output facing the
next cell, and ends in the trunk's last buffer west of the root buffer. Each
trunk net then joins two neighbours or turns at the west end of the fold,
where nothing else is drawn. The cells are FIRM from the tree step on, so
legalization moves the other cells instead. The route search keeps its
candidates. On the release placement the tree step printed::

    htree: trunk of 9 cells folded after 6, west end at 1704.960 um

The west end lies 10 um east of the nearest TopMetal1 strap pair, so every
drop of the fold had a clear column.

Sign-off of the first two runs found a flaw in the search. It had never held
cuts against each other, and two branches of ``clk_split`` dropped on
TopMetal1 0.32 um apart::

    fail rules/Cut_Short/TopVia1: 1 in .../routing/violations.txt: clk_split at 1736.665 1437.240 um
    fail rule/TV1.a: 1 of '5.21. TV1.a : Min. and max. TopVia1 width: 0.42 µm' at (1736.66, 1437.24) in xbr_top

``htree_wires.tcl`` then held every cut to the cut spacing from the cuts of
other nets and from those of its own net that it did not coincide with. In
the second run two branches shared one drop and drew the same TopVia1 twice.
The router's checker counts that as a short as well (DRC passed, since the
two cuts merge in the GDS). Now no cut may come within the cut spacing of any
other cut, so each branch of the split takes a drop of its own
(``clk_split Metal5 38.670 um, TopMetal1 23.100 um``).

The third run went from floorplan to GDS against the release 1.1 tile views,
at four threads, outside the repository, followed by the top's sign-off and
the own clock checks on its sign-off outputs.

.. list-table::
   :header-rows: 1

   * - Figure
     - ffd8093 run
     - Folded trunk, third run
   * - global route overflow, Metal5 use
     - 0, 7.14%
     - 0, 7.19%
   * - drawn nets kept as drawn to the final database
     - 6 (arms and taps)
     - 16 of 16
   * - detailed route violations
     - 0
     - 0
   * - sign-off setup at slow / hold at fast (top)
     - +0.239 / +0.093 ns
     - +0.169 / +0.098 ns
   * - flat setup at slow / hold at fast
     - +0.191 / +0.029 ns
     - +0.120 / +0.029 ns
   * - insertion at slow
     - 4.719 to 5.013 ns
     - 4.621 to 4.879 ns
   * - skew at slow / fast
     - 0.472 / 0.204 ns
     - 0.435 / 0.199 ns
   * - tap spread at slow / fast
     - 2.2 / 1.5 ps
     - 1.4 / 0.7 ps
   * - nearest other Metal5 wire to a clock run
     - 0.220 um
     - 0.540 um
   * - top hold buffers
     - 1.95%
     - 1.92% (256 cells)
   * - top sign-off
     - SIGNOFF PASS
     - SIGNOFF FAIL (electrical)

The first two runs gave +0.099 / +0.048 ns and +0.183 / +0.073 ns for
sign-off setup and hold on layouts that differ only in the split's branches,
so the top's slack moves by about 0.08 ns from run to run.

What failed or went unchecked
-----------------------------

* Sign-off of the third run failed one check::

      fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place8396/X 316.1 fF (at most 300)

  The net spans 560 um of the spine, is driven by a ``buf_1`` and carries
  14 antenna diodes. In the ffd8093 run the router's via stack on the root pin
  made antenna repair take the design as detail-routed and make a single pass
  (GRT-0121, 2,967 diodes). With the drawn root net it works on the global
  routes in three rounds (3,070 diodes and 86 jumpers), after
  ``repair_design`` has run. The same net passed in the first two runs. A
  ``repair_design`` after antenna repair would be the next attempt, and was
  not tried.
* The keep-out borders only the Metal5 runs. At the foot of a TopMetal1 drop
  the TopVia1 landing is wider than the run, and a routed wire came 0.430 um
  from one, against the 0.48 um of the clock rule.
* The earliest flop is 0.021 ns above the 4.6 ns lower insertion bound at
  slow. The tiles' leaves came out at a mean of 4.774 ns, against 4.85 ns in
  the middle of the window, so the trunk's ``extraction_lag`` of 0.13 ns, set
  on the router's wiring, no longer fits the drawn wiring. This was not traced
  further.
* Where two neighbours' pins share no Metal5 track, the fold needs a short
  TopMetal1 jog inside a row (one of 1.26 um in this run). The west end at
  1,704.96 um lies 7.7 um east of the last column that a drop can use beside
  the strap pair at 1,686 to 1,695 um, so a trunk of about four more delay
  cells could fail there.
* ``record`` failed in the second run on wire length (+2.09% against 2%).
  The third run passed it at +1.94%. No run was recorded.
* The scan shift, four-state, IR split, strict antenna and density checks,
  the hand-off and the tile's own sign-off were not run. The tile was not
  rebuilt. The nearest-wire figure and the drawn-net count were measured by
  scripts outside the repository.

Repair after antenna repair
---------------------------

A further trial on the same clone aimed at the capacitance miss. The third
run of the folded trunk failed sign-off on a single pin, in the
functional and the scan shift mode::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place8396/X 316.1 fF (at most 300)
    fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst place8396/X 316.1 fF (at most 300)

The pin drives ``net8391``, a spine net about 560 um long from a ``buf_1`` to
five ``a22oi_1`` gates and 14 antenna diodes. We read that net again on the
run's own databases at slow. The diodes add only 14 fF. Nearly all the load is
wire, and the flow's estimates read it well below extraction:

.. list-table::
   :header-rows: 1

   * - Parasitics of ``net8391``
     - Wire
     - Total
   * - placement estimate, global-route database
     - 137 fF
     - 167 fF
   * - global-route estimate, global-route database
     - 206 fF
     - 236 fF
   * - flow SPEF (``6_final.spef``), final database
     - (not split out)
     - 285 fF
   * - sign-off SPEF, final database
     - 286 fF
     - 316 fF

Under global-route parasitics the net is already 86 fF above the 150 fF that
``CAP_MARGIN = 50`` leaves, after antenna repair. The flow's
``repair_design`` runs before antenna repair, so it never sees the net in that
state. We therefore repeated ``repair_design`` in
``flow/top/post_global_route.tcl``, after antenna repair, at the flow's own
margins, followed by detailed placement and an incremental global route.

Every diode also counts as a load against the design's fanout limit of 8
(``set_max_fanout 8`` in the SDC, and ``default_max_fanout`` of the cell
library). ``net8391`` has 19 loads. The second repair therefore splits every
net that antenna repair took past eight loads. Sign-off does not ask for
that, since it counts antenna diodes as capacitance and not as fanout.

* On global-route parasitics the resizer reroutes each net as it splits it.
  That repair was stopped after about nine minutes at 9,000 of 15,271
  drivers.
* On placement parasitics the repair took under a minute and found 198 fanout, 44
  capacitance and 5 slew violations. It inserted 540 buffers in 244 nets and
  resized 32 cells (+0.1% area). Detailed placement moved cells by at most
  7.6 um. The incremental global route of those nets then ran for 56
  minutes without finishing and was stopped. On the way it dropped the
  spacing rule of ``clknet_0_clk_spine`` to reduce congestion (GRT-0273).

.. list-table::
   :header-rows: 1

   * - Figure
     - Folded trunk, third run
     - Repair after antenna repair
   * - ``place8396/X`` at slow, flow SPEF / sign-off SPEF
     - 285 / 316 fF
     - not reached
   * - max capacitance and slew violators at slow, flow SPEF
     - none (worst slew 1.813 of 2.507 ns)
     - not reached
   * - buffers added after antenna repair
     - none
     - 540 in 244 nets
   * - global route time
     - 4 min 52 s
     - stopped after 60 min
   * - top sign-off
     - SIGNOFF FAIL (electrical)
     - not run

What failed or went unchecked
-----------------------------

* The run did not reach detailed routing, so no final database, SPEF,
  timing, router violation count, drawn-net check or sign-off exists for
  this change.
* The load of ``net8391`` before antenna repair was not measured, so why the
  flow's own repair passed it is not known. The 14 diodes alone add 14 fF.
* The flow SPEF reads ``place8396/X`` 31 fF below the sign-off SPEF and
  passes it, so a check on the flow's own parasitics cannot show this
  failure.
* A repair aimed at the capacitance alone would avoid the fanout splits, for
  example upsizing only the drivers that are over the margin after antenna
  repair, which leaves every net and route as it is. It was not tried.
* The change (a ``repair_design`` on placement parasitics, detailed placement
  and an incremental global route at the end of
  ``flow/top/post_global_route.tcl``) is not kept, since it did not route.

Resizing after antenna repair, and a border round the via landings
-------------------------------------------------------------------

The fourth trial took the folded trunk with two further changes into the flow,
on commit d479475 in a clone outside the repository, at four threads. It
started from the third run's tree database (the tree step's inputs had not
changed), so it ran global routing, detailed routing, the final stage, the
top's sign-off and the own timing, clock and floorplan checks against the
release 1.1 tile.

* ``flow/top/post_global_route.tcl`` reads every driver's load against its
  limit on global-route parasitics after antenna repair, at both corners, and
  gives each standard cell past the flow's ``CAP_MARGIN`` (50%) the next drive
  strength of its own cell, in rounds until none is left. It adds no buffer,
  so no net gains a load. Tile outputs are left as they are. Detailed
  placement and an incremental global route follow each round. In the trial:
  ``round 1, 73 pins past 50%, 32 drivers to resize``, then 1, then none; 33
  drivers resized (mostly ``buf_1`` to ``buf_2``, ``place8396`` among them), in
  9 seconds. The 41 pins left past the margin are tile outputs.
* ``flow/top/htree_wires.tcl`` borders every Metal5 shape of the drawn nets,
  the via landings as well as the runs: ``22 Metal5 runs and 64 Metal5 via
  landings bordered by 344 obstructions 0.270 um wide``. The boxes are kept in
  a block property, and ``htree_release.tcl`` removes exactly those and stops
  if any is missing (``344 keep-out obstructions removed``).
* ``signoff/own/floorplan_targets.tcl`` now measures the nearest Metal5 shape
  of any other signal or clock net to the drawn nets' Metal5 shapes, via
  landings included, and fails under the rule's 0.48 um. The new case
  ``tests/cases/floorplan_targets/htree_spacing.def`` puts a link wire 0.56 um
  from an arm's run and 0.35 um from its TopVia1 landing, and fails it.

.. list-table::
   :header-rows: 1

   * - Figure
     - ffd8093 run
     - Folded trunk, third run
     - Fourth trial
   * - global route overflow, Metal5 use
     - 0, 7.14%
     - 0, 7.19%
     - 0, 7.18%
   * - drawn nets kept as drawn to the final database
     - 6 (arms and taps)
     - 16 of 16
     - 16 of 16
   * - detailed route violations
     - 0
     - 0
     - 0
   * - nearest other Metal5 shape to a drawn clock net
     - 0.220 um
     - 0.430 um (a TopVia1 landing)
     - 0.540 um
   * - sign-off electrical (slow)
     - pass
     - fail, ``place8396/X`` 316.1 of 300 fF
     - pass, worst a tile output pin, 198.7 of 222.2 fF
   * - sign-off setup at slow / hold at fast (top)
     - +0.239 / +0.093 ns
     - +0.169 / +0.098 ns
     - +0.118 / +0.108 ns
   * - flat setup at slow / hold at fast
     - +0.191 / +0.029 ns
     - +0.120 / +0.029 ns
     - +0.118 / +0.029 ns
   * - insertion at slow
     - 4.719 to 5.013 ns
     - 4.621 to 4.879 ns
     - 4.612 to 4.875 ns
   * - skew at slow / fast
     - 0.472 / 0.204 ns
     - 0.435 / 0.199 ns
     - 0.440 / 0.198 ns
   * - tap spread at slow / fast
     - 2.2 / 1.5 ps
     - 1.4 / 0.7 ps
     - 0.1 / 0.1 ps
   * - link window at fast
     - 1.879 to 2.602 ns
     - not recorded
     - 1.844 to 2.575 ns
   * - top hold buffers
     - 1.95%
     - 1.92%
     - 1.94% (257 cells)

.. image:: clock_root.png
   :width: 600
   :alt: Root of the clock at the spine center: root pin drop, folded trunk and split, drawn wires in red

The picture (``make top-image`` on the release run's layout) shows the root
region, 70 by 61 um, with the drawn clock wires in red at their own width.
The release run of commit 7af2333 built the same top as this trial, figure for
figure (``runs/signoff_1_1.rst``).

The top's sign-off passed every check but ``record``
(``excepted_endpoints: 1182, recorded as 1186``), which compares with the
record of the ffd8093 run; a release run records its own figures.

What stays thin or unchecked
----------------------------

* The earliest flop is 0.012 ns above the 4.6 ns lower insertion bound at
  slow. The trunk's ``extraction_lag`` of 0.13 ns was set on the router's
  wiring of the trunk and was not set again for the drawn wiring.
* Top setup at slow fell from +0.239 to +0.118 ns against the ffd8093 run. The
  paths were not traced; the first two runs of the folded trunk moved by
  0.08 ns between layouts that differ only in the split.
* The scan shift, four-state, IR split, strict antenna and density checks and
  the hand-off were not run on this trial; the release run runs them.
