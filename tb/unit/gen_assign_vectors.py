#!/usr/bin/env python3
"""Assignment unit test vectors."""

import argparse
import itertools
import os
import random
import sys

TRACKS = 32
FREE = 255


def min_total(cost, rows, cols):
    """Least total of an assignment of every row in rows to a distinct column of cols."""
    count = len(rows)
    width = len(cols)
    if count == 0:
        return 0
    if count > width:
        return None
    big = 1 << 40
    u = [0] * (count + 1)
    v = [0] * (width + 1)
    owner = [0] * (width + 1)
    way = [0] * (width + 1)
    for i in range(1, count + 1):
        owner[0] = i
        j0 = 0
        minv = [big] * (width + 1)
        used = [False] * (width + 1)
        while True:
            used[j0] = True
            i0 = owner[j0]
            costs = cost[rows[i0 - 1]]
            delta = big
            j1 = 0
            for j in range(1, width + 1):
                if not used[j]:
                    reduced = costs[cols[j - 1]] - u[i0] - v[j]
                    if reduced < minv[j]:
                        minv[j] = reduced
                        way[j] = j0
                    if minv[j] < delta:
                        delta = minv[j]
                        j1 = j
            for j in range(width + 1):
                if used[j]:
                    u[owner[j]] += delta
                    v[j] -= delta
                else:
                    minv[j] -= delta
            j0 = j1
            if owner[j0] == 0:
                break
        while j0:
            j1 = way[j0]
            owner[j0] = owner[j1]
            j0 = j1
    return sum(cost[rows[owner[j] - 1]][cols[j - 1]] for j in range(1, width + 1) if owner[j])


def brute_total(cost, count):
    best = None
    for perm in itertools.permutations(range(TRACKS), count):
        total = sum(cost[s][perm[s]] for s in range(count))
        if best is None or total < best:
            best = total
    return best


def expected(cost, count):
    """Lexicographically least assignment among those of least total, by its definition."""
    target = min_total(cost, list(range(count)), list(range(TRACKS)))
    taken = []
    spent = 0
    for s in range(count):
        rest = list(range(s + 1, count))
        for t in range(TRACKS):
            if t in taken:
                continue
            cols = [c for c in range(TRACKS) if c not in taken and c != t]
            if spent + cost[s][t] + min_total(cost, rest, cols) == target:
                taken.append(t)
                spent += cost[s][t]
                break
        else:
            raise RuntimeError("no track reaches the least total")
    assert spent == target
    return taken, target


def row_hex(row):
    value = 0
    for t, c in enumerate(row):
        value |= c << (8 * t)
    return "%064x" % value


def pack(cost, count, tracks, hits):
    track_word = 0
    hit_word = 0
    for s, t in enumerate(tracks):
        track_word |= t << (5 * s)
        hit_word |= hits[s] << s
    fields = ["%d" % count] + [row_hex(cost[s]) for s in range(TRACKS)]
    fields += ["%040x" % track_word, "%08x" % hit_word]
    return " ".join(fields)


def free_matrix():
    return [[FREE] * TRACKS for _ in range(TRACKS)]


def directed():
    cases = []

    # two survivors, equal totals on tracks 0 and 1
    cost = free_matrix()
    for s in range(2):
        cost[s][0] = 105
        cost[s][1] = 55
    cases.append(("review_tie", cost, 2))

    # equal slacks during the search pick different optima
    cost = free_matrix()
    cost[0][:3] = [3, 3, 3]
    cost[1][:3] = [0, 1, 0]
    cost[2][:3] = [3, 0, 3]
    cases.append(("review_equal_slack", cost, 3))

    # a column with negative potential is refilled through an unmatched track
    cost = free_matrix()
    cost[0][:5] = [2, 2, 1, 255, 255]
    cost[1][:5] = [1, 2, 2, 2, 1]
    cost[2][:5] = [255, 255, 1, 1, 2]
    cost[3][:5] = [2, 2, 1, 2, 255]
    cases.append(("release_chain", cost, 4))

    for count in (0, 1, 5, 31, 32):
        cases.append(("all_free_%d" % count, free_matrix(), count))

    # one live track wanted by every survivor
    cost = free_matrix()
    for s in range(TRACKS):
        cost[s][7] = 10
    cases.append(("one_live_track", cost, 32))

    # identity of zero costs in reverse order
    cost = free_matrix()
    for s in range(TRACKS):
        cost[s][TRACKS - 1 - s] = 0
    cases.append(("reverse_diagonal", cost, 32))

    # every cost equal
    cost = [[7] * TRACKS for _ in range(TRACKS)]
    cases.append(("all_equal", cost, 32))
    return cases


def random_cases(rng, total):
    cases = []
    counts = [1, 31, 32, 2, 3, 4, 8, 16, 24]
    for k in range(total):
        count = counts[k % len(counts)] if k < 3 * len(counts) else rng.randint(1, TRACKS)
        if k % 2 == 0:
            values = rng.sample([0, 10, 55, 105, 128, 200, 250, 254, 255], rng.choice([3, 4]))
            cost = [[rng.choice(values) for _ in range(TRACKS)] for _ in range(TRACKS)]
            name = "few_values_%d" % k
        else:
            cost = [[rng.randint(0, 255) for _ in range(TRACKS)] for _ in range(TRACKS)]
            name = "full_range_%d" % k
        cases.append((name, cost, count))
    return cases


def small_cases(rng, total):
    cases = []
    for k in range(total):
        count = rng.randint(1, 5)
        values = rng.sample([0, 1, 2, 100, 255], 3)
        cost = free_matrix()
        for s in range(count):
            for t in range(6):
                cost[s][t] = rng.choice(values)
        cases.append(("small_%d" % k, cost, count))
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="/var/cache/carpinus/assign/vectors.txt")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=260)
    parser.add_argument("--small", type=int, default=60)
    parser.add_argument("--corrupt", type=int, default=-1,
                        help="vector whose expected track of survivor 0 is made wrong")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    cases = directed() + small_cases(rng, args.small) + random_cases(rng, args.random)
    lines = []
    for index, (name, cost, count) in enumerate(cases):
        tracks, total = expected(cost, count)

        # check the least total against enumeration on small sizes
        if count <= 3:
            brute = brute_total(cost, count)
            if brute != total:
                sys.exit("FAIL %s: least total %d, enumeration %d" % (name, total, brute))

        hits = [1 if cost[s][t] < FREE else 0 for s, t in enumerate(tracks)]
        if index == args.corrupt:
            tracks[0] = (tracks[0] + 1) % TRACKS
        lines.append("%s %s" % (name, pack(cost, count, tracks, hits)))
        if index % 50 == 0:
            print("generated %d of %d (%s, n %d, total %d)" % (index + 1, len(cases), name, count, total))

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("%d\n" % len(lines))
        handle.write("\n".join(lines) + "\n")
    print("wrote %d vectors to %s" % (len(lines), args.out))


if __name__ == "__main__":
    main()
