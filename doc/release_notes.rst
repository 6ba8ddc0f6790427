Release notes
=============

Release 1.3
-----------

Release 1.3 is commit 1b29767: release 1.2 with ECO 2, which mends two
faults of the spine (Specification, ECO 2). Later commits add only records
and documents. Every figure in the 1.3 column comes from the session
build of ``runs/signoff_1_3.rst``, and every 1.2 figure from the release 1.2
run (``runs/signoff_1_2.rst``).

* A device whose own egress waited for its transmit credits could be stopped
  for good at an ``EG_THRESHOLD`` of 10 or more, because the egress stops
  taking flits at 9 and so never crossed the threshold that held the device
  running. The hold-off now also takes the egress's full flag, which does not
  depend on any register. With one-flit messages to its own port and a link
  block that holds one message, a device now delivers 100 of 100 messages at
  thresholds 16 and 12, against 5 on release 1.2.
* The APB half read the core's reset state from a synchronizer that the
  spine's reset cleared asynchronously, so registers of the bridge could take
  different values of it at one edge, leave the request open across the reset
  and perform a cut write after it, or hang. That synchronizer is now a plain
  two-flop synchronizer with no asynchronous clear, so the state changes on
  ``pclk`` edges only. The APB half sees a core reset at the second to fourth
  ``pclk`` edge after ``rst_n`` falls, and an access whose acknowledge arrives
  first may now end normally (Interface of xbr_top, Resets).

The interface note also corrects the access time of an access that closely
follows another, the round-robin wait, how an egress counts its flits, the
ingress term's latency, ``STATUS`` and which accesses complete normally
across a core reset.

How it is made
~~~~~~~~~~~~~~

As ECO 1: release 1.2 is frozen and ``make`` still rebuilds it. The RTL,
testbench and model changes are patches in ``eco2/``, applied after
``eco/`` to a copy in the build folder. ``flow/eco2/edit.tcl`` works on the
routed release 1.2 top with every release cell locked. It adds 8 ``or2``
gates and 12 repeaters for the full flags, rewires the two flops of
``u_core_reset_apb`` (no cell added), and routes only the 39 touched nets.
``signoff/xbr_top_eco2.toml`` signs the ECO 2 top off under the top's limits,
with a ``[frozen]`` table against release 1.2's routed top, goals on cells
added (at most 27), moved and removed (0) and nets routed again (at most 78),
and two faults that show its tests fail on release 1.2's design. The ECO 1
stage now uses the same procedures (``flow/eco/common.tcl``) and gives a
byte-identical database.

What the chip sees
~~~~~~~~~~~~~~~~~~

Ports, pins, pin order and outline are those of release 1.1 and 1.2. A device
whose egress is full keeps running while ``clkstop`` of other devices may
rise, and firmware may see an access end normally, with its data, when it
meets the start of a core reset after the core has acknowledged it.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (ECO 1 top)
     - Release 1.3 (ECO 2 top)
   * - top sign-off
     - PASS, 31 checks (32 with ``--release``)
     - PASS, 32 checks (33 with ``--release``)
   * - top setup at slow / hold at fast
     - +0.117 / +0.109 ns
     - +0.088 / +0.108 ns
   * - flat setup at slow / hold at fast
     - +0.117 / +0.029 ns
     - +0.088 / +0.029 ns
   * - insertion at slow
     - 4.613 to 4.875 ns
     - 4.612 to 4.875 ns
   * - skew at slow / fast
     - 0.439 / 0.197 ns
     - 0.440 / 0.199 ns
   * - hold buffers, top
     - 1.93%
     - 1.92%
   * - top cell area
     - 217,801 um2
     - 218,020 um2
   * - power
     - 236.02 mW
     - 236.02 mW
   * - scan flops shifted
     - 17,994
     - 17,994
   * - coverage, lines / branches (top)
     - 100% / 99.3%
     - 100% / 98.9%
   * - mutants caught, all / control (top)
     - 27 / 19
     - 27 / 19

The setup loss of 0.029 ns comes from the new run of one full flag, routed
one track beside a net of the worst path (``runs/top/eco2.rst``).

Release 1.2
-----------

Release 1.2 is release 1.1 with ECO 1, the register ``CLKSTOP_SEEN`` at
0x018 (Interface of xbr_top, Registers). ``STATUS`` gives only the present
value of ``clkstop``, and an access samples it once in 14 to 19 ``clk``
cycles, so firmware saw a short stop only by chance and could not tell
afterwards which devices had been stopped. The new register keeps one bit a
device, set by the device's clock-stop request and cleared by a write of 1.
Every figure in the 1.2 column comes from the release run
(``runs/signoff_1_2.rst``), and every 1.1 figure from the release 1.1 run
(``runs/signoff_1_1.rst``).

How it is made
~~~~~~~~~~~~~~

Release 1.1 is frozen, and ``make`` still rebuilds its routed top. The RTL,
testbench and model change are patches in ``eco/``, applied to a copy in the
build folder, and the patched RTL is synthesized only as the equivalence
reference. The change itself is a scripted stage on the routed release top
(``flow/eco1/edit.tcl``, Specification, ECO 1):

* 81 cells are added by query, beside the ``clkstop`` registers and beside
  the read data registers, and legalized with every release cell locked.
* The new flops take their clock from a new leaf buffer on a balance buffer's
  output and join scan chain 8 at its last flop, ahead of the chain end's
  delay cells.
* The 16 drawn clock nets are held as special nets again with their keep-out,
  the 124 touched nets lose their wires, and an incremental global route
  started ahead of the change gives them guides. The release flow's own
  detailed route, antenna repair, release step and fill finish the top, and
  every other wire stays as it was.
* The ECO top has its own sign-off configuration with the top's locked
  limits, a ``[frozen]`` table against the routed release top and goals on
  cells added (81, from the trial), cells moved and removed (0) and nets
  routed again (at most 248).

Release 1.1 had found that the detailed router could not read a routed top
back (``DRT-1010``). The cause is an extraction in the session that ran the
router: OpenRCX orders every routed wire in place, in a form that the router
misreads as diagonal and misplaced segments. A routed database that no
extraction has touched reads back correctly (``runs/top/eco1.rst``).

What the chip sees
~~~~~~~~~~~~~~~~~~

Ports, pins, pin order and outline are those of release 1.1, and the top
abstract equals release 1.1's pin for pin. 0x018 no longer gets PSLVERR. The
hand-off views of the top are written from the ECO top and read back as in
release 1.1.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2 (ECO top)
   * - top sign-off
     - PASS, 30 checks
     - PASS, 31 checks (32 with ``--release``)
   * - top setup at slow / hold at fast
     - +0.118 / +0.108 ns
     - +0.117 / +0.109 ns
   * - flat setup at slow / hold at fast
     - +0.118 / +0.029 ns
     - +0.117 / +0.029 ns
   * - ``scan_out[8]`` hold at fast, chip link clock
     - +0.817 ns
     - +1.260 ns
   * - insertion at slow
     - 4.612 to 4.875 ns
     - 4.613 to 4.875 ns
   * - skew at slow / fast
     - 0.440 / 0.198 ns
     - 0.439 / 0.197 ns
   * - hold buffers, top
     - 1.94%
     - 1.93%
   * - top cell area
     - 216,619 um2
     - 217,801 um2
   * - power
     - 235.96 mW
     - 236.02 mW
   * - scan flops shifted
     - 17,986
     - 17,994
   * - coverage, lines / branches (top)
     - 100% / 99.3%
     - 100% / 99.3%
   * - mutants caught, all / control (top)
     - 27 / 19
     - 27 / 19

Release 1.1
-----------

Release 1.1 keeps the RTL of release 1.0 (frozen at commit 9fcad93) and
changes the flow, the hand-off views, the project's own checks and the
documents. It answers a read of the release 1.0 hand-off as the chip team will
use it: how the chip feeds the block, how its timing views behave under the
chip's own analysis, what the abstract lets a chip router do, and what the
chip's fill must know. Every figure in the 1.1 column comes from the release
run (``runs/signoff_1_1.rst``), and every 1.0 figure from the release 1.0
closing run (``runs/signoff_1_0.rst``) unless it names another run.

Supply feed
~~~~~~~~~~~

Release 1.0 was signed off with every top strap fed along its whole length,
the sign-off command's default. The chip can join our TopMetal2 straps only at
the die edge, and fed there the 2.2 um straps dropped 2.60% at the top alone
(``runs/top/supply_feed.rst``). The straps are now 10 um wide, the top's
sign-off is fed at the strap ends and the tile's where the top's straps cross
its TopMetal1 stripes (``signoff/power_sources.py``). The integration notes
state what the chip must connect.

Tile grid
~~~~~~~~~

The tile's Metal5 straps now lie over Metal1 rails of their own net and join
them through Via1 to Via4 stacks every 18.9 um, so the band's grid is rails,
straps and stripes. The rails under no strap keep their direct stacks to
TopMetal1, since no strap crosses them.

Clock wiring
~~~~~~~~~~~~

In release 1.0 the flow drew the H-tree arms and the tap nets, and the router
took the root net, the trunk and the split. The flow now draws every clock
net from the root pin to the tile pins on Metal5 and TopMetal1, under a clock
rule of its own: Metal5 twice the default width at 0.48 um from any other
signal, derived in the specification (Clocks, Clock wiring).

* The root buffer stands under the middle of the root pin, so the root net is
  a single TopMetal1 drop. The chain of trunk cells is folded into the two
  rows north of the arm drivers, each output facing the next cell, so that no
  trunk wire crosses the pin of another trunk cell. A first release run with
  the trunk in one row (commit e75a318) found no clear route there.
* Routing obstructions border every drawn Metal5 shape, the via landings as
  well as the runs, until detailed routing ends. With the runs alone bordered,
  a routed wire came 0.430 um from a TopVia1 landing.
* After antenna repair the flow gives each standard-cell driver past its
  capacitance margin the next drive strength of its cell, on global-route
  parasitics. A trial without it failed sign-off on one spine net at 316.1 of
  300 fF, after antenna repair had added diodes and moved wires behind the
  flow's own repair. Adding buffers there instead split every net that the
  diodes took past the fanout limit, and did not finish routing.
* The floorplan check follows the chain from the ``clk`` pin, holds every
  drawn net to Metal5 and TopMetal1, and fails any other Metal5 shape within
  0.48 um of a drawn one, with a failing case for each
  (``runs/top/clock_wiring.rst``).

Timing views
~~~~~~~~~~~~

* The read-back applies the chip's own 5% OCV and compares every port of the
  top model, and every tile pin in place, with flat timing under the same
  constraints at slow, typical and fast.
* The hand-off models carry the derates' cost on their input checks and then
  the measured difference from flat timing as margin, so that no top port or
  tile pin reads better than flat timing by more than 5 ps.
* Each corner's model is given as a late view and an early view, read with
  ``read_liberty -max`` and ``-min``. One clock-to-output arc served setup
  and hold before, and OpenSTA gave a second, earlier arc the first one's
  delay, so an output could not be corrected for hold without spoiling setup
  (``apb_ready``), nor a tile output for four placements at once.
* Tile pins in place are timed by the worst path through them. OpenSTA's
  slack property of a pin inside a path read up to 0.17 ns above it.
* Model pins carry max_transition and max_capacitance.
* Every hand-off SDC, the tile's budgets included, ships as plain commands and
  is read back. The top's functional SDC ships once per corner with the link
  blocks' clock ``link_clk`` at that corner's latency.
* The flow asks 0.70 ns of extra hold at the link outputs (0.35 ns in 1.0),
  in the tile's SDC as well as the top's, so that the delay lands inside the
  tiles, and at the scan chain ends. Every link port then passes for a link
  tree of 0.43 to 0.50 of the slow 5.1 ns at the fast corner.
* The top's SDCs set the cells' fanout limit of 8 on the design, since the
  tile models carry none and a tile output drove 17 spine gates in 1.0.

Abstract
~~~~~~~~

The top abstract obstructs TopMetal2 over the whole block except the supply
straps, their bands to the die edge and one corridor to the clock root pin,
checked with the technology LEF's TopMetal2 width and spacing. Both abstracts'
pins carry antenna gate and diffusion areas, and the read-back runs the
antenna check on chip nets to one input and one output.

Hold at the scan and APB inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first release run of 1.1 (commit 9febafe) missed hold at the top by
0.020 ns at fast, from ``scan_in[8]`` through its port buffer to a matcher
flop, after the path had passed the flow's repair at global route with its
0.1 ns margin. A delay-cell ECO on that routed top found the pin but could
not be routed, since the installed router reads routed wires back wrongly
(``runs/top/eco_hold.rst``). The flow now asks the scan and APB inputs 0.2 ns
more hold in its own constraints (``PORT_INPUT_HOLD_NS``), derived in the
specification (Budgets). Sign-off and flat timing judge without it.

Antennas behind the SRAM pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The strict antenna deck marked a gate inside a tile SRAM at a ratio of 219.4.
Tie sharing had put three SRAM pins on one tie net, and the router joined them
on Metal2 at the pin edge, so the macro's Metal2 behind all three counted
against one gate. A tie cell on an SRAM pin now stays alone, and the tile's
flow reads a copy of the SRAM LEF whose gate areas allow for the macro's own
metal (``runs/tile/15_sram_antenna.rst``).

Own checks
~~~~~~~~~~

Flat timing now fails on slew, capacitance and fanout at every corner and
mode, and gives the range of link insertion over which every link port
passes. ``make own-density`` reports each layer's lowest and highest window
density on the merged GDS. The strict antenna check has a committed failing
layout in ``tests/cases/antenna_strict``.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - tile sign-off
     - PASS, 28 checks
     - PASS, 29 checks (30 with ``--release``)
   * - top sign-off
     - PASS, 29 checks
     - PASS, 30 checks (31 with ``--release``)
   * - top IR drop, fed at the strap ends
     - 2.60% (trial on the 1.0 layout)
     - 0.270%
   * - IR drop, tile / both levels
     - 0.071% / 0.19%
     - 0.045% / 0.31%
   * - models against flat timing, worst port or tile pin
     - 0.31 ns better (top, link inputs)
     - within 0.005 ns at slow, typical and fast
   * - link insertion window at fast
     - 1.942 to 2.295 ns
     - 1.844 to 2.575 ns
   * - hold buffers, tile / top / flat
     - 1.95 / 6.20 / 2.43%
     - 3.59 / 1.94 / 3.41%
   * - top setup at slow / hold at fast
     - +0.238 / +0.090 ns
     - +0.118 / +0.108 ns
   * - flat setup at slow / hold at fast
     - +0.189 / +0.044 ns
     - +0.118 / +0.029 ns
   * - clock nets drawn from the root pin
     - 6 of 16 (arms and taps)
     - 16 of 16
   * - nearest other Metal5 to a drawn clock wire
     - 0.22 um
     - 0.540 um
   * - insertion at slow, tap spread slow / fast
     - 4.781 to 5.027 ns, 2.7 / 2.5 ps
     - 4.612 to 4.875 ns, 0.1 / 0.1 ps
   * - pins over slew, capacitance or fanout, flat
     - 2 over the fanout limit (not checked then)
     - 0
   * - metal windows over a maximum density
     - not checked
     - 0
   * - strict antenna markers
     - 0
     - 0

The tile lost setup, from +0.393 to +0.223 ns. Its first release run had
+0.300 ns, and the 0.077 ns that came with the SRAM LEF copy were not traced
to a path. The top lost setup with the drawn trunk, from +0.239 ns in the run
of commit ffd8093 to +0.118 ns. Its worst path now runs inside the spine
(``_15133_`` to ``_15137_``, through the matcher). The register drove three
rebuffers in the ffd8093 layout and now drives its 14 loads and 200.7 fF
itself; why the flow's timing repair left it so was not traced. The
earliest flop's insertion at slow is 0.012 ns above the 4.6 ns bound.
``signoff/pending`` is empty. Release 1.1 is commit 7af2333. The release run
of commit ffd8093 passed as well, with the root net, trunk and split left to
the router, and that of commit 87fe2d1 built the same tile and failed only the
hand-off's model read-back, which commit ffd8093 mends.

Release 1.0
-----------

Release 1.0 is commit 9ac81e7, the first design signed off at both levels
(``runs/signoff_1_0.rst``).
