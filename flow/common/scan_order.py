import sys

import numpy as np

LONG_STITCH = 150.0


def read_input(path):
    names, points, lengths = [], [], []
    start = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "flop":
                names.append(fields[1])
                points.append((float(fields[2]), float(fields[3])))
            elif fields[0] == "length":
                lengths.append(int(fields[2]))
            elif fields[0] == "start":
                start = (float(fields[1]), float(fields[2]))
            else:
                raise SystemExit(f"scan_order: unreadable line: {line.rstrip()}")
    return names, np.array(points), lengths, start


# NEAREST NEIGHBOUR TOUR
def nearest_neighbour(points, start):
    count = len(points)
    visited = np.zeros(count, dtype=bool)
    order = np.empty(count, dtype=int)
    current = np.array(start)
    for step in range(count):
        distance = np.abs(points[:, 0] - current[0]) + np.abs(points[:, 1] - current[1])
        distance[visited] = np.inf
        nearest = int(np.argmin(distance))
        order[step] = nearest
        visited[nearest] = True
        current = points[nearest]
    return order


def stitch_lengths(points, order):
    path = points[order]
    return np.abs(np.diff(path[:, 0])) + np.abs(np.diff(path[:, 1]))


# 2-OPT ON LONG STITCHES
# Each long stitch (i, i+1) is tried against every other stitch (j, j+1);
# the best exchange reverses the tour between them.
def repair_long_stitches(points, order, rounds=4000):
    for _ in range(rounds):
        lengths = stitch_lengths(points, order)
        long_edges = np.flatnonzero(lengths > LONG_STITCH)
        if len(long_edges) == 0:
            break
        improved = False
        for i in long_edges:
            path = points[order]
            a, b = path[i], path[i + 1]
            c, d = path[:-1], path[1:]
            old = lengths[i] + lengths
            new = (np.abs(a[0] - c[:, 0]) + np.abs(a[1] - c[:, 1])
                   + np.abs(b[0] - d[:, 0]) + np.abs(b[1] - d[:, 1]))
            gain = old - new
            gain[max(i - 1, 0):i + 2] = 0
            j = int(np.argmax(gain))
            if gain[j] > 1e-6:
                low, high = sorted((i, j))
                order[low + 1:high + 1] = order[low + 1:high + 1][::-1]
                improved = True
                break
        if not improved:
            break
    return order


def main():
    names, points, lengths, start = read_input(sys.argv[1])
    if sum(lengths) != len(names):
        raise SystemExit(f"scan_order: {len(names)} flops for chains of {sum(lengths)}")
    order = nearest_neighbour(points, start)
    order = repair_long_stitches(points, order)
    lengths_um = stitch_lengths(points, order)
    first = 0
    with open(sys.argv[2], "w") as out:
        for chain, length in enumerate(lengths):
            for index in order[first:first + length]:
                out.write(f"{chain} {names[index]}\n")
            first += length
    print(f"scan_order: {len(names)} flops, longest stitch {lengths_um.max():.1f} um, "
          f"{int((lengths_um > LONG_STITCH).sum())} stitches over {LONG_STITCH:.0f} um in the tour")


if __name__ == "__main__":
    main()
