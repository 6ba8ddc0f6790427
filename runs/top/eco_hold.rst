Hold ECO on the routed top (attempts)
=====================================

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

Second attempt
--------------

A scripted stage in ``flow/top/eco.tcl`` was written to find the endpoints
itself: it extracted the routed top (OpenRCX, read for each corner), timed it
with the test controls free and without the flow-only link term, and put a
delay cell ahead of every endpoint under 0.05 ns of hold at any corner. On the
release 1.1 layout it found one endpoint, the same pin at -0.0073 ns, and
inserted a ``sg13g2_dlygate4sd2_1`` there. Three findings stopped it:

* ``DRT-0415`` comes from the root pin: it lies on TopMetal1, above the
  routing layers, and the router stacks vias to such a pin only on a net
  without wires. Destroying the root net's short stub, which keeps its
  guides, cleared it.
* The router then stopped with ``DRT-1010`` ("Unsupported non-orthogonal
  wire") on 43 nets it had not been asked to route. Each has a segment with a
  truncated end (extension 0, as the router draws at a port or a tile pin)
  meeting an orthogonal segment of the same layer at its other end, and the
  router reads the two back as one diagonal segment. 1,158 nets of the layout
  have that shape.
* With those 1,131 nets (the others were among the changed ones) destroyed
  and left to be routed again on their guides, the router read the remaining
  routed wires back with 402,124 violations at its first iteration (Metal3
  shorts 217,054, Metal2 minimum area 44,551), where the flow's own routing
  of the same layout ended with none. The run was stopped there.

The installed detailed router therefore cannot read this routed top back, so
no change that needs routing can be made on it. The repair went into the flow
instead: ``PORT_INPUT_HOLD_NS`` (``flow/top/config.mk``) asks the scan and APB
inputs 0.2 ns of extra hold at global route, in the flow's constraints only.
The ECO stage keeps its same-outline swaps, which need no routing.
