Release 1.0: run release-d, both sign-offs
==========================================

Run release-c (record ``2026-12-26-release-bc.rst``) signed off the release
kit, and its kit-update ECO failed electrical on two SRAM address pins behind
a weak buffer that the ECO's ``repair_design`` had added. The ECO now leaves
``repair_design`` out (commit afda036). This record gives the kit-update half
run with that stage (trial eco-kit-c3) and run release-d, the whole
``make signoff THREADS=8`` from a clean clone of commit 98c5824 with an empty
build folder, which is release 1.0.

Trial eco-kit-c3
----------------

``make signoff_kit_update THREADS=8`` in run release-c's checkout, moved on
to commit aca64ce, on release-c's routed database, with the ECO, kit-update
and hand-off folders emptied first. The ECO's sign-off ended::

    SIGNOFF FAIL diver_dbn_eco (not signed off): 30 passed; failed: electrical; not applicable: levels, faults, record

    fail pending/slew/*: nothing fails under the pending row diver_dbn_eco:electrical:slew/*: remove the row

Every slew, capacitance and fanout item passed, so the only failure was the
pending row of run release-c-eco. Commit 98c5824 removed it, and nothing
else. A whole run from a clean clone of aca64ce, started beside the trial,
was stopped in its timing ECO stage for that reason, and run release-d
started again from the new commit.

Run release-d
-------------

``make signoff THREADS=8`` from a clean clone of commit 98c5824, with an
empty build folder. The flow gave the same databases as release-c: the routed
and final DEFs are byte for byte identical. It took 78 minutes to GDS
(placement 9, tree 2, routing 44, timing ECO 19, finish 3); the end of trial
eco-kit-c3 shared the machine for its first 12 minutes.

Release kit
~~~~~~~~~~~

::

    SIGNOFF PASS diver_dbn: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every figure equals release-c's: setup +0.110 ns at the slow corner
(``u_in_port.skid_valid[0]`` to ``u_in_port.in_ready``), hold +0.066 ns at
the fast corner, port registers within 0.207 ns of the mean clock arrival,
worst register clock slew 36 ps, IR drop 0.19%, power 127.4 mW at typical
on ``workload``, DRC 0 and LVS clean. The project's own checks passed (scan
shift, reset X, clock report, scan enable timing, TopMetal2, floorplan and
scan targets, bad inputs).

Kit update before any repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make kit_margin`` and the ECO's first timing (``kit_timing_before.txt``)
time the signed-off routed database with the raised capacitance, the latter
with the banned cells swapped for their replacements and the updated
Liberty. The flow times its two corners, slow and fast; the typical corner
was not timed before repair. Slack in ns:

======  ======  ======  ==========  ==========  ==============================================================
mode    corner  check   signed off  raised 12%  worst path with the raised capacitance
======  ======  ======  ==========  ==========  ==============================================================
func    slow    setup   +0.110      -0.360      ``u_in_port.skid_valid[0]`` to ``u_in_port.in_ready`` (1 endpoint failing)
func    slow    hold    +0.257      +0.248      ``u_line_buffers.capture_buffers[126]`` to ``capture_buffers[125]/SCD``
func    fast    setup   +1.790      +1.794      ``in_valid`` to ``u_in_port.input_valid``
func    fast    hold    +0.090      +0.066      ``u_filter.u_vrun.end_delta_window[164]`` to ``u_in_port.slot_pixels[39]/SCD``
shift   slow    setup   +5.472      +5.341      ``rst_n`` to ``u_cfg_cdc.alive_count[2]/RESET_B``
shift   slow    hold    +0.257      +0.248      as func
shift   fast    setup   +7.363      +7.325      ``rst_n`` to ``u_cfg_cdc.alive_count[2]/RESET_B``
shift   fast    hold    +0.090      +0.066      as func
======  ======  ======  ==========  ==========  ==============================================================

The "signed off" column is the flow's own timing of the release database on
the release kit; sign-off read +0.110 and +0.066 ns there. The swap of the
banned cells changed no figure in the table. The input port's ready path
crosses the block and takes most of the 12%. Before the ECO's buffers, 12
nets were over a slew or capacitance limit at the slow corner by the ECO's
own reading, among them one SRAM address pin
(``u_filter.u_vrun.u_vs_odd.u_macro/A_ADDR[4]``, 0.62 ns of 0.60).

What the ECO changed
~~~~~~~~~~~~~~~~~~~~

The instance report (``handoff/diver_dbn_instance_report.txt``) of release-d's
ECO database against its start:

==========================  =======  ===========================================
class                       cells    detail
==========================  =======  ===========================================
banned cell replaced        887      ``sg13g2_nand2b_1`` to ``sg13g2_nand2b_2``
banned cell replaced        635      ``sg13g2_nor2b_1`` to ``sg13g2_nor2b_2``
resized                     9        by setup repair (5 ``buf_4`` to ``buf_8``, and 4 others)
added for slew              12       ``sg13g2_buf_4`` at the driver's pin
added for antenna           32       ``sg13g2_antennanp``
moved                       907      903 of them replaced cells
total changed               1,575    each instance once, fill aside
nets rerouted               3,787    as the ECO stage recorded
banned cells left           0
==========================  =======  ===========================================

The start database held no ``sg13g2_dlygate4sd1_1``, and setup repair
inserted no buffer. Sign-off's frozen check counted 12 cells added, 0
removed, 1,531 resized (the replaced cells among them), 907 moved and 4,189
nets rerouted, against the 907 start cells listed under ``except``; the
outline, pins, pin order and macro placement are unchanged. The ECO stage
took 39 minutes at 4 threads beside the release kit's sign-off (21 minutes
in trial eco-kit-c3, beside a flow run at 8 threads).

Kit-update sign-off
~~~~~~~~~~~~~~~~~~~

::

    SIGNOFF PASS diver_dbn_eco: 31 passed; not applicable: levels, faults, record

Setup +0.251 ns at the slow corner (the same ready path), hold +0.027 ns at
the fast corner, +1.238 and +0.148 ns at typical; port registers within
0.198 ns of the mean, worst register clock slew 38 ps, IR drop 0.20%, power
128.6 mW, DRC 0 and LVS clean. The worst slew is 0.589 ns of 0.595 at the
slow corner on ``u_line_buffers.u_lb0_odd.u_macro/A_ADDR[0]``, a margin of
6 ps, and the worst SRAM output load 46.6 fF of 64. The hand-off views
matched their committed copies (``rebuilt``). The own checks passed on the
ECO database: scan shift, reset X, TopMetal2 and the instance report with no
banned cell left.

Release
-------

``make release`` (``signoff run --release`` on both configurations) ran in
release-d's checkout at commit f6ba76a, which adds only the generated files
of the run (``runs/signoff.csv``, the frozen exceptions of
``signoff/diver_dbn_eco.toml`` and ``handoff/``), as written by the run, to
98c5824. The checkout was clean. It ended::

    SIGNOFF PASS diver_dbn: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS diver_dbn_eco: 32 passed; not applicable: levels, faults

The record check compared the figures in ``runs/signoff.csv`` with both
runs. At a release the mutants count the design's own bench alone: 27 of
30 (all; limit 85%) and 17 of 20 (control). The three ``all`` survivors are
on the seam path (``u_filter.seam_pipe[36]`` stuck at 1,
``u_hrun.window_mid_flat[16]`` stuck at 1 in the seam delta's select,
``u_ramp_seam.g_fraction[1].up_1[1]`` stuck at 0), which only the seam bench
drives; it catches all three in the sign-off runs. Release 1.0 is commit
f6ba76a.

Figures
-------

Sign-off figures of run release-d, except where a row says otherwise.

=====================================  =================  =================
figure                                 release kit        updated kit (ECO)
=====================================  =================  =================
setup, slow (ns)                       +0.110             +0.251
hold, fast (ns)                        +0.066             +0.027
port registers from the mean (ns)      0.207              0.198
worst register clock slew (ps)         36                 38
skew on ``clk``, slow (ns)             1.70 (clock        1.80 (sign-off)
                                       report)
registers                              7,728              7,728
logic cells synthesized                44,922             44,922
placed instances                       58,514             58,558
power at typical (mW)                  127.4              128.6
IR drop (% of VDD)                     0.19               0.20
DRC / LVS                              clean              clean
sign-off verdict                       PASS               PASS
=====================================  =================  =================

What failed or went unchecked
-----------------------------

* Metal density: sign-off has no density deck, and the GDS has no metal
  fill (integration notes, Fill).
* The typical corner before the ECO's repair was not timed.
* Thin margins on the updated kit: hold +0.027 ns at the fast corner (on a
  scan data pin, in func mode) and 6 ps of slew on an SRAM address pin.
* The kit margin: the signed-off database misses setup on the updated kit
  by 0.360 ns before the ECO; only the ECO closes it.
* The clock skew aim of 0.4 ns is not met (1.70 ns at slow).
* The seam bench does not count at a release, and design review V1 stays an
  expected failure.
* The flow's own timing ECO prints ``nets to route again 0`` (record
  ``2026-12-26-release-bc.rst``).

.. image:: 2026-12-26-release-d-eco-finish.png
   :width: 600
