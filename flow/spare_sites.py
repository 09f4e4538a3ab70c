#!/usr/bin/env python3
"""Places of the spare groups over the rows of a level.

The rows' free stretches come in as lines of 'y x0 x1' (um). Each group covers the points of the rows
within a Manhattan radius; the places are found as a k-center cover in rotated coordinates, where the
Manhattan distance is the larger of the two axis distances and a cluster's best centre is the middle
of its bounding box.
"""

import argparse
import sys

import numpy as np


def row_points(path, step):
    points = []
    last = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 3:
                sys.exit(f"FAIL {path}:{number}: expected 'y x0 x1', got {line.strip()!r}")
            y, x0, x1 = map(float, fields)
            # rows closer than the step to the last one taken are left out
            if last is not None and 0 < abs(y - last) < step:
                continue
            last = y
            count = max(1, int((x1 - x0) / step))
            xs = x0 + (np.arange(count) + 0.5) * (x1 - x0) / count
            points.extend((x, y) for x in xs)
    if not points:
        sys.exit(f"FAIL {path} holds no row stretch")
    return np.array(points)


def nearest(points, centers):
    rotated = np.stack([points[:, 0] + points[:, 1], points[:, 0] - points[:, 1]], 1)
    turned = np.stack([centers[:, 0] + centers[:, 1], centers[:, 0] - centers[:, 1]], 1)
    distance = np.abs(rotated[:, None, :] - turned[None, :, :]).max(2)
    return distance.argmin(1), distance.min(1)


def cover(points, groups, rounds=40):
    # farthest-point start from the lower left corner, then minimax moves
    first = np.argmin(points[:, 0] + points[:, 1])
    chosen = [first]
    distance = np.abs(points - points[first]).sum(1)
    for _ in range(groups - 1):
        chosen.append(int(distance.argmax()))
        distance = np.minimum(distance, np.abs(points - points[chosen[-1]]).sum(1))
    centers = points[chosen].copy()
    best = (distance.max(), centers.copy())
    for _ in range(rounds):
        owner, _ = nearest(points, centers)
        for index in range(groups):
            members = points[owner == index]
            if not len(members):
                continue
            u = members[:, 0] + members[:, 1]
            v = members[:, 0] - members[:, 1]
            uc = (u.min() + u.max()) / 2
            vc = (v.min() + v.max()) / 2
            target = np.array([(uc + vc) / 2, (uc - vc) / 2])
            # a centre must stand on a row
            centers[index] = members[np.abs(members - target).sum(1).argmin()]
        _, reach = nearest(points, centers)
        if reach.max() < best[0] - 1e-9:
            best = (reach.max(), centers.copy())
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--segments", required=True)
    parser.add_argument("--groups", type=int, required=True, help="0: as few as the radius allows")
    parser.add_argument("--radius", type=float, required=True)
    parser.add_argument("--step", type=float, default=1.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    points = row_points(args.segments, args.step)
    if args.groups > 0:
        reach, centers = cover(points, args.groups)
    else:
        stretches = np.loadtxt(args.segments, ndmin=2)
        pitch = np.diff(np.unique(stretches[:, 0])).min()
        area = (stretches[:, 2] - stretches[:, 1]).sum() * pitch
        for groups in range(max(1, int(area / (2 * args.radius ** 2))), 400):
            reach, centers = cover(points, groups)
            if reach <= args.radius:
                break
    if reach > args.radius:
        sys.exit(f"FAIL {len(centers)} groups leave a row point {reach:.2f} um from the nearest, over {args.radius} um")

    order = np.lexsort((centers[:, 1], centers[:, 0]))
    with open(args.out, "w") as out:
        for x, y in centers[order]:
            out.write(f"{x:.3f} {y:.3f}\n")
    print(f"{len(centers)} groups, every row point within {reach:.2f} um")


if __name__ == "__main__":
    main()
