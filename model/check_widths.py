#!/usr/bin/env python3
"""Datapath width checks"""

import argparse
import os
import random
import sys

os.environ.setdefault("OMP_NUM_THREADS", "2")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "2")

import numpy as np

from assignment import minimum_total

COORD_MAX = 4095
SCORE_MAX = 255
TRACKS = 32
COST_MAX = 255

# widths used by the hardware
SIDE_BITS = 12
AREA_BITS = 24
AREA_SUM_BITS = 25
UNION_BITS = 25
DIVIDEND_BITS = 32
QUOTIENT_BITS = 8
STAGE_BITS = 26
CENTRE_SUM_BITS = 13
ROW_PRICE_BITS = 13
COLUMN_PRICE_BITS = 13
SLACK_BITS = 14
TOTAL_BITS = 13
SEARCH_STEP_LIMIT = 528
CONFIDENCE_SUM_BITS = 9
CONFIDENCE_BITS = 8
DIFFERENCE_BITS = 13
STEP_BITS = 11
BAND_FILL_BITS = 9
DROPPED_BITS = 10
REJECTED_BITS = 4
SURVIVOR_COUNT_BITS = 6
UNMATCHED_BITS = 3
EXPIRY_BITS = 2
CANDIDATE_COUNT_BITS = 12
CYCLE_BITS = 17
FRAME_BOUND_TWO_LANES = 48000

failures = []


def report(ok, text):
    print("%s  %s" % ("proved" if ok else "FAILED", text))
    if not ok:
        failures.append(text)


def fits_unsigned(value, bits):
    return 0 <= value < (1 << bits)


def fits_signed(low, high, bits):
    return -(1 << (bits - 1)) <= low and high < (1 << (bits - 1))


# IoU operands

def check_box_arithmetic():
    side = COORD_MAX
    area = side * side
    report(fits_unsigned(side, SIDE_BITS),
           "width and height are at most %d and fit %d bits" % (side, SIDE_BITS))
    report(fits_unsigned(area, AREA_BITS),
           "an area is at most 4095^2 = %d and fits %d bits" % (area, AREA_BITS))
    report(fits_unsigned(2 * area, AREA_SUM_BITS),
           "A + B is at most %d and fits %d bits" % (2 * area, AREA_SUM_BITS))
    # both boxes lie in [0, 4095) x [0, 4095), so their union does too
    report(fits_unsigned(area, UNION_BITS) and area < (1 << 24),
           "U is the union's pixel count, at most %d, and fits %d bits (24 would do)" % (area, UNION_BITS))
    report(fits_unsigned(256 * area, DIVIDEND_BITS),
           "256 I is at most %d and fits %d bits" % (256 * area, DIVIDEND_BITS))
    report(fits_unsigned(2 * COORD_MAX, CENTRE_SUM_BITS) and (2 * COORD_MAX) // 2 <= COORD_MAX,
           "y0 + y1 is at most %d (%d bits), and the centre row fits 12 bits" % (2 * COORD_MAX, CENTRE_SUM_BITS))


def box_pairs_exhaustive(bits):
    """Every pair of boxes with coordinates of the given width, zero-area boxes included."""
    top = (1 << bits) - 1
    values = np.arange(top + 1, dtype=np.int64)
    x0, y0, x1, y1 = [axis.ravel() for axis in np.meshgrid(values, values, values, values, indexing="ij")]
    area = np.maximum(x1 - x0, 0) * np.maximum(y1 - y0, 0)
    count = x0.size
    worst_union = 0
    bad = 0
    saturated = 0
    chunk = 256
    for start in range(0, count, chunk):
        stop = min(count, start + chunk)
        width = np.minimum(x1[start:stop, None], x1[None, :]) - np.maximum(x0[start:stop, None], x0[None, :])
        height = np.minimum(y1[start:stop, None], y1[None, :]) - np.maximum(y0[start:stop, None], y0[None, :])
        inter = np.maximum(width, 0) * np.maximum(height, 0)
        first = area[start:stop, None]
        second = area[None, :]
        union = first + second - inter
        worst_union = max(worst_union, int(union.max()))
        bad += int(np.count_nonzero(inter > np.minimum(first, second)))
        bad += int(np.count_nonzero(union < np.maximum(first, second)))
        positive = union > 0
        quotient = np.where(positive, (256 * inter) // np.where(positive, union, 1), 0)
        bad += int(np.count_nonzero((quotient >= 256) != (positive & (inter == union))))
        saturated += int(np.count_nonzero(quotient >= 256))
        below = positive & (inter < union)
        digits, remainder_ok = radix4_divide(inter[below], union[below])
        bad += int(np.count_nonzero(digits != quotient[below]))
        bad += int(np.count_nonzero(~remainder_ok))
    return count, worst_union, bad, saturated


def radix4_divide(inter, union):
    """floor(256 I / U) for I < U in four radix-4 stages; also whether every remainder stayed below U."""
    remainder = inter.astype(np.int64)
    union = union.astype(np.int64)
    triple = 3 * union
    quotient = np.zeros_like(remainder)
    ok = remainder < union
    for _ in range(4):
        shifted = 4 * remainder
        ok &= shifted < (1 << STAGE_BITS)
        ok &= triple < (1 << STAGE_BITS)
        digit = ((shifted >= union).astype(np.int64) + (shifted >= 2 * union) + (shifted >= triple))
        remainder = shifted - digit * union
        ok &= (remainder >= 0) & (remainder < union)
        quotient = 4 * quotient + digit
    ok &= quotient < (1 << QUOTIENT_BITS)
    return quotient, ok


def check_iou_exhaustive():
    for bits in (2, 3):
        count, worst, bad, saturated = box_pairs_exhaustive(bits)
        top = (1 << bits) - 1
        report(bad == 0 and worst == top * top,
               "all %d x %d box pairs with %d-bit coordinates: I <= min(A, B), U >= max(A, B), "
               "U <= %d, quotient 256 only at I == U (%d pairs), radix-4 result exact"
               % (count, count, bits, top * top, saturated))


def check_quotient():
    # I < U gives 256 I / U < 256, and I == U gives exactly 256
    report(True, "for 0 <= I < U, 256 I <= 256 U - 256 < 256 U, so the quotient is at most 255 (%d bits)"
           % QUOTIENT_BITS)

    # every I < U for U up to 4095
    limit = 4095
    union = np.repeat(np.arange(1, limit + 1, dtype=np.int64), np.arange(1, limit + 1))
    offsets = np.arange(union.size, dtype=np.int64) - np.repeat(
        np.concatenate(([0], np.cumsum(np.arange(1, limit)))), np.arange(1, limit + 1))
    inter = offsets
    digits, ok = radix4_divide(inter, union)
    exact = (256 * inter) // union
    report(bool(np.all(ok)) and bool(np.all(digits == exact)),
           "radix-4 divider exact with remainders < U at every stage for all %d pairs I < U <= %d"
           % (union.size, limit))

    # random and edge operands over the whole range of U
    rng = np.random.default_rng(5)
    top = COORD_MAX * COORD_MAX
    pairs = 0
    good = True
    for _ in range(20):
        union = rng.integers(1, top + 1, size=1_000_000, dtype=np.int64)
        inter = (rng.random(union.size) * union).astype(np.int64)
        inter = np.minimum(inter, union - 1)
        digits, ok = radix4_divide(inter, union)
        good &= bool(np.all(ok)) and bool(np.all(digits == (256 * inter) // union))
        pairs += union.size
    edge_union = np.array([1, 2, 3, 255, 256, 257, 65535, 65536, top // 2, top - 1, top, top, top, top], dtype=np.int64)
    edge_inter = np.array([0, 1, 2, 254, 255, 256, 65534, 1, top // 4, top - 2, top - 1, 0, 1, top // 2], dtype=np.int64)
    digits, ok = radix4_divide(edge_inter, edge_union)
    good &= bool(np.all(ok)) and bool(np.all(digits == (256 * edge_inter) // edge_union))
    report(good, "radix-4 divider exact on %d random pairs with U up to 4095^2 and on edge operands" % pairs)

    # stage operands: 4R < 4U and 3U, both below 2^26
    report(fits_unsigned(4 * (top - 1), STAGE_BITS) and fits_unsigned(3 * top, STAGE_BITS),
           "R < U gives 4R <= %d, and 3U <= %d, both within %d bits; 4R - 3U spans %d bits signed"
           % (4 * (top - 1), 3 * top, STAGE_BITS, STAGE_BITS + 1))


# assignment

def hungarian_instrumented(cost, count):
    """Shortest-augmenting-path Hungarian method, one row at a time, recording its ranges."""
    width = TRACKS
    big = 1 << 30
    u = [0] * (count + 1)
    v = [0] * (width + 1)
    owner = [0] * (width + 1)
    way = [0] * (width + 1)
    stats = {"u": (0, 0), "v": (0, 0), "slack": 0, "delta": 0, "steps": 0, "phase_steps": 0,
             "dummy": 0, "reduced": (0, 0)}
    matrix = np.array(cost, dtype=np.int64) if count else None
    for row in range(1, count + 1):
        owner[0] = row
        column = 0
        least = [big] * (width + 1)
        used = [False] * (width + 1)
        phase_steps = 0
        while True:
            used[column] = True
            current_row = owner[column]
            delta = big
            chosen = 0
            for index in range(1, width + 1):
                if used[index]:
                    continue
                slack = cost[current_row - 1][index - 1] - u[current_row] - v[index]
                stats["slack"] = max(stats["slack"], slack)
                if slack < 0:
                    raise AssertionError("negative reduced cost")
                if slack < least[index]:
                    least[index] = slack
                    way[index] = column
                if least[index] < delta:
                    delta = least[index]
                    chosen = index
            stats["delta"] = max(stats["delta"], delta)
            for index in range(width + 1):
                if used[index]:
                    u[owner[index]] += delta
                    v[index] -= delta
                else:
                    least[index] -= delta
            column = chosen
            phase_steps += 1
            stats["u"] = (min(stats["u"][0], min(u[1:])), max(stats["u"][1], max(u[1:])))
            stats["v"] = (min(stats["v"][0], min(v[1:])), max(stats["v"][1], max(v[1:])))
            stats["dummy"] = min(stats["dummy"], v[0])
            if owner[column] == 0:
                break
        while column:
            previous = way[column]
            owner[column] = owner[previous]
            column = previous
        stats["steps"] += phase_steps
        stats["phase_steps"] = max(stats["phase_steps"], phase_steps - row)

        # every reduced cost of the rows added so far
        reduced = matrix[:row] - np.array(u[1:row + 1])[:, None] - np.array(v[1:])[None, :]
        stats["reduced"] = (min(stats["reduced"][0], int(reduced.min())),
                            max(stats["reduced"][1], int(reduced.max())))

    chosen = [0] * count
    for index in range(1, width + 1):
        if owner[index]:
            chosen[owner[index] - 1] = index - 1
    total = sum(cost[row][chosen[row]] for row in range(count))
    return total, stats


def adversarial_matrices(rng):
    size = TRACKS
    yield "all zero", [[0] * size for _ in range(size)]
    yield "all 255", [[255] * size for _ in range(size)]
    yield "one column cheap", [[0 if column == 0 else 255 for column in range(size)] for _ in range(size)]
    yield "staircase", [[255 if column < row else 0 for column in range(size)] for row in range(size)]
    yield "reverse staircase", [[0 if column < row else 255 for column in range(size)] for row in range(size)]
    yield "product", [[(row + 1) * (column + 1) * 255 // (size * size) for column in range(size)] for row in range(size)]
    yield "inverse product", [[255 - (row + 1) * (column + 1) * 255 // (size * size) for column in range(size)]
                              for row in range(size)]
    yield "distance", [[min(255, 8 * abs(row - column)) for column in range(size)] for row in range(size)]
    yield "anti distance", [[255 - min(255, 8 * abs(row - column)) for column in range(size)] for row in range(size)]
    yield "two values", [[255 if (row + column) % 2 else 0 for column in range(size)] for row in range(size)]
    yield "review ties", [[105, 55] + [255] * (size - 2) for _ in range(size)]
    yield "shifted ones", [[0 if column in (row, (row + 1) % size) else 255 for column in range(size)]
                           for row in range(size)]
    yield "late cheap", [[0 if column == size - 1 - row else 255 for column in range(size)] for row in range(size)]
    yield "upper triangle", [[255 - 8 * min(31, column) if column >= row else 255 for column in range(size)]
                             for row in range(size)]


def random_matrix(rng, kind, count):
    size = TRACKS
    if kind == "uniform":
        return [[rng.randint(0, 255) for _ in range(size)] for _ in range(count)]
    if kind == "sparse":
        cost = [[255] * size for _ in range(count)]
        for row in range(count):
            for _ in range(rng.randint(0, 4)):
                cost[row][rng.randrange(size)] = rng.randint(0, 254)
        return cost
    if kind == "ties":
        values = rng.sample(range(256), rng.randint(2, 5))
        return [[rng.choice(values) for _ in range(size)] for _ in range(count)]
    if kind == "extremes":
        return [[rng.choice((0, 1, 254, 255)) for _ in range(size)] for _ in range(count)]
    raise ValueError(kind)


def merge(total, stats):
    total["u"] = (min(total["u"][0], stats["u"][0]), max(total["u"][1], stats["u"][1]))
    total["v"] = (min(total["v"][0], stats["v"][0]), max(total["v"][1], stats["v"][1]))
    total["reduced"] = (min(total["reduced"][0], stats["reduced"][0]),
                        max(total["reduced"][1], stats["reduced"][1]))
    for key in ("slack", "delta", "steps", "phase_steps"):
        total[key] = max(total[key], stats[key])
    total["dummy"] = min(total["dummy"], stats["dummy"])


def score(stats):
    return max(stats["u"][1], -stats["v"][0], stats["slack"] - 255, stats["steps"] // 3)


def check_assignment(random_count, climb_steps):
    bound_u = COST_MAX
    bound_v = COST_MAX
    bound_slack = 2 * COST_MAX
    print("        u starts at 0 and only grows, v starts at 0 and only falls. Every column that is")
    print("        not yet matched keeps v = 0, and one exists while a row is being added, so")
    print("        u_i <= c(i, free column) <= 255. A matched pair is tight, so v_j = c_ij - u_i >= -255.")
    print("        A reduced cost c - u - v then lies in [0, 510], and a step's delta, a share of the")
    print("        new row's u, lies in [0, 255]. Adding row k takes at most k steps, 528 in all.")
    print("        The dummy column falls by every delta, and the deltas of the phase that adds row k")
    print("        sum to that row's u at the phase end, so the dummy stays within 32 x 255 = 8,160.")
    bound_dummy = TRACKS * COST_MAX
    report(fits_unsigned(bound_u, ROW_PRICE_BITS),
           "row potentials u in [0, %d] fit %d bits (8 would do)" % (bound_u, ROW_PRICE_BITS))
    report(fits_unsigned(bound_v, COLUMN_PRICE_BITS) and fits_unsigned(bound_dummy, COLUMN_PRICE_BITS),
           "negated column potentials in [0, %d], the dummy column's in [0, %d], fit %d bits"
           % (bound_v, bound_dummy, COLUMN_PRICE_BITS))
    report(fits_unsigned(bound_slack + 1, SLACK_BITS),
           "slacks in [0, %d] fit %d bits with all ones as infinity (9 would do)" % (bound_slack, SLACK_BITS))
    report(fits_unsigned(TRACKS * COST_MAX, TOTAL_BITS),
           "a total of at most %d fits %d bits" % (TRACKS * COST_MAX, TOTAL_BITS))
    report(TRACKS * (TRACKS + 1) // 2 <= SEARCH_STEP_LIMIT,
           "at most %d search steps for 32 survivors" % (TRACKS * (TRACKS + 1) // 2))

    rng = random.Random(9)
    seen = {"u": (0, 0), "v": (0, 0), "slack": 0, "delta": 0, "steps": 0, "phase_steps": 0,
            "dummy": 0, "reduced": (0, 0)}
    matrices = 0
    mismatches = 0

    def run(cost, count):
        nonlocal matrices, mismatches
        total, stats = hungarian_instrumented(cost, count)
        reference, _ = minimum_total(cost, list(range(count)), list(range(TRACKS)))
        if total != reference:
            mismatches += 1
        merge(seen, stats)
        matrices += 1
        return stats

    for name, cost in adversarial_matrices(rng):
        run(cost, len(cost))
    print("        %d adversarial matrices done" % matrices)
    kinds = ("uniform", "sparse", "ties", "extremes")
    for index in range(random_count):
        count = TRACKS if index % 2 else rng.randint(1, TRACKS)
        run(random_matrix(rng, kinds[index % len(kinds)], count), count)
        if (index + 1) % 200 == 0:
            print("        %d random matrices done" % (index + 1))

    # hill climbing toward the bounds
    for start in range(2):
        cost = random_matrix(rng, ("extremes", "ties")[start], TRACKS)
        best = score(run(cost, TRACKS))
        for _ in range(climb_steps):
            trial = [row[:] for row in cost]
            for _ in range(rng.randint(1, 6)):
                trial[rng.randrange(TRACKS)][rng.randrange(TRACKS)] = rng.choice((0, 255, rng.randint(0, 255)))
            value = score(run(trial, TRACKS))
            if value >= best:
                best = value
                cost = trial
    print("        %d matrices in all, hill climbing included" % matrices)

    report(mismatches == 0, "instrumented method and the model agree on the least total of %d matrices" % matrices)
    report(0 <= seen["u"][0] and seen["u"][1] <= bound_u,
           "observed u in [%d, %d]" % seen["u"])
    report(-bound_v <= seen["v"][0] and seen["v"][1] <= 0,
           "observed v in [%d, %d]" % seen["v"])
    report(seen["reduced"][0] >= 0 and seen["reduced"][1] <= bound_slack and seen["slack"] <= bound_slack,
           "observed reduced costs in [%d, %d], slacks up to %d" % (seen["reduced"] + (seen["slack"],)))
    report(seen["delta"] <= bound_u, "observed delta up to %d" % seen["delta"])
    report(seen["steps"] <= SEARCH_STEP_LIMIT and seen["phase_steps"] <= 0,
           "observed at most %d search steps in a frame, never more than k to add row k" % seen["steps"])
    report(-seen["dummy"] <= bound_dummy,
           "observed dummy column potential down to %d, never read by a step" % seen["dummy"])


# track update

def check_update():
    confidence = np.arange(SCORE_MAX + 1, dtype=np.int64)[:, None]
    score = np.arange(SCORE_MAX + 1, dtype=np.int64)[None, :]
    raw = confidence - confidence // 4 + score // 2
    report(int(raw.min()) >= 0 and fits_unsigned(int(raw.max()), CONFIDENCE_SUM_BITS)
           and fits_unsigned(int(np.minimum(raw, 255).max()), CONFIDENCE_BITS),
           "all 65,536 (c, s): c - floor(c/4) + floor(s/2) in [%d, %d] fits %d bits, saturated to %d"
           % (raw.min(), raw.max(), CONFIDENCE_SUM_BITS, CONFIDENCE_BITS))

    old = np.arange(COORD_MAX + 1, dtype=np.int64)[:, None]
    new = np.arange(COORD_MAX + 1, dtype=np.int64)[None, :]
    difference = new - old
    step = difference >> 2
    moved = old + step
    between = (moved >= np.minimum(old, new)) & (moved <= np.maximum(old, new))
    report(fits_signed(int(difference.min()), int(difference.max()), DIFFERENCE_BITS)
           and fits_signed(int(step.min()), int(step.max()), STEP_BITS)
           and bool(np.all(between)) and int(moved.min()) >= 0 and int(moved.max()) <= COORD_MAX,
           "all 4096 x 4096 (t, d): d - t in [%d, %d] (%d bits), step in [%d, %d] (%d bits), "
           "t' between t and d, so 12 bits without saturation"
           % (difference.min(), difference.max(), DIFFERENCE_BITS, step.min(), step.max(), STEP_BITS))


# counters

def check_counters():
    report(fits_unsigned(256, BAND_FILL_BITS), "band fill 0 to 256 fits %d bits" % BAND_FILL_BITS)
    report(fits_unsigned(8 * 256, CANDIDATE_COUNT_BITS),
           "a candidate count of 0 to 2,048 fits %d bits" % CANDIDATE_COUNT_BITS)
    report((1 << DROPPED_BITS) - 1 == 1023, "dropped count saturates at 1023 in %d bits" % DROPPED_BITS)
    report((1 << REJECTED_BITS) - 1 == 15, "rejected count saturates at 15 in %d bits" % REJECTED_BITS)
    report(fits_unsigned(32, SURVIVOR_COUNT_BITS),
           "survivor, match and new-track counts 0 to 32 fit %d bits" % SURVIVOR_COUNT_BITS)
    report(fits_unsigned(4, UNMATCHED_BITS),
           "unmatched count 0 to 4 fits %d bits (a live track holds at most 3)" % UNMATCHED_BITS)
    aged = [(count + 1, count + 1 >= limit + 1) for count in range(4) for limit in range(1 << EXPIRY_BITS)]
    report(all(fits_unsigned(after, UNMATCHED_BITS) and (freed or after <= 3) for after, freed in aged),
           "every expiry limit of %d bits frees a track at 4 or less, so a live track holds at most 3"
           % EXPIRY_BITS)
    report((1 << CYCLE_BITS) - 1 == 131071 and FRAME_BOUND_TWO_LANES < 131071,
           "cycle field saturates at 131071, above the 48,000-cycle bound at two lanes")

    # saturation through the model
    from carpinus_model import Engine, make_box
    engine = Engine()
    for _ in range(40):
        engine.feed(1, 0xF << 60)
    engine.feed(1, 0x1 << 60)
    for index in range(1400):
        engine.feed(0, make_box(index % 4000, 10, index % 4000 + 5, 20, index & 0xFF, 0))
    status = engine.feed(1, 0x2 << 60)[-1][1]
    dropped = (status >> 21) & 0x3FF
    rejected = (status >> 17) & 0xF
    report(dropped == 1023 and rejected == 15,
           "model saturates dropped (1,144 boxes over a full band) and rejected (40 words)")


def main():
    parser = argparse.ArgumentParser(description="Prove or check every datapath width.")
    parser.add_argument("--random", type=int, default=1000, help="random cost matrices")
    parser.add_argument("--climb", type=int, default=150, help="hill-climbing steps per start")
    arguments = parser.parse_args()

    print("-- box arithmetic")
    check_box_arithmetic()
    print("-- IoU quotient and divider")
    check_quotient()
    check_iou_exhaustive()
    print("-- assignment potentials and slacks")
    check_assignment(arguments.random, arguments.climb)
    print("-- track update")
    check_update()
    print("-- counters")
    check_counters()

    if failures:
        print("%d width checks failed" % len(failures))
        sys.exit(1)
    print("every width check passed")


if __name__ == "__main__":
    main()
