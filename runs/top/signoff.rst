Sign-off of the routed top
==========================

The whole run was made on the eighth routed layout (``closure.rst``), from a
clean checkout of commit 9fcad93, after the tile's whole run on the same
commit had passed (``runs/tile/12_signoff.rst``). Commands::

   signoff run signoff/xbr_tile.toml -j 8 --record     # 14 min 45 s, SIGNOFF PASS
   signoff run signoff/xbr_top.toml -j 6 --record      # 15 min 56 s

Verdict::

   PASS  gatesim      24 of 24 items passed, 527 s
   PASS  lvs          10 of 10 items passed, 529 s
           note: black boxes, not checked inside: xbr_tile (passed in .../signoff/xbr_tile/report.json)
   PASS  drc          3 of 3 items passed, 901 s
           note: density was not checked
   PASS  mutants      2 of 2 items passed, 951 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS xbr_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack at slow, hold slack at fast (tile by its Liberty views)
     - +0.080 ns, +0.020 ns
   * - die, utilization with the tiles
     - 3,459.84 x 2,918.16 um, 84.8%
   * - cells at the top, across both levels
     - 17,471 placed, 73,097
   * - top cell area
     - 205,276 um2
   * - static IR drop
     - 0.083% (1.0 mV)
   * - spine clock latency and skew (own registers)
     - 4.864 ns, 0.390 ns
   * - mutants caught, all and control
     - 26 of 30, 19 of 20
   * - lines and branches covered
     - 100%, 99.3%
   * - power, slow corner, bench workload
     - 214.2 mW

The figures are also in ``runs/signoff.csv``. Surviving mutants, as the run
lists them: ``xbr_matcher.sv:269`` and ``:261`` (an eligibility term and the
grant pointer's reset), ``xbr_sram_2p_512x32.sv:16`` (one macro's write clock
inverted), ``xbr_reset_sync.sv:22`` (the test-mode bypass inverted) and, in
the control draw, ``xbr_ingress.sv:471`` (a read flag's reset).

Checks outside the command
--------------------------

``make own-checks`` on the two runs' netlists, parasitics and reports passed
every target (``own_checks.rst``). The command reads the tile's inputs as
without antenna data, so the kit's antenna deck was also run on the merged GDS
in the stricter form that counts a diode only where it is present (``signoff
help closing``), with KLayout, in 14 minutes. It marked 26 shapes on six gate
nets, with cumulative ratios of 200.1 (four gates at the top, near x 1,699 um,
y 2,111 um) and 210.7 (two gates inside each tile, near x 336 um, y 1,265 um)
against 200. We take ratios up to 220 as standing, as that note allows, so
these are listed and not repaired.

Earlier runs
------------

``signoff run signoff/xbr_top.toml -j 3`` ran on the third routed layout
(``routing.rst``), with the routed views and GDS of the tile laid out at
commit 4c22533.
The configuration was used as committed. Every check below is that run's own
verdict.

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - lock, size, design, structure, crossings, rtl, equiv, bench
     - pass
   * - placement, antenna, grid, routing, macros
     - pass
   * - parasitics, electrical, slack, corners, clocks, constrained,
       exceptions, sdc
     - pass (39 of 39 slack items)
   * - power, ir
     - pass
   * - lvs
     - error, 10 of 11 items: the tile had no passing sign-off run on the
       same GDS and RTL
   * - drc, gatesim, coverage, mutants, levels
     - not reached: the run was stopped after 79 minutes, before these
       finished

The run log ends with the ``ir`` and ``macros`` lines::

   ERROR lvs          10 of 11 items passed, 352 s
           error inside/xbr_tile: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
   PASS  slack        39 of 39 items passed, 387 s
   PASS  clocks       16 of 16 items passed, 3942 s
   PASS  ir           2 of 2 items passed, 4722 s

The first routed layout failed two capacitance items (318.7 and 311.7 fF
against 300 fF) and passed every slack item. The second failed parasitics on
the four tap nets and capacitance and slew on one buf_1 (397 fF, 2.516 ns).
Both are fixed in the third (``routing.rst``).

On the third layout the spine's latest register came at 5.363 ns in the
project's insertion check, which ``routing.rst`` and ``closure.rst`` follow up.

A whole run on the seventh layout was stopped once the ECO of the eighth was
ready. The first whole run on the eighth layout (commit 44007f9) failed two
checks::

   FAIL  gatesim      0 of 24 items passed, 507 s
           fail synth/test=workload,seed=1: fails from seed1, seed2, seed3, ones: %Error: xbr_ingress.sv:523: Assertion failed in xbr_tb.dut.u_u_tile0.u_ingress0.unnamedblk6
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for xbr_top: run once with --record, and commit it

At the top the tile is simulated as its RTL, and its checks fired at time 0 on
random register values, before the reset had reached them. Commit 9fcad93
makes them wait for the reset, and the final run was made with ``--record``.
