#!/usr/bin/env python3
"""Router probe: detailed-routing violations by tile, against cell use.

Reads the router's violation report (-output_drc) and the cell list of
cells.tcl, bins both into square tiles, and prints
  - violations by type and layer,
  - violations per tile by the tile's cell utilization and by its signal-pin
    density (pins per um2 of free area), in tenths of the tiles,
  - violations and utilization by row of tiles,
  - the twenty tiles with the most violations.
A report with a violation whose box cannot be read, or with no violation at
all, stops the script with an error.

usage: drc_tiles.py DRC_REPORT CELLS [TILE_UM]
"""
import collections
import re
import sys

BOX = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*on Layer\s+(\S+)")


def read_violations(path):
    found = []
    kind = None
    kinds = 0
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("violation type:"):
                kind = text.split(":", 1)[1].strip()
                kinds += 1
            elif text.startswith("bbox"):
                match = BOX.search(text)
                if not match or kind is None:
                    sys.exit(f"drc_tiles: cannot read {text!r}")
                x0, y0, x1, y1 = (float(match.group(i)) for i in range(1, 5))
                found.append((kind, match.group(5), (x0 + x1) / 2, (y0 + y1) / 2))
                kind = None
    if not found or len(found) != kinds:
        sys.exit(f"drc_tiles: {kinds} violation types but {len(found)} boxes in {path}")
    return found


def read_cells(path):
    core, macros, cells = None, [], []
    with open(path) as handle:
        for line in handle:
            field = line.split()
            if field[0] == "core":
                core = tuple(float(v) for v in field[1:5])
            elif field[0] == "macro":
                macros.append(tuple(float(v) for v in field[1:5]))
            elif field[0] == "cell":
                cells.append((float(field[1]), float(field[2]), float(field[3]), int(field[4])))
            else:
                sys.exit(f"drc_tiles: cannot read {line!r}")
    if core is None or not cells:
        sys.exit(f"drc_tiles: no core or no cells in {path}")
    return core, macros, cells


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    tile = float(sys.argv[3]) if len(sys.argv) == 4 else 10.0
    violations = read_violations(sys.argv[1])
    core, macros, cells = read_cells(sys.argv[2])
    cx0, cy0, cx1, cy1 = core
    nx, ny = int((cx1 - cx0) // tile) + 1, int((cy1 - cy0) // tile) + 1

    def key(x, y):
        return (min(max(int((x - cx0) // tile), 0), nx - 1), min(max(int((y - cy0) // tile), 0), ny - 1))

    free = {}
    for i in range(nx):
        for j in range(ny):
            x0, y0 = cx0 + i * tile, cy0 + j * tile
            x1, y1 = min(x0 + tile, cx1), min(y0 + tile, cy1)
            area = max(x1 - x0, 0) * max(y1 - y0, 0)
            for mx0, my0, mx1, my1 in macros:
                dx, dy = min(x1, mx1) - max(x0, mx0), min(y1, my1) - max(y0, my0)
                if dx > 0 and dy > 0:
                    area -= dx * dy
            free[(i, j)] = area
    used = collections.Counter()
    pins = collections.Counter()
    for x, y, area, count in cells:
        used[key(x, y)] += area
        pins[key(x, y)] += count
    per_tile = collections.Counter(key(x, y) for _, _, x, y in violations)

    print(f"violations: {len(violations)}; tile {tile:g} um; {nx} x {ny} tiles")
    print("by type and layer:")
    for (kind, layer), count in collections.Counter((k, l) for k, l, _, _ in violations).most_common(12):
        print(f"  {count:7d}  {layer:4s} {kind}")

    full = [t for t, area in free.items() if area >= tile * tile / 2]

    def bands(name, value):
        """Tiles split into tenths by the value, lowest first."""
        print(f"violations per tile by {name}, in tenths of the tiles at least half free of macros:")
        print(f"  {'range':>13s} {'tiles':>6s} {'violations':>10s} {'per tile':>9s}")
        ranked = sorted(full, key=value)
        for part in range(10):
            group = ranked[part * len(ranked) // 10:(part + 1) * len(ranked) // 10]
            if not group:
                continue
            count = sum(per_tile[t] for t in group)
            label = f"{value(group[0]):.2f}-{value(group[-1]):.2f}"
            print(f"  {label:>13s} {len(group):6d} {count:10d} {count / len(group):9.1f}")

    bands("cell utilization", lambda t: used[t] / free[t])
    bands("signal pins per um2 of free area", lambda t: pins[t] / free[t])
    print("by row of tiles, south to north (utilization over the row's free area):")
    print(f"  {'y':>6s} {'violations':>10s} {'util':>5s} {'free um2':>9s}")
    for j in range(ny):
        row = [(i, j) for i in range(nx)]
        area = sum(free[t] for t in row)
        count = sum(per_tile[t] for t in row)
        share = sum(used[t] for t in row) / area if area > 0 else 0.0
        print(f"  {cy0 + j * tile:6.1f} {count:10d} {share:5.2f} {area:9.1f}")
    print("tiles with the most violations (lower-left corner in um):")
    print(f"  {'x':>6s} {'y':>6s} {'violations':>10s} {'util':>5s} {'pins/um2':>8s} {'free um2':>8s}")
    for t, count in per_tile.most_common(20):
        area = free[t] or 1.0
        print(f"  {cx0 + t[0] * tile:6.1f} {cy0 + t[1] * tile:6.1f} {count:10d} "
              f"{used[t] / area:5.2f} {pins[t] / area:8.2f} {free[t]:8.1f}")


if __name__ == "__main__":
    main()
