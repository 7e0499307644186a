#!/usr/bin/env python3
# ============================================================================
# def_splice.py    Routed nets of the scratch DEF spliced into a DEF
# ============================================================================

import argparse
import re
import sys


def net_entries(path):
    """Text of every entry of the NETS section, by net name, and the lines
    before and after the section."""
    head = []
    tail = []
    entries = {}
    order = []
    section = "head"
    name = None
    with open(path) as handle:
        for line in handle:
            if section == "head":
                head.append(line)
                if re.match(r"^NETS \d+ ;", line):
                    section = "nets"
                continue
            if section == "tail":
                tail.append(line)
                continue
            if line.startswith("END NETS"):
                section = "tail"
                tail.append(line)
                continue
            if name is None:
                match = re.match(r"^\s*- (\S+)", line)
                if not match:
                    sys.exit(f"def_splice: unparsed line in the NETS section of {path}: {line.rstrip()}")
                name = match.group(1)
                entries[name] = []
                order.append(name)
            entries[name].append(line)
            if line.rstrip().endswith(";"):
                name = None
    if section != "tail":
        sys.exit(f"def_splice: no complete NETS section in {path}")
    return head, entries, order, tail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="DEF whose nets are kept")
    parser.add_argument("routed", help="scratch DEF whose regular nets replace those of the base")
    parser.add_argument("out")
    parser.add_argument("--nets", help="file for the names of the spliced nets, one a line")
    args = parser.parse_args()

    head, base, order, tail = net_entries(args.base)
    _, routed, routed_order, _ = net_entries(args.routed)

    missing = [name for name in routed_order if name not in base]
    if missing:
        sys.exit(f"def_splice: {len(missing)} routed nets are not in {args.base}, first {missing[0]}")
    unrouted = [name for name in routed_order if not any("+ ROUTED" in line for line in routed[name])]
    if unrouted:
        sys.exit(f"def_splice: {len(unrouted)} nets have no route in {args.routed}, first {unrouted[0]}")

    with open(args.out, "w") as handle:
        handle.writelines(head)
        for name in order:
            handle.writelines(routed[name] if name in routed else base[name])
        handle.writelines(tail)
    if args.nets:
        with open(args.nets, "w") as handle:
            handle.write("".join(name + "\n" for name in routed_order))
    print(f"def_splice: {len(routed_order)} routed nets spliced into {len(order)} nets of {args.base}")


if __name__ == "__main__":
    main()
