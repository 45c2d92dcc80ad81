"""Carpinus-NMS reference model"""

from assignment import lexicographic_assignment, assignment_cycles

BANDS = 8
BAND_DEPTH = 256
SURVIVOR_LIMIT = 32
TRACKS = 32
CAMERAS = 8
CLASSES = 16
COST_NONE = 255

OPCODE_FRAME_START = 0x1
OPCODE_FRAME_END = 0x2
OPCODE_THRESHOLD = 0x3
OPCODE_BAND_ROW = 0x4
OPCODE_GATE = 0x5
OPCODE_CLEAR = 0x6
OPCODE_EXPIRY = 0x7

DEFAULT_THRESHOLD = 128
DEFAULT_BAND_ROWS = tuple(135 * boundary for boundary in range(8))
DEFAULT_GATE = 64
DEFAULT_EXPIRY = 3
FREE_AFTER = DEFAULT_EXPIRY + 1
EXPIRY_MASK = 0x3

REJECTED_LIMIT = 15
DROPPED_LIMIT = 1023
CYCLE_LIMIT = 131071
MASK64 = (1 << 64) - 1

# frame timing, by default at the design's six lanes
LANES = 6
SORT_QUEUE = 4
MERGE_QUEUE = 2
MERGE_LATENCY = 4
RESULT_DELAY = 11
END_TO_SORT = 4
COST_FILL = 15
UPDATE_AND_OUTPUT = 104


def split_box(word):
    return {
        "x0": (word >> 52) & 0xFFF,
        "y0": (word >> 40) & 0xFFF,
        "x1": (word >> 28) & 0xFFF,
        "y1": (word >> 16) & 0xFFF,
        "score": (word >> 8) & 0xFF,
        "class": (word >> 4) & 0xF,
        "scale": word & 0xF,
    }


def make_box(x0, y0, x1, y1, score=0, klass=0, scale=0):
    for value in (x0, y0, x1, y1):
        if not 0 <= value <= 0xFFF:
            raise ValueError("coordinate out of range")
    return ((x0 << 52) | (y0 << 40) | (x1 << 28) | (y1 << 16)
            | ((score & 0xFF) << 8) | ((klass & 0xF) << 4) | (scale & 0xF))


def box_area(box):
    x0, y0, x1, y1 = box
    return max(0, x1 - x0) * max(0, y1 - y0)


def box_iou(first, second):
    """IoU in 1/256 steps: 0 when the union is 0, else min(255, floor(256 I / U))."""
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    inter = max(0, width) * max(0, height)
    union = box_area(first) + box_area(second) - inter
    if union == 0:
        return 0
    return min(255, (256 * inter) // union)


def centre_band(y0, y1, band_rows):
    centre = (y0 + y1) // 2
    return sum(1 for boundary in range(1, 8) if band_rows[boundary] <= centre)


def object_word(box, confidence, track, camera):
    x0, y0, x1, y1 = box
    return ((x0 << 52) | (y0 << 40) | (x1 << 28) | (y1 << 16)
            | (confidence << 8) | (track << 3) | camera)


def status_word(number, camera, survivors, matches, new, dropped, rejected, cycles=0):
    return ((number << 52) | (camera << 49) | (survivors << 43) | (matches << 37)
            | (new << 31) | (dropped << 21) | (rejected << 17) | min(cycles, CYCLE_LIMIT))


def band_sort_cycles(scores):
    """Cycle of the band's sort done, counted from the sort start (cycle 0).

    scores are the band's scores in arrival order. Each of the eight passes
    merges pairs of runs, reading one word a cycle into a queue per run and
    taking one word a cycle from the queue heads.
    """
    count = len(scores)
    if count == 0:
        return 2
    source = list(scores)
    merged = []
    starting = True
    running = False
    finishing = False
    pass_number = 0
    width = 1
    reading = False
    remain = [0, 0]
    address = [0, 0]
    base = 0
    unpaired = 0
    no_right = False
    used = [0, 0]
    queues = [[], []]
    first_tag = None
    second_tag = None
    run_done = [False, False]
    out_count = 0
    cycle = 1
    while True:
        # choose the run to read
        can = [reading and remain[run] != 0 and used[run] != SORT_QUEUE for run in (0, 1)]
        pick = [can[0] and (not can[1] or used[0] <= used[1]), False]
        pick[1] = can[1] and not pick[0]
        side = 0 if pick[0] else 1
        read_last = remain[side] == 1
        pair_read = all(remain[run] == 0 or (pick[run] and remain[run] == 1) for run in (0, 1))
        left_length = min(unpaired, width)
        if unpaired > 2 * width:
            right_length = width
        else:
            right_length = max(0, unpaired - width)

        # merge the two heads, left on equal scores
        head = [queue[0] if queue else None for queue in queues]
        right_over = run_done[1] or (not run_done[0] and head[0] is not None and head[0][0])
        take = [running and head[0] is not None and not run_done[0]
                and (right_over or (head[1] is not None and head[0][2] >= head[1][2])),
                running and head[1] is not None and not right_over
                and (run_done[0] or (head[0] is not None and head[1][2] > head[0][2]))]
        finish = [take[run] and head[run][1] for run in (0, 1)]
        pair_end = (finish[0] and right_over) or (finish[1] and run_done[0])
        pass_end = any(take) and out_count == count - 1
        begin_pass = starting or (pass_end and pass_number != 7)

        # advance one cycle
        if any(take):
            merged.append(head[0][2] if take[0] else head[1][2])
        tag = (side, no_right and pick[0], read_last, address[side]) if any(pick) else None
        if begin_pass:
            if not starting:
                source = merged
                merged = []
            reading = True
            remain = [0, 0]
            base = 0
            unpaired = count
        elif reading and pair_read:
            reading = unpaired > 0
            remain = [left_length, right_length] if reading else [0, 0]
            address = [base, base | width]
            no_right = right_length == 0
            base += 2 * width
            unpaired -= 2 * width
        else:
            for run in (0, 1):
                remain[run] -= int(pick[run])
                address[run] += int(pick[run])
        if begin_pass or pair_end:
            run_done = [False, False]
        else:
            run_done = [run_done[run] or finish[run] for run in (0, 1)]
        if begin_pass:
            used = [0, 0]
            queues = [[], []]
        else:
            for run in (0, 1):
                used[run] += int(pick[run]) - int(take[run])
                if take[run]:
                    queues[run].pop(0)
            if second_tag is not None:
                run, flag_no_right, flag_last, read_address = second_tag
                queues[run].append((flag_no_right, flag_last, source[read_address]))
        second_tag = first_tag
        first_tag = tag
        out_count = 0 if begin_pass else out_count + int(any(take))
        if starting:
            running = True
            starting = False
        elif pass_end:
            running = pass_number != 7
            finishing = pass_number == 7
            pass_number += 1
            width *= 2
        elif finishing:
            return cycle + 1
        cycle += 1


def candidate_loop_cycles(band_counts, order, work, lanes=LANES):
    """Cycle of loop_done, counted from the loop start (cycle 0).

    order holds the band of every candidate in merge order. work holds, for
    each candidate that the loop takes, its number of matching kept entries
    and the position among them of the first that suppresses it, or None.
    """
    # merge state
    active = True
    exhausted = False
    reads = [0] * BANDS
    used = [0] * BANDS
    in_flight = [[] for _ in range(BANDS)]
    landed = [0] * BANDS
    has_head = [False] * BANDS
    selecting = False
    winner = None
    pushed = 0
    waiting = 0
    merge_stop = False

    # loop state
    state = "SETTLE"
    keep = False
    survivors = 0
    taken = 0
    current = None
    target = 0
    issues = {}
    cleared = 0
    flight = 0
    cycle = 1
    while True:
        # merge requests
        want = [active and reads[band] != band_counts[band] and used[band] != MERGE_QUEUE
                for band in range(BANDS)]
        emptied = [reads[band] == band_counts[band] and used[band] == 0 for band in range(BANDS)]

        # loop plan, with returning group results
        last_keep = keep and survivors == SURVIVOR_LIMIT - 1
        issued = cycle - RESULT_DELAY
        live = issued in issues and issued > cleared
        result_hit = live and issues[issued][0]
        result_last = live and issues[issued][1]
        plan = state
        keep_plan = keep
        ready = False
        last_group = False
        if state == "SETTLE":
            plan = "WAIT"
        elif state == "WAIT":
            ready = True
            if waiting:
                plan = "MATCH"
            elif exhausted and flight == 0:
                plan = "IDLE"
        elif state == "MATCH":
            plan = "RANK"
        elif state == "RANK":
            plan = "ISSUE" if current[0] else "FINISH"
            keep_plan = keep_plan or not current[0]
        elif state == "ISSUE":
            last_group = target + lanes >= current[0]
            if last_group:
                plan = "DRAIN"
        elif state == "DRAIN":
            if result_last:
                plan = "FINISH"
                keep_plan = True
        elif state == "FINISH":
            ready = not last_keep
            if last_keep:
                plan = "IDLE"
            else:
                plan = "MATCH" if waiting else "WAIT"
        if plan == "IDLE":
            # loop_done waits until the last issued group's result has left lane 0
            last_issue = max(issues, default=-RESULT_DELAY)
            return max(cycle + 1, last_issue + RESULT_DELAY)
        stop_hit = result_hit and state in ("ISSUE", "DRAIN")
        take = waiting != 0 and ready

        # selection over the band heads
        select = (active and not selecting and any(has_head) and (waiting != 2 or take)
                  and all(has_head[band] or emptied[band] for band in range(BANDS)))
        push = selecting and active
        finished = active and all(emptied) and waiting == 0 and not selecting

        # advance the merge
        for band in range(BANDS):
            popped = push and winner == band
            arrived = bool(in_flight[band]) and in_flight[band][0] == cycle
            if arrived:
                in_flight[band].pop(0)
            landed[band] += int(arrived) - int(popped)
            has_head[band] = landed[band] != 0
            used[band] += int(want[band]) - int(popped)
            if want[band]:
                reads[band] += 1
                in_flight[band].append(cycle + MERGE_LATENCY - 1)
        waiting += int(push) - int(take)
        if push:
            pushed += 1
        if select:
            winner = order[pushed]
        selecting = select
        if merge_stop:
            active = False
            selecting = False
            waiting = 0
        elif finished:
            active = False
            exhausted = True

        # advance the loop
        if state == "ISSUE":
            hit = current[1] is not None and current[1] // lanes == target // lanes
            issues[cycle] = (hit, last_group)
            flight = RESULT_DELAY
        elif flight:
            flight -= 1
        if state == "FINISH":
            cleared = cycle
            survivors += int(keep)
        merge_stop = state == "FINISH" and last_keep
        if state == "RANK":
            target = 0
        elif state == "ISSUE":
            target += lanes
        if take:
            current = work[taken]
            taken += 1
        state = "FINISH" if stop_hit else plan
        keep = keep_plan and not stop_hit
        cycle += 1


class Track:
    __slots__ = ("box", "confidence", "klass", "unmatched")

    def __init__(self, box, confidence, klass):
        self.box = box
        self.confidence = confidence
        self.klass = klass
        self.unmatched = 0


class Frame:
    def __init__(self, camera, number, band_rows):
        self.camera = camera
        self.number = number
        self.band_rows = band_rows
        self.bands = [[] for _ in range(BANDS)]
        self.dropped = 0
        self.arrived = 0


class Engine:
    """Word-by-word model of the engine.

    feed() takes one word from the box port and returns the words that the
    object port sends because of it, as (status bit, 64-bit word) pairs.
    The cycle field of every status word holds the frame's cycles from the
    frame end being taken to the status word, with the output always ready.
    The testbench adds the cycles that depend on port timing.
    """

    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.log = []
        self.reset()

    def reset(self):
        self.thresholds = [DEFAULT_THRESHOLD] * CLASSES
        self.band_rows = list(DEFAULT_BAND_ROWS)
        self.gate = DEFAULT_GATE
        self.expiry = DEFAULT_EXPIRY
        self.tracks = [[None] * TRACKS for _ in range(CAMERAS)]
        self.rejected = 0
        self.frame = None

    @property
    def free_after(self):
        """Unmatched frames of its camera after which a track is freed, the limit + 1."""
        return self.expiry + 1

    # word decoding

    def feed(self, cmd, word):
        word &= MASK64
        if not cmd:
            if self.frame is None:
                return self._reject()
            self._ingest(word)
            return []

        opcode = word >> 60
        if opcode == OPCODE_FRAME_START:
            if self.frame is not None:
                return self._reject()
            camera = word & 0x7
            number = (word >> 16) & 0xFFF
            self.frame = Frame(camera, number, tuple(self.band_rows))
            return []
        if opcode == OPCODE_FRAME_END:
            if self.frame is None:
                return self._reject()
            return self._finish()
        if opcode == OPCODE_BAND_ROW and (word >> 12) & 0x7 == 0:
            return self._reject()
        if opcode not in (OPCODE_THRESHOLD, OPCODE_BAND_ROW, OPCODE_GATE, OPCODE_CLEAR, OPCODE_EXPIRY):
            return self._reject()
        if self.frame is not None:
            return self._reject()

        if opcode == OPCODE_THRESHOLD:
            self.thresholds[(word >> 8) & 0xF] = word & 0xFF
        elif opcode == OPCODE_BAND_ROW:
            self.band_rows[(word >> 12) & 0x7] = word & 0xFFF
        elif opcode == OPCODE_GATE:
            self.gate = word & 0xFF
        elif opcode == OPCODE_EXPIRY:
            self.expiry = word & EXPIRY_MASK
        else:
            self.tracks[word & 0x7] = [None] * TRACKS
        return []

    def _reject(self):
        self.rejected = min(REJECTED_LIMIT, self.rejected + 1)
        return []

    def _ingest(self, word):
        frame = self.frame
        fields = split_box(word)
        band = centre_band(fields["y0"], fields["y1"], frame.band_rows)
        if len(frame.bands[band]) >= BAND_DEPTH:
            frame.dropped = min(DROPPED_LIMIT, frame.dropped + 1)
            return
        frame.bands[band].append((word, frame.arrived))
        frame.arrived += 1

    # frame processing

    def _finish(self):
        frame = self.frame
        self.frame = None
        record = {"camera": frame.camera, "number": frame.number,
                  "boxes": sum(len(band) for band in frame.bands),
                  "band_counts": [len(band) for band in frame.bands],
                  "dropped": frame.dropped, "expiry": self.expiry}

        survivors = self._suppress(frame, record)
        cost = self._cost_matrix(frame.camera, survivors)
        assigned = lexicographic_assignment(cost, len(survivors), TRACKS)
        words, matches, new = self._update(frame.camera, survivors, cost, assigned)

        cycles = self._frame_cycles(frame, record, cost, len(survivors))
        words.append((1, status_word(frame.number, frame.camera, len(survivors),
                                     matches, new, frame.dropped, self.rejected, cycles)))
        self.rejected = 0
        record.update({"survivors": len(survivors), "matches": matches, "new": new,
                       "cost": cost, "assigned": assigned, "cycles": cycles})
        self.log.append(record)
        return words

    def _suppress(self, frame, record):
        candidates = []
        for band, entries in enumerate(frame.bands):
            for word, arrival in entries:
                fields = split_box(word)
                candidates.append((-fields["score"], band, arrival, word, fields))
        candidates.sort(key=lambda item: item[:3])

        kept = []
        work = []
        compared = 0
        issue_groups = 0
        taken = 0
        for _, band, _, word, fields in candidates:
            if len(kept) == SURVIVOR_LIMIT:
                break
            taken += 1
            box = (fields["x0"], fields["y0"], fields["x1"], fields["y1"])
            klass = fields["class"]
            limit = self.thresholds[klass]

            # compare in kept order up to the first suppression
            matching = [entry for entry in kept
                        if entry["class"] == klass and abs(entry["band"] - band) <= 1]
            suppressed = False
            for position, entry in enumerate(matching):
                if box_iou(box, entry["box"]) > limit:
                    suppressed = True
                    work.append((len(matching), position))
                    compared += position + 1
                    issue_groups += position // self.lanes + 1
                    break
            if not suppressed:
                work.append((len(matching), None))
                compared += len(matching)
                issue_groups += -(-len(matching) // self.lanes)
                kept.append({"box": box, "class": klass, "band": band,
                             "score": fields["score"], "word": word})

        record.update({"candidates": len(candidates), "taken": taken,
                       "compared": compared, "issue_groups": issue_groups,
                       "order": [item[1] for item in candidates], "work": work})
        return kept

    def _frame_cycles(self, frame, record, cost, count):
        sort = 1 + max(band_sort_cycles([(word >> 8) & 0xFF for word, _ in band])
                       for band in frame.bands)
        loop = candidate_loop_cycles(record["band_counts"], record["order"], record["work"],
                                     self.lanes)
        build = 32 * count + COST_FILL if count else 1
        search, steps = assignment_cycles(cost, count)
        phases = {"sort": sort, "loop": loop, "cost build": build, "assignment": search,
                  "steps": steps}
        record["phases"] = phases
        return END_TO_SORT + sort + loop + build + search + UPDATE_AND_OUTPUT

    def _cost_matrix(self, camera, survivors):
        tracks = self.tracks[camera]
        cost = []
        for survivor in survivors:
            row = []
            for track in tracks:
                if track is None or track.klass != survivor["class"]:
                    row.append(COST_NONE)
                    continue
                overlap = box_iou(survivor["box"], track.box)
                row.append(COST_NONE if overlap < self.gate else COST_NONE - overlap)
            cost.append(row)
        return cost

    def _update(self, camera, survivors, cost, assigned):
        tracks = self.tracks[camera]
        free = [index for index in range(TRACKS) if tracks[index] is None]
        live = [index for index in range(TRACKS) if tracks[index] is not None]
        touched = set()
        matched = set()

        # move matched tracks toward their survivors
        unmatched_survivors = []
        for index, survivor in enumerate(survivors):
            track_index = assigned[index]
            if cost[index][track_index] >= COST_NONE:
                unmatched_survivors.append(survivor)
                continue
            track = tracks[track_index]
            confidence = track.confidence - track.confidence // 4 + survivor["score"] // 2
            track.confidence = min(255, confidence)
            track.box = tuple(old + ((new - old) >> 2)
                              for old, new in zip(track.box, survivor["box"]))
            track.unmatched = 0
            matched.add(track_index)
            touched.add(track_index)

        # Age every track that was live before this frame and went unmatched. A
        # count left at or above a lowered limit frees the track only here.
        for track_index in live:
            if track_index in matched:
                continue
            track = tracks[track_index]
            track.unmatched += 1
            if track.unmatched >= self.free_after:
                tracks[track_index] = None

        # start new tracks from the tracks free when the assignment began
        new = 0
        for survivor, track_index in zip(unmatched_survivors, free):
            tracks[track_index] = Track(survivor["box"], survivor["score"] // 2,
                                        survivor["class"])
            touched.add(track_index)
            new += 1

        words = []
        for track_index in sorted(touched):
            track = tracks[track_index]
            words.append((0, object_word(track.box, track.confidence, track_index, camera)))
        return words, len(matched), new


def replay(lines):
    """Expected output lines for the lines of an input vector file."""
    engine = Engine()
    output = []
    for line in lines:
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        kind = int(line[0], 16)
        value = int(line[1:], 16)
        if kind == 2:
            break
        if kind == 3:
            engine.reset()
            output.append("3%016x" % 0)
            continue
        for status, word in engine.feed(kind, value):
            output.append("%d%016x" % (status, word))
    output.append("2%016x" % 0)
    return output


if __name__ == "__main__":
    import sys

    if len(sys.argv) != 2:
        sys.exit("usage: carpinus_model.py CASE.in.hex")
    with open(sys.argv[1]) as handle:
        print("\n".join(replay(handle)))
