#!/usr/bin/env python3
"""Track stage vectors

Writes the stimulus and expected results for the cost build, track update
and east port testbench (nms_track_tb) into one token file. The expected
values follow the Carpinus-NMS interface, sections Tracks and Object output.
"""

import argparse
import os
import random
import sys

TRACKS = 32
CAMERAS = 8
DEFAULT_LIMIT = 3


# Box words and IoU
def box_word(x0, y0, x1, y1, score, cls, scale=0):
    return (x0 << 52) | (y0 << 40) | (x1 << 28) | (y1 << 16) | (score << 8) | (cls << 4) | scale


def box_of(word):
    return ((word >> 52) & 0xFFF, (word >> 40) & 0xFFF, (word >> 28) & 0xFFF, (word >> 16) & 0xFFF)


def score_of(word):
    return (word >> 8) & 0xFF


def class_of(word):
    return (word >> 4) & 0xF


def area(box):
    x0, y0, x1, y1 = box
    return max(0, x1 - x0) * max(0, y1 - y0)


def iou(a, b):
    width = max(0, min(a[2], b[2]) - max(a[0], b[0]))
    height = max(0, min(a[3], b[3]) - max(a[1], b[1]))
    inter = width * height
    union = area(a) + area(b) - inter
    if union == 0:
        return 0
    return min(255, 256 * inter // union)


# Track table
class Track:
    def __init__(self, box, confidence, cls, unmatched=0):
        self.box = box
        self.confidence = confidence
        self.cls = cls
        self.unmatched = unmatched

    def word(self):
        x0, y0, x1, y1 = self.box
        return box_word(x0, y0, x1, y1, self.confidence, self.cls) | (1 << 3) | self.unmatched


def table_word(track):
    return 0 if track is None else track.word()


# Assignment
def hungarian(cost, rows, cols):
    """Minimum-total assignment of rows to distinct columns (rows <= cols)."""
    infinity = float("inf")
    u = [0] * (rows + 1)
    v = [0] * (cols + 1)
    owner = [0] * (cols + 1)
    way = [0] * (cols + 1)
    for row in range(1, rows + 1):
        owner[0] = row
        column = 0
        reach = [infinity] * (cols + 1)
        used = [False] * (cols + 1)
        while True:
            used[column] = True
            current_row = owner[column]
            delta = infinity
            next_column = 0
            for j in range(1, cols + 1):
                if not used[j]:
                    reduced = cost[current_row - 1][j - 1] - u[current_row] - v[j]
                    if reduced < reach[j]:
                        reach[j] = reduced
                        way[j] = column
                    if reach[j] < delta:
                        delta = reach[j]
                        next_column = j
            for j in range(cols + 1):
                if used[j]:
                    u[owner[j]] += delta
                    v[j] -= delta
                else:
                    reach[j] -= delta
            column = next_column
            if owner[column] == 0:
                break
        while True:
            previous = way[column]
            owner[column] = owner[previous]
            column = previous
            if column == 0:
                break
    result = [0] * rows
    for j in range(1, cols + 1):
        if owner[j]:
            result[owner[j] - 1] = j - 1
    return result


def assign(costs):
    """Least total, then the least track of survivor 0, 1 and so on.

    Each cost is scaled above every tie weight, and survivor s adds
    t * 32^(n-1-s), so the weights of an assignment spell its track list as
    a base-32 number and the least weighted total is the required result.
    """
    count = len(costs)
    if count == 0:
        return []
    scale = TRACKS ** count
    weighted = [[costs[s][t] * scale + t * TRACKS ** (count - 1 - s) for t in range(TRACKS)]
                for s in range(count)]
    return hungarian(weighted, count, TRACKS)


def check_assign_small(trials, rng):
    """Compare assign() with an exhaustive search over the first six tracks."""
    import itertools
    for _ in range(trials):
        count = rng.randint(1, 4)
        costs = [[rng.choice([255, 200, 200, 150, 100]) for _ in range(6)] + [1000] * (TRACKS - 6)
                 for _ in range(count)]
        best = min((sum(costs[s][tracks[s]] for s in range(count)), tracks)
                   for tracks in itertools.permutations(range(6), count))
        got = assign(costs)
        if got != list(best[1]):
            raise SystemExit(f"assignment check failed: {costs} gave {got}, expected {list(best[1])}")


# One frame of the track rules
def run_frame(table, camera, survivors, gate, limit):
    tracks = table[camera]
    costs = []
    for word in survivors:
        row = []
        for track in tracks:
            if track is None or track.cls != class_of(word):
                row.append(255)
                continue
            overlap = iou(box_of(word), track.box)
            row.append(255 if overlap < gate else 255 - overlap)
        costs.append(row)

    assigned = assign(costs)
    hits = [costs[s][assigned[s]] < 255 for s in range(len(survivors))]

    free_at_start = [track is None for track in tracks]
    new_tracks = list(tracks)
    matched = set()
    started = set()

    # Move matched tracks
    for s, word in enumerate(survivors):
        if not hits[s]:
            continue
        t = assigned[s]
        old = tracks[t]
        c = old.confidence
        confidence = min(255, c - c // 4 + score_of(word) // 2)
        box = tuple(o + (d - o) // 4 for o, d in zip(old.box, box_of(word)))
        new_tracks[t] = Track(box, confidence, old.cls, 0)
        matched.add(t)

    # Start new tracks in survivor order
    for s, word in enumerate(survivors):
        if hits[s]:
            continue
        for t in range(TRACKS):
            if free_at_start[t] and t not in started:
                new_tracks[t] = Track(box_of(word), score_of(word) // 2, class_of(word), 0)
                started.add(t)
                break

    # Age every other live track, freed at limit + 1 unmatched frames
    for t, track in enumerate(tracks):
        if track is None or t in matched:
            continue
        if track.unmatched + 1 >= limit + 1:
            new_tracks[t] = None
        else:
            new_tracks[t] = Track(track.box, track.confidence, track.cls, track.unmatched + 1)

    table[camera] = new_tracks
    objects = []
    for t in sorted(matched | started):
        track = new_tracks[t]
        objects.append((track.word() & ~0xFF) | (t << 3) | camera)
    return costs, assigned, hits, objects, len(matched), len(started)


# Stimulus
class Writer:
    def __init__(self, path):
        self.lines = []
        self.path = path

    def put(self, *tokens):
        self.lines.append(" ".join(str(token) for token in tokens))

    def close(self):
        with open(self.path, "w") as handle:
            handle.write("\n".join(self.lines) + "\nEND\n")


def random_box(rng, cls=None, score=None):
    x0 = rng.randint(0, 3900)
    y0 = rng.randint(0, 3900)
    x1 = min(4095, x0 + rng.randint(4, 190))
    y1 = min(4095, y0 + rng.randint(4, 190))
    return box_word(x0, y0, x1, y1,
                    rng.randint(0, 255) if score is None else score,
                    rng.randint(0, 3) if cls is None else cls,
                    rng.randint(0, 15))


def jitter(rng, track, spread, score=None, cls=None):
    coords = [min(4095, max(0, c + rng.randint(-spread, spread))) for c in track.box]
    return box_word(*coords,
                    rng.randint(0, 255) if score is None else score,
                    track.cls if cls is None else cls,
                    rng.randint(0, 15))


class Generator:
    def __init__(self, writer, rng):
        self.writer = writer
        self.rng = rng
        self.table = [[None] * TRACKS for _ in range(CAMERAS)]
        self.frame_number = 0
        self.summary = []

    def table_check(self, camera):
        self.writer.put("TABLE", camera)
        for track in self.table[camera]:
            self.writer.put("T", f"{table_word(track):016x}")

    def clear(self, camera):
        self.table[camera] = [None] * TRACKS
        self.writer.put("CLEAR", camera)
        self.table_check(camera)

    def frame(self, camera, survivors, gate=64, stall=0, label="", limit=DEFAULT_LIMIT):
        rng = self.rng
        costs, assigned, hits, objects, matches, started = run_frame(self.table, camera, survivors, gate, limit)
        self.frame_number = (self.frame_number + rng.randint(1, 9)) & 0xFFF
        dropped = rng.randint(0, 1023)
        rejected = rng.randint(0, 15)
        count = len(survivors)
        self.writer.put("FRAME", camera, self.frame_number, gate, limit, count, stall, dropped, rejected)
        for word in survivors:
            self.writer.put("SURV", f"{word:016x}")
        for row in costs:
            value = sum(cost << (8 * t) for t, cost in enumerate(row))
            self.writer.put("ROW", f"{value:064x}")
        track_field = 0
        hit_field = 0
        for s in range(32):
            if s < count:
                track = assigned[s]
                hit = hits[s]
            else:
                track = rng.randint(0, 31)
                hit = False
            track_field |= track << (5 * s)
            hit_field |= int(hit) << s
        self.writer.put("ASSIGN", f"{track_field:040x}", f"{hit_field:08x}")
        self.writer.put("OBJ", len(objects))
        for word in objects:
            self.writer.put("W", f"{word:016x}")
        status = ((self.frame_number << 52) | (camera << 49) | (count << 43) | (matches << 37)
                  | (started << 31) | (dropped << 21) | (rejected << 17))
        self.writer.put("STATUS", f"{status:016x}")
        self.table_check(camera)
        self.summary.append(f"{label or 'frame'}: camera {camera}, {count} survivors, "
                            f"{matches} matched, {started} new, gate {gate}, limit {limit}")
        return assigned, hits


def live_tracks(table, camera):
    return [(t, track) for t, track in enumerate(table[camera]) if track is not None]


def build(writer, rng):
    gen = Generator(writer, rng)

    # Check the cleared table after reset
    for camera in range(CAMERAS):
        gen.table_check(camera)

    # Start four tracks, one of them from a score-1 object
    first = [
        box_word(100, 100, 200, 180, 200, 1),
        box_word(400, 300, 480, 420, 1, 2),
        box_word(900, 50, 1000, 150, 90, 1),
        box_word(1500, 800, 1600, 900, 255, 3),
    ]
    gen.frame(2, first, label="new tracks")

    # Match three of them, the score-1 object included, and start two more
    t = gen.table[2]
    second = [
        jitter(rng, t[1], 6, score=3),
        jitter(rng, t[0], 8, score=180),
        jitter(rng, t[3], 5, score=255),
        box_word(2500, 2500, 2600, 2600, 77, 0),
        jitter(rng, t[0], 3, score=60, cls=3),
    ]
    gen.frame(2, second, label="matches and new tracks")

    # Fill another camera
    gen.frame(5, [random_box(rng) for _ in range(10)], label="second camera")

    # Age the live tracks without survivors
    gen.frame(2, [], stall=1, label="no survivors")

    # Match track 0 alone, so track 2 reaches 3 unmatched frames
    t = gen.table[2]
    gen.frame(2, [jitter(rng, t[0], 4, score=250)], label="one match")

    # Start a new object while lower tracks are live and unmatched
    gen.frame(2, [box_word(3000, 100, 3100, 180, 44, 2), jitter(rng, gen.table[2][0], 4, score=250)],
              label="new object above live tracks")

    # The track freed in the last frame is free now
    gen.frame(2, [box_word(3300, 1000, 3400, 1090, 12, 1)], label="freed track reused")

    # Clear the camera and start again from track 0
    gen.clear(2)
    gen.frame(2, [random_box(rng, score=255) for _ in range(3)], label="after camera clear")

    # Saturate confidence and move in both directions
    for repeat in range(2):
        moved = []
        for _, track in live_tracks(gen.table, 2)[:3]:
            x0, y0, x1, y1 = track.box
            moved.append(box_word(max(0, x0 - 7), min(4095, y0 + 5), max(0, x1 - 1), min(4095, y1 + 1),
                                  255, track.cls))
        gen.frame(2, moved, label=f"saturation and negative moves {repeat}")

    # Free a track after 1 to 4 unmatched frames, one limit at a time, and start it again
    for limit in range(4):
        gen.clear(7)
        scene = [box_word(200 + 400 * k, 600, 320 + 400 * k, 700, 150 - k, 2) for k in range(3)]
        gen.frame(7, scene, limit=limit, label=f"limit {limit} start")
        for step in range(limit + 1):
            t = gen.table[7]
            gen.frame(7, [jitter(rng, t[1], 3, score=120), jitter(rng, t[2], 3, score=110)], limit=limit,
                      stall=step % 2, label=f"limit {limit} unmatched {step + 1}")
        gen.frame(7, scene + [box_word(3000, 3000, 3100, 3100, 90, 2)], limit=limit,
                  label=f"limit {limit} restart")

    # Lower the limit under stored counts of 3, 2, 1 and 0, then raise it again
    for lowered in range(3):
        gen.clear(3)
        scene = [box_word(100 + 300 * k, 1500, 220 + 300 * k, 1600, 200 - k, 1) for k in range(5)]
        gen.frame(3, scene, label="lowering start")
        for first in (1, 2, 3):
            gen.frame(3, [jitter(rng, track, 2) for _, track in live_tracks(gen.table, 3)[first:]],
                      label="lowering setup")
        t = gen.table[3]
        gen.frame(3, [jitter(rng, t[0], 2), jitter(rng, t[4], 2)], limit=lowered, label=f"lowered to {lowered}")
        for step in range(4):
            t = gen.table[3]
            gen.frame(3, [jitter(rng, t[4], 2)], limit=DEFAULT_LIMIT - step % 2, label="raised")

    # Run full frames with many equal costs and the gate at an exact IoU
    for index in range(8):
        camera = rng.choice([2, 5, 6])
        live = live_tracks(gen.table, camera)
        survivors = []
        count = rng.choice([32, 32, 17, 25, 0, 8])
        for _ in range(count):
            choice = rng.random()
            if live and choice < 0.55:
                _, track = rng.choice(live)
                survivors.append(jitter(rng, track, rng.choice([0, 2, 10, 40]),
                                        cls=track.cls if rng.random() < 0.9 else None))
            elif choice < 0.65:
                x0 = rng.randint(0, 4000)
                y0 = rng.randint(0, 4000)
                survivors.append(box_word(x0, y0, x0 - rng.randint(0, 5), y0 + 9, rng.randint(0, 255), 1))
            elif survivors and choice < 0.75:
                survivors.append(survivors[-1])
            else:
                survivors.append(random_box(rng))
        gate = rng.choice([64, 64, 0, 255, 1, 128])
        if live and survivors and rng.random() < 0.5:
            exact = iou(box_of(survivors[0]), live[0][1].box)
            if exact > 0:
                gate = exact
        gen.frame(camera, survivors, gate=gate, stall=index % 2, label=f"random frame {index}",
                  limit=rng.randint(0, 3))

    # Check every camera at the end
    for camera in range(CAMERAS):
        gen.table_check(camera)
    return gen


def main():
    parser = argparse.ArgumentParser(description="Write the track stage testbench vectors.")
    parser.add_argument("--out", default="/var/cache/carpinus/track", help="output folder")
    parser.add_argument("--seed", type=int, default=1, help="random seed")
    parser.add_argument("--break-object", action="store_true",
                        help="flip one bit of one expected object word, to see the testbench fail")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    print("checking the assignment reference against exhaustive search")
    check_assign_small(300, random.Random(args.seed + 1000))

    os.makedirs(args.out, exist_ok=True)
    path = os.path.join(args.out, "track_vectors.txt")
    writer = Writer(path)
    gen = build(writer, rng)
    if args.break_object:
        for index, line in enumerate(writer.lines):
            if line.startswith("W "):
                word = int(line.split()[1], 16) ^ (1 << 20)
                writer.lines[index] = f"W {word:016x}"
                print(f"expected object word on line {index + 1} altered")
                break
    writer.close()
    for line in gen.summary:
        print(line)
    print(f"wrote {path}: {len(writer.lines)} lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
