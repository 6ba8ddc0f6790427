import os
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HANDOFF = ROOT / "flow/handoff"
CASES = ROOT / "tests/cases/handoff"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
SLOW_CELLS = PLATFORM / "lib/sg13g2_stdcell_slow_1p08V_125C.lib"


def run(command, env=None):
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600,
                            env={**os.environ, **(env or {})})
    return result.returncode, result.stdout + result.stderr


def read_back(tmp_path, lef, chip):
    env = {"HANDOFF_CORNER": "slow", "HANDOFF_OUT": str(tmp_path),
           "HANDOFF_LEFS": f"{PLATFORM / 'lef/sg13g2_tech.lef'} {PLATFORM / 'lef/sg13g2_stdcell.lef'} {CASES / lef}",
           "HANDOFF_LIBERTY": f"{SLOW_CELLS} {CASES / 'xbr_top.lib'}",
           "HANDOFF_CHIP": str(CASES / chip), "HANDOFF_CHIP_SDC": str(CASES / "chip.sdc"),
           "HANDOFF_LINK_SDC": str(CASES / "xbr_top_func_slow.sdc")}
    return run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", str(HANDOFF / "read_back.tcl")], env)


# The small abstract leaves link0_ready out of its model, puts it inside the block, covers the
# clock root pin on TopMetal1 and TopMetal2, and carries no antenna data.
def test_read_back_fails_on_small_abstract(tmp_path):
    status, text = read_back(tmp_path, "xbr_top.lef", "chip.v")
    assert status == 1, text
    assert "FAIL 4 signal pins in the abstract, 1 without a port in the model link0_ready" in text
    assert "FAIL 1 signal pins off the edge link0_ready" in text
    assert "FAIL clk root pin closed in" in text
    assert "FAIL link_outputs: 2 ports without a timed path" in text
    assert "FAIL antenna: west-edge pins for the check, output , inputs  and" in text


# The corridor abstract leaves TopMetal2 open in a 4 um row on top of the VDD strap, so a wire of
# 2 um clears the strap by 1 um, half the spacing. Its output link0_tx_valid has 0.1 um2 of
# diffusion, below the 0.16 um2 from which the kit's rules count it.
def test_read_back_fails_on_narrow_corridor_and_small_diffusion(tmp_path):
    status, text = read_back(tmp_path, "corridor_top.lef", "corridor_chip.v")
    assert status == 1, text
    assert "FAIL clk root pin closed in: TopMetal1 over it 0 times, no TopMetal2 route of 2.00 um with 2.00 um spacing" in text
    assert "FAIL 2 TopMetal2 openings outside the root corridor and the supply bands 0.00,80.00-108.00,84.00" in text
    assert "PASS antenna: 200.0 um of Metal3 on input link0_rx_valid alone" in text
    assert ("FAIL antenna: 200.0 um of Metal3 on input link1_rx_valid (gate 0.1 um2): 1 violation without output "
            "link0_tx_valid, 1 with its diffusion of 0.1 um2") in text


# layouts.py writes a top that places tile 1 at R0 and holds an older tile layout.
def test_gds_check_fails_on_stale_tile(tmp_path):
    status, text = run(["klayout", "-zz", "-r", str(CASES / "layouts.py"), "-rd", f"out={tmp_path}"])
    assert status == 0, text
    status, text = run(["klayout", "-zz", "-r", str(HANDOFF / "check_gds.py"),
                        "-rd", f"tile_gds={tmp_path / 'xbr_tile.gds'}", "-rd", f"tile_lef={CASES / 'xbr_tile.lef'}",
                        "-rd", f"top_gds={tmp_path / 'xbr_top.gds'}", "-rd", f"top_lef={CASES / 'xbr_top.lef'}",
                        "-rd", f"out={tmp_path / 'summary.txt'}"])
    assert status == 1, text
    assert "FAIL xbr_tile placed as m0 r0 r0 r180" in text
    assert "FAIL xbr_tile in the top GDS has the shapes of the tile GDS" in text


def resolve(tmp_path, extra=None):
    small = ROOT / "tests/cases/flat_small"
    env = {"HANDOFF_LIBERTY": str(SLOW_CELLS), "HANDOFF_NETLIST": str(small / "xbr_tile.v"),
           "HANDOFF_DESIGN": "xbr_tile", "HANDOFF_SPEF": str(small / "xbr_tile.spef"),
           "HANDOFF_SDC": str(CASES / "tile_case.sdc"), "HANDOFF_OUT": str(tmp_path / "xbr_tile_func.sdc"),
           "HANDOFF_FIGURES": str(tmp_path / "figures"), **(extra or {})}
    return run(["sta", "-no_init", "-no_splash", "-exit", str(HANDOFF / "resolve_sdc.tcl")], env)


# The written SDC lost the reference pin of the output budget, so it times q from the clock pin.
def test_sdc_read_back_fails_on_lost_reference(tmp_path):
    status, text = resolve(tmp_path)
    assert status == 0, text
    status, text = resolve(tmp_path, {"HANDOFF_RESOLVED": str(CASES / "tile_resolved_bad.sdc")})
    assert status == 1, text
    assert "FAIL handoff/tile_resolved_bad.sdc read back" in text


# The same budgets, with the input delay as an expression, time the design alike but are not plain.
def test_sdc_read_back_fails_on_unplain_line(tmp_path):
    status, text = resolve(tmp_path)
    assert status == 0, text
    status, text = resolve(tmp_path, {"HANDOFF_RESOLVED": str(CASES / "tile_resolved_unplain.sdc")})
    assert status == 1, text
    assert "FAIL handoff/tile_resolved_unplain.sdc: 1 lines not plain SDC, line 6: set_input_delay [expr" in text


# Both mean insertions are 4.9 ns, so the link clock comes to 5.1 ns, against the 2.171 ns that the
# flat timing summary reports.
def test_link_clock_fails_against_flat_timing(tmp_path):
    insertion = str(CASES / "mean_insertion_ns")
    status, text = resolve(tmp_path, {"HANDOFF_INSERTION": insertion, "HANDOFF_SLOW_INSERTION": insertion,
                                      "HANDOFF_FLAT_SUMMARY": str(CASES / "flat_summary.txt")})
    assert status == 1, text
    assert "FAIL link_clk latency 5.100 ns against 2.171 ns in flat timing" in text


def test_missing_input_fails(tmp_path):
    status, text = run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", str(HANDOFF / "read_back.tcl")],
                       {"HANDOFF_CORNER": "slow", "HANDOFF_OUT": str(tmp_path), "HANDOFF_LEFS": "none.lef"})
    assert status != 0 and "missing input" in text, text
