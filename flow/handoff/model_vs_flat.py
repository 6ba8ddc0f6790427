import argparse
import fnmatch
import re
import sys

# A model may read better than flat timing by at most this much on any port. The model's output
# arcs interpolate the driver's delay over a seven-point load axis and its check arcs are scalar,
# so they take no account of the slew that the chip's driver gives. 5 ps covers both.
TOLERANCE_NS = 0.005

GROUPS = {
    "top": [
        ("link_inputs", "input", ["link*"]),
        ("link_outputs", "output", ["link*"]),
        ("clock_stop", "output", ["clkstop*"]),
        ("apb_inputs", "input", ["apb_*"]),
        ("apb_outputs", "output", ["apb_*"]),
        ("scan_inputs", "input", ["scan_in*"]),
        ("scan_outputs", "output", ["scan_out*"]),
        ("test_controls", "input", ["test_mode", "scan_en"]),
        ("resets", "input", ["rst_n", "presetn"]),
    ],
    "tile": [
        ("tile_link_inputs", "input", ["link*"]),
        ("tile_link_outputs", "output", ["link*"]),
        ("tile_test", "input", ["scan_in*", "scan_en", "test_mode"]),
        ("tile_test", "output", ["scan_out*"]),
        ("tile_reset", "input", ["core_rst_n"]),
        ("spine_to_tile", "input", ["*"]),
        ("tile_to_spine", "output", ["*"]),
    ],
}


class Unparsed(Exception):
    pass


def read_table(path):
    rows = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["name", "direction", "setup_ns", "hold_ns"]:
            raise Unparsed(f"{path}: unexpected header {header}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[1] not in ("input", "output"):
                raise Unparsed(f"{path}:{number}: unparsed line '{line.rstrip()}'")
            slacks = []
            for field in fields[2:]:
                if field == "-":
                    slacks.append(None)
                elif re.fullmatch(r"-?\d+(\.\d+)?", field):
                    slacks.append(float(field))
                else:
                    raise Unparsed(f"{path}:{number}: unparsed slack '{field}'")
            rows[fields[0]] = (fields[1], *slacks)
    if not rows:
        raise Unparsed(f"{path}: no ports")
    return rows


def group_of(level, name, direction):
    pin = re.sub(r"^u_tile\d+/", "", name) if level == "tile" else name
    for group, side, patterns in GROUPS[level]:
        if side == direction and any(fnmatch.fnmatchcase(pin, pattern) for pattern in patterns):
            return group
    return None


def figure(value):
    return "-" if value is None else f"{value:.3f}"


def compare(level, model, flat, tolerance):
    lines = []
    failures = []
    missing = sorted(set(flat) - set(model))
    extra = sorted(set(model) - set(flat))
    if missing or extra:
        failures.append(f"{len(missing)} ports only in flat timing {missing[:4]}, "
                        f"{len(extra)} only in the model {extra[:4]}")
    groups = {}
    for name in sorted(set(model) & set(flat)):
        direction = flat[name][0]
        group = group_of(level, name, direction)
        if group is None or model[name][0] != direction:
            failures.append(f"{name}: in no group, or its direction differs")
            continue
        groups.setdefault(group, []).append(name)

    lines.append(f"{'group':<18} {'ports':>5}  {'setup model':>11} {'flat':>7} {'diff':>7}  "
                 f"{'hold model':>10} {'flat':>7} {'diff':>7}  worst difference (setup, hold)")
    order = list(dict.fromkeys(group for group, _, _ in GROUPS[level]))
    for group in order:
        names = groups.get(group, [])
        cells = []
        worst_ports = []
        for index in (1, 2):
            model_worst = min((model[name][index] for name in names if model[name][index] is not None), default=None)
            flat_worst = min((flat[name][index] for name in names if flat[name][index] is not None), default=None)
            difference = None
            worst_port = "-"
            untimed = []
            for name in names:
                model_slack = model[name][index]
                flat_slack = flat[name][index]
                if flat_slack is None:
                    continue
                if model_slack is None:
                    untimed.append(name)
                    continue
                if difference is None or model_slack - flat_slack > difference:
                    difference = model_slack - flat_slack
                    worst_port = name
            side = "setup" if index == 1 else "hold"
            if untimed:
                failures.append(f"{group} {side}: {len(untimed)} ports timed flat but not through the model "
                                f"{untimed[:4]}")
            if difference is not None and difference > tolerance:
                failures.append(f"{group} {side}: {worst_port} reads {difference:.3f} ns better through the "
                                f"model than flat ({figure(model[worst_port][index])} against "
                                f"{figure(flat[worst_port][index])} ns)")
            cells += [figure(model_worst), figure(flat_worst), figure(difference)]
            worst_ports.append(worst_port)
        lines.append(f"{group:<18} {len(names):>5}  {cells[0]:>11} {cells[1]:>7} {cells[2]:>7}  "
                     f"{cells[3]:>10} {cells[4]:>7} {cells[5]:>7}  {worst_ports[0]}, {worst_ports[1]}")
    return lines, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(GROUPS), required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--model", required=True, help="slacks through the model")
    parser.add_argument("--flat", required=True, help="slacks with both levels flat")
    parser.add_argument("--out", required=True)
    parser.add_argument("--untimed", nargs="*", default=[], help="ports that the design leaves unread or tied")
    arguments = parser.parse_args()

    try:
        model = read_table(arguments.model)
        flat = read_table(arguments.flat)
    except (OSError, Unparsed) as error:
        print(f"FAIL {arguments.level} model against flat timing at {arguments.corner}: {error}")
        return 1
    for name in arguments.untimed:
        model.pop(name, None)
        flat.pop(name, None)
    lines, failures = compare(arguments.level, model, flat, TOLERANCE_NS)
    lines.append(f"diff is the largest amount by which one port reads better through the model (ns, "
                 f"{TOLERANCE_NS:.3f} allowed), {len(arguments.untimed)} unread or tied ports left out")
    for failure in failures:
        lines.append(f"FAIL {arguments.level} model at {arguments.corner}: {failure}")
    if not failures:
        lines.append(f"PASS {arguments.level} model at {arguments.corner}: no port reads better than flat timing "
                     f"by more than {TOLERANCE_NS:.3f} ns")
    with open(arguments.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
