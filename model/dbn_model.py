"""Bit-exact reference model of the Diver-DBN debanding filter."""

LINE_COLUMNS = 1024
GUARD_COLUMNS = 32
OUTPUT_COLUMNS = 960
LINE_TRANSFERS = 512
OUTPUT_TRANSFERS = 480
VERTICAL_VIEW = 4

FLAT, CONTOUR, EDGE = 0, 1, 2
ZERO = (0, 0, 0)

FLAG_NAMES = ("SHORT_LINE", "LONG_LINE", "EARLY_SOF", "MISSING_SOF")

# Reciprocal table, R[m] = round(8192 / m) with no ties in 1..31
RECIPROCAL = [0] + [(16384 + m) // (2 * m) for m in range(1, 32)]


# Pixel and transfer packing

def pack_pixel(pixel, bits):
    red, green, blue = pixel
    return (red << (2 * bits)) | (green << bits) | blue


def unpack_pixel(word, bits):
    mask = (1 << bits) - 1
    return ((word >> (2 * bits)) & mask, (word >> bits) & mask, word & mask)


def pack_pair(first, second, bits):
    return pack_pixel(first, bits) | (pack_pixel(second, bits) << (3 * bits))


def unpack_pair(word, bits):
    mask = (1 << (3 * bits)) - 1
    return unpack_pixel(word & mask, bits), unpack_pixel(word >> (3 * bits), bits)


def line_transfers(row, sof=False):
    """Input transfers (sof, eol, data60) of one 1,024-column row."""
    transfers = []
    for pair in range(LINE_TRANSFERS):
        data = pack_pair(row[2 * pair], row[2 * pair + 1], 10)
        transfers.append((sof and pair == 0, pair == LINE_TRANSFERS - 1, data))
    return transfers


def frame_transfers(rows):
    transfers = []
    for index, row in enumerate(rows):
        transfers.extend(line_transfers(row, sof=index == 0))
    return transfers


def output_transfers(rows, pairs_in_last=OUTPUT_TRANSFERS):
    """Output transfers (sof, eol, data72) of a frame's output rows.

    The last row may be cut to its first pairs_in_last transfers.
    """
    transfers = []
    for index, row in enumerate(rows):
        count = pairs_in_last if index == len(rows) - 1 else OUTPUT_TRANSFERS
        for pair in range(count):
            data = pack_pair(row[2 * pair], row[2 * pair + 1], 12)
            sof = index == 0 and pair == 0
            transfers.append((sof, pair == OUTPUT_TRANSFERS - 1, data))
    return transfers


def output_rows(transfers):
    """Rows of 12-bit pixels from output transfers, split at each eol."""
    rows = []
    current = []
    for _, eol, data in transfers:
        current.extend(unpack_pair(data, 12))
        if eol:
            rows.append(current)
            current = []
    if current:
        rows.append(current)
    return rows


# Steps

def classify(previous, following, threshold):
    """Step class and signed difference per channel."""
    if previous == following:
        return FLAT, ZERO
    delta = (following[0] - previous[0],
             following[1] - previous[1],
             following[2] - previous[2])
    largest = max(abs(delta[0]), abs(delta[1]), abs(delta[2]))
    return (CONTOUR if largest <= threshold else EDGE), delta


def step_list(pixels, threshold):
    kinds = []
    deltas = []
    for index in range(len(pixels) - 1):
        kind, delta = classify(pixels[index], pixels[index + 1], threshold)
        kinds.append(kind)
        deltas.append(delta)
    return kinds, deltas


# Floating-point lengths and fractions

def to_float(length):
    """8-bit length code (e in [7:5], m in [4:0]), truncating, saturating."""
    if length < 32:
        return length
    exponent = length.bit_length() - 5
    if exponent > 7:
        return (7 << 5) | 31
    return (exponent << 5) | (length >> exponent)


def from_float(code):
    return (code & 31) << (code >> 5)


def centre_fraction(k, code):
    """g(k, n) in 1/256, with n given as its length code."""
    if k >= from_float(code):
        return 256
    exponent, mantissa = code >> 5, code & 31
    return min(256, ((2 * k + 1) * RECIPROCAL[mantissa]) >> (6 + exponent))


def boundary_fraction(k, code):
    """b(k, n) in 1/256, with n given as its length code."""
    if k >= from_float(code):
        return 256
    exponent, mantissa = code >> 5, code & 31
    return min(256, (k * RECIPROCAL[mantissa]) >> (5 + exponent))


def round8(value):
    return (value + 128) >> 8


# Ramp

def run_ramp(position, distance, view, start_half, end_half, previous_code):
    """(A, B, g) of one pixel: start and end levels per channel, fraction.

    distance is the end's distance j, or None when the end is not in view.
    """
    if distance is None:
        low = tuple(-s for s in start_half)
        high = start_half
        code = previous_code
        k = position
    elif position + distance <= view:
        low = tuple(-s for s in start_half)
        high = end_half
        code = to_float(position + distance)
        k = position
    else:
        boundary = boundary_fraction(position + distance - view, previous_code)
        low = tuple(-s + round8(2 * s * boundary) for s in start_half)
        high = end_half
        code = to_float(view)
        k = view - distance

    return low, high, centre_fraction(k, code)


def run_offset(position, distance, view, start_half, end_half, previous_code):
    """Offset of one pixel per channel, in 1/256 of a 12-bit code."""
    low, high, fraction = run_ramp(position, distance, view, start_half,
                                   end_half, previous_code)
    return tuple(256 * a + (b - a) * fraction for a, b in zip(low, high))


# Horizontal tracking

# The right neighbour's line starts at input column 960, and the seam blend
# covers input columns 960 to 991.
SEAM_START = OUTPUT_COLUMNS
SEAM_SHIFT = 5


def horizontal_terms(row, threshold, lookahead=32, line_start=0,
                     first=GUARD_COLUMNS, last=GUARD_COLUMNS + OUTPUT_COLUMNS - 1):
    """(band, offset, hold, late) for input columns first to last of a row.

    The tracker starts its line at input column line_start and sees nothing
    to the left of it. By default it gives the 960 output columns. late is
    (g, E) for a pixel of a band run whose start is no contour, with g its
    ramp's fraction and E the run's end level, and None elsewhere.
    """
    kinds, deltas = step_list(row, threshold)
    terms = [None] * (last - first + 1)
    previous_length = 0
    start = line_start

    while start < LINE_COLUMNS:
        end = start
        while end < LINE_COLUMNS - 1 and kinds[end] == FLAT:
            end += 1

        run_first = max(start, first)
        run_last = min(end, last)
        if run_first <= run_last:
            start_kind = kinds[start - 1] if start > line_start else None
            end_kind = kinds[end] if end < LINE_COLUMNS - 1 else None
            start_half = ZERO
            if start_kind == CONTOUR:
                start_half = tuple(2 * d for d in deltas[start - 1])
            end_half = ZERO
            if end_kind == CONTOUR:
                end_half = tuple(2 * d for d in deltas[end])
            previous_code = to_float(previous_length)

            for column in range(run_first, run_last + 1):
                distance = end + 1 - column
                in_view = end_kind is not None and distance <= lookahead
                band = start_kind == CONTOUR or (in_view and end_kind == CONTOUR)
                hold = ((column == start and start_kind == EDGE)
                        or (column == end and end_kind == EDGE))
                offset = ZERO
                late = None
                if band and not hold:
                    offset = run_offset(column - start,
                                        distance if in_view else None,
                                        lookahead, start_half, end_half,
                                        previous_code)
                # A band run whose start is no contour ramps from the
                # vertical offset instead of 0 (see blend).
                if band and start_kind != CONTOUR:
                    late = (run_ramp(column - start, distance, lookahead,
                                     start_half, end_half, previous_code)[2],
                            end_half)
                terms[column - first] = (band, offset, hold, late)

        previous_length = end - start + 1
        start = end + 1

    return terms


# Vertical state word

def pack_state(count, previous, step, edge):
    word = count | (previous << 8) | (edge << 31)
    for index, d in enumerate(step):
        word |= (d & 31) << (26 - 5 * index)
    return word


def unpack_state(word):
    step = []
    for index in range(3):
        field = (word >> (26 - 5 * index)) & 31
        step.append(field - 32 if field & 16 else field)
    return word & 0xFF, (word >> 8) & 0xFF, tuple(step), word >> 31


def count_increment(count, row):
    """Gated increment of the count field after row `row`."""
    exponent, mantissa = count >> 5, count & 31
    if exponent == 7 and mantissa == 31:
        return count
    if row & ((1 << exponent) - 1):
        return count
    mantissa += 1
    if mantissa == 32:
        exponent += 1
        mantissa = 16
    return (exponent << 5) | mantissa


def next_state(word, row, kind, delta):
    """State word for row + 1, given the step from row to row + 1."""
    count, previous, step, edge = unpack_state(word)
    if kind == FLAT:
        return pack_state(count_increment(count, row), previous, step, edge)

    previous = to_float(from_float(count) + 1)
    if kind == CONTOUR:
        return pack_state(0, previous, delta, 0)
    return pack_state(0, previous, ZERO, 1)


# Vertical tracking

def vertical_terms(column, threshold, height, rows=None):
    """(band, offset, hold, state word) for rows 0 to rows - 1 of a column.

    column holds the pixels of rows 0 onwards. Row r needs rows up to
    min(r + 4, height - 1), so an early-ended frame can pass fewer than
    height pixels.
    """
    if rows is None:
        rows = height
    available = min(height, len(column))
    kinds, deltas = step_list(column[:available], threshold)
    terms = []
    word = 0

    for r in range(rows):
        count, previous, step, edge = unpack_state(word)

        # end in view
        distance = None
        end_kind = None
        for j in range(1, VERTICAL_VIEW + 1):
            if r + j == height:
                distance = j
                break
            if kinds[r + j - 1] != FLAT:
                distance = j
                end_kind = kinds[r + j - 1]
                break

        start_half = tuple(2 * d for d in step)
        end_half = ZERO
        if end_kind == CONTOUR:
            end_half = tuple(2 * d for d in deltas[r + distance - 1])
        band = start_half != ZERO or end_kind == CONTOUR
        hold = ((r + 1 < height and kinds[r] == EDGE)
                or (count == 0 and edge == 1))
        offset = ZERO
        if band and not hold:
            offset = run_offset(from_float(count), distance, VERTICAL_VIEW,
                                start_half, end_half, previous)
        terms.append((band, offset, hold, word))

        if r + 1 < rows:
            word = next_state(word, r, kinds[r], deltas[r])

    return terms


# Frame

def check_settings(threshold, bypass, height, lookahead, seam_right=0):
    if not 0 <= threshold <= 15:
        raise ValueError("threshold out of range: %r" % threshold)
    if bypass not in (0, 1, False, True):
        raise ValueError("bypass must be 0 or 1: %r" % bypass)
    if seam_right not in (0, 1, False, True):
        raise ValueError("seam_right must be 0 or 1: %r" % seam_right)
    if not 4 <= height <= 4095:
        raise ValueError("height out of range: %r" % height)
    if lookahead % 2 or not 24 <= lookahead <= 32:
        raise ValueError("lookahead must be even, 24 to 32: %r" % lookahead)


BLEND_RULES = ("1.1", "1.2")


def blend(band_h, offset_h, band_v, offset_v, late=None, rule="1.2"):
    """Blended offset.

    A band run whose start is no contour becomes a band run only where its
    end comes into view, so its horizontal ramp starts from Ov >> 8.
    """
    if rule not in BLEND_RULES:
        raise ValueError("unknown blend rule: %r" % (rule,))
    if band_h and late is not None and rule == "1.2":
        fraction, end_half = late
        offset_h = tuple(256 * a + (e - a) * fraction
                         for a, e in zip((v >> 8 for v in offset_v), end_half))
    if band_h and band_v:
        return tuple((h + v) >> 1 for h, v in zip(offset_h, offset_v))
    if band_h:
        return offset_h
    if band_v:
        return offset_v
    return ZERO


def seam_weight(column, seam_right):
    """w of the seam blend at an input column, 0 where F is used alone."""
    if seam_right and SEAM_START <= column < SEAM_START + (1 << SEAM_SHIFT):
        return column - SEAM_START + 1
    return 0


def filter_columns(rows, threshold, height, lookahead, count, first, last,
                   seam_right=0, rule="1.2"):
    """Filtered rows 0 to count - 1 over input columns first to last."""
    horizontal = [horizontal_terms(rows[r], threshold, lookahead, 0, first, last)
                  for r in range(count)]
    seam = [None] * count
    seam_first = max(first, SEAM_START)
    seam_last = min(last, SEAM_START + (1 << SEAM_SHIFT) - 1)
    if seam_right and seam_first <= seam_last:
        seam = [horizontal_terms(rows[r], threshold, lookahead, SEAM_START,
                                 seam_first, seam_last)
                for r in range(count)]

    window = rows[:min(height, count + VERTICAL_VIEW)]
    vertical = []
    for c in range(first, last + 1):
        column = [row[c] for row in window]
        vertical.append(vertical_terms(column, threshold, height, count))

    result = []
    for r in range(count):
        out = []
        for c in range(first, last + 1):
            pixel = rows[r][c]
            band_h, offset_h, hold_h, late_h = horizontal[r][c - first]
            band_v, offset_v, hold_v = vertical[c - first][r][:3]
            if hold_h or hold_v:
                out.append((4 * pixel[0], 4 * pixel[1], 4 * pixel[2]))
                continue

            offset = blend(band_h, offset_h, band_v, offset_v, late_h, rule)
            weight = seam_weight(c, seam_right)
            if weight:
                band_g, offset_g, _, late_g = seam[r][c - seam_first]
                other = blend(band_g, offset_g, band_v, offset_v, late_g, rule)
                offset = tuple(f + (((g - f) * weight) >> SEAM_SHIFT)
                               for f, g in zip(offset, other))
            out.append(tuple(min(4095, max(0, 4 * p + round8(o)))
                             for p, o in zip(pixel, offset)))
        result.append(out)
    return result


def filter_rows(rows, threshold, bypass, height, lookahead, count, seam_right=0,
                rule="1.2"):
    """Output rows 0 to count - 1 of a frame of `height` rows.

    rows holds the input rows received so far. Output row r needs input
    rows up to min(r + 4, height - 1).
    """
    if bypass:
        return [[(4 * p[0], 4 * p[1], 4 * p[2])
                 for p in rows[r][GUARD_COLUMNS:GUARD_COLUMNS + OUTPUT_COLUMNS]]
                for r in range(count)]
    return filter_columns(rows, threshold, height, lookahead, count,
                          GUARD_COLUMNS, GUARD_COLUMNS + OUTPUT_COLUMNS - 1,
                          seam_right, rule)


def check_rows(rows, height):
    if len(rows) != height:
        raise ValueError("expected %d rows, got %d" % (height, len(rows)))
    for row in rows:
        if len(row) != LINE_COLUMNS:
            raise ValueError("a row must have %d pixels" % LINE_COLUMNS)
        for pixel in row:
            if min(pixel) < 0 or max(pixel) > 1023:
                raise ValueError("pixel out of 10-bit range: %r" % (pixel,))


def process_frame(rows, threshold, bypass, height, lookahead=32, seam_right=0,
                  rule="1.2"):
    """Filter one frame: height rows of 1,024 10-bit pixels in, 960 12-bit out."""
    check_settings(threshold, bypass, height, lookahead, seam_right)
    check_rows(rows, height)
    return filter_rows(rows, threshold, bypass, height, lookahead, height,
                       seam_right, rule)


def process_columns(rows, threshold, height, first, last, lookahead=32,
                    seam_right=0, rule="1.2"):
    """Filter input columns first to last of one frame, guard columns too.

    A guard column is never output, but a neighbouring strip outputs the same
    panel column, so this gives what the ordinary rules make of it here.
    """
    check_settings(threshold, 0, height, lookahead, seam_right)
    check_rows(rows, height)
    if not 0 <= first <= last < LINE_COLUMNS:
        raise ValueError("columns out of range: %r to %r" % (first, last))
    return filter_columns(rows, threshold, height, lookahead, height, first,
                          last, seam_right, rule)


# Framing

def process_stream(transfers, settings, lookahead=32):
    """Run input transfers through the framing rules and the filter.

    settings[i] = (threshold, bypass, height) is used by the i-th frame
    that starts, and the last entry is reused when the list runs out. An
    entry may add seam_right as a fourth item, 0 when it is left out.
    Returns the output transfers and the set of status flags raised.
    """
    settings = [tuple(entry) + (0,) * (4 - len(entry)) for entry in settings]
    for threshold, bypass, height, seam_right in settings:
        check_settings(threshold, bypass, height, lookahead, seam_right)

    outputs = []
    flags = set()
    frames_started = 0
    frame = None
    line = []
    dropping = False

    def line_to_row(data_words):
        row = []
        for data in data_words:
            row.extend(unpack_pair(data, 10))
        return row

    def pad_line():
        line.extend([line[-1]] * (LINE_TRANSFERS - len(line)))

    def emit(rows_out, pairs_in_last=OUTPUT_TRANSFERS):
        outputs.extend(output_transfers(rows_out, pairs_in_last))

    def close_frame(count):
        threshold, bypass, height, seam_right = frame["settings"]
        if count > 0:
            emit(filter_rows(frame["rows"], threshold, bypass, height,
                             lookahead, count, seam_right))

    for sof, eol, data in transfers:
        if sof:
            # early start of frame
            if frame is not None:
                flags.add("EARLY_SOF")
                if line:
                    pad_line()
                    frame["rows"].append(line_to_row(line))
                    line = []
                close_frame(len(frame["rows"]) - VERTICAL_VIEW)

            index = min(frames_started, len(settings) - 1)
            frame = {"settings": settings[index], "rows": []}
            frames_started += 1
            dropping = False
            line = []
        elif dropping:
            if eol:
                dropping = False
            continue
        elif frame is None:
            flags.add("MISSING_SOF")
            continue

        line.append(data)
        if len(line) < LINE_TRANSFERS and not eol:
            continue

        # line complete
        if len(line) < LINE_TRANSFERS:
            flags.add("SHORT_LINE")
            pad_line()
        elif not eol:
            flags.add("LONG_LINE")
            dropping = True
        frame["rows"].append(line_to_row(line))
        line = []

        height = frame["settings"][2]
        if len(frame["rows"]) == height:
            close_frame(height)
            frame = None

    # End of the list inside a frame. Output pair q of row r leaves once
    # input pair q + 16 + W/2 of row r + 4 has arrived, so only the complete
    # windows and the triggered part of the next row are given.
    if frame is not None:
        received = len(frame["rows"])
        triggered = len(line) - GUARD_COLUMNS // 2 - lookahead // 2
        if received >= VERTICAL_VIEW and line and triggered > 0:
            threshold, bypass, height, seam_right = frame["settings"]
            pad_line()
            rows = frame["rows"] + [line_to_row(line)]
            count = received - VERTICAL_VIEW + 1
            emit(filter_rows(rows, threshold, bypass, height, lookahead, count,
                             seam_right),
                 triggered)
        else:
            close_frame(received - VERTICAL_VIEW)

    return outputs, flags
