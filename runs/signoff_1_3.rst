Release 1.3 record
==================

Release 1.3 is commit 1b29767. It was signed off on a build made in one
build folder, step by step, and not by one ``make signoff`` from a clean clone as
releases 1.1 and 1.2 were. The steps, their commits and what each gave:

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Result
   * - ``make tile-views`` and ``make eco1-all`` on an empty build folder
     - 46d2aa1 (the tile's, the release top's and ECO 1's scripts of release
       1.2)
     - tile, release top and ECO 1 top to GDS
   * - ECO 1 stage again with the shared ECO procedures, in a scratch folder
     - c62157b
     - edited database byte for byte the first one's
   * - ``make eco2-all`` (third trial of the stage, the two before stopped
       in the script, ``runs/top/eco2.rst``)
     - c62157b
     - ECO 2 top to GDS, router and antenna checks clean
   * - ``signoff run signoff/xbr_tile.toml``
     - 46d2aa1 to 8073dd0 (no tile input changed)
     - ``SIGNOFF PASS xbr_tile: 30 passed``, its record check within the
       release 1.2 figures
   * - ``signoff run signoff/xbr_top_eco2.toml --record``
     - 8073dd0
     - ``SIGNOFF PASS xbr_top_eco2: 32 passed; not applicable: rebuilt, record``
   * - ``signoff run signoff/xbr_top_eco2.toml --release``, into a folder of
       its own
     - 1b29767
     - ``SIGNOFF PASS xbr_top_eco2: 33 passed; not applicable: rebuilt``, its
       record check within the figures that the run above wrote
   * - ``make eco2-own-checks``
     - 1b29767
     - every own check passes
   * - ``make eco2-handoff``
     - 1b29767
     - see below
   * - ``.ci/run`` on a clean clone with an empty home
     - 25bc0eb
     - 17 passed, 0 failed, 20 min 40 s beside the sign-off run

The build's databases, by MD5 sum::

    5a5e5cb7c3875e83816d8a7e1efb458d  build/top/final.odb
    5a081074e1cb89bce5b7b252fb4146a8  build/eco1/final.odb
    23939deb79218440c2c7f4875d7f4931  build/eco2/final.odb
    97a59104205877e9246232bc86d85880  build/tile/final.odb

The sign-off of the release top and of the ECO 1 top was not run on this
build. No MD5 sum of the release 1.2 run's databases was kept, so byte
identity with that run was not shown.

Clean-clone run
---------------

One ``make signoff SIGNOFF_FLAGS=--record`` started at 12:56:30 UTC from a
clean clone of 1b29767 with an empty build folder and the locked limits
beside it, and was stopped at the landing, in the own checks of the ECO 1
top, before the own checks and hand-offs of the ECO 2 top. Its log holds no
failing line up to there. What it finished:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - tile, release top, ECO 1 top and ECO 2 top to GDS
     - every ``final.odb`` byte for byte the session build's (MD5 sums
       above); the GDS files differ in their header dates only
   * - tile sign-off
     - ``SIGNOFF PASS xbr_tile: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``
   * - release top sign-off
     - ``SIGNOFF PASS xbr_top: 30 passed; not applicable: frozen, rebuilt, faults, record``
   * - ECO 1 top sign-off
     - ``SIGNOFF PASS xbr_top_eco1: 31 passed; not applicable: rebuilt, faults, record``
   * - ECO 2 top sign-off
     - ``SIGNOFF PASS xbr_top_eco2: 32 passed; not applicable: rebuilt, record``
   * - ``runs/signoff.csv`` after the four ``--record`` runs
     - unchanged from the committed file
   * - own checks of the release top
     - every check passes, with the figures of release 1.2
   * - hand-off of the release top
     - written and read back at slow, typical and fast; no port of either
       model reads better than flat timing by more than 0.005 ns

The ECO 2 sign-off
------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - equiv, rtl
     - pass: the final netlist equals the synthesis of the patched RTL
       (``u_core_reset_apb``'s flops keep their names as reset flops), and
       the patched RTL; 2 of 4,891 compare points rest on random cycles
   * - crossings
     - pass, 8 of 8; the core's reset crosses once, into
       ``u_core_reset_apb.stage[0]``
   * - frozen, goals
     - ports, pins, pin order, outline and placement unchanged; cells added
       20, moved 0, removed 0, nets routed again 66
   * - faults
     - 2 of 2: the bench fails without the hold-off, and the crossings check
       fails on release 1.2's top
   * - bench, coverage, mutants, gatesim
     - 12 runs pass; 100% of lines, 98.9% of branches; 27 of 30 and 19 of 20
       mutants; 24 of 24 gate-level runs
   * - slack
     - setup +0.088 ns at slow, hold +0.108 ns at fast
   * - drc, lvs, routing, antenna
     - clean; the tile is taken as the block that its own sign-off passed
   * - power, ir
     - 236.02 mW; 0.27% at the top

Own checks on the ECO 2 top
---------------------------

Every own check passes (``make eco2-own-checks``)::

    PASS setup func slow: worst slack 0.088 ns
    PASS hold func fast: worst slack 0.029 ns
    PASS link_window func fast: 1.844 to 2.575 ns covers 2.193 to 2.550 ns
    PASS insertion max slow: 4.875 ns at u_tile1/u_egress1.g_entry[0].stored[61]$_DFF_P_/CLK, limit 5.1
    PASS insertion min slow: 4.612 ns at u_matcher.in_next[7]$_DFF_PN0_/CLK, limit 4.6
    PASS skew slow: 0.440 ns (late 5.119, early 4.381), limit 0.8
    PASS skew fast: 0.199 ns (late 2.196, early 1.868), limit 0.8
    PASS tap spread slow: 0.1 ps over 4 tiles, 5 loads each, limit 60 ps
    PASS hold buffers xbr_top: 257 cells, 4197 of 218020 um2, 1.92%, limit under 10% (6 delay cells in the clock tree left out)
    PASS hold buffers flat: 4285 cells, 69958 of 2052233 um2, 3.41%, limit under 10% (122 delay cells in the clock tree left out)
    PASS top floorplan targets
    PASS ir drop tile and top: 0.31%, limit 3.0%
    PASS four-state: 317 samples after reset, no control output at x or z
    PASS density: no window over its maximum on final.gds, 12 figures under a minimum left to the chip's fill
    PASS antenna strict: 0 markers on final.gds
    PASS scan shift: 11 chains of xbr_top shift 0011 through 17994 flops

The floorplan check found the nearest other Metal5 wire 0.540 um from a drawn
clock wire, as in release 1.2.

Hand-off
--------

``make eco2-handoff`` wrote the top's views from the ECO 2 top into
``build/handoff_eco2`` and read them back in a chip-level session at each
corner, 38 checks passing at each, among them::

    PASS 1237 signal pins in the abstract, 0 without a port in the model
    PASS top model at fast: no port reads better than flat timing by more than 0.005 ns
    PASS clock_stop hold fast: worst slack 0.064 ns at clkstop[6]
    PASS pins: 1239 pins of xbr_top with 1315 shapes, same order, direction, use and shapes as build/handoff/xbr_top/xbr_top.lef

The reference abstract of the last line was written from the release top's
database of this build by the hand-off's own two abstract steps (the tile's
abstract with antenna areas, then the top's), since the release top's full
hand-off was not run here.
