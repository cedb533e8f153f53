#!/usr/bin/env python3
"""Arcs of a block's Liberty view at its ports, for the integration notes.

For every port whose name starts with --prefix (default ring_), bus bits together, prints the least
and the largest value of each timing arc: clock-to-output (rising_edge, cell_rise and cell_fall,
interpolated at --load fF on the table's first index) and setup and hold requirements (rise and fall
constraints). A report only: it judges nothing, and exits 1 when it finds no such port or cannot read
a table.

    python3 scripts/liberty_arcs.py build/handoff/lancetfish_ppp_fast.lib --load 10
"""
import argparse
import re
import sys


def blocks(text, key):
    """Yield (name, body) for each key("name") { ... } in text, at any depth."""
    for m in re.finditer(r'\b' + key + r'\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text):
        i, depth = m.end(), 1
        while depth:
            if i >= len(text):
                raise ValueError(f"unbalanced braces after {key}({m.group(1)})")
            depth += (text[i] == '{') - (text[i] == '}')
            i += 1
        yield m.group(1), text[m.end():i - 1]


def value_at(table, load):
    rows = re.search(r'values\s*\((.*?)\)\s*;', table, re.S)
    if not rows:
        raise ValueError("a table without values")
    rows = [[float(x) for x in r.split(',')] for r in re.findall(r'"([^"]*)"', rows.group(1))]
    index = re.search(r'index_1\s*\(\s*"([^"]*)"', table)
    if not index:
        if len(rows) != 1 or len(rows[0]) != 1:
            raise ValueError("a table without index_1 that is not a scalar")
        return rows[0][0]
    index = [float(x) for x in index.group(1).split(',')]
    row = rows[0] if len(rows[0]) == len(index) else [r[0] for r in rows]
    if len(row) != len(index):
        raise ValueError("a table whose values do not match index_1")
    k = 0
    while k < len(index) - 2 and load > index[k + 1]:
        k += 1
    t = (load - index[k]) / (index[k + 1] - index[k])
    return row[k] + t * (row[k + 1] - row[k])


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument('liberty')
    ap.add_argument('--prefix', default='ring_')
    ap.add_argument('--load', type=float, default=10.0, help='output load in the view\'s capacitance unit')
    args = ap.parse_args()
    text = open(args.liberty).read()
    cells = list(blocks(text, 'cell'))
    if len(cells) != 1:
        sys.exit(f"liberty_arcs: {len(cells)} cells in {args.liberty}, expected one")
    cell = cells[0][1]
    pins = [(n, b) for n, b in blocks(cell, 'pin') if n.startswith(args.prefix)]
    if not pins:
        sys.exit(f"liberty_arcs: no port starting with {args.prefix} in {args.liberty}")
    arcs = {}
    for name, body in pins:
        port = re.sub(r'\[.*', '', name)
        for _, timing in blocks(body, 'timing'):
            ttype = re.search(r'timing_type\s*:\s*"?(\w+)', timing)
            related = re.search(r'related_pin\s*:\s*"?(\w+)', timing)
            if not ttype or not related:
                sys.exit(f"liberty_arcs: a timing group of {name} without timing_type or related_pin")
            tables = [t for kind in ('cell_rise', 'cell_fall', 'rise_constraint', 'fall_constraint')
                      for _, t in blocks(timing, kind)]
            if not tables:
                sys.exit(f"liberty_arcs: a {ttype.group(1)} group of {name} without a delay or constraint table")
            key = (port, related.group(1), ttype.group(1))
            try:
                arcs.setdefault(key, []).extend(value_at(t, args.load) for t in tables)
            except ValueError as err:
                sys.exit(f"liberty_arcs: {name} {ttype.group(1)}: {err}")
    print(f"{args.liberty}, load {args.load:g} for clock-to-output")
    print(f"{'port':18s} {'clock':10s} {'arc':14s} {'least':>8s} {'largest':>8s}")
    for (port, clock, ttype), values in sorted(arcs.items()):
        print(f"{port:18s} {clock:10s} {ttype:14s} {min(values):8.1f} {max(values):8.1f}")


if __name__ == '__main__':
    main()
