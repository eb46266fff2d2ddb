Release 1.1: the kit-update ECO's routing, and run release-f
=============================================================

Run release-e signed off release 1.1 on the release kit, but its kit-update
ECO stalled in detailed routing and was stopped (record
``2026-12-26-release-e.rst``). This record gives the cause of the stall, the
fix, the clock report's typical corner, and run release-f, the whole
``make signoff THREADS=12`` from a clean clone with an empty build folder,
with both sign-offs and ``make release``.

Why the ECO's routing stalled
-----------------------------

The finish stage reads the timing ECO's database back from its DEF (record
``2026-12-26-release-e.rst``, Finish stage), and the kit-update ECO starts
from the finish stage's database. Three runs of the ECO stage, each cut off
after the fourth iteration of detailed routing (``-droute_end_iter 3``, a
copy of ``eco/kit_eco.tcl`` outside the repository), started from three
databases of run release-e:

=====================================  ===============  ==========================
start database                         route guides     violations, iterations 0-3
=====================================  ===============  ==========================
finish stage (read from DEF)           13,701 (the      1,855 / 534 / 497 / 392
                                       changed nets)
timing ECO stage (stored database)     518,786          3,982 / 1,264 / 1,216 / 12
finish stage with the guides read      516,733          3,883 / 1,343 / 1,230 / 15
=====================================  ===============  ==========================

DEF carries no route guides, so the finish stage's database had none, and
the ECO's incremental global route gave guides only to the nets that it
changed. The violations left after the fourth iteration lay between a
changed net and an unchanged one (Metal2 spacing and shorts), or between an
unchanged clock net and a cell's supply pin on Metal1 (the 78 Metal1 spacing
violations of run release-e stayed through all eleven iterations). With the
guides, the router also took up the unchanged nets beside the violations and
cleared them; without, it left them. Release 1.0's finish stage kept the
stored database and its guides, and its ECO converged.

The timing ECO stage now writes its guides beside its DEF
(``write_guides``), and the finish stage reads them after the DEF and stops
if a routed net has none. On run release-e's finish database that test
finds 57,855 routed nets without a guide; on the database of the third row,
none. The fix is commit 73b68d8.

Clock report at the typical corner
----------------------------------

The project's clock report gave skew and insertion delay at the slow and fast
corners only, and its header named the last corner's parasitics for all
three. It now reads the typical corner too, with the nominal extraction
(commit 70a25ac). On run release-e's final database it gave a skew on
``clk`` of 0.599, 0.373 and 0.258 ns at the slow, typical and fast corners.

Run release-f
-------------

``make signoff THREADS=12`` ran from a clean clone of commit 73b68d8 with
an empty build folder. During synthesis the clone was moved on to commit
70a25ac (the clock report's typical corner and the line of ``make`` that
passes it its parasitics), ahead of any stage whose inputs that commit
changed. The flow took 1 minute to synthesize, 5.4 to place, 5.8 for the
tree with its balance, 20 to route, 8 for the timing ECO and 1 to finish.
Every stage up to the tree gave the same database as run release-e, and the
finish stage's DEF is the same as release-e's byte for byte: the guides
change the database, not the layout.

Release kit sign-off
~~~~~~~~~~~~~~~~~~~~

::

    SIGNOFF PASS diver_dbn: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks ran beside it and passed: scan shift, reset X,
clock report, scan enable timing, TopMetal2, floorplan and scan targets
(starting utilization 53.1%, placed 54.5%), and bad inputs.

The kit update
~~~~~~~~~~~~~~

``make kit_margin`` timed the signed-off database with the raised
capacitance on the release kit's Liberty:

=====  ======  =====  =========  ========  ======================================================================
mode   corner  check  as built   raised    worst path with the raised rules
=====  ======  =====  =========  ========  ======================================================================
func   slow    setup  +0.269     +0.074    ``u_filter.u_ramp_seam.boundary_3[0]`` to ``g_offset[1].difference[19]``
func   slow    hold   +0.213     +0.223    ``u_filter.u_vrun.end_delta_window[212]`` to ``u_filter.stage_valid[0]/SCD``
func   fast    setup  +1.916     +1.905    ``in_data[37]`` to ``u_in_port.input_word[37]``
func   fast    hold   +0.077     +0.087    ``in_data[44]`` to ``u_in_port.input_word[44]``
shift  slow    setup  +4.690     +4.524    ``rst_n`` to ``u_in_port.line_period[5]/RESET_B``
shift  fast    setup  +7.074     +7.022    ``rst_n`` to ``u_in_port.skid_valid[0]/RESET_B``
=====  ======  =====  =========  ========  ======================================================================

The 12% costs 0.195 ns of setup at the slow corner, against 0.470 ns on
release 1.0 (where it left -0.360 ns before the ECO); release 1.1's
signed-off database keeps +0.074 ns on the updated kit before any repair.

First kit-update ECO: setup missed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the guides, the ECO's detailed routing converged (3,911 violations in
the first iteration, none in the fifth) and the stage took 21 minutes at 4
threads. Its repair_timing made 11 pin swaps and read +0.245 ns, but the
routed and extracted ECO database read -0.015 ns at the slow corner on the
updated kit, by the flow's timing and by sign-off alike::

    FAIL  slack        38 of 39 items passed, 177 s
            fail setup/func/slow_1p08V_125C: -0.014981 ns (at least 0), u_in_port.cfg_height[0]$_DFFE_PN0P_/Q to u_filter.u_vrun.end_following_0[6]$_DFF_P_/D; 1 of 15985 endpoints miss, by 0.01498 ns in all

That is the path that design review F1 named: ``cfg_height``, a register
of the input port that is left to the placer and sits in the west on the
input port's gate copy for channel A, feeds the vertical tracker's
frame-end test in the east. Before the ECO it read +0.161 ns there on the updated
kit; after it, the same cells were 0.17 ns slower (a 533 fF net from
``place20758``, a ``sg13g2_nand3_1`` behind it at 0.75 ns, ``sg13g2_or2_2``
and ``sg13g2_nand4_1`` stages 0.04 to 0.05 ns slower each), although none
of them had been changed. The ECO's sign-off was stopped in its DRC once
the slack had failed; the rest of the kit-update half had passed up to it
(instance report, frozen exceptions, hand-off views).

repair_timing sizes on its own wire estimate, which the routed database,
read with SPEF, does not have (EST-0027), and it chose no resize. The ECO now
sizes instead (``eco/size_paths.tcl``, commit 13f37eb): each cell of the
worst path is tried at the next two larger drives of the same cell, timed
on the extracted wires, and the best gain is kept unless it adds a slew or
capacitance miss, until the worst setup slack reaches the ECO's margin of
0.3 ns or no drive on the worst path helps. On this database it took five
cells (``place23602`` and ``place23603`` on the seam ramp's path,
``fanout25302`` and ``place20758`` on the ``cfg_height`` path, and
``_69931_``), and read +0.245 ns in 24 seconds, with repair_timing's setup
repair left out. The release kit's half was not run again: the commit
changes only files of the kit update.

Second kit-update ECO
~~~~~~~~~~~~~~~~~~~~~

``make signoff_kit_update THREADS=12`` ran again in the same clone at
commit 13f37eb, after the kit update's build folders, the hand-off folder
and the generated files of the first attempt had been removed or restored,
as ``make signoff`` does before it starts. The ECO sized the same five
cells, its detailed routing converged (3,911 violations in the first
iteration, 6 in the fourth, none in the fifth; after the antenna repair, a
second routing went from 113 to none in four), and the whole stage took
24 minutes at 4 threads. By the flow's timing on
the updated kit:

=====  ======  =====  ======  ======  ==========================================================================
mode   corner  check  before  after   worst path after the ECO
=====  ======  =====  ======  ======  ==========================================================================
func   slow    setup  +0.075  +0.204  ``u_filter.u_ramp_seam.boundary_3[0]`` to ``g_offset[1].difference[19]``
func   slow    hold   +0.223  +0.223  ``u_filter.u_vrun.end_delta_window[212]`` to ``u_filter.stage_valid[0]/SCD``
func   fast    setup  +1.905  +1.903  ``in_data[37]`` to ``u_in_port.input_word[37]``
func   fast    hold   +0.087  +0.087  ``u_filter.u_ramp_v.g_fraction[0].start_delta_2[12]`` to ``end_delta_window[476]/SCD``
shift  slow    setup  +4.524  +4.519  ``rst_n`` to ``u_in_port.line_period[5]/RESET_B``
shift  fast    setup  +7.022  +7.021  ``rst_n`` to ``u_in_port.skid_valid[0]/RESET_B``
=====  ======  =====  ======  ======  ==========================================================================

The instance report (``handoff/diver_dbn_instance_report.txt``):

==========================  =======  ===========================================
class                       cells    detail
==========================  =======  ===========================================
banned cell replaced        890      ``sg13g2_nand2b_1`` to ``sg13g2_nand2b_2``
banned cell replaced        643      ``sg13g2_nor2b_1`` to ``sg13g2_nor2b_2``
resized                     5        by the setup sizing (``buf_1`` to ``buf_2``
                                     and ``buf_4``, ``buf_2`` to ``buf_4``,
                                     ``buf_8`` to ``buf_16``, ``nor3_1`` to
                                     ``nor3_2``)
added for slew              8        ``sg13g2_buf_4`` beside the pin that misses
added for antenna           5        ``sg13g2_antennanp``
moved                       915      912 of them replaced cells, 3 sized
total changed               1,551    each instance once, fill aside
nets rerouted               3,789    as the ECO stage recorded
banned cells left           0
==========================  =======  ===========================================

``make eco_except`` wrote the 915 moved start cells into the frozen check's
exceptions, and ``make handoff`` wrote the hand-off views from the ECO
database; ``handoff_commit`` copied the text views into ``handoff/``.

Kit-update sign-off
~~~~~~~~~~~~~~~~~~~

::

    SIGNOFF PASS diver_dbn_eco: 31 passed; not applicable: levels, faults, record

The hand-off views matched their committed copies (``rebuilt``), and the
frozen check counted 8 cells added, none removed, 1,538 resized (the
replaced cells among them), 915 moved and 4,215 nets rerouted, all within
the listed exceptions; outline, pins, pin order and macro placement are
unchanged. The own checks on the ECO database passed: scan shift (8 chains),
reset X, TopMetal2, and the instance report with no banned cell left.

Release
-------

The generated files of the run (``runs/signoff.csv`` from both sign-offs,
the frozen exceptions in ``signoff/diver_dbn_eco.toml`` and ``handoff/``)
were committed as written, as commit 4a4f840 on 13f37eb. ``make release``
(``signoff run --release`` on both configurations) then ran in the run's
clone at 4a4f840 with a clean checkout and ended::

    SIGNOFF PASS diver_dbn: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS diver_dbn_eco: 32 passed; not applicable: levels, faults

The record check compared the figures in ``runs/signoff.csv`` with both
runs. At a release the mutants count the design's own bench alone: 27 of 30
(all; limit 85%) and 17 of 20 (control), with the same survivors as
release 1.0 (the three seam-path mutants that only the seam bench drives,
and the three control mutants listed in the README). Release 1.1 is commit
4a4f840 (tag ``release-1.1``). Before that, the release kit's ``--release``
run had also passed at 70a25ac with the run's figures not yet committed
(30 passed).

Figures against release 1.0
---------------------------

Sign-off's figures of run release-f and of run release-d (release 1.0),
except where a row names another source. Slack in ns, with the sign-off
corners slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V,
-40 C).

=========================================  ===========  ===========  ===========  ===========
figure                                     1.0 release  1.0 updated  1.1 release  1.1 updated
                                           kit          kit (ECO)    kit          kit (ECO)
=========================================  ===========  ===========  ===========  ===========
die (um)                                   2,523.36 x   same         2,619.84 x   same
                                           1,682.10                  1,746.36
die area (um2)                             4,244,544    same         4,575,184    same
starting / placed utilization (floorplan   57.2 / 58.7  same         53.1 / 54.5  same
check, %)
final utilization (sign-off, %)            61.9         62.0         57.2         57.3
channels A, B, C (um)                      191, 185,    same         221, 219,    same
                                           185                       185
setup, func, slow / typ / fast             +0.110 /     +0.251 /     +0.269 /     +0.204 /
                                           +1.241 /     +1.238 /     +1.456 /     +1.432 /
                                           +1.763       +1.764       +1.896       +1.879
hold, func, slow / typ / fast              +0.257 /     +0.251 /     +0.213 /     +0.223 /
                                           +0.160 /     +0.148 /     +0.162 /     +0.160 /
                                           +0.066       +0.027       +0.089       +0.079
setup, shift, slow / typ / fast            +5.472 /     +5.338 /     +4.690 /     +4.519 /
                                           +6.649 /     +6.574 /     +6.176 /     +6.079 /
                                           +7.325       +7.281       +7.022       +6.965
hold, shift, fast                          +0.066       +0.027       +0.089       +0.079
the 12%'s setup loss before the ECO,       0.470        -            0.195        -
slow (``make kit_margin``)
skew on ``clk``, slow (sign-off)           1.70         1.80         0.60         0.60
skew on ``clk``, slow / typ / fast         1.70 / not   -            0.599 /      -
(clock report)                             run / 0.82                0.373 /
                                                                     0.258
mean clock arrival (insertion delay),      2.77 /       2.82 /       2.96 /       3.02 /
slow / typ / fast                          1.78 / 1.24  1.81 / 1.26  1.88 / 1.30  1.92 / 1.32
port registers from the mean               0.207        0.198        0.359        0.362
worst register clock slew (ps)             36           38           54           58
hold buffers (instances named ``hold``)    1,642        1,642        822          822
logic cells synthesized                    44,922       44,922       44,922       44,922
placed instances                           58,514       58,558       57,917       57,930
ECO: cells changed, moved, nets rerouted   -            1,575, 907,  -            1,551, 915,
(instance report)                                       3,787                     3,789
worst slew, slow (ns, of 0.5952)           0.559        0.589        0.5933       0.5885
power at typical (mW)                      127.4        128.6        126.8        127.9
IR drop (% of VDD)                         0.19         0.20         0.10         0.10
DRC / LVS                                  0 / clean    0 / clean    0 / clean    0 / clean
verdict                                    PASS         PASS         PASS         PASS
=========================================  ===========  ===========  ===========  ===========

The clock report columns come from the project's clock report on each
final database of the release kit (release 1.0: record
``2026-12-26-release-e.rst``, which gives release-d's figures; it had no
typical corner then). Hold buffers are counted in the final DEF.

Worst paths at each corner, by sign-off in func mode (shift mode's setup
paths are the reset recovery paths from ``rst_n``, and its hold paths are
func mode's):

* Slow, setup: release kit ``u_filter.u_vrun.u_vs_odd`` read data to
  ``u_filter.u_vrun.state_1[59]`` (+0.269); updated kit
  ``u_filter.u_ramp_seam.boundary_3[0]`` to ``g_offset[1].difference[19]``
  (+0.204).
* Slow, hold: ``u_filter.u_vrun.end_delta_window[212]`` to
  ``u_filter.stage_valid[0]/SCD`` on both (+0.213, +0.223).
* Typical, setup: ``in_data[37]`` to ``u_in_port.input_word[37]`` on both
  (+1.456, +1.432).
* Typical, hold: release kit ``end_delta_window[212]`` to
  ``u_filter.stage_valid[0]/SCD`` (+0.162); updated kit
  ``u_filter.seam_pipe[4]`` to ``end_delta_window[291]`` (+0.160).
* Fast, setup: ``in_data[37]`` to ``u_in_port.input_word[37]`` on both
  (+1.896, +1.879).
* Fast, hold: release kit ``u_line_buffers.write_pixels[56]`` to
  ``u_in_port.slot_pixels[32]`` (+0.089); updated kit
  ``u_in_port.slot_pixels[17]`` to ``u_line_buffers.write_pixels[17]``
  (+0.079).

In release 1.0 the worst setup path at the slow corner was the input port's
ready path (``u_in_port.skid_valid[0]`` to ``u_in_port.in_ready``, +0.110 ns
on the release kit); in release 1.1 no input port path is among the worst.

The layout of the kit-update ECO (the release kit's layout is the same as
run release-e's, whose picture is in its record):

.. image:: 2026-12-27-release-f-eco-finish.png
   :width: 600

What failed or went unchecked
-----------------------------

* The first kit-update ECO of run release-f missed setup by 0.015 ns on
  the updated kit, and its sign-off was stopped once the slack check had
  failed (above). The ECO was changed and the kit-update half ran again.
* Run release-f is not one commit from end to end: it started from a clean
  clone of 73b68d8, was moved on to 70a25ac during synthesis, and ran its
  kit-update half again at 13f37eb. The commits between them change
  only the clock report, the line of ``make`` that runs it, and the kit
  update's ECO; the flow's stages and the release kit's sign-off read none
  of them, and the kit-update half ran whole at 13f37eb from empty build
  folders. ``make release`` ran at
  4a4f840, which adds only the files that the run generated.
* The setup sizing stopped at +0.245 ns by its own timing, short of the
  ECO's margin of 0.3 ns, because no larger drive on the worst path then
  raised the slack. It judges each candidate by the worst setup slack alone;
  hold is left to the hold repair after it, and slew and capacitance to the
  timer's limit counts.
* Why the cells of the ``cfg_height`` path grew 0.17 ns slower in the first
  ECO, although none of them changed, was not traced net by net; the
  replaced cells' wider inputs and their moved and rerouted nets around the
  path fit, but were not separated.
* The clock skew aim of 0.4 ns is missed (0.60 ns at the slow corner on
  both kits). The vertical state SRAMs arrive 0.10 to 0.35 ns after their
  capture flops at the slow corner (aim 0.1 ns), one line buffer 2 odd
  capture flop 0.32 ns after its SRAM, and the port registers sit 0.359 ns
  (release kit) and 0.362 ns (updated kit) from the mean arrival (aim
  0.35 ns; sign-off's bound 0.5 ns).
* The worst slew on the release kit is 0.5933 ns of 0.5952 on
  ``u_line_buffers.u_lb2_even.u_macro/A_ADDR[5]`` at the slow corner, a
  margin of 2 ps (0.5885 ns on the updated kit).
* The cause of the stored database's instance name table loop in
  ``filler_placement`` was not found; the finish stage goes round it through
  DEF and now carries the route guides across.
* The flow times the slow and fast corners only, so the typical corner was
  not timed on the updated kit before the ECO's repair; sign-off reads
  +1.432 ns setup and +0.160 ns hold there after it.
* The three diagnostic runs of the ECO stage and the sizing trial used
  copies of ``eco/kit_eco.tcl`` outside the repository, cut short after
  routing or after sizing.
* Metal density is unchecked and the GDS has no metal fill, as in
  release 1.0.
