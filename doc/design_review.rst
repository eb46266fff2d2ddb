Design review
=============

The plan was reviewed against the requirements before design work started, and
a second set of cases was worked through the plan afterwards. The seam rule
changed the architecture later and had a review of its own, and so did the
outline of release 1.1 (last table). Each
row gives the failing case, its severity, the fix now in the specification (or
the reason for none), the test or run that covers it and its result. Bench
runs are named by their ``+test=`` argument. Results of the first two reviews
are those of the whole sign-off run of the first full pass (commit e736b95),
in which the bench and coverage passed, and of the model tests under pytest at
the same commit. Results of the seam review, and of S2, are those of run
release-d (commit 98c5824, release 1.0), in which the bench, the seam bench,
coverage and mutants passed, and of the model tests at that commit (70
passed, V1 the one expected failure). Results of the outline review are
those of run release-e, by the flow's own timing and the floorplan check.
V1 and V2 were fixed in release 1.2, and their rows give the results of the
model tests and the bench at commit 686ef2a.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 28 18 13

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - R1
     - The pipeline had no rule for clocks without an input pair. With 362
       clocks of line blanking, output pairs 456 to 479 waited through the gap;
       advancing on every clock instead re-read address 511 while it was
       written.
     - serious
     - Every stage carries a valid bit, only the horizontal window shifts on
       an arriving pair, and every other stage advances on each clock that is
       not stalled. Macros are enabled only for valid slots.
     - ``workload`` (line blanking, latency spread 0), ``stalls`` (random gaps
       and output stalls against the model)
     - pass
   * - R2
     - A contour run that ended at an edge was ramped halfway across the edge
       (columns 10 to 19 at 100 between 99 and 300 ramped toward 200), and the
       vertical count ran from a contour above an intervening edge.
     - serious
     - An end at an edge, line end or frame end adds no half step. The vertical
       state counts rows since the last step of either kind and keeps an edge
       flag.
     - ``contours`` (horizontal and vertical cases against the model), the
       bench's edge invariant on every pixel of every run
     - pass
   * - R3
     - With back-to-back frames a new bypass setting reached the tail of the
       previous frame.
     - serious
     - ``in_ready`` stays low after the flush at least until the last output
       has left, and the new set is applied only then.
     - ``settings`` (bypass and threshold changed between frames at the
       shortest blanking, each frame bit-exact)
     - pass
   * - R4
     - An APB write could wait forever on a core held in reset, and a core
       reset lost the settings.
     - serious
     - The registers live in the APB domain and every access takes two
       cycles. A commit sends the whole set, and a copy is sent again after
       each reset of either domain.
     - ``resets`` (accesses while ``rst_n`` is low, core reset after bypass)
     - pass
   * - R5
     - An APB reset alone left the copies out of step, and could change the
       transfer bus while the core captured it.
     - serious
     - The transfer register has no reset and loads only while no request is
       outstanding. The reset values are sent after an APB reset.
     - ``resets`` (APB reset swept across a handover, old set or reset values
       and never a mix)
     - pass
   * - R6
     - The latency figure did not say which column it counted from.
     - serious
     - Latency is counted per pixel. The integration notes give the line-start
       offset of 56 clocks.
     - ``workload`` (``latency_clocks``, ``latency_spread_clocks``)
     - pass (latency 40 clocks, spread 0)
   * - R7
     - Flush rows sent at one pair a clock left the last four rows early.
     - serious
     - Each flush row starts one measured line period after the one before.
     - ``workload`` (latency spread 0 over every row)
     - pass
   * - R8
     - A short line made a line buffer read and write one address in one
       cycle.
     - serious
     - Short lines are padded to 512 transfers and long ones cut, each with a
       status flag.
     - ``framing`` (SRAM collision assertion live, output framing checked)
     - pass
   * - R9
     - One idle clock a line made the throughput figure miss 236.
     - minor
     - The figure divides by the clocks in which ``in_valid`` was high.
     - ``workload``
     - pass (236.13 Mpixel/s)
   * - R10
     - The flush costs four line periods between frames.
     - minor
     - None. Two pixels a clock is sustained within a frame, and the interface
       notes state the blanking that the upstream must leave.
     - ``settings`` (shortest blanking)
     - pass
   * - R11
     - A "transfer during flush" flag could never fire.
     - minor
     - Dropped. The flags are short line, long line, early and missing start
       of frame.
     - ``framing``
     - pass
   * - R12
     - 8-bit saturating run lengths stopped long vertical ramps at row 255.
     - minor
     - Both lengths use an 8-bit floating-point form.
     - ``contours`` (runs longer than 255 rows)
     - pass
   * - R13
     - An update spread over several registers could straddle a frame start.
     - minor
     - The commit register sends the whole set at once.
     - ``settings``
     - pass
   * - R14
     - The contour definition contradicted itself.
     - minor
     - Classification uses the largest absolute change over the channels.
     - model tests, ``contours``
     - pass
   * - R15
     - The west macro region was about 1 um over, and 3:2 was set on the core.
     - minor
     - The die is 3:2, and the west strip and gaps leave a 40 um keep-out east
       of the odd macros.
     - floorplan check in CI
     - pass on the placed design
   * - R16
     - The limits locked no corner.
     - minor
     - The three corners are locked, and the ECO gives its Liberty and
       extraction rules through second entries of the same names.
     - sign-off ``corners``
     - pass (12 of 12 items)
   * - R17
     - The west input budget was overstated.
     - minor
     - About 2.4 ns from pin to D. Port registers are placed next to their
       pins and kept near the mean clock arrival.
     - sign-off ``clocks`` and ``slack``
     - port skew passes at every corner; the first full pass failed slack on internal paths
   * - R18
     - ``cells = 60000`` lets synthesis reach 90,000 cells.
     - minor
     - None. The planned size is 30,000 and is measured at every synthesis.
     - synthesis cell count in each run record
     - 30,639 logic cells at the first full pass; sign-off ``size`` passes
   * - R19
     - "Zero-extended" has two readings.
     - minor
     - The specification states four times the input (1023 leaves as 4092).
     - ``settings`` (bypass), model tests
     - pass

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 28 18 13

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - S1
     - Rows since the last step, stored in a short floating-point form and
       incremented by one each row, freeze at 32 because 33 is not
       representable.
     - serious
     - The increment is gated by the low exponent bits of the row index, so
       the count stays within one unit of its last bit.
     - model tests (runs of 100 to 2,160 rows), ``contours``
     - pass
   * - S2
     - Adjacent strips compute different ramps for a band that crosses the
       seam, because each sees a different part of the previous run.
     - serious
     - ``SEAM_RIGHT`` on the left strip of each seam: its last 32 columns
       blend into the offset that a second tracker, started at the first
       shared column, gives (plan, Strip seams). Reviewed again below.
     - ``model/test_strips.py`` (four strips, three seams, 8 and 32-code
       bands), seam bench ``+left=0``, ``+left=1``, ``+left=2``
     - pass, except V1 below
   * - S3
     - A core reset in mid-frame leaves the block counting rows of a frame it
       no longer knows, and an early start of frame could hang the input.
     - serious
     - Outside a frame transfers are dropped until ``in_sof``. An early start
       of frame ends the old frame without a flush and starts the new one.
     - ``framing``, ``resets``
     - pass
   * - S4
     - A reset or a deferred commit could send half-written settings.
     - serious
     - A committed set, written in one cycle by each commit, is the only
       source of the transfer register, with a pending flag for commits made
       while a send is in flight.
     - ``resets``, ``settings``
     - pass
   * - S5
     - The ramp jumped inside a run when its true end came into view.
     - serious
     - From the point where the end comes into view, the ramp runs from the
       predicted level at that point to the true end.
     - model tests (the worked example), ``contours``
     - pass

Seam rule review
----------------

The seam rule changed the architecture, so the changed plan and the
requirements went to a reviewer who had no part in it. The reviewer worked the
cases on a model of its own written from the plan text.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 28 18 13

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - V1
     - A vertical band under a horizontal run that began before the shared
       columns: strip 1's run becomes a band run only when its end comes into
       view, and the blend then halves the offset at once. With ``T = 15``,
       a vertical offset of -16 codes and the band's last pixel at panel
       column 991, the output steps by 8 codes between columns 959 and 960.
     - high
     - A band run that starts at no contour ramps from the vertical offset
       rounded down to a code (plan, Blend, invariants and output), in the
       seam tracker as in strip 1's own. Blend review below.
     - ``model/test_strips.py`` (the panel case at ``T = 8`` and the case
       above), the bench's ``seam_right`` frames (played by
       ``+test=contours``), seam bench
     - pass: 0 codes at every seam (8 on the old rule)
   * - V2
     - The same step without a seam: a run after an edge at columns 699 and
       700 that ends at a contour, over a vertical band, steps by 8 codes
       where its end comes into view.
     - medium
     - As for V1.
     - ``model/test_blend.py`` (edge at input columns 699 and 700, contour
       at 899 and 900, ``T = 15``, vertical offset -16 codes)
     - pass: at most 2 codes in the run, 0 where the end comes into view
       (4 and 8 codes on the old rule)
   * - V3
     - "Each with the same vertical offset and flags" could give ``G`` the
       ordinary tracker's horizontal flag, which steps the seam by 8 codes
       for a run from before column 928 to 1100.
     - medium
     - ``G`` takes its own tracker's offset and flag, and both blends take
       the shared vertical offset and flag.
     - ``model/test_strips.py`` (cases with a vertical band), seam bench
     - pass
   * - V4
     - ``SEAM_RIGHT`` was missing from the register map, so a bench written
       from the interface notes could not set it.
     - medium
     - ``CONTROL[1]``, reset 0, readable, sent with the committed set and
       applied at a frame start. The integration notes give each instance's
       setting.
     - ``settings``, seam bench ``+left=0 +rule=0``
     - pass
   * - V5
     - "Band steps of 8 and 32 codes" did not say at which width, and a
       10-bit step of 32 is an edge for every threshold.
     - low
     - The seam text and tests use 12-bit codes (10-bit steps of 2 and 8) at
       ``T = 8``.
     - ``model/test_strips.py``
     - pass
   * - V6
     - The stage budget did not place the second ramp or the mix, and the
       area figures predate the rule.
     - low
     - Both blends and ``G - F`` take one filter stage and the multiply-add
       with rounding the next, inside the 17 filter clocks. Synthesis after
       the change gives 45,565 logic cells (32,791 before).
     - bench latency (40 clocks, spread 0), synthesis report
     - pass
   * - V7
     - The plan read "for its last output column (panel 959) strip 1", and
       claimed that both strips receive each pixel's neighbours, which fails
       at column 928.
     - low
     - Reworded.
     - none
     - pass


Outline review for release 1.1
------------------------------

Release 1.1 moves the block to a new outline at the specification's 53%
starting utilization. The changed floorplan derivation (design plan,
Floorplan) and the requirements went to a reviewer who had no part in it,
before the first full run. The reviewer read the plan, the flow scripts, the
constraints and the netlist and floorplan report of a placement trial, and
ran no flow stage, so its timing figures are estimates. Rows F1 to F4 are
the faults it found, F5 to F8 the items it checked and found sound.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 28 18 13

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - F1
     - The applied settings were held at the west pins with the ready cone.
       ``cfg_height`` also feeds the vertical tracker's frame-end test on
       the recurring worst path (``u_line_buffers.win_row`` to
       ``u_filter.u_vrun.end_following_0``), and holding it 1.6 to 1.9 mm
       from the tracker would cost an estimated 0.4 to 0.7 ns there.
       ``cfg_threshold``, ``cfg_bypass`` and ``cfg_seam_right`` are not in
       ``in_ready``'s cone at all.
     - high
     - ``cfg_*`` left to the placer. ``cfg_height`` reaches ``in_ready``
       through one crossing.
     - release-e setup at the slow corner
     - pass: +0.268 ns at the slow corner; on the updated kit before its ECO the ``cfg_height`` path is the worst, +0.069 ns
   * - F2
     - The held set missed part of ``in_ready``'s cone: ``input_valid``,
       whose data pin is a gate of ``in_valid`` and ``in_ready`` and so is
       not found as a port register, and the skid's start and end of line
       bits.
     - medium
     - Both added to the held set.
     - release-e path reports
     - pass: no input port path among the worst at any stage
   * - F3
     - The size section compared LOOKAHEAD 24 and 32 without saying that 24
       carries the filter's padding stages, and said that both trackers grew,
       which no report shows. The input port section gave the ready path's
       crossings without a source.
     - low
     - Reworded. The padding is stated as the stage budget's choice, and the
       crossings are given with the cells' locations from run release-d.
     - none
     - pass
   * - F4
     - The plan gave 11.34 um of margin all round, but the flow rounds the
       east and west margin up to 11.52 um (24 sites). It called the tie
       area exact, though placement adds ties beyond the count, and it
       spoke of a 60% density cap in the channels that placement removes
       after global placement.
     - low
     - Reworded. The tie figure is a lower bound and the start is about
       53.2% with the ties that placement adds.
     - none
     - pass
   * - F5
     - Areas: 2,374,660 um2 of starting area, a 4,480,491 um2 core at 53%,
       the die of 2,619.84 by 1,746.36 um on the grid (ratio 1.5002,
       4,575,184 um2 inside the locked window) and 53.05% at the start.
     - none
     - None needed.
     - floorplan check, release-e
     - pass: 53.1% at the start, 54.5% placed
   * - F6
     - Channels: read and write buses, addresses, enables and clock wires
       need about 220 of 1,040 tracks in A and B and about 156 of 878 in C.
       Channel C faces one row of pins and is the least loaded on wires and
       cells, so it keeps 184.69 um.
     - none
     - None needed.
     - release-e routing (overflow, DRC)
     - pass: no global-route overflow, no violation after detailed routing
   * - F7
     - Pins: 64 ``in_*`` pins use 41% of the west span in channel B, 76
       ``out_*`` pins 14% of the east span, 83 APB pins 15% of the north span
       and the 20 south pins 8% of theirs, all clear of the 20 um corner
       avoidance.
     - none
     - None needed.
     - floorplan check (pin sides), release-e
     - pass
   * - F8
     - Budgets at the new width: the port paths stay at their pins, the input
       registers to the window are unchanged at 1.53 mm, the window to the
       output registers grows by 97 um (about 0.04 ns), and ``advance`` to
       ``in_ready`` grows to about 2.5 mm with about 5 ns of slack.
     - none
     - None needed.
     - release-e setup at the slow corner
     - pass: +0.268 ns at the slow corner


Blend review for release 1.2
----------------------------

The blend rule for runs that start at no contour went to a reviewer who had
no part in it, with its stage budget and the requirements, while the RTL was
being written. The form under review weighed the horizontal half of the
blend in by the ramp's fraction with a multiply-add in the blend clock (rows
W1 to W7). That form took the starting utilization to 56.6% at synthesis (trial
blend-a in the record of release 1.2),
and the rule was changed to the start from the vertical offset, which reuses
the ramp's own multiplier. The changed rule went to a second reviewer who had
no part in either (rows L1 to L5). Both worked the cases on a model of their
own written from the plan text, and only then compared it with the project's
model. The second review had the start rounded to the nearest code. The
rule now rounds it down, which saves an adder and a register stage's worth
of flip-flops, and the model tests were run again on that form, but the
reviewers' own figures are for the rounded form. Results are those of the model tests at the commit that changed the
plan, of the bench and seam bench on the final RTL, and of run trial-g
(synthesis to routing of the final RTL, record of release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 28 18 13

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - W1
     - The plan's weighted form and the project's model, which had already
       moved to the start from the vertical offset, differed by up to 4
       codes (``W = 32``, ``j = 24``, ``E = +30``, ``Ov`` about -29.5 codes).
     - high
     - The plan gives the start from the vertical offset. The second
       reviewer's model, written from that text, matched the project's
       model bit for bit on 32 random frames and on the seam frames.
     - second review
     - pass
   * - W2
     - Runs of ``W`` and ``W + 1`` pixels in neighbouring rows, over a
       vertical band run of about -28 codes, differed by 12 to 13 codes
       (found again as L1), because only runs longer than the view started
       from the vertical offset.
     - medium
     - Runs no longer than the view take the same start.
     - ``model/test_blend.py``, runs of ``W`` and ``W + 1`` pixels at
       ``W = 32`` and 24
     - pass: at most 1 code (13 with the start for long runs only)
   * - W3
     - The stage budget did not match the RTL, and shortening the vertical
       ramp put its fraction stage at an estimated 7.1 ns.
     - medium
     - The vertical tracker looks the reciprocal up in its own last clock,
       so no ramp stage grows, and the stage budget says so. The horizontal
       ramps' last clock starts late ramps from the vertical offset and adds
       it in.
     - run trial-g
     - pass: 47,049 logic cells; -0.052 ns setup after the clock tree
       (release-f: +0.002 ns), the worst path from the vertical offset into
       the horizontal ramps' last clock
   * - W4
     - Along the column a vertical run that did not start at a contour
       becomes a band run four rows before its end, and the offset steps by
       about half of ``|Oh - Ov|`` between two rows: 17 codes at ``T = 15``.
     - medium
     - None. A vertical ramp that starts from the horizontal offset would
       need that offset before the vertical ramp's last clock, while the
       late horizontal ramp needs the vertical one first. Stated in the plan.
     - ``model/test_blend.py``, strict expected failure
     - open
   * - W5
     - With the weighted form, ``Bv`` differing between neighbouring columns
       inside the late part stepped by up to 34 codes, beyond the 30 stated.
     - low
     - Gone with the weighted form (see L2).
     - second review
     - pass
   * - W6
     - The bound's derivation took the fraction's rise as ``1 / W`` a column,
       while at ``W = 24`` it rises by 10 or 11 in 256.
     - low
     - The plan takes the largest rise, 11/256 at ``W = 24``.
     - ``model/test_blend.py`` sweep at ``W = 24``
     - pass: largest step 2 codes
   * - W7
     - "The run's end at panel column 992" and "ends at ``959 + W``" named
       the same case two ways, and the bound did not exclude the pixel that
       passes unchanged next to an edge.
     - low
     - The plan names the band's last pixel (991) and bounds the late part.
     - none
     - pass
   * - L1
     - As W2, on the changed rule: 13 codes between rows at column 102, and
       strip 0's seam tracker moved its output by up to 4 codes from its
       ``SEAM_RIGHT = 0`` value.
     - medium
     - As W2.
     - as W2
     - pass
   * - L2
     - Where ``Bv`` differs between neighbouring columns inside the late
       part, the step is about ``|Ov|`` (28 codes for ``Ov`` about -28)
       where the old rule gave about half. It equals the step before the
       end came into view.
     - low
     - None. The plan states the step.
     - second review's case
     - open, as stated
   * - L3
     - A vertical offset that differs between columns passes into the late
       part: up to 21 codes where the old rule gave 13, never more than the
       step before the late part, and 3 codes where ``A`` changes by one
       between columns of a smooth band.
     - low
     - None. The plan gives the bound for that case.
     - second review's sweep
     - open, as stated
   * - L4
     - The bound's formula gave 1.24 codes where the largest step is 1.29
       (``W = 24``, ``E = -30``, ``Ov`` 29.5 codes).
     - low
     - The plan writes it as ``|E - A| / 2`` times the largest rise.
     - ``model/test_blend.py`` sweep
     - pass
   * - L5
     - Two wordings for one run end, as W7.
     - low
     - As W7.
     - none
     - pass
