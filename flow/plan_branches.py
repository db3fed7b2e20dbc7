"""Delay cells for each clock level, so that the level means meet at SS and FF.

Reads a table of levels (name, latency at SS and FF, delay cells by flavour)
and the SS and FF delay that one cell of each flavour adds, and writes the
count of each flavour for every level that gives the narrowest spread of the
level means at the worse corner.
"""
import itertools
import json
import sys


def options(level, deltas, most):
    """Every reachable latency pair of a level, with its cell counts."""
    flavours = sorted(deltas)
    have = level["cells"]
    found = []
    for counts in itertools.product(range(most + 1), repeat=len(flavours)):
        if sum(counts) > most:
            continue
        slow = level["slow"]
        fast = level["fast"]
        for flavour, count in zip(flavours, counts):
            change = count - have.get(flavour, 0)
            slow += change * deltas[flavour][0]
            fast += change * deltas[flavour][1]
        moved = sum(abs(count - have.get(flavour, 0)) for flavour, count in zip(flavours, counts))
        found.append((slow, fast, moved, dict(zip(flavours, counts))))
    return found


def search(reach, width):
    """The plan of fewest changes whose level means all lie within width at SS and at FF."""
    best = None
    slow_starts = sorted({round(point[0]) for points in reach.values() for point in points})
    for slow_start in slow_starts:
        window = {}
        for name, points in reach.items():
            inside = [p for p in points if slow_start <= p[0] <= slow_start + width]
            if not inside:
                break
            window[name] = inside
        else:
            fast_starts = sorted({round(p[1]) for points in window.values() for p in points})
            for fast_start in fast_starts:
                chosen = {}
                for name, points in window.items():
                    inside = [p for p in points if fast_start <= p[1] <= fast_start + width]
                    if not inside:
                        break
                    chosen[name] = min(inside, key=lambda p: p[2])
                else:
                    slows = [p[0] for p in chosen.values()]
                    fasts = [p[1] for p in chosen.values()]
                    spread = max(max(slows) - min(slows), max(fasts) - min(fasts))
                    moved = sum(p[2] for p in chosen.values())
                    key = (moved, round(spread, 1))
                    if best is None or key < best[0]:
                        best = (key, chosen)
    return best


def main():
    plan = json.load(open(sys.argv[1]))
    deltas = {flavour: tuple(pair) for flavour, pair in plan["deltas"].items()}
    levels = plan["levels"]
    most = plan["most"]
    reach = {name: options(level, deltas, most) for name, level in levels.items()}
    best = None
    for width in plan["windows"]:
        best = search(reach, width)
        if best is not None:
            break
    if best is None:
        print(json.dumps({"error": "no plan within the window"}))
        return 1
    result = {name: point[3] for name, point in best[1].items()}
    with open(plan["counts"], "w") as out:
        for name, counts in sorted(result.items()):
            for flavour, count in sorted(counts.items()):
                out.write("%s %s %d\n" % (name, flavour, count))
    print(json.dumps({"spread": best[0][1], "moved": best[0][0], "counts": result,
                      "predicted": {name: [point[0], point[1]] for name, point in best[1].items()}}))
    return 0


if __name__ == "__main__":
    sys.exit(main())
