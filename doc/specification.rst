Nahcolite-XBR specification
===========================

Design
------

Nahcolite-XBR is the eight-port message router core of the emulation board
interconnect chip. Each emulator FPGA reaches the core through one link port.
A message of one header flit and up to 15 payload flits, each 64 bits wide,
enters at one port and leaves at the port of its destination device. Every port
can move one flit a cycle at 117.5 MHz (8.51 ns) in IHP SG13G2.

The core has two levels. The top level ``xbr_top`` holds the spine logic and
four copies of the hardened port tile ``xbr_tile``, which sit 2x2 around a
cross-shaped spine. A tile serves two ports, and global port p is local port
``p mod 2`` of tile ``p div 2``. The spine is not hardened on its own.

.. list-table::
   :header-rows: 1

   * - Instance
     - Ports
     - Place
     - Orientation
   * - ``u_tile0``
     - 0, 1
     - bottom left
     - R0
   * - ``u_tile1``
     - 2, 3
     - bottom right
     - MY
   * - ``u_tile2``
     - 4, 5
     - top left
     - MX
   * - ``u_tile3``
     - 6, 7
     - top right
     - R180

Data flows in one direction through the core:

* A flit from the link block is captured in the tile's input register. A header
  is decoded, its channel is looked up in the tile's routing table and
  rewritten, and the message is written into the virtual output queue (VOQ) of
  its output port.
* The tile raises a request for every VOQ that holds a message not yet booked.
  The matcher in the spine books an output for it.
* The spine then sends a read strobe to the tile every cycle. The tile reads
  the VOQ from its SRAMs and sends the flits to the crossbar, each tagged with
  its output number.
* The crossbar passes each flit to the tile of its output port, where it goes
  through the egress FIFO to the link once its channel holds a transmit credit.

Two loops run beside the data. Occupancy of the egress FIFOs holds back the
spine's read strobes, and occupancy of the VOQs and egress FIFOs drives one
clock-stop output per emulator device. An APB3 slave on its own clock reaches
the registers of the core domain through a clock-domain crossing.

Message flow and flow control
-----------------------------

The port-level rules are given in Interface of xbr_top (sections Link receive,
Link transmit and Clock stop). This section gives how the design meets them.

* Ingress flow control is by credit. After ``link{p}_ready`` rises the port
  returns 8 credits and then one for each flit that leaves its input register.
  A further credit is returned only while every VOQ region of the port has more
  free slots than the credits outstanding plus the flits in its input register
  and decode stage. The reserve is counted, not fixed. With no credit out and an
  empty input stage, one free slot in every region is enough (Design review,
  CR-1), and there is no ingress FIFO.
* Egress flow control is by credit per channel. Each output keeps a 4-bit
  counter per channel below ``ROUTE_DEPTH``, saturating at 15. A message leaves
  the egress FIFO only when its channel's counter is nonzero, and a message
  waiting for a credit holds the messages behind it on that output.
* Back-pressure from an egress to the spine is ``eg_stop``. It stops the read
  strobes of the input that is reading for that output, and no other input.
* A link block that sends without credit can find a region full. The design
  then drops the whole message if the header overruns. If a payload flit
  overruns, the design drops it and the rest of the message, and rewrites the
  stored header's length field to the payload flits kept. The header cannot
  have been read yet, because a full region holds at least 48 flits ahead of
  it. A stored flit is never overwritten.
* Messages from one source to one output share a VOQ, which is read in
  order, so their order is kept. A match is held until the last flit of its
  message has passed, so messages never interleave.

Units
-----

The micro-architecture of each unit is given in its own note: Ingress unit,
Matcher, Egress unit, Registers and crossings, and Clock stop.

Tile
~~~~

``xbr_ingress`` (one per port) holds the input register, header decode, the
channel rewrite, the VOQ write and read pointers and occupancy for 8 VOQs of 64
flits, the credit return, request generation and the read sequencing. It reads
one flit when a read strobe from the spine finds one in the VOQ, so reads never
pass the write pointer. Once every remaining flit of the current message is in
the VOQ, it announces the end (``end_valid``) with the number of reads still
owed (``end_left``). After that every strobe finds a flit. The read data
register is placed at the SRAM DOUT pins, and a further register drives the
flit, its valid, last and output number toward the crossbar.

``xbr_route_table`` holds ``ROUTE_DEPTH`` entries of ``{valid, out_chan[6:0]}``
in clock-gated flops. It is shared by the tile's two ports through two read
ports, and it is written and read from the spine over the tile's ``cfg_*`` bus.

``xbr_tile_regs`` decodes the tile's ``cfg_*`` bus. It gives access to the
routing table, keeps the port event counters (``RX_OVERRUN``,
``RX_UNROUTED`` and ``TX_BAD_CREDIT``) and registers the tile's copies of the
thresholds.

``xbr_voq_buffer`` is the 512x64 buffer of one port, built from two
``xbr_sram_2p_512x32`` wrappers. Port A writes and port B reads, at the address
``{voq[2:0], slot[5:0]}``. The section Memories gives its pins.

``xbr_egress`` (one per port) holds the egress input register, a FIFO of 16
flits in clock-gated flops that is bypassed when empty, the per-channel credit
counters and the output port register. It raises ``eg_stop`` while fewer
entries are free than the flits that can still arrive (section Budgets), and it
reports ``eg_above`` when its occupancy exceeds ``EG_THRESHOLD``.

Spine
~~~~~

``xbr_crossbar`` is an 8x8 crossbar of 64 bits plus valid and last, with one
register stage at its outputs. Output k takes the input whose valid flit is
tagged k, so the select always travels with the data. The matcher guarantees at
most one such input, and an assertion checks it. The crossbar is bit-sliced and
placed at the spine center.

``xbr_matcher`` is a request-grant-accept matcher with round-robin grant and
accept pointers, one iteration a cycle and two iterations a slot. Pointers move
only on accepts of the first iteration. Each input and each output keeps a
current and a next booking, and a port that holds a next booking is not
eligible. An input and its output become eligible for a next booking once the
current message has announced its end. The matcher tells the tile of a booking
with ``book``/``book_voq`` and issues ``go``/``go_voq`` every cycle for each
input that has a current message. It loads the announced ``end_left``, less the
strobes already on their way to the tile, into a counter and counts it down on
its own strobes. The next booked input of that output gets its first strobe in
the cycle after the count reaches zero, so the handover needs no bubble and two
inputs never send flits tagged k in one cycle. Back-pressure on output k
withholds the strobes of the input reading for k, and stall and countdown act
at the same stage (Design review, CR-3).

``xbr_credit_aggregator`` drives ``clkstop[d]`` from a register. Its ingress
term is ingress d above ``ING_THRESHOLD``, suppressed while port d is inside a
received message. Its egress term is, for any output k, egress k above its
threshold while VOQ k of port d holds flits. The sum is masked by
``CLKSTOP_EN[d]`` and held low while egress d itself is above its threshold,
because a stopped device may return no transmit credits. The register is set
while the core is in reset. The Clock stop note gives the logic, and Design
review (DR-3, CR-2) gives the two deadlocks that these rules remove.

``xbr_apb_regs`` and ``xbr_cdc_bridge`` form the APB3 slave on ``pclk``. The
registers live in the core domain, and each access crosses by a four-phase
request and acknowledge handshake with two-flop synchronizers and holding
registers that are not reset and are held while a request is open. PREADY stays
low until the acknowledge returns. While the core is in reset an access ends
with PSLVERR and no effect. The core half gives no acknowledge for a request
that fell before it finished, and the APB half opens a request only while its
synchronized acknowledge is low.

The reset logic sits in the spine and is described under Resets.

Wrappers
~~~~~~~~

SRAMs, clock gates and synchronizers are instantiated only through
``xbr_sram_2p_512x32`` (RM_IHPSG13_2P_512x32_c2_bm_bist), ``xbr_clock_gate``
(sg13g2_slgcp_1), ``xbr_sync`` (two-flop synchronizer) and ``xbr_reset_sync``
(asynchronous assert, synchronous deassert, bypassed by ``test_mode``).

Pipeline and latency
--------------------

An edge number is the clock edge at which a register captures, counted from
the edge that samples the header, with no contention and an idle egress.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Level
   * - 0
     - tile input register captures the header
     - tile
   * - 1
     - header decode, table lookup and VOQ select
     - tile
   * - 2
     - SRAM write, VOQ occupancy and request output register
     - tile
   * - 3
     - matcher iteration 1, with the request wire from the tile
     - spine
   * - 4
     - matcher iteration 2, match register, ``book`` and ``go``
     - spine
   * - 5
     - tile grant input register
     - tile
   * - 6
     - SRAM read captures the address from the VOQ head pointer
     - tile
   * - 7
     - read data register at the SRAM DOUT pins
     - tile
   * - 8
     - tile output register toward the crossbar
     - tile
   * - 9
     - crossbar output register at the spine center
     - spine
   * - 10
     - egress input register
     - tile
   * - 11
     - output port register, with the egress FIFO bypassed
     - tile

The first flit therefore reaches the output port register 11 edges after the
header is sampled, against the specification's limit of 14.

The clock-stop path is counted the same way:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - 0
     - egress input register captures the flit
   * - 1
     - egress occupancy register
   * - 2
     - threshold flag register (``eg_above``)
   * - 3
     - AND-OR register in the spine driving ``clkstop``

That is 3 edges against a limit of 5. Every tile output is driven by a flop and
every tile input goes straight into a flop, so each tile boundary crossing is
register to register at both levels. The testbench measures both latencies
(``FIGURE first_flit_latency_cycles`` and ``FIGURE clkstop_latency_cycles``).

Throughput
----------

An 8-flit message at saturation may leave x idle cycles on its port, with
8 / (8 + x) at least 0.85, so x is at most 1.41 cycles. The design is sized for
90%, which allows 0.89 idle cycles per message. The next booking and the
countdown handover let back-to-back messages leave with no gap in the common
case, so idle cycles come only from contention in the matcher. The reference
model must show at least 90% on uniform random traffic before the matcher RTL
is written, and the saturated testbench run reports
``FIGURE min_port_throughput_pct`` against 85%.

The testbench takes this figure from its workload run. Every link starts
sending in the same cycle. The measuring window opens 4,000 cycles later, once
the VOQs have filled to their steady level of about 1,000 flits, and lasts
160,000 cycles. The bench counts the flits that each port accepts on its
receive link over the window. ``FIGURE min_port_throughput_pct`` is the lowest
count divided by the window length, and the run fails if any port is under
85%. With this window, seeds 1 to 16 agree within one percentage point
(Testbench, Throughput window).

Clocks
------

The chip's clock block drives the ``clk`` root pin, an interior pin on
TopMetal1 at the spine center. A shared trunk after the root pin adds the delay
that brings our insertion up to that of the link blocks. The trunk ends at the
first split, where the spine's own tree branches off and the H-tree starts.

The H-tree runs on Metal5 (horizontal) and TopMetal1 (vertical) along the
horizontal arm to one tap per tile, with identical buffers and loads on the
four branches. Each tile's clock pin sits at the middle of its edge that faces
the horizontal arm, in the gap between the two SRAMs of that row, and the tile
builds its own tree from there. The spine's tree is delayed to the tiles' mean
leaf arrival.

The flow draws every wire of the clock distribution above the spine's own
tree (``flow/top/htree_wires.tcl``) rather than leaving it to the router. Its
nets are the root net, from the ``clk`` pin to the root buffer, the trunk from
buffer to buffer through its delay cells, the split, the two arms from the arm
drivers to the tap buffers, and the four tap nets from the tap buffers to the
tile clock pins. Horizontal runs are on Metal5, vertical runs on TopMetal1, and
via stacks go down only to cell pins. A tile's clock pin lies on Metal4 under
the tile's obstruction, so it is entered from the channel by a Metal4 stub in
line with the pin, at most 3 um long outside the tile. The arms and tap nets
have a fixed shape, and both arm drivers are turned so that the output faces
the loads.

The root buffer stands in the row north of the arm drivers, with its input
under the middle of the root pin, so the root net is a single TopMetal1 drop.
The number of trunk delay cells follows from the insertion target. The chain
from the root buffer to the trunk's last buffer is folded into two rows: it
runs west from the root buffer in the first row and back east in the second,
with one site between cells and every output facing the next cell. Each trunk
connection therefore joins two neighbours or turns at the west end of the
fold, and no trunk wire passes over a pin of another trunk cell, where it
would block that pin's via stack. Each connection takes the shortest of a set
of candidate routes that clears everything drawn before it. The nets are
special while both routers run, so that neither moves them, and become
ordinary routed wires before extraction.

The tree builder sets the spine's upper levels on a regular grid over the
arm, while the spine's registers crowd the matcher, the crossbar and the APB
block. Leaf buffers far from their driver then arrive late, so after the tree
is built each early group of registers gets a buffer ahead of its leaf buffer,
kept only where it brings the group nearer the latest one
(``flow/top/post_cts.tcl``).

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget at slow
   * - shared trunk, root pin to first split
     - about 1.8 ns
   * - H-tree, first split to tile tap
     - at most 0.6 ns
   * - tile tap to flop and SRAM clock pins
     - at most 2.5 ns
   * - insertion, root pin to every flop and SRAM clock pin
     - 4.6 to 5.1 ns
   * - spread of the four tap arrivals
     - at most 60 ps
   * - skew across the flattened design, with 5% derate
     - at most 0.8 ns

The three segments add to at most 1.8 + 0.6 + 2.5 = 4.9 ns, which leaves
0.2 ns below the 5.1 ns of the link blocks. The trunk is common to every pair of
registers, so its derate is removed as common path. Below the split the derate
acts on both sides of a path. With the latest branch at 3.1 ns and a nominal
spread of 0.3 ns, the derated skew is

    3.1 ns x 1.05 - 2.8 ns x 0.95 = 3.26 - 2.66 = 0.60 ns

against 0.8 ns, so we plan the nominal spread at 0.3 ns.

``pclk`` has its own tree from its pin. It is asynchronous to ``clk``, and the
only paths between the two are the crossings of the APB bridge and the reset
synchronizers.

Clock wiring
~~~~~~~~~~~~

No tool in our flow analyses crosstalk, so the drawn clock wires carry a rule
of their own that bounds it. The exposed part is Metal5, which the router also
uses for signals. TopMetal1 carries no routed signal at all, because the
router stops at Metal5 and the floorplan check fails any other signal there.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width
     - Spacing to other signals and clock nets
     - Spacing to supply
   * - Metal5
     - 0.40 um
     - 0.48 um
     - 0.24 um
   * - TopMetal1
     - 1.64 um
     - 3.28 um
     - 1.64 um

The width on Metal5 is twice the default. It halves the arm's resistance and
still takes a single via cut (two cuts are needed from 1.4 um). A wire of
0.39 um or more needs 0.24 um to a long neighbour, so twice that gives 0.48 um.
Supply shapes are quiet and need only the layer's own spacing. On TopMetal1 the default width is
kept. The drops are at most 26 um long, about 0.3 ohm, and a wider drop at a
tap would push the Metal5 access row outward and the Metal4 stub past 3 um.

We size the rule on the arm, the longest clock wire (about 960 um of Metal5,
driven by a buf_16 of about 270 ohm at slow). The extraction rules give 0.118
fF/um to a neighbour at the minimum 0.21 um. Sidewall coupling falls with
spacing, so at 0.48 um we take 0.118 x 0.21 / 0.48 = 0.052 fF/um. Neighbours
switching with or against the clock edge change the charge on the coupling
capacitance by its full value either way, so with neighbours on both sides
along the whole arm its delay can move by about
(R driver + R wire / 2) x C coupling.

.. list-table::
   :header-rows: 1

   * - Arm, 960 um of Metal5
     - Default width and spacing
     - Clock rule
   * - wire resistance
     - 490 ohm
     - 250 ohm
   * - coupling, both sides
     - 226 fF
     - 100 fF
   * - delay change, worst case
     - about 120 ps
     - about 40 ps

With the default rule one arm alone could use twice the 60 ps tap spread. With
the clock rule one arm stays within it, and only both arms moved in opposite
directions, with switching neighbours along both of them, would exceed it. The
horizontal channel carries few signals along the arms, so we take the rule as
sufficient.

The router is kept out with routing obstructions on Metal5 along both sides and
both ends of every drawn Metal5 shape: the runs and the Metal5 landings of the
via stacks. A TopVia1 landing is 0.62 um square, wider than the 0.40 um run,
so a border along the run alone leaves 0.43 um beside it. An obstruction is
0.27 um wide, the rule's 0.48 um less the 0.21 um that the router keeps from
any obstruction. The obstructions are removed once detailed routing has ended,
because a routed wire that touches an obstruction counts as a short. The
floorplan check measures the nearest Metal5 shape of any other signal or
clock net to these shapes on the final layout and fails under 0.48 um. The rule is stored
as the non-default rule ``htree_clock`` of the drawn nets, so the DEF, the
extracted parasitics and the layout carry the 0.40 um width.

Resets
------

Both resets are active low and asserted asynchronously. ``rst_n`` is
synchronized once in the spine by ``xbr_reset_sync``. The synchronized reset
enters each tile on ``core_rst_n`` and passes through two pipeline flops inside
the tile. The spine delays its own copy by the same two stages, so every part of
the core leaves reset in the same cycle. Assertion passes through the
synchronizer and the pipeline flops without waiting for a clock.
``presetn`` is synchronized in the APB domain, and each domain sees the other's
reset through a synchronizer of its own.

Each reset can be asserted alone. A core reset empties the buffers, drops the
messages in the core, lowers ``link{p}_ready`` and raises ``clkstop``, while the
APB domain keeps running and answers with PSLVERR. An APB reset returns the APB
slave to idle while the core keeps routing and keeps its registers. The effects
and the minimum length of each reset are given in Interface of xbr_top
(section Resets). The minimum lengths cover the synchronizer and the two
pipeline stages of the domain in reset, the synchronizer through which the
other domain sees it, and for ``presetn`` the longest core-side access plus the
acknowledge synchronizer, so the handshake is idle when the APB side leaves
reset.

The ``test_mode`` bypass sits after the last reset stage in the tile and in the
spine, so shifting through the synchronizer and pipeline flops never resets
logic during shift (Design review, DR-8).

Test
----

The design has full scan on muxed-D scan flops and two modes: ``func``
(``test_mode`` 0, ``scan_en`` 0) and ``shift`` (``test_mode`` 1, ``scan_en``
1), with both clocks at 40 ns in ``shift``. Each chain runs on one clock, so no
lockup latch is needed.

.. list-table::
   :header-rows: 1

   * - Chain index
     - Clock
     - Contents
   * - 2t
     - ``clk``
     - tile t, port 0 side
   * - 2t + 1
     - ``clk``
     - tile t, port 1 side
   * - 8, 9
     - ``clk``
     - spine, core domain
   * - 10
     - ``pclk``
     - spine, APB domain

Every clock gate is ``xbr_clock_gate`` with the SCE pin of sg13g2_slgcp_1
driven by ``scan_en``, so every gated register is clocked during shift. No
chain ends on the first stage of a synchronizer. The scan ports are declared in
the RTL of both levels. Chain lengths are given by scan insertion and are to be
measured at the first synthesis.

Memories
--------

Each port buffers its VOQs in two RM_IHPSG13_2P_512x32_c2_bm_bist macros, one
for each half of the flit, so the core holds 16 macros. The wrapper ties the bit
masks to all ones and the BIST inputs off, and ties A_DLY and B_DLY to 1 as the
datasheet requires. A slot is read at least two cycles after it was written,
so a read and a write of one address never meet in one cycle.

Every signal pin of the macro lies on one long edge (the south edge in R0), and
that edge faces the tile's logic band. The macro's supply pins are VDD!,
VSS! and VDDARRAY! on Metal4.

.. list-table::
   :header-rows: 1

   * - Item
     - Value at slow, 1.08 V, 125 C
   * - clock to DOUT
     - 6.6 ns
   * - input hold on DIN, ADDR and enables
     - 0.9 to 1.1 ns at the expected slews (table maximum 1.38 ns)
   * - hold repair
     - two sg13g2_dlygate4sd3_1 on each driven pin

The read data register is placed within 50 um of the DOUT pins, because the
clock to DOUT leaves less than 1 ns of the cycle (section Budgets).

Floorplan
---------

Tile
~~~~

The base orientation is that of ``u_tile0`` (R0, bottom left). Link pins are on
the west edge, spine pins (crossbar, requests and read control, status,
configuration, reset and test) on the east edge, and the clock pin at the
middle of the north edge. Two SRAM rows run east to west. The north row holds
port 1's macros in R0 with their pin edge facing south, and the south row holds
port 0's in MX with their pin edge facing north. The logic band between the
rows holds port 0 in its southern half and port 1 in its northern half, with
the routing table and configuration logic between them. Data flows west to
east through the band.

.. list-table::
   :header-rows: 1

   * - Size
     - Derivation
     - Value
   * - SRAM area
     - 4 x 685.49 um x 219.77 um
     - 602,600 um2
   * - cell area after tree and repair
     - the routed tile of the RTL freeze, 443,701 um2, as placed before
       the freeze with 15,000 cells estimated
     - 443,701 um2
   * - core area at 52%
     - (602,601 + 443,701) / 0.52
     - 2.012 mm2
   * - SRAM row width
     - 2 x 685.49 + 40 um gap
     - 1,411 um
   * - core width
     - row width and about 14.5 um at each end, 3,000 sites
     - 1,440 um
   * - core height
     - 2.012 mm2 / 1,440 um, rounded up to 370 rows of 3.78 um
     - 1,398.6 um
   * - die
     - core with 4.8 um and one row to each edge
     - 1,449.6 um x 1,406.16 um, 2.038 mm2
   * - logic band height
     - 1,398.6 - 2 x 219.77
     - 959 um
   * - link pins, west edge
     - 2 ports x 140
     - 280
   * - spine pins, east edge
     - 386 signal pins and 7 reset and test pins
     - 393

The band of 1,440 um by 959 um holds the 444,000 um2 of cells at about 32%
density, which leaves room for the 64-bit write and read buses at the macro
pins and for the hold cells there. The 40 um gap in the north row carries the
clock from the pin into the band. The first outline (378 rows) was fixed at
RTL freeze and ran at 50.9%. It was then cut to 370 rows, so that the routed
tile meets the 52% target, with the RTL unchanged. The floorplan check expects
49.5% to 51.5% at placement, since the tree and the hold and timing repair add
about 1.5 points.

Each read data register is moved to its SRAM's ``B_DOUT`` pin after global
placement, into the first rows past the pin edge keep-out, because the SRAM
read leaves under 1 ns of the cycle (``flow/tile/place_capture.tcl``).

Pin order on the east edge follows the logic cones behind the pins, the bit
order of the crossbar data first and then the control. This is the
connectivity-ordered arrangement of boundary pins from "Fast Placement and
Floorplanning Methods in Modern Reconfigurable FPGAs" (section 3.4). Tile
signals route on Metal1 to Metal5. The grid is on Metal1, Metal5 and
TopMetal1, with the tile's supply pins on TopMetal1:

* TopMetal1 stripes run north to south, 4.0 um wide at a pitch of 75.6 um
  for each net, 19 for each net. They are the supply pins, and their width
  follows the TopMetal2 straps that land on them at the top, not the current.
* Over each SRAM, Metal5 stripes 2.4 um wide cross the macro's Metal4 supply
  pins every 20 um, VDD and VSS in turn, and join the TopMetal1 stripes.
* Across the logic band, Metal5 straps 1.6 um wide run east to west every 20
  rows for each net (75.6 um). Each strap lies over a Metal1 rail of its own
  net and joins it by a Via1 to Via4 stack of four cuts a layer every 18.9 um.
  It joins each TopMetal1 stripe of its net through a TopVia1 array of 2 x 4
  cuts, so the band's grid runs from rails to straps to stripes.
* Every other Metal1 rail joins the TopMetal1 stripes of its net directly, by
  a via stack of ten cuts a layer under each stripe. These stacks stay
  because rails and straps both run east to west and never cross, so a strap
  feeds only the rail beneath it. The rails under the straps have no direct
  stacks.
* The grid generator draws the rails, stripes, SRAM grid and direct stacks.
  With Metal5 in the core grid it stops at PDN-0178 and PDN-0179
  (``runs/tile/01_grid.rst``), so ``flow/tile/band_straps.tcl`` draws the
  straps and their stacks after it and removes the direct stacks of the
  rails beneath them.

The tile's sign-off workload on the layout of commit 9fcad93 draws 49.7 mW
at 1.2 V, about 41 mA a rail, of which 18.9 mA is the logic's. The straps
are sized by the kit's current density limits (2 mA/um on Metal5, 15 mA/um on
TopMetal1 and 1.4 mA a TopVia1 cut). A 1.6 um strap carries 3.2 mA, so the 12
straps of a net over the band could carry more than the logic draws in all,
and a TopVia1 array carries 11 mA. Metal5 straps wider than 1.4 um need two
cuts across, which sets the width. A strap and its spacing take 5 of the 180
Metal5 tracks in 75.6 um, so the two nets' straps take 5.6% of the band's
Metal5 tracks.

The rail stack pitch is set by the drop along a rail. The logic's 19.1 mA
(release 1.0 workload) spreads over about 125 rails of 1,440 um for each net, about
0.11 uA/um on average. With feeds of resistance R every p um, a rail of
0.307 ohm/um drops i(Rp + 0.307 p² / 8) at the middle between two
feeds. We compare two feeds, counting the kit's 20 ohm a Via1 to Via4 cut
and 4 ohm a TopVia1 cut:

* A direct stack is 9 ohm every 75.6 um, which gives 899 ohm um.
* A strap stack is 20 ohm. At 18.9 um the rail gives 392 ohm um, and the
  strap and its TopVia1 arrays about 84 more, 476 ohm um in all.

A strap rail therefore drops about half as much as a rail with direct
stacks, and the worst drop stays on the rails with direct stacks. At 37.8 um
the two would be equal. Each stack carries a few uA, far below the 0.4 mA
that one Via1 cut may carry. Pads have their 0.05 um end enclosure along
their layer's tracks, as in the grid generator's stacks. A stack then blocks
one Metal3 track for about 2 um and four or five Metal2 and Metal4 tracks for
about 1 um.

We routed and signed off the tile once with this grid, on the release 1.0 RTL
and settings, and its layout, decks and timing checks all passed. The rails
under the straps drop less than before, but a strap feeds no other rail, so
the worst VDD drop stays at the band's west edge, on a rail with direct stacks
west of the first VDD stripe. The global route capacity figures are the
router's own, before its layer adjustment.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Rail straps
   * - static IR drop, VDD and VSS
     - 0.855 mV (0.071%), 0.508 mV
     - 0.819 mV (0.068%), 0.431 mV
   * - worst drop on the rails that now carry straps, VDD and VSS
     - 0.245 mV, 0.508 mV
     - 0.207 mV, 0.312 mV
   * - global route capacity, Metal2, Metal3, Metal4
     - 367,623, 463,260, 368,403
     - 367,365, 461,860, 368,145
   * - global route use, Metal2 and Metal3
     - 39.9%, 44.1%, no overflow
     - 40.1%, 44.4%, no overflow
   * - sign-off setup at slow, hold at fast (ns)
     - +0.393, +0.044
     - +0.325, +0.050
   * - DRC, LVS, routing and antenna checks
     - passed
     - passed, no DRC or router violation

Top
~~~

The four tiles come from one abstract in the orientations of the instance
table. Link edges face the west and east die edges, spine edges face the
vertical arm and clock pins face the horizontal arm.

.. list-table::
   :header-rows: 1

   * - Size
     - Derivation
     - Value
   * - die width
     - 30 + 1,440 + 500 + 1,440 + 30 um
     - 3,440 um, near 3.45 mm
   * - die height
     - 1,410 + 40 + 1,410 um, and about 20 um at the north and south edges
     - near 2.90 mm
   * - port strip
     - about 8 rows of 3.78 um
     - 30 um
   * - horizontal channel
     - the H-tree run and about 10 rows of buffers
     - 40 um
   * - H-tree branch, root to tap
     - 500 / 2 + 1,440 / 2 um
     - about 970 um

The vertical arm is sized by the center line. At least 528 data nets (eight
flit buses of 64 data bits, valid and last) and about 180 control nets cross
it. Only the arm's vertical tracks on Metal2 and Metal4 can carry them, since
the tile abstracts block Metal1 to Metal5. At 0.48 um pitch, 500 um gives 2 x
500 / 0.48 = 2,080 tracks. About three quarters of them remain after the grid
and via access, and the 708 nets take about 45% of those, which leaves the
crossbar and matcher their own wiring. The arm holds the crossbar and matcher
at the center, the APB block toward the north die edge, and the credit
aggregator and reset logic toward the south edge. Its 13,000 cells of about 30
um2 use about 27% of its 500 um by 2,860 um.

The port strip of about 30 um between each die edge and the tiles' link edges
holds the top's port buffers, and the link pins line up with the tile pins
behind them. APB pins are on the north edge at the vertical arm, and clock
stop, resets and test pins on the south edge. Top signals route on Metal1 to
Metal5, the H-tree on Metal5 and TopMetal1, and power on TopMetal1 and
TopMetal2. Over the tiles only TopMetal2 straps are drawn, joined to the tiles'
TopMetal1 pins.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - Derivation
   * - data time on one cycle
     - about 7.8 ns
     - 8.51 - 0.25 = 8.26 ns. A 7.8 ns path derated by 5% takes 8.19 ns,
       which leaves 70 ps for the derate on unshared clock branches.
   * - tile port budget
     - tile logic at most 2.5 ns of a boundary path
     - the spine side gets 8.51 - 0.25 - 2.5 = 5.76 ns, for up to 1.5 mm of
       spine wire
   * - SRAM read
     - about 0.9 ns slack, estimate
     - 8.51 - 0.25 - 6.6 x 1.05 = 1.33 ns before the register's setup and the
       clock derate
   * - SRAM input hold
     - two delay cells a pin, about 28,000 um2
     - 16 macros x 54 driven pins x 2 x 16.3 um2
   * - boundary hold
     - one delay cell on each short tile-to-spine net, about 700, about
       11,000 um2
     - 5% derate on the unshared branches, about -0.35 ns before repair
   * - egress back-pressure
     - ``eg_stop`` rises while at least as many FIFO entries are free as flits
       can still arrive
     - by the pipeline table 6 flits can reach the egress input register after
       the edge at which ``eg_stop`` rises (strobes sent at that edge and the
       five before it), and the Egress unit note gives the count the RTL uses
   * - link output hold
     - about 1.0 ns of minimum path to the die edge, estimate
     - our earliest launch 4.6 x 0.95 = 4.37 ns against the link blocks' latest
       capture 5.1 x 1.05 + 0.05 = 5.41 ns
   * - link input hold
     - about 0.6 ns of minimum path from the die edge, estimate
     - the link blocks' earliest launch 5.1 x 0.95 = 4.85 ns against our latest
       capture 5.41 ns
   * - scan and APB input hold
     - 0.2 ns above the flow's hold margin of 0.1 ns, asked at global route
     - ``scan_in[8]`` passed that repair at +0.1 ns and came out at -0.020 ns
       once routed and extracted (sign-off of commit 9febafe), a loss of
       0.12 ns on a 59 fF port net
   * - hold buffers
     - under 10% of cell area
     - 39,000 um2 planned inside the tiles and at the boundary against about
       2.2 mm2 of cells, under 2%, with the link port cells to be measured
   * - tile utilization
     - 52%
     - requirement
   * - tile cells
     - about 15,000
     - estimate, set by ``ROUTE_DEPTH``
   * - spine cells
     - about 13,000
     - estimate
   * - static IR drop
     - 1.5% in a tile and 1.5% at the top
     - the drops of the two levels add, against 3% in all
   * - top TopMetal2 straps
     - 10 um wide, every 75.6 um for each net
     - fed at both ends only, a strap of width W drops about I R / 8 at its
       middle, with R = 0.0145 ohm x 3,458 um / W. The top's 234 mW at 1.2 V
       is 195 mA a net over 38 straps, 5.1 mA each. The sign-off's solver on
       the release 1.0 layout, fed so, gives 2.60% on ``VDD`` at 2.2 um, and
       with the straps widened in the solver's own session 1.29 and 1.05% at
       6 and 8 um, which fits 0.46% + 4.7% um / W, about 0.93% at 10 um. The
       routed 10 um straps drop 0.270% (release 1.1 run), so that session's
       widened shapes joined the rest worse than drawn ones do

The link port figures are worst cases at the slow corner with our registers at
the ends of the insertion range. The first full pass of the flat timing script
gives the real figures at both corners, with the link blocks' insertion at
each corner and 5% on either side (Design review, CR-4).

Sizing parameter
----------------

``ROUTE_DEPTH`` in the package ``xbr_pkg`` sets the entries of each routing
table and the credit counters of each egress. It is planned at 64, and any
value from 32 to 128 is accepted. It sets how many transactor channels a port
can address and has no effect on throughput. The channel field stays 7 bits
wide whatever the depth, so the top's ports do not move with it, and no
instance overrides it.

Each entry adds 16 flops to a tile (8 in the table and 4 in each port's credit
counters) and its share of the read multiplexers. At 64 that is 1,024 flops a
tile. The first synthesis was run at 64 and the depth then set to the value
in range whose tile comes nearest 15,000 cells. That is 32 (16,473 cells
without buffers, against 20,651 at 64 and 28,143 at 128; the record is
``runs/tile/route_depth.rst``), so a port addresses 32 transactor channels in
this release. ``CONFIG`` reports the depth.

RTL freeze
----------

The RTL is frozen at the commit that adds this section. The last change before
it made the tile's checks wait for the reset, because gate-level runs of the
top start from random register values (the checks are assertions and are left
out by synthesis). Any later change needs a reason from a report, a review or a
failing test. The outlines at freeze come from the tile's whole sign-off run
(``runs/tile/12_signoff.rst``) and the top's eighth routed run
(``runs/top/closure.rst``):

.. list-table::
   :header-rows: 1

   * - Level
     - Die width (um)
     - Die height (um)
     - Die area (mm2)
   * - ``xbr_tile``
     - 1,449.6
     - 1,436.4
     - 2.082
   * - ``xbr_top``
     - 3,459.84
     - 2,918.16
     - 10.096

The outlines were then cut once, with the RTL unchanged, so that the tile
routes at the 52% of Floorplan, and the top follows it. These are the outlines
of release 1.0 and of the closing sign-off run (``runs/signoff_1_0.rst``):

.. list-table::
   :header-rows: 1

   * - Level
     - Die width (um)
     - Die height (um)
     - Die area (mm2)
   * - ``xbr_tile``
     - 1,449.6
     - 1,406.16
     - 2.038
   * - ``xbr_top``
     - 3,459.84
     - 2,857.68
     - 9.887

ECO 1: clock-stop history (release 1.2)
---------------------------------------

Release 1.1 is frozen: its RTL, testbench, model and flow scripts stay as they
are, so that ``make`` rebuilds its routed top. ECO 1 adds the register
``CLKSTOP_SEEN`` (Interface of xbr_top, Registers) as a change made on that
routed top, the way a chip team changes a block after its release.

``STATUS`` gives only the present value of ``clkstop``, and an access samples
it once in its 14 to 19 ``clk`` cycles, so a stop of a few cycles is seen only
by chance. ``CLKSTOP_SEEN`` holds one bit a device. Bit d is set by the
request of device d, which is the next value of the ``clkstop[d]`` register in
``xbr_credit_aggregator``, and not by the register's output, which is high from
a core reset. A write of 1 clears a bit, and a request in the same cycle wins.
The bits are reset by the core reset only. 0x018 leaves the list of addresses
that get PSLVERR.

The change is kept in ``eco/``:

* ``rtl.patch`` adds the request output to ``xbr_credit_aggregator``, the
  register, its decode and read path to ``xbr_apb_regs``, and the wiring in
  ``xbr_top``. ``tb.patch`` and ``model.patch`` add the register to the
  testbench and the reference model. ``make eco1-src`` applies them to a copy
  in the build folder, and ``make eco1-synth`` synthesizes the copy. That
  netlist is only the equivalence reference: the layout keeps the release's
  netlist and gains the new logic by script.
* ``flow/eco1/edit.tcl`` works on the routed release top. It finds every object
  by query, adds the cells, legalizes them with every release cell locked, and
  prepares the routing (below).
* ``signoff/xbr_top_eco1.toml`` signs the ECO top off under the top's limits,
  with the patched RTL and testbench and a ``[frozen]`` table against the
  release's routed top.

The new logic is placed where its signals are. The eight history flops and
their set and clear gates stand at the middle of the eight ``clkstop``
registers, and each request is tapped at its register's D pin through one
buffer. The ``clkstop`` register resets to 1, and synthesis maps it onto a flop
that resets to 0 with inverted data, so the tapped D net carries the inverted
request. The next state is then ``nand(request_n, nand(seen, clear_n))``. The
decode of 0x018, the clear enables and the read path stand at the middle of
the read data registers, about 170 um north in the release layout (not the
2 mm that the plan assumed), and every signal between the two groups has one
repeater at its source. The error register's D is forced low and the history
is ORed into the read data for an access to 0x018, where the release logic
gives PSLVERR and 0.

The flops take their clock from a new leaf buffer on the output of the balance
buffer of the nearest ``clkstop`` register's group, so that they arrive with
that group. Reset and scan enable come from that register's nets, each through
one new buffer. The flops join chain 8, whose last flop lies nearest, at that
flop's output and ahead of the delay cells that hold the chain end at
``scan_out[8]``. The chain's two long runs of about 1.6 mm get repeaters at
most 600 um apart.

The drawn clock nets are held as special nets again with their keep-out
obstructions, the touched nets lose their wires, and an incremental global
route started ahead of the change gives them guides. The release flow's own
detailed route, antenna repair, release step and fill then finish the top.
Every other routed wire stays as it was, because the router reads a routed
database back correctly as long as no extraction ran in the session that
wrote it (runs/top/eco1.rst).

ECO 2: clock-stop hold-off and the core's reset on pclk (release 1.3)
----------------------------------------------------------------------

Release 1.2 is frozen in the same way, and ECO 2 is made on its routed top
(the ECO 1 top). It mends two faults of the spine.

The hold-off of ``clkstop[d]`` took only ``eg_above[d]``, the egress fill
above ``EG_THRESHOLD``. An egress that waits for its own device's transmit
credits stops taking flits at its stop level, 9 flits with the input register
(Egress port note), so at a threshold of 10 or more it may never go above
threshold. The ingress term could then hold the device stopped with its link
block full, so that no credit ever returned: a hang. ECO 2 adds ``eg_stop[d]``
to the hold-off:

``request[d] = CLKSTOP_EN[d] & !eg_above[d] & !eg_stop[d] & (ing_stop[d] | OR over k of (eg_above[k] & voq_busy[d][k]))``

``eg_stop`` comes from the same tile flop bank as ``eg_above``, is already on
the spine for the matcher, and does not depend on any register. A device can
still be stopped while its egress holds 8 flits or fewer, and its flits then
wait. That is not a hang, because a device that is stopped sends nothing more:
its buffered flits move on to outputs that have room, and an output that has
none holds its own device running, so the ingress term of the stopped device
falls once its flits have left. ``CLKSTOP_SEEN`` follows the new request, since
its tap moves with the ``clkstop`` register's D pin.

The APB half read the core's reset state, ``core_up``, from a reset
synchronizer on ``pclk`` whose flops the spine's reset clears asynchronously,
so ``core_up`` fell at any time in a ``pclk`` cycle. Five registers of
``xbr_cdc_bridge`` read it through their own logic. When they sampled it
differently at one edge, the bridge could leave ``req`` high in ``DONE``, and
the core then performed the cut write after the reset and the slave hung, or
an access cut by the reset ended without PSLVERR. ECO 2 makes
``u_core_reset_apb`` a plain two-flop synchronizer (``xbr_level_sync``) of the
spine's reset, with no asynchronous clear, so ``core_up`` changes on ``pclk``
edges only. Its timing:

* it falls at the second or third ``pclk`` edge after the spine's reset
  falls, which comes a few ns after ``rst_n`` (so the second to fourth edge
  after ``rst_n``), and the bridge ends an open access with PSLVERR at the
  next edge, so PREADY is high within about 6 ``pclk`` cycles of the fall;
* ``req`` is then low at most 4 ``pclk`` cycles (80 ns) and the reset tree's
  delay after ``rst_n`` falls, well inside the 16 ``clk`` cycles (136 ns) that
  a core reset lasts at least, so the core's request synchronizer, cleared by
  the spine's reset until 4 or 5 ``clk`` edges after ``rst_n`` rises, never
  sees a request that the reset cut;
* it rises 2 ``pclk`` edges after the spine leaves reset, as before, which is
  within about 5.1 ``pclk`` cycles of ``rst_n`` rising.

An acknowledge that the core gave before the reset can still reach the bridge
before ``core_up`` falls. The access then ends normally with the data that the
core holds, since ``reg_rdata`` and ``reg_error`` have no reset. The new
synchronizer's flops have no reset, so at power-up ``core_up`` is unknown until
2 ``pclk`` edges with ``rst_n`` low, which the reset's minimum length covers.
The test-mode bypass after the last stage stays. No other reset
synchronizer's output is read by another clock's logic: ``core_rst_sync_n`` and
``spine_rst_n`` serve ``clk`` registers and the clear of this synchronizer,
and ``apb_rst_n`` only ``pclk`` registers (crossings listing of the ECO 2 top,
runs/top/eco2.rst).

The change is kept in ``eco2/`` and applied after ``eco/``:

* ``rtl.patch`` adds ``eg_stop`` to ``xbr_credit_aggregator`` and
  ``xbr_level_sync`` in place of ``xbr_reset_sync`` for ``u_core_reset_apb``.
  ``tb.patch`` and ``model.patch`` add the tests and the rule to the testbench
  and the reference model. ``make eco2-src`` and ``make eco2-synth`` give the
  patched copy and its equivalence reference.
* ``flow/eco2/edit.tcl`` works on the routed release 1.2 top with the
  procedures that ``flow/eco/common.tcl`` holds for every ECO stage. For each
  device it taps ``eg_stop`` at the sink nearest the ``clkstop`` register on
  a net of its buffer tree that drives fewer than 8 gates (antenna diodes not
  counted), through one buffer or, where the tap is over 100 um away,
  repeaters at most 600 um apart, and ORs it into the register's D net (which
  carries the inverted request). It moves the first
  stage's D from its tie-high cell to the spine's reset net and both stages'
  clears to that tie-high net, so no cell is added for the synchronizer.
* ``signoff/xbr_top_eco2.toml`` signs the top off under the top's limits with
  a ``[frozen]`` table against release 1.2's routed top. Its crossing entry for
  ``u_core_reset_apb`` is a synchronizer, which the crossings check verifies
  from the netlist, where the release configurations took a reset scheme.

Routing follows ECO 1: the drawn clock nets are held, the touched nets alone
lose their wires and get guides from an incremental global route, and the
release flow's detailed route, antenna repair, release step and fill finish
the top.

Verification
------------

* Reference model. The Python reference model gives the core's behaviour at
  message level, the cycle table above for latency and a throughput model of
  the matcher. It comes before the RTL, and it must show 90% on uniform random
  traffic before the matcher RTL is written. It is described in Reference
  model.
* Murphi models. Two models are run by ``make model``. The message model holds
  the links, the credit and message protocol, the overrun rules and clock stop,
  with devices that return transmit credits only while running. It checks
  ownership of slots, data, order and deadlock. The matcher pipeline model runs
  the matcher and the tile's read sequencing cycle by cycle, with the
  bookings, read strobes, end announcements and back-pressure, and checks that
  no crossbar output has two sources in a cycle and that reads never pass the
  write pointer. Both are run at the smallest size at which requests collide.
  What they find and what their writer had to decide are added to this
  section, and each counterexample becomes a testbench case. Both pass in
  ``make model`` (5.7 and 9.7 million states, under three minutes each), and
  each broken variant that the models carry fails as it should. Sizes, results
  and what the models leave out are in Reference model.
* Testbench. The self-checking top-level testbench is written from this
  specification and Interface of xbr_top by an engineer other than the RTL's
  author. It has link and APB bus models, a scoreboard for order, data, channel
  rewrite and drops, a saturated workload run that reports the three figures
  and gives the activity for power, and reset runs for each domain alone and
  both together in mid-traffic. The tile is tested where it stands, by the top's
  testbench. The runs are listed in Testbench.
* Sign-off. The ``signoff`` command runs at the tile and at the top. Beside it
  the project's own scripts run the scan shift simulation through every chain,
  a four-state simulation in which no control output is unknown after reset,
  flat timing across both levels at slow and fast with extracted parasitics,
  and the targets that the command does not measure (tap spread, insertion
  range and hold-buffer area).

Apart from the kit's data, no figure in this specification is measured yet.
Each is to be taken from the run that covers it, as listed in Design review and
Testbench, and recorded in the run table.
