# Nahcolite-XBR

Nahcolite-XBR is the eight-port message router core of an emulation board
interconnect chip, in IHP SG13G2 at 117.5 MHz. Each emulator FPGA reaches it
through one 64-bit credit-based link port. Four hardened port tiles
(`xbr_tile`, two ports and four 512x32 two-port SRAMs each) sit 2x2 around a
cross-shaped spine that holds the 8x8 crossbar, the request-grant-accept
matcher, clock-stop aggregation and the APB3 register block on its own clock.

<img src="runs/top/routed.png" width="360" alt="Routed top level: four tiles around the spine">

Both levels pass the sign-off command in whole runs on the frozen RTL. The
project's own checks cover what the command does not measure. Open items are
listed in `signoff/pending` and under Status.

## Targets and results

Figures name the run that gave them. Tile rows come from the tile's whole
sign-off run (`runs/tile/12_signoff.rst`), top rows from the top's whole run
on the eighth routed layout (`runs/top/signoff.rst`), and flat rows from
`make own-checks` on the netlists and parasitics of those two runs
(`runs/top/own_checks.rst`). Both runs and the own checks were made at commit
9fcad93.

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput, uniform random 8-flit messages (bench, lowest port) | at least 85% | 89% | bench `workload`, sign-off runs of both levels |
| Throughput in the cycle model (lowest port) | at least 90% | 91.3% (seed 2), 91.7% (seed 1) | `python3 model/xbr_cycle.py`, commit 58f5504 |
| First flit, input register to output port register | at most 14 cycles | 11 | bench `latency` |
| Egress threshold to clock stop | at most 5 cycles | 3 | bench `latency` |
| Coverage, lines and branches | at least 90% | 100%, 99.3% at each level | sign-off runs |
| Mutants caught, all and control | 26 of 30, 14 of 20 | tile 28 and 19, top 26 and 19 | sign-off runs |
| Tile setup at slow, hold at fast | slack at least 0 | +0.166 ns, +0.042 ns | tile sign-off run |
| Tile DRC, LVS, router violations, antennas | none | all clean | tile sign-off run |
| Top setup at slow, hold at fast (tile by its Liberty views) | slack at least 0 | +0.080 ns, +0.020 ns | top sign-off run |
| Top DRC, LVS, router violations | none | all clean (tile as a signed-off block) | top sign-off run |
| Tile utilization | 52% | 50.9% routed | tile sign-off run |
| Flat setup, func, slow | slack at least 0 | +0.027 ns | `make own-flat-timing` |
| Flat hold, func and shift, slow and fast | slack at least 0 | +0.042 ns (fast, func) | `make own-flat-timing` |
| Link output hold against the link blocks' clock | slack at least 0 | +0.376 ns slow, +0.121 ns fast | `make own-flat-timing` |
| Insertion, root pin to every flop and SRAM clock pin | 4.6 to 5.1 ns at slow | 4.650 to 5.039 ns | `make own-clock-insertion` |
| Skew across the flattened design, with derates | at most 0.8 ns | 0.555 ns slow, 0.264 ns fast | `make own-clock-insertion` |
| Tap arrival spread | at most 60 ps | 2.5 ps slow, 1.7 ps fast | `make own-tap-spread` |
| Hold buffers, share of cell area | under 10% | tile 2.01%, top 5.79%, flat 2.40% | `make own-hold-buffers` |
| Plain channels between tiles | at most 40 um | 37.8 um | `make own-floorplan-targets` |
| Scan shift through all 11 chains of the final netlists | every chain shifts | 17,986 flops pass | `make own-scan-shift` |
| Static IR drop, tile and top | 1.5% each | 0.04% tile, 0.083% top, 0.12% together | sign-off runs, `make own-ir-split` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; sizes in `xbr_pkg.sv` |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference and cycle models, Murphi models |
| `flow/` | SDC by mode, ORFS configurations and hooks, floorplan scripts, the H-tree script |
| `signoff/` | sign-off configurations, locked limits, the project's own checks (`signoff/own/`) |
| `doc/` | specification, interface, integration notes, design review, unit notes |
| `runs/` | run table, run records, layout pictures and report excerpts |
| `tests/cases/` | bad inputs that the project's own checks must reject |

## Tools

The project needs these tools on the path: `signoff` (the sign-off command,
installed on the machine; only its SIGNOFF PASS signs off), OpenROAD and
OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and, for `make
model`, the Debian package `rumur`. The IHP SG13G2 kit is used as installed in
`$PDK_ROOT`.

## Commands

| Command | What it does |
|---|---|
| `make test` | the landing checks (CI runs this through `.ci/run`) |
| `make model` | the Murphi models, about 15 minutes, outside CI |
| `make tile-place`, `make tile-views` | the tile through placement, or to GDS and its hand-off views |
| `make top-place`, `make top-all` | the top through placement, or to GDS with its ECO stage |
| `make own-checks` | the project's own checks on the final layouts |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the own checks |

`make test` runs, in order: the model tests, the four-state simulation and the
own checks' bad inputs, `signoff run --only lock,design,bench,coverage,mutants`
on the top and on the tile, the tile through global placement with its
floorplan and scan check, `signoff run --early` on the placed tile, top
synthesis and `signoff run --early` on the top's netlist. It took 12 minutes
on a clean clone with 8 cores (commit 9fcad93).

Flow stages run again only when the content of their inputs changes
(`scripts/stage.sh`), starting from the database of the stage before. The
top's last stage is a scripted ECO on the routed database
(`flow/top/eco.tcl`).

## Status

RTL freeze was declared at commit 9fcad93, with the outlines in the
specification (tile 1,449.6 x 1,436.4 um, top 3,459.84 x 2,918.16 um). Later
RTL changes need a reason from a report, a review or a failing test.

Open or listed:

- the H-tree's arms run on Metal5 and their drops on Metal4, not on TopMetal1
  as planned, because TopMetal1 in the clock layers broke global routing and
  put signal wires there (`runs/top/routing.rst`);
- the spine's own clock tree spreads over 0.39 ns, which leaves 50 to 60 ps at
  each end of the insertion window, and the tile-to-matcher setup paths keep
  only +0.027 ns in flat timing (`runs/top/closure.rst`);
- three tile mutants and four top mutants survive, named in the sign-off
  records;
- no metal fill is inserted, and sign-off does not check density.

The specification, interface, review table and run records are in `doc/` and
`runs/`.
