Integration notes
=================

Nahcolite-XBR is handed to the chip as one hard block, ``xbr_top``. It holds
four placements of the hardened port tile ``xbr_tile`` around a cross-shaped
spine, and it serves eight link ports, eight clock-stop outputs and one APB3
slave. What is seen at the ports and registers is given in Interface of
xbr_top, and the sizes, clocks and budgets in Nahcolite-XBR specification.
These notes give what the chip, its clock block and the link blocks must
provide, and what the hand-off views contain.

Every figure below comes from the release 1.1 run, a clean ``make signoff``
at commit 7af2333 (``runs/signoff_1_1.rst``), unless it says otherwise. The
outline, pins, slacks, clock insertion and scan chains are those of the
sign-off runs of both levels and of the project's own checks on them (under
``build/own``). The abstracts, the pin figures of the Liberty models, the SDC
files and the chip-level read-back come from the run's ``make handoff`` on the
same build. Each table names its run, and the file named beside a figure is
where it is read. ``make handoff`` writes every view and report again from the
current build.

Release 1.1 changed the layouts (Release notes, Release 1.1). The figures of
release 1.0 that remain are there for comparison and say so, as in the Power
section. The figures under Timing models come from the release 1.1 run's own
``make handoff`` (``read_back/*/model_vs_flat.txt`` and ``tile_vs_flat.txt``).
Its hand-off scripts are those of commit ffd8093, first run on the build of
commit 87fe2d1 (``runs/top/timing_models.rst``).

Release 1.2 adds ``CLKSTOP_SEEN`` at 0x018 by an ECO on the routed release
1.1 top (Release notes, Release 1.2). Its top hand-off views are written from
the ECO top (``make eco1-handoff``, under ``build/handoff_eco1``) and read back
as release 1.1's. The abstract's pins equal release 1.1's pin for pin, and the
outline, pin order and clock root are unchanged. The figures below are
release 1.1's and were not renewed for the ECO top. Its worst slacks,
insertion and skew differ from them by at most 0.001 ns, and the hold of
``scan_out[8]`` at fast under the chip's link clock grew from +0.817 to
+1.260 ns (Release notes, Release 1.2, Figures). The tile is unchanged.
Firmware that reads 0x018 gets the register and no longer PSLVERR.

Release 1.3 mends two faults of the spine by a second ECO on the routed top of
release 1.2 (Release notes, Release 1.3): a device is held running while its
own egress is full, whatever ``EG_THRESHOLD`` is, and the APB half sees the
core's reset through a plain synchronizer on ``pclk``. Its top hand-off views
are written from the ECO 2 top (``make eco2-handoff``, under
``build/handoff_eco2``) and read back as before, and its abstract's pins equal
release 1.1's. The figures below were not renewed for it; the release notes
give its own.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Block
     - Width x height (um)
     - Source, release 1.1 run
   * - ``xbr_top``
     - 3,459.84 x 2,857.68
     - ``report.json`` of the top's sign-off run, ``die_width_um`` and
       ``die_height_um``
   * - ``xbr_tile``
     - 1,449.6 x 1,406.16
     - ``xbr_tile/xbr_tile.lef`` of the hand-off, SIZE

Every signal pin lies on the block's edge except the clock root pin. The link
pins stand in line with the tile pins behind them, and the edge rows are
centered on the spine's vertical arm at a pitch of 4.8 um.

.. list-table::
   :header-rows: 1

   * - Place
     - Layer
     - Pins
     - Count
   * - west edge
     - Metal3
     - link ports 0 and 1 (south half), 4 and 5 (north half)
     - 560
   * - east edge
     - Metal3
     - link ports 2 and 3 (south half), 6 and 7 (north half)
     - 560
   * - north edge, at the arm
     - Metal2
     - ``pclk`` and the APB3 bus
     - 82
   * - south edge, at the arm
     - Metal2
     - ``clkstop``, ``rst_n``, ``presetn``, ``test_mode``, ``scan_en``,
       ``scan_in`` and ``scan_out``
     - 34
   * - spine center, at 1,729.92, 1,428.84 um
     - TopMetal1
     - ``clk`` root pin, 3 x 3 um
     - 1
   * - across the die, east to west
     - TopMetal2
     - ``VDD`` and ``VSS`` straps
     - 38 ``VDD``, 39 ``VSS``

The places and counts are those of the release 1.1 top layout
(``layout/final.def`` of the top's sign-off run). The chip-level read-back of
its ``make handoff`` (``read_back/slow/summary.txt``) finds the same 1,237
signal pins on these edges and layers.

The budgets assume a sg13g2_buf_4 driving each input and 10 fF of load on each
output. The timing models give these pin loads, the same in the late and the
early view:

.. list-table::
   :header-rows: 1

   * - Pins
     - Load at slow in fF (``xbr_top_slow_late.lib``, ``make handoff`` of the
       release 1.1 run)
   * - ``link*`` inputs
     - 1.5 to 3.8
   * - ``clk``, ``pclk``
     - 9.4, 75.3
   * - ``apb_*`` inputs
     - up to 121.2 (``apb_enable``)
   * - ``rst_n``, ``presetn``
     - 215.7, 9.9
   * - ``test_mode``, ``scan_en``, ``scan_in``
     - 19.5, 20.0, up to 100.8

The south-edge control pins carry the wire to their first buffer, so their
loads are several times those of the link pins. Each pin's slew and load limits
are given under Timing models.

Tile placements
---------------

.. list-table::
   :header-rows: 1

   * - Instance
     - Ports
     - Place
     - Orientation
     - Origin in um (``build/top/floorplan.tcl``, release 1.1 run)
   * - ``u_tile0``
     - 0, 1
     - south-west
     - R0
     - 30.24, 3.78
   * - ``u_tile1``
     - 2, 3
     - south-east
     - MY
     - 1,980.00, 3.78
   * - ``u_tile2``
     - 4, 5
     - north-west
     - MX
     - 30.24, 1,447.74
   * - ``u_tile3``
     - 6, 7
     - north-east
     - R180
     - 1,980.00, 1,447.74

One LEF abstract (``SYMMETRY X Y``) and one Liberty model of ``xbr_tile`` serve
all four placements. Mirroring keeps the link edge facing the die edge, the
spine edge facing the vertical arm and the clock pin facing the horizontal
channel, so no orientation needs a pin of its own. Mirroring changes no timing
arc inside the tile. The floorplan targets check of the release 1.1 run found
the four tiles at these orientations, and so did the GDS read-back of its
``make handoff`` (``read_back/gds.txt``), which also found the tile's own
205,869 shapes, layer for layer, in the top's GDS. The chip sees only
``xbr_top``, and the tile's views are handed over for reference. The tile's
Liberty views carry the OCV margins and pin limits described under Timing
models, and the top's flow and sign-off in the release 1.1 run timed the tiles
through these views.

Clock
-----

The chip's clock block drives the ``clk`` root pin at the spine center. The
pin is a 3 x 3 um square on TopMetal1, and the chip reaches it on TopMetal2 with
a TopVia2 onto the pin. The top has no TopMetal2 shapes but its supply straps.
In the release 1.1 top layout one ``VSS`` strap lies at the pin's own height,
but it is cut over the arm between x 1,536.22 and 1,915.07 um, so a wire can
run in along a row between straps and turn up or down the pin's column onto
it.

The abstract leaves exactly one such route open on TopMetal2, from the nearest
die edge that admits one. It is 6 um wide, a 2 um wire with 2 um of spacing on
either side (the kit's minimum width and spacing of TopMetal2), and clears
every strap. Everywhere else TopMetal2 is obstructed, except the straps
themselves and each strap's own band out to the die edge, where the chip joins
it. ``flow/handoff/top_abstract.tcl`` reads the straps and the pin from the
database, so the route follows the strap width that the layout has.

.. list-table::
   :header-rows: 1

   * - Root route (``xbr_top/xbr_top.lef``, release 1.1 run)
     - Value
   * - edge
     - west
   * - row, wire center
     - y 1,422.00 um, below the cut ``VSS`` strap
   * - opening
     - x 0 to 1,732.92 um in the row (y 1,419.00 to 1,425.00 um), then
       x 1,726.92 to 1,732.92 um up to y 1,431.84 um over the pin
   * - length
     - 1,736.76 um

The row lies in the 7.92 um gap between the ``VDD`` strap below it (top edge
at y 1,417.08 um) and the cut ``VSS`` strap (y 1,425.00 to 1,435.00 um). The
chip-level read-back of the release 1.1 run found this route and no other
TopMetal2 opening outside the strap bands (``read_back/slow/summary.txt``).
The route is for the clock alone. The pin drives one sg13g2_buf_8
(``clk_root_buffer``).

Our tree runs from the root pin through a shared trunk, the H-tree to one tap
per tile and the tiles' own trees. The insertion to every flop and SRAM clock
pin, as the midpoint of early and late arrival in flat timing, is:

.. list-table::
   :header-rows: 1

   * - Figure (flat timing, release 1.1 run)
     - slow
     - fast
   * - insertion, every register
     - 4.612 to 4.875 ns
     - 1.967 to 2.091 ns
   * - mean insertion
     - 4.770 ns
     - 2.044 ns
   * - skew with 5% derate, trunk credit taken
     - 0.440 ns
     - 0.198 ns
   * - spread of the four tap arrivals
     - 0.1 ps
     - 0.1 ps
   * - clock tree path arcs of the top's model, rising edge, min and max
       (``make handoff`` of the release 1.1 run)
     - 4.576, 4.839 ns
     - 1.955, 2.079 ns

The specification's window is 4.6 to 5.1 ns at slow. The link blocks are
clocked from the same root and must have 5.1 ns of insertion at slow and our
mean insertion scaled by the same ratio at other corners, which is 2.186 ns at
fast (5.1 x 2.044 / 4.770). Flat timing takes the link blocks' clock at these
values with 5% on either side, and the hand-off ships it the same way, as a
virtual clock ``link_clk`` in the functional SDC of each corner. The link ports
are timed against it there, not against our own mean arrival.

.. list-table::
   :header-rows: 1

   * - ``link_clk`` source latency (release 1.1 run)
     - early (ns)
     - late (ns)
     - File
   * - slow
     - 4.845
     - 5.355
     - ``xbr_top/xbr_top_func_slow.sdc``
   * - fast
     - 2.076
     - 2.295
     - ``xbr_top/xbr_top_func_fast.sdc``

The hand-off computes the fast figure from the two ``mean_insertion_ns`` files
of flat timing and stops if it differs from the latency that the flat timing
summary reports. No typical figure is given, because flat timing runs at slow
and fast only. A link block whose clock lands later than that by more than
the link output hold slack (1.142 ns at slow, 0.408 ns at fast), or earlier by
more than the link input hold slack (0.911 ns, 0.324 ns), misses hold, and the
link ports must then be timed again. Flat timing of the release 1.1 run also
gives the range of link insertion over which every link port passes setup and
hold (``link_window``): 4.141 to 6.188 ns at slow and 1.844 to 2.575 ns at
fast.

``pclk`` enters on Metal2 in the north edge row and has its own tree, with
0.30 to 0.31 ns of insertion at slow in the top's model. It is asynchronous to
``clk``, and the only paths between the two are the APB crossing and the reset
synchronizers, each bounded in the constraints.

Port budgets
------------

The tile is built against the port budgets of Constraints (section Port
budgets), in ``flow/sdc/xbr_tile_func.sdc`` and ``xbr_tile_shift.sdc``. The
hand-off carries them under ``budgets/`` as plain commands, written as for the
tile's views. Every budget counts from the mean
clock arrival at the registers of its level. Flat timing across both levels
then shows each budget held on the routed top:

.. list-table::
   :header-rows: 1

   * - Interface
     - Tile budget, max (ns)
     - Top budget at the die edge, max (ns)
     - Setup slack, slow / fast (ns)
     - Hold slack, slow / fast (ns)
   * - link inputs
     - 3.5
     - 3.0, against the link blocks' clock
     - 2.370 / 4.124
     - 0.911 / 0.324
   * - link outputs
     - 3.5
     - 3.0, against the link blocks' clock
     - 1.995 / 3.950
     - 1.142 / 0.408
   * - tile to spine
     - 5.76, of which the tile takes 2.5
     -
     - 0.222 / 5.142
     - 0.898 / 0.329
   * - spine to tile
     - 5.76
     -
     - 3.580 / 6.575
     - 0.666 / 0.195
   * - test ports, ``func``
     - 5.76
     - 3.0
     - 1.992 / 4.016
     - 0.732 / 0.275
   * - test ports, ``shift``
     - 12.0
     - 10.0
     - 26.482 / 28.506
     - 0.732 / 0.275
   * - clock stop
     -
     - 3.8
     - 2.440 / 3.699
     - 1.184 / 0.417
   * - APB
     -
     - 11.0
     - 6.112 / 7.737
     - 0.652 / 0.219

Every minimum delay is 0.0 ns. The figures are the interface table of the
release 1.1 run's flat timing summaries (``flat_timing/*/summary.txt`` under
the own checks' folder), mode ``func`` unless marked. Inside the tile the
worst slack is +0.223 ns for setup at slow and +0.029 ns for hold at fast,
inside the spine +0.118 ns and +0.108 ns.

Timing models
-------------

The top's Liberty model at each corner is written from both levels flat, with
the test controls free so that its scan arcs remain, and its arcs count from
the root pins ``clk`` and ``pclk`` with the insertion included. Inputs have
setup and hold arcs against the clock that captures them, and outputs
clock-to-output arcs. The 35 APB pins that the design never reads or ties to 0
have no arc.

``write_timing_model`` sets the design's timing derates aside while it
measures, so its arcs are nominal. A chip's STA applies its own 5% OCV to the
clock-to-output and combinational arcs of a model as to any cell, but never to
setup and hold arcs, and these hold the block's data path and clock tree. We
therefore add to each input's setup and hold values what the 5% derates cost
its worst path in the session that writes the model, measured with the derates
on and then off (``flow/handoff/model_margins.tcl``). At slow the top's inputs
get 0.038 to 0.335 ns and the tile's 0.078 to 0.152 ns. An output whose latest
and earliest arrival differ gets a second clock-to-output arc that carries the
earliest. OpenSTA times both arcs with the first one's delay, so the hand-off
gives each corner as two libraries, ``xbr_top_CORNER_late.lib`` and
``xbr_top_CORNER_early.lib`` (``flow/handoff/split_model.py``). A chip's STA
must read the late view for setup and the early view for hold, in OpenSTA with
``read_liberty -max`` and ``read_liberty -min``. The late view keeps each
output's first arc and the early view its copy. Every other group is the same
in both views until calibration.

The read-back holds every model to both levels flat, port by port. Both sides
are timed under the chip's own constraints (``flow/handoff/chip.sdc``) with
the chip's 5% OCV on cells and nets, the top's clock-crossing exceptions
inside, and the link blocks' clock from the functional SDC of the corner. Typ
ships no such SDC, so there the flat reference scales the clock by our mean
insertion and writes it for the read-back (``read_back/typ/link_clk_typ.sdc``).
The top's model is compared at the chip's ports and the tile's model at the
2,692 signal pins of the four tiles in place. A tile pin's figure is the worst
slack of the paths through it (``find_timing_paths``), since the slack
property of a pin inside a path read up to 0.17 ns above that. A port may read better through a model than flat by at most 5 ps
(``model_vs_flat.py``), because the model's output arcs interpolate the
driver's delay over a seven-point load axis and its check arcs are scalar, so
they ignore the slew of the chip's driver. The 35 unread or tied APB pins are
left out.

Calibration
~~~~~~~~~~~

The margins above leave residuals that we could not trace to one cause in the
sessions that write the models. Through the top's model most outputs read
0.02 to 0.06 ns better for hold than flat timing and about as much worse for
setup, and some APB and scan inputs up to 0.131 ns better for hold. The tile's
build view reads up to 0.314 ns better for setup from the spine. Giving the
tile's clock pin the slew of the top's tap buffer when the views are written
made that worse, so the views keep the ideal edge.

``make handoff`` therefore calibrates the hand-off's late and early views of
both models against the flat reference, in two passes per corner
(``flow/handoff/calibrate_model.py``). The first pass times each model as the
read-back does (``flow/handoff/model_ports.tcl`` and ``tile_in_place.tcl``,
``read_back/*/first/``). Each pin that reads better than flat by more than the
tolerance then gets a margin that makes it read worse by the tolerance:

* An input gets the difference plus the tolerance on its setup or hold values,
  in both views.
* An output's clock-to-output arcs move later in the late view by what setup
  needs, and earlier in the early view by what hold needs, each divided by the
  chip's derate on the arc (1.05 and 0.95).
* A tile pin takes the largest difference of its four placements in each view.

The margins are listed in ``read_back/*/top_calibration.tsv`` and
``tile_calibration.tsv`` (for an output, a later move in the setup column and
an earlier one as a negative hold figure). The second pass is the read-back
itself, and it must find no pin beyond the tolerance. The tile's view that the
top's flow and sign-off read is not calibrated, since the calibration needs
the finished top, and ``signoff run`` takes one Liberty file for each corner
of a macro.

The release 1.1 run's ``make handoff`` gave the largest amount by which one
port reads better through a model than flat, in ns, setup / hold:

.. list-table::
   :header-rows: 1

   * - Ports
     - first pass, slow
     - calibrated, slow
     - calibrated, typ
     - calibrated, fast
   * - link inputs
     - -0.002 / 0.004
     - -0.002 / 0.004
     - -0.001 / 0.002
     - -0.001 / 0.002
   * - link outputs
     - -0.042 / 0.045
     - -0.042 / -0.005
     - -0.026 / -0.005
     - -0.017 / -0.005
   * - clock stop
     - -0.006 / 0.007
     - -0.006 / 0.005
     - -0.005 / 0.004
     - -0.003 / 0.003
   * - APB inputs
     - -0.005 / 0.131
     - -0.005 / 0.005
     - -0.003 / 0.005
     - -0.002 / 0.003
   * - APB outputs
     - -0.045 / 0.039
     - -0.045 / -0.005
     - -0.029 / -0.005
     - -0.018 / -0.005
   * - scan inputs
     - -0.004 / 0.112
     - -0.004 / 0.005
     - -0.002 / 0.003
     - -0.002 / 0.003
   * - scan outputs
     - -0.007 / 0.053
     - -0.007 / -0.005
     - -0.004 / 0.004
     - -0.003 / 0.003
   * - tile: link inputs
     - 0.043 / 0.081
     - 0.004 / 0.000
     - 0.004 / 0.005
     - 0.005 / 0.005
   * - tile: link outputs
     - 0.146 / -0.002
     - 0.001 / -0.002
     - -0.002 / 0.005
     - -0.037 / -0.004
   * - tile: test pins
     - 0.206 / 0.055
     - -0.005 / -0.005
     - -0.005 / 0.004
     - -0.005 / -0.005
   * - tile: spine to tile
     - 0.314 / 0.035
     - 0.003 / 0.004
     - -0.005 / 0.005
     - 0.005 / 0.004
   * - tile: tile to spine
     - 0.187 / -0.003
     - -0.004 / -0.003
     - 0.002 / 0.005
     - -0.024 / -0.005

Both models pass at every corner (``read_back/*/model_vs_flat.txt`` and
``tile_vs_flat.txt``). The first-pass column of the tile rows is the tile's
build view, which the top's sign-off reads (its two views differ there by
under 1 ps at one output), so the top's sign-off figures
across the tile boundary can be up to 0.314 ns too good for setup and
0.081 ns for hold, and the flat timing of the own checks is the figure that
counts there.

Scan outputs
~~~~~~~~~~~~

The chip's constraints time the scan outputs in ``func`` as if chip logic took
them on the link blocks' clock, with 0.0 ns of output delay. The flow asks the
chain ends the link outputs' extra hold, and through the early view
``scan_out`` hold is +0.218 ns at fast (flat +0.223 ns). Whether the chip
needs that, or times them in ``shift`` only, is the chip team's decision.

Slew and load limits
~~~~~~~~~~~~~~~~~~~~

Every input pin of both models carries ``max_transition``, the lowest limit of
the cell pins that it drives (2.507 ns at every corner for the kit's cells).
Every output carries ``max_capacitance``, its driver's limit less the load
that the model already gives the pin, and no more than the largest load of its
delay tables. In the models of the release 1.1 run this is 0.185 to 2.398 pF
for the top at slow, 0.30 pF for every link output and 2.20 to 2.30 pF for
``clkstop``. The tile's outputs get 0.185 to 0.300 pF. The 24 APB inputs that
reach no cell have no limit.

Link blocks
-----------

The link rules are given in Interface of xbr_top (sections Link receive and
Link transmit). A link block must keep to these rules:

* While ``link{p}_ready`` is low it holds its receive credits at zero,
  discards any partial message in either direction and starts again at a
  header.
* It sends a flit only with a receive credit. The port never has more than 8
  credits out, and a flit sent without one can cost the rest of its message.
* It grants transmit credits afresh after ``link{p}_ready`` rises, at most 15
  to a channel, and only for channels below ``ROUTE_DEPTH``, which ``CONFIG``
  reports.
* It accepts payload flits with idle cycles between them.
* It meets 3.0 ns of input and output delay at the die edge, against its own
  clock as given under Clock.

Clock stop
----------

``clkstop[d]`` is registered and asks the board to stop the clock of emulator
device d. It has 3.8 ns of output delay, and it is high while the core is in
reset. The core's part of the emulator's clock-stop window is at most 5 cycles
from an egress crossing its threshold to ``clkstop`` rising, and 3 by design.
A device is never stopped while its own egress is above its threshold or
full, since it must keep returning transmit credits, so the board must let a
device whose ``clkstop`` is low run and take its link block's messages.

APB and resets
--------------

The APB3 slave runs on ``pclk`` at 50 MHz with 11 ns of input and output delay
on its 20 ns period. Every access has at least one wait state, and the bus
master should allow 32 ``pclk`` cycles for one.

``rst_n`` and ``presetn`` are active low and can be asserted asynchronously,
alone or together, in any order. Each is synchronized inside the core, and
each must be held for its minimum length, as Interface of xbr_top (section
Resets) gives it:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``rst_n``
     - 16 ``clk`` cycles and 4 ``pclk`` cycles
   * - ``presetn``
     - 10 ``pclk`` cycles and 24 ``clk`` cycles
   * - both together
     - the longer of the two

Both clocks must run during a reset, since each length counts cycles of both.
While the core is in reset every APB
access ends with PSLVERR and has no effect. The constraints bound each reset
wire to one cycle of its own clock in ``func``.

Scan and test mode
------------------

The core has full scan with 11 chains on muxed-D scan flops. Chain i runs from
``scan_in[i]`` to ``scan_out[i]``. The two modes are:

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 8.51 ns, ``pclk`` 20 ns
   * - ``shift``
     - 1
     - 1
     - both 40 ns

Both controls are static and low in functional operation. With ``test_mode``
high the reset synchronizers and pipeline stages are bypassed at their last
stage, so shifting never resets logic. In ``shift`` the tester gets 10 ns of
input and output delay at the die edge.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Place
     - Flops each (scan shift, release 1.1 run)
   * - 0, 2, 4, 6
     - ``clk``
     - port 0 side of tiles 0 to 3
     - 2,101
   * - 1, 3, 5, 7
     - ``clk``
     - port 1 side of tiles 0 to 3
     - 2,153
   * - 8, 9
     - ``clk``
     - spine, west and east of the arm's center line
     - 519, 400
   * - 10
     - ``pclk``
     - spine, APB domain
     - 51

The 11 chains hold 17,986 flops. One load of the longest chain takes 2,153
shifts, 86.1 us at 25 MHz. Each chain runs on one clock, so no lockup latch is
needed.

Power
-----

The supply nets are ``VDD`` and ``VSS``. Their pins are horizontal TopMetal2
straps 10 um wide, one of each net every 75.6 um, that run across the die from
the west edge to the east edge. One ``VSS`` strap, at y 1,430 um, is cut over
the clock root pin. Its halves end short of the die edge, at x 9.82 um and
3,441.47 um, where the other straps end at 0.96 um and 3,458.88 um. The
abstract leaves TopMetal2 open between those ends and the edge, and the chip
must draw its joints to them there.

The chip feeds the block at the die edge only, since nothing lies above
TopMetal2 in this kit and the chip places no bump over the block. At the west
and east edges the chip's grid must join the end of every strap, on TopMetal2
or by TopVia2 from its own TopMetal1, with at least the strap's width of metal
and vias. Both ends of every strap must be joined, because a strap fed at one
end drops four times as much. Sign-off takes exactly these points as the
top's supply sources (``signoff/xbr_top.power.toml``, written by
``signoff/power_sources.py`` from the routed top).

Under the straps the top's grid has TopMetal1 straps over the spine and the
port strips and Metal1 rails in its rows. The tiles bring their supply pins up
on TopMetal1, joined to the straps above, and inside a tile the grid is Metal1
rails, Metal5 straps and TopMetal1 stripes, with the SRAM supply pins (VDD!,
VSS! and VDDARRAY!) on Metal4 joined to it and VDDARRAY! on ``VDD``. The tile's
sign-off feeds it where the top's straps cross its TopMetal1 stripes, as placed
at ``u_tile0``, which drops most of the four placements
(``signoff/xbr_tile.power.toml``).

Static IR drop is shared between the levels, at most 1.5% inside a tile and
1.5% at the top, 3% in all. The chip's own drop up to our strap ends is outside
this budget.

.. list-table::
   :header-rows: 1

   * - Static IR drop, bench workload, typical (sign-off runs)
     - Release 1.0, every strap fed along its length
     - Release 1.1 run, fed as above
     - Share
   * - tile
     - 0.071%
     - 0.045%
     - 1.5%
   * - top
     - 0.121%
     - 0.270%
     - 1.5%
   * - both levels
     - 0.19%
     - 0.31%
     - 3%

With the release 1.0 straps of 2.2 um fed at their ends, the sign-off's solver
gives 2.60% on ``VDD`` and 2.18% on ``VSS`` at the top, so the straps were
widened to 10 um (Specification, Budgets).

Metal fill and density
----------------------

No metal fill is inserted in the block, and the chip's fill is expected to
bring every layer to its minimum. ``make own-density`` runs the kit's density
rules on the merged top GDS and measures every window. In the release 1.1 run
it found no window over a maximum on any layer, and Metal1 to Metal5 and
TopMetal1 under their minimum (``density/summary.txt`` of the own checks).
Metal5 needs the most (3.1 to 10.6% a window, 8.4% overall), then TopMetal1
(9.7% overall) and Metal2 and Metal4 (14.6% and 14.9% overall). TopMetal2,
with the 10 um straps, is at 26.9% overall, over its 25% minimum. Activ is over
the window minimum everywhere (29.8 to 35.0%) and 2.0% short of the overall
35%.

The chip's fill may go anywhere in the block except:

* on Metal5 and TopMetal1 in the horizontal channel between the tiles, where
  the H-tree arms run, beside the four tap drops, and along the root net and
  trunk, whose spacing is part of their timing;
* in the TopMetal2 corridor that carries the clock route to the root pin;
* inside the outlines of the 16 SRAMs, whose layouts carry no fill exclusion
  layer, unless the SRAM's datasheet allows it.

Every fill shape stays unconnected, at the kit's fill spacing from our wires,
pins and straps. Fill is drawn against the merged layout, not against the
abstract, whose obstructions cover the whole outline, and it goes into the
TopMetal2 gaps over the block only after the clock route is drawn, keeping
clear of it. The sign-off DRC of both levels did not check density.

Our timing was closed without fill. The paths inside the spine have about
0.12 ns of setup slack at slow in the release 1.1 run, those from the tiles to
the spine about 0.22 ns, and the link outputs the hold margin given under
Clock, so fill over the spine and the port strips should stay near the minima,
and the chip must time the block again with its fill extracted.

Keep-outs and blockages
-----------------------

The abstract blocks Metal1 to Metal5 over the whole outline, TopMetal1 over
all of it but the root pin, and TopMetal2 over all of it but the root route
and the supply straps with their bands to the die edge. The chip places no cell
and routes no wire over the block, apart from the clock route to the root
pin. Pins are reached from outside the
outline, on Metal3 at the west and east edges and on Metal2 at the north and
south edges. Any halo round the block is the chip's choice, since our port
buffers stand inside the block's own 30 um strips.

Hand-off views
--------------

``make handoff`` builds the folder (``build/handoff`` unless ``HANDOFF`` is
given) from the final databases, the reports of the two sign-off runs and the
flat timing reports, and reads the views back. ``SOURCES`` in the folder names
where each file came from.

.. list-table::
   :header-rows: 1

   * - View
     - ``xbr_top``
     - ``xbr_tile``
   * - GDS
     - merged, with the tiles' and SRAMs' layouts
     - the tile's own
   * - LEF abstract
     - written from the final top, open only at the root pin and its
       TopMetal2 route, with antenna areas
     - from ``make tile-views``, with antenna areas
   * - Liberty, slow 1.08 V 125 C, typical 1.20 V 25 C, fast 1.32 V -40 C
     - written from both levels flat, one corner a session
     - from ``make tile-views``, one corner a session
   * - netlist, with and without supply pins
     - from the sign-off run
     - from the sign-off run
   * - SPEF at each corner
     - from the sign-off run
     - from the sign-off run
   * - SDC in plain commands
     - ``func`` at slow and at fast, each with ``link_clk``, and ``shift``
     - ``func`` and ``shift``

The SDC files are written from the committed ones read on the final netlist,
so every port budget names the register clock pin nearest the mean arrival
and needs no script of ours. The top's functional files are written at their
own corner, with that corner's views. Every SDC of the hand-off, the budgets
included, is read back on the same netlist and SPEF, and must hold only
comments and single SDC commands whose arguments are numbers, options, names
and object queries, and time the design as the committed file does. The
read-back stops on a variable, an expression or a sourced script. In the
release 1.1 run all seven files passed (``read_back/sdc.txt``). The hand-off
also carries the flat timing reports at slow and fast in both modes
(``flat_timing/``) and the H-tree script (``htree/``).

Every signal pin of both abstracts carries the antenna areas of its net inside
the block, written by ``flow/handoff/antenna_lef.py`` from the block's database
and the cells' LEF. ANTENNAGATEAREA is the sum of the gate areas on the net,
and ANTENNADIFFAREA the sum of the diffusion, the driver's and that of any
antenna diode (the kit's rules count diffusion from 0.16 um2). A top pin on a
tile pin takes the tile's areas.

.. list-table::
   :header-rows: 1

   * - Pins with antenna areas (release 1.1 run)
     - ``xbr_top``
     - ``xbr_tile``
   * - inputs with gate area
     - 624 of 648
     - 333 of 333
   * - inputs with diode diffusion
     - 0
     - 6
   * - outputs with diffusion
     - 589 of 589
     - 341 of 341

The 24 top inputs without gate area are read by no cell. The chip-level
read-back draws two Metal3 wires in the margin beside the block and runs
``check_antennas`` on them. Each wire holds twice the metal area that the
cumulative ratio of 200 allows on its input's gate alone. In the release 1.1
run, 218.4 um on ``link0_rx_data[1]`` alone (0.1092 um2 of gate) gave one
violation, and the same length joining ``link0_rx_data[0]`` to
``link0_tx_data[0]`` gave one violation without the output and none with its
0.7086 um2 of diffusion (``read_back/slow/summary.txt``).

H-tree
------

``flow/top/htree.tcl`` builds the trunk, the H-tree and the root of the
spine's branch in the top's clock tree stage, before the tree builder fills in
the spine and the APB domain. It reads the placed top, the floorplan data of
``flow/floorplan/top_floorplan.py`` (the spine center, in
``build/top/floorplan.tcl``) and the tile's slow Liberty view, whose clock tree
path arcs give the tile's mean leaf insertion (through
``flow/top/tile_insertion.tcl``). It places the root buffer, two arm drivers
and four tap buffers, and adds delay cells to the trunk until the tiles' mean
leaf arrival is 0.13 ns short of the middle of the 4.6 to 5.1 ns window. It is
rerun by ``make top-cts``, which starts the clock tree stage again whenever
the script, the tile's views or the placed top change.

In the release 1.1 layout every clock net from the root pin to the tile pins
runs on Metal5 (horizontal) and TopMetal1 (vertical): the root net, a single
TopMetal1 drop from the middle of the root pin to the root buffer; the trunk,
folded into the two rows north of the arm drivers; the split; the two arms and
the four tap nets. ``flow/top/htree_wires.tcl`` draws them after the last
legalization, just before global routing, at the clock rule of the
specification (Clocks, Clock wiring): Metal5 0.40 um wide and 0.48 um from any
other signal. Routing obstructions border every drawn Metal5 shape until
detailed routing has ended, and ``flow/top/htree_release.tcl`` then turns the
nets into routed wires. Each tap net ends in a Metal4 stub into the tile's
clock pin, which lies under the tile's obstruction. The trials that led here
are in ``runs/top/clock_wiring.rst``.

Not checked
-----------

* No crosstalk or noise analysis was run at either level.
* The top's sign-off times the tiles through the tile's build view, which
  reads up to 0.314 ns better than flat timing across the tile boundary
  (Timing models). Flat timing is the only figure with the derates on both
  levels.
* The SRAM's fast view is characterized at -55 C and the cells' at -40 C, so
  fast-corner figures on SRAM pins are estimates.
* The IR drop figures are static, with ideal supplies at the feed points, and
  electromigration at the chip's joints was not analysed.
* The abstracts carry gate and diffusion areas but no ANTENNAPARTIALMETALAREA,
  so the chip's check does not count our metal on a net that crosses the
  edge, and the merged layout should still be checked. Inside the block, the
  kit's antenna deck in its stricter form found no marker in the merged top
  GDS (``make own-antenna-strict`` in the release 1.1 run).
* No ``link_clk`` figure is shipped for the typical corner.
* Sign-off does not check density (``make own-density`` measures it, as given
  under Metal fill and density), and DRC of the block inside the chip was not
  checked.
* The clock route to the root pin was checked by geometry, not routed.
