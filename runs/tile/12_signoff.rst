Tile sign-off with the new bench tests
======================================

The layout is that of the previous run (``11_signoff.rst``, RTL of commit
90db0fa, unchanged since). The bench gained the ``fill`` and ``regions`` tests
(commit 217dc67), and the whole run was made from a clean checkout of that
commit with ``signoff run signoff/xbr_tile.toml -j 8`` (14 min 45 s). It was
not made with ``--record``, so ``runs/signoff.csv`` still holds the figures of
the previous run, which are the same for the layout.

Verdict::

    PASS  gatesim      24 of 24 items passed, 322 s
    PASS  mutants      2 of 2 items passed, 372 s
    PASS  drc          3 of 3 items passed, 881 s
            note: density was not checked
    SIGNOFF PASS xbr_tile: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Previous run
     - This run
   * - mutants caught, all and control
     - 24 of 30, 18 of 20
     - 28 of 30, 19 of 20
   * - gate-level runs passing
     - 0 of 24
     - 24 of 24
   * - lines and branches covered
     - 100%, 99.3%
     - 100%, 99.3%
   * - setup slack at slow, hold slack at fast (ns)
     - +0.166, +0.042
     - +0.166, +0.042
   * - clock latency and skew at slow (ns)
     - 1.520, 0.219
     - 1.520, 0.219
   * - die (um), utilization
     - 1,449.6 x 1,436.4, 50.9%
     - 1,449.6 x 1,436.4, 50.9%
   * - static IR drop
     - 0.04%
     - 0.04%

Survivors
---------

Three mutants survive and stay listed:

* ``xbr_route_table.sv:67``, bit 6 of the configuration index stuck at 0. At
  depth 32 no APB access reaches an index above 31.
* ``xbr_ingress.sv:146``, the input register's valid never reset, and
  ``xbr_ingress.sv:495``, the end announcement never reset (control draw).
  The tile's reset is asserted asynchronously and held for two clock edges
  with ``link_ready`` low, so both registers are cleared by ordinary logic
  before any flit is taken. Only a reset shorter than one clock, which the
  specification rules out, would show them.

The survivor at ``xbr_ingress.sv:168`` of the previous run was
``dec_valid`` stuck at 1 for region 5, which ``fill`` now catches. The opposite
direction, the decode-stage flit left out of the reserve, was not drawn and
has no targeted test.
