from dataclasses import dataclass, field
from math import isqrt
from typing import NamedTuple

WIDTH = 256
COLUMNS = WIDTH // 2          # cell columns
RADII = (3, 5, 7)
SECTORS = 12
LIST_SIZE = 32
MAGNITUDE_MAX = 1023
WEIGHT_MAX = 31
SCORE_MAX = 4095
EMPTY_RECORD = 0x0003_0000
DUMP_RECORDS_PER_ROW = COLUMNS * len(RADII)

# STATUS BITS
FRAME_DONE = 1 << 0
START_EARLY = 1 << 1
START_MISSING = 1 << 2
LINE_LENGTH = 1 << 3
CAND_OVERFLOW = 1 << 4

STATUS_NAMES = ("FRAME_DONE", "START_EARLY", "START_MISSING", "LINE_LENGTH", "CAND_OVERFLOW")


# SETTINGS

@dataclass(frozen=True)
class Settings:
    lines_m1: int = 63
    dump: int = 0
    t_red: int = 120
    t_blue: int = 120
    min_mag: int = 96
    k3: int = 8
    k5: int = 10
    k7: int = 10
    score_thr: int = 64

    def __post_init__(self):
        limits = {"lines_m1": 255, "dump": 1, "t_red": 255, "t_blue": 255, "min_mag": 2047,
                  "k3": 31, "k5": 31, "k7": 31, "score_thr": 4095}
        for name, top in limits.items():
            value = getattr(self, name)
            if not 0 <= value <= top:
                raise ValueError(f"{name} = {value} is outside 0 to {top}")

    @property
    def height(self):
        return self.lines_m1 + 1

    @property
    def cell_rows(self):
        return (self.height + 1) >> 1

    @property
    def clamps(self):
        return (self.k3, self.k5, self.k7)

    def registers(self):
        frame = self.lines_m1 | self.dump << 8
        gate = self.t_red | self.t_blue << 8 | self.min_mag << 16
        clamp = self.k3 | self.k5 << 8 | self.k7 << 16
        return frame, gate, clamp, self.score_thr

    @classmethod
    def from_registers(cls, frame, gate, clamp, score):
        return cls(lines_m1=frame & 0xFF, dump=frame >> 8 & 1,
                   t_red=gate & 0xFF, t_blue=gate >> 8 & 0xFF, min_mag=gate >> 16 & 0x7FF,
                   k3=clamp & 0x1F, k5=clamp >> 8 & 0x1F, k7=clamp >> 16 & 0x1F,
                   score_thr=score & 0xFFF)

    def words(self):
        mode = "dump" if self.dump else "candidates"
        return (f"{self.height} lines, {mode}, T_RED {self.t_red}, T_BLUE {self.t_blue}, "
                f"MIN_MAG {self.min_mag}, K3 {self.k3}, K5 {self.k5}, K7 {self.k7}, "
                f"SCORE_THR {self.score_thr}")


# PIXEL FRONT END

def luma(red, green, blue):
    return (2 * red + 5 * green + blue) >> 3


def gate_bit(red, green, blue, t_red, t_blue):
    total = red + green + blue
    return int(red * 256 > t_red * total or blue * 256 > t_blue * total)


def sobel(window):
    (tl, tc, tr), (ml, _, mr), (bl, bc, br) = window
    gx = (tr + 2 * mr + br) - (tl + 2 * ml + bl)
    gy = (bl + 2 * bc + br) - (tl + 2 * tc + tr)
    return gx, gy


def sector(gx, gy):
    a = abs(gx)
    b = abs(gy)
    if 256 * b < 69 * a:
        q = 0
    elif b <= a:
        q = 1
    elif 256 * a >= 69 * b:
        q = 2
    else:
        q = 3

    if gx >= 0 and gy >= 0:
        return q
    if gx < 0 and gy >= 0:
        return 6 - q
    if gx < 0:
        return 6 + q
    return (12 - q) % 12


def vote_weight(magnitude):
    return min(magnitude >> 4, WEIGHT_MAX)


# OFFSET TABLE

# Cosine of 30*s degrees as (sign, kind), kind 0: zero, 1: one half, 2: sqrt(3)/2, 3: one.
_COSINE = ((1, 3), (1, 2), (1, 1), (0, 0), (-1, 1), (-1, 2),
           (-1, 3), (-1, 2), (-1, 1), (0, 0), (1, 1), (1, 2))


def _rounded_length(radius, kind):
    if kind == 0:
        return 0
    if kind == 1:
        return (radius + 1) // 2
    if kind == 3:
        return radius
    n = (isqrt(3 * radius * radius) + 1) // 2
    if not (2 * n - 1) ** 2 < 3 * radius * radius < (2 * n + 1) ** 2:
        raise AssertionError(f"r*sqrt(3)/2 for r = {radius} does not round to {n}")
    return n


def offset_table():
    table = []
    for radius in RADII:
        row = []
        for s in range(SECTORS):
            cos_sign, cos_kind = _COSINE[s]
            sin_sign, sin_kind = _COSINE[(s - 3) % SECTORS]
            row.append((cos_sign * _rounded_length(radius, cos_kind),
                        sin_sign * _rounded_length(radius, sin_kind)))
        table.append(tuple(row))
    return tuple(table)


# The table as printed in the specification, one tuple per radius.
SPEC_OFFSETS = (
    ((3, 0), (3, 2), (2, 3), (0, 3), (-2, 3), (-3, 2),
     (-3, 0), (-3, -2), (-2, -3), (0, -3), (2, -3), (3, -2)),
    ((5, 0), (4, 3), (3, 4), (0, 5), (-3, 4), (-4, 3),
     (-5, 0), (-4, -3), (-3, -4), (0, -5), (3, -4), (4, -3)),
    ((7, 0), (6, 4), (4, 6), (0, 7), (-4, 6), (-6, 4),
     (-7, 0), (-6, -4), (-4, -6), (0, -7), (4, -6), (6, -4)),
)

OFFSETS = offset_table()
if OFFSETS != SPEC_OFFSETS:
    raise AssertionError("computed offset table differs from the specification")


# VOTES

class Vote(NamedTuple):
    radius: int      # radius index 0, 1, 2
    x: int
    y: int
    sign: int        # +1 or -1
    weight: int

    @property
    def column(self):
        return self.x >> 1

    @property
    def row(self):
        return self.y >> 1

    @property
    def bank(self):
        return 2 * self.radius + (self.x >> 2 & 1)

    @property
    def word(self):
        return (self.row, self.x >> 3)


def pixel_votes(xs, ys, sector_index, weight, height):
    kept = []
    dropped = 0
    for radius_index, offsets in enumerate(OFFSETS):
        dx, dy = offsets[sector_index]
        for sign, vx, vy in ((1, xs + dx, ys + dy), (-1, xs - dx, ys - dy)):
            if 0 <= vx < WIDTH and 0 <= vy < height:
                kept.append(Vote(radius_index, vx, vy, sign, weight))
            else:
                dropped += 1
    return kept, dropped


def accumulate(count, magnitude, sign, weight, clamp):
    count = max(-clamp, min(clamp, count + sign))
    magnitude = min(magnitude + weight, MAGNITUDE_MAX)
    return count, magnitude


# SCORE ARITHMETIC

def cell_term(count, magnitude):
    return (count * count * magnitude) >> 8


def cell_score(counts, magnitudes):
    terms = [cell_term(c, m) for c, m in zip(counts, magnitudes)]
    score = min(sum(terms), SCORE_MAX)
    radius = 0
    for index in (1, 2):
        if terms[index] > terms[radius]:
            radius = index
    return score, radius


# SMOOTHING AND SUPPRESSION

_BINOMIAL = (1, 2, 1)
_EARLIER = ((-1, -1), (0, -1), (1, -1), (-1, 0))
_LATER = ((1, 0), (-1, 1), (0, 1), (1, 1))


def smooth(scores):
    rows = len(scores)
    smoothed = []
    for r in range(rows):
        line = []
        for c in range(COLUMNS):
            total = 0
            for j in (-1, 0, 1):
                if not 0 <= r + j < rows:
                    continue
                source = scores[r + j]
                for i in (-1, 0, 1):
                    if 0 <= c + i < COLUMNS:
                        total += _BINOMIAL[i + 1] * _BINOMIAL[j + 1] * source[c + i]
            line.append(total >> 4)
        smoothed.append(line)
    return smoothed


def suppress(smoothed, threshold):
    rows = len(smoothed)

    def at(c, r):
        if 0 <= r < rows and 0 <= c < COLUMNS:
            return smoothed[r][c]
        return 0

    kept = []
    for r in range(rows):
        for c in range(COLUMNS):
            value = smoothed[r][c]
            if value == 0 or value < threshold:
                continue
            if any(value <= at(c + i, r + j) for i, j in _EARLIER):
                continue
            if any(value < at(c + i, r + j) for i, j in _LATER):
                continue
            kept.append((r, c))
    return kept


# OUTPUT RECORDS

def candidate_word(row, column, radius, score):
    return row << 25 | column << 18 | radius << 16 | score


def dump_word(row, column, radius, count, magnitude):
    return row << 25 | column << 18 | radius << 16 | (count & 0x3F) << 10 | magnitude


def candidate_list(entries):
    """entries: (score, row, column, radius) in raster order. Returns records and overflow."""
    ranked = sorted(entries, key=lambda entry: (-entry[0], entry[1], entry[2]))
    overflow = len(ranked) > LIST_SIZE
    kept = ranked[:LIST_SIZE]
    if not kept:
        return [(1, EMPTY_RECORD)], overflow
    records = []
    for index, (score, row, column, radius) in enumerate(kept):
        records.append((int(index == len(kept) - 1), candidate_word(row, column, radius, score)))
    return records, overflow


# FRAME

@dataclass
class FrameResult:
    index: int
    settings: Settings
    pixels: list = field(repr=False)   # accepted beats as (x, y, red, green, blue)
    cut: bool = False
    last_line: int = 0
    closed_rows: list = field(default_factory=list)
    passing: int = 0
    votes: list = field(default_factory=list, repr=False)
    dropped_votes: int = 0
    counts: list = field(default_factory=list, repr=False)      # [radius][row][column]
    magnitudes: list = field(default_factory=list, repr=False)
    scores: list = field(default_factory=list, repr=False)      # [row][column]
    radii: list = field(default_factory=list, repr=False)
    smoothed: list = field(default_factory=list, repr=False)
    survivors: list = field(default_factory=list)
    overflow: bool = False
    records: list = field(default_factory=list, repr=False)

    @property
    def rows(self):
        return len(self.closed_rows)

    @property
    def cand_last(self):
        if self.settings.dump or not self.survivors:
            return 0
        return len(self.records)


def last_row_of_cut(last_line, settings):
    return min((last_line + 6) >> 1, settings.cell_rows - 1)


def process_frame(index, settings, pixels, cut):
    height = settings.height
    frame = FrameResult(index, settings, pixels, cut=cut, last_line=pixels[-1][1])
    counts = [[[0] * COLUMNS for _ in range(settings.cell_rows)] for _ in RADII]
    magnitudes = [[[0] * COLUMNS for _ in range(settings.cell_rows)] for _ in RADII]
    clamps = settings.clamps

    # Luma and gate bit of every accepted pixel
    lumas = [[0] * WIDTH for _ in range(height)]
    gates = [[0] * WIDTH for _ in range(height)]

    def close(last):
        while len(frame.closed_rows) <= last:
            frame.closed_rows.append(len(frame.closed_rows))

    for x, y, red, green, blue in pixels:
        lumas[y][x] = luma(red, green, blue)
        gates[y][x] = gate_bit(red, green, blue, settings.t_red, settings.t_blue)

        # WINDOW, GRADIENT AND VOTES
        if x >= 2 and y >= 2:
            window = [lumas[row][x - 2:x + 1] for row in (y - 2, y - 1, y)]
            gate3 = any(any(gates[row][x - 2:x + 1]) for row in (y - 2, y - 1, y))
            gx, gy = sobel(window)
            magnitude = abs(gx) + abs(gy)
            if gate3 and magnitude > 0 and magnitude >= settings.min_mag:
                frame.passing += 1
                votes, dropped = pixel_votes(x - 1, y - 1, sector(gx, gy), vote_weight(magnitude), height)
                frame.dropped_votes += dropped
                for vote in votes:
                    if vote.row < len(frame.closed_rows):
                        raise AssertionError(f"frame {index}: vote {vote} after row {vote.row} closed")
                    count_line = counts[vote.radius][vote.row]
                    magnitude_line = magnitudes[vote.radius][vote.row]
                    c = vote.column
                    count_line[c], magnitude_line[c] = accumulate(
                        count_line[c], magnitude_line[c], vote.sign, vote.weight, clamps[vote.radius])
                frame.votes.extend(votes)

        # ROW CLOSING AT LINE END
        if x == WIDTH - 1 and y % 2 == 1 and y >= 9:
            close((y - 9) // 2)

    # ROW CLOSING AT FRAME END
    if cut:
        close(last_row_of_cut(frame.last_line, settings))
    else:
        close(settings.cell_rows - 1)
    rows = frame.rows
    frame.counts = [grid[:rows] for grid in counts]
    frame.magnitudes = [grid[:rows] for grid in magnitudes]

    # SCORE OF EVERY RETIRED CELL
    for r in range(rows):
        score_line = []
        radius_line = []
        for c in range(COLUMNS):
            score, radius = cell_score([counts[ri][r][c] for ri in range(3)],
                                       [magnitudes[ri][r][c] for ri in range(3)])
            score_line.append(score)
            radius_line.append(radius)
        frame.scores.append(score_line)
        frame.radii.append(radius_line)

    # RECORDS
    if settings.dump:
        words = []
        for r in range(rows):
            for c in range(COLUMNS):
                for ri in range(3):
                    words.append(dump_word(r, c, ri, counts[ri][r][c], magnitudes[ri][r][c]))
        frame.records = [(int(n == len(words) - 1), word) for n, word in enumerate(words)]
    else:
        frame.smoothed = smooth(frame.scores)
        frame.survivors = suppress(frame.smoothed, settings.score_thr)
        entries = [(frame.smoothed[r][c], r, c, frame.radii[r][c]) for r, c in frame.survivors]
        frame.records, frame.overflow = candidate_list(entries)
    return frame


# STREAM

@dataclass
class Result:
    frames: list
    status: int
    dropped_beats: int

    @property
    def records(self):
        return [record for frame in self.frames for record in frame.records]

    @property
    def cand_last(self):
        return self.frames[-1].cand_last if self.frames else 0


def run(beats, settings):
    """beats: (tuser, tlast, tdata); settings: one Settings per frame, in frame order."""
    status = 0
    dropped = 0
    frames = []
    pixels = None
    x = y = 0

    def finish(cut):
        frames.append(process_frame(len(frames), settings[len(frames)], pixels, cut))

    for tuser, tlast, tdata in beats:
        if tuser:
            if pixels is not None:
                status |= START_EARLY
                finish(cut=True)
            if len(frames) >= len(settings):
                raise ValueError(f"no settings for frame {len(frames)}")
            pixels = []
            x = y = 0
        elif pixels is None:
            status |= START_MISSING
            dropped += 1
            continue

        if bool(tlast) != (x == WIDTH - 1):
            status |= LINE_LENGTH
        pixels.append((x, y, tdata >> 16 & 0xFF, tdata >> 8 & 0xFF, tdata & 0xFF))

        if x < WIDTH - 1:
            x += 1
            continue
        x = 0
        y += 1
        if y == settings[len(frames)].height:
            finish(cut=False)
            pixels = None

    if pixels is not None:
        raise ValueError(f"the stream ends inside frame {len(frames)}")

    for frame in frames:
        status |= FRAME_DONE
        if frame.overflow:
            status |= CAND_OVERFLOW
    return Result(frames, status, dropped)


def status_words(status):
    names = [name for bit, name in enumerate(STATUS_NAMES) if status >> bit & 1]
    return " ".join(names) if names else "none"
