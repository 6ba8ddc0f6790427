Top on the current tile
=======================

The earlier routed tops (``routing.rst``) were built on the views of the tile
laid out at commit 4c22533. Runs 5 to 8 use the views of the tile that passed
its whole sign-off run (``runs/tile/12_signoff.rst``). Run 5 started from
synthesis, runs 6 and 7 from the tree on run 5's placement, and run 8 is run 7
with the ECO stage (``flow/top/eco.tcl``). Every run used four threads. The
figures below come from flat timing (``make own-flat-timing``,
``own-clock-insertion``, ``own-tap-spread``) on the tile's sign-off netlist and
SPEF and on the top's netlist and SPEF from ``signoff run --only parasitics``
of each run.

Link output hold
----------------

Flat timing of run 5 missed hold at 431 link outputs against the link blocks'
clock::

   FAIL link_output_hold func slow: worst slack -0.085 ns
   hold  -0.085  u_tile2/u_egress1.tx_data[50]$_DFFE_PP_/Q (clk) -> link5_tx_data[50] (link_clk)
   FAIL link_output_hold func fast: worst slack -0.077 ns

The link blocks' clock has 5.1 ns of insertion at slow and can land 5% late,
while the flow and sign-off time these ports from our own mean arrival, about
4.9 ns. The difference never reaches the flow's hold repair. The flow now asks
for 0.35 ns more hold at the link outputs (``LINK_OUTPUT_HOLD_NS`` in
``flow/top/config.mk``, read only when the flow sets ``TEST_PINS_FREE``), so
repair puts delay cells between the tile pins and the ports. Sign-off and flat
timing read the SDC without it. Run 6 then passed at +0.302 ns slow and
+0.066 ns fast, for 982 hold buffers against 451.

Insertion window
----------------

Run 6 put a tile register at 5.165 ns and left the spine 0.13 ns ahead of the
tiles. Extraction had moved the tiles' leaves 0.16 ns and the spine's
registers 0.33 ns later than the placement estimate that sets the trunk and
the spine branch. Run 7 aims the trunk 0.13 ns short of the window's middle
(``htree.tcl``) and stops the spine branch 0.17 ns short of the tiles' mean
leaf (``post_cts.tcl``). The tiles then landed inside the window, but the
spine's tree spreads over 0.39 ns on its own, and its latest register came
20 ps over the cap::

   FAIL insertion max slow: 5.120 ns at u_matcher.out_next[5]$_DFF_PN0_/CLK, limit 5.1

The spine branch held a single dlygate4sd2 driving 37 fF. A dlygate4sd1 has the
same outline and pin shapes, so run 8 swaps it on the finished database with
no new wiring. In sta on the flat design the swap moved every spine register
0.080 ns earlier, and the tile-to-matcher setup paths, whose capture is on the
latest spine registers, kept +0.027 ns.

Results
-------

.. list-table::
   :header-rows: 1

   * - Flat figure, slow unless marked
     - run 5
     - run 6
     - run 7
     - run 8
   * - setup WNS, func (ns)
     - -0.086
     - -0.035
     - +0.103
     - +0.027
   * - link output hold, slow and fast (ns)
     - -0.085, -0.077
     - +0.302, +0.066
     - +0.376, +0.121
     - +0.376, +0.121
   * - hold WNS at fast, func and shift (ns)
     - -0.077, +0.070
     -
     - +0.026, +0.064
     - +0.042, +0.064
   * - tile registers (ns)
     - 4.912 to 5.137
     - 4.942 to 5.165
     - 4.815 to 5.037
     - 4.815 to 5.037
   * - spine registers (ns)
     - 4.640 to 5.037
     - 4.672 to 5.056
     - 4.730 to 5.120
     - 4.650 to 5.039
   * - skew with derates, slow and fast (ns)
     - 0.657, 0.300
     - 0.654, 0.300
     - 0.563, 0.247
     - 0.555, 0.264
   * - tap spread, slow (ps)
     - 5.7
     -
     - 2.5
     - 2.5
   * - hold buffers at the tree and global route
     - 451
     - 982
     - 728
     - 728

Every run had no global-route overflow and no detailed-route violation. Run 8
passed sign-off's routing, electrical, parasitics and slack checks (``signoff
run --only parasitics,slack,electrical,routing``) before its whole run. Its
worst flat setup path is the one planned as the spine's longest, from a tile's
end announcement through the matcher::

   setup   0.027  u_tile1/u_ingress1.end_valid$_DFF_PN0_/Q (clk) -> u_matcher.book[2]$_DFF_PN0_/D (clk)
   hold    0.156  u_tile0/u_ingress1.dec_data[22]$_DFF_P_/Q (clk) -> u_tile0/u_ingress1.u_buffer.u_low.u_macro/A_DIN[22] (clk)

Hold buffers take 5.79% of the top's cell area and 2.40% flat (``make
own-hold-buffers``, run 8).

Not done
--------

* The spine's own tree spreads over 0.39 ns, against 0.22 ns in a tile, and
  leaves only 50 to 60 ps at each end of the window. It was not rebuilt.
* The H-tree runs on Metal5 with drops on Metal4, not on TopMetal1 as planned
  (``routing.rst``).
* The setup margin of +0.027 ns on the tile-to-matcher paths is thin. No
  useful skew or logic change was tried on them.
