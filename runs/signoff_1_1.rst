Release 1.1 run
===============

One ``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
9febafe with an empty build folder, with the locked limits beside the clone.
Nothing in the clone was changed while it ran, and no step was stopped or run
again inside it. It started at 03:16:19 UTC and ended after 6,589 s (1 h
50 min) with exit status 2. ``signoff run --release`` followed at both levels
on the same build, into folders of their own.

An earlier run of commit e75a318 had stopped after 58 min at the top's global
routing, when the drawn trunk found no clear route
(``runs/top/clock_wiring.rst``). The release keeps the release 1.0 clock
wiring, and the whole target was run again from an empty folder.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict line
   * - tile sign-off
     - ``SIGNOFF PASS xbr_tile: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``
   * - top sign-off
     - ``SIGNOFF FAIL xbr_top (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, faults, record``
   * - tile ``--release``
     - ``SIGNOFF PASS xbr_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults``
   * - top ``--release``
     - ``SIGNOFF FAIL xbr_top (not signed off): 30 passed; failed: slack; not applicable: frozen, rebuilt, faults``

The top's only failing check::

    FAIL  slack        37 of 39 items passed
            fail hold/func/fast_1p32V_m40C: -0.019571 ns (at least 0), scan_in[8] to u_matcher.book_voq[0]$_DFF_PN0_/SCD; 1 of 3254 endpoints miss, by 0.01957 ns in all
            fail hold/shift/fast_1p32V_m40C: -0.019571 ns (at least 0), scan_in[8] to u_matcher.book_voq[0]$_DFF_PN0_/SCD; 1 of 3250 endpoints miss, by 0.01957 ns in all

``runs/top/eco_hold.rst`` gives the path and the ECO that was tried. With
``--record`` the tile wrote 16 figures and the top its own into
``runs/signoff.csv``, which the ``--release`` runs then compared (record
passed at both levels).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - tile setup at slow / hold at fast
     - +0.393 / +0.044 ns
     - +0.300 / +0.044 ns
   * - top setup at slow / hold at fast
     - +0.238 / +0.090 ns
     - +0.109 / -0.020 ns
   * - tile cell area, routed utilization
     - 444,459 um2, 52.0%
     - 453,228 um2, 52.4%
   * - top cell area
     - 223,070 um2
     - 221,086 um2
   * - power, tile / top (bench workload)
     - 54.33 / 233.75 mW
     - 54.76 / 236.21 mW
   * - IR drop, tile / top / both
     - 0.071 / 0.121 / 0.19% (fed along every strap)
     - 0.069 / 0.265 / 0.33% (fed at strap ends and crossings)
   * - flat setup at slow / hold at fast
     - +0.189 / +0.044 ns
     - +0.055 / +0.006 ns
   * - link output hold at slow / fast
     - +0.424 / +0.130 ns
     - +1.384 / +0.500 ns
   * - link insertion window at fast
     - 1.942 to 2.295 ns
     - 1.882 to 2.643 ns
   * - insertion at slow, skew slow / fast
     - 4.781 to 5.027 ns, 0.418 / 0.175 ns
     - 4.705 to 5.048 ns, 0.522 / 0.208 ns
   * - tap spread slow / fast
     - 2.7 / 2.5 ps
     - 1.8 / 1.6 ps
   * - hold buffers, tile / top / flat
     - 1.95 / 6.20 / 2.43%
     - 3.72 / 2.27 / 3.56%
   * - strict antenna markers
     - 0
     - 12 (one tile net, ratio 219.4)

Own checks
----------

Every line of ``make own-checks`` in the run passed but the strict antenna
deck:

* flat timing, all four sessions: setup and hold, slew, capacitance and fanout
  (worst slew 0.481 of 0.595 ns, no pin over any limit), and ``link_window``
  at slow (4.290 to 6.419 ns, covering 5.1 ns) and fast (1.882 to 2.643 ns,
  covering 2.193 to 2.550 ns);
* clock insertion, skew, tap spread, hold buffers, floorplan targets, IR split
  (0.33%), four-state (317 samples), density (no window over its maximum, 12
  figures under a minimum left to the chip's fill) and scan shift (11 chains,
  17,986 flops);
* ``FAIL antenna strict: 12 markers in xbr_tile on final.gds``, all on one net
  of the tile at (386.0, 170.0) um, Ant.b on Metal2 to TopMetal2 at a ratio
  of 219.4 against 200.

Hand-off
--------

``make handoff`` stopped in the run at the read-back of the top's functional
SDC::

    FAIL xbr_top/xbr_top_func_slow.sdc: 1 lines not plain SDC, line 3753: set_max_fanout 8.0000 [current_design]

The plain-command check did not count ``[current_design]`` as an object query.
That was mended after the run (``flow/handoff/resolve_sdc.tcl``, with a test of
a written file read back), and ``make handoff`` was run again on the same
build into a folder of its own. The rebuilt hand-off holds every view, and its read-back passed the
abstract, corridor (row at y 1,422.00 um, 2.00 um wire at 2.00 um spacing, no
TopMetal2 opening outside it and the supply bands), antenna (one violation
without the output's diffusion, none with it) and plain SDC lines. It failed
on the models, in the comparison with flat timing::

    FAIL top model at fast: apb_outputs hold: apb_ready reads 0.008 ns better through the model than flat (0.500 against 0.491 ns)
    FAIL tile model at slow: tile_to_spine hold: u_tile2/cfg_rdata[4] reads 0.041 ns better through the model than flat (2.403 against 2.362 ns)
    FAIL apb_inputs hold fast: worst slack -0.001 ns at apb_addr[4]

The top model passed at slow and typical. The GDS read-back and the final
check that every SDC was read back come after the models in the target and
did not run.

Notes that qualify a pass
-------------------------

The sign-off printed these notes at the top (the tile's are the same where they
apply, with ``scan_out[0]`` and ``[1]`` the outputs it left uncompared)::

    note: not a full proof: 2 of 4867 compare points rest on 20000 random cycles (u_apb_regs.cfg_addr[5], u_apb_regs.cfg_addr[6])
    note: compared only with scan_en = 0
    note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 6 more
    note: density was not checked
    note: black boxes, not checked inside: xbr_tile (passed in build/signoff/xbr_tile/report.json)
    note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of xbr_tile
    note: timed by the project's Liberty views as given, not flat: xbr_tile
    note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    note: static, with ideal supplies: VSS at the 78 points of power.sources; VDD at the 76 points of power.sources
    note: each xbr_tile counts with the 54.76 mW of its own run
    note: activity comes from a run without cell delays, so glitch power is left out
    note: antenna diodes count as capacitance, and not as fanout
    note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
    note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    note: listed with a reason, and not verified: other/rst_n
    note: mode shift only shifts scan chains, and was not searched
    note: timed by set_max_delay alone, with no port budget: presetn, rst_n
    note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
    note: cells inside xbr_tile are not counted
    note: survivor 10 (all): rtl/xbr_sram_2p_512x32.sv:16
    note: survivor 11 (all): rtl/xbr_reset_sync.sv:22
    note: survivor 22 (all): rtl/xbr_matcher.sv:261
    note: survivor 110 (control): rtl/xbr_ingress.sv:471

What went unchecked
-------------------

Density is not a sign-off check here (``make own-density`` stands in for it),
no crosstalk or noise analysis ran, the IR figures are static with ideal
supplies at the feed points, and the tile's inputs at the top have no antenna
check by sign-off, since the tile's flow abstract carries no gate area (the
hand-off abstract does).
