#!/usr/bin/env python3
# ======================================================================
# hold_census_table.py
# Tables of a hold buffer census
# ======================================================================
"""Summarise the chains that scripts/hold_census.tcl lists.

    python3 scripts/hold_census_table.py CENSUS.tsv [CENSUS.tsv ...]

For each file, one table of hold buffers and chains by endpoint kind and
mode, and one of the SI links by the clock-arrival difference between
the capturing and the launching register (capture minus launch, at FF).
"""

import csv
import sys
from collections import Counter

BINS = [(-1e9, -10), (-10, 0), (0, 10), (10, 20), (20, 40), (40, 1e9)]


def bin_name(low, high):
    if low < -1e8:
        return f"under {high:g} ps"
    if high > 1e8:
        return f"{low:g} ps and over"
    return f"{low:g} to {high:g} ps"


def read(path):
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("# ")]
    rows = list(csv.DictReader(lines, delimiter="\t"))
    if not rows or "kind" not in rows[0]:
        raise SystemExit(f"{path}: no census rows")
    return rows


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    lines.append(rule)
    return "\n".join(lines)


def summarise(path):
    rows = read(path)
    buffers = Counter()
    chains = Counter()
    ends = Counter()
    for row in rows:
        kind = row["kind"]
        if kind == "SI":
            kind = "SI, same leaf" if row["same_leaf"] == "1" else "SI, other leaf"
        key = (kind, row["mode"])
        ends[key] += 1
        count = int(row["buffers"])
        buffers[key] += count
        if count:
            chains[key] += 1

    order = ["SI, same leaf", "SI, other leaf", "SE", "D", "macro", "port", "other"]
    body = []
    for kind in order:
        for mode in ("shift", "func"):
            if (kind, mode) in ends:
                body.append([kind, mode, chains[(kind, mode)], ends[(kind, mode)], buffers[(kind, mode)]])
    body.append(["Total", "", sum(chains.values()), sum(ends.values()), sum(buffers.values())])
    print(f"{path}\n")
    print(table(["Endpoint", "Mode", "Chains", "Pins reached", "Buffers"], body))
    print()

    # SI links by arrival difference, with the buffers that their chains hold
    links = Counter()
    link_buffers = Counter()
    untimed = 0
    for row in rows:
        if row["kind"] != "SI":
            continue
        if row["arrival_difference_ps"] == "":
            if row["launch_arrival_ps"] == "":
                links[("from a scan_in port", False)] += 1
                link_buffers[("from a scan_in port", False)] += int(row["buffers"])
            else:
                untimed += 1
            continue
        difference = float(row["arrival_difference_ps"])
        for low, high in BINS:
            if low <= difference < high:
                key = (bin_name(low, high), row["same_leaf"] == "1")
                links[key] += 1
                link_buffers[key] += int(row["buffers"])
    body = []
    for low, high in BINS:
        name = bin_name(low, high)
        body.append([name, links[(name, True)], link_buffers[(name, True)],
                     links[(name, False)], link_buffers[(name, False)]])
    body.append(["from a scan_in port", "", "", links[("from a scan_in port", False)], link_buffers[("from a scan_in port", False)]])
    print(table(["Capture minus launch", "Same leaf", "Buffers", "Other leaf", "Buffers"], body))
    if untimed:
        print(f"\n{untimed} SI pins without both arrivals")
        return 1
    print()
    return 0


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    status = 0
    for path in sys.argv[1:]:
        status |= summarise(path)
    return status


if __name__ == "__main__":
    sys.exit(main())
