#!/usr/bin/env python3
"""Where the detailed router's violations gather.

Reads a marker report of detailed_route (-output_drc, one file per pass with
-drc_report_iter_step) and, optionally, a list of macro outlines (name xmin
ymin xmax ymax in um, one a line). Prints the count by type and layer, the
share of markers within a band of each macro edge, and the densest 10 um
tiles. A diagnosis aid for the runs record; it judges nothing.

Usage: drc_markers.py REPORT [MACROS] [--band UM]
"""
import argparse
import collections
import re
import sys

BBOX = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")


def read_markers(path):
    markers = []
    kind = None
    with open(path) as f:
        for line in f:
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
                continue
            m = BBOX.search(line)
            if m:
                if kind is None:
                    sys.exit(f"{path}: bbox line before any violation type: {line.strip()}")
                x0, y0, x1, y1 = (float(v) for v in m.groups()[:4])
                markers.append((kind, m.group(5), (x0 + x1) / 2, (y0 + y1) / 2))
                kind = None
            elif line.strip() and not line.lstrip().startswith("srcs:") and not line.startswith("violation type:"):
                sys.exit(f"{path}: unparsed line: {line.strip()}")
    return markers


def read_macros(path):
    macros = []
    with open(path) as f:
        for line in f:
            parts = line.split()
            if len(parts) != 5:
                sys.exit(f"{path}: unparsed line: {line.strip()}")
            macros.append((parts[0], *(float(v) for v in parts[1:])))
    return macros


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("report")
    ap.add_argument("macros", nargs="?")
    ap.add_argument("--band", type=float, default=2.0, help="um either side of a macro edge")
    args = ap.parse_args()

    markers = read_markers(args.report)
    print(f"{len(markers)} markers in {args.report}")
    if not markers:
        return
    by_kind = collections.Counter((k, layer) for k, layer, _, _ in markers)
    for (kind, layer), n in by_kind.most_common(12):
        print(f"  {n:7d}  {layer:4s} {kind}")

    if args.macros:
        macros = read_macros(args.macros)
        band = args.band
        edge = {"left (pin) edge": 0, "other edges": 0, "inside": 0}
        for _, _, x, y in markers:
            for _, x0, y0, x1, y1 in macros:
                if not (x0 - band <= x <= x1 + band and y0 - band <= y <= y1 + band):
                    continue
                if abs(x - x0) <= band:
                    edge["left (pin) edge"] += 1
                elif x0 + band < x < x1 - band and y0 + band < y < y1 - band:
                    edge["inside"] += 1
                else:
                    edge["other edges"] += 1
                break
        near = sum(edge.values())
        print(f"within {band} um of a macro: {near} ({100.0 * near / len(markers):.1f}%)")
        for name, n in edge.items():
            print(f"  {n:7d}  {name}")

    tiles = collections.Counter((int(x // 10), int(y // 10)) for _, _, x, y in markers)
    print("densest 10 um tiles (x, y of the lower left corner in um):")
    for (tx, ty), n in tiles.most_common(10):
        print(f"  {n:6d}  ({tx * 10:4d}, {ty * 10:4d})")


if __name__ == "__main__":
    main()
