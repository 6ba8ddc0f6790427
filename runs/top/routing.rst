Top routing to GDS
==================

The top ran from the scan netlist through the tree, timing repair, global and
detailed routing, fill cells and the GDS, with the routed tile's own views
(LEF, and Liberty at slow, typical and fast) and its GDS merged into the top's.
Timing figures below come from those views, not from the budget model of the
placement runs. Commands: ``make top-place top-cts top-grt top-route
top-final``, then ``make top-timing`` and ``make top-clock`` on each stage's
database, and ``signoff run signoff/xbr_top.toml -j 3``. Four runs reached
GDS. Each decided something, and each started from the stage that changed.

Root pin and the global router
------------------------------

The first detailed route stopped at once::

   Error: detail_route.tcl, 8 Global routing failed, run `make gui_grt` ...

Every net had guides except the root net ``clk``, which instead carried one
via, ``ROUTED Metal5 ( 1729920 1459080 ) TopVia1EWNS``. Pin access drops that
stack from the TopMetal1 root pin to Metal5, the highest signal layer. With
TopMetal1 inside the clock range, the global router read it as a route of its
own that it could not extend and wrote no guides for the net. The same stack
made the router's antenna repair take the design as detail-routed
(``GRT-0121``) and leave its estimated wires on 11,700 nets, on which the
detailed router then stopped with ``DRT-1231`` (pin without access point).

Keeping TopMetal1 in the clock range also put signals there. The detailed
router needs the signal range opened to TopMetal1 to accept the clock guides
(``DRT-0155``), and the global router then gave TopMetal1 guides to 115 signal
nets. A full global route on the same placement gave 151. The first routed
layout had 46 signal nets with TopMetal1 wires, against the rule of signals on
Metal1 to Metal5.

Fix: the clock range is Metal4 to Metal5 (``flow/top/fastroute.tcl``). The
root pin then lies above the range, the router accepts the via stack and
routes the net normally, and no net has a wire on TopMetal1. The arms run on
Metal5 and their short drops to the taps on Metal4, so the H-tree does not use
TopMetal1 as the plan intends. ``flow/top/post_global_route.tcl`` still removes
the antenna repair's leftover wires, because the via stack remains.

Capacitance after extraction
----------------------------

Sign-off on the first routed layout passed every slack item and failed two
capacitance items::

   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst place7579/X 318.7 fF (at most 300),
        u_apb_regs.cfg_req[0]$_DFF_PN0_/Q 311.7 fF (at most 300)

With ``CAP_MARGIN = 20`` a buf_1 that drives eight a22oi gates over 326 x 586
um still came to 397 fF once extracted, because the global-route estimate of a
long net reads well below extraction and the antenna diodes add to it.
``CAP_MARGIN = 50`` cleared every capacitance and slew item.

The same run failed parasitics on the four tap nets, since the tap buffers had
the nets' own names (``clk_tap_u_tile0``) and a SPEF reader takes
``clk_tap_u_tile0:8`` for a pin of the instance. The buffers are now
``clk_tap_buffer_*``.

Spine insertion
---------------

The third run passed timing, electrical and parasitics in sign-off, but the
project's flat insertion check failed on the spine::

   FAIL insertion max slow: 5.363 ns at u_crossbar.out_data[80]$_DFF_P_/CLK, limit 5.1
   PASS insertion min slow: 4.825 ns at u_tile3/u_ingress1.rx_kept[2]$_DFFE_PN0P_/CLK, limit 4.6
   PASS skew slow: 0.728 ns (late 5.631, early 4.584), limit 0.8
   PASS tap spread slow: 1.0 ps over 4 tiles, 2 loads each, limit 60 ps

The cause and the fix (the spine branch stops 0.30 ns short of the tiles'
mean leaf) are in ``clock_tree.rst``. The fourth run rebuilt from the tree on.

Results
-------

Slack is from ``flow/top/report_timing.tcl`` in the sign-off view (test
controls held, propagated clocks). Extracted figures of the third run use the
sign-off SPEF at each corner; those of the fourth use the flow's own SPEF
(``6_final.spef``, one extraction for both corners) until its sign-off run.

.. list-table::
   :header-rows: 1

   * - Figure
     - run 1
     - run 3
     - run 4
   * - clock layers, capacitance margin
     - Metal5 to TopMetal1, none
     - Metal4 to Metal5, 50%
     - Metal4 to Metal5, 50%
   * - global route overflow
     - 0
     - 0
     - 0
   * - detailed route violations, antenna violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - signal nets on TopMetal1
     - 46
     - 0
     - 0
   * - setup WNS at slow, extracted (ns)
     -
     - +0.270
     - +0.642 (flow SPEF)
   * - hold WNS at fast, extracted (ns)
     -
     - +0.075
     - +0.117 (flow SPEF)
   * - spine registers at slow, first to last (ns)
     -
     - 5.091 to 5.363
     - 4.644 to 4.878 (flow SPEF)
   * - standard cells, cell area (um2)
     -
     - 16,466, 191,588
     - 16,728, 195,663
   * - hold buffers, share of top cell area
     -
     - 158, 1.34%
     - 394, 3.29%
   * - sign-off
     - slack passed, electrical failed
     - see ``signoff.rst``
     - not run yet

The fourth run needs more hold buffers (394 against 158) because the spine's
registers now sit earlier against the tiles' leaves. The flat share stays at
2.45% against the limit of 10%.

Run times with three threads: global route with repair 5 minutes, detailed
route with antenna repair 12 to 15 minutes, fill and GDS about 1 minute. The
tree stage took 2 minutes and placement 5.

Paths
-----

The spine's worst path at placement, from a tile's ``end_valid`` through the
matcher, was timed against a budget model of the tile. With the tile's own
slow view and extracted parasitics (third run) it keeps 0.270 ns::

   u_tile0/clk (xbr_tile)                                3.718
   u_tile0/end_valid0 (xbr_tile)               2.088     5.806
   place8232/X (sg13g2_buf_4)                  0.388     6.194
   fanout8498/X (sg13g2_buf_1)                 0.672     6.866
   ...                                         (20 logic cells, 6 buffers)
   _14652_/Y (sg13g2_o21ai_1)                  0.265    12.815
   u_matcher.out_next_in[9]$_DFFE_PN0P_/D                12.815
   data required time                                   13.086
   slack (MET)                                           0.270

The tile's clock-to-output of 2.088 ns includes its own tree (about 1.4 ns),
and the spine's share from the tile pin to the matcher register is 7.01 ns.

Not done
--------

* The fourth run has no sign-off run of its own yet. Its extracted figures
  above rest on the flow's single SPEF.
* No metal fill: ``6_1_fill`` copies the database, and sign-off does not read
  density.
* The stricter antenna deck of the kit was not run on these layouts. It ran
  later on the eighth layout (Sign-off of the routed top).
