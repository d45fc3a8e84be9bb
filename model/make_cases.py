import argparse
import os
import shutil
import sys

from . import rsd_model as model
from .rsd_model import WIDTH, Settings
from .scenes import bar_scene, disc_field, plain_scene, road_scene

GENERATOR = "model/make_cases.py"


class Case:
    def __init__(self, name, description):
        self.name = name
        self.description = description
        self.beats = []
        self.settings = []
        self.check = None

    def frame(self, image, settings, stop=None, wrong_tlast=()):
        """Append one frame. stop=(x, y) ends it after that pixel, so the next start cuts it."""
        self.settings.append(settings)
        for y, line in enumerate(image[:settings.height]):
            for x, (red, green, blue) in enumerate(line):
                tlast = (x == WIDTH - 1) != ((x, y) in wrong_tlast)
                self.beats.append((int(x == 0 and y == 0), int(tlast), red << 16 | green << 8 | blue))
                if stop == (x, y):
                    return

    def idle(self, image, count):
        """Beats without a start, taken from the top of an image."""
        for n in range(count):
            red, green, blue = image[n // WIDTH][n % WIDTH]
            self.beats.append((0, int(n % WIDTH == WIDTH - 1), red << 16 | green << 8 | blue))


# PURPOSE CHECKS

def require(condition, message):
    if not condition:
        raise AssertionError(message)


def clamp_hits(frame):
    """Per radius, the votes that met the clamp at +K and at -K."""
    clamps = frame.settings.clamps
    counts = {}
    hits = [[0, 0] for _ in clamps]
    for vote in frame.votes:
        key = (vote.radius, vote.row, vote.column)
        value = counts.get(key, 0) + vote.sign
        limit = clamps[vote.radius]
        if value > limit:
            hits[vote.radius][0] += 1
            value = limit
        elif value < -limit:
            hits[vote.radius][1] += 1
            value = -limit
        counts[key] = value
    return hits


def same_word_runs(votes):
    """Per bank, votes that hit the same word as the bank's previous vote."""
    last = [None] * 6
    runs = [0] * 6
    for vote in votes:
        if last[vote.bank] == vote.word:
            runs[vote.bank] += 1
        last[vote.bank] = vote.word
    return runs


def differs_everywhere(first, second):
    return all(getattr(first, name) != getattr(second, name) for name in first.__dataclass_fields__)


# CASES

def workload():
    case = Case("workload", "four road scenes back to back, settings changed at every frame, "
                "reference for the throughput measurement")
    settings = [
        Settings(lines_m1=63, t_red=120, t_blue=120, min_mag=96, k3=8, k5=10, k7=10, score_thr=8),
        Settings(lines_m1=63, dump=1, t_red=112, t_blue=122, min_mag=80, k3=12, k5=12, k7=16, score_thr=24),
        Settings(lines_m1=63, t_red=128, t_blue=118, min_mag=112, k3=20, k5=16, k7=31, score_thr=16),
        Settings(lines_m1=63, t_red=120, t_blue=124, min_mag=96, k3=6, k5=31, k7=12, score_thr=12),
    ]
    for seed, frame_settings in zip((101, 102, 103, 104), settings):
        case.frame(road_scene(seed, frame_settings.height), frame_settings)

    def check(result):
        for frame in result.frames:
            require(frame.settings.dump or len(frame.survivors) >= 5, f"frame {frame.index} has few candidates")
    case.check = check
    return case


def sameword():
    case = Case("sameword", "short red bars whose votes from neighboring pixels hit one word of "
                "every bank back to back, dump mode")

    # Edges at the top and bottom drop one vote of each pair, so the other one reaches its
    # bank with no vote in between.
    bars = [
        (8, 2, 48, 5),         # top edge at Sobel rows 1 and 2
        (52, 2, 56, 4),
        (64, 10, 68, 13),      # 4-pixel group, aligned
        (81, 10, 86, 13),      # unaligned
        (96, 14, 104, 18),
        (114, 9, 126, 12),
        (140, 16, 143, 20),
        (160, 8, 164, 24),     # vertical edges
        (176, 12, 216, 16),
        (200, 29, 248, 32),    # bottom edge, rows 29 and 30
    ]
    case.frame(bar_scene(32, bars, seed=201),
               Settings(lines_m1=31, dump=1, min_mag=64, k3=31, k5=31, k7=31))

    # Small clamps, so that back-to-back votes also meet the clamp.
    shifted = [(11, 2, 51, 5), (55, 2, 59, 4), (67, 6, 71, 9), (84, 6, 89, 9), (99, 9, 107, 12),
               (117, 5, 129, 8), (143, 8, 146, 12), (163, 3, 167, 13), (179, 7, 219, 10),
               (203, 13, 251, 16)]
    case.frame(bar_scene(16, shifted, seed=202),
               Settings(lines_m1=15, dump=1, min_mag=64, k3=1, k5=2, k7=3))

    def check(result):
        for frame in result.frames:
            require(min(same_word_runs(frame.votes)) > 0, f"frame {frame.index} misses a bank")
        require(min(map(min, clamp_hits(result.frames[1]))) > 0, "frame 1 misses a clamp")
    case.check = check
    return case


def radius_k():
    case = Case("radius_k", "discs and holes at every radius driving counts past every clamp, "
                "each radius meeting every clamp from 0 to 31 over 32 frames, dump and candidate "
                "frames, then two-step targets whose scores saturate")
    n = 32
    for index in range(n):
        k3 = index
        k5 = (index + 11) % n
        k7 = (index + 22) % n
        shift = index % 8
        discs = [(6 + shift, 4, 3), (32 + shift, 4, 5), (66 + shift, 4, 7), (104 + shift, 5, 5)]
        holes = [(18 + shift, 4, 3), (48 + shift, 4, 5), (86 + shift, 4, 7), (118 + shift % 4, 4, 3)]
        settings = Settings(lines_m1=19, dump=index % 2, t_red=100, min_mag=48,
                            k3=k3, k5=k5, k7=k7, score_thr=16)
        case.frame(disc_field(20, discs, holes, seed=300 + index), settings)

    # Every clamp at 31 and two radii high in one cell, so the score sum saturates.
    targets = [(20, 4, 7, 5), (50, 4, 5, 3), (80, 4, 7, 3)]
    case.frame(disc_field(20, [(110, 4, 3)], [], seed=310, targets=targets),
               Settings(lines_m1=19, t_red=80, min_mag=48, k3=31, k5=31, k7=31, score_thr=16))

    def check(result):
        for frame in result.frames[:n]:
            require(min(map(min, clamp_hits(frame))) > 0, f"frame {frame.index} misses a clamp")
        require(any(model.SCORE_MAX in line for line in result.frames[n].scores), "no score saturates")
        require(any(model.MAGNITUDE_MAX in row for frame in result.frames[:n] if frame.settings.dump
                    for radius in frame.magnitudes for row in radius), "no dumped magnitude saturates")
    case.check = check
    return case


def row_close():
    case = Case("row_close", "red edges at Sobel row 2R+8 that cast the last r = 7 votes into "
                "cell row R just before it closes, dump mode")

    # Band tops at line 2R+9 give gy > 0 on Sobel row 2R+8, and band bottoms at line 2R+8 give
    # gy < 0, so both vote signs reach row R. The bands run to the right edge because the last
    # votes before a row closes come from the end of the line.
    bars = [
        (0, 11, 256, 13),      # R = 1, band top
        (150, 14, 256, 17),    # R = 4, band bottom at line 16
        (40, 21, 256, 23),     # R = 6, band top at line 21
        (100, 19, 140, 21),
        (0, 27, 180, 29),      # R = 9, band top at line 27
        (200, 27, 256, 29),
    ]
    case.frame(bar_scene(32, bars, seed=401),
               Settings(lines_m1=31, dump=1, min_mag=64, k3=31, k5=31, k7=31))
    return case


def backpressure():
    case = Case("backpressure", "one long dump frame, for a candidate stream taking one record "
                "in two cycles, so that retirement falls behind and fills the ring")
    settings = Settings(lines_m1=79, dump=1, t_red=116, t_blue=120, min_mag=80, k3=16, k5=16, k7=16)
    case.frame(road_scene(501, settings.height), settings)
    return case


def frame_errors():
    case = Case("frame_errors", "beats before any start, a frame cut short next to red edges, "
                "a clean frame after it, a one-pixel frame, beats without start and wrong TLAST")
    first = Settings(lines_m1=31, dump=1, min_mag=64, k3=20, k5=20, k7=20)
    scene = road_scene(601, first.height)
    for y in range(11, first.height):
        for x in range(40, 220):
            scene[y][x] = (205, 30, 32)

    case.idle(scene, 20)

    # Sobel row 11 votes r = 7 into line 18, cell row 9, which the cut at line 12 must close.
    case.frame(scene, first, stop=(180, 12))

    clean = Settings(lines_m1=15, dump=1, min_mag=80, k3=10, k5=10, k7=10)
    case.frame(road_scene(602, clean.height), clean)

    case.idle(road_scene(603, 4), 300)

    single = Settings(lines_m1=15, dump=1)
    case.frame(road_scene(604, single.height), single, stop=(0, 0))

    tlast = Settings(lines_m1=15, min_mag=80, score_thr=16)
    case.frame(road_scene(605, tlast.height), tlast, wrong_tlast={(100, 3), (255, 7), (0, 12)})

    def check(result):
        cut = result.frames[0]
        require(cut.cut and cut.rows == 10 and any(cut.counts[2][9]), "the cut frame has no votes on row 9")
        require(result.frames[2].rows == 4, "the one-pixel frame does not close four rows")
        require(result.status == 0x0F, "an error flag is missing")
    case.check = check
    return case


def overflow():
    case = Case("overflow", "a frame with more survivors than the list holds, many of equal score, "
                "then a frame with no passing pixel and a frame whose threshold keeps nothing")
    discs = []
    for row in (3, 8, 13):
        for column in range(4, 124, 8):
            discs.append((column, row, 3 if column % 16 == 4 else 5))
    case.frame(disc_field(32, discs, [], seed=701),
               Settings(lines_m1=31, t_red=100, min_mag=48, k3=12, k5=12, k7=12, score_thr=8))
    case.frame(plain_scene(16, seed=702), Settings(lines_m1=15, score_thr=1))
    case.frame(road_scene(703, 16), Settings(lines_m1=15, min_mag=64, score_thr=4095))

    def check(result):
        full = result.frames[0]
        ranked = sorted(full.smoothed[r][c] for r, c in full.survivors)[::-1]
        require(len(ranked) > model.LIST_SIZE and ranked[31] == ranked[32], "no tie at the end of the list")
        require(result.frames[1].passing == 0, "the plain frame has passing pixels")
        require(result.frames[2].passing > 0 and not result.frames[2].survivors, "the last frame keeps a candidate")
    case.check = check
    return case


def settings_change():
    case = Case("settings", "four frames back to back, each differing from the one before in "
                "every settings field, the last with edges one below and above MIN_MAG")
    settings = [
        Settings(lines_m1=39, dump=0, t_red=110, t_blue=125, min_mag=80, k3=12, k5=20, k7=31, score_thr=12),
        Settings(lines_m1=31, dump=1, t_red=130, t_blue=119, min_mag=120, k3=4, k5=7, k7=4, score_thr=300),
        Settings(lines_m1=23, dump=0, t_red=100, t_blue=115, min_mag=64, k3=31, k5=5, k7=9, score_thr=10),
    ]
    for seed, frame_settings in zip((801, 802, 803), settings):
        case.frame(road_scene(seed, frame_settings.height), frame_settings)

    # Magnitude threshold edge: in the upper half a vertical step of luma 20 gives a magnitude of
    # exactly 80, one below MIN_MAG, and must cast no vote; in the lower half a step of 22 gives 88.
    boundary = Settings(lines_m1=31, dump=1, t_red=90, t_blue=110, min_mag=81, k3=7, k5=8, k7=10, score_thr=20)
    settings.append(boundary)
    image = [[(120, 20, 20) if x < 100 else (200, 20, 20) for x in range(WIDTH)] for _ in range(16)]
    image += [[(120, 20, 20) if x < 100 else (208, 20, 20) for x in range(WIDTH)] for _ in range(16)]
    case.frame(image, boundary)

    def check(result):
        for first, second in zip(settings, settings[1:]):
            require(differs_everywhere(first, second), "two frames share a settings field")
        edge = result.frames[-1]
        require(not [vote for vote in edge.votes if vote.y < 7], "the 80 magnitude edge votes")
        require([vote for vote in edge.votes if vote.y >= 20], "the 88 magnitude edge casts no vote")
    case.check = check
    return case


CASES = (workload, sameword, radius_k, row_close, backpressure, frame_errors, overflow, settings_change)


# OUTPUT

def write_case(root, case, result):
    folder = os.path.join(root, case.name)
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    header = f"// generator {GENERATOR}, case {case.name}\n"

    with open(os.path.join(folder, "pixels.hex"), "w") as out:
        out.write(header)
        for tuser, tlast, tdata in case.beats:
            out.write(f"{tuser << 25 | tlast << 24 | tdata:07x}\n")

    with open(os.path.join(folder, "settings.hex"), "w") as out:
        out.write(header)
        for settings in case.settings:
            for value in settings.registers():
                out.write(f"{value:08x}\n")

    records = result.records
    with open(os.path.join(folder, "expect.hex"), "w") as out:
        out.write(header)
        for tlast, tdata in records:
            out.write(f"{tlast << 32 | tdata:09x}\n")

    with open(os.path.join(folder, "status.hex"), "w") as out:
        out.write(header)
        out.write(f"{result.status:02x}\n")

    with open(os.path.join(folder, "meta.txt"), "w") as out:
        out.write(f"generator {GENERATOR}\n")
        out.write(f"case {case.name}\n")
        out.write(f"frames {len(case.settings)}\n")
        out.write(f"beats {len(case.beats)}\n")
        out.write(f"records {len(records)}\n")
        out.write(f"status {result.status:02x} ({model.status_words(result.status)})\n")
        out.write(f"cand_last {result.cand_last}\n")
        out.write(f"dropped_beats {result.dropped_beats}\n")
        out.write(f"description {case.description}\n")
        for frame in result.frames:
            ending = f"cut after line {frame.last_line}" if frame.cut else "complete"
            out.write(f"frame {frame.index}: {frame.settings.words()}; {len(frame.pixels)} pixels, "
                      f"{ending}, {frame.rows} cell rows, {frame.passing} passing, "
                      f"{len(frame.votes)} votes, {len(frame.survivors)} survivors, "
                      f"{len(frame.records)} records\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the test cases from the reference model.")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--quiet", action="store_true")
    args = parser.parse_args(argv)

    total_beats = 0
    total_records = 0
    for build in CASES:
        case = build()
        result = model.run(case.beats, case.settings)
        if case.check:
            case.check(result)
        write_case(args.out, case, result)
        total_beats += len(case.beats)
        total_records += len(result.records)
        if args.quiet:
            continue

        frames = result.frames
        pixels = sum(len(frame.pixels) for frame in frames)
        passing = sum(frame.passing for frame in frames)
        votes = [vote for frame in frames for vote in frame.votes]
        print(f"{case.name:13s} frames {len(frames)}  beats {len(case.beats):6d}  "
              f"passing {passing:5d} ({100.0 * passing / pixels:4.1f}%)  votes {len(votes):6d}  "
              f"survivors {sum(len(frame.survivors) for frame in frames):3d}  "
              f"records {len(result.records):5d}  status {model.status_words(result.status)}")
        if case.name == "sameword":
            print(f"{'':13s} back-to-back same-word votes per bank: {same_word_runs(votes)}")

    if not args.quiet:
        print(f"{'total':13s} beats {total_beats}  records {total_records}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
