#!/usr/bin/env python3
"""Reference model self-test"""

import glob
import itertools
import os
import random
import sys

from assignment import minimum_total, lexicographic_assignment, shortest_paths, assignment_cycles
from carpinus_model import (Engine, make_box, box_iou, object_word, status_word, replay, TRACKS,
                            band_sort_cycles, candidate_loop_cycles, DEFAULT_EXPIRY, FREE_AFTER)

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

FRAME_END = 0x2 << 60
EXPIRY = 0x7 << 60
results = {"passed": 0, "failed": 0}


def check(name, got, want):
    if got == want:
        results["passed"] += 1
        print("ok    %s" % name)
    else:
        results["failed"] += 1
        print("FAIL  %s: got %r, want %r" % (name, got, want))


def frame_start(camera, number=0):
    return (0x1 << 60) | (number << 16) | camera


def run_frame(engine, camera, boxes, number=0):
    assert engine.feed(1, frame_start(camera, number)) == []
    for word in boxes:
        assert engine.feed(0, word) == []
    return engine.feed(1, FRAME_END)


def without_cycles(words):
    """The words with the cycle field of each status word cleared."""
    if isinstance(words, tuple):
        return (words[0], words[1] & ~0x1FFFF if words[0] else words[1])
    return [without_cycles(word) for word in words]


def test_iou():
    # I = 5 x 5 = 25, U = 100 + 100 - 25 = 175, 256 x 25 / 175 = 36.57
    check("iou overlap by hand", box_iou((0, 0, 10, 10), (5, 5, 15, 15)), 36)
    # I = 100 x 100, U = 170 x 100, 256 / 1.7 = 150.59
    check("iou contained by hand", box_iou((1000, 500, 1100, 600), (1000, 500, 1170, 600)), 150)
    check("iou identical saturates", box_iou((3, 4, 50, 60), (3, 4, 50, 60)), 255)
    check("iou zero union", box_iou((5, 5, 5, 9), (7, 7, 2, 2)), 0)
    check("iou touching edges", box_iou((0, 0, 10, 10), (10, 0, 20, 10)), 0)
    check("iou zero-area inside a box", box_iou((2, 2, 2, 8), (0, 0, 10, 10)), 0)
    # I = 255 x 1, U = 256: floor(256 x 255 / 256) = 255 without saturation
    check("iou one pixel short", box_iou((0, 0, 256, 1), (0, 0, 255, 1)), 255)
    # I = 127, U = 128: 254
    check("iou below saturation", box_iou((0, 0, 128, 1), (1, 0, 128, 1)), 254)


def test_review_ties():
    cost = [[105, 55] + [255] * 30, [105, 55] + [255] * 30]
    check("review tie matrix", lexicographic_assignment(cost, 2, 32), [0, 1])
    cost = [[55, 105] + [255] * 30, [55, 105] + [255] * 30]
    check("review tie matrix mirrored", lexicographic_assignment(cost, 2, 32), [0, 1])
    cost = [[255] * 5 + [100] + [255] * 26, [255] * 5 + [100] + [255] * 26]
    check("unmatched survivor takes the least track", lexicographic_assignment(cost, 2, 32), [0, 5])

    # the review case through the engine: tracks 0 and 1, then S0 and S1
    engine = Engine()
    engine.feed(1, (0x3 << 60) | (1 << 8) | 200)
    first = run_frame(engine, 0, [make_box(1000, 500, 1170, 600, 200, 1),
                                  make_box(1000, 500, 1128, 600, 150, 1)], number=1)
    check("review setup words", without_cycles(first), [
        (0, object_word((1000, 500, 1170, 600), 100, 0, 0)),
        (0, object_word((1000, 500, 1128, 600), 75, 1, 0)),
        (1, status_word(1, 0, 2, 0, 2, 0, 0)),
    ])
    words = run_frame(engine, 0, [make_box(1000, 500, 1100, 600, 180, 1),
                                  make_box(1028, 500, 1128, 600, 170, 1)], number=2)
    check("review costs", [row[:3] for row in engine.log[-1]["cost"]], [[105, 55, 255], [105, 55, 255]])
    # track 0 <- S0: c = 100 - 25 + 90 = 165, x1 = 1170 + floor(-70 / 4) = 1152
    # track 1 <- S1: c = 75 - 18 + 85 = 142, x0 = 1000 + floor(28 / 4) = 1007
    check("review tie words", without_cycles(words), [
        (0, object_word((1000, 500, 1152, 600), 165, 0, 0)),
        (0, object_word((1007, 500, 1128, 600), 142, 1, 0)),
        (1, status_word(2, 0, 2, 2, 0, 0, 0)),
    ])


def test_update_by_hand():
    engine = Engine()
    run_frame(engine, 4, [make_box(100, 100, 200, 200, 201, 3)])
    words = run_frame(engine, 4, [make_box(99, 103, 196, 205, 200, 3)])
    # c = 100 - 25 + 100 = 175; x0 100 + floor(-1/4) = 99, y0 100 + 0 = 100,
    # x1 200 + floor(-4/4) = 199, y1 200 + floor(5/4) = 201
    check("confidence and coordinates by hand", words[0],
          (0, object_word((99, 100, 199, 201), 175, 0, 4)))

    engine = Engine()
    for _ in range(3):
        words = run_frame(engine, 1, [make_box(10, 10, 50, 50, 255, 0)])
    # 127, then 127 - 31 + 127 = 223, then 223 - 55 + 127 = 295 saturated
    check("confidence saturation by hand", (words[0][1] >> 8) & 0xFF, 255)


def test_tracks():
    engine = Engine()
    run_frame(engine, 0, [make_box(0, 0, 100, 100, 1, 2)])
    words = run_frame(engine, 0, [make_box(0, 0, 100, 100, 1, 2)])
    check("score-1 track matched with confidence 0", without_cycles(words),
          [(0, object_word((0, 0, 100, 100), 0, 0, 0)), (1, status_word(0, 0, 1, 1, 0, 0, 0))])

    # free after four unmatched frames, started again one frame later
    # track 1 confidence: 25, 44, 58, 69, then 69 - 17 + 25 = 77
    for index in range(4):
        words = run_frame(engine, 0, [make_box(1000, 1000, 1100, 1100, 50, 2)])
    check("track 0 freed after four unmatched frames", engine.tracks[0][0], None)
    check("track 1 live", engine.tracks[0][1] is not None, True)
    words = run_frame(engine, 0, [make_box(1000, 1000, 1100, 1100, 50, 2), make_box(0, 0, 100, 100, 90, 2)])
    check("freed track started again", without_cycles(words[-2:]),
          [(0, object_word((1000, 1000, 1100, 1100), 77, 1, 0)), (1, status_word(0, 0, 2, 1, 1, 0, 0))])

    # camera clear between frames
    engine.feed(1, (0x6 << 60) | 0)
    words = run_frame(engine, 0, [make_box(1000, 1000, 1100, 1100, 50, 2)])
    check("camera clear frees tracks", without_cycles(words[-1]), (1, status_word(0, 0, 1, 0, 1, 0, 0)))


def test_expiry_with_every_track_live():
    engine = Engine()
    grid = [make_box(100 + 400 * (k % 8), 200 + 600 * (k // 8), 250 + 400 * (k % 8), 320 + 600 * (k // 8),
                     250 - k, 12) for k in range(32)]
    run_frame(engine, 1, grid)
    rest = grid[:7] + grid[8:]
    for _ in range(3):
        run_frame(engine, 1, rest)
    check("track 7 unmatched three times", engine.tracks[1][7].unmatched, 3)

    # track 7 is freed in the frame, and the unmatched survivor finds no track free at its start
    stranger = make_box(3500, 3700, 3620, 3800, 201, 12)
    words = run_frame(engine, 1, rest + [stranger])
    check("expiry frame status", without_cycles(words[-1]), (1, status_word(0, 1, 32, 31, 0, 0, 0)))
    check("expiry frame sends no word for track 7",
          [word >> 3 & 0x1F for _, word in words[:-1]], [k for k in range(32) if k != 7])
    check("track 7 freed", engine.tracks[1][7], None)

    # the next frame of the camera starts track 7 at floor(201 / 2)
    words = run_frame(engine, 1, rest + [stranger])
    check("restart frame status", without_cycles(words[-1]), (1, status_word(0, 1, 32, 31, 1, 0, 0)))
    check("track 7 started at confidence 100", words[7], (0, object_word((3500, 3700, 3620, 3800), 100, 7, 1)))


def test_decoding():
    engine = Engine()
    engine.feed(0, make_box(1, 1, 2, 2, 3, 4))
    engine.feed(1, FRAME_END)
    engine.feed(1, 0x8 << 60)
    engine.feed(1, (0x4 << 60) | (0 << 12) | 5)
    engine.feed(1, frame_start(2, 77))
    engine.feed(1, frame_start(3, 78))
    engine.feed(1, (0x6 << 60) | 2)
    engine.feed(1, (0x5 << 60) | 1)
    words = engine.feed(1, FRAME_END)
    check("rejected words counted", without_cycles(words), [(1, status_word(77, 2, 0, 0, 0, 0, 7))])
    words = run_frame(engine, 2, [])
    check("rejected count cleared by status", without_cycles(words), [(1, status_word(0, 2, 0, 0, 0, 0, 0))])
    for _ in range(40):
        engine.feed(1, 0xF << 60)
    check("rejected count saturates", run_frame(engine, 2, [])[-1][1] >> 17 & 0xF, 15)

    # banding: default rows 135 k, centre floor((y0 + y1) / 2)
    rows = ((0, 1), (133, 136), (134, 136), (269, 271), (944, 945), (945, 945), (4094, 4095))
    boxes = [make_box(10 * index, top, 10 * index + 5, bottom, 100, index)
             for index, (top, bottom) in enumerate(rows)]
    engine = Engine()
    run_frame(engine, 0, boxes)
    check("default bands", engine.log[-1]["band_counts"], [2, 1, 1, 0, 0, 0, 1, 2])
    engine.reset()

    # a full band drops and counts
    boxes = [make_box(0, 10, 10, 20, 7, 1)] * 300
    words = run_frame(engine, 1, boxes)
    check("full band drops 44", (words[-1][1] >> 21) & 0x3FF, 44)

    # reset restores defaults and loses the open frame
    engine.feed(1, (0x3 << 60) | (1 << 8) | 0)
    engine.feed(1, frame_start(1))
    engine.reset()
    words = run_frame(engine, 1, [make_box(0, 0, 100, 100, 9, 1), make_box(1, 1, 101, 101, 8, 1)])
    check("reset restores threshold and frees tracks", without_cycles(words[-1]), (1, status_word(0, 1, 1, 0, 1, 0, 0)))


def age_track(limit, unmatched):
    """Camera 2 with one track, its limit set, after some unmatched frames."""
    engine = Engine()
    engine.feed(1, EXPIRY | limit)
    run_frame(engine, 2, [make_box(500, 500, 600, 600, 120, 4)])
    for _ in range(unmatched):
        run_frame(engine, 2, [])
    return engine


def test_expiry_limits():
    check("expiry limit after reset", (Engine().expiry, FREE_AFTER), (DEFAULT_EXPIRY, 4))
    seen = Engine()
    for word in (EXPIRY | 2, EXPIRY | 0xFFFFFFFFFFFFFFC, EXPIRY | 0x5):
        seen.feed(1, word)
    check("expiry takes bits 1:0 only, later one wins", (seen.expiry, seen.rejected), (1, 0))

    # The track survives limit unmatched frames and is matched; one more frame frees it,
    # and the same box then starts track 0 again at floor(score / 2).
    box = make_box(502, 498, 600, 603, 90, 4)
    for limit in range(4):
        engine = age_track(limit, limit)
        check("limit %d: live after %d unmatched frames" % (limit, limit), engine.tracks[2][0] is not None, True)
        words = without_cycles(run_frame(engine, 2, [box]))
        check("limit %d: matched after %d unmatched frames" % (limit, limit), words[-1],
              (1, status_word(0, 2, 1, 1, 0, 0, 0)))
        engine = age_track(limit, limit + 1)
        check("limit %d: freed after %d unmatched frames" % (limit, limit + 1), engine.tracks[2][0], None)
        words = without_cycles(run_frame(engine, 2, [box]))
        check("limit %d: started again after %d unmatched frames" % (limit, limit + 1), words,
              [(0, object_word((502, 498, 600, 603), 45, 0, 2)), (1, status_word(0, 2, 1, 0, 1, 0, 0))])


def test_expiry_changes():
    # tracks 0 to 3 of camera 5 with unmatched counts 3, 2, 1 and 0
    boxes = [make_box(100 + 300 * index, 100, 200 + 300 * index, 200, 200 - index, 1) for index in range(4)]
    engine = Engine()
    run_frame(engine, 5, boxes)
    for kept in (1, 2, 3):
        run_frame(engine, 5, boxes[kept:])
    check("counts before lowering", [engine.tracks[5][index].unmatched for index in range(4)], [3, 2, 1, 0])

    # lowering frees nothing until the camera's next frame
    engine.feed(1, EXPIRY | 1)
    run_frame(engine, 6, [make_box(0, 0, 50, 50, 100, 1)])
    check("lowered limit frees nothing by itself",
          [engine.tracks[5][index].unmatched for index in range(4)], [3, 2, 1, 0])
    words = without_cycles(run_frame(engine, 5, boxes[:1]))
    check("count 3 at limit 1 matched", words[-1], (1, status_word(0, 5, 1, 1, 0, 0, 0)))
    check("counts 2 and 1 freed, count 0 ages at limit 1",
          [None if track is None else track.unmatched for track in engine.tracks[5][:4]], [0, None, None, 1])

    # raising keeps the stored count
    engine.feed(1, EXPIRY | 3)
    for frame in range(2):
        run_frame(engine, 6, [])
        run_frame(engine, 5, boxes[:1])
    check("count continues after raising", engine.tracks[5][3].unmatched, 3)
    run_frame(engine, 5, boxes[:1])
    check("freed at four after raising", engine.tracks[5][3], None)

    # limit 0 after a count of 3: matched, or freed when unmatched
    engine = Engine()
    run_frame(engine, 5, boxes[:2])
    for _ in range(3):
        run_frame(engine, 5, [])
    engine.feed(1, EXPIRY | 0)
    words = without_cycles(run_frame(engine, 5, boxes[1:2]))
    check("count 3 at limit 0: one matched, one freed", (words[-1], engine.tracks[5][0], engine.tracks[5][1].unmatched),
          ((1, status_word(0, 5, 1, 1, 0, 0, 0)), None, 0))

    # every stored count stays at most the limit of its camera's last frame, and at most 3
    rng = random.Random(21)
    engine = Engine()
    worst = 0
    wrong = 0
    for _ in range(400):
        if rng.random() < 0.3:
            engine.feed(1, EXPIRY | rng.getrandbits(60))
        camera = rng.randint(0, 2)
        run_frame(engine, camera, [make_box(100 * index, 100, 100 * index + 80, 180, 100, 1)
                                   for index in range(8) if rng.random() < 0.4])
        counts = [track.unmatched for track in engine.tracks[camera] if track is not None]
        worst = max([worst] + counts)
        wrong += any(count > engine.expiry for count in counts)
    check("stored counts within the limit over random frames, up to 3", (wrong, worst), (0, 3))


def test_expiry_rejected_and_reset():
    engine = Engine()
    engine.feed(1, frame_start(3, 9))
    engine.feed(1, EXPIRY | 0)
    engine.feed(0, make_box(10, 10, 90, 90, 100, 1))
    engine.feed(1, EXPIRY | 1)
    words = without_cycles(engine.feed(1, FRAME_END))
    check("expiry inside a frame rejected", (words[-1][1] >> 17 & 0xF, engine.expiry), (2, DEFAULT_EXPIRY))
    engine.feed(0, EXPIRY | 0)
    check("box word with opcode bits 0x7 outside a frame", (engine.rejected, engine.expiry), (1, DEFAULT_EXPIRY))
    for _ in range(3):
        run_frame(engine, 3, [])
    check("track kept after a rejected expiry", engine.tracks[3][0].unmatched, 3)

    # a reset restores the default limit and frees every track
    engine.feed(1, EXPIRY | 1)
    engine.reset()
    check("reset restores the limit", engine.expiry, DEFAULT_EXPIRY)
    run_frame(engine, 3, [make_box(10, 10, 90, 90, 100, 1)])
    for _ in range(3):
        run_frame(engine, 3, [])
    words = without_cycles(run_frame(engine, 3, [make_box(10, 10, 90, 90, 100, 1)]))
    check("four frames to expiry after reset", words[-1], (1, status_word(0, 3, 1, 1, 0, 0, 0)))


def brute_force(cost, count, width):
    best = None
    for tracks in itertools.permutations(range(width), count):
        total = sum(cost[row][tracks[row]] for row in range(count))
        if best is None or (total, tracks) < best:
            best = (total, tracks)
    return best


def test_assignment_brute_force(trials=4000):
    rng = random.Random(7)
    wrong = 0
    for trial in range(trials):
        count = rng.randint(0, 5)
        width = rng.randint(max(count, 1), 6)
        values = rng.choice(([0, 255], [55, 105, 255], [0, 1, 2, 255], list(range(256)), [255]))
        cost = [[rng.choice(values) for _ in range(width)] for _ in range(count)]
        want_total, want = brute_force(cost, count, width)
        total, _ = minimum_total(cost, list(range(count)), list(range(width)))
        got = lexicographic_assignment(cost, count, width)
        if total != want_total or tuple(got) != want:
            wrong += 1
            if wrong < 5:
                print("      mismatch on %r: %r against %r" % (cost, got, want))
    check("brute force on %d small matrices" % trials, wrong, 0)

    # three survivors against all 32 tracks
    wrong = 0
    for trial in range(30):
        values = rng.choice(([55, 105, 255], [0, 255], list(range(200, 256))))
        cost = [[rng.choice(values) for _ in range(32)] for _ in range(3)]
        want_total, want = brute_force(cost, 3, 32)
        if tuple(lexicographic_assignment(cost, 3, 32)) != want:
            wrong += 1
    check("brute force on 3 x 32 matrices", wrong, 0)


def case_log(path):
    """Frame records of a committed case, replayed through the model."""
    engine = Engine()
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            kind = int(line[0], 16)
            if kind == 2:
                break
            if kind == 3:
                engine.reset()
                continue
            engine.feed(kind, int(line[1:], 16))
    return engine.log


def brute_force_tracks(cost, count, limit=200000):
    """Least (total, tracks) by brute force, or None when the search is too large.

    Three survivors or fewer are searched over all 32 tracks. Larger frames
    are searched over the tracks below 255 for some survivor plus tracks 0 to
    count - 1. That loses nothing, because a survivor on any other track is at
    cost 255 there and one of tracks 0 to count - 1 is always left for it, at
    cost 255 or less and with a lower number.
    """
    if count <= 3:
        return brute_force(cost, count, TRACKS)
    columns = sorted(set(range(count)) | {track for row in cost for track in range(TRACKS) if row[track] < 255})
    size = 1
    for index in range(count):
        size *= len(columns) - index
    if size > limit:
        return None
    best = None
    for tracks in itertools.permutations(columns, count):
        total = sum(cost[row][tracks[row]] for row in range(count))
        if best is None or (total, tracks) < best:
            best = (total, tracks)
    return best


def test_shared_tracks():
    # the tie pass case: two survivors at cost 100 to track 5 only
    cost = [[255] * 5 + [100] + [255] * 26 for _ in range(2)]
    want = brute_force(cost, 2, TRACKS)
    check("shared track 5 by brute force", want, (355, (0, 5)))
    check("shared track 5 by definition", lexicographic_assignment(cost, 2, TRACKS), [0, 5])

    # the search leaves every edge of both rows tight, so a walk over tight edges alone
    # can give (0, 1), which the brute force must reject
    _, row_price, column_price = shortest_paths(cost, [0, 1], list(range(TRACKS)))
    tight = [track for track in range(TRACKS)
             if all(cost[row][track] == row_price[row] + column_price[track] for row in range(2))]
    check("shared track 5 leaves tracks 0 and 1 tight", tight[:2], [0, 1])
    check("shared track 5 has a negative potential", column_price[5] < 0, True)
    check("tight walk answer rejected", brute_force(cost, 2, TRACKS)[1] != (0, 1), True)

    # every frame of every committed case that is small enough to search
    frames = 0
    wrong = 0
    for path in sorted(glob.glob(os.path.join(CASES, "*.in.hex"))):
        for record in case_log(path):
            count = record["survivors"]
            if count == 0:
                continue
            best = brute_force_tracks(record["cost"], count)
            if best is None:
                continue
            frames += 1
            total = sum(record["cost"][row][record["assigned"][row]] for row in range(count))
            if (total, tuple(record["assigned"])) != best:
                wrong += 1
                if wrong < 5:
                    print("      %s: %r against %r" % (os.path.basename(path), record["assigned"], best))
    check("case frames by brute force (%d frames)" % frames, wrong, 0)
    check("case frames by brute force found", frames > 100, True)


def test_committed_cases():
    inputs = sorted(glob.glob(os.path.join(CASES, "*.in.hex")))
    check("committed cases found", len(inputs) > 0, True)
    for path in inputs:
        name = os.path.basename(path)[:-len(".in.hex")]
        with open(path) as handle:
            want = replay(handle)
        with open(path[:-len(".in.hex")] + ".out.hex") as handle:
            got = [line.strip() for line in handle if line.strip() and not line.startswith("//")]
        check("case %s matches the model" % name, got == want, True)


def test_frame_cycles():
    # an empty frame: 4 to the sort, 1 + 2 for empty bands, a loop of 3, 1 + 1, then 104
    engine = Engine()
    words = run_frame(engine, 0, [])
    check("empty frame cycles by hand", words[-1][1] & 0x1FFFF, 116)

    # one word: a pass takes 5 cycles (pair load, read, 2 of read latency, take)
    check("sort of an empty band", band_sort_cycles([]), 2)
    check("sort of one word by hand", band_sort_cycles([7]), 1 + 5 * 8 + 2)

    # read in cycle 1, head in 5, selected 5 and 6, taken 7, kept 8 to 10, exhausted from 9
    check("loop of one candidate by hand", candidate_loop_cycles([1] + [0] * 7, [0], [(0, None)]), 12)

    # one step to a free column, a path of 1, the build of 4 and a tie pass of 5 cycles
    check("assignment of one survivor by hand", assignment_cycles([[255] * TRACKS], 1), (19, 1))

    # The workload's first frame was simulated on the RTL with the frame end taken 1,026
    # edges after the frame start and its status word presented 23,349 edges after it.
    with open(os.path.join(CASES, "workload.in.hex")) as handle:
        lines = [line for line in handle]
    engine = Engine()
    for line in lines:
        if line.startswith("//") or line[0] == "2":
            continue
        engine.feed(int(line[0], 16), int(line[1:], 16))
        if engine.log:
            break
    check("workload frame cycles as simulated", engine.log[0]["cycles"], 23349 - 1026)
    check("workload frame search steps", engine.log[0]["phases"]["steps"], 528)


def main():
    for test in (test_iou, test_review_ties, test_update_by_hand, test_tracks,
                 test_expiry_with_every_track_live, test_expiry_limits, test_expiry_changes,
                 test_expiry_rejected_and_reset, test_decoding,
                 test_assignment_brute_force, test_shared_tracks, test_frame_cycles,
                 test_committed_cases):
        print("-- %s" % test.__name__)
        test()
    print("%d passed, %d failed" % (results["passed"], results["failed"]))
    sys.exit(1 if results["failed"] else 0)


if __name__ == "__main__":
    main()
