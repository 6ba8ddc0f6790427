ECO 2 on the routed release 1.2 top
===================================

ECO 2 mends two faults of the spine on the routed top of release 1.2 by
script (Specification, ECO 2). This record covers the trial of the stage on
the build made in this session, with four threads, from an empty folder. That
build made the tile, the release top and the ECO 1 top with the committed
scripts of release 1.2 (commit 46d2aa1). The ECO 1 stage was run again with
the shared procedures of commit c62157b and gave a byte-identical edited
database. The ECO 2 stage is that of commit c62157b, and the figures come
from ``signoff run signoff/xbr_top_eco2.toml --record`` with the
configuration of commit 8073dd0 and ``make eco2-own-checks`` on that build.

The two faults
--------------

The own-port test of the patched bench, run on release 1.2's RTL (a scratch
copy of the configuration with ``build/eco1/src/rtl`` and the patched bench,
outside the repository)::

    FAIL  bench        5 of 6 items passed, 113 s
      fail run/test=clkstop_hold,seed=1: BENCH FAIL 5006 errors, first: clkstop[1] high with its own egress full (39 flits owed, idle 128 cycles)
    clkstop_hold: EG_THRESHOLD 16, device 1: 5 of 100 messages in 6000 cycles, 3 stops
    clkstop_hold: EG_THRESHOLD 12, device 1: 5 of 100 messages in 6000 cycles, 3 stops

and on the ECO 2 RTL, in the sign-off's bench::

    clkstop_hold: EG_THRESHOLD 16, device 1: 100 of 100 messages in 852 cycles, 32 stops
    clkstop_hold: EG_THRESHOLD 12, device 3: 100 of 100 messages in 852 cycles, 32 stops
    latency: ingress threshold to clkstop 4 to 4 cycles
    reset_write: of 24 writes of EG_THRESHOLD, 9 ended with PSLVERR, 9 normally after rst_n fell, 6 before

The message model shows the first fault at its own size once the threshold
equals the egress depth (``make eco2-model``)::

    PASS messages_no_hold: fails as expected with 'deadlock', 142780 states, 568952 rules fired, 1 s
    PASS messages_full_hold_only: no error, 5731003 states, 34351366 rules fired, 103 s
    PASS messages_threshold_at_depth: no error, 4540049 states, 26656078 rules fired, 78 s
    PASS messages_no_full_hold: fails as expected with 'deadlock', 1526169 states, 7734333 rules fired, 8 s

Its first run failed ``messages_no_hold``, which takes out only the
threshold hold-off: at a depth of 1 and a threshold of 0 the full term holds
the same states, so the model passed. The variant now takes out both, and
``messages_full_hold_only`` records that the full term alone suffices there.

A zero-delay simulation cannot show the second fault, so the crossings check
shows it. The ECO 2 configuration's entry for ``u_core_reset_apb`` is a
synchronizer. Run on release 1.2's routed top it fails::

    FAIL  crossings    6 of 8 items passed, 10 s
      fail unlisted/func: 2 crossings with no [[crossing]] entry: u_spine_reset.stage[1] (clk) to u_core_reset_apb.stage[1] (pclk).
      fail synchroniser/u_spine_reset.stage: u_spine_reset.stage, u_core_reset_apb.stage: matches no crossing that an earlier entry has not taken

On the ECO 2 top the listing holds one crossing from ``clk`` to ``pclk`` for
the core's reset, and no register of the bridge is reached from it::

    func  u_spine_reset.stage[1]  clk  u_core_reset_apb.stage[0]  pclk  synchroniser/u_spine_reset.stage

Both failures are kept as sign-off faults in ``signoff/xbr_top_eco2.toml``:
the hold-off taken out of the patched copy fails the bench, and release 1.2's
routed top in place of the ECO 2 top fails the crossings check (``faults 2 of
2 items passed``).

The stage
---------

``make eco2-route`` runs ``flow/eco2/edit.tcl`` on ``build/eco1/final.odb``,
then the release flow's detailed route, antenna repair, release step, fill,
final report and GDS, in 4 minutes. Its log::

    eco2: 16 drawn clock nets held as special wires, 344 keep-out obstructions 0.270 um wide
    eco2: eg_stop[0] tapped on eg_stop\[0\] at place8654, 1438.0 um from u_credit_aggregator.clkstop\[0\]$_DFF_PN1_
    eco2: eg_stop[1] tapped on net8648 at _13554_, 284.6 um from u_credit_aggregator.clkstop\[1\]$_DFF_PN1_
    eco2: eg_stop[2] tapped on eg_stop\[2\] at place8492, 1575.1 um from u_credit_aggregator.clkstop\[2\]$_DFF_PN1_
    eco2: eg_stop[3] tapped on net8485 at _13551_, 478.7 um from u_credit_aggregator.clkstop\[3\]$_DFF_PN1_
    ...
    eco2: u_core_reset_apb.stage\[0\]$_DFF_PN0_ samples net7692, its clear and that of u_core_reset_apb.stage\[1\]$_DFF_PN0_ (on net7691 before) go to net72 from u_core_reset_apb.stage\[0\]$_DFF_PN0__73
    eco2: new cells legalized, at most 9.5 um from their targets
    eco2: 20 cells added
    eco2: 39 nets to be routed, 20 of them new and 19 of the release

The first trial stopped at the tap: the ``eg_stop`` buffer nets already drive
8 gates and up to 33 antenna diodes, and the stage counted the diodes as
loads. Diodes now count as neither sinks nor loads and stay on the nets they
guard, and the tap goes to the sink nearest the ``clkstop`` register on a net
with fewer than 8 loads. For devices 0 and 2 only the tile pin's own net has
room, so their taps start at the tile edge, 1.4 and 1.6 mm away, with three
repeaters each. The second trial stopped because the two synchronizer flops
are cleared from two branches of the spine's reset tree; the first stage now
samples its own branch.

What was added and rewired:

* 8 ``or2`` gates at the ``clkstop`` registers, between each D net (the
  inverted request) and the register with the ECO 1 history tap, taking the
  full flag as the second input;
* 12 repeaters on the eight full-flag runs, the first at the tap;
* in ``u_core_reset_apb``, the first stage's D from its tie-high cell to the
  spine's reset, and both stages' clears to that tie-high cell. No cell is
  added or removed there, and the flops keep the names that synthesis gave
  them as reset flops, which the equivalence check matches to the new
  synthesis's names.

The detailed router started from 192 violations and ended with none after 4
iterations. Antenna repair inserted 7 diodes, which sign-off does not count
as added cells, and the router ended with none again after 2 more.

Figures
-------

Release 1.2 is its release run (``runs/signoff_1_2.rst``), except the ECO 1
top's setup path, which ``signoff run signoff/xbr_top_eco1.toml --only
parasitics,slack`` on this build gave again (+0.117 ns).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - ECO 2 trial
   * - top setup at slow / hold at fast (sign-off)
     - +0.117 / +0.109 ns
     - +0.088 / +0.108 ns
   * - flat setup at slow / hold at fast
     - +0.117 / +0.029 ns
     - +0.088 / +0.029 ns
   * - top cell area
     - 217,801 um2
     - 218,020 um2
   * - power
     - 236.02 mW
     - 236.02 mW
   * - frozen: ports, pins, pin order, outline, placement
     - 0 changes each
     - 0 changes each
   * - frozen: cells added, removed, resized, moved
     - 81, 0, 0, 0
     - 20, 0, 0, 0
   * - frozen: nets routed again
     - 157
     - 66
   * - coverage, lines / branches
     - 100% / 99.3%
     - 100% / 98.9%
   * - mutants, all / control
     - 27 / 19 of 30 / 20
     - 27 / 19 of 30 / 20
   * - gate-level runs
     - 24 of 24
     - 24 of 24

The setup loss has one cause. The worst path is the one of release 1.2, from
``u_matcher.in_current_out[0]`` (``_15133_``, 14 loads) to ``_15137_``, and
every stage keeps its delay within 2 ps but one: the output net of
``_13254_`` (``_05749_``) went from 31.77 to 33.98 fF, which with the slew it
passes on costs 0.028 ns. That net was not routed again. The new run of
device 3's full flag, ``eco2_full_3_0``, is routed on Metal3 at y 1,716.54 um,
one track beside the net's Metal3 segment at y 1,716.12 um, and the coupling
is the added capacitance. The slack stays positive at every corner, so the
run was kept.

.. image:: eco2_cells.png
   :width: 600
   :alt: The changed cells in red near the middle of the spine: the eight OR gates at the clkstop registers, the two synchronizer flops at the top and one repeater at the lower left

Not done in the trial: a hand-off read-back and own checks other than those
that the release record lists.
