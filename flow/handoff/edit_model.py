import argparse
import re
import sys

GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([-0-9.eE+]+)\"?\s*;")


class Unparsed(Exception):
    pass


# CELL LIMITS
# {(cell, pin): {attribute: value}} from the kit's Liberty, each pin falling back on its bus and
# then on its library's default.
def read_limits(paths):
    limits = {}
    for path in paths:
        defaults = {}
        pins = {}
        stack = []
        with open(path) as file:
            for line in file:
                text = re.sub(r'"[^"]*"', '""', line)
                match = GROUP.match(line)
                if match:
                    stack.append((match.group(1), match.group(2)))
                    text = text[text.index("{") + 1:]
                else:
                    attribute = ATTRIBUTE.match(line)
                    if attribute and attribute.group(1) in ("default_max_transition", "default_max_capacitance"):
                        defaults[attribute.group(1)[len("default_"):]] = float(attribute.group(2))
                    elif attribute and attribute.group(1) in ("max_transition", "max_capacitance"):
                        kinds = [kind for kind, _ in stack]
                        if len(stack) >= 3 and kinds[1] == "cell" and kinds[-1] in ("pin", "bus") \
                                and "timing" not in kinds:
                            pins.setdefault((stack[1][1], stack[-1][1]), {})[attribute.group(1)] = \
                                float(attribute.group(2))
                for _ in range(text.count("}") - text.count("{")):
                    if not stack:
                        raise Unparsed(f"{path}: unbalanced braces")
                    stack.pop()
                for _ in range(text.count("{") - text.count("}")):
                    stack.append(("", ""))
        cells = {cell for cell, _ in pins}
        with open(path) as file:
            cells |= set(re.findall(r"^\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", file.read(), re.M))
        for cell in cells:
            limits[cell] = (defaults, {pin: values for (owner, pin), values in pins.items() if owner == cell})
    return limits


def pin_limit(limits, cell_pin, attribute):
    cell, _, pin = cell_pin.partition("/")
    if cell not in limits:
        raise Unparsed(f"no Liberty for cell {cell}")
    defaults, pins = limits[cell]
    for name in (pin, re.sub(r"\[\d+\]$", "", pin)):
        if attribute in pins.get(name, {}):
            return pins[name][attribute]
    if attribute not in defaults:
        raise Unparsed(f"no {attribute} for {cell_pin}, and no library default")
    return defaults[attribute]


# BOUNDARY
def read_boundary(path):
    ports = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["name", "direction", "setup_margin_ns", "hold_margin_ns", "rise_spread_ns", "fall_spread_ns",
                      "cell_pins"]:
            raise Unparsed(f"{path}: unexpected header {header}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or fields[1] not in ("input", "output"):
                raise Unparsed(f"{path}:{number}: unparsed line '{line.rstrip()}'")
            ports[fields[0]] = {"direction": fields[1], "setup": float(fields[2]), "hold": float(fields[3]),
                                "rise": float(fields[4]), "fall": float(fields[5]), "pins": fields[6].split()}
    return ports


# EARLY ARCS
# A copy of an output's clock-to-output arc, less the spread between its latest and earliest
# arrival. OpenSTA times both arcs with the first one's delay, so the hand-off splits each pair
# into a late and an early view (split_model.py).
def early_arc(lines, port, figures):
    if not any(re.match(r"^\s+timing_type : (rising|falling)_edge;$", line) for line in lines):
        return []
    if max(port["rise"], port["fall"]) < 0.0005:
        return []
    copy = []
    spread = None
    for line in lines:
        group = re.match(r"^\s+(cell_rise|cell_fall|rise_transition|fall_transition)\(", line)
        if group:
            spread = {"cell_rise": port["rise"], "cell_fall": port["fall"]}.get(group.group(1))
        values = re.match(r'^(\s+values\(")([^"]+)("\);)$', line)
        if values and spread:
            numbers = [float(value) - spread for value in values.group(2).split(",")]
            line = values.group(1) + ",".join(f"{value:.5f}" for value in numbers) + values.group(3)
        copy.append(line)
    figures["early arc"].append(max(port["rise"], port["fall"]))
    return copy


# MODEL
# Adds each input's margins to its setup and hold values, and writes the limit of every pin after
# its capacitance. An input takes the lowest max_transition of the cell pins that it drives. An
# output may carry what its driver's max_capacitance leaves over after the load that the model
# already gives the pin (its capacitance, the net inside the block), and no more than the largest
# load of its delay tables.
def edit(model_text, ports, limits):
    lines = model_text.split("\n")
    largest_load = {}
    timed = set()
    for block in re.split(r'\n    (?=pin\(")', model_text)[1:]:
        if "timing()" in block:
            timed.add(re.match(r'pin\("(.+)"\)', block).group(1))
        loads = [float(value) for axis in re.findall(r'index_1\("([^"]*)"\)', block) for value in axis.split(",")]
        if loads:
            largest_load[re.match(r'pin\("(.+)"\)', block).group(1)] = max(loads)
    edited = []
    seen = set()
    pin = None
    check = None
    arc = None
    figures = {"max_transition": [], "max_capacitance": [], "setup": [], "hold": [], "early arc": [],
               "no cell pin": []}
    for line in lines:
        match = re.match(r'^    pin\("(.+)"\) \{$', line)
        if match:
            pin = match.group(1)
            check = None
            if pin not in ports and pin in timed:
                raise Unparsed(f"model pin {pin} is not in the boundary table")
            if pin not in ports:
                pin = None
            else:
                seen.add(pin)
        elif pin and re.match(r"^    \}$", line):
            pin = None
        kind = re.match(r"^\s+timing_type : (setup|hold)_(rising|falling);$", line)
        if pin and kind:
            check = kind.group(1)
        elif pin and re.match(r"^\s+timing_type : ", line):
            check = None
        value = re.match(r'^(\s+values\(")(-?[0-9.]+)("\);)$', line)
        if pin and check and value:
            margin = ports[pin][check]
            line = f"{value.group(1)}{float(value.group(2)) + margin:.5f}{value.group(3)}"
            figures[check].append(margin)
        if pin and ports[pin]["direction"] == "output" and re.match(r"^      timing\(\) \{$", line):
            arc = []
        if arc is not None:
            arc.append(line)
            if re.match(r"^      \}$", line):
                edited += arc
                edited += early_arc(arc, ports[pin], figures)
                arc = None
            continue
        edited.append(line)
        capacitance = re.match(r"^      capacitance : ([0-9.]+);$", line)
        if pin and capacitance:
            port = ports[pin]
            if not port["pins"]:
                figures["no cell pin"].append(pin)
            elif port["direction"] == "input":
                limit = min(pin_limit(limits, cell_pin, "max_transition") for cell_pin in port["pins"])
                edited.append(f"      max_transition : {limit:.4f};")
                figures["max_transition"].append(limit)
            else:
                if len(port["pins"]) != 1:
                    raise Unparsed(f"model pin {pin} has {len(port['pins'])} drivers")
                limit = pin_limit(limits, port["pins"][0], "max_capacitance") - float(capacitance.group(1))
                limit = min(limit, largest_load.get(pin, limit))
                if limit <= 0:
                    raise Unparsed(f"model pin {pin}: the driver's net inside takes all of its max_capacitance")
                edited.append(f"      max_capacitance : {limit:.4f};")
                figures["max_capacitance"].append(limit)
    supplies = set(re.findall(r'^    pg_pin\("(.+)"\) \{$', model_text, re.M))
    missing = sorted(set(ports) - seen - supplies)
    if missing:
        raise Unparsed(f"{len(missing)} ports of the boundary table have no pin in the model {missing[:4]}")
    return "\n".join(edited), figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="Liberty from write_timing_model, edited in place")
    parser.add_argument("--boundary", required=True, help="table from write_boundary")
    parser.add_argument("--liberty", nargs="+", required=True, help="the cells' Liberty at the same corner")
    arguments = parser.parse_args()

    try:
        limits = read_limits(arguments.liberty)
        ports = read_boundary(arguments.boundary)
        with open(arguments.model) as file:
            text, figures = edit(file.read(), ports, limits)
    except (OSError, ValueError, Unparsed) as error:
        print(f"edit_model: {error}")
        return 1
    with open(arguments.model, "w") as file:
        file.write(text)
    for name, unit in (("setup", "ns"), ("hold", "ns"), ("early arc", "ns"), ("max_transition", "ns"),
                       ("max_capacitance", "pF")):
        values = figures[name]
        if values:
            print(f"{name}: {len(values)} values, {min(values):.4f} to {max(values):.4f} {unit}"
                  f"{' added' if name in ('setup', 'hold') else ' less' if name == 'early arc' else ''}")
    if figures["no cell pin"]:
        print(f"no limit on {len(figures['no cell pin'])} pins that reach no cell pin: "
              f"{' '.join(figures['no cell pin'][:8])}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
