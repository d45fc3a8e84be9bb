import sys
import traceback
from fractions import Fraction

from . import rsd_model as model
from .rsd_model import (CAND_OVERFLOW, EMPTY_RECORD, FRAME_DONE, LINE_LENGTH, START_EARLY,
                        START_MISSING, Settings, Vote)

BLACK = (0, 0, 0)
RED = (255, 0, 0)       # luma 63


# HELPERS

def blank(height, color=BLACK):
    return [[color] * model.WIDTH for _ in range(height)]


def frame_beats(image, stop=None, wrong_tlast=()):
    beats = []
    for y, line in enumerate(image):
        for x, (red, green, blue) in enumerate(line):
            tlast = (x == model.WIDTH - 1) != ((x, y) in wrong_tlast)
            beats.append((int(x == 0 and y == 0), int(tlast), red << 16 | green << 8 | blue))
            if stop == (x, y):
                return beats
    return beats


def dump_cells(records):
    """Dump records as {(radius, row, column): (count, magnitude)}."""
    cells = {}
    for _, word in records:
        count = word >> 10 & 0x3F
        if count >= 32:
            count -= 64
        cells[(word >> 16 & 3, word >> 25, word >> 18 & 0x7F)] = (count, word & 0x3FF)
    return cells


def red_stripes(height, rows):
    image = blank(height)
    for y in rows:
        image[y] = [RED] * model.WIDTH
    return image


def sharp_disc(height, cx, cy, radius, color, background=BLACK):
    image = blank(height, background)
    for y in range(height):
        for x in range(model.WIDTH):
            if (x + 0.5 - cx) ** 2 + (y + 0.5 - cy) ** 2 <= radius * radius:
                image[y][x] = color
    return image


# OFFSETS AND DIRECTION

def test_offset_table():
    assert model.OFFSETS == model.SPEC_OFFSETS
    assert model.OFFSETS[0][1] == (3, 2)
    assert model.OFFSETS[1][4] == (-3, 4)
    assert model.OFFSETS[2][7] == (-6, -4)
    assert model.OFFSETS[2][10] == (4, -6)


def test_offsets_round_half_away_from_zero():
    half = Fraction(1, 2)
    for ri, radius in enumerate(model.RADII):
        for s in range(model.SECTORS):
            for value, (sign, kind) in zip(model.OFFSETS[ri][s], (model._COSINE[s], model._COSINE[(s - 3) % 12])):
                size = abs(value)
                if kind == 0:
                    assert value == 0
                elif kind == 3:
                    assert value == sign * radius
                elif kind == 1:
                    assert Fraction(radius, 2) - size == -half, (radius, s, value)
                    assert value * sign > 0
                else:
                    assert (2 * size - 1) ** 2 < 3 * radius ** 2 < (2 * size + 1) ** 2
                    assert value * sign > 0


def test_sector_boundaries():
    assert model.sector(256, 68) == 0
    assert model.sector(256, 69) == 1
    assert model.sector(100, 100) == 1
    assert model.sector(100, 101) == 2
    assert model.sector(69, 256) == 2
    assert model.sector(68, 256) == 3
    assert model.sector(0, 50) == 3
    assert model.sector(-100, 30) == 5
    assert model.sector(-50, 0) == 6
    assert model.sector(-100, -30) == 7
    assert model.sector(-30, -100) == 8
    assert model.sector(0, -50) == 9
    assert model.sector(30, -100) == 10
    assert model.sector(100, -30) == 11


def test_luma_and_gate():
    assert model.luma(255, 255, 255) == 255
    assert model.luma(200, 28, 32) == 71
    assert model.luma(255, 0, 0) == 63
    assert model.gate_bit(120, 68, 68, 120, 255) == 0
    assert model.gate_bit(120, 68, 68, 119, 255) == 1
    assert model.gate_bit(68, 68, 120, 255, 120) == 0
    assert model.gate_bit(68, 68, 120, 255, 119) == 1
    assert model.gate_bit(0, 0, 0, 0, 0) == 0


# VOTES

def test_tie_vote_of_a_single_pixel():
    settings = Settings(lines_m1=31, dump=1, min_mag=16, k3=31, k5=31, k7=31)
    image = blank(32)
    image[21][41] = RED
    result = model.run(frame_beats(image), [settings])
    frame = result.frames[0]

    # Each neighbor sees the pixel at (dx, dy) from its center, with |gx| + |gy| = 126.
    neighbors = {(1, 1): 1, (0, 1): 3, (-1, 1): 5, (-1, 0): 6,
                  (-1, -1): 7, (0, -1): 9, (1, -1): 11, (1, 0): 0}
    expected = {}
    for (dx, dy), sector_index in neighbors.items():
        xs, ys = 41 - dx, 21 - dy
        for ri in range(3):
            ox, oy = model.SPEC_OFFSETS[ri][sector_index]
            for sign, vx, vy in ((1, xs + ox, ys + oy), (-1, xs - ox, ys - oy)):
                key = (ri, vy >> 1, vx >> 1)
                count, magnitude = expected.get(key, (0, 0))
                expected[key] = (count + sign, magnitude + 7)

    assert frame.passing == 8
    assert len(frame.votes) == 48
    assert Vote(0, 43, 22, 1, 7) in frame.votes
    cells = dump_cells(frame.records)
    assert len(cells) == 16 * 128 * 3
    for key, value in cells.items():
        assert value == expected.get(key, (0, 0)), (key, value, expected.get(key))
    assert cells[(0, 11, 21)] != (0, 0)


def test_votes_outside_the_frame_are_dropped():
    votes, dropped = model.pixel_votes(1, 1, 1, 5, 8)
    assert dropped == 3
    assert [(v.radius, v.x, v.y, v.sign) for v in votes] == [(0, 4, 3, 1), (1, 5, 4, 1), (2, 7, 5, 1)]
    votes, dropped = model.pixel_votes(254, 6, 0, 5, 8)
    assert dropped == 3
    assert all(v.sign == -1 for v in votes)


def test_clamp_at_k():
    count, magnitude = 0, 0
    for _ in range(5):
        count, magnitude = model.accumulate(count, magnitude, 1, 2, 3)
    assert (count, magnitude) == (3, 10)
    for _ in range(7):
        count, magnitude = model.accumulate(count, magnitude, -1, 2, 3)
    assert (count, magnitude) == (-3, 24)
    assert model.accumulate(0, 0, 1, 4, 0) == (0, 4)
    assert model.accumulate(31, 0, 1, 0, 31) == (31, 0)


def test_clamp_applies_at_every_vote():
    count, magnitude = 0, 0
    for sign in [1] * 6 + [-1] * 2:
        count, magnitude = model.accumulate(count, magnitude, sign, 1, 4)
    assert count == 2


def test_clamp_in_a_frame():
    image = sharp_disc(20, 41.0, 9.0, 7, RED)
    counts = {}
    for clamp in (0, 5, 31):
        settings = Settings(lines_m1=19, dump=1, t_red=100, min_mag=16, k3=clamp, k5=clamp, k7=clamp)
        cells = dump_cells(model.run(frame_beats(image), [settings]).records)
        counts[clamp] = cells
        assert max(abs(count) for count, _ in cells.values()) == clamp
    assert counts[31][(2, 4, 20)][0] == 31
    for key, (count, magnitude) in counts[0].items():
        assert count == 0
        assert magnitude == counts[31][key][1]


def test_magnitude_saturates_at_1023():
    count, magnitude = 0, 0
    for _ in range(68):
        count, magnitude = model.accumulate(count, magnitude, 1, 15, 31)
    assert (count, magnitude) == (31, 1020)
    count, magnitude = model.accumulate(count, magnitude, -1, 15, 31)
    assert (count, magnitude) == (30, 1023)
    count, magnitude = model.accumulate(count, magnitude, -1, 1, 31)
    assert (count, magnitude) == (29, 1023)
    assert model.vote_weight(495) == 30
    assert model.vote_weight(496) == 31
    assert model.vote_weight(2040) == 31


# SCORE, SMOOTHING AND SUPPRESSION

def test_score_arithmetic():
    assert model.cell_score([3, -5, 7], [100, 200, 1023]) == (217, 2)
    assert model.cell_score([2, 2, 0], [64, 64, 0]) == (2, 0)
    assert model.cell_score([0, 4, 4], [0, 16, 16]) == (2, 1)
    assert model.cell_score([0, 0, 0], [0, 0, 0]) == (0, 0)
    assert model.cell_score([31, 31, 31], [1023] * 3) == (4095, 0)
    assert model.cell_score([-31, 0, 0], [1023, 0, 0]) == (3840, 0)
    assert model.cell_score([0, 0, -1], [0, 0, 255]) == (0, 0)
    assert model.cell_score([0, 0, -1], [0, 0, 256]) == (1, 2)
    assert model.cell_score([31, -31, 0], [1023, 1023, 1023]) == (4095, 0)


def test_smoothing():
    scores = [[0] * model.COLUMNS for _ in range(8)]
    scores[3][5] = 160
    scores[0][0] = 160
    scores[7][100] = 3
    smoothed = model.smooth(scores)
    assert smoothed[3][5] == 40
    assert [smoothed[3][4], smoothed[3][6], smoothed[2][5], smoothed[4][5]] == [20] * 4
    assert [smoothed[2][4], smoothed[2][6], smoothed[4][4], smoothed[4][6]] == [10] * 4
    assert [smoothed[0][0], smoothed[0][1], smoothed[1][0], smoothed[1][1]] == [40, 20, 20, 10]
    assert smoothed[7][100] == 0
    assert sum(map(sum, smoothed)) == 40 + 80 + 40 + 40 + 40 + 10


def test_plateau_keeps_the_first_in_raster_order():
    smoothed = [[0] * model.COLUMNS for _ in range(12)]
    smoothed[2][10] = smoothed[2][11] = 50
    smoothed[5][20] = smoothed[6][20] = 50
    smoothed[8][30] = smoothed[9][31] = 50
    smoothed[8][41] = smoothed[9][40] = 50
    for r, c in ((2, 60), (2, 61), (3, 60), (3, 61)):
        smoothed[r][c] = 70
    smoothed[10][90] = 30
    smoothed[11][91] = 31
    assert model.suppress(smoothed, 1) == [(2, 10), (2, 60), (5, 20), (8, 30), (8, 41), (11, 91)]


def test_score_threshold():
    smoothed = [[0] * model.COLUMNS for _ in range(4)]
    smoothed[1][10] = 40
    smoothed[1][20] = 39
    assert model.suppress(smoothed, 40) == [(1, 10)]
    assert model.suppress(smoothed, 0) == [(1, 10), (1, 20)]
    assert model.suppress([[0] * model.COLUMNS], 0) == []


def test_33_survivors_overflow_the_list():
    entries = [(100 + n, n // 10, 2 * (n % 10) + 40, n % 3) for n in range(30)]
    entries += [(50, 2, 7, 1), (50, 2, 9, 2), (50, 10, 5, 0)]
    entries.sort(key=lambda entry: (entry[1], entry[2]))
    records, overflow = model.candidate_list(entries)
    assert overflow
    assert len(records) == 32
    assert records[0] == (0, model.candidate_word(2, 58, 2, 129))
    assert records[30] == (0, model.candidate_word(2, 7, 1, 50))
    assert records[31] == (1, model.candidate_word(2, 9, 2, 50))
    assert [tlast for tlast, _ in records].count(1) == 1

    records, overflow = model.candidate_list(entries[:32])
    assert not overflow
    assert len(records) == 32


def test_empty_frame():
    settings = Settings(lines_m1=7)
    result = model.run(frame_beats(blank(8)), [settings])
    assert result.records == [(1, EMPTY_RECORD)]
    assert result.status == FRAME_DONE
    assert result.cand_last == 0

    image = red_stripes(8, [4])
    result = model.run(frame_beats(image), [Settings(lines_m1=7, score_thr=4095)])
    assert result.frames[0].passing > 0
    assert result.records == [(1, EMPTY_RECORD)]


def test_record_fields():
    assert model.dump_word(5, 100, 2, -3, 700) == 0x0B92_F6BC
    assert model.candidate_word(7, 127, 1, 4095) == 0x0FFD_0FFF
    assert EMPTY_RECORD == 0x0003_0000


# FRAMING AND ROW CLOSING

def test_cut_frame_closes_rows_past_the_cut():
    image = blank(32)
    for y in range(10, 32):
        image[y] = [RED] * model.WIDTH
    first = Settings(lines_m1=31, dump=1)
    second = Settings(lines_m1=3, dump=1)
    beats = frame_beats(image, stop=(200, 10)) + frame_beats(blank(4))
    result = model.run(beats, [first, second])
    cut, after = result.frames

    # Only Sobel row 9 passes, for xs = 1 to 199, with gy = 4 * 63 and weight 15.
    assert cut.cut and cut.last_line == 10
    assert cut.closed_rows == list(range(9))
    assert cut.passing == 199
    assert len(cut.records) == 9 * 384
    cells = dump_cells(cut.records)
    for (ri, row, column), value in cells.items():
        votes = 0 if column >= 100 else (1 if column == 0 else 2)
        if (ri, row) in ((0, 6), (1, 7), (2, 8)):
            assert value == (votes, 15 * votes), (ri, row, column, value)
        elif (ri, row) in ((0, 3), (1, 2), (2, 1)):
            assert value == (-votes, 15 * votes), (ri, row, column, value)
        else:
            assert value == (0, 0)

    assert after.rows == 2
    assert all(word & 0xFFFF == 0 for _, word in after.records)
    assert result.status == START_EARLY | FRAME_DONE
    assert result.records[-1][0] == 1 and result.records[9 * 384 - 1][0] == 1


def test_last_row_of_a_cut_frame():
    settings = Settings(lines_m1=63)
    assert [model.last_row_of_cut(line, settings) for line in (0, 1, 2, 10, 11, 56, 57, 63)] == \
        [3, 3, 4, 8, 8, 31, 31, 31]
    assert model.last_row_of_cut(0, Settings(lines_m1=2)) == 1

    beats = frame_beats(blank(64), stop=(5, 1)) + frame_beats(blank(2))
    result = model.run(beats, [Settings(lines_m1=63, dump=1), Settings(lines_m1=1)])
    assert result.frames[0].closed_rows == [0, 1, 2, 3]
    assert len(result.records) == 4 * 384 + 1


def test_rows_close_behind_their_last_vote():
    image = red_stripes(64, range(2, 64, 3))
    result = model.run(frame_beats(image), [Settings(lines_m1=63, min_mag=16)])
    frame = result.frames[0]
    assert frame.passing > 10000
    assert frame.closed_rows == list(range(32))


def test_line_length_error():
    image = red_stripes(8, [3, 4])
    settings = Settings(lines_m1=7, dump=1)
    clean = model.run(frame_beats(image), [settings])
    wrong = model.run(frame_beats(image, wrong_tlast={(100, 3), (255, 5)}), [settings])
    assert clean.status == FRAME_DONE
    assert wrong.status == LINE_LENGTH | FRAME_DONE
    assert wrong.records == clean.records


def test_missing_start():
    image = red_stripes(8, [3, 4])
    settings = Settings(lines_m1=7, dump=1)
    clean = model.run(frame_beats(image), [settings])
    stray = [(0, 0, 0xFF0000)] * 9 + [(0, 1, 0xFF0000)]
    result = model.run(stray + frame_beats(image), [settings])
    assert result.status == START_MISSING | FRAME_DONE
    assert result.dropped_beats == 10
    assert result.records == clean.records


def test_each_frame_uses_its_own_settings():
    image = sharp_disc(20, 41.0, 9.0, 7, RED)
    first = Settings(lines_m1=19, dump=1, t_red=100, min_mag=16, k3=31, k5=31, k7=31)
    second = Settings(lines_m1=15, dump=0, t_red=110, min_mag=40, k3=4, k5=5, k7=6, score_thr=3)
    alone = [model.run(frame_beats(image[:s.height]), [s]).records for s in (first, second)]
    both = model.run(frame_beats(image[:20]) + frame_beats(image[:16]), [first, second])
    assert both.frames[0].records == alone[0]
    assert both.frames[1].records == alone[1]
    assert both.records == alone[0] + alone[1]


def test_overflow_status():
    image = blank(16)
    for top in (3, 10):
        for column in range(8, 248, 12):
            for y in range(top, top + 4):
                for x in range(column, column + 4):
                    image[y][x] = RED
    result = model.run(frame_beats(image), [Settings(lines_m1=15, min_mag=16, score_thr=1)])
    assert len(result.frames[0].survivors) > 32
    assert len(result.records) == 32
    assert result.status == FRAME_DONE | CAND_OVERFLOW
    assert result.cand_last == 32


def test_settings_registers():
    reset = Settings()
    assert reset.registers() == (0x3F, 0x0060_7878, 0x000A_0A08, 0x40)
    settings = Settings(lines_m1=200, dump=1, t_red=1, t_blue=2, min_mag=2047, k3=31, k5=0, k7=17, score_thr=4095)
    assert Settings.from_registers(*settings.registers()) == settings


# RUNNER

def main():
    tests = [(name, item) for name, item in globals().items() if name.startswith("test_") and callable(item)]
    passed = failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc(limit=2, file=sys.stdout)
        else:
            passed += 1
            print(f"pass {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
