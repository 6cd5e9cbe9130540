#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys

BANNED = {f"{base}_ASAP7_75t_{vt}"
          for base in ("XOR2xp5", "XOR2x1", "XOR2x2", "XNOR2xp5", "XNOR2x1", "XNOR2x2", "INVx1", "INVxp67", "INVxp33")
          for vt in ("L", "R", "SL")}
RAISED = {2, 3, 4, 5}
FACTOR = 1.1
TOLERANCE = 1e-9

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read().splitlines()


def liberty_cells(path):
    # library text outside the cells, and each cell's own lines
    cells = {}
    outside = []
    name = None
    depth = 0
    for line in read_text(path):
        bare = re.sub(r'"[^"]*"|/\*.*?\*/', "", line)
        if name is None:
            start = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", bare)
            if start:
                name = start.group(1)
                cells[name] = [line]
                depth = bare.count("{") - bare.count("}")
                continue
            outside.append(line)
        else:
            cells[name].append(line)
            depth += bare.count("{") - bare.count("}")
            if depth <= 0:
                name = None
    if name is not None:
        fail(f"{path}: cell {name} is not closed")
    return outside, cells


def check_liberty(installed, updated):
    label = os.path.basename(updated)
    if not os.path.isfile(updated):
        fail(f"{label}: missing from the updated kit")
        return
    before_text, before = liberty_cells(installed)
    after_text, after = liberty_cells(updated)
    removed = sorted(set(before) - set(after))
    print(f"liberty {label}: {len(before)} cells, {len(after)} kept, removed: {' '.join(removed) or 'none'}")
    if not before:
        fail(f"{label}: the installed file has no cells")
    for cell in sorted(set(after) & BANNED):
        fail(f"{label}: banned cell {cell} is still in")
    for cell in removed:
        if cell not in BANNED:
            fail(f"{label}: {cell} was removed but is not banned")
    for cell in sorted(set(after) - set(before)):
        fail(f"{label}: {cell} is not in the installed file")
    for cell in sorted(set(after) & set(before)):
        if after[cell] != before[cell]:
            fail(f"{label}: {cell} differs from the installed file")
    if before_text != after_text:
        fail(f"{label}: library text outside the cells differs")


def numbers(fields):
    try:
        return [float(field) for field in fields]
    except ValueError:
        return None


def scaled(before, after):
    return abs(after - before * FACTOR) <= TOLERANCE * max(abs(before), 1e-30) or (before == 0 and after == 0)


def check_rules(installed, updated):
    label = "rcx_patterns.rules"
    if not os.path.isfile(updated):
        fail(f"{label}: missing from the updated kit")
        return
    before_lines = read_text(installed)
    after_lines = read_text(updated)
    if len(before_lines) != len(after_lines):
        fail(f"{label}: {len(after_lines)} lines against {len(before_lines)} installed")
        return
    table = None
    metal = 0
    raised_rows = 0
    for number, (before, after) in enumerate(zip(before_lines, after_lines), 1):
        head = re.match(r"Metal\s+(\d+)\s+([A-Z]+.*)", before)
        if head:
            metal = int(head.group(1))
            table = head.group(2).strip()
        old = numbers(before.split())
        new = numbers(after.split())
        if old is None or len(old) != 4 or table is None:
            if before.split() != after.split():
                fail(f"{label}:{number}: '{after}' against '{before}'")
            continue
        if new is None or len(new) != 4:
            fail(f"{label}:{number}: unreadable row '{after}'")
            continue
        # distance, coupling, fringe, resistance; a RESOVER row holds only distances and resistance
        capacitance = table.split()[0] != "RESOVER"
        if capacitance:
            print(f"cap Metal {metal} {table} distance {old[0]:g}: coupling {old[1]:g} -> {new[1]:g}, fringe {old[2]:g} -> {new[2]:g}")
        if old[0] != new[0] or old[3] != new[3]:
            fail(f"{label}:{number}: distance or resistance changed on Metal {metal} {table}")
        if capacitance and metal in RAISED:
            if not (scaled(old[1], new[1]) and scaled(old[2], new[2])):
                fail(f"{label}:{number}: Metal {metal} {table} is not raised by exactly 10%")
            raised_rows += 1
        elif old[1:3] != new[1:3]:
            fail(f"{label}:{number}: Metal {metal} {table} changed, outside M2 to M5")
    print(f"rules {label}: {raised_rows} rows raised on M2 to M5")
    if raised_rows == 0:
        fail(f"{label}: no capacitance row on M2 to M5")


def layer_rc(path):
    layers = {}
    others = []
    for line in read_text(path):
        match = re.match(r"\s*set_layer_rc\s+-layer\s+M(\d+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$", line)
        if match:
            layers[int(match.group(1))] = (float(match.group(2)), float(match.group(3)))
        elif line.strip() and not line.lstrip().startswith("#"):
            others.append(line.split())
    return layers, others


def check_layer_rc(installed, updated):
    label = "setRC.tcl"
    if not os.path.isfile(updated):
        fail(f"{label}: missing from the updated kit")
        return
    before, before_other = layer_rc(installed)
    after, after_other = layer_rc(updated)
    if not before:
        fail(f"{label}: the installed file has no set_layer_rc line")
    if set(before) != set(after):
        fail(f"{label}: layers {sorted(after)} against {sorted(before)} installed")
    for metal in sorted(set(before) & set(after)):
        (old_res, old_cap), (new_res, new_cap) = before[metal], after[metal]
        print(f"layer_rc M{metal}: capacitance {old_cap:g} -> {new_cap:g}, resistance {old_res:g} -> {new_res:g}")
        if new_res != old_res:
            fail(f"{label}: M{metal} resistance changed")
        if metal in RAISED and not scaled(old_cap, new_cap):
            fail(f"{label}: M{metal} capacitance is not raised by exactly 10%")
        if metal not in RAISED and new_cap != old_cap:
            fail(f"{label}: M{metal} capacitance changed, outside M2 to M5")
    if before_other != after_other:
        fail(f"{label}: via or wire lines differ from the installed file")


def check_dont_use(path):
    if not os.path.isfile(path):
        fail("dont_use.txt: missing from the updated kit")
        return
    names = set(read_text(path)) - {""}
    print(f"dont_use: {len(names)} cells")
    if names != BANNED:
        fail(f"dont_use.txt: missing {sorted(BANNED - names)}, extra {sorted(names - BANNED)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--layer-rc", required=True)
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    for installed in args.liberty:
        name = os.path.basename(installed)
        if name.endswith(".gz"):
            name = name[:-3]
        check_liberty(installed, os.path.join(args.kit, "lib", name))
    check_rules(args.rules, os.path.join(args.kit, "rcx_patterns.rules"))
    check_layer_rc(args.layer_rc, os.path.join(args.kit, "setRC.tcl"))
    check_dont_use(os.path.join(args.kit, "dont_use.txt"))

    if failures:
        print(f"kit check: FAIL, {len(failures)} faults")
        sys.exit(1)
    print("kit check: PASS")


if __name__ == "__main__":
    main()
