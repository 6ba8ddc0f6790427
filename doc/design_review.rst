Design review
=============

Before design work the architecture plan was worked through case by case:
area and pin counts against the floorplan, timing budgets across boundaries
and corners, the clock and power plans, and the design's own hazards. Each row
gives a fault shown by a failing case, its severity, the fix now in the
specification, and the test or run that covers it. No requirement was eased.
The status column gives the run that covers each row as of commit 90db0fa,
except where it names the closing run (commit ed6d01c).

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 25 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - The crossbar took its select from the match register, but a flit
       reaches the crossbar four edges after its read. When output 5 passes
       from input 3 to input 0, the last four flits of input 3 are switched
       under input 0's select and lost. Waiting out the four edges at every
       handover instead costs 4 idle cycles a message, 8 / 12 = 67% at 8
       flits.
     - high
     - Every flit carries its output number, and crossbar output k takes the
       input whose valid flit is tagged k. Each input and output keeps a
       current and a next booking, and a port that holds a next booking is
       not eligible.
     - Murphi matcher pipeline model with one output handed between two
       inputs. Bench run of back-to-back messages from two inputs to one
       output. Crossbar assertion of one source per output.
     - passes: ``make model`` pipeline; bench ``mixed``; crossbar check never fired (commit 90db0fa)
   * - DR-2
     - Early release trusted the length field while reading cut-through. A
       link that pauses after the fifth flit of an 8-flit message leaves two
       flits unwritten when the end is announced, and they are read stale or
       meet the next message. Egress back-pressure after the announcement does
       the same.
     - high
     - The end is announced only once every remaining flit is in the VOQ, and
       reads never pass the write pointer. The egress stop level is derived
       from the loop. Back-pressure is handled as in CR-3.
     - Link model that leaves gaps inside messages. Assertion that reads never
       pass the write pointer. Murphi matcher pipeline model.
     - passes: ``make model`` pipeline and its early-announcement variant fails as it should; bench ``mixed``
   * - DR-3
     - Two devices stop each other. Device 1 returns transmit credits slowly,
       egress 1 crosses its threshold while port 0 holds traffic for it, and
       ``clkstop[0]`` rises. Stopped device 0 returns no credits, so egress 0
       fills and ``clkstop[1]`` rises, and neither egress drains. With
       loopback traffic one device closes the loop alone.
     - high
     - ``clkstop[d]`` is held low while egress d is above its threshold. The
       VOQs are kept safe by the ingress credits alone.
     - Murphi message model with devices that return transmit credits only
       while running, checked for deadlock. Bench run of two devices
       exchanging traffic with slow credit return.
     - passes: ``make model`` messages, and the variant without the own-egress hold deadlocks; bench ``clkstop``
   * - DR-4
     - The VOQ reserve counted outstanding credits but not the flits already
       in the port. With 9 free slots, 7 credits out and one flit each in the
       input register and decode stage, a credit is still returned, and
       unread slots are overwritten.
     - high
     - The reserve counts the outstanding credits plus the flits in the input
       register and decode stage. A flit that still finds its region full is
       dropped and counted, as in CR-5.
     - Murphi message model with the invariant that no region holds more than
       64 flits. Hot-spot bench run whose link spends each credit as it
       arrives, with an occupancy assertion.
     - passes: ``make model`` messages; bench ``mixed`` hot spot with the occupancy check
   * - DR-5
     - A core reset alone in mid-message broke link framing. Flits sent during
       reset are lost, the link block keeps its unspent credits and then gets
       8 more, and it resumes with a payload flit that is decoded as a header.
       A transmit credit in the first cycle after release is lost because the
       egress is still in reset.
     - high
     - New output ``link{p}_ready``, low while the port is in reset or not
       initialized. While it is low the port ignores flits and credits, and
       the link block zeroes its credits, discards partial messages and
       restarts at a header. Transmit credits are granted afresh after it
       rises.
     - Link models that keep their state across ``rst_n``. Core reset in each
       cycle of a 16-flit message on receive and on transmit. A credit in the
       first cycle after release.
     - passes: bench ``reset_core``, seeds 1 and 2, 48 resets each
   * - DR-6
     - An APB reset alone left a stale acknowledge. The core finishes a table
       read and raises its acknowledge after ``presetn`` has cleared the
       request. The first access after release takes that acknowledge and
       returns old data, and its own acknowledge completes the next request.
     - high
     - The core gives no acknowledge for a request that fell before it
       finished, and the APB side opens a request only while its synchronized
       acknowledge is low. The minimum length of ``presetn`` covers the
       longest core-side access plus the acknowledge synchronizer. A write cut
       by ``presetn`` may or may not take effect.
     - ``presetn`` asserted in each ``pclk`` cycle of a table read and of a
       table write, then a read in the first cycle after release, with data
       and PSLVERR checked.
     - passes: bench ``reset_apb`` and ``reset_both``
   * - DR-7
     - A table entry with ``out_chan`` 70 at depth 64 selects a credit counter
       that does not exist and aliases to channel 6, which then overruns the
       link block's buffer. A link block that grants 16 credits to a channel
       wraps its 4-bit counter to 0, and the channel never sends again.
     - medium
     - A table write with ``out_chan`` at or above ``ROUTE_DEPTH`` gets PSLVERR
       and is not written. A credit for such a channel is ignored and counted.
       Counters saturate at 15, and the interface allows at most 15 credits a
       channel.
     - Bench cases with out-of-range writes and credits at the frozen depth,
       and a grant of 16 credits.
     - passes: bench ``mixed`` and ``apb``
   * - DR-8
     - In shift mode only the reset synchronizer was bypassed. The tile's two
       reset pipeline flops sit on a chain, so a 0 shifted through them resets
       the tile mid-shift and its chains unload zeros.
     - medium
     - The ``test_mode`` bypass sits after the last reset stage in the tile
       and in the spine.
     - Scan shift simulation of every chain with a 0011 pattern. Crossings
       check in mode ``shift``.
     - passes: scan shift of all 11 chains of the final top netlist, 17,986 flops (``make own-scan-shift`` in the closing run, commit ed6d01c); crossings check of the top passes, which reads mode shift for chains only
   * - DR-9
     - A vertical arm of 300 um is too narrow. At least 528 data nets and
       about 180 control nets cross the die's center line on Metal2 and Metal4
       inside the arm, which has about 900 usable tracks, so the crossing
       alone fills about 80% of them.
     - high
     - Vertical arm about 500 um wide, where the crossing takes about 45% of
       the tracks, and a die about 3.45 mm wide.
     - Top global route with the tile abstracts and a congestion report at the
       center. Count of nets crossing the center line in the placed DEF.
     - passes: 922 nets cross the center line at placement, 49% of the arm tracks; the routed top of the closing run (commit ed6d01c) has no global-route overflow and no router violation
   * - DR-10
     - Insertion was planned at 3.6 ns, while the link blocks are clocked at
       5.1 ns and assume ours matches. Our output register launches at 3.6 ns
       and new data reaches the die edge near 4.2 ns, 0.9 ns before the link
       block's edge, so hold fails at every link input. Budgets counted from
       our own mean arrival cannot show it.
     - high
     - Every flop and SRAM clock pin lands between 4.6 and 5.1 ns at slow,
       with the added delay in a shared trunk ahead of the first split.
     - First full pass: flat timing script at slow and fast with the link
       blocks' clock as in CR-4, reporting output hold at the link ports.
       Insertion range and tap spread from the clock tree script.
     - passes in flat timing of the closing run (commit ed6d01c): every clock pin at 4.781 to 5.027 ns at slow, link output hold +0.424 ns slow and +0.130 ns fast
   * - DR-11
     - The skew budget left out the 5% derate on unshared branches. With
       3.6 ns unshared on each side the derate adds 0.36 ns, so 0.4 ns of
       nominal spread reads near 0.76 ns against 0.8 ns, and a short
       crossbar-to-egress path has -0.35 ns of hold at slow before repair.
     - medium
     - Nominal spread planned at 0.3 ns, the spine's tree branched off the
       shared trunk after the delay, and a delay cell on each short boundary
       net (about 700 cells, about 11,000 um2).
     - First full pass: flat timing script with skew at both corners, and hold
       on tile-to-spine paths at both corners.
     - passes in flat timing of the closing run (commit ed6d01c): skew 0.418 ns slow and 0.175 ns fast with the derates, register hold +0.142 ns slow and +0.044 ns fast
   * - DR-12
     - SRAM input hold was budgeted at 0.4 to 1.0 ns. The slow Liberty gives
       1.02 to 1.09 ns on DIN and 0.89 to 1.02 ns on ADDR at the expected
       slews (table maximum 1.38 ns), which one delay cell does not cover.
     - low
     - Budget of 0.9 to 1.1 ns and two delay cells a pin, about 28,000 um2
       (about 1.3% of cell area).
     - Tile hold into the SRAM pins at both corners after repair. Hold-buffer
       area script.
     - passes in the tile's sign-off in the closing run (commit ed6d01c): hold +0.044 ns fast, +0.142 ns slow; hold buffers 1.95% of cell area

A second reading of the fixed plan gave five more cases, each found by working
the case through the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 25 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - CR-1
     - A fixed reserve of 10 slots deadlocks a port mid-message. Ports 0 and 4
       are each inside a message, booked cut-through on outputs 2 and 6, and
       both links have spent their credits. Port 0 holds 55 flits for output
       6, which port 4's message holds, and port 4 holds 55 flits for output
       2, which port 0's message holds. With only 9 free slots in a region
       neither port returns a credit, so neither message ends and neither
       output is released.
     - high
     - The reserve is counted. A port has at most 8 credits outstanding and
       returns one more only while every region's free slots exceed the
       outstanding credits plus the flits in its input register and decode
       stage. With nothing outstanding one free slot in every region is
       enough.
     - Murphi message model with two ports holding outputs for each other,
       checked for deadlock. Hot-spot bench run with long messages.
     - passes: ``make model`` messages; the fixed-reserve variant deadlocks as it should
   * - CR-2
     - Clock stop can freeze a device mid-message for good. With
       ``ING_THRESHOLD`` at 32, devices 0 and 1 each send a long message,
       booked cut-through on outputs 4 and 5. Port 0 holds 40 flits for output
       5 behind port 1's message, and port 1 holds 40 flits for output 4
       behind port 0's message. Both ingress terms raise ``clkstop``
       mid-message, neither device can send the rest of its message, and
       neither backlog drains.
     - high
     - The ingress term of ``clkstop[d]`` is suppressed while port d is inside
       a received message (header seen, last flit not yet). The egress terms
       are unchanged. They release as egress k drains, because device k is
       never stopped while egress k is above its threshold.
     - Murphi message model with clock stop, checked for deadlock. Bench run
       with a low ingress threshold and long messages crossing between two
       devices.
     - passes: ``make model`` messages, and the variant without suppression deadlocks; bench ``clkstop``
   * - CR-3
     - Back-pressure on one output makes two messages collide on another.
       Input 2 is reading for output 5 and holds the next booking of output 3,
       which input 6 is reading. Egress 3 applies back-pressure, and stalling
       every input booked on output 3 stops input 2's reads for output 5. The
       handover of output 5 to its next input does not see that stall, so the
       next input starts sending flits tagged 5 while input 2 still has some
       to send, and both reach crossbar output 5 in one cycle.
     - high
     - Back-pressure on output k stops reads only for the input that is
       reading for k. The spine times the handover of k from a countdown of
       the current message's remaining reads, announced by the tile once the
       whole message is buffered and counted on the spine's own read strobes,
       so stalls and starts act at the same stage.
     - Murphi matcher pipeline model with back-pressure on an output while an
       input holds its next booking. Crossbar assertion of one source per
       output. Saturated bench run with egress back-pressure.
     - passes: ``make model`` pipeline, and the variant that ignores strobes in flight fails; bench ``mixed``
   * - CR-4
     - A fixed 5.1 ns latency for the link blocks' virtual clock hides link
       input hold misses at the fast corner. There our insertion and that of
       the link blocks are both much shorter, but the fixed value makes the
       link block launch long after our capture edge, so every hold check on
       a link input passes whatever its path.
     - high
     - The virtual clock gets the link blocks' insertion at each corner, which
       matches ours, with early and late values 5% either side.
     - First full pass: flat timing script, with hold on the link ports at
       both corners.
     - passes in flat timing of the closing run (commit ed6d01c): link output hold +0.424 ns slow and +0.130 ns fast, link input hold +0.633 ns and +0.217 ns; the flow asks for 0.35 ns more hold at the link outputs to get there
   * - CR-5
     - Dropping a single overrun flit breaks message framing. A link block
       sends without credit, and payload flit 3 of a 9-flit message finds its
       region full and is dropped. Flits 4 to 8 find room after later reads
       and are stored, so the message is one flit short of its length field.
       Its last read takes the next message's header, and every later
       message of that VOQ is out of frame.
     - medium
     - If the header overruns, the whole message is dropped. If a payload flit
       overruns, it and the rest of the message are dropped, and the stored
       part leaves as a shorter message with its header length rewritten. The
       header cannot have been read, because a full region holds at least 48
       flits ahead of it. ``RX_OVERRUN`` counts every dropped flit.
     - Murphi message model with overrun. Bench run with a link block that
       sends without credit, with the scoreboard checking the shortened
       messages and ``RX_OVERRUN``.
     - passes: bench ``overrun``

One further case was worked through and found not to occur. Two ports, each
inside a message booked cut-through on the other's output, would deadlock if
each held a full region for that output, since a full region stops the
credits. With the dynamic reserve a region can fill only with flits of the
message the link is sending into it: the credits outstanding never exceed the
free slots of any region, and while a message is in progress every other
region only drains, so each keeps at least one free slot and credits keep
returning. The message model, with two regions a port, finds no deadlock
(``make model``, run ``messages``).

Release 1.1 findings
--------------------

A read of the release 1.0 hand-off as the chip team will use it found the
cases below. Each status names the release 1.1 run (``runs/signoff_1_1.rst``)
unless it says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 25 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - HR-1
     - Sign-off fed every top strap along its whole length. The chip can meet
       the TopMetal2 straps only at the die edge, and fed there the 2.2 um
       straps dropped 2.60% at the top alone, over its 1.5% share.
     - high
     - The chip feeds both ends of every strap (Integration notes, Power).
       The straps are 10 um wide, derived from the current; each level's
       sign-off is fed where the chip and the top will feed it.
     - ``signoff/xbr_top.power.toml`` and ``xbr_tile.power.toml``;
       ``make own-ir-split``
     - fixed: top 0.270%, tile 0.045%, both 0.31% fed so (the 2.2 um straps gave 2.60% at the top)
   * - HR-2
     - The top's models omitted the 5% derates, so a chip's STA read them up
       to 0.31 ns better than flat timing; the tile's models read up to
       0.29 ns better in place. Model pins had no slew or load limits.
     - high
     - The read-back applies the chip's OCV and compares every port with
       flat timing; the hand-off models carry the derates' cost and the
       measured difference as margin, in a late view for setup and an early
       view for hold; pins carry max_transition and max_capacitance.
     - ``make handoff`` (read-back ``model_vs_flat.txt`` at slow, typical
       and fast)
     - fixed: the models are given as late and early views, calibrated apart, and no port or tile pin reads better than flat timing by more than 5 ps at slow, typical or fast (fourth attempt, ``runs/top/timing_models.rst``); the top's sign-off still reads the tile's one build view a corner, up to 0.314 ns better than flat timing across the tile boundary
   * - HR-3
     - The budgets in the hand-off sourced a script of the sign-off
       installation and read environment variables, and the top's SDC timed
       the link ports against our own mean arrival, which cannot show a hold
       miss against the link blocks' clock.
     - medium
     - Every hand-off SDC ships as plain commands and is read back; the
       top's functional SDC ships per corner with ``link_clk``. The flow asks
       0.70 ns of extra hold at the link outputs, inside the tiles, so that
       every link port passes for a link tree of 0.43 to 0.50 of the slow
       5.1 ns at fast.
     - ``make handoff`` (``read_back/sdc.txt``); ``make own-flat-timing``
       (``link_window``)
     - fixed: every SDC read back in plain commands; link window at fast 1.844 to 2.575 ns, link output hold +0.408 ns at fast
   * - HR-4
     - The abstract obstructed on TopMetal2 only the straps, so a chip router
       could run signals between them over the H-tree, and the corridor to
       the root pin was checked with a 1.64 um wire and no spacing.
     - medium
     - TopMetal2 is obstructed over the whole block but the straps, their
       bands to the edge and one corridor, checked with the technology LEF's
       2.0 um width and spacing. Abstract pins carry antenna areas.
     - ``make handoff``; bad case ``tests/cases/handoff/corridor_top.lef``
     - fixed: abstract, corridor and antenna cases pass in the release run's read-back
   * - HR-5
     - Metal density was never checked, so a window over a maximum could
       reach the chip, which can add fill but not remove metal.
     - medium
     - ``make own-density`` runs the kit's density rules on the merged GDS
       and fails on a window over a maximum; windows under a minimum are
       listed for the chip's fill (Integration notes).
     - ``make own-density``; bad case ``tests/cases/density/over_metal3.gds``
     - fixed: no window over a maximum; 12 figures under a minimum listed for the chip
   * - HR-6
     - The tile's Metal5 straps never joined the Metal1 rails, so the tile's
       grid was not the rails, straps and stripes of the specification.
     - low
     - Each strap lies over a rail of its net, joined by Via1 to Via4 stacks
       every 18.9 um; other rails keep their direct stacks.
     - tile sign-off (grid, ir, drc, lvs); ``runs/tile/14_rail_straps.rst``
     - fixed: tile IR 0.045%, grid, DRC and LVS pass; rails under no strap keep their stacks
   * - HR-7
     - The root net, the trunk and the split were routed by the router, and
       no wire of the clock distribution had more than the default spacing,
       although no tool here analyses crosstalk.
     - medium
     - The H-tree script draws every net from the root pin to the tile pins
       on Metal5 and TopMetal1 under a rule of double width and spacing, with
       the trunk folded into two rows and routing obstructions round every
       drawn Metal5 shape until detailed routing ends. After antenna repair
       the flow resizes drivers past their capacitance margin.
     - ``make own-floorplan-targets``; bad cases
       ``tests/cases/floorplan_targets/htree_trunk.def`` and
       ``htree_spacing.def``; ``runs/top/clock_wiring.rst``
     - fixed: 16 of 16 clock nets drawn from the root pin, nearest other Metal5 0.540 um (0.220 um in 1.0), tap spread 0.1 / 0.1 ps, insertion 4.612 to 4.875 ns; top sign-off +0.118 / +0.108 ns (fourth attempt; the first release run of the drawn trunk stopped at global routing, the second trial failed capacitance at 316.1 of 300 fF, the third did not finish routing)
   * - HR-8
     - The release 1.0 closing run was moved forward twice while it ran, and
       two own checks were fixed and rerun after it.
     - medium
     - One ``make signoff`` from a clean checkout of the release commit with
       an empty build folder, not moved, stopped or partly rerun.
     - ``runs/signoff_1_1.rst``
     - done: the release run of commit 7af2333 gives SIGNOFF PASS at both levels, passes every own check and reads the hand-off back at every corner. Earlier runs: ffd8093 passed as well with the router's root wiring (HR-7 open), 87fe2d1 failed the hand-off read-back on the models (HR-2), 9febafe the top's hold by 0.020 ns (HR-9) and the strict antenna deck (HR-10)
   * - HR-9
     - A release run of commit 9febafe missed the top's hold by 0.020 ns at fast from
       ``scan_in[8]`` to a matcher flop, after the flow's repair at global
       route had passed it with its 0.1 ns margin.
     - high
     - A delay-cell ECO on the routed top was tried and could not be routed,
       since the installed router reads routed wires back wrongly. The flow
       asks the scan and APB inputs 0.2 ns more hold in its own constraints.
     - top sign-off (slack); ``runs/top/eco_hold.rst``
     - fixed: top hold +0.093 ns at fast
   * - HR-10
     - The strict antenna deck marked a gate inside a tile SRAM at a ratio of
       219.4: tie sharing had joined three SRAM pins on Metal2, and the flow's
       check counts no metal inside the macro.
     - medium
     - No shared tie cell on SRAM pins; the tile's flow reads a copy of the
       SRAM LEF whose gate areas allow for the macro's own metal.
     - ``make own-antenna-strict``; ``runs/tile/15_sram_antenna.rst``
     - fixed: 0 markers

Review of ECO 1 (release 1.2)
-----------------------------

ECO 1 adds ``CLKSTOP_SEEN`` to the routed release 1.1 top (Specification,
ECO 1). The plan of the change was read against the frozen register block and
clock-stop aggregator, the interface note and the flow scripts and records of
the routed top, with faults sought in operation, at resets and mode changes
and against the budgets. The function held: no bit is set after a core reset,
since the request is 0 then, and reads, PSLVERR, a set and a clear in one
cycle, the clock crossing and the 3.8 ns clock-stop output path were worked
through without a fault. Each status names the release 1.2 run
(``runs/signoff_1_2.rst``), whose ECO top equals the trial's of
``runs/top/eco1.rst``, unless it says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 25 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - EC-1
     - Routing again a top whose 16 drawn clock nets were turned into
       ordinary wires and whose keep-outs were removed: the root net's wires on
       the TopMetal1 pin stop the router (``DRT-0415``), or signals come within
       0.22 um of the arms as in release 1.0, and new nets have no guides.
     - high
     - The drawn nets are made special again with their keep-outs recreated,
       an incremental global route started ahead of the change gives the new
       and rewired nets their guides, then detailed routing and the release
       step. The cause of ``DRT-1010`` was found first: only a database whose
       wires an extraction rewrote is read back wrongly, so the touched nets
       alone are routed.
     - ECO routing log; ``make own-floorplan-targets`` on the ECO top
     - fixed: the cause of ``DRT-1010`` was found (an extraction in the routing session), so only the 124 touched nets were routed again; 16 drawn nets held with 344 keep-out obstructions, router from 294 violations to none; nearest other Metal5 0.540 um
   * - EC-2
     - ``u_apb_regs`` and ``u_credit_aggregator`` were taken to be about 2 mm
       apart, so 17 new nets would be long, a tap on the ``clkstop`` D net
       would load the clock-stop path, and a cells-added goal from the gate
       count would fail.
     - medium
     - The flops and their set and clear gates stand beside the ``clkstop``
       registers, each request is tapped through one buffer, and every signal
       between the two groups has a repeater at its source. The cells-added
       goal comes from the trial placement.
     - ECO sign-off (electrical, goals); clock-stop latency in the testbench
     - fixed, with the premise corrected: the two groups lie 172 um apart in this layout, so each signal between them has one repeater; electrical passes at every corner, 81 cells added against a goal of 81, clock-stop latency 3 cycles
   * - EC-3
     - Release 1.1's earliest flop is 0.012 ns above the 4.6 ns insertion
       bound, and a new leaf buffer driven ahead of a group's balance buffer
       would land its flops near 4.46 to 4.52 ns.
     - medium
     - The new flops hang on a new leaf buffer driven from the output of the
       balance buffer of the nearest ``clkstop`` register's group, with 8
       loads, and the stage checks their insertion before routing.
     - ``flow/eco1/edit.tcl``; ``make own-clock-insertion`` on the ECO top
     - fixed: 4.704 ns before routing (placement estimate), 4.765 ns routed; earliest flop of the top still 4.613 ns
   * - EC-4
     - Stitching the new flops at the port buffer leaves the 0.70 ns of
       chain-end hold delay ahead of them, and ``scan_out`` is then driven with
       none; release 1.0 missed there by 0.071 ns with half that delay.
     - medium
     - The flops join chain 8 at its last flop's output, ahead of the delay
       cells, and the chip constraints are read back on the ECO top.
     - flat hold at fast with the chip's link clock; scan shift simulation
       through the lengthened chain
     - fixed: ``scan_out[8]`` hold at fast +1.260 ns with the chip's link clock (+0.817 ns in release 1.1); 11 chains with 17,994 flops shift
   * - EC-5
     - A clearing write in flight when ``presetn`` falls may take effect
       (Interface, Resets), while the plan said that an APB reset alone never
       changes the register, so a testbench check of "kept" fails a correct
       design.
     - low
     - The interface note says that such a clear may or may not take effect.
     - testbench: ``presetn`` in each cycle of a clearing write
     - done: ``seen_reset_apb`` drops ``presetn`` in each ``pclk`` cycle of a clearing write and accepts either outcome; the interface note states it

Review of ECO 2 (release 1.3)
-----------------------------

ECO 2 adds the hold-off by a full egress and makes the core's reset state on
``pclk`` a plain synchronizer, on the routed top of release 1.2
(Specification, ECO 2). The plan of the change was read against release 1.2's
RTL and the patched copy, the interface note, the unit notes, the stage
script and the sign-off configuration, with faults sought at every
``EG_THRESHOLD`` from 0 to 31, in every state of the APB bridge against a
core reset at any phase of ``pclk``, at power-up, in test mode and in the
layout change. The function held: no device is stopped for good, no write cut
by a core reset takes effect after it, the slave cannot hang, and every access
in flight ends within 8 ``pclk`` cycles. The faults were in what surrounds the
change. Each status names the ECO 2 run of ``runs/top/eco2.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 25 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - ED-1
     - Without a patched bench and model, the ECO top is judged by release
       1.2's: no run fills a device's own egress, so a design without the
       hold-off passes, and the core-reset sweep fails an access whose
       acknowledge reaches the APB half before the synchronized reset, which
       the interface now allows.
     - high
     - A patched bench with an own-port test at ``EG_THRESHOLD`` 16 and 12,
       the judge's rules for a full egress, a reset sweep that allows a
       normal end up to the fourth edge; the rule in the reference model; a
       sign-off fault that takes the hold-off out.
     - bench ``clkstop_hold``, ``reset_core``, ``reset_write``; sign-off
       faults
     - fixed: the patched bench passes on the ECO 2 RTL and the own-port run fails on release 1.2's (5 of 100 messages); the fault ``no_full_egress_hold_off`` fails the bench
   * - ED-2
     - The spine's reset falls a few ns after ``rst_n``, so a ``pclk`` edge
       inside that delay samples it high, and the APB half can see the reset
       at the fourth edge after ``rst_n`` falls, not the third.
     - low
     - The interface note gives the second to fourth edge.
     - interface note, Resets
     - fixed
   * - ED-3
     - After both resets together, an access in the first ``pclk`` cycle after
       ``presetn`` rises can meet the core still in reset, as seen from the
       APB half, and end with PSLVERR, while the note said it completes
       normally (release 1.2 behaved the same).
     - low
     - The note says that such an access completes with PSLVERR while the
       core is seen in reset, for up to 8 ``pclk`` cycles after ``rst_n``
       rises.
     - bench ``reset_both``, which already accepted both outcomes
     - fixed
   * - ED-4
     - At the reset threshold of 8, egress 3 full with 9 flits and not above
       threshold holds ``clkstop[3]`` low while egress 5 crosses, so the
       5-cycle latency row, stated without condition, does not hold.
     - low
     - Both latency rows are conditioned on the device's own egress being
       neither above its threshold nor full.
     - interface note, Latency; bench ``latency``
     - fixed
   * - ED-5
     - The message model cannot show the fault that ECO 2 mends: its egress
       threshold is 0 at a depth of 1 and it has no full term.
     - medium
     - The model gains the hold-off by a full egress, a variant at a threshold
       equal to the depth that must pass, and one without the hold-off that
       must deadlock.
     - ``make eco2-model``
     - fixed: ``messages_threshold_at_depth`` passes (4,540,049 states) and ``messages_no_full_hold`` deadlocks; ``messages_no_hold`` now takes out both hold-offs, since the full term alone covers the threshold term at this size
   * - ED-6
     - The specification cited a crossings listing that no record held, and
       said that the core's request synchronizer is held in reset until 2
       ``clk`` edges after ``rst_n`` rises; the spine's reset clears it, 4 or
       5 edges after.
     - low
     - The run record gives the listing, and the sentence is corrected.
     - crossings check of the ECO 2 sign-off
     - fixed: one crossing, ``u_spine_reset.stage[1]`` to ``u_core_reset_apb.stage[0]``, taken by the synchronizer entry
   * - ED-7
     - The ECO 2 configuration had no goals for cells added, moved and
       removed and nets routed again.
     - low
     - Goals from the trial of the stage.
     - sign-off goals
     - fixed
