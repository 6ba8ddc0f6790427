"""Writes the flow's run-time copy of the SRAM LEF with the macro's own metal in its gate areas."""
import argparse
import os
import re
import sys

# The flow's antenna check counts only the wires that it routes, not the metal behind an SRAM pin
# (a cumulative ratio of up to 82 on the gate inside, ANTENNAMAXAREACAR in the kit's LEF), so a
# tile wire that it passes at a ratio of 164 gives 231 in the kit's deck. The copy lowers each
# ANTENNAGATEAREA to g * (1 - CAR / limit), with the CAR and limit of the same layer, which moves
# the flow's limit on the tile wire to what the gate has left. Only those values change.
PIN = re.compile(r"^  PIN (\S+)\n.*?^  END \1\n", re.M | re.S)
GATE_AREA = re.compile(r"ANTENNAGATEAREA ([0-9.]+) LAYER (\S+) ;")
PIN_RATIO = re.compile(r"ANTENNAMAXAREACAR ([0-9.]+) LAYER (\S+) ;")
TECH_LAYER = re.compile(r"^LAYER (\S+)\s*$(.*?)^END \1\s*$", re.M | re.S)
CUMULATIVE_LIMIT = re.compile(r"ANTENNACUMAREARATIO ([0-9.]+) ;")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.tech_lef) as lef:
        tech = lef.read()
    limits = {}
    for layer, body in TECH_LAYER.findall(tech):
        limit = CUMULATIVE_LIMIT.search(body)
        if limit:
            limits[layer] = float(limit.group(1))
    with open(args.lef) as lef:
        text = lef.read()

    count = 0

    def lower_pin(pin):
        nonlocal count
        ratios = {layer: float(ratio) for ratio, layer in PIN_RATIO.findall(pin.group(0))}

        def lower(gate):
            nonlocal count
            layer = gate.group(2)
            if layer not in ratios or layer not in limits:
                sys.exit(f"sram_antenna: pin {pin.group(1)} has no ratio or limit on {layer}")
            if ratios[layer] >= limits[layer]:
                sys.exit(f"sram_antenna: pin {pin.group(1)} is at ratio {ratios[layer]} on its own")
            count += 1
            equivalent = float(gate.group(1)) * (1.0 - ratios[layer] / limits[layer])
            return f"ANTENNAGATEAREA {equivalent:.5f} LAYER {layer} ;"

        return GATE_AREA.sub(lower, pin.group(0))

    changed = PIN.sub(lower_pin, text)
    gates = len(GATE_AREA.findall(text))
    if count == 0 or count != gates:
        sys.exit(f"sram_antenna: changed {count} of {gates} gate areas in {args.lef}")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as lef:
        lef.write(changed)
    print(f"sram_antenna: {count} gate areas lowered by the macro's own ratio in {args.out}")


if __name__ == "__main__":
    main()
