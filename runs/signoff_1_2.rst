Release 1.2 run
===============

One ``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
47fdb47 with an empty build folder, with the locked limits beside the clone.
Nothing in the clone was changed while it ran, and no step was stopped or run
again inside it. It started at 21:39:25 UTC and ended after 8,074 s (2 h 15 min) with
exit status 0. It built the tile and the release top, then the ECO top
on that routed release top, beside the release top's sign-off, and signed off
all three. ``signoff run --release`` followed for each on the same build, into
folders of their own, each once its own sign-off had ended, beside the steps
that were still running.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict line
   * - tile sign-off
     - ``SIGNOFF PASS xbr_tile: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``
   * - release top sign-off
     - ``SIGNOFF PASS xbr_top: 30 passed; not applicable: frozen, rebuilt, faults, record``
   * - ECO top sign-off
     - ``SIGNOFF PASS xbr_top_eco1: 31 passed; not applicable: rebuilt, faults, record``
   * - tile ``--release``
     - ``SIGNOFF PASS xbr_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults``
   * - release top ``--release``
     - ``SIGNOFF PASS xbr_top: 31 passed; not applicable: frozen, rebuilt, faults``
   * - ECO top ``--release``
     - ``SIGNOFF PASS xbr_top_eco1: 32 passed; not applicable: rebuilt, faults``

With ``--record`` the three runs wrote their figures into ``runs/signoff.csv``
(the ECO top's for the first time), and the ``--release`` runs compared them.

The layouts
-----------

The tile's and the release top's layouts are release 1.1's: the release top's
``final.odb`` is byte for byte that of the release 1.1 run, and every figure
of both sign-off reports equals release 1.1's. The ECO top's ``final.odb`` is
byte for byte that of the trial in ``runs/top/eco1.rst``. The ECO stage's log
in this run::

    eco1: 16 drawn clock nets held as special wires, 344 keep-out obstructions 0.270 um wide
    eco1: clkstop registers at (1685.5 2019.0) um, read data registers at (1644.1 2149.4) um, 171.8 um apart
    eco1: clock from clk_spine_balance_0_9331 (clk_spine_balance_0_clk_9326), beside clkbuf_leaf_45_clk_spine
    eco1: stitched into chain 8 after u_crossbar.out_data\[45\]$_DFF_P_, ahead of hold9771
    eco1: new cells legalized, at most 21.5 um from their targets
    eco1: 124 nets to be routed, 81 of them new and 43 of the release
    eco1: slow insertion, placement estimate: new flops 4.704 to 4.705 ns, leaf group 4.706 to 4.707 ns

The stage, from the routed release top to the ECO top's GDS, took 4 minutes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release top (as 1.1)
     - ECO top
   * - setup at slow / hold at fast
     - +0.118 / +0.108 ns
     - +0.117 / +0.109 ns
   * - cell area
     - 216,619 um2
     - 217,801 um2
   * - power (bench workload)
     - 235.96 mW
     - 236.02 mW
   * - IR drop, top / with the tile
     - 0.270 / 0.31%
     - 0.270 / 0.31%
   * - coverage, lines / branches
     - 100% (680) / 99.3% (275 of 277)
     - 100% (688) / 99.3% (281 of 283)
   * - mutants caught, all / control
     - 27 of 30 / 19 of 20
     - 27 of 30 / 19 of 20
   * - gate-level runs
     - 24 of 24
     - 24 of 24
   * - frozen: ports, pins, pin order, outline, placement
     -
     - 0 changes each
   * - frozen: cells added, removed, resized, moved; nets routed again
     -
     - 81, 0, 0, 0; 157
   * - flat setup at slow / hold at fast
     - +0.118 / +0.029 ns
     - +0.117 / +0.029 ns
   * - link insertion window at fast
     - 1.844 to 2.575 ns
     - 1.844 to 2.575 ns
   * - insertion at slow, skew slow / fast
     - 4.612 to 4.875 ns, 0.440 / 0.198 ns
     - 4.613 to 4.875 ns (new flops 4.765 ns), 0.439 / 0.197 ns
   * - tap spread slow / fast
     - 0.1 / 0.1 ps
     - 0.1 / 0.1 ps
   * - hold buffers, top / flat
     - 1.94 / 3.41%
     - 1.93 / 3.41%
   * - drawn clock nets, nearest other Metal5
     - 16, 0.540 um
     - 16, 0.540 um
   * - scan shift
     - 11 chains, 17,986 flops
     - 11 chains, 17,994 flops
   * - strict antenna markers, density
     - 0; none over a maximum
     - 0; none over a maximum

Own checks and hand-off
-----------------------

Every line of ``make own-checks`` (release top) and of ``make
eco1-own-checks`` (ECO top) passed. On the ECO top:

* flat timing in all four sessions, with no pin over a slew, capacitance or
  fanout limit; ``link_window`` at slow (4.141 to 6.188 ns, covering 5.1 ns)
  and fast (1.844 to 2.575 ns, covering 2.193 to 2.550 ns); ``scan_out[8]``
  holds by +1.260 ns at fast under the chip's link clock (+0.817 ns on the
  release top), with the new flops ahead of the chain end's delay cells;
* clock insertion, skew, tap spread, hold buffers, floorplan targets, IR split
  (0.31%), four-state (317 samples), density (no window over its maximum, 12
  figures under a minimum left to the chip's fill), scan shift (11 chains,
  17,994 flops, chain 8 eight flops longer) and the strict antenna deck (0
  markers).

``make handoff`` and ``make eco1-handoff`` wrote every view of both tops and
read it back: all seven SDCs in plain commands, the abstract, the root
corridor and the antenna cases, and the models against flat timing at slow,
typical and fast, with no top port or tile pin reading better than flat by
more than 5 ps. The GDS read-back found the tile's 205,869 shapes in each top.
The ECO top's abstract equals the release top's::

    PASS pins: 1239 pins of xbr_top with 1315 shapes, same order, direction, use and shapes as build/handoff/xbr_top/xbr_top.lef

Not run or left out
-------------------

* The ECO's testbench runs are those of the patched bench alone; the release
  bench is not run on the ECO top, since it expects PSLVERR at 0x018.
* The figures of the integration notes were not renewed from the ECO top.
