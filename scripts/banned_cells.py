#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def scan(path, banned):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"^\s*module\s+(\w+)", text, flags=re.M)
    masters = collections.Counter()
    for statement in text.split(";"):
        match = INSTANCE.match(statement)
        if match and match.group(1) not in KEYWORDS:
            masters[match.group(1)] += 1
    found = {master: count for master, count in masters.items() if master in banned}
    return modules, sum(masters.values()), found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dont-use", required=True)
    parser.add_argument("netlist", nargs="+")
    args = parser.parse_args()

    with open(args.dont_use) as handle:
        banned = {line.strip() for line in handle if line.strip()}
    if not banned:
        sys.exit(f"banned cells: {args.dont_use} names no cell")

    failed = False
    for path in args.netlist:
        if not os.path.isfile(path):
            print(f"{path}: FAIL, no such netlist")
            failed = True
            continue
        modules, instances, found = scan(path, banned)
        if not modules or instances == 0:
            print(f"{path}: FAIL, no module or no instance read")
            failed = True
            continue
        for master in sorted(found):
            print(f"{path}: {master} {found[master]}")
        total = sum(found.values())
        print(f"{path}: {instances} instances in {len(modules)} modules, {total} banned")
        failed |= total > 0
    print("banned cells: FAIL" if failed else "banned cells: PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
