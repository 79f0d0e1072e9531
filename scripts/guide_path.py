#!/usr/bin/env python3
"""Path length through one net's global-route guides, from its driver to chosen sinks.

Usage: guide_path.py GUIDES NET DRIVER_X DRIVER_Y SINK_X SINK_Y [SINK_X SINK_Y ...]
Coordinates are database units (nm) as in the guide file. The guide's boxes are cut into
global-route cells (the smallest box side), joined to their neighbours on one layer and to the
same cell one layer up, and the shortest path is measured along the cells' pitch; a change of
layer counts nothing. The output gives, for each sink, the path and the Manhattan distance in um.
"""
import collections
import heapq
import sys


def load(path, net):
    rects = []
    state = 0
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if state == 0 and text == net:
                state = 1
            elif state == 1:
                if text != "(":
                    sys.exit(f"guide_path: {net}: expected '(' in {path}, read {text!r}")
                state = 2
            elif state == 2:
                if text == ")":
                    return rects
                fields = text.split()
                if len(fields) != 5:
                    sys.exit(f"guide_path: unparsed guide line {text!r}")
                rects.append((int(fields[0]), int(fields[1]), int(fields[2]), int(fields[3]), fields[4]))
    sys.exit(f"guide_path: no complete guide for {net} in {path}")


def main():
    if len(sys.argv) < 7 or len(sys.argv) % 2 == 0:
        sys.exit(__doc__)
    rects = load(sys.argv[1], sys.argv[2])
    step = min(min(r[2] - r[0], r[3] - r[1]) for r in rects)
    if step <= 0:
        sys.exit("guide_path: empty guide box")
    cells = set()
    for x0, y0, x1, y1, layer in rects:
        for x in range(x0, x1, step):
            for y in range(y0, y1, step):
                cells.add((x, y, layer))
    graph = collections.defaultdict(list)
    for x, y, layer in cells:
        for dx, dy in ((step, 0), (0, step)):
            other = (x + dx, y + dy, layer)
            if other in cells:
                graph[(x, y, layer)].append((other, step))
                graph[other].append(((x, y, layer), step))
        upper = (x, y, "M%d" % (int(layer[1:]) + 1))
        if upper in cells:
            graph[(x, y, layer)].append((upper, 0))
            graph[upper].append(((x, y, layer), 0))

    def nearest(px, py):
        pins = [c for c in cells if c[2] == "M1"] or list(cells)
        return min(pins, key=lambda c: abs(c[0] + step / 2 - px) + abs(c[1] + step / 2 - py))

    points = [int(v) for v in sys.argv[3:]]
    source = nearest(points[0], points[1])
    dist = {source: 0}
    queue = [(0, source)]
    while queue:
        d, node = heapq.heappop(queue)
        if d > dist[node]:
            continue
        for other, weight in graph[node]:
            if d + weight < dist.get(other, float("inf")):
                dist[other] = d + weight
                heapq.heappush(queue, (d + weight, other))
    print(f"net {sys.argv[2]}: {len(rects)} guide boxes, cell {step / 1000:.3f} um")
    for px, py in zip(points[2::2], points[3::2]):
        target = nearest(px, py)
        if target not in dist:
            sys.exit(f"guide_path: sink at {px} {py} is not joined to the driver")
        manhattan = abs(px - points[0]) + abs(py - points[1])
        print(f"sink {px} {py}: path {dist[target] / 1000:.1f} um, Manhattan {manhattan / 1000:.1f} um")


main()
