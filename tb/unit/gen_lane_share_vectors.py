#!/usr/bin/env python3
"""Write the lane sharing testbench vectors."""

import argparse
import os
import random

BAND_ROWS = [135 * k for k in range(1, 8)]
TRACKS = 32
SURVIVOR_LIMIT = 32


def length(low, high):
    return high - low if high > low else 0


def unpack(word):
    return ((word >> 52) & 0xFFF, (word >> 40) & 0xFFF, (word >> 28) & 0xFFF, (word >> 16) & 0xFFF)


def class_of(word):
    return (word >> 4) & 0xF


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


def issue_frame():
    # 31 disjoint kept boxes, a wide box that matches all of them and that group 0
    # suppresses, then a box of another class kept at once as the 32nd survivor
    candidates = []
    for i in range(31):
        x0 = 250 * (i % 16)
        y0 = 250 * (i // 16)
        candidates.append((pack(x0, y0, x0 + 200, y0 + 200, 255, 0), 0))
    candidates.append((pack(0, 0, 4000, 460, 100, 0), 0))
    candidates.append((pack(3900, 3900, 3950, 3950, 50, 1), 0))
    thresholds = [0] + [128] * 15
    tracks = [track_word(unpack(word), 100, 0) for word, _ in candidates[:31]]
    tracks.append(track_word((3900, 3000, 4000, 3100), 100, 0))
    return candidates, thresholds, tracks


def latest_held_group(lanes):
    # Find the latest suppressing group of a candidate with 31 matching entries
    # whose last issued group still holds the loop's end
    groups = -(-31 // lanes)
    held = [g for g in range(groups) if held_cycles(groups, g) > 0]
    return max(held) if held else 0


def held_cycles(groups, group):
    # Cycles by which the last issued group holds the loop's end when a
    # candidate suppressed by a group is followed at once by the 32nd keep,
    # which has no matching entry
    return max(0, min(groups, group + 12) - group - 6)


def row_frame(rng, lanes, group, kept_first=31):
    # Narrow boxes side by side in band 0, one of them repeated where the given
    # group suppresses it, then keeps without a matching entry up to 32
    candidates = []
    for i in range(kept_first):
        x0 = 130 * i + rng.randint(0, 20)
        candidates.append((pack(x0, 40, x0 + rng.randint(40, 100), 100 + rng.randint(0, 30), 250, 0), 0))
    rank = group * lanes + rng.randrange(min(lanes, kept_first - group * lanes))
    candidates.append(((candidates[rank][0] & ~0xFF00) | (200 << 8), 0))
    far = pack(1000, 900, 1100, 960, 150, 0)
    other = pack(rng.randint(0, 3000), 40, rng.randint(3000, 4095), 120, 140, 1)
    for word in [far, other][: 32 - kept_first]:
        candidates.append((word, band_of(word)))
    for _ in range(rng.randint(0, 5)):
        word = pack(*clustered_box(rng, [(500, 50)], 40, 200), 100, 0)
        candidates.append((word, band_of(word)))
    thresholds = [rng.randint(0, 200) for _ in range(16)]
    return candidates, thresholds


def loop_end_frame(rng, lanes):
    # Kept boxes in bands 0 to 3, those of the main class within one band of a
    # middle band, suppressed repeats among them, then a repeat of one of the
    # main class followed at once by the last keeps, which match no entry
    main = rng.randrange(16)
    others = rng.sample([c for c in range(16) if c != main], 3)
    kept_first = rng.choice([31, 31, 30])
    needed = min(kept_first, 6 * lanes + 1)
    count = rng.randint(needed, kept_first) if rng.random() < 0.8 else rng.randint(1, kept_first)
    middle = rng.randint(1, 2)
    chosen = sorted(rng.sample(range(kept_first), count))

    # Pick the repeated rank, mostly in a group that holds the loop's end
    groups = -(-count // lanes)
    held = [g for g in range(groups) if held_cycles(groups, g) > 0]
    group = rng.choice(held) if held and rng.random() < 0.8 else rng.randrange(groups)
    rank = group * lanes + rng.randrange(min(lanes, count - group * lanes))

    kept = []
    for i in range(kept_first):
        if i in chosen:
            cls = main
            band = middle if chosen.index(i) == rank else rng.randint(middle - 1, middle + 1)
        else:
            cls = rng.choice(others)
            band = rng.randint(0, 3)
        x0 = 132 * i + rng.randint(0, 10)
        y0 = 135 * band + rng.randint(5, 60)
        word = pack(x0, y0, x0 + rng.randint(1, 110), y0 + rng.randint(1, 70), 255 - i, cls, rng.randint(0, 15))
        kept.append((word, band_of(word)))

    candidates = []
    for item in kept:
        candidates.append(item)
        if rng.random() < 0.2:
            word, band = rng.choice(candidates)
            candidates.append((word ^ (rng.randint(1, 255) << 8), band))
    word, band = kept[chosen[rank]]
    candidates.append(((word & ~0xFF00) | (120 << 8), band))

    far = pack(2000, 935, 2100, 1000, 90, main)
    absent = [c for c in range(16) if c != main and c not in others]
    other = pack(rng.randint(0, 3000), 200, rng.randint(3000, 4095), 300, 80, rng.choice(absent))
    for word in rng.sample([far, other], 32 - kept_first):
        candidates.append((word, band_of(word)))
    for _ in range(rng.randint(0, 8)):
        word = pack(*clustered_box(rng, [(2000, 100)], 300, 300), rng.randint(0, 79), rng.randrange(16))
        candidates.append((word, band_of(word)))
    thresholds = [rng.randint(0, 254) for _ in range(16)]
    return candidates, thresholds


def loop_end(candidates, thresholds, lanes):
    # Follow the candidate loop's cycles, counted from the first take, with a
    # candidate always waiting. A candidate taken in cycle t - 1 issues group g
    # in t + 2 + g. A suppression by group g ends it in t + 14 + g, after issues
    # up to t + 13 + g. A keep ends it in t + 13 + k, or in t + 2 without a
    # matching entry. The next candidate is taken in its last cycle. The loop
    # ends in the cycle after the 32nd keep's last cycle, but not before
    # issue + 11 of the last issue cycle. Returns the end cycle and how many
    # cycles the last issue holds it, or None for a loop that the 32nd keep
    # does not end.
    kept = []
    last_issue = None
    take = 0
    for word, band in candidates:
        t = take + 1
        cls = class_of(word)
        matches = [kept_word for kept_word, kept_band in kept
                   if class_of(kept_word) == cls and abs(kept_band - band) <= 1]
        groups = -(-len(matches) // lanes)
        hits = [rank // lanes for rank, kept_word in enumerate(matches)
                if iou(unpack(word), unpack(kept_word)) > thresholds[cls]]
        if not matches:
            last = t + 2
        elif hits:
            last_issue = t + 1 + min(groups, hits[0] + 12)
            last = t + 14 + hits[0]
        else:
            last_issue = t + 1 + groups
            last = t + 13 + groups
        if not hits:
            kept.append((word, band))
            if len(kept) == SURVIVOR_LIMIT:
                end = last + 1
                if last_issue is not None:
                    end = max(end, last_issue + 11)
                return end, end - last - 1
        take = last
    return None


def track_word(box, confidence, cls, live=1, unmatched=0):
    x0, y0, x1, y1 = box
    return (x0 << 52) | (y0 << 40) | (x1 << 28) | (y1 << 16) | (confidence << 8) | (cls << 4) | (live << 3) | unmatched


def random_tracks(rng, survivors):
    # Tracks near survivors, live or free and of the same class or another, and
    # tracks anywhere
    tracks = []
    for _ in range(TRACKS):
        kind = rng.random()
        if not survivors or kind < 0.1:
            tracks.append(rng.getrandbits(64) & ~0x8)
            continue
        word = rng.choice(survivors)
        cls = class_of(word)
        live = 1
        x0, y0, x1, y1 = unpack(word)
        spread = rng.choice([0, 2, 10, 40])
        box = tuple(min(4095, max(0, value + rng.randint(-spread, spread))) for value in (x0, y0, x1, y1))
        if kind < 0.25:
            live = 0
        elif kind < 0.4:
            cls = (cls + rng.randint(1, 15)) % 16
        elif kind < 0.5:
            box = tuple(rng.randint(0, 4095) for _ in range(4))
        elif kind < 0.55:
            box = (box[0], box[1], box[0], box[3])
        tracks.append(track_word(box, rng.randint(0, 255), cls, live, rng.randint(0, 3)))
    return tracks


def cost_row(survivor, tracks, gate):
    row = 0
    for t, word in enumerate(tracks):
        value = iou(unpack(survivor), unpack(word))
        if not (word >> 3) & 1 or class_of(word) != class_of(survivor) or value < gate:
            cost = 255
        else:
            cost = 255 - value
        row |= cost << (8 * t)
    return row


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lanes", type=int, default=6)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    extra = random.Random(1000 * args.seed + args.lanes)
    os.makedirs(args.folder, exist_ok=True)

    # Flag 1 offers every candidate at once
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
    frames.append(throughput_frame() + (1,))
    frames = [frame + (None, extra.randrange(8), extra.choice([0, 1, 64, 64, 128, 200, 255])) for frame in frames]

    # Frames whose 32nd keep comes while a suppressed candidate's groups are in flight
    loop_end_frames = [issue_frame() + (0, 64)]
    loop_end_frames.append(row_frame(extra, args.lanes, latest_held_group(args.lanes)) + (None, extra.randrange(8), 0))
    loop_end_frames.append(row_frame(extra, args.lanes, 0, kept_first=30) + (None, extra.randrange(8), 64))
    for _ in range(10):
        gate = extra.choice([0, 1, 32, 64, 128, 200, 255])
        loop_end_frames.append(loop_end_frame(extra, args.lanes) + (None, extra.randrange(8), gate))
    for candidates, thresholds, tracks, camera, gate in loop_end_frames:
        if len(nms(candidates, thresholds)) != SURVIVOR_LIMIT:
            raise SystemExit("a frame meant to end at the 32nd keep has fewer survivors")
        frames.append((candidates, thresholds, 1, tracks, camera, gate))

    # Header: loop end cycle (0 when not predicted), gate, camera, held cycles,
    # flags, survivors, candidates
    lines = [len(frames)]
    costs = []
    held_frames = 0
    for index, (candidates, thresholds, flags, tracks, camera, gate) in enumerate(frames):
        survivors = nms(candidates, thresholds)
        if tracks is None:
            tracks = random_tracks(extra, survivors)
        end, held = (loop_end(candidates, thresholds, args.lanes) if flags & 1 else None) or (0, 0)
        if end:
            print(f"frame {index}: the 32nd keep ends the loop in cycle {end} after the first take, "
                  f"held {held} cycles by the last issue")
            held_frames += held > 0
        lines.append((end << 64) | (gate << 56) | (camera << 48) | (held << 40) | (flags << 32)
                     | (len(survivors) << 16) | len(candidates))
        lines.append(sum(t << (8 * c) for c, t in enumerate(thresholds)))
        lines.extend(tracks)
        lines.extend((band << 64) | word for word, band in candidates)
        lines.extend(survivors)
        costs.extend(cost_row(survivor, tracks, gate) for survivor in survivors)
    with open(os.path.join(args.folder, "frames.hex"), "w") as out:
        out.writelines(f"{line:032x}\n" for line in lines)
    with open(os.path.join(args.folder, "costs.hex"), "w") as out:
        out.write(f"{len(costs):064x}\n")
        out.writelines(f"{row:064x}\n" for row in costs)

    print(f"wrote {len(frames)} frames ({len(costs)} survivors, {held_frames} loop ends held) "
          f"for {args.lanes} lanes to {args.folder}")


if __name__ == "__main__":
    main()
