#!/usr/bin/env python3
"""Write the candidate loop testbench vectors.

The expected survivors and IoU values come from the rules of the
non-maximum suppression section of the interface document. Output files are
written as 128-bit hex lines for $readmemh into the folder given.
"""

import argparse
import os
import random

BAND_ROWS = [135 * k for k in range(1, 8)]


def length(low, high):
    return high - low if high > low else 0


def unpack(word):
    return ((word >> 52) & 0xFFF, (word >> 40) & 0xFFF, (word >> 28) & 0xFFF, (word >> 16) & 0xFFF)


def iou(box_a, box_b):
    ax0, ay0, ax1, ay1 = box_a
    bx0, by0, bx1, by1 = box_b
    area_a = length(ax0, ax1) * length(ay0, ay1)
    area_b = length(bx0, bx1) * length(by0, by1)
    inter = length(max(ax0, bx0), min(ax1, bx1)) * length(max(ay0, by0), min(ay1, by1))
    union = area_a + area_b - inter
    if union == 0:
        return 0
    return min(255, 256 * inter // union)


def pack(x0, y0, x1, y1, score, cls, scale=0):
    return (x0 << 52) | (y0 << 40) | (x1 << 28) | (y1 << 16) | (score << 8) | (cls << 4) | scale


def band_of(word):
    _, y0, _, y1 = unpack(word)
    centre = (y0 + y1) // 2
    return sum(1 for row in BAND_ROWS if row <= centre)


def nms(candidates, thresholds):
    kept = []
    for word, band in candidates:
        if len(kept) == 32:
            break
        cls = (word >> 4) & 0xF
        suppressed = False
        for kept_word, kept_band in kept:
            if (kept_word >> 4) & 0xF != cls or abs(kept_band - band) > 1:
                continue
            if iou(unpack(word), unpack(kept_word)) > thresholds[cls]:
                suppressed = True
                break
        if not suppressed:
            kept.append((word, band))
    return [word for word, _ in kept]


def clustered_box(rng, centres, spread, size):
    cx, cy = rng.choice(centres)
    x0 = max(0, min(4095, cx + rng.randint(-spread, spread)))
    y0 = max(0, min(4095, cy + rng.randint(-spread, spread)))
    x1 = min(4095, x0 + rng.randint(0, size))
    y1 = min(4095, y0 + rng.randint(0, size))
    return x0, y0, x1, y1


def jittered_box(rng, templates, spread):
    x0, y0, x1, y1 = (min(4095, max(0, value + rng.randint(-spread, spread))) for value in rng.choice(templates))
    return x0, y0, x1, y1


def random_frame(rng, count, classes, thresholds, places=6, spread=0):
    centres = [(rng.randint(0, 3800), rng.randint(0, 1000)) for _ in range(places)]
    templates = [(x, y, x + rng.randint(20, 200), y + rng.randint(20, 200)) for x, y in centres]
    candidates = []
    for _ in range(count):
        if spread:
            box = jittered_box(rng, templates, spread)
        else:
            box = clustered_box(rng, centres, 60, 200)
        word = pack(*box, rng.randint(0, 255), rng.choice(classes), rng.randint(0, 15))
        candidates.append((word, band_of(word)))
    candidates.sort(key=lambda item: -((item[0] >> 8) & 0xFF))
    return candidates, thresholds


def special_frame(rng):
    # Zero-area and identical boxes
    candidates = []
    base = [(100, 200, 300, 330), (110, 210, 300, 330), (500, 600, 500, 700), (700, 100, 650, 90)]
    for _ in range(120):
        kind = rng.randint(0, 3)
        if kind == 0:
            box = rng.choice(base)
        elif kind == 1:
            x0 = rng.randint(0, 4095)
            y0 = rng.randint(0, 1100)
            box = (x0, y0, rng.randint(0, x0), rng.randint(y0, min(4095, y0 + 50)))
        elif kind == 2:
            box = (100, 200, 300, 330)
        else:
            box = clustered_box(rng, [(100, 200)], 20, 250)
        word = pack(*box, rng.randint(0, 255), rng.randint(0, 2))
        candidates.append((word, band_of(word)))
    thresholds = [0, 128, 255] + [rng.randint(0, 255) for _ in range(13)]
    return candidates, thresholds


def throughput_frame():
    # 31 disjoint keeps, then candidates that only the last-ranked entry suppresses
    candidates = []
    for k in range(31):
        word = pack(10 + 120 * k, 420, 110 + 120 * k, 500, 250, 0)
        candidates.append((word, band_of(word)))
    for k in range(1024 - 31):
        word = pack(10 + 120 * 30 + 1 + (k % 3), 421, 110 + 120 * 30, 500, 200, 0)
        candidates.append((word, band_of(word)))
    return candidates, [128] * 16


def iou_vectors(rng):
    pairs = []
    full = (0, 0, 4095, 4095)
    edges = [
        (full, full),
        (full, (0, 0, 4095, 4094)),
        (full, (1, 1, 4095, 4095)),
        (full, (0, 0, 1, 1)),
        (full, (4094, 4094, 4095, 4095)),
        ((0, 0, 0, 0), (0, 0, 0, 0)),
        ((5, 5, 5, 9), (7, 3, 7, 3)),
        ((5, 5, 5, 9), (0, 0, 10, 10)),
        ((10, 10, 2, 2), (10, 10, 2, 2)),
        ((0, 0, 10, 10), (0, 0, 10, 10)),
        ((0, 0, 10, 10), (10, 0, 20, 10)),
        ((0, 0, 2048, 4095), (2047, 0, 4095, 4095)),
        ((0, 0, 4095, 4095), (0, 0, 4095, 2048)),
        ((100, 100, 200, 200), (100, 100, 200, 201)),
    ]
    pairs.extend(edges)
    pairs.extend((b, a) for a, b in edges)
    for _ in range(3000):
        a = tuple(rng.randint(0, 4095) for _ in range(4))
        pairs.append((a, tuple(rng.randint(0, 4095) for _ in range(4))))
    for _ in range(3000):
        a = clustered_box(rng, [(2000, 2000)], 300, 1500)
        pairs.append((a, clustered_box(rng, [(2000, 2000)], 300, 1500)))
    for _ in range(500):
        a = clustered_box(rng, [(2000, 2000)], 2, 4)
        pairs.append((a, a))
    return [(a, b, iou(a, b)) for a, b in pairs]


def box_bits(box):
    x0, y0, x1, y1 = box
    return (x0 << 36) | (y0 << 24) | (x1 << 12) | y1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.folder, exist_ok=True)

    frames = []
    mixed = [0, 128, 255] + [rng.randint(0, 255) for _ in range(13)]
    frames.append(random_frame(rng, 300, [0, 1, 2], mixed) + (0,))
    frames.append(special_frame(rng) + (0,))
    frames.append(random_frame(rng, 200, [0, 1, 3], [0] * 16) + (1,))
    frames.append(random_frame(rng, 200, [0, 1], [255] * 16) + (1,))
    frames.append(([], [128] * 16, 0))
    frames.append(random_frame(rng, 5, [0], [128] * 16) + (0,))
    for _ in range(6):
        thresholds = [rng.choice([0, 64, 128, 200, 255]) for _ in range(16)]
        places = rng.randint(1, 4)
        spread = rng.choice([3, 10, 30])
        frame = random_frame(rng, rng.randint(50, 400), [0, 1, 2, 3, 4], thresholds, places, spread)
        frames.append(frame + (rng.randint(0, 1),))
    frames.append(random_frame(rng, 300, [0, 1], [128] * 16, 2, 4) + (1,))
    frames.append(random_frame(rng, 300, [0, 1, 2], [200] * 16, 3, 12) + (0,))
    frames.append(throughput_frame() + (3,))

    lines = [len(frames)]
    total_survivors = 0
    for candidates, thresholds, flags in frames:
        survivors = nms(candidates, thresholds)
        total_survivors += len(survivors)
        lines.append((flags << 32) | (len(survivors) << 16) | len(candidates))
        lines.append(sum(t << (8 * c) for c, t in enumerate(thresholds)))
        lines.extend((band << 64) | word for word, band in candidates)
        lines.extend(survivors)
    with open(os.path.join(args.folder, "frames.hex"), "w") as out:
        out.writelines(f"{line:032x}\n" for line in lines)

    vectors = iou_vectors(rng)
    with open(os.path.join(args.folder, "iou.hex"), "w") as out:
        out.write(f"{len(vectors):032x}\n")
        out.writelines(f"{(box_bits(a) << 56) | (box_bits(b) << 8) | value:032x}\n" for a, b, value in vectors)

    print(f"wrote {len(frames)} frames ({total_survivors} survivors) and {len(vectors)} IoU vectors to {args.folder}")


if __name__ == "__main__":
    main()
