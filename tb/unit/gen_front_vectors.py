#!/usr/bin/env python3
"""Front-end vectors: ingest, band sort and eight-way merge.

The reference follows the interface specification (sections Command word,
Out-of-place words, Frames and Non-maximum suppression). It writes three
files into the output folder:

stimulus.txt   one word a line: cmd, data (hex), idle cycles before it
expected.txt   a header line per frame, then its candidates in issue order
clears.txt     the camera of every camera clear that is taken, in order
"""

import argparse
import os
import random

BAND_SIZE = 256
DROP_LIMIT = 1023
REJECT_LIMIT = 15


def box_word(x0, y0, x1, y1, score, cls, scale=0):
    return (x0 << 52) | (y0 << 40) | (x1 << 28) | (y1 << 16) | (score << 8) | (cls << 4) | scale


def command(opcode, fields=0):
    return (opcode << 60) | fields


def frame_start(camera, number):
    return command(0x1, (number << 16) | camera)


def frame_end():
    return command(0x2)


def threshold(cls, value):
    return command(0x3, (cls << 8) | value)


def band_row(boundary, row):
    return command(0x4, (boundary << 12) | row)


def gate(value):
    return command(0x5, value)


def camera_clear(camera):
    return command(0x6, camera)


def expiry(limit, stray=0):
    return command(0x7, (stray & ~0x3 & ((1 << 60) - 1)) | limit)


class Reference:
    """Models the ingest rules and the candidate order."""

    def __init__(self):
        self.thresholds = [128] * 16
        self.rows = [None] + [135 * k for k in range(1, 8)]
        self.gate = 64
        self.limit = 3
        self.in_frame = False
        self.rejected = 0
        self.frames = []
        self.clears = []
        self.frame = None

    def reject(self):
        self.rejected = min(REJECT_LIMIT, self.rejected + 1)

    def band_of(self, word):
        y0 = (word >> 40) & 0xFFF
        y1 = (word >> 16) & 0xFFF
        centre = (y0 + y1) // 2
        return sum(1 for k in range(1, 8) if self.rows[k] <= centre)

    def take(self, cmd, word):
        if not cmd:
            if not self.in_frame:
                self.reject()
                return
            band = self.band_of(word)
            bands = self.frame["bands"]
            if len(bands[band]) < BAND_SIZE:
                bands[band].append(word)
            else:
                self.frame["dropped"] = min(DROP_LIMIT, self.frame["dropped"] + 1)
            return
        opcode = word >> 60
        between = not self.in_frame
        if opcode == 0x1 and between:
            self.in_frame = True
            self.frame = {
                "camera": word & 7,
                "number": (word >> 16) & 0xFFF,
                "bands": [[] for _ in range(8)],
                "dropped": 0,
            }
        elif opcode == 0x2 and not between:
            self.in_frame = False
            self.close_frame()
        elif opcode == 0x3 and between:
            self.thresholds[(word >> 8) & 0xF] = word & 0xFF
        elif opcode == 0x4 and between and ((word >> 12) & 7) != 0:
            self.rows[(word >> 12) & 7] = word & 0xFFF
        elif opcode == 0x5 and between:
            self.gate = word & 0xFF
        elif opcode == 0x6 and between:
            self.clears.append(word & 7)
        elif opcode == 0x7 and between:
            self.limit = word & 3
        else:
            self.reject()

    def close_frame(self):
        frame = self.frame
        order = []
        for band, words in enumerate(frame["bands"]):
            for arrival, word in enumerate(words):
                order.append(((word >> 8) & 0xFF, band, arrival, word))
        order.sort(key=lambda item: (-item[0], item[1], item[2]))
        frame["candidates"] = [(word, band) for _, band, _, word in order]
        frame["rejected"] = self.rejected
        frame["thresholds"] = list(self.thresholds)
        frame["gate"] = self.gate
        frame["limit"] = self.limit
        self.frames.append(frame)
        self.rejected = 0


class Stream:
    """Collects words with their idle gaps and feeds the reference."""

    def __init__(self, reference):
        self.reference = reference
        self.words = []
        self.frame_options = []

    def put(self, cmd, word, gap=0):
        self.words.append((cmd, word, gap))
        self.reference.take(cmd, word)

    def command(self, word, gap=0):
        self.put(1, word, gap)

    def box(self, word, gap=0):
        self.put(0, word, gap)

    def frame(self, camera, number, boxes, *, gaps=None, ready="always", stop_after=-1, inside=None):
        before = len(self.reference.frames)
        self.command(frame_start(camera, number), gaps() if gaps else 0)
        inside = inside or {}
        for index, word in enumerate(boxes):
            for extra in inside.get(index, []):
                self.put(extra[0], extra[1], gaps() if gaps else 0)
            self.box(word, gaps() if gaps else 0)
        self.command(frame_end(), gaps() if gaps else 0)
        assert len(self.reference.frames) == before + 1
        self.frame_options.append((ready, stop_after))


def random_box(rng, y_low, y_high, scores=None, classes=16):
    x0 = rng.randrange(4096)
    x1 = rng.randrange(4096)
    y0 = rng.randrange(y_low, y_high + 1)
    y1 = min(4095, max(0, y0 + rng.randrange(-40, 200)))
    score = rng.choice(scores) if scores else rng.randrange(256)
    return box_word(x0, y0, x1, y1, score, rng.randrange(classes), rng.randrange(16))


def box_in_band(rng, rows, band, scores=None):
    """A box whose centre row falls in the band under ordered rows."""
    low = 0 if band == 0 else rows[band]
    high = 4095 if band == 7 else rows[band + 1] - 1
    centre = rng.randrange(low, high + 1)
    half = rng.randrange(0, 30)
    y0 = max(0, centre - half)
    y1 = min(4095, 2 * centre - y0 + rng.randrange(2))
    if (y0 + y1) // 2 != centre:
        y1 = 2 * centre - y0
    score = rng.choice(scores) if scores else rng.randrange(256)
    return box_word(rng.randrange(4096), y0, rng.randrange(4096), y1, score, rng.randrange(16))


def build(rng):
    reference = Reference()
    stream = Stream(reference)
    default_rows = [None] + [135 * k for k in range(1, 8)]

    # Ingest rate: 1,024 boxes back to back under the default rows
    boxes = [random_box(rng, 0, 1080) for _ in range(1024)]
    stream.frame(0, 1, boxes)

    # Out-of-place words between frames
    stream.box(random_box(rng, 0, 1000))
    stream.command(frame_end(), 2)
    stream.command(command(0x0, 0x123))
    stream.command(command(0x8))
    stream.command(command(0xF, 0xFFFF), 3)
    stream.command(expiry(1, 0xABCDEF << 8))
    stream.command(band_row(0, 500))
    stream.command(threshold(3, 77))
    stream.command(threshold(15, 255))
    stream.command(gate(200))

    # Full bands with tied scores
    rows = [None, 100, 230, 400, 700, 1000, 1500, 2500]
    for k in range(1, 8):
        stream.command(band_row(k, rows[k]))
    boxes = []
    for band in range(8):
        boxes += [box_in_band(rng, rows, band, scores=[100, 101, 102]) for _ in range(256)]
    boxes += [box_in_band(rng, rows, rng.randrange(8), scores=[100, 101, 102]) for _ in range(150)]
    rng.shuffle(boxes)
    stream.frame(5, 2, boxes)

    # Dropped count saturates
    boxes = [box_in_band(rng, rows, 0, scores=[9]) for _ in range(1400)]
    boxes += [box_in_band(rng, rows, band, scores=[9, 200]) for band in range(1, 8)]
    stream.frame(2, 3, boxes, ready="random")

    # Rejected count saturates, and clears run back to back
    for _ in range(20):
        stream.box(random_box(rng, 0, 4095), rng.randrange(2))
    stream.command(camera_clear(3))
    stream.command(camera_clear(6))
    stream.command(gate(17), 1)
    stream.command(camera_clear(3), 4)

    # Words out of place inside a frame
    rows = [None, 4095, 0, 600, 600, 2000, 300, 1200]
    for k in range(1, 8):
        stream.command(band_row(k, rows[k]))
    inside = {
        3: [(1, frame_start(1, 99))],
        10: [(1, threshold(2, 5)), (1, band_row(3, 10))],
        20: [(1, gate(1)), (1, camera_clear(4)), (1, command(0x9)), (1, expiry(0, 0xFC))],
        40: [(1, band_row(0, 17))],
    }
    boxes = [random_box(rng, 0, 4095, scores=list(range(40, 48))) for _ in range(300)]
    stream.frame(3, 4, boxes, gaps=lambda: rng.choice([0, 0, 0, 1, 3]), ready="random", inside=inside)

    # Empty frame
    stream.frame(7, 5, [])

    # Merge stopped early
    for k in range(1, 8):
        stream.command(band_row(k, default_rows[k]))
    boxes = [random_box(rng, 0, 1100) for _ in range(500)]
    stream.frame(1, 6, boxes, ready="random", stop_after=50)

    # Random frames
    for number in range(7, 15):
        for _ in range(rng.randrange(4)):
            choice = rng.randrange(5)
            if choice == 0:
                stream.command(threshold(rng.randrange(16), rng.randrange(256)), rng.randrange(3))
            elif choice == 1:
                stream.command(band_row(rng.randrange(8), rng.randrange(4096)), rng.randrange(3))
            elif choice == 2:
                stream.command(gate(rng.randrange(256)), rng.randrange(3))
            elif choice == 3:
                stream.command(expiry(rng.randrange(4), rng.getrandbits(60)), rng.randrange(3))
            else:
                stream.command(camera_clear(rng.randrange(8)), rng.randrange(3))
        count = rng.choice([1, 2, 3, 129, 255, 256, rng.randrange(1, 400)])
        scores = rng.choice([None, [50], [1, 2], list(range(0, 256, 17))])
        boxes = [random_box(rng, 0, 1300, scores=scores) for _ in range(count)]
        stream.frame(rng.randrange(8), number, boxes, gaps=lambda: rng.choice([0, 0, 2]), ready=rng.choice(["always", "random"]))

    return reference, stream


def write(folder, reference, stream):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "stimulus.txt"), "w") as out:
        for cmd, word, gap in stream.words:
            out.write(f"{cmd} {word:016x} {gap}\n")
    with open(os.path.join(folder, "expected.txt"), "w") as out:
        for frame, (ready, stop_after) in zip(reference.frames, stream.frame_options):
            candidates = frame["candidates"]
            checked = len(candidates) if stop_after < 0 else min(stop_after, len(candidates))
            counts = " ".join(str(len(words)) for words in frame["bands"])
            thresholds = "".join(f"{value:02x}" for value in reversed(frame["thresholds"]))
            out.write(
                f"F {frame['camera']} {frame['number']} {frame['dropped']} {frame['rejected']} "
                f"{checked} {stop_after} {1 if ready == 'random' else 0} {frame['gate']} {frame['limit']} "
                f"{thresholds} {counts}\n"
            )
            for word, band in candidates[:checked]:
                out.write(f"C {word:016x} {band}\n")
    with open(os.path.join(folder, "clears.txt"), "w") as out:
        for camera in reference.clears:
            out.write(f"{camera}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", help="output folder")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    reference, stream = build(rng)
    write(args.folder, reference, stream)

    boxes = sum(1 for cmd, _, _ in stream.words if not cmd)
    print(f"words {len(stream.words)}, boxes {boxes}, frames {len(reference.frames)}, clears {len(reference.clears)}")
    for index, frame in enumerate(reference.frames):
        counts = [len(words) for words in frame["bands"]]
        print(f"frame {index}: bands {counts}, dropped {frame['dropped']}, rejected {frame['rejected']}")


if __name__ == "__main__":
    main()
