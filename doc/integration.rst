Integration notes
=================

Nahcolite-XBR is handed to the chip as one hard block, ``xbr_top``. It holds
four placements of the hardened port tile ``xbr_tile`` around a cross-shaped
spine, and it serves eight link ports, eight clock-stop outputs and one APB3
slave. What is seen at the ports and registers is given in Interface of
xbr_top, and the sizes, clocks and budgets in Nahcolite-XBR specification.
These notes give what the chip, its clock block and the link blocks must
provide, and what the hand-off views contain.

The figures come from the closing run, a clean ``make signoff`` at commit
ed6d01c: the sign-off runs of both levels and the project's own checks on them.
The top's abstract, its timing models and the chip-level read-back come from
``make handoff``, rerun on the closing run's build after commit a3c5fe7, and
the antenna result of the merged layout from ``make own-antenna-strict``,
rerun the same way. The abstract's TopMetal2 corridor, the antenna areas of
both abstracts, the plain SDC files with the link clock and their read-back
come from a later rerun of ``make handoff`` on the same build with the current
hand-off scripts, called the corridor rerun below. Every rerun read the closing
run's layouts unchanged.
Each table names the run that gave it. ``make handoff`` writes every view and
report again from the current build, and the file named beside a figure is
where it is read.

Release 1.1 changed the layouts (``doc/release_notes.rst``). Its run
(``runs/signoff_1_1.rst``) gives the figures of the Power section and of the
README's table. The other tables below still give the figures of the release
1.0 closing run and its reruns, as each names them, and were not renewed from
the release 1.1 build; in that build the root corridor row lies at y
1,422.00 um, and the read-back fails on the timing models at slow (top model
0.018 ns better than flat timing at ``apb_ready``, tile models in place up to
0.171 ns).

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Block
     - Width x height (um)
     - Source, closing run (commit ed6d01c)
   * - ``xbr_top``
     - 3,459.84 x 2,857.68
     - ``report.json`` of the top's sign-off run, ``die_width_um`` and
       ``die_height_um``
   * - ``xbr_tile``
     - 1,449.6 x 1,406.16
     - ``xbr_tile/xbr_tile.lef``, SIZE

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

The places and counts are those of the closing run's top layout
(``layout/final.def`` of its sign-off run). The chip-level read-back of the
hand-off rerun (``read_back/slow/summary.txt``) finds the same 1,237 signal
pins on these edges and layers.

The budgets assume a sg13g2_buf_4 driving each input and 10 fF of load on each
output. The timing model gives these pin loads:

.. list-table::
   :header-rows: 1

   * - Pins
     - Load at slow in fF (``xbr_top_slow.lib``, rerun on the closing run's
       build after commit a3c5fe7)
   * - ``link*`` inputs
     - 1.5 to 3.6
   * - ``clk``, ``pclk``
     - 12.0, 74.3
   * - ``apb_*`` inputs
     - up to 123.4 (``apb_sel``)
   * - ``rst_n``, ``presetn``
     - 129.5, 12.2
   * - ``test_mode``, ``scan_en``, ``scan_in``
     - 127.5, 29.6, up to 87.2

The south-edge control pins carry the wire to their first buffer, so their
loads are far above those of the link pins. Each pin's slew and load limits
are given under Timing models.

Tile placements
---------------

.. list-table::
   :header-rows: 1

   * - Instance
     - Ports
     - Place
     - Orientation
     - Origin in um (floorplan, closing run, commit ed6d01c)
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
arc inside the tile. The floorplan targets check of the closing run found the
four tiles at these orientations, and so did the GDS read-back of the hand-off
rerun, which also found the tile's own 202,082 shapes, layer for layer, in the
top's GDS. The chip sees only ``xbr_top``, and the tile's views are handed
over for reference. The tile's Liberty views now carry the OCV margins and pin
limits described under Timing models. The top's flow and sign-off time the
tiles through these views, so the closing run's top figures were made with
the earlier views, which had neither.

Clock
-----

The chip's clock block drives the ``clk`` root pin at the spine center. The
pin is a 3 x 3 um square on TopMetal1, and the chip reaches it on TopMetal2 with
a TopVia2 onto the pin. The top has no TopMetal2 shapes but its supply straps.
One ``VSS`` strap lies at the pin's own height, but it is cut over the arm
between x 1,536.22 and 1,915.07 um, so a wire can run in along a row between
straps and turn up or down the pin's column onto it.

The abstract leaves exactly one such route open on TopMetal2, from the nearest
die edge that admits one. It is 6 um wide, a 2 um wire with 2 um of spacing on
either side (the kit's minimum width and spacing of TopMetal2), and clears
every strap. Everywhere else TopMetal2 is obstructed, except the straps
themselves and each strap's own band out to the die edge, where the chip joins
it. ``flow/handoff/top_abstract.tcl`` reads the straps and the pin from the
database, so the route follows the strap width that the layout has.

.. list-table::
   :header-rows: 1

   * - Root route (corridor rerun)
     - Value
   * - edge
     - west
   * - row, wire center
     - y 1,425.90 um, below the cut ``VSS`` strap
   * - opening
     - x 0 to 1,732.92 um in the row (y 1,422.90 to 1,428.90 um), then
       x 1,726.92 to 1,732.92 um up to y 1,431.84 um over the pin
   * - length
     - 1,732.86 um

The chip-level read-back of the corridor rerun found this route and no other
TopMetal2 opening outside the strap bands. With the straps widened to 10 um on
the same center lines, the row below the cut strap narrows to 4.02 um. On a
copy of the closing database with the straps widened that way, the script put
the row at y 1,438.00 um, above the cut strap, and the read-back passed. The
route is for the clock alone. The pin drives one sg13g2_buf_8.

Our tree runs from the root pin through a shared trunk, the H-tree to one tap
per tile and the tiles' own trees. The insertion to every flop and SRAM clock
pin, as the midpoint of early and late arrival in flat timing, is:

.. list-table::
   :header-rows: 1

   * - Figure (flat timing, closing run, commit ed6d01c)
     - slow
     - fast
   * - insertion, every register
     - 4.781 to 5.027 ns
     - 2.019 to 2.123 ns
   * - mean insertion
     - 4.877 ns
     - 2.076 ns
   * - skew with 5% derate, trunk credit taken
     - 0.418 ns
     - 0.175 ns
   * - spread of the four tap arrivals
     - 2.7 ps
     - 2.5 ps
   * - clock tree path arcs of the top's model, min and max (hand-off rerun
       on the closing run's build after commit a3c5fe7)
     - 4.740, 4.986 ns
     - 2.005, 2.109 ns

The specification's window is 4.6 to 5.1 ns at slow. The link blocks are
clocked from the same root and must have 5.1 ns of insertion at slow and our
mean insertion scaled by the same ratio at other corners, which is 2.171 ns at
fast (5.1 x 2.076 / 4.877). Flat timing takes the link blocks' clock at these
values with 5% on either side, and the hand-off ships it the same way, as a
virtual clock ``link_clk`` in the functional SDC of each corner. The link ports
are timed against it there, not against our own mean arrival.

.. list-table::
   :header-rows: 1

   * - ``link_clk`` source latency (corridor rerun)
     - early (ns)
     - late (ns)
     - File
   * - slow
     - 4.845
     - 5.355
     - ``xbr_top/xbr_top_func_slow.sdc``
   * - fast
     - 2.062
     - 2.279
     - ``xbr_top/xbr_top_func_fast.sdc``

The hand-off computes the fast figure from the two ``mean_insertion_ns`` files
of flat timing and stops if it differs from the latency that the flat timing
summary reports. No typical figure is given, because flat timing runs at slow
and fast only. A link block whose clock lands later than that
by more than the link output hold slack (0.424 ns at slow, 0.130 ns at fast),
or earlier by more than the link input hold slack (0.633 ns, 0.217 ns), misses
hold, and the link ports must then be timed again.

``pclk`` enters on Metal2 in the north edge row and has its own tree, with
0.31 to 0.32 ns of insertion at slow in the top's model. It is asynchronous to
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
     - 2.537 / 4.213
     - 0.633 / 0.217
   * - link outputs
     - 3.5
     - 3.0, against the link blocks' clock
     - 2.913 / 4.311
     - 0.424 / 0.130
   * - tile to spine
     - 5.76, of which the tile takes 2.5
     -
     - 0.189 / 5.162
     - 1.017 / 0.367
   * - spine to tile
     - 5.76
     -
     - 4.729 / 6.885
     - 0.711 / 0.206
   * - test ports, ``func``
     - 5.76
     - 3.0
     - 2.590 / 4.114
     - 0.414 / 0.115
   * - test ports, ``shift``
     - 12.0
     - 10.0
     - 27.081 / 28.604
     - 0.414 / 0.115
   * - clock stop
     -
     - 3.8
     - 2.716 / 3.825
     - 1.205 / 0.407
   * - APB
     -
     - 11.0
     - 5.890 / 7.672
     - 0.523 / 0.171

Every minimum delay is 0.0 ns. The figures are the interface table of the
closing run's flat timing summaries (``flat_timing/*/summary.txt`` under the
own checks' folder), mode ``func`` unless marked. Inside the tile the worst
slack is +0.393 ns for setup at slow and +0.044 ns for hold at fast, inside
the spine +0.504 ns and +0.107 ns.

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
get 0.032 to 0.318 ns and the tile's 0.073 to 0.123 ns. An output whose latest
and earliest arrival differ gets a second clock-to-output arc that carries the
earliest (only ``apb_ready`` has one). Note that OpenSTA reports both arcs
with the first one's delay (``report_edges``), so the second arc does not
change hold there.

The read-back holds every model to both levels flat, port by port. Both sides
are timed under the chip's own constraints (``flow/handoff/chip.sdc``) with
the chip's 5% OCV on cells and nets, the top's clock-crossing exceptions
inside, and the link blocks' clock from the functional SDC of the corner. Typ
ships no such SDC, so there the flat reference scales the clock by our mean
insertion and writes it for the read-back (``read_back/typ/link_clk_typ.sdc``).
The top's model is compared at the chip's ports and the tile's model at the
2,692 signal pins of the four tiles in place, inside the top as its sign-off
times it. A port may read better through a model than flat by at most 5 ps
(``model_vs_flat.py``), because the model's output arcs interpolate the
driver's delay over a seven-point load axis and its check arcs are scalar, so
they ignore the slew of the chip's driver. The 35 unread or tied APB pins are
left out.

Calibration
~~~~~~~~~~~

The margins above leave residuals that we could not trace to one cause in the
sessions that write the models:

* Outputs read 0.02 to 0.07 ns better for hold and about as much worse for
  setup, so their clock-to-output arc lands late by a nearly constant amount.
* ``apb_sel`` and ``scan_in[3]`` read up to 0.133 ns better for hold. Turning
  clock reconvergence pessimism removal off while the margins are measured
  left them unchanged, so the budget's reference register is not the cause.
* The tile's views read up to 0.285 ns better for setup from the spine. Giving
  the tile's clock pin the slew of the top's tap buffer (0.093 ns at slow) when
  the views are written made this 0.334 ns, so the views keep the ideal edge.

``make handoff`` therefore calibrates the hand-off's copies of both models
against the flat reference, in two passes per corner
(``flow/handoff/calibrate_model.py``). The first pass times each model as the
read-back does (``flow/handoff/model_ports.tcl`` and ``tile_in_place.tcl``,
``read_back/*/first/``). Each pin that reads better than flat by more than the
tolerance then gets a margin:

* An input gets the difference plus the tolerance on its setup or hold values.
* An output has one clock-to-output arc for both checks, so the arc is moved.
  It moves earlier by the hold difference, or later by the setup difference
  plus the tolerance, as far as the other check allows within the tolerance.
  Where it cannot, the arc goes halfway and the residual is printed.
* A tile pin takes the largest difference of its four placements.

The margins are listed in ``read_back/*/top_calibration.tsv`` and
``tile_calibration.tsv`` (for an output, a later move in the setup column and
an earlier one as a negative hold figure). The second pass is the read-back
itself, and it must find no pin beyond the tolerance. The tile's views that the
top's flow and sign-off read are not calibrated, since the calibration needs
the finished top.

The calibration rerun (``make handoff`` on the closing run's build, with the
tile's views rewritten by ``flow/tile/write_views.tcl``) gave the largest
amount by which one port reads better through the top's model than flat, in
ns, setup / hold:

.. list-table::
   :header-rows: 1

   * - Ports
     - first pass, slow
     - calibrated, slow
     - calibrated, typ
     - calibrated, fast
   * - link inputs
     - -0.002 / 0.005
     - -0.002 / 0.005
     - -0.001 / 0.003
     - -0.001 / 0.002
   * - link outputs
     - -0.042 / 0.044
     - 0.004 / 0.001
     - 0.004 / 0.001
     - 0.003 / 0.000
   * - clock stop
     - -0.008 / 0.006
     - -0.001 / 0.000
     - -0.005 / 0.004
     - -0.003 / 0.003
   * - APB inputs
     - -0.005 / 0.133
     - -0.005 / 0.005
     - -0.003 / 0.005
     - -0.002 / 0.003
   * - APB outputs
     - -0.045 / 0.067
     - -0.005 / 0.004
     - -0.005 / 0.001
     - 0.005 / 0.005
   * - scan inputs
     - -0.004 / 0.098
     - -0.004 / 0.005
     - -0.002 / 0.005
     - -0.002 / 0.003
   * - scan outputs
     - -0.007 / 0.042
     - -0.000 / 0.000
     - -0.004 / 0.004
     - -0.002 / 0.003

The top's model passes at every corner. The tile's model in place does not
(``read_back/*/tile_vs_flat.txt``):

.. list-table::
   :header-rows: 1

   * - Tile pins
     - first pass, slow
     - calibrated, slow
     - calibrated, typ
     - calibrated, fast
   * - link inputs
     - 0.030 / 0.083
     - 0.003 / 0.003
     - 0.004 / 0.004
     - 0.005 / 0.005
   * - link outputs
     - 0.144 / 0.092
     - 0.006 / 0.015
     - 0.006 / 0.006
     - 0.004 / 0.001
   * - test pins
     - 0.243 / 0.058
     - -0.005 / 0.001
     - -0.005 / 0.004
     - -0.002 / 0.000
   * - spine to tile
     - 0.285 / 0.035
     - 0.005 / 0.005
     - -0.005 / 0.005
     - 0.005 / 0.004
   * - tile to spine
     - 0.140 / -0.002
     - -0.004 / 0.034
     - 0.012 / 0.016
     - 0.027 / 0.009

One model serves four placements, and some tile outputs read better for setup
in one placement and for hold in another (``cfg_rdata``, ``end_left``,
``xb_data``), which no single arc corrects. A pin's figure also depends on the
calibrated pins at the far end of its paths, so the second pass finds up to
0.034 ns on pins that the first pass left alone. A second calibration pass on
the slow corner did not converge. Until the tile's model is written with
separate early and late views, the top's sign-off figures across the tile
boundary can be up to 0.034 ns too good, and the flat timing of the own checks
is the figure that counts there.

Scan outputs at fast
~~~~~~~~~~~~~~~~~~~~

With the top's model now matching flat timing, the read-back reports what flat
timing already showed under the chip's constraints: hold at ``scan_out`` misses
by 0.071 ns at fast (``scan_out[9]``) and 0.014 ns at typ, against
``link_clk`` with 0.0 ns of output delay in ``func``. The chip's constraints
time the scan outputs in ``func`` as if chip logic took them on the link
blocks' clock. Whether the chip needs that, or times them in ``shift`` only,
is the chip team's decision. Until it is made the read-back fails on this
figure at typ and fast.

Slew and load limits
~~~~~~~~~~~~~~~~~~~~

Every input pin of both models carries ``max_transition``, the lowest limit of
the cell pins that it drives (2.507 ns at every corner for the kit's cells).
Every output carries ``max_capacitance``, its driver's limit less the load
that the model already gives the pin, and no more than the largest load of its
delay tables. For the top this is 0.219 to 2.398 pF at slow, 0.30 pF for most
link pins and 2.31 pF for ``clkstop``. The tile's outputs get 0.213 to
0.492 pF. The 24 APB inputs that reach no cell have no limit.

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
     - Flops each (scan shift, closing run, commit ed6d01c)
   * - 0, 2, 4, 6
     - ``clk``
     - port 0 side of tiles 0 to 3
     - 2,107
   * - 1, 3, 5, 7
     - ``clk``
     - port 1 side of tiles 0 to 3
     - 2,147
   * - 8, 9
     - ``clk``
     - spine, west and east of the arm's center line
     - 512, 407
   * - 10
     - ``pclk``
     - spine, APB domain
     - 51

The 11 chains hold 17,986 flops. One load of the longest chain takes 2,147
shifts, 85.9 us at 25 MHz. Each chain runs on one clock, so no lockup latch is
needed.

Power
-----

The supply nets are ``VDD`` and ``VSS``. Their pins are horizontal TopMetal2
straps 10 um wide, one of each net every 75.6 um, that run across the die from
the west edge to the east edge. One ``VSS`` strap, at y 1,430 um, is cut over
the clock root pin, and its two halves each reach one edge.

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
     - 0.277%
     - 1.5%
   * - both levels
     - 0.19%
     - 0.32%
     - 3%

With the release 1.0 straps of 2.2 um fed at their ends, the sign-off's solver
gives 2.60% on ``VDD`` and 2.18% on ``VSS`` at the top, so the straps were
widened to 10 um (Specification, Budgets).

Metal fill and density
----------------------

No metal fill is inserted in the block, and the chip's fill is expected to
bring every layer to its minimum. ``make own-density`` runs the kit's density
rules on the merged top GDS and measures every window. On the release 1.0
build it found no window over a maximum on any layer, and every metal layer
under its minimum (Own checks). Metal5 needs the most (3.2 to 10.7% a window),
then TopMetal2 and TopMetal1 (5.9% and 9.7% overall) and Metal2 and Metal4
(about 14.5% overall). Activ is over the window minimum everywhere (29.8 to
35.0%) and 2.1% short of the overall 35%.

The chip's fill may go anywhere in the block except:

* on Metal5 and TopMetal1 in the horizontal channel between the tiles, where
  the H-tree arms run, beside the four tap drops, and along the root net and
  trunk, whose spacing is part of their timing;
* in the TopMetal2 corridor that carries the clock route to the root pin;
* inside the outlines of the 16 SRAMs, whose layouts carry no fill exclusion
  layer, unless the SRAM's datasheet allows it.

Our timing was closed without fill. The tile-to-spine paths have about 0.19 ns
of setup slack at slow and the link outputs the hold margin given under
Timing views, so fill over the spine and the port strips should stay near the
minima, and the chip must time the block again with its fill extracted.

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

Metal fill and density
----------------------

Neither level inserts metal fill, and the sign-off DRC of both levels did not
check density. The chip's fill is expected to cover the block, and it must
keep to these rules:

* Every fill shape stays unconnected, at the kit's fill spacing from our
  wires, pins and straps.
* Fill is drawn against the merged layout, not against the abstract, whose
  obstructions cover the whole outline.
* Fill goes into the TopMetal2 gaps over the block only after the clock route
  is drawn, and then keeps clear of it.

The SRAM layouts inside the tiles carry no fill-exclusion layer. Whether fill
may enter them is for the chip's fill flow and the SRAM's datasheet, and we did
not check it. Our timing was closed without fill, so fill adds coupling
capacitance that our SPEF does not hold.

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
corridor rerun all seven files passed (``read_back/sdc.txt``). The hand-off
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

   * - Pins with antenna areas (corridor rerun)
     - ``xbr_top``
     - ``xbr_tile``
   * - inputs with gate area
     - 624 of 648
     - 333 of 333
   * - inputs with diode diffusion
     - 5
     - 6
   * - outputs with diffusion
     - 589 of 589
     - 341 of 341

The 24 top inputs without gate area are read by no cell. The chip-level
read-back draws two Metal3 wires in the margin beside the block and runs
``check_antennas`` on them. Each wire holds twice the metal area that the
cumulative ratio of 200 allows on its input's gate alone. In the corridor
rerun, 361.4 um on ``link0_rx_data[1]`` alone (0.1807 um2 of gate) gave one
violation, and the same length joining ``link0_rx_data[0]`` to
``link0_tx_data[0]`` gave one violation without the output and none with its
0.7086 um2 of diffusion.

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

In the closing run's layout the two arms and the four tap nets run on Metal5
(horizontal) and TopMetal1 (vertical), as ``flow/top/htree_wires.tcl`` draws
them after the last legalization, just before global routing.
``flow/top/htree_release.tcl`` turns them into routed wires after detailed
routing. Each tap net ends in a 3.12 um Metal4 stub into the tile's clock pin,
which lies under the tile's obstruction. The root net, the trunk and the split
stay with the router (``runs/top/clock_wiring.rst`` records a trial that drew
them too).

Not checked
-----------

* No crosstalk or noise analysis was run at either level.
* The models are nominal, as given under Timing models, and the top's sign-off
  timed the tiles through their own nominal models. Flat timing is the only
  figure with the derates on both levels.
* The SRAM's fast view is characterized at -55 C and the cells' at -40 C, so
  fast-corner figures on SRAM pins are estimates.
* IR drop with the straps fed at their ends only, and electromigration at the
  chip's joints, were not analysed.
* The abstracts carry gate and diffusion areas but no ANTENNAPARTIALMETALAREA,
  so the chip's check does not count our metal on a net that crosses the
  edge, and the merged layout should still be checked. Inside the block, the
  kit's antenna deck in its stricter form found no marker in the merged top
  GDS (``make own-antenna-strict``, rerun on the closing run's build after
  commit a3c5fe7).
* No ``link_clk`` figure is shipped for the typical corner.
* Density, and DRC of the block inside the chip, were not checked.
* The typical models were written and not read back, and the clock route to
  the root pin was checked by geometry, not routed.
