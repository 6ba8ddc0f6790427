"""Layer density of a merged GDS against the kit's density deck."""
import argparse
import json
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# RULES OF THE KIT'S DECK
# Category names that the deck writes and keys of its rule values, for each layer's minimum and
# maximum. GatPoly and the top metals have global rules only, and LBE has a global maximum only.
WINDOW_RULES = [("Activ", "AFil.g2", "AFil_g2", "AFil.g3", "AFil_g3", "AFil_g_w")] + [
    (f"Metal{index}", f"M{index}Fil.h", "MFil_h", f"M{index}Fil.k", "MFil_k", "MFil_h_w") for index in range(1, 6)]
GLOBAL_RULES = [("Activ", "AFil.g", "AFil_g", "AFil.g1", "AFil_g1"),
                ("GatPoly", "GFil.g", "GFil_g", None, None),
                ("Metal1", "M1.j", "M1_j", "M1.k", "M1_k")] + [
    (f"Metal{index}", f"M{index}.j", "Mn_j", f"M{index}.k", "Mn_k") for index in range(2, 6)] + [
    ("TopMetal1", "TM1.c", "TM1_c", "TM1.d", "TM1_d"),
    ("TopMetal2", "TM2.c", "TM2_c", "TM2.d", "TM2_d"),
    ("LBE", None, None, "LBE.i", "LBE_i")]
# The deck also holds every metal plate wider than 35 um to a minimum share of slits.
SLIT_RULE = re.compile(r"Slt\.i_(M[1-5]|TM[12])$")
LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# Drawn, mask and filler shapes count and slits do not, as in the deck.
MATERIAL = {"Activ": ([(1, 0), (1, 20), (1, 22)], []),
            "Metal1": ([(8, 0), (8, 22)], [(8, 24)]),
            "Metal2": ([(10, 0), (10, 22)], [(10, 24)]),
            "Metal3": ([(30, 0), (30, 22)], [(30, 24)]),
            "Metal4": ([(50, 0), (50, 22)], [(50, 24)]),
            "Metal5": ([(67, 0), (67, 22)], [(67, 24)])}
PR_BOUNDARY = (189, 0)
SEAL_BOUNDARY = (39, 4)


def fail(message):
    sys.exit(f"FAIL density: {message}")


def read_markers(report):
    """Category, density (%) and place of every marker in the deck's report."""
    items = ElementTree.parse(report).getroot().find("items")
    if items is None:
        fail(f"report without an items section ({report})")
    markers = []
    for item in items:
        category = item.findtext("category", "").strip("'")
        ratio = None
        place = ""
        for value in item.iter("value"):
            text = re.sub(r"^text:\s*'?|'$", "", value.text or "")
            found = re.match(r"ratio_percent\s*:\s*(-?[0-9.]+)$", text)
            if found:
                ratio = float(found.group(1))
            found = re.match(r"(window|chip)_bbox_um\s*:\s*(.+)$", text)
            if found:
                place = found.group(2)
        if ratio is None and not SLIT_RULE.match(category):
            fail(f"unparsed marker of {category} in {report}")
        markers.append((category, ratio, place))
    return markers


def starts(low, high, size, step):
    """Window starts along one axis, as the deck places them: a step grid from the low edge and one
    more window against the high edge where the grid falls short of it."""
    if high - low < size:
        return []
    count = 1 + int((high - low - size) // step)
    positions = [low + index * step for index in range(count)]
    if high > positions[-1] + size:
        positions.append(high - size)
    return positions


def window_densities(gds, top_name, sizes):
    """Density of every window of each layer, in the chip's boundary."""
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        fail(f"no cell {top_name} in {gds}")

    def region(pairs):
        shapes = db.Region()
        for layer, datatype in pairs:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                shapes += db.Region(top.begin_shapes_rec(index))
        return shapes

    chip = region([PR_BOUNDARY])
    if chip.is_empty():
        chip = region([SEAL_BOUNDARY])
    inside_extent = chip.is_empty()
    if inside_extent:
        chip = db.Region(top.bbox())
    chip.merge()
    bounds = chip.bbox()

    densities = {}
    for layer, (drawn, slits) in MATERIAL.items():
        material = region(drawn)
        material.merge()
        if slits:
            material -= region(slits)
        if not inside_extent:
            material &= chip
        size = int(round(sizes[layer] / layout.dbu))
        step = size // 2
        windows = []
        for left in starts(bounds.left, bounds.right, size, step):
            for bottom in starts(bounds.bottom, bounds.top, size, step):
                box = db.Box(left, bottom, left + size, bottom + size)
                area = chip.area(box)
                if area > 0:
                    place = f"({box.left * layout.dbu:.3f},{box.bottom * layout.dbu:.3f}) - " \
                            f"({box.right * layout.dbu:.3f},{box.top * layout.dbu:.3f})"
                    windows.append((100.0 * material.area(box) / area, place))
        densities[layer] = windows
        del material
    return densities


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()
    args.gds = os.path.abspath(args.gds)
    args.out = os.path.abspath(args.out)

    if not os.path.isfile(args.gds) or os.path.getsize(args.gds) == 0:
        fail(f"missing input '{args.gds}'")
    drc_dir = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/drc")
    deck = os.path.join(drc_dir, "rule_decks/density.drc")
    default_values = os.path.join(drc_dir, "rule_decks/sg13g2_tech_default.json")
    tech_values = os.path.join(drc_dir, "../../python/sg13g2_pycell_lib/sg13g2_tech_mod.json")
    for path in (deck, default_values):
        if not os.path.isfile(path):
            fail(f"missing kit file '{path}'")
    os.makedirs(args.out, exist_ok=True)

    # RULE VALUES
    # The kit's runner takes the technology's values over the defaults, and so do we.
    with open(default_values) as file:
        values = json.load(file)["drc_rules"]
    if os.path.isfile(tech_values):
        with open(tech_values) as file:
            values.update(json.load(file)["drc_rules"])
    keys = {key for rule in WINDOW_RULES for key in rule[2::2] + rule[5:]}
    keys |= {key for rule in GLOBAL_RULES for key in rule[2::2]}
    missing_keys = sorted(key for key in keys if key and key not in values)
    if missing_keys:
        fail(f"the kit's rule values have no {', '.join(missing_keys)}")

    # The deck writes a marker only where a rule fails, and it takes about 15 s for each window
    # marker on the full top. For this run the global minima are raised to 100%, so that every
    # layer's global density is written, and the window minima are lowered to 0%, since a window
    # under its minimum does not fail here. Every maximum stays the kit's.
    run_values = dict(values)
    for rule in GLOBAL_RULES:
        if rule[2]:
            run_values[rule[2]] = 1.0
    for rule in WINDOW_RULES:
        run_values[rule[2]] = 0.0
    run_file = os.path.join(args.out, "run_rules.json")
    with open(run_file, "w") as file:
        json.dump({"drc_rules": run_values}, file, indent=1)

    # DECK
    # It runs beside our own window figures, which need one core.
    report = os.path.join(args.out, "density.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    log = os.path.join(args.out, "klayout.log")
    with open(log, "w") as output:
        deck_run = subprocess.Popen(["klayout", "-b", "-r", deck, "-rd", f"input={args.gds}", "-rd", f"topcell={args.top}",
                                     "-rd", f"report={report}", "-rd", f"log={os.path.join(args.out, 'deck.log')}",
                                     "-rd", f"threads={args.threads}", "-rd", f"drc_json={run_file}",
                                     "-rd", f"drc_json_default={default_values}"],
                                    stdout=output, stderr=subprocess.STDOUT)
        try:
            densities = window_densities(args.gds, args.top, {rule[0]: values[rule[5]] for rule in WINDOW_RULES})
        finally:
            status = deck_run.wait()
    if status != 0 or not os.path.isfile(report):
        fail(f"klayout ended with {status} and no report (see {log})")
    with open(log) as file:
        if f"Loaded TECH DRC rules values from {run_file}" not in file.read():
            fail(f"the deck did not read the run's rule values (see {log})")

    # VERDICT
    by_category = {}
    for category, ratio, place in read_markers(report):
        by_category.setdefault(category, []).append((ratio, place))
    figures = {layer: ["-"] * 8 for layer in LAYERS}
    over = []
    slits = []
    under = []
    missing = []
    for layer, minimum, minimum_key, maximum, maximum_key, _ in WINDOW_RULES:
        windows = densities[layer]
        low_limit = 100 * values[minimum_key]
        high_limit = 100 * values[maximum_key]
        if not windows:
            missing.append(f"no window of {layer} fits in the layout")
            continue
        lowest = min(windows)
        highest = max(windows)
        figures[layer][0:5] = [str(len(windows)), f"{lowest[0]:.2f}", f"{highest[0]:.2f}", f"{low_limit:.0f}",
                               f"{high_limit:.0f}"]
        low = [window for window in windows if window[0] < low_limit]
        if low:
            under.append(f"under minimum {layer}: {len(low)} of {len(windows)} windows below {low_limit:.0f}%, "
                         f"lowest {lowest[0]:.2f}% at {lowest[1]}")
        for ratio, place in by_category.get(maximum, []):
            over.append(f"{layer} window at {place} is {ratio:.2f}%, over {maximum} ({high_limit:.0f}%)")
        if highest[0] > high_limit and maximum not in by_category:
            over.append(f"{layer} window at {highest[1]} is {highest[0]:.2f}%, over {high_limit:.0f}%, "
                        f"which the deck did not mark")

    for layer, minimum, minimum_key, maximum, maximum_key in GLOBAL_RULES:
        if minimum:
            found = by_category.get(minimum, [])
            if len(found) != 1:
                missing.append(f"no global density of {layer} ({minimum} wrote {len(found)} markers)")
                continue
            ratio = found[0][0]
            low_limit = 100 * values[minimum_key]
            figures[layer][5:7] = [f"{ratio:.2f}", f"{low_limit:.0f}"]
            if ratio < low_limit:
                under.append(f"under minimum {layer}: global {ratio:.2f}% below {low_limit:.0f}%")
        if maximum:
            if layer in figures:
                figures[layer][7] = f"{100 * values[maximum_key]:.0f}"
            for ratio, place in by_category.get(maximum, []):
                over.append(f"{layer} global density {ratio:.2f}% is over {maximum} ({100 * values[maximum_key]:.0f}%)")

    known = {name for rule in WINDOW_RULES + GLOBAL_RULES for name in (rule[1], rule[3]) if name}
    for category in sorted(set(by_category) - known):
        if SLIT_RULE.match(category):
            slits.append(f"{len(by_category[category])} plates without enough slits ({category})")
        else:
            missing.append(f"unknown rule {category} with {len(by_category[category])} markers")

    # SUMMARY
    lines = [f"{'layer':<10} {'windows':>7} {'lowest %':>9} {'highest %':>9} {'min %':>6} {'max %':>6} "
             f"{'global %':>9} {'min %':>6} {'max %':>6}"]
    for layer in LAYERS:
        lines.append(f"{layer:<10} " + " ".join(f"{value:>{width}}" for value, width in
                                              zip(figures[layer], [7, 9, 9, 6, 6, 9, 6, 6])))
    lines += under + [f"FAIL density: {problem}" for problem in over + slits + missing]
    name = os.path.basename(args.gds)
    if over or slits or missing:
        counts = [f"{len(over)} over a maximum"] if over else []
        counts += [f"{len(slits)} slit rules broken"] if slits else []
        counts += [f"{len(missing)} figures missing or unknown"] if missing else []
        lines.append(f"FAIL density: {', '.join(counts)} on {name}")
    else:
        lines.append(f"PASS density: no window over its maximum on {name}"
                     + (f", {len(under)} figures under a minimum left to the chip's fill" if under else ""))
    with open(os.path.join(args.out, "summary.txt"), "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if over or slits or missing else 0)


if __name__ == "__main__":
    main()
