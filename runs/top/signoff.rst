Sign-off of the routed top
==========================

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

Earlier runs
------------

The first routed layout failed two capacitance items (318.7 and 311.7 fF
against 300 fF) and passed every slack item. The second failed parasitics on
the four tap nets and capacitance and slew on one buf_1 (397 fF, 2.516 ns).
Both are fixed in the third (``routing.rst``).

Not covered by sign-off
-----------------------

* Insertion against the 4.6 to 5.1 ns window and the tap spread are the
  project's own checks. On the third layout the spine's latest register came
  at 5.363 ns (fail). The fourth layout moves the spine earlier and has not
  been through sign-off or the flat checks.
* The top is timed by the tile's Liberty views, not flat.
