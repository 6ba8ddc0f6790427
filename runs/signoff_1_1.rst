Release 1.1 run
===============

One ``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
7af2333 with an empty build folder, with the locked limits beside the clone.
Nothing in the clone was changed while it ran, and no step was stopped or run
again inside it. It started at 16:50:58 UTC and ended after 6,358 s
(1 h 46 min) with exit status 0. ``signoff run --release`` followed at
both levels on the same build, into folders of their own: the tile's once the
tile's sign-off had ended, while the top's flow still ran, and the top's once
the top's sign-off had ended, beside the own checks.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict line
   * - tile sign-off
     - ``SIGNOFF PASS xbr_tile: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``
   * - top sign-off
     - ``SIGNOFF PASS xbr_top: 30 passed; not applicable: frozen, rebuilt, faults, record``
   * - tile ``--release``
     - ``SIGNOFF PASS xbr_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults``
   * - top ``--release``
     - ``SIGNOFF PASS xbr_top: 31 passed; not applicable: frozen, rebuilt, faults``

With ``--record`` both levels wrote their figures into ``runs/signoff.csv``,
which the ``--release`` runs then compared.

Earlier release runs
--------------------

* Commit e75a318 stopped after 58 min at the top's global routing, when the
  drawn trunk found no clear route (``runs/top/clock_wiring.rst``).
* Commit 9febafe ran through in 6,589 s. The tile passed, and the top failed
  one check::

      fail hold/func/fast_1p32V_m40C: -0.019571 ns (at least 0), scan_in[8] to u_matcher.book_voq[0]$_DFF_PN0_/SCD; 1 of 3254 endpoints miss, by 0.01957 ns in all

  The same endpoint failed in mode ``shift``. The strict antenna deck marked
  12 markers at a ratio of 219.4 inside a tile SRAM, and the hand-off stopped
  on its own plain-SDC check, which did not take ``[current_design]`` as an
  object query (mended in 8c621ab).
* A delay-cell ECO on that routed top could not be routed, since the
  installed router reads routed wires back wrongly (``runs/top/eco_hold.rst``).
  Commit e266f36 asks the scan and APB inputs 0.2 ns more hold in the flow
  instead. Its own run from a clean clone passed sign-off at both levels
  (top setup +0.190 ns, hold +0.077 ns) and every own check but the strict
  antenna deck, and stopped at the hand-off's models.
* Commit 87fe2d1 keeps the tie cells of SRAM pins apart and gives the flow the
  SRAM's own metal in its pin gate areas (``runs/tile/15_sram_antenna.rst``).
  Its run took 6,488 s and ended with exit status 2: both levels passed
  sign-off and every own check, and the hand-off stopped on the models::

      FAIL top model at slow: apb_outputs hold: apb_ready reads 0.018 ns better through the model than flat (1.316 against 1.297 ns)
      FAIL tile model at slow: tile_to_spine hold: u_tile2/end_left1[0] reads 0.171 ns better through the model than flat (1.453 against 1.282 ns)
      FAIL tile model calibration at typ: output cfg_rdata[0] reads better than flat for both setup (0.007 ns) and hold (0.006 ns), so no shift of its arc corrects it

* Commit ffd8093 changes only the hand-off scripts: the models as late and
  early views, calibrated apart, and tile pins timed by their worst path
  (``runs/top/timing_models.rst``). Its run, at 11:14:13 UTC on the same day,
  took 8,733 s and passed everything this run passes, on the same tile and a
  top whose root net, trunk and split the router had wired. Every figure of
  both sign-off reports and every own check's figure equalled those of the
  87fe2d1 run.
* Commit 7af2333 draws the root net, the trunk and the split as well, folds
  the trunk into two rows, borders every drawn Metal5 shape against the
  router and resizes drivers past their capacitance margin after antenna
  repair (``runs/top/clock_wiring.rst``). It is the release. The tile's
  layout and figures are those of the ffd8093 run; the top's layout is the
  fourth clock wiring trial's, figure for figure.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ffd8093 run
     - Release 1.1 (7af2333)
   * - tile setup at slow / hold at fast
     - +0.393 / +0.044 ns
     - +0.223 / +0.029 ns
     - +0.223 / +0.029 ns
   * - top setup at slow / hold at fast
     - +0.238 / +0.090 ns
     - +0.239 / +0.093 ns
     - +0.118 / +0.108 ns
   * - tile cell area, routed utilization
     - 444,459 um2, 52.0%
     - 458,553 um2, 52.7%
     - 458,553 um2, 52.7%
   * - top cell area
     - 223,070 um2
     - 217,850 um2
     - 216,619 um2
   * - power, tile / top (bench workload)
     - 54.33 / 233.75 mW
     - 54.80 / 235.78 mW
     - 54.80 / 235.96 mW
   * - IR drop, tile / top / both
     - 0.071 / 0.121 / 0.19% (fed along every strap)
     - 0.045 / 0.277 / 0.32% (fed at strap ends and crossings)
     - 0.045 / 0.270 / 0.31%
   * - flat setup at slow / hold at fast
     - +0.189 / +0.044 ns
     - +0.191 / +0.029 ns
     - +0.118 / +0.029 ns
   * - link output hold at slow / fast
     - +0.424 / +0.130 ns
     - +1.254 / +0.459 ns
     - +1.142 / +0.408 ns
   * - link insertion window at fast
     - 1.942 to 2.295 ns
     - 1.879 to 2.602 ns
     - 1.844 to 2.575 ns
   * - insertion at slow, skew slow / fast
     - 4.781 to 5.027 ns, 0.418 / 0.175 ns
     - 4.719 to 5.013 ns, 0.472 / 0.204 ns
     - 4.612 to 4.875 ns, 0.440 / 0.198 ns
   * - tap spread slow / fast
     - 2.7 / 2.5 ps
     - 2.2 / 1.5 ps
     - 0.1 / 0.1 ps
   * - clock nets drawn from the root pin, nearest other Metal5
     - 6 (arms and taps), 0.22 um
     - 6, 0.220 um
     - 16, 0.540 um
   * - hold buffers, tile / top / flat
     - 1.95 / 6.20 / 2.43%
     - 3.59 / 1.95 / 3.41%
     - 3.59 / 1.94 / 3.41%
   * - strict antenna markers
     - 0
     - 0
     - 0

The tile lost 0.077 ns of setup and 0.015 ns of hold against the trial of its
tie change alone, with the SRAM LEF copy; the path was not traced. It gained
791 tie cells. The top lost 0.121 ns of setup with the drawn trunk. In the
ffd8093 run its worst paths ran from tile 3 into the matcher; now the worst
runs inside the spine, from ``_15133_`` to ``_15137_`` through the matcher.
We timed that path on both layouts with the sign-off netlists, SPEF and the
flow's functional SDC, at slow, in a session outside the repository:

.. list-table::
   :header-rows: 1

   * - ``_15133_`` to ``_15137_``
     - ffd8093 run
     - Release 1.1 (7af2333)
   * - launch clock at ``_15133_/CLK``
     - 5.261 ns
     - 5.086 ns
   * - clock to output, ``_15133_/Q``
     - 0.467 ns
     - 0.845 ns (14 loads, 200.7 fF)
   * - data arrival
     - 12.278 ns
     - 12.622 ns
   * - capture clock at ``_15137_/CLK``
     - 13.105 ns
     - 12.985 ns
   * - slack
     - +0.594 ns
     - +0.118 ns

In the ffd8093 layout the register's net ``u_matcher.in_current_out[0]``
joined three rebuffers and one gate. Now it joins five gates, a flop, a ``buf_2``
and seven antenna diodes directly. The flow's timing repair runs after the tree,
whose trunk the drawn wiring changed, so it made other choices here; why it
left this net unbuffered was not traced. The earliest flop's insertion at slow is
0.012 ns above the 4.6 ns bound.

Own checks
----------

Every line of ``make own-checks`` in the run passed:

* flat timing, all four sessions: setup and hold, slew, capacitance and fanout
  (worst slew 0.438 of 0.595 ns, no pin over any limit), and ``link_window``
  at slow (4.141 to 6.188 ns, covering 5.1 ns) and fast (1.844 to 2.575 ns,
  covering 2.193 to 2.550 ns);
* clock insertion, skew, tap spread, hold buffers, floorplan targets (16
  drawn clock nets, nearest other Metal5 0.540 um), IR split (0.31%),
  four-state (317 samples), density (no window over its maximum, 12 figures
  under a minimum left to the chip's fill), scan shift (11 chains, 17,986
  flops) and the strict antenna deck (0 markers).

Hand-off
--------

``make handoff`` wrote every view and read it back. The plain-SDC read-back
passed for all seven SDCs, and the chip-level read-back for the abstract, the
corridor (row at y 1,422.00 um, 2.00 um wire at 2.00 um spacing), the antenna
cases and every port group at slow, typical and fast. Both models passed
against flat timing at every corner::

    PASS top model at slow: no port reads better than flat timing by more than 0.005 ns
    PASS top model at typ: no port reads better than flat timing by more than 0.005 ns
    PASS top model at fast: no port reads better than flat timing by more than 0.005 ns
    PASS tile model at slow: no port reads better than flat timing by more than 0.005 ns
    PASS tile model at typ: no port reads better than flat timing by more than 0.005 ns
    PASS tile model at fast: no port reads better than flat timing by more than 0.005 ns
    PASS xbr_tile in the top GDS has the shapes of the tile GDS on every layer (205869 shapes)
    PASS every SDC of the hand-off read back in plain commands

The calibration moved 565 to 576 top outputs 0.011 to 0.061 ns earlier in the
early view at each corner, and gave the tile's inputs up to 0.319 ns of setup
margin (slow); the ffd8093 run gave 565 to 577 outputs and 0.323 ns. The per-port figures are in ``runs/top/timing_models.rst`` and
the integration notes (Timing models).

Notes that qualify a pass
-------------------------

The sign-off printed these notes at the top (the tile's are the same where they
apply, with ``scan_out[0]`` and ``[1]`` the outputs it left uncompared, its
supplies at 361 and 342 points, the SRAM as the kit's black box, and survivors
3, 26 and 98)::

    note: cells inside xbr_tile are not counted
    note: constant outputs that are listed: 11
    note: unread inputs that are listed: 24
    note: mode shift only shifts scan chains, and was not searched
    note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
    note: listed with a reason, and not verified: other/rst_n
    note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of xbr_tile
    note: compared only with scan_en = 0
    note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 6 more
    note: timed by the project's Liberty views as given, not flat: xbr_tile
    note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    note: antenna diodes count as capacitance, and not as fanout
    note: RM_IHPSG13_2P_512x32_c2_bm_bist is not placed at this level, so its views were not compared
    note: timed by set_max_delay alone, with no port budget: presetn, rst_n
    note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
    note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    note: activity comes from a run without cell delays, so glitch power is left out
    note: each xbr_tile counts with the 54.8 mW of its own run
    note: not a full proof: 2 of 4867 compare points rest on 20000 random cycles (u_apb_regs.cfg_addr[5], u_apb_regs.cfg_addr[6])
    note: static, with ideal supplies: VSS at the 78 points of power.sources; VDD at the 76 points of power.sources
    note: black boxes, not checked inside: xbr_tile (passed in build/signoff/xbr_tile/report.json)
    note: survivor 10 (all): rtl/xbr_sram_2p_512x32.sv:16
    note: survivor 11 (all): rtl/xbr_reset_sync.sv:22
    note: survivor 22 (all): rtl/xbr_matcher.sv:261
    note: survivor 110 (control): rtl/xbr_ingress.sv:471
    note: density was not checked

What went unchecked
-------------------

Density is not a sign-off check here (``make own-density`` stands in for it),
no crosstalk or noise analysis ran, the IR figures are static with ideal
supplies at the feed points, and the tile's inputs at the top have no antenna
check by sign-off, since the tile's flow abstract carries no gate area (the
hand-off abstract does).
