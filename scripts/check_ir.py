#!/usr/bin/env python3
"""Static IR drop of the quad and the top added per rail, from sign-off's reports."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
LEVELS = ["vpu_quad", "vpu_top"]
SUM_LIMIT_PCT = 3.0
KEY = "ir_drop_sum"

# Figures are rounded in the report, so the worst rail and the level's figure
# may differ by this much.
ROUNDING_PCT = 0.01

misses = []


def miss(text):
    misses.append(text)
    print(f"{KEY}  {text}")


def level_limit(level):
    path = PROJECT / "signoff" / f"{level}.limits.toml"
    try:
        with open(path, "rb") as stream:
            return float(tomllib.load(stream)["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        miss(f"no ir_drop_pct limit for {level} in {path} ({error})")
        return None


def number(value):
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        return None
    return float(value)


# Worst drop of each rail at one level
# Items of the ir check are named by supply net. A rail without an item of its
# own takes the level's worst figure, which can only overstate its drop.
def level_drops(level, path, rails):
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        miss(f"{level} report {path} cannot be read ({error})")
        return None

    design = report.get("top", report.get("name"))
    if design != level:
        miss(f"{path} is the report of {design}, not {level}")
        return None
    if "ir" in report.get("not_run", []):
        miss(f"{level} report {path} comes from a run that left ir out")
        return None
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        miss(f"{level} report {path} has no ir check")
        return None

    figure = check.get("figures", {}).get("ir_drop_pct")
    worst = number(figure.get("value") if isinstance(figure, dict) else figure)
    if worst is None:
        worst = number(report.get("figures", {}).get("ir_drop_pct"))
    if worst is None or worst < 0:
        miss(f"{level} report {path} has no ir_drop_pct figure (ir check {check.get('status')})")
        return None

    drops = {}
    for item in check.get("items", []):
        name = str(item.get("name", ""))
        rail = next((rail for rail in rails if rail in name.split("/")), None)
        if rail is None:
            continue
        found = re.search(r"([-+]?\d+(?:\.\d+)?)\s*%", str(item.get("text", "")))
        if found is None or float(found.group(1)) < 0:
            miss(f"{level} item ir:{name} gives no percentage: {item.get('text')!r}")
            return None
        drops[rail] = max(drops.get(rail, 0.0), float(found.group(1)))

    if drops and max(drops.values()) > worst + ROUNDING_PCT:
        miss(f"{level} rail drop {max(drops.values()):.3f}% lies above the level's figure {worst:.3f}%")
        return None
    if len(drops) == len(rails) and max(drops.values()) < worst - ROUNDING_PCT:
        miss(f"{level} figure {worst:.3f}% lies above every rail ({', '.join(drops)}), so a net is missing")
        return None
    for rail in rails:
        if rail not in drops:
            print(f"ir: {level} has no item for {rail}, so its worst figure {worst:.3f}% stands in")
            drops[rail] = worst
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("root", type=Path, nargs="?", default=PROJECT / "build/signoff",
                        help="folder holding vpu_quad/report.json and vpu_top/report.json")
    parser.add_argument("--quad", type=Path, help="report of vpu_quad, instead of the one under root")
    parser.add_argument("--top", type=Path, help="report of vpu_top, instead of the one under root")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    arguments = parser.parse_args()

    paths = {
        "vpu_quad": arguments.quad or arguments.root / "vpu_quad/report.json",
        "vpu_top": arguments.top or arguments.root / "vpu_top/report.json",
    }
    drops = {}
    for level in LEVELS:
        print(f"ir: {level} from {paths[level]}")
        limit = level_limit(level)
        drops[level] = level_drops(level, paths[level], arguments.rails)
        if drops[level] is None or limit is None:
            continue

        # Each level against its own limit, which sign-off judges
        for rail in arguments.rails:
            drop = drops[level][rail]
            state = "within" if drop <= limit else "over"
            print(f"ir: {level} {rail} {drop:.3f}%, {state} its own {limit}%")

    # Drops of the two levels add, because the quad's grid hangs on the top's
    if any(drops[level] is None for level in LEVELS):
        print("ir: FAIL, the levels cannot be added")
        return 1
    for rail in arguments.rails:
        total = round(drops["vpu_quad"][rail] + drops["vpu_top"][rail], 6)
        print(f"ir: {rail} {drops['vpu_quad'][rail]:.3f}% + {drops['vpu_top'][rail]:.3f}% = {total:.3f}% (at most {SUM_LIMIT_PCT}%)")
        if total > SUM_LIMIT_PCT:
            miss(f"{rail} {total:.2f}% over both levels ({drops['vpu_quad'][rail]:.2f}% vpu_quad, "
                 f"{drops['vpu_top'][rail]:.2f}% vpu_top), more than {SUM_LIMIT_PCT}%")

    if misses:
        print("ir: FAIL")
        return 1
    print("ir: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
