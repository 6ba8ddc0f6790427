Testbench
=========

The testbench ``xbr_tb`` checks ``xbr_top`` from its ports alone, against the
rules of the interface note (Interface of xbr_top). It holds one instance of the
core, named ``dut``, eight link models, an APB3 master and a scoreboard. The
hardened tile is tested where it stands, as ``dut.u_tile0`` to
``dut.u_tile3``. Each run is chosen by ``+test`` and ``+seed``, and the sign-off
command adds ``+period_ns``. A run can chain tests (``+test=clkstop,regions``),
and each test after the first starts from a core reset with the bench's
defaults. Stimulus comes from a small random generator in the bench, seeded by
``+seed``, so the runs need no input files.

A run ends with ``BENCH PASS`` only when every check passed. Otherwise it ends
with ``BENCH FAIL`` and the first error, after at most three lines of each kind
of error, each with the cycle at which it was seen. ``+trace`` prints every flit
on both sides of every port, and ``+window`` sets the length of the workload's
measuring window in cycles.

Structure
---------

``clk`` runs at ``+period_ns`` (8.51 ns by default) and ``pclk`` at 20 ns, with
their edges apart. The link models drive the core's inputs and sample its
outputs on the falling edge of ``clk``, and the APB master does the same on
``pclk``. So the bench never races the core's own edges, at RTL or on a
netlist. The test sequence itself acts 10 ps after the falling edge, after the
link models, so a run takes the same course on every build. Cycle numbers in
messages count rising edges of ``clk``.

The bench keeps its own copy of the register map, taken from the interface
note, and takes ``ROUTE_DEPTH`` from the package ``xbr_pkg``, so a change of
depth moves its tables and channels with it.

Link models
~~~~~~~~~~~

* The receive model of each port sends messages only with credits. It counts
  the credits returned, checks that no more than 8 are outstanding and that 8
  arrive within 16 cycles of ``link{p}_ready`` rising, and may leave idle
  cycles inside a message. While ``link{p}_ready`` is low it zeroes its
  credits, drops any partial message and starts again at a header. It keeps
  its state across ``rst_n``, as a link block does.
* A receive model can be set to send without credit (overrun) or to hold
  every flit while its device is stopped.
* The transmit model of each port grants credits per channel afresh every
  time ``link{p}_ready`` rises, starting in the first cycle after the rise,
  and returns one for each header after a set delay. It never has more than
  15 credits outstanding on a channel, except in the one case that grants 16.
  It can withhold credits, return them only while its device runs, and send
  credits for channels at or above ``ROUTE_DEPTH``.
* The data on an idle link, ``tx_credit_chan`` without a credit and the APB
  address and data between accesses are random, so the core must qualify them.
  While ``link{p}_ready`` is low, ``rx_valid`` and ``tx_credit`` are random
  too, and the port must ignore them (Link receive).

Every message carries a tag in header bits [63:40] (source port and a sequence
number), and each payload flit carries the tag and its own index in bits
[39:36]. The rest of every flit is random. A misrouted, interleaved or
repeated flit therefore shows as a data error at the flit where it happens.

APB master
~~~~~~~~~~

The master issues APB3 accesses and allows each access 32 ``pclk`` cycles of
wait states before the run fails. It checks that every access has at least one
wait state, that a read with PSLVERR returns 0, and the PSLVERR expected for
the address and data. An APB reset ends the master's access at once.

Scoreboard
~~~~~~~~~~

When a header is sent, the scoreboard looks up the bench's copy of the routing
table and lists the message as owed to its destination, with its rewritten
channel, or counts it as unrouted. A table entry under an APB write allows
both the old and the new entry to messages sent during the access, as the
interface note allows (Concurrent events). At each output it checks:

* that the header matches an owed message, with its channel rewritten and all
  other bits unchanged;
* that no earlier message from the same source port on the same channel is
  still owed (order);
* every payload flit against the flit sent (data, and no interleaving);
* that the rewritten channel had a transmit credit (Link transmit), with a
  credit counted in the cycle the core samples it, so a credit and a header in
  the same cycle pass;
* where a test knows how many payload flits of a message its region had room
  for, that the length field gives exactly that number, and that a message
  whose header found its region full never leaves;
* after a drain, that every owed message left.

``RX_OVERRUN``, ``RX_UNROUTED`` and ``TX_BAD_CREDIT`` of every port are read
over APB after each drain and compared with the bench's counts.

Clock stop checks
~~~~~~~~~~~~~~~~~

The bench knows how many flits each source holds for each output (sent and not
yet delivered), which is an upper bound on what sits in any buffer. It judges
``clkstop[d]`` only where these bounds decide the rule (Clock stop), and only
after the bounds and the registers have been steady for 8 cycles:

* ``clkstop[d]`` must be low when no term can be true, when
  ``CLKSTOP_EN[d]`` is clear, or when egress d is surely above its threshold;
* ``clkstop[d]`` must be high when egress k is surely above its threshold and
  port d holds at least 32 flits for it, or when port d surely holds more
  than ``ING_THRESHOLD`` flits and is between messages;
* while no egress term can be true, ``clkstop[d]`` must not stay high once
  port d has been inside its own message for 3 cycles.

Egress k counts as surely above its threshold when ``EG_THRESHOLD`` is at most
4, at least 32 flits are owed to output k and the output has sent nothing for
24 cycles. By the egress back-pressure budget of the specification
(Nahcolite-XBR specification, Budgets), a stalled egress fills to about 10 of
its 16 entries before it holds back reads, well past 4.

Runs
----

The runs are listed in the design's JSON, twelve in all, and three of them chain
a second test. They take 8 to 12 s of CPU time together on RTL, about half of
it in the workload run.

.. list-table::
   :header-rows: 1
   :widths: 16 44 22 18

   * - Run
     - What it does and checks
     - Interface of xbr_top
     - Design review
   * - ``test=workload``
     - Every link sends 8-flit messages to uniformly random outputs and spends
       each credit at once, and transmit credits return within 6 cycles.
       After a fill of 4,000 cycles it counts the flits that each port
       accepts over 160,000 cycles (Throughput window, below), prints the
       lowest as ``FIGURE min_port_throughput_pct`` and fails if any port is
       under 85%. Then it drains and checks every message. This run also gives
       the activity for power.
     - Throughput, Routing
     - DR-1, CR-3
   * - ``test=latency``
     - One 8-flit message at a time over 24 port pairs, loopback included,
       with credit present. Prints the longest first-flit latency as
       ``FIGURE first_flit_latency_cycles`` and checks that each message
       leaves on consecutive cycles. With ``EG_THRESHOLD`` at 2 it sends a
       16-flit message to an output with no credit and prints the longest
       count from the third flit's capture in the egress to ``clkstop``
       rising as ``FIGURE clkstop_latency_cycles``.
     - Latency, Clock stop
     -
   * - ``test=accept``, chained after ``test=latency``
     - Four sources at a time each send 20 messages of 8 flits, by turns to
       two outputs that no other source uses. Both outputs start without
       transmit credit, so the source's two regions fill behind its stalled
       messages, and then both outputs get credit in the same cycle. Leaving
       aside the first six messages of each source, which were booked or held
       in an egress before the release, no source may send three in a row to
       one output while at least two of its messages wait for the other. Eight
       passes cover every source, two pairings of outputs and both parities of
       the release cycle.
     - Routing
     -
   * - ``test=mixed``
     - Every table entry in use, a quarter of them invalid, plus channels at
       or above ``ROUTE_DEPTH``, lengths 0 to 15, idle cycles inside messages
       and credits for channels at or above ``ROUTE_DEPTH``. Each output
       grants one credit a channel. Then short messages on every channel of
       every output, with each credit returned 40 to 80 cycles late, so every
       counter runs dry while its next message waits. Then a
       hot spot on one output with every link spending each credit at once, a
       stalled output with back-pressure inside messages, back-to-back
       messages from two inputs to one output, and a grant of 16 credits to
       one channel, of which only 15 may be used until one more arrives. Two
       table writes with ``out_chan`` out of range must fail. Run with three
       seeds.
     - Routing, Link receive, Link transmit, Registers
     - DR-1, DR-2, DR-4, DR-7, CR-1, CR-3
   * - ``test=apb``
     - Reset value of every register and of every routing entry, ignored
       address bits [1:0], masking of unused bits, every PSLVERR case (unused
       addresses, entries at or above ``ROUTE_DEPTH`` with one in each tile
       whose index differs from a valid entry in bit 6 alone, writes to
       read-only registers, ``out_chan`` out of range, accesses during a core
       reset),
       every routing entry written and read back, counters that count and
       clear on a write, and 40 table writes and reads under traffic.
     - Registers, APB transfers, Concurrent events
     - DR-7
   * - ``test=clkstop``
     - Devices 1 and 6 exchange traffic while each returns transmit credits
       slowly and only while it runs, with device 3 also sending to device 1.
       Both egresses go above threshold, so 1 and 6 must be held running and 3
       must be stopped. Then devices 0 and 1 send long messages with idle
       cycles inside them, crossing on outputs 4 and 5, with ``ING_THRESHOLD``
       at 32. No device may be stopped inside its own message, and clearing
       their ``CLKSTOP_EN`` bits must release them. Each phase must drain.
     - Clock stop
     - DR-3, CR-2
   * - ``test=overrun``
     - A link sends three streams of messages into one region without credit
       while that output has no credit. Each stream starts at a different
       offset, so the region fills on a header in one stream and inside a
       payload in another. Each message must leave whole, shortened with its
       length field rewritten, or not at all, the first 64 flits of a stream
       must all leave, and ``RX_OVERRUN`` must count every dropped flit. Other
       ports carry traffic meanwhile.
     - Link receive (Overrun)
     - CR-5
   * - ``test=reset_core``
     - ``rst_n`` alone, at its minimum length, 48 times in random traffic from
       a random register and table state: in each of 8 ``pclk`` cycles of a
       table read and of a table write, and in each cycle of a 16-flit
       message as it is received and as it is sent. Checks ``link{p}_ready``,
       ``clkstop`` and ``tx_valid`` as ``rst_n`` falls, nothing accepted or
       returned while in reset, the access in flight ending with PSLVERR
       within 8 ``pclk`` cycles, ready within 8 cycles, fresh credits on both
       sides, a message on the first transmit credit after the rise, an
       access in the first ``pclk`` cycle after the rise, and reset values.
       Run with two seeds.
     - Resets, Link receive, Link transmit
     - DR-5
   * - ``test=reset_apb``
     - ``presetn`` alone, at its minimum length, in each of 8 ``pclk`` cycles
       of a table read and of a table write, with traffic running. Checks
       PREADY high and PSLVERR low during the reset, a read in the first
       ``pclk`` cycle after it that completes normally and returns the old or
       the new entry of a cut write, and that the core kept its registers and
       routed every message.
     - Resets, APB transfers
     - DR-6
   * - ``test=reset_both``
     - Both resets together at the longer minimum length, in each of 8
       ``pclk`` cycles of a table read and of a table write, with the checks
       of both runs above.
     - Resets
     - DR-5, DR-6
   * - ``test=fill``, chained after ``test=overrun``
     - Every port sends header-only messages on each credit into one region
       whose output holds no transmit credit for the channel, until the
       credits stop. Each output then sends one message at a time until its
       source returns a credit, and the credits that the link then holds give
       the region's free slots exactly. Without credit, the link sends a
       message three flits longer than that room, which must leave with
       exactly the payload that fitted and its length field rewritten, and
       then a 4-flit message, which must be dropped whole. ``RX_OVERRUN`` must
       read 7 on every port and every message sent on credit must leave. Each
       port fills all eight regions in turn, with a core reset after each
       pass. In the last pass every counter holds a count, and each is
       cleared alone while the other five of its tile, and after each tile
       all 24, must keep their values.
     - Link receive (Overrun), Registers
     - DR-4, CR-1, CR-5
   * - ``test=regions``, chained after ``test=clkstop``
     - With ``EG_THRESHOLD`` at 4, each device in turn sends 48 flits to each
       other output while that output holds no transmit credit, four pairs at
       a time with no source among the outputs. After 40 quiet cycles
       ``clkstop`` must be high for every source and low for every stalled
       output, whose own egress is above threshold. After the drain every
       ``clkstop`` must be low. All 56 pairs are covered.
     - Clock stop
     - DR-3

Results
-------

We ran every run through the sign-off command's bench, coverage and mutant
checks on the RTL of commit 9e3e6f2 at ``ROUTE_DEPTH`` 32, with this bench, at
the top and at the tile (``signoff run signoff/xbr_top.toml --only
lock,design,bench,coverage,mutants -j 6``, and the same for the tile). All
twelve runs passed, in 11.8 s of CPU time together in the top's build (8.3 s in
the tile's).

.. list-table::
   :header-rows: 1

   * - Check
     - Top
     - Tile (``dut.u_tile0``)
   * - mutants over all modules
     - 27 of 30 caught, 2 more proved equivalent
     - 28 of 30 caught
   * - mutants in control logic
     - 19 of 20 caught, 1 more proved equivalent
     - 19 of 20 caught, 2 more proved equivalent
   * - line coverage
     - 100% (680 of 680)
     - 100% (392 of 392)
   * - branch coverage
     - 99.3% (275 of 277)
     - 99.4% (155 of 156)

The branches not reached are the ``test_mode`` arm of the reset synchronizer
and, at the top, one ``else`` arm of the APB bridge (line 81).

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - CPU time
     - Figures
   * - ``test=workload,seed=1``
     - 165,026
     - 4.2 to 6.0 s
     - ``min_port_throughput_pct`` 91.3
   * - ``test=latency,accept``
     - 6,144
     - 0.13 to 0.16 s
     - ``first_flit_latency_cycles`` 11, ``clkstop_latency_cycles`` 3
   * - ``test=mixed``, seeds 1 to 3
     - 16,798 to 17,087
     - 0.38 to 0.81 s
     -
   * - ``test=apb,seed=1``
     - 14,896
     - 0.27 s
     -
   * - ``test=clkstop,regions,seed=1``
     - 9,061
     - 0.18 to 0.19 s
     -
   * - ``test=overrun,fill,seed=1``
     - 21,068
     - 0.42 to 0.52 s
     -
   * - ``test=reset_core``, seeds 1 and 2
     - 36,121 and 36,920
     - 0.69 to 1.20 s
     -
   * - ``test=reset_apb,seed=1``
     - 5,543
     - 0.14 to 0.20 s
     -
   * - ``test=reset_both,seed=1``
     - 12,422
     - 0.23 to 0.40 s
     -

The CPU times span the top's and the tile's builds, which ran on a shared
machine. The workload run alone takes 4.9 s when nothing else runs.

With this bench the sign-off command's gate-level check passed at the top on the
synthesized and the final netlist in ``build/top`` (``--only gatesim``), all 24
runs from three random starts and from all ones, in 118 s. The workload took
5.4 to 11.3 s a run there. The tile's gate-level check was not run with this
bench.

Throughput window
~~~~~~~~~~~~~~~~~

When every link starts at once, the VOQ regions take in more than the outputs
send, so the receive rate starts high. In seeds 1 to 3 the flits held in the
core rose to about 850 in the first 1,000 cycles and levelled out at 1,000 to
1,100 by 3,000 cycles, then moved between about 850 and 1,250 (a temporary
print every 100 cycles, not kept in the bench). The window therefore opens
4,000 cycles after the links start, and the bench prints the flits held at
that point.

The lowest of eight ports is biased low by the noise of each port's rate, and
that noise comes from the random choice of outputs. So the lowest port rises
and the seeds draw together as the window grows. Over seeds 1 to 16, with the
window opening at 4,000 cycles:

.. list-table::
   :header-rows: 1

   * - Window (cycles)
     - Lowest port, seeds 1 to 16
     - Spread
   * - 10,000
     - 87.4 to 91.8%
     - 4.4
   * - 20,000
     - 88.5 to 91.5%
     - 3.0
   * - 40,000
     - 89.8 to 91.6%
     - 1.8
   * - 80,000
     - 90.2 to 91.8%
     - 1.6
   * - 120,000
     - 90.7 to 91.8%
     - 1.0
   * - 160,000
     - 90.9 to 91.7%
     - 0.8
   * - 240,000
     - 91.2 to 91.9%
     - 0.6

The bench uses 160,000 cycles, the shortest length at which all sixteen seeds
agree within one percentage point with some margin. The figures below come
from the bench binary that the top's sign-off run built (``make bench``), on
the RTL of commit 9e3e6f2:

.. code-block:: bash

   for seed in $(seq 1 16); do
     build/signoff/bench_top/bench/obj/bench +verilator+seed+1 +test=workload \
       +seed=$seed +period_ns=8.51 | grep FIGURE
   done

.. list-table::
   :header-rows: 1

   * - Seed
     - Lowest port (%)
     - Seed
     - Lowest port (%)
   * - 1
     - 91.3
     - 9
     - 91.3
   * - 2
     - 91.5
     - 10
     - 90.9
   * - 3
     - 91.4
     - 11
     - 91.7
   * - 4
     - 91.6
     - 12
     - 91.3
   * - 5
     - 91.2
     - 13
     - 91.4
   * - 6
     - 91.4
     - 14
     - 91.6
   * - 7
     - 91.3
     - 15
     - 90.9
   * - 8
     - 91.7
     - 16
     - 91.3

No seed is under 85%. Each run takes about 165,000 cycles (164,913 to
165,061) and 4.9 s of CPU time alone, or 4.5 to 6.4 s with eight seeds running
side by side. The flits held when the window opened were 942 to 1,212.

Mutants
~~~~~~~

The tile's earlier draw left the following mutants alive. ``fill`` and
``regions`` were written for them, and each was seen to fail on its mutant and
to pass on the design:

* a clearing write to ``RX_OVERRUN[1]`` or ``RX_UNROUTED[1]`` that clears
  ``TX_BAD_CREDIT[1]`` instead (``fill``);
* a credit reserve that counts a decode-stage flit that is not there, so one
  slot of a region is never used (``fill``);
* the flits after the first dropped one of a message left out of
  ``RX_OVERRUN`` (``fill``);
* a length rewrite that also writes the upper half of the stored header
  (``fill``);
* port 0's busy flag for output 1 stuck low, so that ``clkstop[0]`` ignores a
  full egress 1 (``regions``).

At the top, ``accept`` was written for a mutant that makes input 4 count its
slots from reset instead of from the cycle in which it becomes eligible
(``xbr_matcher.sv``, line 269). Its accept pointer then moves only when an
accept happens to fall in an even cycle. With 8-flit messages every booking
of the input falls in the same phase, so in one of the two release parities the
pointer never moves. In the run that caught the mutant, input 4 sent three,
four and then five messages in a row to output 4 while seven waited for output
5, and the run failed with 12 errors. On the design no source sent two in a
row once both outputs held its messages.

The other survivors cannot be told apart at the ports. They stay listed as
survivors.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no run can see it
   * - ``xbr_route_table.sv`` line 67 (tile): bit 6 of the configuration
       index stuck at 0
     - The mutant sits in the read multiplexer of the table, not in its write
       decode, so an index of 64 or more would read entry index - 64. The
       spine answers every ``ROUTE`` access at or above ``ROUTE_DEPTH`` itself
       with PSLVERR (Interface of xbr_top, Registers) and never passes it to
       the tile, so the tile gets a request only for indices below 32. The
       ``apb`` run reads and writes such an index in every tile, and checks
       PSLVERR and the aliased entry, but cannot reach the mutant.
   * - ``xbr_ingress.sv`` line 146 (tile): input register valid left out of
       reset
     - It loads ``rx_valid`` and ``link_ready``, and ``link_ready`` is reset,
       so it clears at the first clock edge of any core reset. Until that
       edge the control registers it feeds are held in reset. Any fall of ``rst_n``
       holds the tile's logic in reset for at least four edges (two
       synchronizer and two pipeline stages).
   * - ``xbr_ingress.sv`` line 495 (tile): end announcement left out of reset
     - It loads the announcement, which needs an active read sequence, so it
       clears at the first edge of any core reset. The matcher that reads it
       is held in reset over the same edges.
   * - ``xbr_ingress.sv`` line 471 (top): read flag left out of reset
     - It loads the read strobe taken from ``go``, which is reset, so it
       clears at the first edge of any core reset. Until then the read data
       valid that it feeds is held in reset.
   * - ``xbr_matcher.sv`` line 261 (top): grant pointers left out of reset
     - A grant pointer only decides which of several inputs an output serves
       first. Interface of xbr_top leaves that order free (Concurrent
       events), and from any start value an output serves its inputs round
       robin.
   * - ``xbr_sram_2p_512x32.sv`` line 16 (top): write clock of one macro
       inverted
     - The macro then writes half a cycle early, on the falling edge, with the
       address and data that it would take at the next rising edge, since
       both come from registers on the rising edge. A slot is read at least
       two cycles after its write (Nahcolite-XBR specification, Memories), so
       every read returns the same data. Only timing analysis sees the
       change.
   * - ``xbr_reset_sync.sv`` line 22 (top): APB reset synchronizer bypassed
     - The APB side then leaves reset as ``presetn`` rises rather than two
       ``pclk`` edges later. In a zero-delay simulation this only shortens an
       access that starts right after the release, and the interface note
       asks only that such an access completes normally, which it does. The
       synchronizer guards the release against a nearby ``pclk`` edge, which
       the crossing check and timing analysis cover.

Choices where the rules leave room
----------------------------------

* A header is accepted when its channel had a credit sampled by the core in
  the same cycle or before.
* The bench cannot see when a flit is captured in the egress. It takes that
  cycle as one before the flit would reach the output port register, from the
  first-flit latency measured on the same pair of ports.
* An access that is in flight when ``rst_n`` falls may still end without
  PSLVERR if it completes within one ``pclk`` cycle of the fall, because its
  PREADY may already be registered. Later it must end with PSLVERR.
* An access that starts in the first ``pclk`` cycle after ``rst_n`` rises may
  be refused with PSLVERR, since the APB domain may still see the core in
  reset. If it completes normally, it must take effect.
* After a link has sent without credit, its credit count is not defined, so
  the overrun and fill tests reset the core before the next stream or pass.
* With the port's input register and decode stage empty, the credit rule of
  Link receive returns credits until those outstanding equal the free slots of
  the fullest region, or 8. The fill test therefore reads a region's free
  slots from the credits that an idle link holds once they stop coming.
* The throughput figure is taken on the receive side, where a full VOQ region
  holds back the whole port. The transmit side is printed beside it, but its
  ports differ by about two points from the random choice of outputs alone,
  even over the full window.
* The accept run expects a source to serve its two outputs by turns, from the
  round-robin accept pointers of the specification (Nahcolite-XBR
  specification, Units). It allows two in a row, and leaves out the first six
  messages of each source, which were already booked or in an egress when the
  credit came.

Not covered
-----------

* Scan shift and ``test_mode``, which the scan simulation covers.
* The 16-bit saturation of the event counters, which needs more events than a
  short run makes.
* Other values of ``ROUTE_DEPTH`` than the one in the package.

ECO 1: CLKSTOP_SEEN
-------------------

Release 1.2 adds ``CLKSTOP_SEEN`` (Specification, ECO 1). The bench of
release 1.1 stays in ``tb/``, and ``eco/tb.patch`` gives the patched bench
that ``signoff/xbr_top_eco1.toml`` runs on the patched RTL. It was written
from the interface note alone, by an engineer other than the author of the
RTL change.

The patched bench keeps its own model of the register. It samples ``clkstop``
every ``clk`` cycle and sets the expected bit at every high sample, except the
level held from a core reset: a bit counts only once ``clkstop`` has been seen
low after the reset. Every access to 0x018 is checked against the model, with
the outcome left free only where the note leaves it free: a stop of a cleared
bit during the clearing write, and a write cut by ``presetn``. 0x018 leaves
the PSLVERR list and 0x01C stays in it.

The sign-off allows twelve runs, and the list already had twelve, so the new
tests follow existing tests in four runs, each of which still runs its old
test first with its old seed:

.. list-table::
   :header-rows: 1

   * - Run
     - New test
     - What it checks
   * - ``+test=apb,seen_access``
     - ``seen_access``
     - 0x018 with address bits [1:0] ignored and 0x01C with PSLVERR; stops on
       every device set every bit; a write of 0 or of bits [31:8] changes
       nothing, and bits [31:8] read 0; eight rounds of random stops and
       write-1 clears of some bits; a clear while one device's stop is held
       leaves its bit set, and the bit clears once the stop has ended
   * - ``+test=clkstop,regions,seen_traffic,seen_pulse``
     - ``seen_traffic``, ``seen_pulse``
     - bits set by the egress and the ingress terms in the clock-stop run,
       read and cleared after each phase; a stop of one cycle between two
       reads, which ``STATUS`` misses and ``CLKSTOP_SEEN`` shows
   * - ``+test=reset_core,seen_reset_core``
     - ``seen_reset_core``
     - nine core resets in mid-traffic, some during a clearing write and some
       with an access during the reset; the first access in ``pclk`` cycle 0
       to 8 after ``rst_n`` rises reads 0 or gets PSLVERR, and a read 40 cycles
       later still reads 0
   * - ``+test=reset_apb,seen_reset_apb``
     - ``seen_reset_apb``
     - ``presetn`` falls in each ``pclk`` cycle of a clearing write, twice;
       a completed write has cleared its bits and a cut write all of them or
       none; every other bit and register is kept; the first access starts in
       the first ``pclk`` cycle after ``presetn`` rises

``eco/model.patch`` adds the register to the reference model, whose seven new
tests cover it (a set meeting a clear among them).

Weaknesses of the patched bench, as written:

* A set that meets a clear is judged by its result only: the bit must stay
  set under a held stop. A design in which the clear wins and the bit is set
  again at the next edge gives the same result at the ports and would pass.
* A cut write must clear all of its bits or none. That is our reading of "may
  or may not take effect".
* The bench opens the window of an access at the ``pclk`` edge that samples
  its setup phase, which assumes that the APB slave registers its inputs.
* The sign-off's draw of mutants put none in the new register or its set and
  clear logic. Two further draws with other seeds (``--seed 2`` and
  ``--seed 3``) put some in the request and the write decode, and every one
  of those was caught. The seed 2 draw caught 24 of 30 in all, under the bar,
  and its survivors lie in tile, matcher and register read logic.

ECO 2: clock-stop hold-off and core reset
-----------------------------------------

Release 1.3 holds a device running while its own egress is full, and passes
the core's reset state to the APB half through a plain synchronizer
(Specification, ECO 2). ``eco2/tb.patch`` gives the patched bench that
``signoff/xbr_top_eco2.toml`` runs on the patched RTL. It was written from the
interface note and the fault reports alone, by an engineer other than the
author of the RTL change. Three tests follow existing tests in two runs, each
of which still runs its old tests first:

.. list-table::
   :header-rows: 1

   * - Run
     - New test
     - What it checks
   * - ``+test=latency,accept,ingress_latency,clkstop_hold``
     - ``clkstop_hold``
     - at ``EG_THRESHOLD`` 16 and 12, with ``ING_THRESHOLD`` 0, one device
       loops one-flit messages through its own port; its link block holds one
       message and returns a credit only once the running device has taken it,
       and the device stops and restarts one cycle after ``clkstop``. With
       every credit withheld and 40 messages queued the device must be
       running; then 100 messages must arrive in order within 6,000 cycles
   * - same run
     - ``ingress_latency``
     - cycles from a header that takes an ingress over ``ING_THRESHOLD`` 0 to
       ``clkstop`` rising, printed as a ``latency:`` line
   * - ``+test=reset_both,reset_write``
     - ``reset_write``
     - ``rst_n`` falls 0.3, 0.6 or 10 ns before each of ``pclk`` edges 0 to 7
       of a write of 0x0C to ``EG_THRESHOLD`` and stays low for 35 ``clk``
       cycles; the write must end within 8 ``pclk`` cycles, normally only up
       to the fourth edge after the fall, and ``EG_THRESHOLD`` must read 8
       afterwards and 40 cycles later

The clock-stop judge gains one rule in each direction. Egress d counts as
surely full when at least 32 flits are owed to output d, the output has sent
nothing for 120 cycles and no link has been inside a message over those
cycles, and ``clkstop[d]`` must then be low. A stop is judged due only while 8
or fewer flits are owed to the device's own output, since otherwise its egress
could be full. The core-reset sweep of ``reset_core`` now lets an access cut
by the reset end normally up to the fourth ``pclk`` edge after the fall, as
the interface note allows.

The 6,000-cycle bound of ``clkstop_hold`` allows 60 cycles a message: one stop
ended once one more message has reached the egress (twice the 14-cycle
first-flit limit), 5 cycles to ``clkstop``, 2 of device lag and about 10 for
the credit's round trip, rounded up. The RTL takes about 8.5 cycles a message.
On release 1.2's RTL the run fails: 5 of 100 messages arrive at each threshold
and the judge reports ``clkstop[1] high with its own egress full`` (run of the
patched bench on release 1.2's copy, outside the repository, recorded in
``runs/top/eco2.rst``).

``eco2/model.patch`` gives the reference model the hold-off, with five new
tests, one of which replays the release 1.2 rule and shows it stopping a
device whose egress is full. ``eco2/murphi.patch`` adds it to the message
model (``make eco2-model``), where the release rule deadlocks at a threshold
equal to the egress depth.

Two sign-off faults in ``signoff/xbr_top_eco2.toml`` show the tests fail on
the release design: with the hold-off taken out of the patched copy the bench
fails, and with release 1.2's routed top in place of the ECO 2 top the
crossings check fails, since the core's reset then reaches
``u_core_reset_apb`` through its asynchronous clear.

Weaknesses of the patched bench, as written:

* ``reset_write`` passes on release 1.2's RTL too. A zero-delay simulation
  samples the asynchronous fall of the old ``core_up`` in every register at
  once, so it cannot show the old fault; the crossings fault above does.
* With one-flit messages the egress never holds more than 10 flits, so the
  pass at threshold 12 behaves exactly like the one at 16, and no case takes
  an egress above 12.
* The 120-cycle idle bound of the judge was measured with a probe inside the
  design, not derived from the interface, and under ordinary traffic the new
  check rarely fires.
* A normal end up to the fourth edge assumes that PREADY follows the
  acknowledge by one edge, which the interface note does not state.
* ``ingress_latency`` covers one case (``ING_THRESHOLD`` 0, one-flit
  messages, an idle core) and does not fail on a figure other than 4.
* The new tests were run with seed 1 only.
