Supply feed at the die edge
===========================

Release 1.0 was signed off with each top strap fed along its whole length, the
sign-off command's default. The chip can meet our TopMetal2 straps only at the
die edges, because nothing lies above TopMetal2 and the chip puts no bump over
the block. This run fed them there instead.

Method
------

The sign-off's own IR script of the release 1.0 top
(``build/signoff/xbr_top/ir/VDD.tcl`` and ``VSS.tcl``) was run again in
OpenROAD with its sources moved from the whole straps to a 2.2 um piece at each
end of every strap. For the wider straps, each TopMetal2 strap of the net and
its two end pieces were widened about their centre lines in the same session.
The instance powers are the sign-off's (234 mW in all).

Results
-------

.. list-table::
   :header-rows: 1

   * - TopMetal2 strap width
     - ``VDD`` drop
     - ``VSS`` drop
   * - 2.2 um, fed along the length (release 1.0 sign-off)
     - 0.12%
     - 0.11%
   * - 2.2 um, fed at the ends
     - 2.60% (31.2 mV)
     - 2.18% (26.2 mV)
   * - 6 um, fed at the ends
     - 1.29%
     - 1.18%
   * - 8 um, fed at the ends
     - 1.05%
     - 0.98%

The ``VDD`` figures fit 0.46% + 4.7% um / W, so the drop along the straps
dominates up to about 8 um. The straps are now 10 um wide
(``flow/top/pdn.tcl``, commit 88e7eb3), about 0.93% by the fit, and the top's
sign-off takes the strap ends as its sources (``signoff/xbr_top.power.toml``).

Tile placement
--------------

The tile's sign-off is fed where the top's straps cross its TopMetal1 stripes:
342 points on ``VDD`` and 361 on ``VSS``. ``u_tile0`` and ``u_tile1`` see the
same crossings, as do ``u_tile2`` and ``u_tile3``. ``signoff run --only ir`` on
the release 1.0 tile gave:

.. list-table::
   :header-rows: 1

   * - Placement
     - ``VDD``
     - ``VSS``
   * - every TopMetal1 stripe fed along its length (release 1.0 sign-off)
     - 0.855 mV
     - 0.508 mV
   * - crossings as placed at ``u_tile0``
     - 0.866 mV (0.072%)
     - 0.508 mV
   * - crossings as placed at ``u_tile2``
     - 0.862 mV
     - 0.517 mV

``u_tile0`` drops most on ``VDD``, which sets the tile's figure, so the tile is
fed as placed there (``signoff/xbr_tile.power.toml``). The TopMetal1 stripes
spread the current well, and a feed every 75.6 um along them loses little
against a feed along the whole stripe.
