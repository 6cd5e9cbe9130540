#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys

BANNED_BASES = ["XOR2xp5", "XOR2x1", "XOR2x2", "XNOR2xp5", "XNOR2x1", "XNOR2x2", "INVx1", "INVxp67", "INVxp33"]
VT_SUFFIXES = ["L", "R", "SL"]
RAISED_LAYERS = [2, 3, 4, 5]
CAP_FACTOR = 1.1

CELL_START = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{")
LAYER_RC = re.compile(r"^(\s*set_layer_rc\s+-layer\s+M(\d+)\s+-resistance\s+\S+\s+-capacitance\s+)(\S+)(.*)$")
TABLE_HEAD = re.compile(r"^Metal\s+(\d+)\s+([A-Z]+)")


def banned_cells():
    return [f"{base}_ASAP7_75t_{vt}" for base in BANNED_BASES for vt in VT_SUFFIXES]


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def brace_balance(line):
    # braces inside quoted strings and comments do not count
    text = re.sub(r'"[^"]*"', "", line)
    text = re.sub(r"/\*.*?\*/", "", text)
    return text.count("{") - text.count("}")


def filter_liberty(source, target, banned):
    removed = []
    skipping = False
    depth = 0
    with open_text(source) as lines, open(target, "w") as out:
        for line in lines:
            if not skipping:
                match = CELL_START.match(line)
                if match and match.group(1) in banned:
                    removed.append(match.group(1))
                    skipping = True
                    depth = brace_balance(line)
                    continue
                out.write(line)
            else:
                depth += brace_balance(line)
                if depth <= 0:
                    skipping = False
    if skipping:
        sys.exit(f"kit_update: {source}: cell {removed[-1]} never closes")
    return removed


def raise_cap(value):
    return "%.10g" % (float(value) * CAP_FACTOR)


def update_rules(source, target):
    changed = 0
    raise_table = False
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            head = TABLE_HEAD.match(line)
            if head:
                raise_table = int(head.group(1)) in RAISED_LAYERS and head.group(2) != "RESOVER"
                out.write(line)
                continue
            fields = line.split()
            if raise_table and len(fields) == 4 and not line[0].isalpha():
                # distance, coupling, fringe, resistance
                fields[1] = raise_cap(fields[1])
                fields[2] = raise_cap(fields[2])
                out.write(" ".join(fields) + "\n")
                changed += 1
                continue
            out.write(line)
    return changed


def update_layer_rc(source, target):
    changed = []
    with open(source) as lines, open(target, "w") as out:
        out.write(f"# written by scripts/kit_update.py from {source}: M2 to M5 capacitance times {CAP_FACTOR}\n")
        for line in lines:
            match = LAYER_RC.match(line.rstrip("\n"))
            if match and int(match.group(2)) in RAISED_LAYERS:
                out.write(match.group(1) + raise_cap(match.group(3)) + match.group(4) + "\n")
                changed.append("M" + match.group(2))
                continue
            out.write(line)
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--layer-rc", required=True)
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    banned = set(banned_cells())
    lib_dir = os.path.join(args.out, "lib")
    os.makedirs(lib_dir, exist_ok=True)

    for source in args.liberty:
        name = os.path.basename(source)
        if name.endswith(".gz"):
            name = name[:-3]
        removed = filter_liberty(source, os.path.join(lib_dir, name), banned)
        print(f"{name}: removed {len(removed)} {' '.join(removed)}".rstrip())

    rows = update_rules(args.rules, os.path.join(args.out, "rcx_patterns.rules"))
    print(f"rcx_patterns.rules: {rows} rows raised on M2 to M5")

    layers = update_layer_rc(args.layer_rc, os.path.join(args.out, "setRC.tcl"))
    print(f"setRC.tcl: capacitance raised on {' '.join(layers)}")

    with open(os.path.join(args.out, "dont_use.txt"), "w") as out:
        out.write("\n".join(banned_cells()) + "\n")


if __name__ == "__main__":
    main()
