Tile: antenna ratio behind the SRAM pins
========================================

The strict antenna check of the release 1.1 run marked one gate of the tile
12 times (Ant.b on Metal2 to TopMetal2, ratio 219.4 against 200). The gate
lies inside the SRAM ``u_ingress0.u_buffer.u_low.u_macro``, in a register of
its row decoder, at (386.0, 170.0) um in the tile. These trials ran outside
the repository, from synthesis to the tile's views, at four threads.

Cause
-----

The gate is the input behind pin ``A_BIST_ADDR[7]``. That pin is tied low, and
the tile's tie sharing (``flow/tile/share_ties.tcl``) had given one
``sg13g2_tielo`` all of ``A_BIST_ADDR[0]`` to ``[7]``. The router joined
``[7]``, ``[2]`` and ``[3]`` on Metal2 at the pin edge, so the Metal2 inside
the macro behind all three counts against the one gate. The tie's own
diffusion joins only at Metal3. Areas on the net up to Metal2, measured in the
release 1.1 tile GDS with KLayout:

.. list-table::
   :header-rows: 1

   * - Shape
     - Area (um2)
   * - gate, two fingers
     - 0.201
   * - Metal1 inside the SRAM
     - 0.182
   * - Metal2 inside the SRAM behind ``[7]``
     - 16.179
   * - Metal2 inside the SRAM behind ``[2]`` and ``[3]`` (their gates are on Metal3)
     - 13.150 each
   * - Metal2 of the tile
     - 1.408

(0.182 + 43.885) / 0.201 gives the 219.4 of the marker. The flow's own check
reads 2.34 for ``[7]`` on Metal2 (``check_antennas -net net224``), since it
counts only the wire it routed. Release 1.0 had the same three pins strapped
(ratio 228.5 by the same count), but there the tie cell joined on Metal2 and
its diffusion cleared the net.

Change
------

* A tie cell that drives an SRAM pin is never shared, so each constant SRAM
  input keeps its own tie (968 ties kept alone; 1,528 ties in the tile in
  place of 737).
* The ties alone left a second case: ``B_ADDR[5]`` of
  ``u_ingress1.u_buffer.u_low.u_macro`` at 231.5 (Metal3) and 237.6 (Metal4),
  where the flow read 164.2 and 170.3. The difference is the macro's own Metal1
  and Metal2, which the SRAM's LEF states as ANTENNAMAXAREACAR. The flow now
  reads a run-time copy of that LEF (``flow/sram_antenna.py``), in which each
  ANTENNAGATEAREA is scaled by (1 - CAR / limit) for its layer, so that the
  flow's repair allows the tile's wire only what the gate has left.

Results
-------

.. list-table::
   :header-rows: 1

   * - Tile
     - Strict markers
     - Setup / hold (ns)
     - Antenna diodes
   * - release 1.1 (commit 9febafe)
     - 12, ratio 219.4
     - +0.300 / +0.044
     - 604
   * - ties alone
     - 10, ratio 237.6 (``B_ADDR[5]``)
     - +0.372 / +0.047
     - 629
   * - ties and LEF copy
     - 0
     - +0.223 / +0.029
     - 636

The slack figures are from ``signoff run --only lock,design,timing,antenna``
on each trial tile (11 items passed). The fall in setup with the LEF copy was
not traced to a path. The kit's ANTENNAMAXAREACAR reads 0.3 to 0.4 below the
ratio measured in the SRAM's layout (66.97 against 67.31), and the copy adds
no margin over it.

The release 1.1 run of commit 87fe2d1, which carries both changes, gave the
same tile (setup +0.223 ns, hold +0.029 ns, SIGNOFF PASS) and no strict marker
on the merged top GDS (``runs/signoff_1_1.rst``).
