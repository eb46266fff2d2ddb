Release 1.2: late ramps start from the vertical offset, and run release-g
=========================================================================

Release 1.1 shipped the blend fault that its design review rated high (V1):
over a vertical band run, a horizontal run that started at an edge or at the
line start became a band run only where its end came into view, its ramp
started from 0, and the blend halved the offset in one column. This record
gives the rule that replaces it, how its RTL form was chosen, the trial run
of that form, and run release-g, the whole ``make signoff THREADS=12`` from a
clean clone of one commit.

The rule
--------

A horizontal band run whose start step is not a contour now ramps from the
vertical offset rounded down to a code, ``A = Ov >> 8``, in place of 0, for
runs longer and no longer than the view alike (design plan, Blend,
invariants and output). The blend is unchanged. Two fresh reviews of the
rule are in the design review (Blend review for release 1.2). The model
tests (commit 686ef2a: 90 passed, 1 expected failure) give:

=================================================  ==============  ==============
case (model)                                       release 1.1     release 1.2
=================================================  ==============  ==============
V1: ``T = 15``, vertical offset -16 codes, band's  8 codes         0 codes
last pixel at panel 991, step 959 to 960
V2: run after an edge at input 699/700 to a        8 codes         0 codes (at
contour at 899/900, step where the end comes                       most 2 in the
into view                                                          run)
sweep, largest step between neighbouring outputs   15 codes        1 (W = 32),
of one run, outside the seam columns (plan's                       2 (W = 24)
bound 2)
sweep, inside the seam columns (plan's bound 4)    15 codes        2 codes
runs of W and W + 1 pixels in neighbouring rows    1 code          1 code
vertical run entering its band rows (expected      17 codes        17 codes
failure, not fixed)
=================================================  ==============  ==============

The sweep covers vertical offsets from -30 to +30 codes, the first late pixel
at every column of the look-ahead window, runs after a line start and after
an edge, ``SEAM_RIGHT`` 0 and 1, rising and falling ends, and ``W`` of 32 and
24, and fails on the old rule.

Outputs that changed
~~~~~~~~~~~~~~~~~~~~

``python3 tests/gen_cases.py --compare-rule 1.1`` counts the bench's output
pixels that the rule moves. Every moved pixel lies in a vertical band run
and in a late horizontal run of the ordinary tracker, the seam tracker or
both; the option fails if any other pixel moves.

============================  =========  =======  ========  ========  ====  ====
case                          outputs    moved    channels  ordinary  seam  both
============================  =========  =======  ========  ========  ====  ====
workload                      30,720     3        4         3         0     0
stalls                        48,960     177      397       177       0     0
settings                      94,080     67       165       67        0     0
framing                       47,040     4        5         4         0     0
contours                      393,600    8,835    24,855    8,835     0     0
seam_right (new)              132,480    5,803    12,329    5,031     324   448
resets_s3                     46,080     40       40        40        0     0
other reset cases             -          0        0         0         0     0
seam bench, strips 0 to 3     215,040    1,149    1,518     1,058     87    4
all                           1,153,920  16,078   39,313    15,215    411   452
============================  =========  =======  ========  ========  ====  ====

The bench's new ``seam_right`` frames (six frames with ``SEAM_RIGHT = 1`` at
``T`` of 15, 8 and 4, played by ``+test=contours``) make the design's own
bench kill the three seam-path mutants that only the seam bench killed in
release 1.1. Sign-off's bench, coverage and mutant checks passed on commit
686ef2a in a work copy (30 of 30 mutants, all by the design's own bench;
lines 100%, branches 99.66%).

Choosing the RTL form
---------------------

The rule went through several RTL forms before one met both the
specification's outline (53% starting utilization within one point on
release 1.1's die) and its clock. Each row is the flow's synthesis and
floorplan stages on the same die, in a work folder, and where named, the
flow's placement:

=====  =========================================================  ===========  =========  ========  ==========
trial  form                                                       logic cells  registers  start     placement
                                                                                                    setup (ns)
=====  =========================================================  ===========  =========  ========  ==========
-      release 1.1                                                44,922       7,728      53.1%     +0.059
a      weighted blend, a 12 by 9 multiply-add per channel         59,712       7,943      56.6%     -
b      late start for long runs, horizontal ramps a clock later   48,273       8,011      54.1%     -
c      late start for long runs, vertical ramp's two product      46,178       7,658      53.2%     -1.05
       clocks merged, rounding in the filter
d      as c, also runs no longer than the view                    50,720       7,658      54.2%     -
f      as d, vertical shifts before the table's product           50,406       7,748      54.2%     -
g      horizontal ramps a clock later, vertical level registered  49,127       8,035      54.3%     -
h      start added as a second multiply in the blend              53,850       7,816      55.1%     -
i      vertical table and product in one clock                    51,574       7,738      54.5%     -
j      vertical table in the tracker's last clock                 51,467       7,756      54.5%     -
k      as j, the start as a second product of one multiply-add    57,786       7,756      55.8%     -
m      as j, the rounding beside the sum                          49,706       7,756      54.1%     -0.162
o      as j, start rounded down, the vertical offset added in     47,049       7,648      53.5%     -0.347
       the horizontal ramps' last clock (trial-g, committed)
p      as o, start level and vertical offset summed beside the    50,450       7,648      54.2%     -0.315
       multiply
=====  =========================================================  ===========  =========  ========  ==========

Form c's placement failed on the merged vertical clock (-1.05 ns) and on the
rounding in front of the horizontal ramps' multiply (-0.93 ns), so its low
count did not help. The counts move by thousands of cells between forms
that differ in a few gates: c and d differ only in the late flag's
condition and give 46,178 and 50,720 cells. Synthesized alone with the same
script, the filter grows from 44,648 to 45,163 cells with form j, and a
generic mapping of the ramp alone gives the same area for c and d within
0.4%. Mapping the flattened design at once is what moves the figure, and
neither ABC's delay target nor its sizing commands changed it (release 1.1
and form j map to the same counts without them). Form o was kept because it
was the one inside the window with the shortest added logic; the window is
met by this RTL, not by a margin that a later change would keep.

Run trial-g
-----------

Form o (commit 686ef2a) ran in a work folder through routing at 10 to 12
threads, before run release-g started:

===========================  ==============  ==============
figure                       release-f       trial-g
===========================  ==============  ==============
logic cells, registers       44,922, 7,728   47,049, 7,648
starting utilization         53.1%           53.5%
setup after placement        +0.059          -0.347
setup after the clock tree   +0.002          -0.052
setup after routing          +0.268          +0.056
hold after routing (before   -0.041          -0.238
the ECO stage's repair)
DRC after routing            0               0
===========================  ==============  ==============

After routing the worst setup paths are the state SRAM ``u_vs_odd``'s read
data to ``u_filter.u_vrun.state_1`` (+0.06 to +0.13 ns), where release-f
had +0.268 at sign-off on the same kind of path.

Run release-g
-------------

``make signoff THREADS=12`` ran from a clean clone of commit 6fd498d with an
empty build folder: the flow, then the release kit's sign-off and own checks
beside the kit update, its ECO, the hand-off views and the ECO's sign-off.
Flow times: synthesis 1, placement 7, clock tree 7, routing 25, timing ECO
9 and finish 1 minutes; the kit-update ECO took 35 minutes at 4 threads
beside the release kit's sign-off (47 minutes at 7 threads, DRC the longest).

The release kit's sign-off ended::

    SIGNOFF PASS diver_dbn: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and the project's own checks passed: scan shift, reset X, clock report, scan
enable timing, TopMetal2, the floorplan check (starting 53.5%, placed
55.2%) and the bad inputs of each check.

The kit update's sign-off did not start: it refused its configuration,
because ``eco/frozen_except.py`` had written the moved start cell
``u_in_port.input_word\[22\]$_DFF_P_`` (a driver that the ECO upsized for the
slew margin) into the TOML without escaping its backslashes. The generator
was fixed (commit 57405dc), the clone moved on to that commit, the
exceptions were written again from the same instance report, and the kit
update's sign-off ran on the same ECO database::

    SIGNOFF PASS diver_dbn_eco: 31 passed; not applicable: levels, faults, record

The generated files were then committed as written (commit 52d0705), and
``make release`` (``signoff run --release`` on both configurations) ran in
the run's clone at that commit with a clean checkout and ended::

    SIGNOFF PASS diver_dbn: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS diver_dbn_eco: 32 passed; not applicable: levels, faults

The record check compared the figures in ``runs/signoff.csv`` with both
runs. At a release the mutants count the design's own bench alone: 30 of 30
(all; limit 85%) and 17 of 20 (control), with the three control survivors
listed in the README. Release 1.2 is commit 52d0705.

Figures against release 1.1
---------------------------

Sign-off's figures of run release-g and of run release-f (release 1.1),
except where a row names another source. Slack in ns at the sign-off corners
slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C).

=========================================  ===========  ===========  ===========  ===========
figure                                     1.1 release  1.1 updated  1.2 release  1.2 updated
                                           kit          kit (ECO)    kit          kit (ECO)
=========================================  ===========  ===========  ===========  ===========
setup, func, slow / typ / fast             +0.269 /     +0.204 /     +0.047 /     +0.044 /
                                           +1.456 /     +1.432 /     +1.389 /     +1.363 /
                                           +1.896       +1.879       +1.842       +1.827
hold, func, slow / typ / fast              +0.213 /     +0.223 /     +0.274 /     +0.285 /
                                           +0.162 /     +0.160 /     +0.163 /     +0.153 /
                                           +0.089       +0.079       +0.041       +0.016
setup, shift, slow / typ / fast            +4.690 /     +4.519 /     +4.419 /     +4.212 /
                                           +6.176 /     +6.079 /     +6.017 /     +5.900 /
                                           +7.022       +6.965       +6.930       +6.862
hold, shift, fast                          +0.089       +0.079       +0.042       +0.016
the 12%'s setup loss before the ECO,       0.195        -            0.018        -
slow (``make kit_margin``, worst path)
skew on ``clk``, slow (sign-off)           0.60         0.60         0.74         0.75
skew on ``clk``, slow / typ / fast         0.599 /      -            0.742 /      -
(clock report)                             0.373 /                   0.508 /
                                           0.258                     0.363
mean clock arrival (insertion delay),      2.96 /       3.02 /       3.56 /       3.63 /
slow / typ / fast                          1.88 / 1.30  1.92 / 1.32  2.27 / 1.57  2.31 / 1.59
port registers from the mean               0.359        0.362        0.354        0.350
hold buffers (instances named ``hold``)    822          822          1,109        1,110
logic cells synthesized                    44,922       44,922       47,049       47,049
registers synthesized                      7,728        7,728        7,648        7,648
placed instances                           57,917       57,930       62,186       62,201
starting / placed utilization (%)          53.1 / 54.5  same         53.5 / 55.2  same
final utilization (sign-off, %)            57.2         57.3         58.1         58.2
ECO: cells changed, moved, nets rerouted   -            1,551, 915,  -            1,695, 1,040,
(instance report)                                       3,789                     4,167
worst slew, slow (ns, of 0.5952)           0.5933       0.5885       0.5158       0.5161
worst SRAM output load, slow (fF, of 64)   41.3         45.3         42.8         47.6
power at typical (mW)                      126.8        127.9        127.0        128.1
IR drop (% of VDD)                         0.10         0.10         0.11         0.12
DRC / LVS                                  0 / clean    0 / clean    0 / clean    0 / clean
verdict                                    PASS         PASS         PASS         PASS
=========================================  ===========  ===========  ===========  ===========

The clock report columns come from the project's clock report on the
release kit's final database. Hold buffers are counted in the final DEF.
Every net's slew and load stays at least 5% inside its limit by the ECO
stages' own check at the flow's corners; sign-off's worst slew is 13%
inside its limit at the slow corner on the release kit (0.5158 of
0.5952 ns, ``u_line_buffers.u_lb3_even.u_macro/A_ADDR[1]``) and 13% inside (0.5161 of 0.5952 ns,
``u_line_buffers.u_lb3_odd.u_macro/A_MEN``)
on the updated kit.

Worst paths by sign-off in func mode, release kit (updated kit in
parentheses where it differs):

* Slow, setup: ``u_filter.u_vrun.u_vs_odd.u_macro/B_DOUT[11]`` to
  ``u_filter.u_vrun.state_1[43]`` (+0.047) (updated kit: the same path, +0.044).
* Slow, hold: ``u_filter.u_vrun.state_write[39]`` to the SRAM's
  ``A_DIN[7]`` (+0.274).
* Typical and fast, setup: ``in_data[15]`` to ``u_in_port.input_word[15]``
  (+1.389, +1.842).
* Typical, hold: ``u_filter.u_vrun.valid_0`` to ``valid_1`` (+0.163).
* Fast, hold: ``u_filter.u_vrun.found_window[30]`` to
  ``u_filter.u_vrun.found_1[0]`` (+0.041) (updated kit: ``u_filter.u_vrun.end_delta_window[433]`` to the scan
  input of ``u_filter.stage_eol[0]``, +0.016).

The worst setup path moved from the ramps to the state SRAM's read path.
Its SRAM clock arrives 0.31 to 0.43 ns after its 32 capture flops at the
slow corner (clock report), where release 1.1 had 0.10 to 0.35 ns across
both state SRAMs, and the SRAM's access takes 7.0 ns of the 8.47 ns period.
The new logic's own path (the vertical offset into the horizontal ramps'
last clock) was -0.35 ns at placement and is no longer among the worst
after the tree and routing.

The hand-off LEF keeps release 1.1's outline (2,619.84 by 1,746.36 um), its
245 pins in the same order and their shapes: the 2,181 lines before the
obstructions are identical. Its obstructions differ, as the wires inside
the block do (Metal2 3,225 rectangles against 3,305, Metal3 2,429 against
2,436, Metal4 6,256 against 6,804, Metal5 3,021 against 3,088; Metal1 and
TopMetal1 the same).

The layout of the kit-update ECO:

.. image:: 2026-12-27-release-g-eco-finish.png
   :width: 600

What failed or went unchecked
-----------------------------

* The kit update's first sign-off refused its configuration (above), and
  ran again after a fix to the exceptions' generator. Run release-g is
  therefore not one commit end to end for the kit update's sign-off; the
  flow, its databases, the kit-update ECO and the release kit's sign-off ran
  at 6fd498d, and 57405dc changes only ``eco/frozen_except.py``.
* Setup at the slow corner fell from +0.269 to +0.047 ns on the release kit
  (+0.204 to +0.044 ns on the updated kit), and hold at the fast corner from
  +0.089 to +0.041 ns (+0.079 to +0.016 ns). Both pass sign-off but miss
  the aims of keeping release 1.1's hold and a setup margin like its
  0.195 ns kit loss; the margin does cover this run's kit loss on its worst
  path (0.018 ns). The setup path is the clock tree's placement of the
  state SRAM, which was not changed in this release; the hold path was not
  traced beyond sign-off's report.
* The hand-off instance report was written before the kit update's
  sign-off, so its frozen-check section has no sign-off figures, as in
  release 1.1.
* The RTL form was chosen among the trials above by its synthesized area
  and its placement slack; the mapping's spread between forms was measured
  but not explained beyond the flattening.
* The vertical counterpart of the late start (17 codes between rows) is not
  fixed, and the column steps of design review L2 and L3 are stated, not
  changed.
* The typical corner was not timed by the flow before the kit-update ECO's
  repair; metal density was not checked.
