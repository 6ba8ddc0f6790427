import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from model_vs_flat import TOLERANCE_NS, Unparsed, read_table  # noqa: E402


# The chip's OCV on a model's arcs (chip_timing.tcl). It scales an output's clock-to-output arc,
# so a shift of the arc moves the port's setup and hold slack by these factors.
EARLY = 0.95
LATE = 1.05


# MARGINS
# {pin: (direction, setup_ns, hold_ns)} for every pin that reads better through the model than
# flat by more than the tolerance, so that it then reads worse by the tolerance. An input's margin
# is that difference plus the tolerance, on its setup or hold values in both views. An output's
# clock-to-output arcs move instead, later in the late view by what setup needs and earlier in the
# early view by what hold needs, each divided by the chip's OCV on the arc. A tile pin takes the
# largest difference of its four copies.
def differences(level, model, flat, untimed):
    found = {}
    for name in sorted(set(model) & set(flat)):
        if name in untimed:
            continue
        pin = re.sub(r"^u_tile\d+/", "", name) if level == "tile" else name
        direction = flat[name][0]
        values = list(found.get(pin, (direction, None, None))[1:])
        for index in (1, 2):
            model_slack = model[name][index]
            flat_slack = flat[name][index]
            if model_slack is None or flat_slack is None:
                continue
            difference = model_slack - flat_slack
            if values[index - 1] is None or difference > values[index - 1]:
                values[index - 1] = difference
        found[pin] = (direction, *values)
    return found


def margins(level, model, flat, untimed):
    found = {}
    for pin, (direction, setup, hold) in differences(level, model, flat, untimed).items():
        setup = setup if setup is not None else -1e9
        hold = hold if hold is not None else -1e9
        values = [value + TOLERANCE_NS if value > TOLERANCE_NS else 0.0 for value in (setup, hold)]
        if direction == "output":
            values = [values[0] / LATE, -values[1] / EARLY]
        if values[0] or values[1]:
            found[pin] = (direction, *(round(value, 4) for value in values))
    return found


# VIEWS
# Inputs get their margins on their setup and hold values in both views. An output's
# clock-to-output arcs move by its later shift in the late view and by its earlier one, a negative
# second figure, in the early view. Its combinational arcs (from the resets) stay as they are.
def calibrate(text, found, side):
    edited = []
    needed = {pin for pin, (direction, setup, hold) in found.items()
              if direction == "input" or (setup if side == "late" else hold)}
    applied = set()
    pin = None
    check = None
    for line in text.split("\n"):
        match = re.match(r'^    pin\("(.+)"\) \{$', line)
        if match:
            pin = match.group(1) if match.group(1) in found else None
            check = None
            edge = False
            table = None
        elif pin and re.match(r"^    \}$", line):
            pin = None
        if pin is None:
            edited.append(line)
            continue
        direction, setup, hold = found[pin]
        kind = re.match(r"^\s+timing_type : (\w+);$", line)
        if kind:
            check = kind.group(1).split("_")[0] if kind.group(1).startswith(("setup_", "hold_")) else None
            edge = kind.group(1) in ("rising_edge", "falling_edge")
        group = re.match(r"^\s+(\w+)\(", line)
        if group and not line.strip().startswith(("values(", "index_")):
            table = group.group(1)
        value = re.match(r'^(\s+values\(")([^"]+)("\);)$', line)
        if value and direction == "input" and check:
            margin = {"setup": setup, "hold": hold}[check]
            if margin:
                line = f"{value.group(1)}{float(value.group(2)) + margin:.5f}{value.group(3)}"
                applied.add(pin)
        elif value and direction == "output" and edge and table in ("cell_rise", "cell_fall"):
            shift = setup if side == "late" else hold
            if shift:
                numbers = [float(number) + shift for number in value.group(2).split(",")]
                line = value.group(1) + ",".join(f"{number:.5f}" for number in numbers) + value.group(3)
                applied.add(pin)
        edited.append(line)
    return "\n".join(edited), sorted(needed - applied)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("top", "tile"), required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--late", required=True, help="late view of the timing model, edited in place")
    parser.add_argument("--early", required=True, help="early view of the timing model, edited in place")
    parser.add_argument("--model-slacks", required=True, help="slacks through the model")
    parser.add_argument("--flat-slacks", required=True, help="slacks with both levels flat")
    parser.add_argument("--out", required=True, help="table of the margins added")
    parser.add_argument("--untimed", nargs="*", default=[], help="ports that the design leaves unread or tied")
    arguments = parser.parse_args()

    try:
        model = read_table(arguments.model_slacks)
        flat = read_table(arguments.flat_slacks)
        found = margins(arguments.level, model, flat, set(arguments.untimed))
        texts = {}
        missing = []
        for side in ("late", "early"):
            with open(getattr(arguments, side)) as file:
                texts[side], pins = calibrate(file.read(), found, side)
            if pins:
                missing.append(f"{len(pins)} in the {side} view {pins[:4]}")
        if missing:
            raise Unparsed(f"pins without an arc to take their margin: {', '.join(missing)}")
    except (OSError, Unparsed) as error:
        print(f"FAIL {arguments.level} model calibration at {arguments.corner}: {error}")
        return 1
    for side, text in texts.items():
        with open(getattr(arguments, side), "w") as file:
            file.write(text)
    with open(arguments.out, "w") as file:
        file.write("pin\tdirection\tsetup_ns\thold_ns\n")
        for pin, (direction, setup, hold) in sorted(found.items()):
            file.write(f"{pin}\t{direction}\t{setup:.4f}\t{hold:.4f}\n")
    for direction, side, index, sign in (("input", "setup", 1, 1), ("input", "hold", 2, 1),
                                         ("output", "later", 1, 1), ("output", "earlier", 2, -1)):
        values = [sign * value[index] for value in found.values() if value[0] == direction and value[index]]
        if values:
            print(f"{arguments.level} model calibration at {arguments.corner}: {len(values)} {direction}s, "
                  f"{side} {min(values):.3f} to {max(values):.3f} ns")
    if not found:
        print(f"{arguments.level} model calibration at {arguments.corner}: no pin reads better than flat")
    return 0


if __name__ == "__main__":
    sys.exit(main())
