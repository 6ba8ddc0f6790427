Registers, crossing and resets
==============================

The APB3 slave runs on ``pclk``, and every register it reaches lives in the
core domain: the spine's own registers in ``xbr_apb_regs``, and the routing
tables and event counters in the tiles behind ``xbr_tile_regs``. Each access
crosses once by a four-phase request and acknowledge in ``xbr_cdc_bridge``.

* The APB half takes the setup phase, loads the address, write flag and write
  data into holding registers and raises ``req``.
* The core half sees ``req`` through a two-flop synchronizer and pulses
  ``reg_start``. ``xbr_apb_regs`` decodes the held address in that cycle, and
  either does the access on a spine register or passes it to one tile over its
  ``cfg_*`` bus.
* When the access is done (``reg_done``) the core half raises ``ack``, with the
  read data and error held in ``xbr_apb_regs``.
* The APB half sees ``ack`` through its own synchronizer, loads PRDATA and
  PSLVERR, drops ``req`` and raises PREADY for one cycle. The core half drops
  ``ack`` once it sees ``req`` low.

APB access
----------

PREADY comes from a register, ORed with the inverse of ``presetn`` (see Resets).
It falls at the edge that samples the setup phase, so every access has at
least one wait state, and it rises once the acknowledge has crossed.

.. list-table::
   :header-rows: 1

   * - State
     - PREADY
     - Left when
   * - ``IDLE``
     - high
     - an access starts: to ``OPEN`` with ``req`` raised, or to ``WAIT`` if
       the core is in reset or the last acknowledge has not yet fallen
   * - ``WAIT``
     - low
     - the core is in reset (to ``DONE`` with PSLVERR), or the acknowledge is
       low (to ``OPEN`` with ``req`` raised)
   * - ``OPEN``
     - low
     - the acknowledge arrives (to ``DONE`` with the core's data and error),
       or the core is seen in reset (to ``DONE`` with PSLVERR)
   * - ``DONE``
     - high
     - always, after one cycle, to ``IDLE``

A new request is opened only while the synchronized acknowledge is low, so an
acknowledge left over from an access that an APB reset cut short can never be
taken for the next one. A read that ends with PSLVERR returns 0.

In the throwaway bench used before integration (``clk`` 8.51 ns, ``pclk`` 20 ns,
with a drifting phase), every access had 4 to 6 wait states, for spine
registers and for tile accesses alike. An access that starts less than two
idle cycles after the previous one also waits for that access's acknowledge
to fall. The access times that result are given in Interface of xbr_top (APB
transfers).

Core side and decode
--------------------

``reg_start`` is high for one cycle when the synchronized request is high and
the core half is neither busy nor acknowledging. ``xbr_apb_regs`` decodes the
held address only in that cycle:

* a spine register is written or read at once, and ``reg_done`` follows one
  cycle later;
* a counter or routing table access loads the shared ``cfg_write``,
  ``cfg_addr`` and ``cfg_wdata`` registers and pulses the ``cfg_req`` of one
  tile, and ``reg_done`` follows the tile's ``cfg_ack``;
* an access that gets PSLVERR does nothing and finishes like a spine register.

The error cases are the ones listed in Interface of xbr_top (section
Registers). A write to ``ROUTE[t][c]`` whose data bits [6:0] are at or above
``ROUTE_DEPTH`` is refused here, so no table ever holds such an ``out_chan``.

If ``req`` has fallen by the time the access is done, the core half gives no
acknowledge and goes back to idle. This happens only when ``presetn`` cuts an
access short. The write may then have taken effect.

Tile configuration bus
----------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir at tile
     - Width
     - Meaning
   * - ``cfg_req``
     - in
     - 1
     - one-cycle pulse, one access for this tile
   * - ``cfg_write``
     - in
     - 1
     - write when high
   * - ``cfg_addr``
     - in
     - 8
     - target, below
   * - ``cfg_wdata``
     - in
     - 8
     - ``{valid, out_chan}`` for a table write, ignored for a counter
   * - ``cfg_ack``
     - out
     - 1
     - one-cycle pulse, two edges after ``cfg_req`` is registered in the spine
   * - ``cfg_rdata``
     - out
     - 16
     - read data, valid with ``cfg_ack``

.. list-table::
   :header-rows: 1

   * - ``cfg_addr``
     - Target
   * - ``1ccccccc``
     - routing table entry c
   * - ``00000kkp``
     - counter k of local port p: k = 0 ``RX_OVERRUN``, 1 ``RX_UNROUTED``,
       2 ``TX_BAD_CREDIT``

The APB address maps onto the bus directly: the tile is bits [11:9] less 2 of
a ``ROUTE`` address, or bits [4:3] of a counter address, the channel is bits
[8:2], the counter kind bits [6:5] and the local port bit [2]. ``cfg_write``,
``cfg_addr`` and ``cfg_wdata`` are shared by the four tiles, and only
``cfg_req`` and the returns are per tile.

In the tile every ``cfg_*`` input is registered first. A table write reaches its
entry at the next edge, through the entry's clock gate. A counter write clears
the counter and wins over an event in the same cycle. Counters saturate at
0xFFFF. Each event input counts at most one a cycle, which covers every case
because a port drops at most one flit and ends at most one message a cycle.

The tile also registers its copies of ``ING_THRESHOLD`` and ``EG_THRESHOLD``
from the spine. These copies have no reset. They load the spine's reset values
in the first clock of a core reset, and the minimum reset length covers it.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Kind
   * - ``u_cdc_bridge.req`` (pclk)
     - ``u_cdc_bridge.u_req_sync`` (clk)
     - two-flop synchronizer
   * - ``u_cdc_bridge.ack`` (clk)
     - ``u_cdc_bridge.u_ack_sync`` (pclk)
     - two-flop synchronizer
   * - ``u_spine_reset`` last stage (clk)
     - ``u_core_reset_apb`` (pclk)
     - reset synchronizer, asserted at once
   * - ``u_cdc_bridge.reg_write``, ``reg_addr``, ``reg_wdata`` (pclk)
     - ``u_apb_regs`` registers (clk)
     - held data, sampled only at ``reg_start``, which follows ``u_req_sync``
   * - ``u_apb_regs.reg_rdata``, ``reg_error`` (clk)
     - ``u_cdc_bridge.apb_rdata``, ``apb_slverr`` (pclk)
     - held data, loaded only when ``u_ack_sync`` shows the acknowledge
   * - ``rst_n``, ``presetn``
     - ``u_core_reset``, ``u_apb_reset``
     - reset synchronizers

The holding registers on both sides have no reset. The APB side loads its own
only in ``IDLE``, when no request is open, and holds them until the access is
over. The core side writes ``reg_rdata`` and ``reg_error`` only at
``reg_start`` or at a tile's ``cfg_ack``, before it raises ``ack``, and holds them
until the next request.

The core's reset reaches the APB side through ``u_core_reset_apb``, a reset
synchronizer on ``pclk`` whose input is the spine's reset. Its output
(``core_up``) falls as soon as the core enters reset and rises two ``pclk``
edges after the spine leaves it. It is not reset by ``presetn``, so the APB
side knows the core's state in its first cycle out of an APB reset.

Resets
------

.. list-table::
   :header-rows: 1

   * - Instance
     - Clock
     - Input
     - Output and loads
   * - ``u_core_reset``
     - clk
     - ``rst_n``
     - ``core_rst_n`` of the four tiles, and ``u_spine_reset``
   * - ``u_spine_reset``
     - clk
     - ``u_core_reset``
     - every spine register of the core domain, and ``u_core_reset_apb``
   * - ``u_reset`` in each tile
     - clk
     - ``core_rst_n``
     - every register of the tile
   * - ``u_apb_reset``
     - pclk
     - ``presetn``
     - the APB half of ``u_cdc_bridge``
   * - ``u_core_reset_apb``
     - pclk
     - ``u_spine_reset``
     - ``core_up`` of ``u_cdc_bridge``, used as a state and not as a reset

Each but ``u_core_reset_apb`` is an ``xbr_reset_sync`` of two stages, and
``u_core_reset_apb`` is an ``xbr_level_sync`` of two stages since ECO 2 (see
below). In an ``xbr_reset_sync`` assertion is asynchronous through every stage, so ``link{p}_ready`` and ``link{p}_tx_valid`` fall and ``clkstop``
rises as ``rst_n`` falls. Release takes two edges in ``u_core_reset`` and two
more in ``u_spine_reset`` and in each tile's ``u_reset``, so the spine and the
tiles leave reset at the same edge, the fourth after ``rst_n`` rises.

The APB side sees the core's reset through ``u_core_reset_apb``, and the core
sees an APB reset only as ``req`` falling. No register of one domain is reset by
the other's reset.

Minimum lengths
~~~~~~~~~~~~~~~

The lengths are given in Interface of xbr_top (section Resets). The design needs
the following:

* ``rst_n``: every core register enters reset without a clock. The tiles'
  threshold copies need one ``clk`` edge to load. On the APB side, an open
  request must be dropped before the core leaves reset, so that the core half
  does not start it again. ``core_up`` falls at the second to fourth ``pclk``
  edge, and the APB half drops ``req`` at the next one, at most 4 ``pclk``
  cycles (80 ns) and the reset tree's delay after ``rst_n`` falls.
  ``u_core_reset_apb`` then needs two ``pclk`` edges after the core leaves
  reset before accesses go through again. The specification's 4 ``pclk`` and
  16 ``clk`` cycles (136 ns) cover this.
* ``presetn``: ``req`` falls as ``presetn`` falls. The core half sees it within
  3 ``clk`` edges. The longest access, a tile access, has ``reg_done`` 4 edges
  after ``reg_start``, and the core half then gives no acknowledge. An ``ack``
  that was already high falls one edge after the synchronized ``req``. The
  core half is therefore idle within about 9 ``clk`` cycles, well inside the
  specification's 24. The 10 ``pclk`` cycles cover the APB half's own
  release.

PREADY must be high while ``presetn`` is low, and an access may start in the
first cycle after ``presetn`` rises, while ``u_apb_reset`` still holds the APB
half in reset for two more edges. No register released through the
synchronizer can do both, so PREADY is the OR of its register and the inverse
of the ``presetn`` pin. The register is reset to 0:

* while ``presetn`` is low, PREADY is high through the OR;
* from the release of ``presetn`` until the APB half runs, PREADY is low, so an
  access whose setup phase falls in that window waits;
* in ``IDLE`` an access phase that has not been answered (PSEL and PENABLE
  high, PREADY low) also starts an access, so that access completes normally;
* with no access, PREADY rises at the first edge after the release.

The OR is the only load of the ``presetn`` pin outside ``u_apb_reset``. It feeds
only the output port, and no register.

``core_up`` comes from ``u_core_reset_apb``, which since ECO 2 (release 1.3)
is a plain two-flop synchronizer of the spine's reset with no asynchronous
clear, so it changes on ``pclk`` edges only and every register of the APB half
takes the same value of it. It falls at the second to fourth ``pclk`` edge
after ``rst_n`` falls. An access that is open then ends with PSLVERR at the
next edge, unless the acknowledge of an access that the core had already
performed arrives first, and ``req`` is low long before the core leaves
reset. During a core reset every new access ends with PSLVERR after one wait
state. The APB side sees the core leave reset 4 ``clk`` edges and then 2
``pclk`` edges after ``rst_n`` rises. In releases 1.1 and 1.2 ``core_up`` fell
asynchronously, and registers that sampled it differently could leave ``req``
high across the reset (Specification, ECO 2).

Test mode
~~~~~~~~~

Each ``xbr_reset_sync`` passes its input reset straight to its output while
``test_mode`` is high. The bypass follows the last stage, so the stage flops can
sit on a scan chain and a 0 shifted through them never resets logic. In
``shift`` both reset pins are held high, so the tiles and the spine see an
inactive reset directly from the pins.

Size
----

With Yosys and the slow Liberty, ``xbr_cdc_bridge`` maps to about 260 cells (88
flops), ``xbr_apb_regs`` to about 300 (63 flops) and each tile's
``xbr_tile_regs`` to about 680 (146 flops). The routing table at
``ROUTE_DEPTH`` 32, with its entries in clock-gated flops and three read ports,
is about 980 cells (1,900 at a depth of 64).

Verification
------------

The top's testbench covers these units where they stand. Its ``apb``,
``reset_core``, ``reset_apb`` and ``reset_both`` runs passed on this RTL for
seeds 1 to 9 with ``ROUTE_DEPTH`` at 64, built with Verilator outside the
sign-off command. At 32 they have not passed yet, because the testbench still
programs channels from 40 up. No unit-level
coverage or mutant run has been made, and ``test_mode`` was checked only on a
single reset synchronizer and clock gate.
