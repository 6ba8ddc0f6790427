import argparse
import json
import math
import sys

TOTAL_MAX = 3.0                                 # percent of the supply, both levels together


def drop(path, name):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL missing input {path}: {error}")
    if report.get("name") != name:
        sys.exit(f"FAIL {path} is the report of {report.get('name')}, not {name}")
    if "ir" in report.get("not_run", []) or "ir" not in report.get("checks", {}):
        sys.exit(f"FAIL {path}: the ir check did not run")
    value = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value) or value < 0:
        sys.exit(f"FAIL {path}: no usable ir_drop_pct ({value!r})")
    return float(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="report.json of the tile's sign-off run")
    parser.add_argument("--top", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--top-name", default="xbr_top", help="name of the top's sign-off configuration")
    args = parser.parse_args()

    # Each level's own 1.5% is held by its sign-off run. The figure is the worst rail of a level, so
    # the sum of the two bounds the drop of every rail.
    drops = {"xbr_tile": drop(args.tile, "xbr_tile"), "xbr_top": drop(args.top, args.top_name)}
    for level, value in drops.items():
        print(f"ir drop {level}: {value:.2f}%")
    total = sum(drops.values())
    failed = total > TOTAL_MAX
    print(f"{'FAIL' if failed else 'PASS'} ir drop tile and top: {total:.2f}%, limit {TOTAL_MAX}%")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
