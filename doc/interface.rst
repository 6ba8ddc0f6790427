Interface of xbr_top
====================

This note gives what is seen at the ports and registers of ``xbr_top``, the
eight-port message router core. It is written so that a testbench can check the
core from it alone. Internal structure is in the specification.

All link, clock-stop and configuration signals of the core domain are sampled
and driven on the rising edge of ``clk``. APB signals are sampled and driven on
the rising edge of ``pclk``. The two clocks are asynchronous.

Ports
-----

Global port p runs from 0 to 7. Port p is local port ``p mod 2`` of tile
``p div 2`` and serves emulator device p.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 117.5 MHz (8.51 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low, asserted asynchronously
   * - ``link{p}_rx_valid``
     - in
     - 1
     - clk
     - a flit is on ``link{p}_rx_data``
   * - ``link{p}_rx_data``
     - in
     - 64
     - clk
     - received flit
   * - ``link{p}_rx_credit``
     - out
     - 1
     - clk
     - one-cycle pulse, one receive credit returned
   * - ``link{p}_ready``
     - out
     - 1
     - clk
     - port is out of reset and initialized
   * - ``link{p}_tx_valid``
     - out
     - 1
     - clk
     - a flit is on ``link{p}_tx_data``
   * - ``link{p}_tx_data``
     - out
     - 64
     - clk
     - transmitted flit
   * - ``link{p}_tx_credit``
     - in
     - 1
     - clk
     - one-cycle pulse, one transmit credit for a channel
   * - ``link{p}_tx_credit_chan``
     - in
     - 7
     - clk
     - channel of that credit
   * - ``clkstop``
     - out
     - 8
     - clk
     - bit d asks the board to stop the clock of emulator device d
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1 each
     - pclk
     - APB3 PSEL, PENABLE, PWRITE
   * - ``apb_addr``
     - in
     - 12
     - pclk
     - PADDR, byte address; bits [1:0] are ignored
   * - ``apb_wdata``
     - in
     - 32
     - pclk
     - PWDATA
   * - ``apb_rdata``
     - out
     - 32
     - pclk
     - PRDATA, valid while ``apb_ready`` is high in a read
   * - ``apb_ready``
     - out
     - 1
     - pclk
     - PREADY
   * - ``apb_slverr``
     - out
     - 1
     - pclk
     - PSLVERR, valid while ``apb_ready`` is high
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - static
     - 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 11 each
     -
     - scan chains; ``scan_out`` carries no function while ``scan_en`` is 0

Messages
--------

A message is one header flit followed by 0 to 15 payload flits.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - [2:0]
     - destination device, which is the output port
   * - [7:4]
     - payload length L (the message has L + 1 flits)
   * - [14:8]
     - channel
   * - all others
     - passed unchanged

Payload flits pass unchanged. A message may go to its own port (loopback).

Routing
-------

Ports 2t and 2t+1 share the routing table of tile t. The table has
``ROUTE_DEPTH`` entries (32 in this release), each ``{valid, out_chan[6:0]}``,
indexed by the header's channel.

* If the channel is below ``ROUTE_DEPTH`` and its entry is valid, the message
  goes to output port ``header[2:0]`` with header bits [14:8] replaced by
  ``out_chan``. All other header bits are unchanged.
* Otherwise the whole message is consumed, nothing is sent, and
  ``RX_UNROUTED[p]`` counts one.

Messages from one source port on one channel leave their output port in the
order in which they arrived. Messages from different source ports to one output
port may leave in either order. The matcher grants round robin, but a match
made in a slot's second iteration moves no pointer, so an input can wait for
more than seven messages of others. The flits of one message
are never interleaved with another message on any port.

Link receive
------------

* While ``link{p}_ready`` is low the port ignores ``link{p}_rx_valid``,
  ``link{p}_tx_credit`` and ``link{p}_tx_credit_chan``, drives
  ``link{p}_tx_valid`` and ``link{p}_rx_credit`` low, and holds no message of
  that link. The link block must then zero its credit counts, discard any
  partial message in either direction, and start again at a header.
* ``link{p}_ready`` rises at most 8 clock cycles after ``rst_n`` rises, and
  stays high until the next core reset.
* After ``link{p}_ready`` rises the port returns 8 receive credits, at most one
  a cycle, within 16 cycles. It never holds more than 8 credits outstanding
  (returned and not yet used).
* The link block spends one credit for each flit that it sends with
  ``link{p}_rx_valid`` high. It may send in the cycle after the credit pulse.
  Flits of a message may have idle cycles between them.
* A credit is returned for each flit that leaves the port's input register,
  when the port's buffer has room for it. The port holds 8 regions of 64 flits,
  one for each output port. A further credit is returned only while every
  region has more free slots than the credits outstanding plus the flits in the
  port's input register and decode stage. So a link block that keeps to its
  credits never finds a region full, and credits keep returning whenever every
  region has at least one free slot.

Overrun. A link block that sends without a credit can find the region of a
message full.

* If the header finds its region full, the whole message is dropped.
* If a payload flit finds its region full, that flit and the rest of the
  message are dropped. The part already stored is delivered as a shorter
  message whose header length field gives the payload flits that were kept.
* ``RX_OVERRUN[p]`` counts every dropped flit. A stored flit is never
  overwritten.

Link transmit
-------------

* Transmit flow control is by credit per channel. Each output port has one
  4-bit counter for each channel below ``ROUTE_DEPTH``, zero after reset.
* A pulse on ``link{p}_tx_credit`` adds one to the counter of
  ``link{p}_tx_credit_chan``. Counters saturate at 15; the link block must not
  grant more than 15 credits to a channel. A credit for a channel at or above
  ``ROUTE_DEPTH`` is ignored and counted in ``TX_BAD_CREDIT[p]``.
* A message starts on ``link{p}_tx_valid`` only when the counter of its
  (rewritten) channel is nonzero. The counter drops by one as the header is
  sent. A credit and a header of the same channel in the same cycle leave the
  counter unchanged.
* Payload flits follow their header without further credit, possibly with idle
  cycles between them.
* While a message waits for a credit, messages behind it on the same output
  port wait too.

Clock stop
----------

``clkstop[d]`` is registered. It is high while the core is in reset, and
otherwise high when ``CLKSTOP_EN[d]`` is set, egress d is neither above its
threshold nor full (below), and either of these holds:

* the ingress of port d is above its threshold, and port d is between
  messages on its receive link (it has not received a header whose last flit
  is still to come);
* for some output port k, egress k is above its threshold and port d has a flit
  waiting for output k.

Ingress d is above its threshold when the flits buffered for port d, over all
regions, exceed ``ING_THRESHOLD``. Egress k is above its threshold when the
flits waiting in its FIFO exceed ``EG_THRESHOLD``. A flit sent in the cycle
after the egress captures it is not counted. Egress k is full when its FIFO
and its input register together hold more than 8 flits. Once it is full no
further flit is read for it, so a threshold of 9 or more is crossed only by
flits already on their way.

Once the port has seen a header, the ingress term never stops the device until
the message's last flit has arrived,
because a stopped device could then hold its input and an output for good. The
egress terms can stop it there, and release it as that egress drains. A device
is never stopped while its own egress is above threshold or full, because it
must keep returning transmit credits. Whatever ``EG_THRESHOLD`` is, an egress
that waits for its device's credits with no room left therefore lets the
device run. A device can be stopped while its own egress holds 8 flits or
fewer; it runs again once its ingress has passed its flits on and the other
terms no longer hold. The hold-off by a full egress is part of release 1.3.

Latency
-------

.. list-table::
   :header-rows: 1

   * - Path
     - Cycles, limit
     - Cycles, design
   * - header sampled on ``link{p}_rx`` to the same flit on ``link{q}_tx``, no
       contention, credit present
     - 14
     - 11, or 12 when the request meets the second matcher iteration of a
       slot
   * - flit that takes egress k above its threshold, captured in the egress, to
       ``clkstop[d]`` rising for a device d with a flit waiting for output k,
       egress d neither above its threshold nor full
     - 5
     - 3
   * - flit that takes ingress d above its threshold, sampled on
       ``link{d}_rx``, port d between messages, to ``clkstop[d]`` rising,
       egress d neither above its threshold nor full
     - none
     - 4

A count is the number of rising edges from the one that samples the input to
the one that drives the output. With no contention a message of L + 1 flits
sent on consecutive cycles leaves on consecutive cycles.

Throughput
----------

With every link sending 8-flit messages to uniformly random output ports, every
link spending each credit as soon as it has one, and every transmit credit
returned promptly, each port carries at least 85% of one flit a cycle. The
design is sized for 90%.

Registers
---------

Registers are 32 bits. Unused bits read 0 and are ignored on write. The APB
address bits [1:0] are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x58425201
     - identification
   * - 0x004
     - ``CONFIG``
     - RO
     - 0x00000820
     - [7:0] ``ROUTE_DEPTH``, [15:8] number of ports
   * - 0x008
     - ``CLKSTOP_EN``
     - RW
     - 0x000000FF
     - [7:0] clock stop enable for each device
   * - 0x00C
     - ``ING_THRESHOLD``
     - RW
     - 0x00000180
     - [9:0] ingress threshold in flits
   * - 0x010
     - ``EG_THRESHOLD``
     - RW
     - 0x00000008
     - [4:0] egress threshold in flits; 16 or more never trips
   * - 0x014
     - ``STATUS``
     - RO
     - 0x000000FF
     - [7:0] present value of ``clkstop``
   * - 0x018
     - ``CLKSTOP_SEEN``
     - RW, write 1 clears
     - 0
     - [7:0] for each device, set when its clock has been stopped since the
       bit was last cleared (added in release 1.2)
   * - 0x100 + 4p
     - ``RX_OVERRUN[p]``
     - RO, write clears
     - 0
     - [15:0] flits dropped because their region was full, saturating
   * - 0x120 + 4p
     - ``RX_UNROUTED[p]``
     - RO, write clears
     - 0
     - [15:0] messages dropped for an invalid or out-of-range channel,
       saturating
   * - 0x140 + 4p
     - ``TX_BAD_CREDIT[p]``
     - RO, write clears
     - 0
     - [15:0] transmit credits ignored for a channel at or above
       ``ROUTE_DEPTH``, saturating
   * - 0x400 + 0x200t + 4c
     - ``ROUTE[t][c]``
     - RW
     - 0
     - [7] valid, [6:0] ``out_chan`` of channel c in tile t's table

``STATUS`` returns ``clkstop`` as it is during the access. Its reset value is
the level of ``clkstop`` during a core reset, when every access fails.

``CLKSTOP_SEEN`` keeps a history of ``clkstop``, because an access samples
``STATUS`` only once in its 14 to 19 ``clk`` cycles. Bit d is set by every
``clk`` edge that drives ``clkstop[d]`` high, or keeps it high, because the
conditions of Clock stop hold. The high level that ``clkstop`` takes from a
core reset, and keeps until the first edge after the reset, sets no bit. A bit
stays set until a write of 1 to it clears it. A write of 0 leaves a bit as it
is. When a clearing write and a setting edge meet in one cycle, the bit stays
set. A core reset clears every bit. The register is part of release 1.2.

An access gets PSLVERR, and has no effect, when:

* its address is not in the table above, or is a ``ROUTE`` entry with
  c at or above ``ROUTE_DEPTH``;
* it writes ``ID``, ``CONFIG`` or ``STATUS``;
* it writes a ``ROUTE`` entry whose ``out_chan`` is at or above
  ``ROUTE_DEPTH`` (valid or not);
* the core is in reset, as seen from the APB domain (below).

A read with PSLVERR returns 0.

APB transfers
-------------

The slave follows APB3. Every access has at least one wait state: PREADY stays
low in the access phase while the request crosses to the core domain, is
performed there and is acknowledged. An access takes 6 to 8 ``pclk`` cycles,
counted from its setup phase to the cycle in which PREADY is high, and up to
two more when it starts less than two idle cycles after the previous access.
The bus master should allow 32.

Concurrent events
-----------------

* Two inputs for one output: both messages are delivered whole, one after the
  other; which goes first is free.
* APB write against traffic on one routing table entry: a message whose header
  is decoded before the write takes effect uses the old entry, a later one the
  new entry. The exact cycle is free. Every message whose header is sampled
  after the write's PREADY uses the new entry.
* APB read against traffic: a read returns the entry as it was in some cycle
  of the access.
* Transmit credit against credit use on one channel: both take effect in the
  same cycle.
* Counter increment against a clearing write: the write clears the counter;
  an event in the same cycle may or may not be counted.
* Clock stop against a clearing write of ``CLKSTOP_SEEN``: a bit that the
  same edge sets stays set, so no stop is lost.
* Core reset against a transfer in flight: see Resets.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` alone
     - 16 ``clk`` cycles and 4 ``pclk`` cycles
     - Every core-domain register returns to its reset value: routing tables
       invalid, thresholds, enables and counters as above, buffers empty,
       credits zero. ``link{p}_ready`` falls, ``clkstop`` rises and
       ``link{p}_tx_valid`` falls as ``rst_n`` falls. Flits and messages in the
       core are lost. The APB domain keeps running.
   * - ``presetn`` alone
     - 10 ``pclk`` cycles and 24 ``clk`` cycles
     - While ``presetn`` is low, PREADY is high and PSLVERR low, and the slave
       returns to idle. The core
       domain keeps routing and keeps its registers. A write that was in flight
       when ``presetn`` fell may or may not take effect; nothing else changes.
   * - both together
     - the longer of the two
     - both of the above

During a core reset, as seen from the APB domain, an access completes with
PSLVERR and has no effect. The APB domain sees the core enter reset at the
second to fourth ``pclk`` edge after ``rst_n`` falls, and leave it within 8
``pclk`` cycles after ``rst_n`` rises; from then on accesses complete normally.
An access that was in flight when ``rst_n`` fell completes within 8 ``pclk``
cycles. It completes normally, and has taken effect, if its PREADY is already
high or if the core's acknowledge reaches the APB domain before the reset does.
Otherwise it completes with PSLVERR. It may then have taken effect before
``rst_n`` fell, and it never takes effect after the reset.

An access may start in the first ``pclk`` cycle after ``presetn`` rises, and
completes normally unless the core is in reset, as seen from the APB domain,
when it completes with PSLVERR. After both resets together this holds for up to
8 ``pclk`` cycles after ``rst_n`` rises.

Test mode
---------

With ``test_mode`` high the reset synchronizers and pipeline stages are
bypassed at their last stage, so scan shifting never resets logic. With
``scan_en`` high every register shifts on its chain. Both must be low in
functional operation. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``;
chains 2t and 2t+1 are in tile t, chains 8 and 9 in the spine's core domain and
chain 10 in the APB domain.
