#!/usr/bin/env python3
import argparse
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def components(path):
    cells = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", line)
            if match:
                current = match.group(1)
                cells[current] = [match.group(2), None]
                line = match.group(3)
            place = re.search(r"\+\s+(PLACED|FIXED|LOCKED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if place:
                cells[current][1] = (int(place.group(2)), int(place.group(3)), place.group(4))
    if not cells:
        raise SystemExit(f"compare: no components in {path}")
    return cells


def main():
    parser = argparse.ArgumentParser(description="cells added, removed, resized and moved between two layouts")
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--end-def", required=True)
    parser.add_argument("--limit", type=int, help="most cells that may be added or moved")
    args = parser.parse_args()
    start = components(args.start_def)
    end = components(args.end_def)
    logic = lambda cells: {name: value for name, value in cells.items() if not PHYSICAL.match(value[0])}
    start, end = logic(start), logic(end)
    added = sorted(set(end) - set(start))
    removed = sorted(set(start) - set(end))
    common = set(start) & set(end)
    resized = sorted(name for name in common if start[name][0] != end[name][0])
    moved = sorted(name for name in common if start[name][1] != end[name][1])
    print(f"start {len(start)} cells, end {len(end)} cells (fill, decap and taps left out)")
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        print(f"{label} {len(names)}")
    verdict = 0
    if args.limit is not None:
        count = len(added) + len(moved)
        verdict = int(count > args.limit)
        print(f"{'FAIL' if verdict else 'PASS'}: {count} cells added or moved, limit {args.limit}")
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        for name in names:
            print(f"{label} {name} {end.get(name, start.get(name))[0]}")
    return verdict


if __name__ == "__main__":
    sys.exit(main())
