import os
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
OWN = ROOT / "signoff/own"
CASES = ROOT / "tests/cases"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
SLOW_CELLS = PLATFORM / "lib/sg13g2_stdcell_slow_1p08V_125C.lib"


def run(command, env=None):
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600,
                            env={**os.environ, **(env or {})})
    return result.returncode, result.stdout + result.stderr


def flat_env(out, **changes):
    small = CASES / "flat_small"
    env = {"OWN_CORNER": "slow", "OWN_MODE": "func", "OWN_LIBERTY": str(SLOW_CELLS),
           "OWN_TILE_NETLIST": str(small / "xbr_tile.v"), "OWN_TOP_NETLIST": str(small / "xbr_top.v"),
           "OWN_TILE_SPEF": str(small / "xbr_tile.spef"), "OWN_TOP_SPEF": str(small / "xbr_top.spef"),
           "OWN_SDC": str(small / "case.sdc"), "OWN_OUT": str(out),
           "OWN_LIMITS": f"{ROOT / 'signoff/xbr_top.limits.toml'} {ROOT / 'signoff/xbr_tile.limits.toml'}"}
    env.update(changes)
    return env


def sta(script, env):
    return run(["sta", "-no_init", "-no_splash", "-threads", "2", "-exit", str(OWN / script)], env)


def odb_from_def(tmp_path, name, lef=None):
    """Writes the case's DEF into a database, as the flow would leave it."""
    database = tmp_path / f"{Path(name).stem}.odb"
    script = tmp_path / f"{Path(name).stem}.tcl"
    lefs = [PLATFORM / "lef/sg13g2_tech.lef", PLATFORM / "lef/sg13g2_stdcell.lef"] + ([lef] if lef else [])
    script.write_text("".join(f"read_lef {path}\n" for path in lefs)
                      + f"read_def {CASES / name}\nwrite_db {database}\n")
    status, text = run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", str(script)])
    assert status == 0, text
    return database


# FLAT TIMING, INSERTION AND TAPS
# The small flat case has no clock tree, so its registers are clocked near 0 ns against the link
# blocks' 5.1 ns, and tile 3 sits behind two extra buffers.
def test_flat_timing_fails_on_link_output_hold(tmp_path):
    status, text = sta("flat_timing.tcl", flat_env(tmp_path))
    assert status == 1, text
    assert "FAIL link_output_hold func slow" in text
    assert (tmp_path / "link_output_hold.rpt").stat().st_size > 0


# With the link blocks at 5.1 ns, the case passes link input hold down to 0.061 ns of their
# insertion and link output hold up to 0.527 ns.
def test_flat_timing_fails_on_link_window(tmp_path):
    status, text = sta("flat_timing.tcl", flat_env(tmp_path))
    assert status == 1, text
    assert "FAIL link_window func slow: 0.061 to 0.527 ns does not cover 5.100 ns" in text
    assert "link_window slow: 0.061 to 0.527 ns (0.01 to 0.10 of slow 5.1 ns)" in (tmp_path / "summary.txt").read_text()


# The tile of flat_electrical has an antenna diode on the net between its flops. Under a fanout limit
# of 1, the diode does not count, so only the root port and the buffer before tile 3 are over.
def test_flat_timing_fails_on_limits_file(tmp_path):
    case = CASES / "flat_electrical"
    status, text = sta("flat_timing.tcl", flat_env(tmp_path, OWN_TILE_NETLIST=str(case / "xbr_tile.v"),
                                                  OWN_TILE_SPEF=str(case / "xbr_tile.spef"),
                                                  OWN_LIMITS=str(case / "tight.limits.toml")))
    assert status == 1, text
    assert "FAIL max_slew func slow: 31 pins over, worst 0.101 of 0.050 ns" in text
    assert "FAIL max_fanout func slow: 2 pins over, worst 7 of 1 at clk, 4 antenna diode loads aside" in text
    assert "PASS max_capacitance func slow" in text


def test_flat_timing_fails_on_liberty_capacitance(tmp_path):
    case = CASES / "flat_electrical"
    status, text = sta("flat_timing.tcl", flat_env(tmp_path, OWN_TOP_SPEF=str(case / "xbr_top_heavy.spef")))
    assert status == 1, text
    assert "FAIL max_capacitance func slow: 1 pins over, worst 0.505 of 0.300 pF at u_tile2/second/Q" in text
    assert "FAIL max_slew func slow: 2 pins over" in text


def test_flat_timing_fails_without_parasitics(tmp_path):
    status, text = sta("flat_timing.tcl", flat_env(tmp_path, OWN_TOP_SPEF=str(tmp_path / "none.spef")))
    assert status == 1 and "missing input" in text, text


def test_clock_insertion_fails_below_window(tmp_path):
    status, text = sta("clock_insertion.tcl", flat_env(tmp_path))
    assert status == 1, text
    assert "FAIL insertion min slow" in text


def test_tap_spread_fails_on_late_tile(tmp_path):
    status, text = sta("tap_spread.tcl", flat_env(tmp_path))
    assert status == 1, text
    assert "FAIL tap spread slow" in text


# LAYOUT
# The top's only delay cell drives a clock net, so it is part of the tree and no hold buffer.
def test_hold_buffers_fail_in_tile(tmp_path):
    lef = CASES / "floorplan_targets/xbr_tile.lef"
    tile = odb_from_def(tmp_path, "hold_buffers/xbr_tile.def")
    top = odb_from_def(tmp_path, "hold_buffers/xbr_top.def", lef)
    status, text = run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", str(OWN / "hold_buffers.tcl")],
                       {"OWN_TILE_DB": str(tile), "OWN_TOP_DB": str(top)})
    assert status == 1, text
    assert "FAIL hold buffers xbr_tile: 3 cells" in text
    assert "PASS hold buffers xbr_top: 0 cells" in text


def floorplan_targets(tmp_path, case):
    top = odb_from_def(tmp_path, case, CASES / "floorplan_targets/xbr_tile.lef")
    return run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", str(OWN / "floorplan_targets.tcl")],
               {"OWN_TOP_DB": str(top)})


def test_floorplan_targets_fail(tmp_path):
    status, text = floorplan_targets(tmp_path, "floorplan_targets/xbr_top.def")
    assert status == 1, text
    assert "u_tile3 is R0, expected R180" in text
    assert "channel between u_tile0 and u_tile2 is 60.00 um" in text
    assert "arm between u_tile0 and u_tile1 is 40.00 um" in text


# The case's tiles, channels and arm are good. Its west arm drops to the taps on Metal4, one stub at a
# tile clock pin reaches 8 um into the channel, and a link net has a wire on TopMetal1. The root
# pin's via, the other stubs and the east arm are as the flow draws them.
def test_floorplan_targets_fail_on_htree_layers(tmp_path):
    status, text = floorplan_targets(tmp_path, "floorplan_targets/htree_layers.def")
    assert status == 1, text
    assert "H-tree net clk_arm_west has 1 runs off Metal5 and TopMetal1, first vertical run on Metal4" in text
    assert "H-tree net clk_tap_u_tile2 has 1 runs off Metal5 and TopMetal1, first vertical run on Metal2" in text
    assert "1 signal nets besides the H-tree have wires on TopMetal1, first link0_rx_valid" in text
    assert "FAIL 3 floorplan targets missed" in text


# The case's tiles, arms and taps are good. Its root net reaches the root buffer by a Metal4 run
# and its trunk leaves the root buffer on Metal3, as the router would draw them. The split is drawn
# as the flow draws it.
def test_floorplan_targets_fail_on_trunk_layers(tmp_path):
    status, text = floorplan_targets(tmp_path, "floorplan_targets/htree_trunk.def")
    assert status == 1, text
    assert "H-tree net clk has 1 runs off Metal5 and TopMetal1, first vertical run on Metal4" in text
    assert "H-tree net clk_trunk_start has 1 runs off Metal5 and TopMetal1, first horizontal run on Metal3" in text
    assert "H-tree nets: clk clk_arm_east clk_arm_west clk_split clk_tap_u_tile0" in text
    assert "FAIL 2 floorplan targets missed" in text


# The case's root net, trunk, split, arms and taps are drawn on Metal5 and TopMetal1 only. A link
# net's Metal5 wire runs 0.56 um from the west arm's run but 0.35 um from the Metal5 landing of the
# arm's TopVia1, which is wider than the run.
def test_floorplan_targets_fail_on_htree_spacing(tmp_path):
    status, text = floorplan_targets(tmp_path, "floorplan_targets/htree_spacing.def")
    assert status == 1, text
    assert ("1 nets closer than 0.48 um to the H-tree on Metal5; nearest other net on Metal5 to the H-tree: "
            "0.350 um, link0_rx_valid to clk_arm_west") in text
    assert "runs off Metal5 and TopMetal1" not in text
    assert "FAIL 1 floorplan targets missed" in text


def test_ir_split_fails_on_sum():
    status, text = run(["python3", str(OWN / "ir_split.py"),
                        "--tile", str(CASES / "ir_split/xbr_tile_report.json"),
                        "--top", str(CASES / "ir_split/xbr_top_report.json")])
    assert status == 1, text
    assert "FAIL ir drop tile and top: 3.10%" in text


def test_ir_split_fails_on_stopped_run():
    status, text = run(["python3", str(OWN / "ir_split.py"),
                        "--tile", str(CASES / "ir_split/xbr_tile_report.json"),
                        "--top", str(CASES / "ir_split/xbr_top_report_stopped.json")])
    assert status == 1, text
    assert "the ir check did not run" in text


# Metal3 covers 90% of one 800 um window of the case and 22.5% of the whole.
def test_density_fails_over_maximum(tmp_path):
    status, text = run(["python3", str(OWN / "density.py"), "--gds", str(CASES / "density/over_metal3.gds"),
                        "--top", "density_case", "--out", str(tmp_path), "--threads", "1"])
    assert status == 1, text
    assert "FAIL density: Metal3 window at (0.000,0.000) - (800.000,800.000) is 90.01%, over M3Fil.k (75%)" in text
    assert "under minimum Metal3: 6 of 9 windows below 25%" in text
    assert "FAIL density: 1 over a maximum on over_metal3.gds" in text


# One gate with 80 um of Metal1. Without a diode the kit's deck fails it too. With the diode joined
# only through Metal2 the kit's deck passes it, and with the diode on Metal1 both pass.
@pytest.mark.parametrize("layout", ["long_wire.gds", "long_wire_metal2_diode.gds"])
def test_antenna_strict_fails_on_long_wire(tmp_path, layout):
    status, text = run(["python3", str(OWN / "antenna_strict.py"), "--gds", str(CASES / "antenna_strict" / layout),
                        "--top", "antenna_case", "--out", str(tmp_path), "--threads", "1"])
    assert status == 1, text
    assert "marker Ant.b_Metal1 in antenna_case, ratio 318.4" in text
    assert f"FAIL antenna strict: 7 markers in antenna_case on {layout}" in text


def test_antenna_strict_passes_with_diode_on_metal1(tmp_path):
    status, text = run(["python3", str(OWN / "antenna_strict.py"), "--gds",
                        str(CASES / "antenna_strict/long_wire_diode.gds"), "--top", "antenna_case",
                        "--out", str(tmp_path), "--threads", "1"])
    assert status == 0, text
    assert "PASS antenna strict: 0 markers on long_wire_diode.gds" in text


# SIMULATION
def test_four_state_fails_on_unreset_register(tmp_path):
    status, text = run(["python3", str(OWN / "four_state.py"), "--design", "designs/xbr_top.json",
                        "--override", str(CASES / "four_state/xbr_credit_aggregator.sv"), "--out", str(tmp_path)])
    assert status == 1, text
    assert "clkstop=xxxxxxxx" in text


def test_scan_shift_fails_on_broken_chain(tmp_path):
    status, text = run(["python3", str(OWN / "scan_shift.py"), "--netlist",
                        str(CASES / "scan_shift/broken_chain.v"), "--top", "chain_case", "--chains", "0", "1",
                        "--out", str(tmp_path)])
    assert status == 1, text
    assert "FAIL scan shift: chain 1" in text
    assert "FAIL scan shift: the chains hold 3 flops, the netlist 6 scan flops" in text


# MISSING INPUTS
@pytest.mark.parametrize("command", [
    ["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", str(OWN / "hold_buffers.tcl")],
    ["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", str(OWN / "floorplan_targets.tcl")],
    ["python3", str(OWN / "ir_split.py"), "--tile", "none.json", "--top", "none.json"],
    ["python3", str(OWN / "scan_shift.py"), "--netlist", "none.v", "--top", "xbr_top", "--chains", "0",
     "--out", "none"],
    ["python3", str(OWN / "density.py"), "--gds", "none.gds", "--top", "xbr_top", "--out", "none"],
    ["python3", str(OWN / "antenna_strict.py"), "--gds", "none.gds", "--top", "xbr_top", "--out", "none"],
])
def test_missing_input_fails(command):
    status, text = run(command, {"OWN_TILE_DB": "none.odb", "OWN_TOP_DB": "none.odb"})
    assert status != 0 and "missing input" in text, text
