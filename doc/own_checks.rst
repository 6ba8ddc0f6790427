Own checks
==========

The ``signoff`` command judges the tile and the top one level at a time. Flat
timing across the tile boundary, the insertion and tap spread of the H-tree,
the share of hold buffers, the placement of the tiles around the spine, the
IR drop of both levels together and the two simulations of the top are outside
what it measures. We check these with short scripts of our own in
``signoff/own``, each behind a make target that reads the final files of both
levels.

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
       blocks' clock
     - ``flat_timing.tcl``
     - both levels' ``layout/final.v`` and ``parasitics/CORNER.spef`` from
       their sign-off runs, ``xbr_top_func.sdc``, ``xbr_top_shift.sdc``
     - slew, capacitance, fanout and pulse width, which each level's sign-off
       judges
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
       center; tile and top pins on their sides
     - ``floorplan_targets.tcl``
     - ``layout/final.odb`` of the top's sign-off run
     - routing layers of the H-tree and of top signals, the width of the port
       strips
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

``make own-checks`` runs all eight and fails if any fails. Every input is read
from the two folders that sign-off writes, ``build/signoff/xbr_tile``
(``OWN_TILE_SIGNOFF``) and ``build/signoff/xbr_top`` (``OWN_TOP_SIGNOFF``), so
on the final data the target needs no variables. Single files can still be
given (for example ``OWN_TILE_NETLIST`` or ``OWN_TOP_DB``), and the reports go
to ``build/own`` (``OWN_OUT``). The timing sessions use two threads each, and
at most three run at once. The scan shift simulation runs beside the other
checks. ``make own-four-state`` takes about a second and can run in CI.
``make own-scan-shift-tile`` shifts the two chains of the placed tile, which
needs no final netlist.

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
   * - ``flat_small`` without the top's SPEF
     - ``flat_timing.tcl``
     - missing input
   * - ``hold_buffers``: a tile with two ``hold*`` buffers and a delay cell, a
       top whose only delay cell drives a clock net
     - ``hold_buffers.tcl``
     - 22.7% in the tile, while the top counts no cell
   * - ``floorplan_targets``: ``u_tile3`` in R0, 60 um channels, a 40 um arm
     - ``floorplan_targets.tcl``
     - orientation, channels, arm and the pin sides of ``u_tile3``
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

Status
------

The final top is not built yet. We ran every check on the latest data of both
levels. For the tile that is the sign-off run in Tile sign-off after the
routing table change, whose IR figures are valid. For the top it is the
sign-off run of the third routed layout (Top routing to GDS, section Results),
which was stopped before it wrote its report. That top was built on an earlier
routing of the tile with the same pins, so its flat figures are a trial and not
a result. Times are wall clock on the shared machine, two threads a session.

.. list-table::
   :header-rows: 1

   * - Check
     - Time
     - Result
   * - ``own-flat-timing``
     - 1 min 55 s, sessions of 50 to 60 s
     - FAIL in three of four sessions (below)
   * - ``own-clock-insertion``
     - 40 s
     - FAIL, spine registers up to 5.363 ns at slow (below)
   * - ``own-tap-spread``
     - 42 s
     - PASS, 1.0 ps at slow and 0.5 ps at fast
   * - ``own-hold-buffers``
     - 2 s
     - PASS, 2.01% in the tile, 1.30% in the top, 1.94% flat
   * - ``own-floorplan-targets``
     - 1 s
     - PASS, channels 37.80 um, arm 500.16 um, 2,696 tile pins and 1,236
       ports on their sides
   * - ``own-ir-split``
     - under 1 s
     - FAIL, the top's run wrote no ``report.json``
   * - ``own-four-state``
     - 1 s
     - PASS, 317 samples after reset
   * - ``own-scan-shift``
     - 6 min 45 s
     - PASS. Chains of 2,124 and 2,130 flops in each tile, 504 and 415 in the
       spine, 51 on ``pclk``, together the 17,986 scan flops of the netlists
   * - ``own-cases``
     - 3 s
     - 14 of 14 bad and missing inputs fail as expected

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Hold TNS (ns)
     - Failing hold endpoints
   * - slow ``func``
     - +0.166
     - -0.167
     - -28.226
     - 331, all link outputs
   * - fast ``func``
     - +3.720
     - -0.112
     - -35.681
     - 510 link outputs and 2 scan inputs
   * - slow ``shift``
     - +3.216
     - +0.072
     - 0
     - none
   * - fast ``shift``
     - +6.508
     - -0.010
     - -0.027
     - 6 scan and link inputs

.. list-table::
   :header-rows: 1

   * - Corner
     - Tile registers (ns)
     - Spine registers (ns)
     - Skew (ns)
     - Tap spread (ps)
   * - slow
     - 4.825 to 5.045, mean 4.906
     - 5.091 to 5.363, mean 5.195
     - 0.728
     - 1.0
   * - fast
     - 2.051 to 2.140, mean 2.085
     - 2.141 to 2.243, mean 2.178
     - 0.270
     - 0.5

What the trial shows:

* Every figure that lies inside one level matches that level's sign-off. Setup
  at slow (+0.166 ns, an SRAM read in the tile), register hold (+0.156 ns at
  slow and +0.042 ns at fast, SRAM inputs in the tile) and setup in ``shift``
  (+3.216 and +6.508 ns, the bound from ``pclk`` to ``clk`` in the spine) are
  the levels' own worst paths.
* Link outputs miss hold at the link blocks' edge at both corners. At slow a
  tile's egress register launches at 4.604 ns (early) and reaches the pin
  0.634 ns later, while ``link_clk`` captures at 5.355 ns (late). Neither
  level's sign-off times ``link_clk``, so no hold repair has seen these paths.
  The link clock itself followed the corner as intended (5.100 ns at slow,
  2.166 ns at fast from mean insertions of 4.921 and 2.090 ns).
* The port misses at fast (``scan_in[8]`` and ``scan_in[9]`` by 4 and 10 ps,
  and in ``shift`` also bit 49 of links 0, 2, 4 and 6 by 3 to 4 ps) come from
  the mean arrival of the flat design, which lies 0.09 ns before the spine's.
  The top's sign-off gave +0.081 and +0.087 ns on the two scan paths.
* The spine's late registers are the third run's known miss. The fourth run
  moved the spine branch earlier and has not been through sign-off.

On the final data all eight run with ``make own-checks`` once both sign-off
runs have written their folders, in about 6.5 minutes (the scan shift
simulation). A single check runs with its own target, for example
``make own-flat-timing``. To run on another sign-off run of the top, give its
folder, for example ``make own-checks OWN_TOP_SIGNOFF=<folder>
OWN_OUT=<folder>``.
