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
    late = tmp_path / "xbr_top_slow_late.lib"
    early = tmp_path / "xbr_top_slow_early.lib"
    status, text = run(["python3", str(HANDOFF / "split_model.py"), "--model", str(CASES / "xbr_top.lib"),
                        "--late", str(late), "--early", str(early)])
    assert status == 0, text
    env = {"HANDOFF_CORNER": "slow", "HANDOFF_OUT": str(tmp_path),
           "HANDOFF_LEFS": f"{PLATFORM / 'lef/sg13g2_tech.lef'} {PLATFORM / 'lef/sg13g2_stdcell.lef'} {CASES / lef}",
           "HANDOFF_LIBERTY": str(SLOW_CELLS), "HANDOFF_MODEL_LATE": str(late), "HANDOFF_MODEL_EARLY": str(early),
           "HANDOFF_CHIP": str(CASES / chip), "HANDOFF_CHIP_SDC": str(CASES / "chip.sdc"),
           "HANDOFF_LINK_SDC": str(CASES / "xbr_top_func_slow.sdc"),
           "HANDOFF_FLAT_PORTS": str(CASES / "flat_ports.tsv")}
    return run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", str(HANDOFF / "read_back.tcl")], env)


# The small abstract leaves link0_ready out of its model, puts it inside the block, covers the
# clock root pin on TopMetal1 and TopMetal2, and carries no antenna data. Its model reads better
# than the flat figures at link0_rx_valid.
def test_read_back_fails_on_small_abstract(tmp_path):
    status, text = read_back(tmp_path, "xbr_top.lef", "chip.v")
    assert status == 1, text
    assert "FAIL top model at slow: link_inputs setup: link0_rx_valid reads" in text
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


# The model reads 0.311 ns better than flat timing at link0_rx_valid (setup) and 0.045 ns at
# link0_tx_valid (hold), and gives clkstop[0] no hold arc. link0_rx_data[0] is 2 ps better, inside
# the tolerance.
def test_model_against_flat_fails_where_model_reads_better(tmp_path):
    command = ["python3", str(HANDOFF / "model_vs_flat.py"), "--level", "top", "--corner", "slow",
               "--flat", str(CASES / "flat_ports_small.tsv")]
    status, text = run(command + ["--model", str(CASES / "model_ports.tsv"), "--out", str(tmp_path / "bad.txt")])
    assert status == 1, text
    assert "FAIL top model at slow: link_inputs setup: link0_rx_valid reads 0.311 ns better" in text
    assert "FAIL top model at slow: link_outputs hold: link0_tx_valid reads 0.045 ns better" in text
    assert "FAIL top model at slow: clock_stop hold: 1 ports timed flat but not through the model" in text
    assert "link0_rx_data" not in "".join(line for line in text.splitlines() if line.startswith("FAIL"))
    status, text = run(command + ["--model", str(CASES / "flat_ports_small.tsv"), "--out", str(tmp_path / "good.txt")])
    assert status == 0 and "PASS top model at slow" in text, text


# The same small tables calibrate a small model: link0_rx_valid gets 0.311 + 0.005 ns on its setup
# values in both views, and the arcs of link0_tx_valid move (0.045 + 0.005) / 0.95 ns earlier in
# the early view only. In calibrate_ports.tsv link0_rx_data[0] reads 0.040 ns better for setup, but
# the small model has no such pin, and clkstop[0] reads 0.055 ns better for hold with no
# clock-to-output arc to move.
def test_calibration_fails_where_no_arc_takes_the_margin(tmp_path):
    late = tmp_path / "xbr_top_slow_late.lib"
    early = tmp_path / "xbr_top_slow_early.lib"
    command = ["python3", str(HANDOFF / "calibrate_model.py"), "--level", "top", "--corner", "slow",
               "--late", str(late), "--early", str(early), "--flat-slacks", str(CASES / "flat_ports_small.tsv"),
               "--out", str(tmp_path / "margins.tsv")]
    for view in (late, early):
        view.write_text((CASES / "calibrate_model.lib").read_text())
    status, text = run(command + ["--model-slacks", str(CASES / "model_ports.tsv")])
    assert status == 0, text
    for view in (late, early):
        assert view.read_text().count('values("-3.18400");') == 2
    assert late.read_text().count('values("6.30000,6.40000");') == 2
    assert early.read_text().count('values("6.24740,6.34740");') == 2
    for view in (late, early):
        view.write_text((CASES / "calibrate_model.lib").read_text())
    status, text = run(command + ["--model-slacks", str(CASES / "calibrate_ports.tsv")])
    assert status == 1, text
    assert ("FAIL top model calibration at slow: pins without an arc to take their margin: "
            "1 in the late view ['link0_rx_data[0]'], 2 in the early view ['clkstop[0]', 'link0_rx_data[0]']") in text


# split_model.py gives link0_tx_valid's first clock-to-output arc to the late view and its copy
# to the early one, and stops on a copy without a related pin.
def test_split_fails_on_arc_without_related_pin(tmp_path):
    model = (CASES / "calibrate_model.lib").read_text()
    arc = model[model.index("      timing() {\n        related_pin : \"clk\";\n        timing_type : rising_edge;"):]
    arc = arc[:arc.index("\n      }\n") + len("\n      }\n")]
    copy = arc.replace("6.30000,6.40000", "6.10000,6.20000")
    command = ["python3", str(HANDOFF / "split_model.py"), "--model", str(tmp_path / "model.lib"),
               "--late", str(tmp_path / "late.lib"), "--early", str(tmp_path / "early.lib")]
    (tmp_path / "model.lib").write_text(model.replace(arc, arc + copy))
    status, text = run(command)
    assert status == 0 and "1 outputs with an early arc" in text, text
    late = (tmp_path / "late.lib").read_text()
    early = (tmp_path / "early.lib").read_text()
    assert late.startswith("library (xbr_top_slow_late) {") and early.startswith("library (xbr_top_slow_early) {")
    assert late.count("6.30000,6.40000") == 2 and "6.10000" not in late
    assert early.count("6.10000,6.20000") == 2 and "6.30000" not in early
    (tmp_path / "model.lib").write_text(model.replace(arc, arc + copy.replace('        related_pin : "clk";\n', "")))
    status, text = run(command)
    assert status == 1, text
    assert "FAIL split_model" in text and "clock-to-output arc without related_pin" in text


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


# The budgets as written, a design-wide fanout limit among them, read back as plain commands.
def test_sdc_read_back_passes_on_written_file(tmp_path):
    status, text = resolve(tmp_path)
    assert status == 0, text
    written = tmp_path / "xbr_tile_func.sdc"
    assert "set_max_fanout 8.0000 [current_design]" in written.read_text()
    status, text = resolve(tmp_path, {"HANDOFF_RESOLVED": str(written)})
    assert status == 0, text
    assert "read back, plain commands" in text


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


# The ECO top's abstract must keep the release's pins. One pin rectangle moved by 0.1 um, one pin
# dropped and an order change each fail; the same file passes.
def test_pin_comparison_fails_on_changed_pins(tmp_path):
    reference = CASES / "xbr_top.lef"
    text = reference.read_text()
    status, output = run(["python3", str(HANDOFF / "compare_pins.py"), "--reference", str(reference), "--lef", str(reference)])
    assert status == 0, output
    assert "PASS pins: " in output

    moved = tmp_path / "moved.lef"
    moved.write_text(text.replace("RECT  0 40.1 1.2 40.3 ;", "RECT  0 40.2 1.2 40.4 ;", 1))
    status, output = run(["python3", str(HANDOFF / "compare_pins.py"), "--reference", str(reference), "--lef", str(moved)])
    assert status == 1, output
    assert "FAIL pins: 1 pins changed: link0_rx_valid" in output

    start = text.index("  PIN link0_tx_valid")
    end = text.index("END link0_tx_valid") + len("END link0_tx_valid\n")
    dropped = tmp_path / "dropped.lef"
    dropped.write_text(text[:start] + text[end:])
    status, output = run(["python3", str(HANDOFF / "compare_pins.py"), "--reference", str(reference), "--lef", str(dropped)])
    assert status == 1, output
    assert "FAIL pins: 1 pins missing: link0_tx_valid" in output

    reordered = tmp_path / "reordered.lef"
    rest = text[:start] + text[end:]
    after = rest.index("END link0_ready\n") + len("END link0_ready\n")
    reordered.write_text(rest[:after] + text[start:end] + rest[after:])
    status, output = run(["python3", str(HANDOFF / "compare_pins.py"), "--reference", str(reference), "--lef", str(reordered)])
    assert status == 1, output
    assert "FAIL pins: the pins come in another order" in output
