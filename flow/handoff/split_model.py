import argparse
import re
import sys


class Unparsed(Exception):
    pass


# EARLY AND LATE VIEWS
# edit_model.py follows an output's clock-to-output arc with a copy that carries its earliest
# arrival. OpenSTA times both arcs with the first one's delay, so the hand-off gives each corner as
# two libraries instead, read with read_liberty -max and -min: the late view keeps the first arc
# of each pair and the early view the copy. Every other group is the same in both.
def split(text):
    match = re.match(r"library \((\w+)\) \{\n", text)
    if not match:
        raise Unparsed("no library statement on the first line")
    views = {"late": [], "early": []}
    pairs = 0
    blocks = re.split(r"(\n      timing\(\) \{\n.*?\n      \}(?=\n))", text, flags=re.S)
    seen = {}
    for block in blocks:
        if not block.startswith("\n      timing() {"):
            if re.search(r'\n    pin\("', block):
                seen = {}
            for view in views.values():
                view.append(block)
            continue
        kind = re.search(r"\n        timing_type : (\w+);", block)
        if not kind:
            raise Unparsed(f"timing group without timing_type: {block[:120]!r}")
        if kind.group(1) not in ("rising_edge", "falling_edge"):
            for view in views.values():
                view.append(block)
            continue
        related = re.search(r'\n        related_pin : "([^"]+)";', block)
        if not related:
            raise Unparsed(f"clock-to-output arc without related_pin: {block[:120]!r}")
        key = (related.group(1), kind.group(1))
        if key in seen:
            views["early"][seen[key]] = block
            pairs += 1
            continue
        seen[key] = len(views["early"])
        for view in views.values():
            view.append(block)
    name = match.group(1)
    texts = {}
    for side, parts in views.items():
        joined = "".join(parts)
        texts[side] = joined.replace(f"library ({name}) {{", f"library ({name}_{side}) {{", 1)
    return texts, pairs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="Liberty from edit_model.py")
    parser.add_argument("--late", required=True)
    parser.add_argument("--early", required=True)
    arguments = parser.parse_args()

    try:
        with open(arguments.model) as file:
            texts, pairs = split(file.read())
    except (OSError, Unparsed) as error:
        print(f"FAIL split_model on {arguments.model}: {error}")
        return 1
    for side in ("late", "early"):
        with open(getattr(arguments, side), "w") as file:
            file.write(texts[side])
    print(f"split_model: {arguments.model}, {pairs} outputs with an early arc")
    return 0


if __name__ == "__main__":
    sys.exit(main())
