ECO 1 on the routed release 1.1 top
===================================

ECO 1 adds ``CLKSTOP_SEEN`` (Specification, ECO 1) to the routed top of
release 1.1 by script. This record covers the trial of the stage on a build
of commit 7af2333 whose routed top is the release run's own database (the
same ``final.odb``, byte for byte), with four threads, and the router
finding that decided how the stage routes. The release run of the stage is
recorded in ``runs/signoff_1_2.rst``.

The router reads a routed top back
----------------------------------

Release 1.1 had found that a delay cell inserted on the routed top could not
be routed: the detailed router stopped with ``DRT-1010`` on 43 nets it had
not been asked to route, and with those destroyed it read the other wires
back with about 400,000 violations (``runs/top/eco_hold.rst``). We traced
the cause before writing the stage.

That attempt had extracted the top (OpenRCX) in the same session before it
ran the router. ``extract_parasitics`` orders every net's wire in place, as
one path with its vias inside, and drops the router's patches. Over the
15,217 routed nets, the wire paths fell from 276,431 to 15,217, and all
28,910 patches were gone. The router's wire reader misreads that ordered
form in two ways:

* it ends a segment at a turn only when the next point has no extension, so
  a turn into a pin end of extension 0 is read as one diagonal segment::

      after extraction: PATH Metal1 POINT 5280 422520 ITERM TECH_VIA Via1_YY TECH_VIA Via2_YX
                        POINT 5280 422940 POINT_EXT 960 422940 0 BTERM
      [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.96, 422.94) end=(5.28, 422.52), layer Metal3 on net link0_tx_data[23]

* after the second via of a path it puts the following segments on the
  wrong layer (33,010 segments of 8,682 nets, 19,265 of them Metal2 read as
  Metal3), which with the lost patches gave 341,238 violations at the first
  iteration when this was reproduced.

A replay of the reader on the release's ``5_2_route.odb`` and ``final.odb``
finds no diagonal and no misplaced segment: the flow's final report extracts
only after it has written ``final.odb``. Read fresh, the routed top went
through the router with 49 violations, all on clock nets that the router did
not touch, once the root net was kept from the router. A probe that inserted
8 buffers on that database, with an incremental global route, routed them
with 73 violations at the first iteration and 60 at the second, in 66 s, and
left 15,187 of the other wires bit for bit as they were.

The stage therefore routes only the nets it touches, and nothing is extracted
in its session. A DEF round trip of an extracted database keeps the ordered
form, and re-encoding the ordered wires left 16,570 minimum-area violations
from the lost patches, so neither was used.

One finding on the incremental global route: started in a new session after
the change, ``global_route -start_incremental`` loads no routes and the end
reroutes nothing (``GRT-0009 rerouting 0 nets``). It follows the change only
when it is started ahead of it, as the stage does.

The stage
---------

``make eco1-route`` runs ``flow/eco1/edit.tcl`` on ``build/top/final.odb`` and
then the release flow's own detailed route, antenna repair, release step,
fill, final report and GDS in a work folder of its own. Its log (trial)::

    eco1: 16 drawn clock nets held as special wires, 344 keep-out obstructions 0.270 um wide
    eco1: clkstop registers at (1685.5 2019.0) um, read data registers at (1644.1 2149.4) um, 171.8 um apart
    eco1: clock from clk_spine_balance_0_9331 (clk_spine_balance_0_clk_9326), beside clkbuf_leaf_45_clk_spine
    eco1: chain 8 ends at u_crossbar.out_data\[45\]$_DFF_P_, 1629.9 um away, then 4 cells to scan_out
    eco1: chain 9 ends at u_crossbar.out_data\[174\]$_DFF_P_, 1719.2 um away, then 3 cells to scan_out
    eco1: stitched into chain 8 after u_crossbar.out_data\[45\]$_DFF_P_, ahead of hold9771
    eco1: new cells legalized, at most 21.5 um from their targets
    eco1: 81 cells added
    eco1: 124 nets to be routed, 81 of them new and 43 of the release
    eco1: slow insertion, placement estimate: new flops 4.704 to 4.705 ns, leaf group 4.706 to 4.707 ns

What was added and rewired:

* 8 history flops (``sg13g2_sdfrbpq_1``, named as synthesis names them), 8
  request taps, 16 set and clear gates and 8 read repeaters beside the
  ``clkstop`` registers;
* the decode of 0x018 (two ``nor4``, an ``and4``, a ``nor2``, two ``and3``
  and an ``and2``), 8 clear gates with a repeater each, 8 ``a21o`` on the read
  data registers' D pins and a ``nor2b`` on the error register's D pin,
  beside the read data registers;
* a leaf buffer on the balance buffer's output, and a reset and a scan enable
  buffer;
* 6 repeaters on the two 1.6 mm runs of chain 8.

The release nets that lost their routes are the ten address bits, eight write
data bits, the write, request, busy and acknowledge flops' outputs, the eight
``clkstop`` D nets, the nine old D nets of the read data and error registers,
the balance buffer's output, the reset and scan enable nets of the nearest
``clkstop`` register and the output of chain 8's last flop. The distance between the two
groups of cells is 172 um in this layout, not the 2 mm that the plan assumed
(Design review, EC-2), so one repeater at each source is enough.

The detailed router started from 294 violations and ended with none after 4
iterations. Antenna repair inserted 4 diodes, and the router ended with none
again after 4 more. The release step removed the 344 keep-out obstructions
and turned the 16 drawn nets into routed wires again.

Figures
-------

Release 1.1 is the release run of 7af2333 (``runs/signoff_1_1.rst``); the
trial column is this stage on the same database, with ``signoff run
signoff/xbr_top_eco1.toml`` and ``make eco1-own-checks``. The trial's
sign-off failed only the checks that need the patched testbench, which was
not yet written (bench, coverage, mutants and gate-level runs read PSLVERR at
0x018, as the release testbench expects), and ``record``, which had no row yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ECO trial
   * - top setup at slow / hold at fast (sign-off)
     - +0.118 / +0.108 ns
     - +0.117 / +0.109 ns
   * - flat setup at slow / hold at fast
     - +0.118 / +0.029 ns
     - +0.117 / +0.029 ns
   * - ``scan_out[8]`` hold at fast, chip link clock
     - +0.817 ns (from ``u_crossbar.out_data[45]``)
     - +1.260 ns (from ``clkstop_seen[7]``)
   * - insertion at slow
     - 4.612 to 4.875 ns
     - 4.613 to 4.875 ns; new flops 4.765 ns
   * - skew at slow / fast
     - 0.440 / 0.198 ns
     - 0.439 / 0.197 ns
   * - tap spread at slow / fast
     - 0.1 / 0.1 ps
     - 0.1 / 0.1 ps
   * - hold buffers, top
     - 1.94%
     - 1.93%
   * - top cell area
     - 216,619 um2
     - 217,801 um2
   * - power
     - 235.96 mW
     - 236.02 mW
   * - nearest other Metal5 to a drawn clock wire
     - 0.540 um
     - 0.540 um
   * - frozen: ports, pins, pin order, outline, placement
     - 
     - 0 changes each
   * - frozen: cells added, removed, resized, moved
     - 
     - 81, 0, 0, 0
   * - frozen: nets routed again
     - 
     - 157
   * - equivalence with the synthesized patched RTL
     - 
     - pass

The first trial drove 10 loads from one decode gate, against the constraints'
fanout of 8, and failed electrical at every corner; the decode now has two
gates. The cells-added goal of ``signoff/xbr_top_eco1.toml`` is the second
trial's 81, and its nets-routed goal twice the 124 touched nets.

.. image:: eco1_cells.png
   :width: 600
   :alt: The added cells in red, beside the clkstop registers (bottom) and the read data registers (top)

Not done in the trial: the patched testbench's runs, coverage and mutants,
and the hand-off of the ECO top, which the release run covers.
