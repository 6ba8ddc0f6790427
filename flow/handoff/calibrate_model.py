import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from model_vs_flat import TOLERANCE_NS, Unparsed, read_table  # noqa: E402


# The chip's OCV on a model's arcs (chip_timing.tcl). It scales an output's clock-to-output arc,
# so a shift of the arc moves the port's setup and hold slack by these factors. A move that would
# bring one side to the tolerance stops 1 ps short of it, for the delay tables' interpolation.
EARLY = 0.95
LATE = 1.05
SHORT_NS = 0.001


# MARGINS
# {pin: (direction, setup_ns, hold_ns)} for every pin that reads better through the model than
# flat by more than the tolerance. An input's margin is that difference plus the tolerance, on
# its setup or hold values. An output has a single clock-to-output arc for both checks, because
# OpenSTA gives a second arc between the same pins the first one's delay. The arc is moved
# instead: earlier by what hold needs, or later by what setup needs plus the tolerance. Where
# setup does not allow the whole move, the arc goes halfway between the two and the residual is
# printed for the read-back to judge. A tile pin takes the largest difference of its four copies.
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
        if direction == "input":
            values = [round(value + TOLERANCE_NS, 4) if value > TOLERANCE_NS else 0.0 for value in (setup, hold)]
            if values[0] or values[1]:
                found[pin] = (direction, *values)
            continue
        if setup > TOLERANCE_NS and hold > TOLERANCE_NS:
            raise Unparsed(f"output {pin} reads better than flat for both setup ({setup:.3f} ns) and hold "
                           f"({hold:.3f} ns), so no shift of its arc corrects it")
        if hold > TOLERANCE_NS:
            earliest = (hold - TOLERANCE_NS + SHORT_NS) / EARLY
            shift = min(hold / EARLY, (TOLERANCE_NS - SHORT_NS - setup) / LATE)
            if shift < earliest:
                shift = (hold - setup) / (EARLY + LATE)
                residual = setup + LATE * shift
                print(f"{level} model calibration: output {pin} needs {earliest:.3f} ns earlier for hold, which "
                      f"setup does not allow, so it moves {shift:.3f} ns and reads {residual:.3f} ns better than "
                      f"flat for both")
            found[pin] = (direction, 0.0, -round(shift, 4))
        elif setup > TOLERANCE_NS:
            found[pin] = (direction, round((setup + TOLERANCE_NS) / LATE, 4), 0.0)
    return found


# MODEL
# Inputs get their margins on their setup and hold values. An output's clock-to-output arcs move
# by its shift, written as (setup, hold): a later arc in the first, an earlier one as a negative
# second. Its combinational arcs (from the resets) stay as they are.
def calibrate(text, found):
    edited = []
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
            shift = setup + hold
            numbers = [float(number) + shift for number in value.group(2).split(",")]
            line = value.group(1) + ",".join(f"{number:.5f}" for number in numbers) + value.group(3)
            applied.add(pin)
        edited.append(line)
    missing = sorted(set(found) - applied)
    if missing:
        raise Unparsed(f"{len(missing)} pins have no arc to take their margin {missing[:4]}")
    return "\n".join(edited)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("top", "tile"), required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--model", required=True, help="Liberty of the timing model, edited in place")
    parser.add_argument("--model-slacks", required=True, help="slacks through the model")
    parser.add_argument("--flat-slacks", required=True, help="slacks with both levels flat")
    parser.add_argument("--out", required=True, help="table of the margins added")
    parser.add_argument("--untimed", nargs="*", default=[], help="ports that the design leaves unread or tied")
    arguments = parser.parse_args()

    try:
        model = read_table(arguments.model_slacks)
        flat = read_table(arguments.flat_slacks)
        found = margins(arguments.level, model, flat, set(arguments.untimed))
        with open(arguments.model) as file:
            text = calibrate(file.read(), found)
    except (OSError, Unparsed) as error:
        print(f"FAIL {arguments.level} model calibration at {arguments.corner}: {error}")
        return 1
    with open(arguments.model, "w") as file:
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
