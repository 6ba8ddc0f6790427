"""Compares the pins of two LEF abstracts of one macro: names and order, direction, use and shapes."""
import argparse
import re
import sys


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_macro(path):
    macro = {"pins": {}, "order": []}
    pin = None
    layer = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            if "name" in macro:
                fail(f"{path}:{number}: a second macro {words[1]}")
            macro["name"] = words[1]
        elif key in ("SIZE", "ORIGIN", "CLASS") and pin is None:
            macro[key] = " ".join(words[1:])
        elif key == "PIN":
            pin = words[1]
            macro["order"].append(pin)
            macro["pins"][pin] = {"shapes": []}
        elif pin is not None and key in ("DIRECTION", "USE", "SHAPE"):
            macro["pins"][pin][key] = " ".join(words[1:])
        elif pin is not None and key == "LAYER":
            layer = words[1]
        elif pin is not None and key in ("RECT", "POLYGON"):
            if layer is None:
                fail(f"{path}:{number}: a shape before any LAYER in pin {pin}")
            coordinates = [f"{float(value):.3f}" for value in words[1:] if re.fullmatch(r"-?[\d.]+", value)]
            macro["pins"][pin]["shapes"].append((layer, key, tuple(coordinates)))
        elif pin is not None and key == "END" and len(words) > 1 and words[1] == pin:
            pin = None
            layer = None
    if "name" not in macro or not macro["order"]:
        fail(f"{path}: no macro with pins")
    return macro


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="abstract whose pins are to be kept")
    parser.add_argument("--lef", required=True, help="abstract to compare")
    args = parser.parse_args()

    reference = read_macro(args.reference)
    other = read_macro(args.lef)
    failures = []
    for key in ("name", "CLASS", "SIZE", "ORIGIN"):
        if reference.get(key) != other.get(key):
            failures.append(f"{key} {other.get(key)} against {reference.get(key)}")
    missing = [pin for pin in reference["order"] if pin not in other["pins"]]
    added = [pin for pin in other["order"] if pin not in reference["pins"]]
    if missing:
        failures.append(f"{len(missing)} pins missing: {' '.join(missing[:10])}")
    if added:
        failures.append(f"{len(added)} pins added: {' '.join(added[:10])}")
    if not missing and not added and reference["order"] != other["order"]:
        failures.append("the pins come in another order")
    changed = [pin for pin in reference["order"] if pin in other["pins"] and other["pins"][pin] != reference["pins"][pin]]
    if changed:
        failures.append(f"{len(changed)} pins changed: {' '.join(changed[:10])}")
    for failure in failures:
        print(f"FAIL pins: {failure}")
    if failures:
        sys.exit(1)
    shapes = sum(len(pin["shapes"]) for pin in reference["pins"].values())
    print(f"PASS pins: {len(reference['order'])} pins of {reference['name']} with {shapes} shapes, "
          f"same order, direction, use and shapes as {args.reference}")


if __name__ == "__main__":
    main()
