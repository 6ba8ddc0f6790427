Own checks
==========

The ``signoff`` command judges the tile and the top one level at a time. Flat
timing across the tile boundary (with slew, capacitance and fanout of the nets
that cross it), the insertion and tap spread of the H-tree, the share of hold
buffers, the placement of the tiles around the spine, the IR drop of both
levels together, the two simulations of the top, antennas on nets that cross
into a tile and the layer density of the merged layout are outside what it
measures. We check these with short scripts of our own in ``signoff/own``,
each behind a make target that reads the final files of both levels.

Every script prints one PASS or FAIL line per target. A missing file, tool or
report section, a line that cannot be parsed, a crash or a time-out ends the
script with a failure, never with a pass.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Script
     - Inputs
     - Not covered
   * - ``own-flat-timing``
     - no negative setup or hold slack, in ``func`` and ``shift``, at slow
       and fast; link outputs and inputs timed for hold against the link
       blocks' clock; no pin over its slew, capacitance or fanout limit; every
       link port passing for link insertion of 5.1 ns at slow and of 2.193 to
       2.550 ns at fast
     - ``flat_timing.tcl``
     - both levels' ``layout/final.v`` and ``parasitics/CORNER.spef`` from
       their sign-off runs, ``xbr_top_func.sdc``, ``xbr_top_shift.sdc``,
       ``xbr_top.limits.toml``, ``xbr_tile.limits.toml``
     - pulse width, which each level's sign-off judges
   * - ``own-clock-insertion``
     - every flop and SRAM clock pin on ``clk`` between 4.6 and 5.1 ns at
       slow and at most 5.1 ns at fast; skew at most 0.8 ns with the 5%
       derates, at both corners
     - ``clock_insertion.tcl``
     - as for flat timing, ``func`` only
     - registers on ``pclk``
   * - ``own-tap-spread``
     - the four tile clock taps within 60 ps, at both corners
     - ``tap_spread.tcl``
     - as for flat timing, ``func`` only
     - the arrival at the tile pin itself (see below)
   * - ``own-hold-buffers``
     - hold buffers under 10% of cell area in the tile, in the top and flat
     - ``hold_buffers.tcl``
     - ``layout/final.odb`` of each level's sign-off run
     - buffers added against hold under other names or cell types
   * - ``own-floorplan-targets``
     - tiles R0, MY, MX and R180 in their quadrants; channels at most 40 um;
       vertical arm at least 500 um; ``clk`` root on TopMetal1 at the spine
       center; tile and top pins on their sides; every drawn clock net from
       the root pin to the tile pins runs on Metal5 (horizontal) and TopMetal1
       (vertical); no other signal on TopMetal1; no other net's Metal5 within
       0.48 um of a drawn clock net's Metal5 shapes
     - ``floorplan_targets.tcl``
     - ``layout/final.odb`` of the top's sign-off run
     - the layers of other top signals below TopMetal1, which the routers
       hold to Metal5, the width of the port strips
   * - ``own-ir-split``
     - tile and top IR drop together at most 3%
     - ``ir_split.py``
     - ``report.json`` of each level's sign-off run
     - the 1.5% of each level, which its own sign-off holds
   * - ``own-four-state``
     - no control output (``link*_ready``, ``link*_rx_credit``,
       ``link*_tx_valid``, ``clkstop``, ``apb_ready``, ``apb_slverr``) at x or
       z after reset
     - ``four_state.py``, ``four_state_tb.sv``
     - the RTL files of ``designs/xbr_top.json``, the kit's SRAM and cell
       models
     - data outputs, resets of one domain alone, traffic beyond one flit and
       one APB read
   * - ``own-scan-shift``
     - every chain shifts 0011 without error, the chain lengths add up to the
       scan flops of the netlist, and no flop or latch is without scan
     - ``scan_shift.py``, ``scan_shift_tb.sv``
     - both levels' ``layout/final.v``
     - capture, and timing of the shift path
   * - ``own-antenna-strict``
     - no marker of the kit's antenna deck in its stricter form
     - ``antenna_strict.py``
     - the merged top GDS, ``build/top/final.gds`` (``OWN_TOP_GDS``), and the
       kit's ``antenna.drc``
     - the chip's nets into our pins
   * - ``own-density``
     - no window of Activ or Metal1 to Metal5 and no layer as a whole over
       the kit's maximum density
     - ``density.py``
     - the merged top GDS (``OWN_TOP_GDS``) and the kit's ``density.drc``
     - the minima, which the chip's fill must meet

``make own-checks`` runs all ten and fails if any fails. Every input but the
merged GDS is read from the two folders that sign-off writes,
``build/signoff/xbr_tile`` (``OWN_TILE_SIGNOFF``) and ``build/signoff/xbr_top``
(``OWN_TOP_SIGNOFF``), so on the final data the target needs no variables.
Single files can still be given (for example ``OWN_TILE_NETLIST`` or
``OWN_TOP_DB``), and the reports go to ``build/own`` (``OWN_OUT``). The timing
sessions use two threads each, and at most three run at once. The scan shift
simulation and the antenna deck, which takes about 14 minutes on the merged
top with two threads, run beside the other checks. The density check runs the
kit's deck on one core and its own window figures on another. ``make
own-four-state`` takes about a second and can run in CI.
``make own-scan-shift-tile`` shifts the two chains of the placed tile, which
needs no final netlist.

``make eco1-own-checks`` runs the same ten checks on the ECO top of release
1.2 (Specification, ECO 1), with the tile's sign-off as it stands. It reads
the ECO sign-off's folder ``build/signoff/xbr_top_eco1``, the ECO top's merged
GDS and the patched design file, and writes to ``build/own_eco1``. The IR
split then takes the ECO configuration's report (``--top-name
xbr_top_eco1``). ``make eco1-handoff`` writes the hand-off from the ECO top to
``build/handoff_eco1``, reads it back as the release's, and compares its
abstract's pins with the release hand-off's (``flow/handoff/compare_pins.py``:
names and order, direction, use and every shape).
``make eco2-own-checks`` and ``make eco2-handoff`` do the same for the ECO 2
top of release 1.3 (Specification, ECO 2), from ``build/signoff/xbr_top_eco2``
into ``build/own_eco2`` and ``build/handoff_eco2``.

Method
------

Flat timing reads the top's and the tile's final netlists, links ``xbr_top``
and reads the tile's SPEF once for each of ``u_tile0`` to ``u_tile3``. Each
corner and mode has an OpenSTA session of its own, with the slow Liberty and
max RC or the fast Liberty and min RC. A cell without a Liberty view or a loaded
driver without parasitics stops the session.

Each session judges setup and hold over every path. Hold is also split into
sections by where the paths start and end, so that a failing port does not
hide the rest:

.. list-table::
   :header-rows: 1

   * - Section
     - Paths
     - Modes
   * - ``register_hold``
     - register to register, the tile boundary included
     - both
   * - ``link_output_hold``, ``link_input_hold``
     - to the link outputs and from the link inputs, against ``link_clk``
     - ``func``
   * - ``port_hold``
     - from or to every other port (the link ports too in ``shift``)
     - both

A session writes a full report for each section (20 paths a group) and a
``summary.txt`` with the verdicts, the WNS, TNS and number of failing
endpoints of each section, and its three worst paths. A path that repeats in
the four tile copies is listed once. The target joins the four summaries into
``build/own/flat_timing/summary.txt``, about 30 lines a session, from which a
run record can quote. Slow ``func``, slow ``shift`` and fast ``shift`` run side
by side, and fast ``func`` starts once slow ``func`` has written its mean
insertion.

* The functional SDC builds the virtual clock ``link_clk`` when
  ``LINK_LATENCY_NS`` is set (Constraints, section Link clock in flat timing).
  The slow session uses 5.1 ns. The fast session scales it by the ratio of our
  mean insertion at fast to that at slow, which it reads from the slow
  session's ``mean_insertion_ns``.
* Every other port budget on ``clk`` counts from the mean arrival of the
  registers of the design that the SDC is read on. Flat, that mean is taken
  over all 17,967 sinks and is set by the tiles, while the top's own sign-off
  sees only the spine's 919 registers. Port paths (clock stop, scan and, in
  ``shift``, the link ports) therefore differ from the top's sign-off by the
  difference of the two means.
* Insertion is the midpoint of the early and late arrival at each clock pin.
  Skew is the latest late arrival less the earliest early arrival, less the
  derate on the trunk from the root pin to the first split. Pairs that share
  more of the tree than the trunk get no credit for it, so the skew reads high.
* A hierarchical pin has no timing node in the flat netlist. The tap arrival is
  read at the loads of each tile's ``clk`` net, which are the same cells in
  every copy, and the spread is taken load by load.
* Hold buffers are the instances that hold repair names ``hold1``, ``hold2``
  and so on, and every ``sg13g2_dlygate*`` cell. A delay cell that drives a
  clock net belongs to the tree (the top's trunk, the tile's branch balancing)
  and is left out. Cell area leaves out fill, decap, tap cells and macros. The
  flat figure counts the tile four times.
* The IR figure of each report is the worst rail of its level, so the sum of
  the two bounds the drop of every rail.
* The drawn clock nets are found from the tiles' ``clk`` pins and from the
  ``clk`` port: each tile pin's net is a tap net, and the input net of the
  buffer that drives it is an arm; from the root pin, each buffer's output
  net is followed until it reaches an arm driver (the root net, the trunk and
  the split). Every routed segment of these nets is read. A horizontal segment
  must be on Metal5 and a vertical one on TopMetal1. Vias are not judged. The
  one exception is the pin access at a tile ``clk`` pin, which lies on Metal4
  under the tile's obstruction: a stub on the pin's layer, in line with the
  pin, that reaches at most 3.0 um outside the tile (the TopMetal1 drop's half
  width and spacing from the tile edge, and one Metal5 track). A drawn net
  that is still special, or has no routed wire, fails, since extraction would
  not see it. No other signal net may have a wire or via on TopMetal1.
* The Metal5 shapes of the drawn nets, runs and via landings, are held
  against the Metal5 wires and via landings of every other signal and clock
  net: the nearest must be at least 0.48 um away, the clock rule's spacing
  (specification, Clocks, Clock wiring). The line gives the nearest pair and
  where it lies. Supply shapes keep the layer's own spacing, which the design
  rule check judges. The router's checker in sign-off holds nets with a
  non-default rule to the LEF's spacing only, so this is the only check of the
  rule's spacing.

Flat timing also holds every pin of the flat design to its slew, capacitance
and fanout limits. These are the Liberty's (each pin's ``max_transition`` and
``max_capacitance``, and the cell library's ``default_max_fanout`` of 8) and,
where a level's limits file sets them, ``max_slew_ns`` and ``max_fanout``. The
tighter of the two levels is put on the whole design, and a tighter Liberty
limit still binds. A net that crosses the tile edge is judged here with its
loads on both sides, which neither level's sign-off sees.

* OpenSTA counts an antenna diode as fanout. The diodes on each net are taken
  off its driver's count, and their pin capacitance stays in the load.
* The verdict line gives the number of pins over and the worst pin, and
  ``electrical.rpt`` lists every pin over.

Each functional session then gives the range of link insertion over which
every link port passes. The link clock has 0.95 and 1.05 times the insertion L
as its early and late latency, so the worst slack of each link group is linear
in L. Output setup and input hold gain 0.95 ns for each ns of L, and input
setup and output hold lose 1.05 ns. From the four worst slacks at the session's
latency L0, the range runs from the larger of L0 - s(input hold) / 0.95 and
L0 - s(output setup) / 0.95 to the smaller of L0 + s(input setup) / 1.05 and
L0 + s(output hold) / 1.05. The session times both ends of the range again, and
the worst of the four slacks must be within 2 ps of zero there.

* ``summary.txt`` gives the four bounds and the range, in ns and as a share of
  the slow 5.1 ns (line ``link_window``).
* At slow the range must contain 5.1 ns.
* At fast it must cover 0.43 to 0.50 of 5.1 ns (2.193 to 2.550 ns), where the
  link blocks' tree may land at that corner.

The four-state simulation runs the RTL in Icarus with the kit's SRAM model and
the kit's model of ``sg13g2_slgcp_1``. Both resets are held for the minimum
length of the two together (24 ``clk`` and 10 ``pclk`` cycles). After release
one flit enters link 0 and one APB read is made, and every control output is
sampled on each falling edge of both clocks for about 220 ``clk`` cycles.

The scan shift simulation runs the final netlists in Icarus with the kit's cell
and SRAM models, in mode ``shift`` (``test_mode`` and ``scan_en`` high), with
``clk`` and ``pclk`` driven from one 25 MHz clock. Flops start at x and no reset
is applied, so the first defined bit at ``scan_out[i]`` gives the length of
chain i. The check then runs until the pattern has passed every flop once more.

* The cell models get 0.1 ns on Q in a run-time copy under ``OWN_OUT``. With
  every delay at zero, Icarus can clock a flop behind a deeper branch of the
  tree after its neighbour's Q has changed, and the chain loses bits.

The antenna check runs the kit's ``antenna.drc`` in KLayout on the merged top
GDS, which holds the four tiles' and the SRAMs' layouts. The sign-off command
reads the tile's abstract as without antenna data, so nets that cross the tile
edge are judged only here. The deck is edited at run time with the
substitutions that the flow's tool notes give (``signoff help closing``) and
written to ``antenna_strict/strict.drc`` under ``OWN_OUT``:

* The kit's deck decides on the finished net whether a diffusion of more than
  0.16 um2 protects the gates, so a driver that only a higher metal joins lets
  long wires on the lower metals pass. In the edited deck a layer's area counts
  toward the ratio until the net, as joined up to that layer, reaches such a
  diffusion.
* Every net is then held to the limit without a diode (200).

Every marker in the report fails the check, and ``summary.txt`` lists each
with its rule, cell, ratio and polygon. The tool notes let a ratio up to 220
stand, and we do not use that allowance. A deck that the edits no longer
change, a KLayout failure or a missing report also fails.

The density check reads the merged top GDS. Its verdict comes from the kit's
``density.drc`` in KLayout, with the kit's rule values (the technology's file
over the defaults, as the kit's ``run_drc.py`` takes them) changed in a copy,
``density/run_rules.json`` under ``OWN_OUT``:

* Every global minimum is set to 100%, so that the deck writes each layer's
  global density.
* Every window minimum is set to 0%. A window under its minimum does not fail
  here, and the deck takes about 15 s to write each window marker on the full
  top.

Every maximum stays the kit's, and any marker of a maximum rule fails the
check, as does a marker of the deck's slit rule for metal plates wider than
35 um. Beside the deck, the script measures every window of Activ and Metal1
to Metal5 itself, as the deck places them: 800 um squares at a 400 um step from
the lower left corner of the layout's boundary (``prBoundary``, else its
extent), with one more row and column against the top and right edges. A layer
counts its drawn, mask and filler shapes, less its slits. A window that this
measurement puts over a maximum fails too.

``summary.txt`` gives for each layer the number of windows, the lowest and
highest window density, the global density and the kit's limits, then the
windows and layers under a minimum, which the chip's fill must bring up. A
KLayout failure, a missing report, a marker that cannot be parsed, a rule that
the script does not know or a layer without figures fails the check.

Bad inputs
----------

``make own-cases`` runs every script on a bad input that we keep under
``tests/cases`` and expects it to fail with the stated message. It also runs
each layout and simulation script on a missing file.

.. list-table::
   :header-rows: 1

   * - Case
     - Script
     - Expected failure
   * - ``flat_small``: four tiles of two flops each, no clock tree, tile 3
       behind two buffers
     - ``flat_timing.tcl``, ``clock_insertion.tcl``, ``tap_spread.tcl``
     - link output hold (-4.80 ns at slow), insertion 0.05 ns below 4.6 ns,
       tap spread 256 ps
   * - ``flat_small``, link ports
     - ``flat_timing.tcl``
     - link insertion range 0.061 to 0.527 ns at slow, without 5.1 ns
   * - ``flat_small`` without the top's SPEF
     - ``flat_timing.tcl``
     - missing input
   * - ``flat_electrical``: the tile of ``flat_small`` with an antenna diode
       between its flops, and ``tight.limits.toml`` (``max_slew_ns`` 0.05,
       ``max_fanout`` 1)
     - ``flat_timing.tcl``
     - slew over at 31 pins, fanout over at the ``clk`` port and the buffer
       before tile 3, while the four drivers with a diode pass
   * - ``flat_electrical/xbr_top_heavy.spef``: 0.5 pF between tiles 2 and 3
     - ``flat_timing.tcl``
     - capacitance 0.505 pF against the Liberty's 0.300 pF, and slew
   * - ``hold_buffers``: a tile with two ``hold*`` buffers and a delay cell, a
       top whose only delay cell drives a clock net
     - ``hold_buffers.tcl``
     - 22.7% in the tile, while the top counts no cell
   * - ``floorplan_targets``: ``u_tile3`` in R0, 60 um channels, a 40 um arm
     - ``floorplan_targets.tcl``
     - orientation, channels, arm and the pin sides of ``u_tile3``
   * - ``floorplan_targets/htree_layers.def``: a good floorplan whose west arm
       drops to its taps on Metal4, with an 8 um stub at the clock pin of
       ``u_tile2`` and a link net on TopMetal1
     - ``floorplan_targets.tcl``
     - the Metal4 drop, the stub and the link net, while the east arm, the
       other stubs and the root pin's via pass
   * - ``ir_split``: 1.2% and 1.9%
     - ``ir_split.py``
     - 3.10% together
   * - ``ir_split``: the report of a top run stopped before its ``ir`` check
     - ``ir_split.py``
     - the ``ir`` check did not run
   * - ``four_state``: a clock-stop register without reset
     - ``four_state.py``
     - ``clkstop`` at x after reset
   * - ``scan_shift``: chain 1 stitched to a tie cell before its last flop
     - ``scan_shift.py``
     - chain 1 wrong, 3 of 6 flops on the chains
   * - ``density/over_metal3.gds``: a 1.6 mm block whose Metal3 covers 90% of
       one window and 22.5% of the whole
     - ``density.py``
     - that window over the 75% maximum, while the global figure passes
   * - ``antenna_strict/long_wire.gds``: one gate of 0.065 um2 with 80 um of
       Metal1 and no diode
     - ``antenna_strict.py``
     - 7 markers at a ratio of 318.4, Metal1 to TopMetal2
   * - ``antenna_strict/long_wire_metal2_diode.gds``: the same with a diode
       joined only through Metal2, which the kit's deck passes
     - ``antenna_strict.py``
     - as above

The GDS cases are written by the ``layout.py`` beside them, and the SPEF of
``flat_electrical`` by its ``spef.py``. ``antenna_strict/long_wire_diode.gds``
has the diode on Metal1, and the check must pass it. The first whole layout
on which the strict antenna check failed is the merged GDS of commit 9fcad93,
with 26 markers (run record Strict antenna check).

Status
------

In the closing run, the clean ``make signoff`` at commit ed6d01c, ``make
own-checks`` ran all nine checks on the sign-off runs of both levels in
13 min 55 s, a time set by the antenna deck, which runs beside the others.
Eight passed there, and ``own-antenna-strict`` failed without a verdict. It
then passed when rerun on the closing run's build after commit a3c5fe7. The
verdict lines, with flat timing cut to its worst sections and the antenna line
from the rerun::

   PASS setup func slow: worst slack 0.189 ns
   PASS hold func fast: worst slack 0.044 ns
   PASS link_output_hold func slow: worst slack 0.424 ns
   PASS link_output_hold func fast: worst slack 0.130 ns
   PASS link_input_hold func slow: worst slack 0.633 ns
   PASS link_input_hold func fast: worst slack 0.217 ns
   PASS hold shift fast: worst slack 0.090 ns
   PASS insertion max slow: 5.027 ns at u_crossbar.out_data[418]$_DFF_P_/CLK, limit 5.1
   PASS insertion min slow: 4.781 ns at u_crossbar.out_data[139]$_DFF_P_/CLK, limit 4.6
   PASS skew slow: 0.418 ns (late 5.278, early 4.542), limit 0.8
   PASS insertion max fast: 2.123 ns at u_tile1/u_table.g_entry[22].stored[7]$_DFF_PN0_/CLK, limit 5.1
   PASS skew fast: 0.175 ns (late 2.229, early 1.918), limit 0.8
   PASS tap spread slow: 2.7 ps over 4 tiles, 2 loads each, limit 60 ps
   PASS tap spread fast: 2.5 ps over 4 tiles, 2 loads each, limit 60 ps
   PASS hold buffers xbr_tile: 532 cells, 8676 of 444459 um2, 1.95%, limit under 10% (20 delay cells in the clock tree left out)
   PASS hold buffers xbr_top: 847 cells, 13831 of 223070 um2, 6.20%, limit under 10% (5 delay cells in the clock tree left out)
   PASS hold buffers flat: 2975 cells, 48537 of 2000906 um2, 2.43%, limit under 10% (85 delay cells in the clock tree left out)
   PASS top floorplan targets
   PASS ir drop tile and top: 0.19%, limit 3.0%
   PASS four-state: 317 samples after reset, no control output at x or z
   PASS scan shift: 11 chains of xbr_top shift 0011 through 17986 flops
   PASS antenna strict: 0 markers on final.gds

The floorplan check measured channels of 37.80 um and an arm of 500.16 um, and
it found the H-tree on 1,933.95 um of Metal5 and 65.52 um of TopMetal1, with
12.48 um of Metal4 pin access. The IR figure is 0.07% in the tile and 0.12% at
the top.

In the closing run the antenna deck ran to its last rule on the merged GDS,
and then KLayout could not save its report. It resolved the relative report
path against the folder of the input layout
(``build/top/build/own/antenna_strict/antenna.lyrdb``), logged the error and
still ended with status 0. The script failed on the missing report as it
should. Since commit a3c5fe7 it passes absolute paths, and the rerun on the
same merged GDS took 13 min 29 s and wrote a report with no marker (run record
Strict antenna check).

The first trial of these checks ran on the third routed top, built on an
earlier routing of the tile with the same pins. It found the link outputs
missing hold against the link blocks' late clock (-0.167 ns at slow, -0.112 ns
at fast, 331 and 510 endpoints), which no sign-off view times, and the spine's
registers up to 5.363 ns. Both are fixed in the flow, as the run record Top on
the current tile describes. Port misses of 3 to 10 ps at fast in that trial
came from the mean arrival of the flat design, which lies 0.09 ns before the
spine's own.

A single check runs with its own target, for example ``make
own-flat-timing``. To run on another sign-off run of the top, give its folder,
for example ``make own-checks OWN_TOP_SIGNOFF=<folder> OWN_OUT=<folder>``.

Release 1.0 build
~~~~~~~~~~~~~~~~~

The slew, capacitance and fanout limits and the link insertion range of flat
timing, and ``own-density``, came after the closing run. We ran them on the
release 1.0 build, whose sign-off runs are those of the closing run, outside
``make own-checks``. The four flat timing sessions ran one after another with
one thread each (2 min 25 s to 3 min 16 s a session), and every line that
the summaries held before came out as in the closing run.

.. list-table::
   :header-rows: 1

   * - Figure (release 1.0 build)
     - slow ``func``
     - fast ``func``
     - slow ``shift``
     - fast ``shift``
   * - worst slew against its limit (ns)
     - 0.466 of 0.595
     - 0.162 of 0.380
     - 0.466 of 0.595
     - 0.162 of 0.380
   * - worst capacitance against its limit (pF)
     - 0.265 of 0.300
     - 0.008 of 0.064
     - 0.265 of 0.300
     - 0.008 of 0.064
   * - pins over the fanout limit of 8, diodes aside
     - 2 (worst 17)
     - 2 (worst 17)
     - 2 (worst 17)
     - 2 (worst 17)
   * - link insertion range (ns)
     - 4.433 to 5.504
     - 1.942 to 2.295
     - 
     - 

Flat timing fails on two counts::

   FAIL max_fanout func slow: 2 pins over, worst 17 of 8 at u_tile2/output4215/X, 9068 antenna diode loads aside
   PASS link_window func slow: 4.433 to 5.504 ns covers 5.100 ns
   FAIL link_window func fast: 1.942 to 2.295 ns does not cover 2.193 to 2.550 ns

* The tile drives ``cfg_ack`` from one ``sg13g2_buf_1`` (``output4215``). At
  the top this net reaches 17 gates in the spine from ``u_tile2`` and 14 from
  ``u_tile3``. Inside the tile the buffer drives only the port, and the top's
  sign-off sees the tile pin through the tile's model, which sets no fanout
  limit, so neither level's sign-off reports it.
* At fast, link output hold has 0.130 ns at the scaled latency of 2.171 ns, so
  the range ends at 2.171 + 0.130 / 1.05 = 2.295 ns (0.45 of 5.1 ns). Input
  hold sets its lower end at 1.942 ns (0.38).

The strict antenna check, now run with two threads, passed again on the same
merged GDS in 14 min 4 s. The density check passed in 13 min 41 s. No window
is over its maximum, and every metal layer is under its global minimum:

.. list-table::
   :header-rows: 1

   * - Layer (release 1.0 build)
     - Windows (%)
     - Whole layout (%)
     - Kit's minimum, window and whole (%)
   * - Activ
     - 29.76 to 34.97
     - 32.92
     - 25, 35
   * - GatPoly
     -
     - 25.87
     - \-, 15
   * - Metal1
     - 16.00 to 29.02
     - 23.41
     - 25, 35
   * - Metal2
     - 6.26 to 23.86
     - 14.88
     - 25, 35
   * - Metal3
     - 8.59 to 28.31
     - 18.42
     - 25, 35
   * - Metal4
     - 3.43 to 25.25
     - 14.44
     - 25, 35
   * - Metal5
     - 3.16 to 10.70
     - 8.25
     - 25, 35
   * - TopMetal1
     -
     - 9.67
     - \-, 25
   * - TopMetal2
     -
     - 5.92
     - \-, 25
