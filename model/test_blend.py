import pytest

import dbn_model as model

THRESHOLD = 15
HEIGHT = 4
BASE = 500
EDGE_STEP = 100
LOOKAHEAD = 32

# 10-bit end steps: red rises, green falls, blue rises by less
END_STEPS = (15, -15, 7)

# Bounds of the plan, Blend, invariants and output
LATE_STEP = 2
SEAM_STEP = 4

FIRST_OUTPUT = model.GUARD_COLUMNS
LAST_OUTPUT = model.GUARD_COLUMNS + model.OUTPUT_COLUMNS - 1
SEAM_COLUMNS = range(model.SEAM_START, model.SEAM_START + (1 << model.SEAM_SHIFT))


# Frames

def run_row(start, end, end_steps=END_STEPS):
    """A row whose run from input column start to end follows an edge, or
    the line start when start is 0, and ends at a contour."""
    row = []
    for column in range(model.LINE_COLUMNS):
        level = BASE + (EDGE_STEP if start and column >= start else 0)
        row.append(tuple(level + (step if column > end else 0) for step in end_steps))
    return row


def zigzag(row, vertical):
    """Four rows, the second and fourth lower by `vertical` in every column.

    Rows 1 and 2 are vertical band runs of one row between two contours, with
    offsets of 2 and -2 times vertical in codes, the same in every column.
    Rows 0 and 3 have -1 and 1 times vertical."""
    lower = [tuple(v - vertical for v in pixel) for pixel in row]
    return [row, lower, row, lower]


# Steps between neighbouring outputs

def passed_through(rows, r, c):
    """The plan's pass-through rules other than bypass."""
    def edge(first, second):
        return model.classify(first, second, THRESHOLD)[0] == model.EDGE

    line = rows[r]
    return ((c > 0 and edge(line[c - 1], line[c]))
            or (c + 1 < model.LINE_COLUMNS and edge(line[c], line[c + 1]))
            or (r > 0 and edge(rows[r - 1][c], line[c]))
            or (r + 1 < len(rows) and edge(line[c], rows[r + 1][c])))


def run_steps(rows, first, last, seam_right=0, rule="1.2", lookahead=LOOKAHEAD):
    """(step, row, c) for outputs c and c + 1 of one horizontal run, both
    between input columns first and last and neither passed through. The
    step is the largest over the channels."""
    out = model.process_columns(rows, THRESHOLD, len(rows), first, last,
                                lookahead, seam_right, rule)
    steps = []
    for r, line in enumerate(out):
        for c in range(first, last):
            if (rows[r][c] != rows[r][c + 1] or passed_through(rows, r, c)
                    or passed_through(rows, r, c + 1)):
                continue
            step = max(abs(a - b) for a, b in zip(line[c - first], line[c + 1 - first]))
            steps.append((step, r, c))
    return steps


def step_bound(c, seam_right):
    """Bound on the step from input column c to c + 1."""
    return SEAM_STEP if seam_right and c + 1 in SEAM_COLUMNS else LATE_STEP


# Run after an edge, end in view inside the line

# Edge between input columns 699 and 700, contour between 899 and 900. The
# end comes into view at input column 868 (output column 836), and row 1
# has a vertical offset of -16 codes.
EDGE_RUN = (700, 899)
FIRST_LATE = EDGE_RUN[1] + 1 - LOOKAHEAD


def test_run_after_an_edge_with_its_end_in_view():
    rows = zigzag(run_row(*EDGE_RUN), -8)
    vertical = model.vertical_terms([row[800] for row in rows], THRESHOLD, HEIGHT)
    assert vertical[1][1] == (-16 * 256,) * 3

    steps = run_steps(rows, *EDGE_RUN)
    assert len(steps) == HEIGHT * (EDGE_RUN[1] - EDGE_RUN[0] - 1)
    assert max(step for step, _, _ in steps) <= LATE_STEP
    assert [step for step, r, c in steps if r == 1 and c == FIRST_LATE - 1] == [0]


def test_run_after_an_edge_steps_on_the_old_rule():
    rows = zigzag(run_row(*EDGE_RUN), -8)
    steps = run_steps(rows, *EDGE_RUN, rule="1.1")
    at_view = [step for step, r, c in steps if c == FIRST_LATE - 1]
    assert at_view == [4, 8, 8, 4]
    assert max(step for step, _, c in steps if c != FIRST_LATE - 1) <= 1


# Sweep

# Run starts per window. The ends bring the first late pixel to each column
# of one look-ahead window from the first output, or put the late part of
# the run across the seam columns, up to the last end with a late output.
STARTS = {
    "output start": {"line start": 0, "edge": 16},
    "seam": {"line start": 0, "edge": 900},
}


def sweep_ends(window, lookahead):
    if window == "output start":
        return range(FIRST_OUTPUT + lookahead - 1, FIRST_OUTPUT + 2 * lookahead - 1)
    return range(model.SEAM_START, min(LAST_OUTPUT + lookahead, model.LINE_COLUMNS - 1))


# With zigzag rows these give every even vertical offset from -30 to 30 codes.
VERTICALS = range(16)

# SEAM_RIGHT = 1 leaves the first outputs as they are.
SWEEP = [("line start", "output start", 0, 32), ("edge", "output start", 0, 32),
         ("line start", "seam", 0, 32), ("edge", "seam", 0, 32),
         ("line start", "seam", 1, 32), ("edge", "seam", 1, 32),
         ("line start", "output start", 0, 24), ("edge", "seam", 1, 24)]


def sweep(start_kind, window, seam_right, lookahead, rule):
    """(step, bound, end, vertical, row, c) for every step measured.

    Before its first late pixel a run has no horizontal band flag, in the
    ordinary tracker and in the seam tracker alike, and every output there
    is the vertical offset alone, so the steps are taken from just before
    it."""
    start = STARTS[window][start_kind]
    found = []
    for end in sweep_ends(window, lookahead):
        first = max(start, FIRST_OUTPUT, end - lookahead - 1)
        last = min(end, LAST_OUTPUT)
        row = run_row(start, end)
        for vertical in VERTICALS:
            rows = zigzag(row, vertical)
            for step, r, c in run_steps(rows, first, last, seam_right, rule,
                                        lookahead):
                found.append((step, step_bound(c, seam_right), end, vertical, r, c))
    return found


def describe(found):
    step, bound, end, vertical, r, c = found
    return ("step %d above %d between input columns %d and %d, row %d, run "
            "ending at %d, vertical step %d" % (step, bound, c, c + 1, r, end,
                                                vertical))


@pytest.mark.parametrize("start_kind, window, seam_right, lookahead", SWEEP)
def test_late_part_of_a_run_within_the_bound(start_kind, window, seam_right,
                                             lookahead):
    found = sweep(start_kind, window, seam_right, lookahead, "1.2")
    into_first_late = {(end, vertical) for _, _, end, vertical, _, c in found
                       if c == max(end - lookahead, FIRST_OUTPUT)}
    ends = sweep_ends(window, lookahead)
    assert len(into_first_late) == len(ends) * len(VERTICALS)
    misses = [describe(item) for item in found if item[0] > item[1]]
    assert not misses, "\n".join(misses[:20])


def test_old_rule_steps_above_the_bound():
    misses = []
    for start_kind, window, seam_right, lookahead in SWEEP:
        found = sweep(start_kind, window, seam_right, lookahead, "1.1")
        misses += [(lookahead,) + item for item in found if item[1] < item[0]]
    assert misses
    assert max(step for _, step, _, _, _, _, _ in misses) == 15

    # all at the first late pixel
    assert all(c == end - lookahead for lookahead, _, _, end, _, _, c in misses)


# Late runs no longer than the view

# Runs of 3 to W pixels after an edge between input columns 499 and 500. The
# pixel after the edge passes through, so a run of 2 leaves no step to measure.
SHORT_START = 500


def ramp_rise(length):
    """Largest rise of g(k, length) from one pixel to the next, in 1/256."""
    code = model.to_float(length)
    return max(model.centre_fraction(k + 1, code) - model.centre_fraction(k, code)
               for k in range(length - 1))


def short_run_bound(vertical_term, length):
    """Bound of the plan, Blend, invariants and output, on the step of a late
    run: ceil(|E - A| / 2 * rise / 256) + 1 codes over a vertical band run,
    with the largest |E - A| over the channels. Without one Ov = 0 and the
    ramp is the ordinary one, not halved."""
    band, offset = vertical_term[:2]
    start = [model.round8(v) for v in offset]
    span = max(abs(2 * e - a) for e, a in zip(END_STEPS, start))
    scale = 512 if band else 256
    return -(-span * ramp_rise(length) // scale) + 1


@pytest.mark.parametrize("lookahead", [32, 24])
def test_late_run_no_longer_than_the_view_within_the_bound(lookahead):
    measured = set()
    misses = []
    for length in range(3, lookahead + 1):
        end = SHORT_START + length - 1
        for vertical in VERTICALS:
            rows = zigzag(run_row(SHORT_START, end), vertical)
            terms = model.vertical_terms([row[SHORT_START] for row in rows],
                                         THRESHOLD, HEIGHT)
            for step, r, c in run_steps(rows, SHORT_START, end,
                                        lookahead=lookahead):
                measured.add((length, vertical, r))
                bound = short_run_bound(terms[r], length)
                if step > bound:
                    misses.append(describe((step, bound, end, vertical, r, c)))

    assert len(measured) == (lookahead - 2) * len(VERTICALS) * HEIGHT
    assert not misses, "\n".join(misses[:20])


# Runs of W and W + 1 pixels in neighbouring rows

# Both runs end at the contour between input columns 132 and 133, and row
# r + 1's edge is one column before row r's. Rows 0 to 63 are lower by 15 in
# every column, so rows r and r + 1 lie near the start of a vertical band run
# predicted over 64 rows, with a vertical offset of about -28 codes. The frame
# end stays out of view of both rows.
PAIR_END = 132
PAIR_ABOVE = 64
PAIR_ROW = PAIR_ABOVE + 1
PAIR_HEIGHT = PAIR_ROW + 2 + model.VERTICAL_VIEW
PAIR_STEP = 1


def paired_rows(lookahead):
    shorter = run_row(PAIR_END + 1 - lookahead, PAIR_END)
    longer = run_row(PAIR_END - lookahead, PAIR_END)
    rows = []
    for r in range(PAIR_HEIGHT):
        row = shorter if r <= PAIR_ROW else longer
        shift = -15 if r < PAIR_ABOVE else 0
        rows.append([tuple(v + shift for v in pixel) for pixel in row])
    return rows


@pytest.mark.parametrize("rule", model.BLEND_RULES)
@pytest.mark.parametrize("lookahead", [32, 24])
def test_runs_of_w_and_w_plus_one_pixels_in_neighbouring_rows(lookahead, rule):
    rows = paired_rows(lookahead)
    first = PAIR_END - lookahead

    # vertical offset of both rows
    vertical = model.vertical_terms([row[PAIR_END] for row in rows], THRESHOLD,
                                    PAIR_HEIGHT)
    for r in (PAIR_ROW, PAIR_ROW + 1):
        assert vertical[r][0]
        assert all(-29 * 256 <= v <= -27 * 256 for v in vertical[r][1])

    # run lengths
    for r, length in ((PAIR_ROW, lookahead), (PAIR_ROW + 1, lookahead + 1)):
        level = rows[r][PAIR_END]
        assert [c for c in range(first - 1, PAIR_END + 2)
                if rows[r][c] == level] == list(range(PAIR_END + 1 - length,
                                                      PAIR_END + 1))

    out = model.process_columns(rows, THRESHOLD, PAIR_HEIGHT, first, PAIR_END,
                                lookahead, 0, rule)
    steps = []
    for c in range(first, PAIR_END + 1):
        if passed_through(rows, PAIR_ROW, c) or passed_through(rows, PAIR_ROW + 1, c):
            continue
        upper, lower = out[PAIR_ROW][c - first], out[PAIR_ROW + 1][c - first]
        steps.append((max(abs(a - b) for a, b in zip(upper, lower)), c))

    assert len(steps) == lookahead - 1
    misses = ["step %d between rows %d and %d at input column %d"
              % (step, PAIR_ROW, PAIR_ROW + 1, c)
              for step, c in steps if step > PAIR_STEP]
    assert not misses, "\n".join(misses)


# Vertical run that does not start at a contour

# Every row has a contour of 15 between input columns 99 and 100, so the
# columns from 100 lie near the start of a horizontal band run predicted over
# 100 columns, with horizontal offsets of -27 to -30 codes. Along each column
# an edge between rows 9 and 10 starts a vertical run that ends at a contour
# of 15 between rows 29 and 30, and that run is a band run from row 26.
LATE_COLUMNS = range(100, 105)
LATE_RUN = (10, 29)
LATE_HEIGHT = 34
FIRST_BAND_ROW = LATE_RUN[1] + 1 - model.VERTICAL_VIEW


def late_column_rows():
    rows = []
    for r in range(LATE_HEIGHT):
        level = (BASE + (EDGE_STEP if r >= LATE_RUN[0] else 0)
                 + (15 if r > LATE_RUN[1] else 0))
        rows.append([(level + (15 if c >= LATE_COLUMNS[0] else 0),) * 3
                     for c in range(model.LINE_COLUMNS)])
    return rows


def column_steps(rows, out, c):
    """Step from row r to r + 1 at input column c, by r, over the vertical run,
    for rows that do not pass through."""
    steps = {}
    for r in range(LATE_RUN[0], LATE_RUN[1]):
        if passed_through(rows, r, c) or passed_through(rows, r + 1, c):
            continue
        upper = out[r][c - LATE_COLUMNS[0]]
        lower = out[r + 1][c - LATE_COLUMNS[0]]
        steps[r] = max(abs(a - b) for a, b in zip(upper, lower))
    return steps


def late_column_outputs():
    rows = late_column_rows()
    out = model.process_columns(rows, THRESHOLD, LATE_HEIGHT, LATE_COLUMNS[0],
                                LATE_COLUMNS[-1])
    return rows, out


def test_vertical_run_steps_by_half_the_offset_difference_at_its_band_start():
    rows, out = late_column_outputs()
    for c in LATE_COLUMNS:
        horizontal = model.horizontal_terms(rows[FIRST_BAND_ROW], THRESHOLD,
                                            LOOKAHEAD, first=c, last=c)[0]
        vertical = model.vertical_terms([row[c] for row in rows], THRESHOLD,
                                        LATE_HEIGHT)
        assert horizontal[0] and horizontal[3] is None
        assert all(-30 * 256 <= v <= -27 * 256 for v in horizontal[1])
        assert [r for r in range(LATE_RUN[0], LATE_RUN[1] + 1)
                if vertical[r][0]] == list(range(FIRST_BAND_ROW, LATE_RUN[1] + 1))

        # plan: about half of |Oh - Ov|
        half = max(abs(h - v) for h, v in zip(horizontal[1],
                                              vertical[FIRST_BAND_ROW][1])) / 512
        steps = column_steps(rows, out, c)
        assert abs(steps[FIRST_BAND_ROW - 1] - half) <= 1
        assert max(steps[r] for r in steps if r < FIRST_BAND_ROW - 1) == 0


# The vertical ramp takes four rows, so even a ramp from Oh would step the
# output by about |E - Oh| / 8 a row inside the band rows, well above 2 codes
# here. The step into the band rows is held to the largest step inside them,
# plus one code.
@pytest.mark.xfail(strict=True, reason=(
    "a vertical run that does not start at a contour ramps from 0 where it "
    "becomes a band run, as the plan, Blend, invariants and output, describes"))
def test_vertical_run_enters_its_band_rows_like_its_own_steps():
    rows, out = late_column_outputs()
    misses = []
    for c in LATE_COLUMNS:
        steps = column_steps(rows, out, c)
        inside = max(steps[r] for r in steps if r >= FIRST_BAND_ROW)
        if steps[FIRST_BAND_ROW - 1] > inside + 1:
            misses.append("step %d between rows %d and %d at input column %d, "
                          "%d inside the band rows"
                          % (steps[FIRST_BAND_ROW - 1], FIRST_BAND_ROW - 1,
                             FIRST_BAND_ROW, c, inside))
    assert not misses, "\n".join(misses)
