"""Antenna check of a merged GDS with the kit's antenna deck in its stricter form."""
import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# The kit's deck counts a driver's diffusion even where only a higher metal joins it, so it passes
# long nets into the tiles' gates. This form counts only a diode. It is made from the installed
# deck at run time, as the flow's tool notes give it.
STRICT_EDITS = [
    "s/area(d) > 0.16 ? 1 : 0/0/",
    's/{ var =>/{ "d" => diode, var =>/',
    "s/area(#{var})/area(d) > 0.16 ? 0 : &/",
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    # klayout opens relative paths from the GDS's folder
    args.gds = os.path.abspath(args.gds)
    args.out = os.path.abspath(args.out)

    if not os.path.isfile(args.gds) or os.path.getsize(args.gds) == 0:
        sys.exit(f"FAIL antenna strict: missing input '{args.gds}'")
    deck_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    deck = os.path.join(deck_dir, "antenna.drc")
    if not os.path.isfile(deck):
        sys.exit(f"FAIL antenna strict: missing kit deck '{deck}'")
    os.makedirs(args.out, exist_ok=True)

    # DECK
    strict = os.path.join(args.out, "strict.drc")
    edits = ["sed"]
    for edit in STRICT_EDITS:
        edits += ["-e", edit]
    edits += ["-e", f"s|^ *script_dir = .*|script_dir = '{deck_dir}'|", deck]
    with open(strict, "w") as output:
        subprocess.run(edits, stdout=output, check=True)
    with open(deck) as original, open(strict) as changed:
        if original.read() == changed.read():
            sys.exit("FAIL antenna strict: the kit's deck no longer matches the edits")

    # RUN
    report = os.path.join(args.out, "antenna.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    with open(os.path.join(args.out, "klayout.log"), "w") as log:
        result = subprocess.run(["klayout", "-b", "-r", strict, "-rd", f"input={args.gds}",
                                 "-rd", f"topcell={args.top}", "-rd", f"report={report}",
                                 "-rd", f"threads={args.threads}"],
                                stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(report):
        sys.exit(f"FAIL antenna strict: klayout ended with {result.returncode} and no report "
                 f"(see {args.out}/klayout.log)")

    # MARKERS
    items = ElementTree.parse(report).getroot().find("items")
    if items is None:
        sys.exit("FAIL antenna strict: report without an items section")
    markers = []
    for item in items:
        category = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "")
        polygon = ""
        worst = 0.0
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith("polygon:") and not polygon:
                polygon = text
            elif text.startswith("[#sum_") or text.startswith("[#m") or text.startswith("[#tm"):
                worst = max(worst, float(text.split("float:")[1]))
        markers.append((category, cell, worst, polygon))

    with open(os.path.join(args.out, "summary.txt"), "w") as summary:
        for category, cell, worst, polygon in sorted(markers, key=lambda marker: -marker[2]):
            line = f"marker {category} in {cell}, ratio {worst:.1f}, {polygon}"
            print(line)
            summary.write(line + "\n")
        cells = sorted({marker[1] for marker in markers})
        verdict = "PASS" if not markers else "FAIL"
        line = (f"{verdict} antenna strict: {len(markers)} markers"
                + (f" in {', '.join(cells)}" if cells else "") + f" on {os.path.basename(args.gds)}")
        print(line)
        summary.write(line + "\n")
    sys.exit(0 if not markers else 1)


if __name__ == "__main__":
    main()
