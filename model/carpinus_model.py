"""Carpinus-NMS reference model"""

from assignment import lexicographic_assignment

BANDS = 8
BAND_DEPTH = 256
SURVIVOR_LIMIT = 32
TRACKS = 32
CAMERAS = 8
CLASSES = 16
FREE_AFTER = 4
COST_NONE = 255

OPCODE_FRAME_START = 0x1
OPCODE_FRAME_END = 0x2
OPCODE_THRESHOLD = 0x3
OPCODE_BAND_ROW = 0x4
OPCODE_GATE = 0x5
OPCODE_CLEAR = 0x6

DEFAULT_THRESHOLD = 128
DEFAULT_BAND_ROWS = tuple(135 * boundary for boundary in range(8))
DEFAULT_GATE = 64

REJECTED_LIMIT = 15
DROPPED_LIMIT = 1023
MASK64 = (1 << 64) - 1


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


def status_word(number, camera, survivors, matches, new, dropped, rejected):
    """Status word with the cycle field (bits 16:0) left at zero."""
    return ((number << 52) | (camera << 49) | (survivors << 43) | (matches << 37)
            | (new << 31) | (dropped << 21) | (rejected << 17))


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
    The cycle field of every status word is 0, since cycles are not modelled.
    """

    def __init__(self, lanes=5):
        self.lanes = lanes
        self.log = []
        self.reset()

    def reset(self):
        self.thresholds = [DEFAULT_THRESHOLD] * CLASSES
        self.band_rows = list(DEFAULT_BAND_ROWS)
        self.gate = DEFAULT_GATE
        self.tracks = [[None] * TRACKS for _ in range(CAMERAS)]
        self.rejected = 0
        self.frame = None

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
        if opcode not in (OPCODE_THRESHOLD, OPCODE_BAND_ROW, OPCODE_GATE, OPCODE_CLEAR):
            return self._reject()
        if self.frame is not None:
            return self._reject()

        if opcode == OPCODE_THRESHOLD:
            self.thresholds[(word >> 8) & 0xF] = word & 0xFF
        elif opcode == OPCODE_BAND_ROW:
            self.band_rows[(word >> 12) & 0x7] = word & 0xFFF
        elif opcode == OPCODE_GATE:
            self.gate = word & 0xFF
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
                  "dropped": frame.dropped}

        survivors = self._suppress(frame, record)
        cost = self._cost_matrix(frame.camera, survivors)
        assigned = lexicographic_assignment(cost, len(survivors), TRACKS)
        words, matches, new = self._update(frame.camera, survivors, cost, assigned)

        words.append((1, status_word(frame.number, frame.camera, len(survivors),
                                     matches, new, frame.dropped, self.rejected)))
        self.rejected = 0
        record.update({"survivors": len(survivors), "matches": matches, "new": new,
                       "cost": cost, "assigned": assigned})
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
                    compared += position + 1
                    issue_groups += position // self.lanes + 1
                    break
            if not suppressed:
                compared += len(matching)
                issue_groups += -(-len(matching) // self.lanes)
                kept.append({"box": box, "class": klass, "band": band,
                             "score": fields["score"], "word": word})

        record.update({"candidates": len(candidates), "taken": taken,
                       "compared": compared, "issue_groups": issue_groups})
        return kept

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

        # age every track that was live before this frame and went unmatched
        for track_index in live:
            if track_index in matched:
                continue
            track = tracks[track_index]
            track.unmatched += 1
            if track.unmatched >= FREE_AFTER:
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
