"""Directed tests of the reference model, with results worked by hand."""

import pytest

import dbn_model as model
from dbn_model import FLAT, ZERO, from_float, to_float


def grey(value):
    return (value, value, value)


def flat_rows(height, value):
    return [[grey(value)] * model.LINE_COLUMNS for _ in range(height)]


def gradient_rows(height):
    return [[((c + r) // 40, 300 + c // 30, 700 + r // 7) for c in range(1024)]
            for r in range(height)]


def times_four(rows):
    start = model.GUARD_COLUMNS
    return [[tuple(4 * v for v in p) for p in row[start:start + 960]]
            for row in rows]


# Lengths, reciprocals and fractions

def test_round8():
    assert model.round8(127) == 0
    assert model.round8(128) == 1
    assert model.round8(-128) == 0
    assert model.round8(-129) == -1
    assert model.round8(-2976) == -12


def test_reciprocal_table():
    assert model.RECIPROCAL[1] == 8192
    assert model.RECIPROCAL[3] == 2731
    assert model.RECIPROCAL[16] == 512
    assert model.RECIPROCAL[25] == 328
    assert model.RECIPROCAL[30] == 273
    assert model.RECIPROCAL[31] == 264


def test_length_form():
    assert to_float(31) == 31
    assert to_float(32) == (1 << 5) | 16
    assert from_float(to_float(200)) == 200
    assert from_float(to_float(201)) == 200
    assert from_float(to_float(1000)) == 992
    assert to_float(3968) == (7 << 5) | 31
    assert to_float(4095) == (7 << 5) | 31
    assert to_float(5000) == (7 << 5) | 31
    for length in range(1, 3969):
        assert 16 * (length - from_float(to_float(length))) < length


def test_fractions():
    assert model.centre_fraction(0, to_float(32)) == 4
    assert model.centre_fraction(31, to_float(32)) == 252
    assert model.centre_fraction(27, to_float(200)) == 35
    assert model.boundary_fraction(28, to_float(200)) == 35
    assert model.centre_fraction(3, 0) == 256
    assert model.boundary_fraction(0, 0) == 256
    assert model.centre_fraction(200, to_float(201)) == 256
    assert model.boundary_fraction(6, to_float(10)) == 153


def test_pixel_packing():
    data = model.pack_pair((1, 2, 3), (4, 5, 6), 10)
    assert data == (1 << 20 | 2 << 10 | 3) | (4 << 20 | 5 << 10 | 6) << 30
    assert model.unpack_pair(data, 10) == ((1, 2, 3), (4, 5, 6))
    data = model.pack_pair((4095, 0, 17), (1, 2048, 4092), 12)
    assert data >> 60 == 1
    assert model.unpack_pair(data, 12) == ((4095, 0, 17), (1, 2048, 4092))


# Horizontal ramp

def worked_example_row():
    return [grey(100)] * 200 + [grey(108)] * 60 + [grey(116)] * 764


def test_case_two_worked_example():
    terms = model.horizontal_terms(worked_example_row(), threshold=8)
    at = {a: terms[200 + a - 32] for a in (0, 27, 28, 29, 59)}

    # predicted from the 200-column run before, then the end in view
    assert at[27] == (True, grey(-2976), False, None)
    assert at[28] == (True, grey(-2960), False, None)
    assert at[29][1] == grey(-2736)
    assert at[0][1] == grey(-4096)
    assert at[59][1] == grey(3984)

    out = model.process_frame([worked_example_row()] * 4, 8, 0, 4)
    for row in out:
        assert row[195] == grey(420)
        assert row[196] == grey(420)
        assert row[227] == grey(448)
        assert row[228] == grey(448)
        assert row[167] == grey(416)


def test_case_two_follows_lookahead():
    terms = model.horizontal_terms(worked_example_row(), 8, lookahead=24)
    assert terms[200 + 35 - 32][1] == grey(-2656)
    assert terms[200 + 36 - 32][1] == grey(-2430)


def test_run_ending_at_edge():
    row = [grey(99)] * 42 + [grey(100)] * 10 + [grey(300)] * 972
    out = model.process_frame([row] * 4, 4, 0, 4)
    expected = [398, 398, 398, 399, 399, 399, 399, 399, 400, 400]
    for r in range(4):
        assert [p[0] for p in out[r][10:20]] == expected
        assert out[r][9] == grey(398)
        assert out[r][19] == grey(400)
        assert out[r][20] == grey(1200)
        assert out[r][959] == grey(1200)


def test_short_run_before_edge():
    row = [grey(100)] * 42 + [grey(115)] * 2 + [grey(400)] * 980
    out = model.process_frame([row] * 4, 15, 0, 4)
    assert out[0][9:13] == [grey(430), grey(438), grey(460), grey(1600)]


def test_vertical_run_ending_at_edge():
    values = [99] * 10 + [100] * 10 + [300] * 10
    rows = [[grey(v)] * 1024 for v in values]
    out = model.process_frame(rows, 4, 0, 30)
    expected = ([396] * 7 + [397, 397, 398]
                + [398, 399, 399, 399, 400, 400, 400, 400, 400, 400]
                + [1200] * 10)
    for x in (0, 500, 959):
        assert [out[r][x][1] for r in range(30)] == expected


def test_vertical_ramp_and_blend():
    height = 20
    rows = []
    for r in range(height):
        value = 100 if r < 10 else 101
        rows.append([grey(value - 1)] * 60 + [grey(value)] * 964)
    out = model.process_frame(rows, 4, 0, height)

    column = [rows[r][90] for r in range(height)]
    vertical = model.vertical_terms(column, 4, height)
    assert [model.round8(t[1][0]) for t in vertical] == (
        [0] * 7 + [1, 1, 2, -2, -1, -1, -1] + [0] * 6)
    assert vertical[10][1] == grey(-464)
    assert model.horizontal_terms(rows[10], 4)[90 - 32][1] == grey(8)

    # (8 - 464) >> 1 = -228, which rounds to -1
    assert out[10][90 - 32] == grey(403)
    assert [out[r][90 - 32][0] for r in range(height)] == (
        [400] * 8 + [401, 401, 403, 403] + [404] * 8)


# Pass-through

def test_bypass_is_exact():
    rows = gradient_rows(12)
    out = model.process_frame(rows, 15, 1, 12)
    assert out == times_four(rows)
    assert out[0][0] == (0, 1204, 2800)
    assert model.process_frame(rows, 15, 0, 12) != out


def test_flat_frame():
    for value in (0, 513, 1023):
        out = model.process_frame(flat_rows(6, value), 15, 0, 6)
        assert out == [[grey(4 * value)] * 960] * 6
    assert model.process_frame(flat_rows(4, 1023), 4, 0, 4)[3][959] == grey(4092)


def test_vertical_edges_pass():
    example = worked_example_row()
    rows = [[grey(900)] * 1024] * 2 + [example] * 3 + [[grey(900)] * 1024] * 2
    out = model.process_frame(rows, 8, 0, 7)
    assert [out[r][195] for r in range(7)] == (
        [grey(3600)] * 2 + [grey(432), grey(420), grey(432)] + [grey(3600)] * 2)


def test_zero_threshold():
    rows = gradient_rows(10)
    assert model.process_frame(rows, 0, 0, 10) == times_four(rows)
    rows = [worked_example_row()] * 4
    out = model.process_frame(rows, 0, 0, 4)
    assert out[0][195] == grey(432)


def test_clamp():
    # red steps 2 -> 0, green 1021 -> 1023; the predictions run past both ends
    row = [(2, 1021, 500)] * 50 + [(0, 1023, 500)] * 974
    terms = model.horizontal_terms(row, 2)
    assert terms[100 - 32][1] == (-1024, 1024, 0)
    assert terms[50 - 32][1] == (1008, -1008, 0)
    out = model.process_frame([row] * 4, 2, 0, 4)
    assert out[0][100 - 32] == (0, 4095, 2000)
    assert out[0][50 - 32] == (4, 4088, 2000)


# Vertical state

def test_state_word_fields():
    word = model.pack_state(0x45, 0x9A, (-16, 15, -1), 1)
    assert word == 0x45 | 0x9A << 8 | 16 << 26 | 15 << 21 | 31 << 16 | 1 << 31
    assert model.unpack_state(word) == (0x45, 0x9A, (-16, 15, -1), 1)
    after_contour = model.next_state(model.pack_state(31, 0, ZERO, 1), 7,
                                     model.CONTOUR, (1, -2, 0))
    assert model.unpack_state(after_contour) == (0, 32 | 16, (1, -2, 0), 0)
    after_edge = model.next_state(after_contour, 8, model.EDGE, (40, 0, 0))
    assert model.unpack_state(after_edge) == (0, 1, ZERO, 1)


def run_counts(first_row, length):
    word = 0
    counts = [0]
    for r in range(first_row, first_row + length - 1):
        word = model.next_state(word, r, FLAT, ZERO)
        counts.append(model.unpack_state(word)[0])
    return counts


@pytest.mark.parametrize("length", [100, 255, 256, 1000, 1080, 2160])
@pytest.mark.parametrize("first_row", [0, 1, 3, 37, 100, 1023])
def test_count_within_last_bit(length, first_row):
    counts = run_counts(first_row, length)
    for true_count, count in enumerate(counts):
        assert abs(from_float(count) - true_count) < 1 << (count >> 5)


def test_count_values():
    decoded = [from_float(c) for c in run_counts(0, 41)]
    assert decoded[30:41] == [30, 31, 32, 34, 34, 36, 36, 38, 38, 40, 40]
    decoded = [from_float(c) for c in run_counts(1, 41)]
    assert decoded[30:41] == [30, 31, 32, 32, 34, 34, 36, 36, 38, 38, 40]
    assert from_float(run_counts(0, 1001)[1000]) == 1024
    assert from_float(run_counts(1, 1001)[1000]) == 992


def test_count_never_freezes():
    counts = run_counts(5, 4090)
    decoded = [from_float(c) for c in counts]
    assert all(b >= a for a, b in zip(decoded, decoded[1:]))
    for r in range(len(counts) - 2 * 128):
        if counts[r] != (7 << 5) | 31:
            exponent = counts[r] >> 5
            assert decoded[r + (1 << exponent)] > decoded[r]
    assert counts[-1] == (7 << 5) | 31
    assert decoded[40] == 40


def test_long_vertical_runs():
    column = [grey(100)] * 100 + [grey(101)] * 1000 + [grey(102)] * 1060
    terms = model.vertical_terms(column, 4, 2160)
    state = [model.unpack_state(t[3]) for t in terms]
    assert from_float(state[99][0]) == 100
    assert state[100][:3] == (0, to_float(100), (1, 1, 1))
    assert from_float(state[1099][0]) == 992
    assert state[1100][:3] == (0, to_float(992), (1, 1, 1))
    assert from_float(state[2159][0]) == 1024
    assert terms[1099][1] == grey(512)
    assert terms[1100][1] == grey(-512)


# Framing

def build_frame(height, value=200):
    return flat_rows(height, value)


def stream_rows(transfers):
    return model.output_rows(transfers)


def test_stream_normal_frame():
    rows = gradient_rows(6)
    out, flags = model.process_stream(model.frame_transfers(rows), [(4, 0, 6)])
    assert flags == set()
    assert len(out) == 6 * 480
    assert [i for i, t in enumerate(out) if t[0]] == [0]
    assert [i for i, t in enumerate(out) if t[1]] == [480 * k + 479 for k in range(6)]
    assert stream_rows(out) == model.process_frame(rows, 4, 0, 6)


def test_stream_short_line():
    rows = build_frame(6)
    transfers = model.frame_transfers(rows)
    short = [(False, False, model.pack_pair(grey(200), grey(200), 10))] * 99
    short.append((False, True, model.pack_pair(grey(300), grey(300), 10)))
    transfers[3 * 512:4 * 512] = short
    out, flags = model.process_stream(transfers, [(4, 0, 6)])
    assert flags == {"SHORT_LINE"}
    assert len(out) == 6 * 480
    result = stream_rows(out)
    assert result[3][165] == grey(800)
    assert result[3][166:] == [grey(1200)] * 794
    assert result[2] == [grey(800)] * 960


def test_stream_long_line():
    rows = build_frame(6)
    transfers = model.frame_transfers(rows)
    extra = [(False, False, model.pack_pair(grey(900), grey(900), 10))] * 7
    extra.append((False, True, model.pack_pair(grey(900), grey(900), 10)))
    transfers[2 * 512 + 511] = (False, False, transfers[2 * 512 + 511][2])
    transfers[3 * 512:3 * 512] = extra
    out, flags = model.process_stream(transfers, [(4, 0, 6)])
    assert flags == {"LONG_LINE"}
    assert stream_rows(out) == [[grey(800)] * 960] * 6


def test_stream_missing_sof():
    stray = [(False, False, model.pack_pair(grey(900), grey(5), 10))] * 3
    rows = gradient_rows(5)
    transfers = stray + model.frame_transfers(rows) + stray
    out, flags = model.process_stream(transfers, [(4, 0, 5)])
    assert flags == {"MISSING_SOF"}
    assert len(out) == 5 * 480
    assert stream_rows(out) == model.process_frame(rows, 4, 0, 5)


def test_stream_early_sof():
    first = [[grey(100 if r < 5 else 101)] * 1024 for r in range(10)]
    second = gradient_rows(6)
    transfers = model.frame_transfers(first)[:7 * 512 + 100]
    transfers += model.frame_transfers(second)
    settings = [(4, 0, 10), (4, 1, 6)]
    out, flags = model.process_stream(transfers, settings)

    assert flags == {"EARLY_SOF"}
    assert len(out) == (4 + 6) * 480
    assert [i for i, t in enumerate(out) if t[0]] == [0, 4 * 480]
    result = stream_rows(out)
    assert [row[300][0] for row in result[:4]] == [400, 400, 401, 401]
    assert result[:4] == model.process_frame(first, 4, 0, 10)[:4]
    assert result[4:] == times_four(second)


def test_stream_early_sof_in_last_row():
    rows = gradient_rows(6)
    transfers = model.frame_transfers(rows)[:5 * 512 + 50]
    transfers += model.frame_transfers(build_frame(4))
    out, flags = model.process_stream(transfers, [(4, 0, 6), (4, 0, 4)])
    # the padded last row ends the frame early: rows 0 to H - 5 only, no flush
    assert flags == {"EARLY_SOF"}
    assert len(out) == (2 + 4) * 480
    padded = rows[:5] + [rows[5][:100] + rows[5][98:100] * 462]
    assert stream_rows(out)[:2] == model.process_frame(padded, 4, 0, 6)[:2]
    assert stream_rows(out)[2:] == [[grey(800)] * 960] * 4


def test_stream_early_sof_too_few_rows():
    transfers = model.frame_transfers(build_frame(3))[:2 * 512 + 9]
    transfers += model.frame_transfers(build_frame(4, 7))
    out, flags = model.process_stream(transfers, [(4, 0, 8), (4, 0, 4)])
    assert flags == {"EARLY_SOF"}
    assert stream_rows(out) == [[grey(28)] * 960] * 4


def test_stream_ends_inside_frame():
    rows = gradient_rows(10)
    transfers = model.frame_transfers(rows)[:6 * 512 + 40]
    out, flags = model.process_stream(transfers, [(4, 0, 10)])
    assert flags == set()
    assert len(out) == 2 * 480 + 8
    assert sum(1 for t in out if t[1]) == 2
