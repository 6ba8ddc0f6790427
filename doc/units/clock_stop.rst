Clock stop
==========

``xbr_credit_aggregator`` in the spine drives one clock-stop request per
emulator device. Device d is served by port d, and ``clkstop[d]`` asks the board
to stop its clock while the core cannot take more of its traffic. Every input
of the aggregator comes from a tile flop, and ``clkstop`` is the output of its
own register, which drives the pins with no logic after it.

Logic
-----

For each device d, at every edge:

``clkstop[d] <= CLKSTOP_EN[d] & !eg_above[d] & !eg_stop[d] & (ing_stop[d] | OR over k of (eg_above[k] & voq_busy[d][k]))``

The term ``!eg_stop[d]`` is added by ECO 2 in release 1.3 (Specification, ECO
2). Releases 1.1 and 1.2 lack it.

.. list-table::
   :header-rows: 1

   * - Input
     - Source
     - Meaning
   * - ``ing_stop[d]``
     - ingress of port d
     - flits buffered for port d exceed ``ING_THRESHOLD``, and port d is
       between messages on its receive link
   * - ``voq_busy[d][k]``
     - ingress of port d
     - the region of port d for output k holds flits
   * - ``eg_above[k]``
     - egress of port k
     - the egress FIFO of port k holds more than ``EG_THRESHOLD`` flits
   * - ``eg_stop[d]``
     - egress of port d
     - the egress FIFO and input register of port d hold more than 8 flits,
       so the matcher reads no more flits for it
   * - ``CLKSTOP_EN[d]``
     - spine register
     - clock stop allowed for device d, all set after reset

The egress term stops a device that has traffic waiting for an output that is
backing up. The ingress term stops a device whose own buffers fill. The ingress
works out the suppression of its term inside a received message (Ingress port
note), so that a device is never stopped halfway through sending a message.

``clkstop[d]`` is held low while egress d itself is above its threshold or
full. A stopped device returns no transmit credits, so stopping it would keep
its own egress full. Two devices that send to each other could then stop each
other for good. The full flag is needed because an egress that waits for
credits stops filling at 9 flits, so a threshold of 10 or more is never
crossed by a blocked egress.

The register is set asynchronously by the spine's core reset, so ``clkstop``
rises as ``rst_n`` falls and stays high until the first edge after the spine
leaves reset. At that edge every input is at its reset value of 0, so
``clkstop`` falls unless it is requested at once. ``STATUS`` reads the register.

Latency
-------

Edges are counted from the one at which the egress input register captures
the flit that takes egress k over its threshold.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Level
   * - 0
     - egress input register
     - tile
   * - 1
     - FIFO fill, with the flit written into the FIFO
     - tile
   * - 2
     - ``eg_above[k]``, compared with the tile's copy of ``EG_THRESHOLD``
     - tile
   * - 3
     - ``clkstop[d]``
     - spine

The design takes 3 edges against a limit of 5. The path from ``eg_above`` to
``clkstop`` crosses from a tile to the south end of the spine's vertical arm,
so it carries the spine wire and one AND-OR level. A flit that bypasses the
FIFO is never counted, because it leaves at edge 1. The egress occupancy can
therefore only cross the threshold while its head waits for a transmit credit.

The ingress term has its own path inside the ingress, given in the Ingress
port note, and it also ends in a tile flop one edge before ``clkstop``.

A change of ``CLKSTOP_EN`` acts at the first edge after the register is written.
A change of ``EG_THRESHOLD`` or ``ING_THRESHOLD`` passes through the tile's
copy first and acts one edge later.

Size and checks
---------------

The aggregator is 8 flops and about 70 gates. Before integration it was run in
a throwaway bench with the register block, which read ``STATUS`` with the
ingress term alone, with it masked by ``CLKSTOP_EN``, and with the egress term
and the hold-off together. The top's testbench measures the latency from
egress to ``clkstop``. Its ``latency`` run reported
``clkstop_latency_cycles`` 3 on this RTL, and its ``clkstop`` run passed for
seeds 1 to 9, both with ``ROUTE_DEPTH`` at 64 and built with Verilator outside
the sign-off command.
