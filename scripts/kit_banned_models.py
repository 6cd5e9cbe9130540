#!/usr/bin/env python3
"""Writes the installed kit's models of the cells that the kit update bans, one Liberty file for each source file
that holds any, so that a check can read a netlist from before the update (the frozen synthesized netlist that the
ECO'd levels are compared with). Each cell is marked dont_use; no flow stage reads these files."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from kit_update import CELL_START, banned_cells, brace_balance, open_text  # noqa: E402

LIBRARY_START = re.compile(r"^(\s*library\s*\(\s*\"?)([A-Za-z0-9_]+)(\"?\s*\)\s*\{.*)$")


def banned_only(source, target, banned):
    kept = []
    skipping = False
    depth = 0
    renamed = False
    lines_out = []
    with open_text(source) as lines:
        for line in lines:
            if skipping:
                depth += brace_balance(line)
                if depth <= 0:
                    skipping = False
                continue
            match = CELL_START.match(line)
            if match:
                if match.group(1) in banned:
                    kept.append(match.group(1))
                    lines_out.append(line)
                    lines_out.append("    dont_use : true ;\n")
                    inside = brace_balance(line)
                    for body in lines:
                        lines_out.append(body)
                        inside += brace_balance(body)
                        if inside <= 0:
                            break
                    else:
                        sys.exit(f"kit_banned_models: {source}: cell {match.group(1)} never closes")
                else:
                    skipping = True
                    depth = brace_balance(line)
                continue
            library = LIBRARY_START.match(line)
            if library and not renamed:
                line = f"{library.group(1)}{library.group(2)}_banned{library.group(3)}\n"
                renamed = True
            lines_out.append(line)
    if skipping:
        sys.exit(f"kit_banned_models: {source}: a cell never closes")
    if not renamed:
        sys.exit(f"kit_banned_models: {source}: no library line")
    if kept:
        with open(target, "w") as out:
            out.writelines(lines_out)
    return kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()
    banned = set(banned_cells())
    os.makedirs(args.out, exist_ok=True)
    found = set()
    for source in args.liberty:
        name = os.path.basename(source)
        if name.endswith(".gz"):
            name = name[:-3]
        target = os.path.join(args.out, name.replace(".lib", "_banned.lib"))
        kept = banned_only(source, target, banned)
        found.update(kept)
        if kept:
            print(f"{os.path.basename(target)}: {len(kept)} {' '.join(kept)}")
    missing = banned - found
    if missing:
        sys.exit(f"kit_banned_models: no model for {' '.join(sorted(missing))}")


if __name__ == "__main__":
    main()
