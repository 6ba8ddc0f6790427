Hold ECO on the routed top (attempt)
====================================

The top's sign-off of the release 1.1 layout (the same layout as the release
run, built ahead of it from the same commit in a second build folder) missed
hold on one path at the fast corner, in ``func`` and ``shift``::

    fail hold/func/fast_1p32V_m40C: -0.019571 ns (at least 0), scan_in[8] to u_matcher.book_voq[0]$_DFF_PN0_/SCD; 1 of 3254 endpoints miss

The path is the scan input port, its port buffer ``scan_in_buffer_8``
(``sg13g2_buf_1`` driving 59 fF) and the flop's scan data pin. The flow's hold
repair had passed it with global-route parasitics; extraction took 0.02 ns
more than the repair's margin.

No cell of the same outline and pins gives more delay (``sg13g2_buf_1`` is
1.92 um wide, the smallest delay cell 3.84 um), so the swap list of
``flow/top/eco.tcl`` cannot mend it. A scripted insertion of a
``sg13g2_dlygate4sd1_1`` ahead of the pin was tried on that layout: the cell
was created, connected and legalized (3.8 um of displacement), but the
detailed router then stopped before routing::

    [ERROR DRT-0415] Net clk already has routes.

Clearing the special flag of the nets that carry it did not change the error.
The attempt was not committed, and the miss stays open in the release run
(``runs/signoff_1_1.rst``).
