"""All four strips of a panel, run through the model and stitched."""

import random

import pytest

import dbn_model as model

STRIPS = 4
PANEL_COLUMNS = STRIPS * model.OUTPUT_COLUMNS
SEAMS = [k * model.OUTPUT_COLUMNS for k in range(1, STRIPS)]
THRESHOLD = 8
PREVIOUS_RUN = 100
NEXT_RUN = 40

# Band ends around a seam at panel column s, as (first, last) offsets from s.
# Both strips receive panel columns s - 32 to s + 31, and the right strip
# first sees the end of a band that ends at s + 31 at its first output.
LAYOUTS = {
    "first inside, last outside": (-20, 59),
    "both inside": (-20, 20),
    "first outside, last inside": (-60, 20),
    "both outside": (-60, 70),
    "first outside, end in view at the seam": (-60, 31),
}
IN_VIEW_AT_SEAM = "first outside, end in view at the seam"

# 10-bit steps of 2 and 8 are 8 and 32 codes at 12 bits. A block with a
# vertical step puts its checked row at the start of a vertical band run,
# about 13 codes of vertical offset, against or along the band.
BLOCKS = ([(size, sign, layout, 0)
           for size in (2, 8) for sign in (1, -1) for layout in LAYOUTS]
          + [(2, 1, layout, 8) for layout in LAYOUTS]
          + [(8, -1, layout, -8) for layout in LAYOUTS])


def band_levels(size, sign, layout, seam):
    """Level offset of each panel column near one seam, and the band."""
    first, last = (seam + end for end in LAYOUTS[layout])
    steps = (first - PREVIOUS_RUN, first, last + 1, last + 1 + NEXT_RUN)
    return (lambda column: sign * size * sum(column >= s for s in steps)), (first, last)


def band_panel(blocks=BLOCKS):
    """Rows for each band case, with the same band at every seam, and the
    row to check in each block, by block. Blocks differ by an edge, so a
    block's first and last rows pass through. Without a vertical step the
    middle one of three identical rows has no vertical band run. With one,
    two rows are followed by three rows that differ from them by that step."""
    rows = []
    checked = {}
    for index, (size, sign, layout, vertical) in enumerate(blocks):
        base = 300 if index % 2 == 0 else 600
        levels = [band_levels(size, sign, layout, seam)[0] for seam in SEAMS]
        row = []
        for column in range(PANEL_COLUMNS):
            value = base + sum(level(column) for level in levels)
            row.append((value, value + 1, value + 2))
        block = (size, sign, layout, vertical)
        if vertical:
            shifted = [tuple(v + vertical for v in pixel) for pixel in row]
            checked[block] = len(rows) + 2
            rows += [list(row), list(row)] + [list(shifted) for _ in range(3)]
        else:
            checked[block] = len(rows) + 1
            rows += [list(row) for _ in range(3)]
    return rows, checked


def staircase_panel(height, seed):
    """Runs of random length with small steps in both directions and a few
    edges, so that every ramp case comes near a seam."""
    rng = random.Random(seed)

    def levels(count, longest):
        out = []
        level = [rng.randint(300, 700) for _ in range(3)]
        while len(out) < count:
            out += [list(level)] * rng.randint(1, longest)
            if rng.random() < 0.08:
                level = [v + rng.choice((-1, 1)) * rng.randint(20, 150) for v in level]
            else:
                channel = rng.randint(0, 2)
                level[channel] += rng.choice((-1, 1)) * rng.randint(1, 8)
            level = [min(1000, max(20, v)) for v in level]
        return out[:count]

    across = levels(PANEL_COLUMNS, 90)
    down = levels(height, 6)
    return [[tuple(min(1023, max(0, a + d - 500)) for a, d in zip(across[x], down[y]))
             for x in range(PANEL_COLUMNS)] for y in range(height)]


def strip_rows(panel, index):
    """Input rows of strip `index`, the panel's edge columns repeated."""
    first = index * model.OUTPUT_COLUMNS - model.GUARD_COLUMNS
    columns = [min(max(c, 0), PANEL_COLUMNS - 1)
               for c in range(first, first + model.LINE_COLUMNS)]
    return [[row[c] for c in columns] for row in panel]


def run_panel(panel, seam_right, threshold=THRESHOLD, rule="1.2"):
    """Stitched output rows of the four strips, red channel only."""
    height = len(panel)
    outputs = []
    for index in range(STRIPS):
        facing = seam_right and index < STRIPS - 1
        outputs.append(model.process_frame(strip_rows(panel, index), threshold,
                                           0, height, seam_right=int(facing),
                                           rule=rule))
    return [[p[0] for strip in outputs for p in strip[r]] for r in range(height)]


def seam_steps(out, seam, band):
    """Step between the two seam columns, and the largest step elsewhere in
    the band."""
    first, last = band
    jump = abs(out[seam] - out[seam - 1])
    inner = max(abs(out[c + 1] - out[c])
                for c in range(first, last) if c != seam - 1)
    return jump, inner


def seam_misses(out_rows, checked, blocks):
    misses = []
    for size, sign, layout, vertical in blocks:
        r = checked[(size, sign, layout, vertical)]
        for seam in SEAMS:
            band = band_levels(size, sign, layout, seam)[1]
            jump, inner = seam_steps(out_rows[r], seam, band)
            if jump > inner + 1:
                misses.append("seam %d, %d-code %s band, %s, vertical step %d: "
                              "step %d at the seam, largest step elsewhere in "
                              "the band %d" % (seam, 4 * size, "rising" if sign > 0
                                               else "falling", layout, vertical,
                                               jump, inner))
    return misses


# A run that does not start at a contour becomes a horizontal band run when
# its end comes into view. The right strip sees these bands from its line
# start, and their ends come into view at its first output, over a vertical
# band run. Release 1.1's blend halved the offset there at once, a step at
# the seam that the seam rule cannot avoid.
LATE_FLAG_BLOCKS = [block for block in BLOCKS
                    if block[2] == IN_VIEW_AT_SEAM and block[3]]

# Bound on neighbouring outputs of the late part of a run
LATE_STEP = 2


def late_flag_panel(vertical):
    """The 8-code rising band that ends at s + 31 at every seam (its end step
    lies between panel columns 991 and 992 at the first seam), in a row
    followed by six rows that differ from it by `vertical`. Row 2 is the
    second row of a vertical run after a run of one row, so its vertical
    offset is 2 * vertical codes in every column."""
    levels = [band_levels(2, 1, IN_VIEW_AT_SEAM, seam)[0] for seam in SEAMS]
    row = []
    for column in range(PANEL_COLUMNS):
        value = 300 + sum(level(column) for level in levels)
        row.append((value, value + 1, value + 2))
    shifted = [tuple(v + vertical for v in pixel) for pixel in row]
    return [row] + [list(shifted) for _ in range(6)]


def seam_jumps(out_rows, checked, blocks):
    return [abs(out_rows[checked[block]][seam] - out_rows[checked[block]][seam - 1])
            for block in blocks for seam in SEAMS]


@pytest.fixture(scope="module")
def panel():
    return band_panel()


@pytest.fixture(scope="module")
def blended(panel):
    return run_panel(panel[0], seam_right=True)


def test_bands_are_ramped(panel, blended):
    rows, checked = panel
    for (size, sign, layout, _), r in checked.items():
        for seam in SEAMS:
            first, last = band_levels(size, sign, layout, seam)[1]
            plain = 4 * rows[r][first][0]
            assert any(blended[r][c] != plain for c in range(first, last + 1)), (
                "band %s at seam %d is not ramped" % (layout, seam))


def test_band_is_continuous_across_every_seam(panel, blended):
    blocks = [block for block in BLOCKS if block not in LATE_FLAG_BLOCKS]
    misses = seam_misses(blended, panel[1], blocks)
    assert not misses, "\n".join(misses)


def test_vertical_band_with_end_in_view_at_the_seam(panel, blended):
    rows, checked = panel
    misses = seam_misses(blended, checked, LATE_FLAG_BLOCKS)
    assert not misses, "\n".join(misses)
    assert max(seam_jumps(blended, checked, LATE_FLAG_BLOCKS)) <= LATE_STEP

    # the same blocks alone, then release 1.1's rule
    late_rows, late_checked = band_panel(LATE_FLAG_BLOCKS)
    late = run_panel(late_rows, seam_right=True)
    for block in LATE_FLAG_BLOCKS:
        assert late[late_checked[block]] == blended[checked[block]]
    old = run_panel(late_rows, seam_right=True, rule="1.1")
    assert seam_jumps(old, late_checked, LATE_FLAG_BLOCKS) == [6] * 6
    assert len(seam_misses(old, late_checked, LATE_FLAG_BLOCKS)) == 6


def test_sixteen_code_vertical_offset_at_the_seam():
    threshold = 15
    panel = late_flag_panel(-8)
    vertical = model.vertical_terms([row[SEAMS[0]] for row in panel], threshold, 7)
    assert vertical[2][1] == (-16 * 256,) * 3

    new = run_panel(panel, seam_right=True, threshold=threshold)
    old = run_panel(panel, seam_right=True, threshold=threshold, rule="1.1")
    for seam in SEAMS:
        band = band_levels(2, 1, IN_VIEW_AT_SEAM, seam)[1]
        assert max(seam_steps(new[2], seam, band)) <= LATE_STEP
        assert abs(old[2][seam] - old[2][seam - 1]) == 8
        assert seam_steps(old[2], seam, band)[1] <= 1


def test_seams_step_without_the_rule(panel):
    # The same measure flags the panel when no strip blends its seam.
    rows, checked = panel
    assert seam_misses(run_panel(rows, seam_right=False), checked, BLOCKS)


@pytest.mark.parametrize("source", ["bands", "staircase"])
def test_seam_end_is_the_neighbours_own_value(source, panel):
    panel = staircase_panel(12, 7) if source == "staircase" else panel[0]
    height = len(panel)
    last_input = model.GUARD_COLUMNS + model.OUTPUT_COLUMNS - 1
    neighbour_column = last_input - model.SEAM_START
    for index in range(STRIPS - 1):
        left = model.process_frame(strip_rows(panel, index), THRESHOLD, 0,
                                   height, seam_right=1)
        right = model.process_columns(strip_rows(panel, index + 1), THRESHOLD,
                                      height, neighbour_column, neighbour_column)
        for r in range(height):
            assert left[r][-1] == right[r][0], (
                "strip %d row %d: %r at input column %d, strip %d gives %r at "
                "input column %d" % (index, r, left[r][-1], last_input,
                                     index + 1, right[r][0], neighbour_column))


def test_rule_touches_only_the_last_32_columns():
    panel = staircase_panel(6, 11)
    rows = strip_rows(panel, 1)
    plain = model.process_frame(rows, THRESHOLD, 0, 6)
    blended = model.process_frame(rows, THRESHOLD, 0, 6, seam_right=1)
    blend_first = model.SEAM_START - model.GUARD_COLUMNS
    assert [row[:blend_first] for row in blended] == [row[:blend_first] for row in plain]
    assert [row[blend_first:] for row in blended] != [row[blend_first:] for row in plain]
    columns = model.process_columns(rows, THRESHOLD, 6, model.GUARD_COLUMNS,
                                    model.GUARD_COLUMNS + model.OUTPUT_COLUMNS - 1,
                                    seam_right=1)
    assert columns == blended
