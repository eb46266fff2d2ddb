"""Two adjacent strips of the panel, run through the model and stitched."""

import pytest

import dbn_model as model

HEIGHT = 8
THRESHOLD = 4
BASE = 500
STEPS = (860, 940, 1020)      # panel columns where the row rises 2 (8 at 12 bit)
SEAM = model.OUTPUT_COLUMNS   # strip 0 outputs 0..959, strip 1 960..1919
BAND = (940, 1019)            # the band that crosses the seam


def panel_value(column):
    # The docs do not say how the panel's left edge is padded, so we replicate it.
    column = max(column, 0)
    return BASE + 2 * sum(column >= step for step in STEPS)


def strip_output(index):
    """Output rows of strip `index`, in 12-bit codes, from the model."""
    first = index * model.OUTPUT_COLUMNS - model.GUARD_COLUMNS
    columns = range(first, first + model.LINE_COLUMNS)
    row = [(panel_value(c),) * 3 for c in columns]
    rows = [list(row) for _ in range(HEIGHT)]
    return model.process_frame(rows, THRESHOLD, 0, HEIGHT)


@pytest.mark.xfail(strict=True, reason=(
    "open item strip_seam: a band crossing the seam between two strips "
    "is ramped differently on either side"))
def test_band_is_continuous_across_the_strip_seam():
    left, right = strip_output(0), strip_output(1)
    worst = None
    for r in range(HEIGHT):
        out = [p[0] for p in left[r] + right[r]]
        jump = abs(out[SEAM] - out[SEAM - 1])
        inner = max(abs(out[c + 1] - out[c])
                    for c in range(BAND[0], BAND[1]) if c != SEAM - 1)
        if worst is None or jump - inner > worst[1] - worst[2]:
            worst = (r, jump, inner)
    r, jump, inner = worst
    assert jump <= inner + 1, (
        "row %d: step of %d codes between panel columns 959 and 960, "
        "largest step inside the band elsewhere %d" % (r, jump, inner))
