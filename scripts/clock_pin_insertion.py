#!/usr/bin/env python3
import argparse
import re
import sys

SIDES = ("min", "max")
EDGES = ("rise", "fall")


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced braces")


def groups(text, name):
    for match in re.finditer(r'\b%s\s*\(\s*"?([^")]*)"?\s*\)\s*\{' % name, text):
        yield match.group(1), text[match.start():group_end(text, match.start()) + 1]


def tree_paths(pin_text):
    paths = {}
    for _, timing in groups(pin_text, "timing"):
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", timing)
        if not kind or not kind.group(1).endswith("_clock_tree_path"):
            continue
        side = kind.group(1).split("_")[0]
        for edge in EDGES:
            tables = list(groups(timing, "cell_" + edge))
            if len(tables) != 1:
                raise ValueError("%s_clock_tree_path has %d cell_%s tables" % (side, len(tables), edge))
            values = re.findall(r'values\s*\(\s*"([^"]*)"\s*\)', tables[0][1])
            numbers = values[0].replace(",", " ").split() if len(values) == 1 else []
            if len(numbers) != 1:
                raise ValueError("%s_clock_tree_path cell_%s is not one scalar" % (side, edge))
            paths[(side, edge)] = float(numbers[0])
    return paths


def main():
    parser = argparse.ArgumentParser(description="clock insertion at a block clock pin, read from Liberty views")
    parser.add_argument("views", nargs="+")
    parser.add_argument("--pin", default="core_clk")
    parser.add_argument("--limit", type=float, default=600.0, help="ps")
    parser.add_argument("--derate", type=float, default=1.05, help="late OCV derate of sign-off")
    options = parser.parse_args()

    failures = 0
    worst = None
    for path in options.views:
        try:
            with open(path) as file:
                text = file.read()
            unit = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
            if not unit:
                raise ValueError("no time_unit of 1ps or 1ns")
            scale = 1000.0 if unit.group(1) == "ns" else 1.0
            library = re.search(r'\blibrary\s*\(\s*"?([^")]*)"?\s*\)', text).group(1)
            pins = {name: body for name, body in groups(text, "pin")}
            if options.pin not in pins:
                raise ValueError("no pin %s" % options.pin)
            paths = tree_paths(pins[options.pin])
            missing = [side + " " + edge for side in SIDES for edge in EDGES if (side, edge) not in paths]
            if missing:
                raise ValueError("no clock tree path on %s: %s" % (options.pin, ", ".join(missing)))
        except (OSError, ValueError, AttributeError) as error:
            print("clock pin insertion: FAIL %s: %s" % (path, error))
            failures += 1
            continue

        paths = {key: value * scale for key, value in paths.items()}
        latest = max(paths[("max", edge)] for edge in EDGES)
        derated = latest * options.derate
        verdict = "pass"
        if derated > options.limit or any(paths[("min", edge)] > paths[("max", edge)] for edge in EDGES):
            verdict = "FAIL"
            failures += 1
        print("clock pin insertion: %s %s %s min %.1f/%.1f max %.1f/%.1f ps (rise/fall), %.1f ps with the %.2f late derate, limit %.0f"
              % (verdict, library, options.pin, paths[("min", "rise")], paths[("min", "fall")],
                 paths[("max", "rise")], paths[("max", "fall")], derated, options.derate, options.limit))
        if worst is None or derated > worst[0]:
            worst = (derated, library)

    if failures or worst is None:
        print("clock pin insertion: FAIL, %d of %d views" % (failures, len(options.views)))
        return 1
    print("clock pin insertion: pass, %d views, worst %.1f ps in %s" % (len(options.views), worst[0], worst[1]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
