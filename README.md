# Nahcolite-XBR

Nahcolite-XBR is the eight-port message router core of an emulation board
interconnect chip, in IHP SG13G2 at 117.5 MHz. Each emulator FPGA reaches it
through one 64-bit credit-based link port. Four hardened port tiles
(`xbr_tile`, two ports and four 512x32 two-port SRAMs each) sit 2x2 around a
cross-shaped spine that holds the 8x8 crossbar, the request-grant-accept
matcher, clock-stop aggregation and the APB3 register block on its own clock.

<img src="runs/top/routed.png" width="360" alt="Routed top level: four tiles around the spine, with the H-tree in red">

Release 1.3 is commit 1b29767: release 1.2 with ECO 2, which mends two
faults of the spine on the routed release 1.2 top. A device whose own egress
waited for its credits could be stopped for good at an `EG_THRESHOLD` of 10
or more, and a core reset during an APB access could replay the cut write or
hang the slave (specification, ECO 2; `runs/top/eco2.rst`). The RTL,
testbench and model changes are patches in `eco2/`. The ECO 2 top gives
SIGNOFF PASS with 32 checks (33 with `--release`), every own check passes on
it, and its hand-off views are written and read back. That was done on one
build folder step by step (`runs/signoff_1_3.rst` says which commit made each
figure). A `make signoff` from a clean clone of 1b29767 then rebuilt all four
layouts byte for byte and gave SIGNOFF PASS for the tile, the release top and
both ECO tops, and passed the release top's own checks and hand-off, before
it was stopped in the ECO 1 top's own checks.

Release 1.2 is commit 47fdb47: release 1.1 with ECO 1, a clock-stop history
register (`CLKSTOP_SEEN` at 0x018) added by script to the routed release 1.1
top, with the RTL, testbench and model change as patches in `eco/`
(specification, ECO 1; `runs/top/eco1.rst`). Its `make signoff`, from a clean
checkout with an empty build folder and not moved, stopped or partly rerun,
builds release 1.1 and then the ECO top, and signs off the tile, the release
top and the ECO top (`runs/signoff_1_2.rst`). All three give SIGNOFF PASS
there and in `signoff run --release`, every own check passes on both tops,
and the hand-off views of both tops are written and read back at slow,
typical and fast; the ECO top's abstract equals release 1.1's pin for pin.
`signoff/pending`, the project's only list of open items, is empty.

Release 1.1 is commit 7af2333, signed off at both levels
(`runs/signoff_1_1.rst`). `make` still rebuilds its routed top, since the
frozen `rtl/`, `tb/` and `model/` and the scripts that build its layout are
unchanged: the release 1.2 run rebuilt it byte for byte. Release 1.0
is commit 9ac81e7 (`runs/signoff_1_0.rst`). `doc/release_notes.rst` gives
what changed.

## Targets and results

Every figure below comes from the release 1.3 record (`runs/signoff_1_3.rst`):
the tile rows from the tile's sign-off, the top rows from the sign-off of the
ECO 2 top (`signoff/xbr_top_eco2.toml`, the patched RTL and testbench), and the
flat rows from `make eco2-own-checks` on the netlists and parasitics of those
two runs. The figures of the release top and the ECO 1 top are in the release
1.2 record.

| Target | Limit | Result | Check |
|---|---|---|---|
| Throughput, uniform random 8-flit messages (bench, lowest port) | at least 85% | 91.3% | bench `workload`, both levels |
| First flit, input register to output port register | at most 14 cycles | 11 | bench `latency` |
| Egress threshold to clock stop | at most 5 cycles | 3 | bench `latency` |
| Coverage, lines and branches | at least 90% | tile 100%, 99.4%; ECO 2 top 100%, 98.9% | sign-off |
| Mutants caught, all and control | 85%, 70% | tile 28 and 19 of 30 and 20; ECO 2 top 27 and 19 | sign-off |
| Gate-level runs, synthesized and final netlists | all pass | 24 of 24 at each level | sign-off |
| Tile setup at slow, hold at fast | slack at least 0 | +0.223 ns, +0.029 ns | tile sign-off |
| Top setup at slow, hold at fast (tile by its Liberty views) | slack at least 0 | +0.088 ns, +0.108 ns | ECO 2 top sign-off |
| DRC, LVS, router violations, antennas | none | clean at both levels (tile as a signed-off block at the top) | sign-off |
| ECO 2: release 1.2 cells moved or removed, cells added, nets routed again | 0, at most 27, at most 78 | 0, 20, 66 | ECO 2 top sign-off, frozen and goals |
| ECO 2: ports, pins, pin order, outline against release 1.2 | unchanged | unchanged; abstract pins equal release 1.1's (1,239 pins) | frozen; `make eco2-handoff` |
| Tile utilization | 52% | 52.7% routed (458,553 um2 of cells and four SRAMs) | tile sign-off |
| Tile outline | at most 2,040,000 um2 | 1,449.6 x 1,406.16 um, 2,038,370 um2 | tile sign-off, goals |
| Top outline | at most 9,900,000 um2 | 3,459.84 x 2,857.68 um, 9,887,116 um2 | top sign-off, goals |
| Flat setup, func, slow | slack at least 0 | +0.088 ns | `make own-flat-timing` |
| Flat hold, func and shift, slow and fast | slack at least 0 | +0.029 ns (fast) | `make own-flat-timing` |
| Slew, capacitance and fanout, flat, every corner and mode | within limits | 0 pins over | `make own-flat-timing` |
| Link insertion window at fast, every link port passing | covers 2.193 to 2.550 ns | 1.844 to 2.575 ns (slow: 4.141 to 6.188 ns) | `make own-flat-timing` |
| Insertion, root pin to every flop and SRAM clock pin | 4.6 to 5.1 ns at slow | 4.612 to 4.875 ns | `make own-clock-insertion` |
| Skew across the flattened design, with derates | at most 0.8 ns | 0.440 ns slow, 0.199 ns fast | `make own-clock-insertion` |
| Tap arrival spread | at most 60 ps | 0.1 ps slow, 0.1 ps fast | `make own-tap-spread` |
| Hold buffers, share of cell area | under 10% | tile 3.59%, top 1.92%, flat 3.41% | `make own-hold-buffers` |
| Clock from the root pin to the tile pins drawn on Metal5 and TopMetal1, no other signal on TopMetal1 | every wire | pass, 16 nets | `make own-floorplan-targets` |
| Other Metal5 wires from the drawn clock wires | at least 0.48 um | 0.540 um | `make own-floorplan-targets` |
| Metal density, merged GDS | no window over a maximum | none over; 12 figures under a minimum, left to the chip's fill | `make own-density` |
| Antennas in the merged GDS, kit deck in its stricter form | no marker | none | `make own-antenna-strict` |
| Scan shift through all 11 chains of the final netlists | every chain shifts | 17,994 flops pass | `make own-scan-shift` |
| Static IR drop, fed at the strap ends and crossings | 1.5% each, 3% together | tile 0.04%, top 0.27%, together 0.31% | sign-off, `make own-ir-split` |

The top's sign-off is fed at both ends of each TopMetal2 strap and the tile's
where the top's straps cross its TopMetal1 stripes
(`signoff/xbr_top.power.toml`, `signoff/xbr_tile.power.toml`, written by
`signoff/power_sources.py`). The chip must feed the block so (Integration
notes, Power).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; sizes in `xbr_pkg.sv` |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference and cycle models, Murphi models |
| `flow/` | SDC by mode, ORFS configurations and hooks, floorplan scripts, the H-tree scripts, hand-off scripts |
| `signoff/` | sign-off configurations, locked limits, the project's own checks (`signoff/own/`) |
| `doc/` | specification, interface, integration notes, design review, testbench, own checks |
| `runs/` | run table, run records, layout pictures and report excerpts |
| `tests/cases/` | bad inputs that the project's own checks must reject |

## Tools

The project needs these tools on the path: `signoff` (the sign-off command,
installed on the machine; only its SIGNOFF PASS signs off), OpenROAD and
OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and, for `make
model`, the Debian package `rumur`. The IHP SG13G2 kit is used as installed in
`$PDK_ROOT`. The flow reads a run-time copy of the kit's technology LEF with
a stricter antenna model (`flow/strict_antenna.py`), and the tile's flow a
copy of the SRAM LEF whose gate areas allow for the macro's own metal
(`flow/sram_antenna.py`), both written into the build folder.

## Commands

| Command | What it does |
|---|---|
| `make test` | the landing checks (CI runs this through `.ci/run`) |
| `make model` | the Murphi models, about 15 minutes, outside CI |
| `make tile-place`, `make tile-views` | the tile through placement, or to GDS and its views |
| `make top-place`, `make top-all` | the top through placement, or to GDS with its ECO stage |
| `make own-checks` | the project's own checks on the final layouts |
| `make handoff` | the hand-off views of both levels, read back at chip level |
| `make top-image` | the top's layout picture from the merged GDS |
| `make eco1-src`, `make eco1-all` | the patched copy of RTL, testbench and model; the ECO top from the routed release top, and the patched RTL's netlist |
| `make eco1-signoff`, `make eco1-own-checks`, `make eco1-handoff` | sign-off, own checks and hand-off views of the ECO top |
| `make eco1-image` | the close-up picture of the ECO's cells |
| `make eco2-src`, `make eco2-all`, `make eco2-model` | the same for ECO 2 on the ECO 1 top, and the message model with its hold-off |
| `make eco2-signoff`, `make eco2-own-checks`, `make eco2-handoff`, `make eco2-image` | sign-off, own checks, hand-off views and close-up of the ECO 2 top |
| `make signoff` | every level to GDS, both ECO tops included, all four sign-off runs, the own checks and the hand-off views of the three tops |

`make test` runs the model tests, the four-state simulation, the own checks'
and hand-off scripts' bad inputs, `signoff run --only
lock,design,bench,coverage,mutants` on the top and on the tile, the patched
copy's model tests and `signoff run --only lock,design,bench` of each ECO
configuration, the tile
through global placement with its floorplan and scan check, `signoff run
--early` on the placed tile, top synthesis and `signoff run --early` on the
top's netlist.

Flow stages run again only when the content of their inputs changes
(`scripts/stage.sh`), starting from the database of the stage before. The
release top's last stage is a scripted ECO on the routed database
(`flow/top/eco.tcl`), whose swap list is empty for this layout. ECO 1 is a
stage of its own after it (`flow/eco1/edit.tcl`, `mk/eco.mk`), and ECO 2 one
after ECO 1 (`flow/eco2/edit.tcl`, `mk/eco2.mk`); both use
`flow/eco/common.tcl`.

## Status

RTL freeze was declared at commit 9fcad93, and `rtl/` has not changed since.
The outlines were cut once after the freeze so that the tile routes at 52%
(specification, RTL freeze). The functional changes since, ECO 1 and ECO 2,
are patches in `eco/` and `eco2/`.

Closed in release 1.3: the clock-stop hold-off by a full egress, whatever
`EG_THRESHOLD` is, and the core's reset state on `pclk` through a plain
synchronizer, made on the routed release 1.2 top with no release cell moved
or removed and its pins unchanged. The interface note now states the access
time of back-to-back accesses, the round-robin wait, the egress count, the
ingress term's latency, `STATUS` and the accesses that complete normally
across a core reset.

Closed in release 1.2: the clock-stop history register, made on the routed
release top with no release cell moved or removed and its pins unchanged,
signed off with the patched testbench and RTL. The cause of the detailed
router's `DRT-1010` on a routed top was found: an extraction in the same
session rewrites every wire in a form that the router misreads, so the stage
routes only the nets it touches (`runs/top/eco1.rst`).

Closed in release 1.1: the supply feed at the die edge with 10 um straps, the
tile's straps over its rails, the chip's OCV and pin limits in the timing
views, plain hand-off SDCs with the link clock per corner, the link
insertion window, the top abstract's TopMetal2 obstruction and antenna areas,
the density check, a committed failing layout for the strict antenna deck,
the top's hold at the scan inputs (0.2 ns more asked by the flow at the scan
and APB inputs), the antenna ratio behind the tile's SRAM pins, and timing
models given as late and early views, calibrated apart, that no port or tile
pin reads better than flat timing by more than 5 ps, and the clock drawn
from the root pin to the tile pins under a rule of double width and spacing
that the router is kept out of. The release notes give the figures before and
after.

Listed, not closed:

- release 1.3 was signed off step by step on one build folder; the
  clean-clone `make signoff` of 1b29767 was stopped in the ECO 1 top's own
  checks, so it was not run end to end and its duration is not known
  (`runs/signoff_1_3.rst`);
- the top's sign-off times the tiles through one tile view a corner, since
  `signoff run` takes one Liberty file for each corner of a macro, and that
  view reads up to 0.314 ns better than flat timing across the tile boundary
  (Integration notes, Timing models); flat timing is the figure that counts there;
- the release top's swap stage (`flow/top/eco.tcl`) still swaps only cells
  of the same outline. The ECO 1 stage shows how a change that needs routing
  is made (no extraction in the routing session), but the swap stage was not
  rewritten to use it;
- an incremental global route started in a new session loads no routes
  (`GRT-0009 rerouting 0 nets`), so it must be started ahead of the change,
  in the session that makes it;
- the ECO testbench judges a set that meets a clear by its result only, and
  reads "may or may not take effect" for a write cut by `presetn` as all of
  its bits or none; the sign-off's draw of mutants put none in the new
  register, and one further draw by hand (seed 2) caught 24 of 30, under the
  bar, with its survivors outside the new logic (Testbench, ECO 1);
- the plan put `u_apb_regs` and `u_credit_aggregator` 2 mm apart; in this
  layout they are 172 um apart, so the ECO's signals between them have one
  repeater each at the source;
- the earliest flop's insertion at slow is 0.012 ns above the 4.6 ns bound
  on the ECO 2 top and the release top (0.013 ns on the ECO 1 top), since the
  trunk's allowance for extraction was set on the router's wiring and not set
  again for the drawn trunk (`runs/top/clock_wiring.rst`);
- the top's setup fell from +0.239 ns (run of ffd8093) to +0.118 ns with the
  drawn trunk: the worst path now runs inside the spine, from a register that
  drove three rebuffers in the ffd8093 layout and now drives its 14 loads
  itself, so its clock-to-output rose from 0.467 to 0.845 ns
  (`runs/signoff_1_1.rst`); why the flow's timing repair chose so was not
  traced;
- a trunk about four delay cells longer could find no column for its
  TopMetal1 drop at the fold's west end, beside a strap pair;
- the rails under no strap keep their own via stacks to TopMetal1, since no
  Metal5 strap crosses them;
- the two halves of the `VSS` strap cut over the root pin end 8.86 um and
  18.37 um short of the die edge, so the chip must draw its joints to them
  inside the block's open TopMetal2 band (Integration notes, Power);
- two tile mutants and three top mutants survive, each argued in the
  testbench notes;
- the loop over a routed wire's path shapes stands in three scripts
  (`flow/eco/common.tcl`, `flow/top/htree_shapes.tcl`,
  `signoff/own/floorplan_targets.tcl`), and `duplicates` lists it; it also
  lists `mk/eco2.mk` against `mk/eco.mk` and the opening of
  `flow/eco2/edit.tcl` against that of `flow/eco1/edit.tcl`, since each ECO
  keeps its own targets and stage beside the frozen ones of the release
  before it;
- ECO 2 costs 0.029 ns of setup on the worst path: the new run of device 3's
  full flag lies one Metal3 track beside a net of that path
  (`runs/top/eco2.rst`); the slack stays at +0.088 ns;
- the full flags of devices 0 and 2 are tapped at the tile edge, 1.4 and
  1.6 mm from their registers, since every buffer net nearer has 8 loads;
- the ECO 2 bench's `reset_write` passes on release 1.2's RTL too, since a
  zero-delay simulation cannot show the old reset fault; the sign-off fault
  that puts release 1.2's top in place fails the crossings check instead.
  With one-flit messages the own-port test never takes an egress above 10
  flits, so its threshold-12 pass equals its threshold-16 pass; the new
  judge rule's 120-cycle idle bound was measured with a probe inside the
  design; the new tests ran with seed 1 only (Testbench, ECO 2);
- the message model's hold-off by a full egress is in the patched copy
  (`make eco2-model`), not in `make model`, which keeps release 1.1's model;
- no metal fill is inserted, and no crosstalk analysis is run.

The specification, interface, review table and run records are in `doc/` and
`runs/`.
