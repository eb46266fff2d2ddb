Release 1.2 again: the fast corner's wire capacitance, the state SRAMs' clocks, and runs release-h and release-i
================================================================================================================

Run release-g signed off release 1.2's RTL on both kits, but with hold at
the fast corner thinner than release 1.1's (+0.041 and +0.016 ns against
+0.089 and +0.079), with setup at the slow corner at +0.047 ns (release 1.1:
+0.269), and with the kit update's sign-off run again after a fix to a
generator, so not from one commit. This record gives the causes found for
the first two, the trials on run release-g's databases, and runs
release-h and release-i, each the whole ``make signoff THREADS=12`` from a
clean clone of one commit. The
RTL, the vectors and the floorplan are release-g's: synthesis and placement
gave the same netlist and the same placed DEF, byte for byte.

Why the flow read hold better than sign-off
-------------------------------------------

After run release-g's timing ECO the flow read +0.075 ns of hold at the fast
corner, and sign-off +0.041 ns on the same database. Timed in two sessions
with only the fast corner loaded, the release kit's final database and the
functional SDC, the worst path (``u_filter.u_vrun.found_window[30]`` to
``found_1[0]``) read +0.0881 ns on the flow's fast SPEF and +0.0415 ns on
sign-off's. The capture clock of that path crosses two long trunk wires
(0.32 ns each at the fast corner), and its required time came 0.064 ns
later on sign-off's parasitics.

Both extract with the kit's nominal rules and scale the capacitance by 1.12
and 0.88 for the slow and fast corners. The flow's ``extract_corners`` and
``eco/kit_timing.tcl`` scaled in a chain (1.12, then 0.88 / 1.12), but
``adjust_rc`` scales the extracted values and not the last adjustment: over
the first 2,389 nets of release-g's final SPEF files, every net's total
capacitance was 1.1200 times the nominal at the slow corner and 0.7857 at
the fast corner. Every run up to release-g timed and repaired the fast
corner on 0.79 of the nominal wire capacitance. Each factor now applies as
it stands (commit b49de87).

The via resistance was looked at as well: the platform's ``setRC.tcl`` writes
2 ohms a cut for Via1 to Via4 into the database, and sign-off sets the
kit's 20 before it extracts. The extracted resistance of the trunk net
``clknet_1_0_1_clk`` was the same in both SPEF files (1,355.8 ohms in 24
segments), so extraction did not take those values on that net, and the
flow was left as it was there. Only that net was compared.

Trials of the timing ECO
~~~~~~~~~~~~~~~~~~~~~~~~

The flow's timing ECO stage and the finish stage ran in work folders on run
release-g's routed database, at 8 to 12 threads, and sign-off's timing
checks (``--only timing``) on the result:

=========================  ===========  ===========  ============  ==============  ===========
trial                      fast corner  ECO hold     hold buffers  hold, flow      hold,
                           capacitance  margin (ns)  (ECO stage)   after routing   sign-off
=========================  ===========  ===========  ============  ==============  ===========
release-g                  0.79         0.09         243           +0.075          +0.041
h1                         0.79         0.15         1,296         +0.134          +0.114
h3                         0.88         0.12         581           +0.098          +0.098
=========================  ===========  ===========  ============  ==============  ===========

Setup at the slow corner stayed at +0.047 to +0.048 ns in each. With the
capacitance scaled as sign-off scales it, the flow and sign-off read the
same hold; routing the ECO's changed nets took 0.022 ns of the margin in
h3. The ECO stage's hold margin was set to 0.14 ns and the kit-update ECO's
to 0.12 ns (commit b49de87), for release 1.1's +0.089 and +0.079 ns at
sign-off with about 0.02 ns to spare. A third trial, with the kit's via
resistance set for the extraction, was stopped once the comparison above
showed that it changed nothing.

The state SRAMs' clocks
-----------------------

In run release-g the worst setup path was the state SRAM ``u_vs_odd``'s read
data into ``u_filter.u_vrun.state_1``. The clock tree stage hangs each SRAM
on a buffer of its own beside the driver of the nearest parent of a register
leaf of its tree. For ``u_vs_odd`` that parent stood 1,042 um away, and
``repair_clock_nets`` later put two repeaters on the SRAM's wire. By
sign-off's path at the slow corner, the SRAM's own buffer took 0.196 ns and
the repeaters 0.170 and 0.132 ns after the parent's level (3.54 ns), and
the SRAM's clock pin arrived at 4.05 ns, 0.31 to 0.43 ns after its 32
capture flops.

The SRAM's buffer now hangs one tree level higher for each 400 um (the
clock wire limit) of that distance, on a net below the fanout limit
(commit 2341676). The clock tree stage alone, on release-g's placement at
3 threads, then gave:

==================  ===========================  ===========================
SRAM, figure        release-g                    trial
==================  ===========================  ===========================
``u_vs_even``       on its parent; 0.121 ns      1 level up; 0.253 ns before
                    before its flops' mean
``u_vs_odd``        on its parent; 0.109 ns      2 levels up; 0.110 ns before
                    after
setup at the end    -0.052 ns                    +0.005 ns
of the stage
==================  ===========================  ===========================

The line buffers' SRAMs stand 124 to 235 um from their parents and did not
move.

The first start of run release-h
--------------------------------

``make signoff THREADS=12`` first started from a clean clone of commit
2341676. Synthesis and placement repeated run release-g's netlist and
placed DEF exactly. After routing, setup at the slow corner read +0.440 ns
(release-g: +0.056) and hold at the fast corner -0.236 ns before the timing
ECO's repair. The ECO added 902 hold buffers and read +0.134 ns of hold and
+0.115 ns of setup once routed; its worst setup path was now an SRAM read
through a buffer that the stage puts on heavily loaded SRAM outputs
(``u_line_buffers.u_lb2_even.u_macro/B_DOUT[5]`` to
``capture_buffers[125]``). The stage then stopped: its check that every net
stays 5% inside its slew and capacitance limits found
``u_in_port.input_word[33]`` at 0.7796 ns, 97.5% of 0.8 ns. That 0.8 ns is
the flow's own design-wide slew limit, which guides repair; sign-off judges
the Liberty's and the SDC's limits. The check now lifts the flow's limit
(commit cad0958); on release-g's ECO database it then gives sign-off's worst
slew pin and figure (0.5158 ns of 0.5952 at
``u_line_buffers.u_lb3_even.u_macro/A_ADDR[1]``). The run started again
from a clean clone of cad0958 with an empty build folder.

Run release-h
-------------

``make signoff THREADS=12`` from a clean clone of commit cad0958 with an
empty build folder: the flow, then the release kit's sign-off and own checks
beside the kit update, its ECO, the hand-off views and the ECO's sign-off.
Flow times: synthesis 1, placement 5, clock tree 6, routing 23, timing ECO
13 and finish 1 minutes. The verdicts::

    SIGNOFF PASS diver_dbn: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL diver_dbn_eco (not signed off): 30 passed; failed: slack; not applicable: levels, faults, record

The release kit's own checks passed. On the updated kit, setup at the slow
corner failed on seven endpoints, the worst ``out_ready`` to
``u_out_port.skid_data[47]`` at -0.048 ns (0.222 ns in all), where the
kit-update ECO had read +0.098 ns for its worst path and +0.15 ns for this
one.

Why the ECO read the input path wrong
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SDC takes the input and output budgets from one register near the mean
clock arrival (``-reference_pin``), which it chooses when it is read. The
ECO stages and the kit timing read the SDC straight after the database and
before their SPEF files, so the register was chosen by arrivals without any
wire: the kit-update ECO counted from ``u_in_port.skid_word[23]``, whose
clock arrives at 3.58 ns at the slow corner once the wires are in, while
sign-off, which reads its SDC after its parasitics, counted from
``u_filter.u_ramp_seam.g_fraction[0].tail_product[4]`` at 3.78 ns. The
input path from ``out_ready`` thus had 0.2 ns less in sign-off than in the
ECO. It carries two hold delay cells (1.35 ns at the slow corner) that the
timing ECO put there for hold at the fast corner.

On the release kit's final database of this run, a session that read the
SDC before the SPEF files read +0.28 ns on that path; reading the SDC again
after them moved the reference register to
``u_filter.u_ramp_v.g_offset[1].difference[18]``, the path to +0.11 ns and
the worst setup to +0.109 ns, sign-off's figure. The stages now read the
SDC again once the parasitics are in, and after each extraction (commit
07bf593). Every run up to release-h chose the reference registers this way
in its ECO stages; the release kit's sign-offs passed on their own reading.

Figures of run release-h
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's figures, against run release-g (release 1.2's signed-off
build). Slack in ns.

=========================================  ===========  ===========  ===========  ===========
figure                                     release-g    release-g    release-h    release-h
                                           release kit  updated kit  release kit  updated kit
=========================================  ===========  ===========  ===========  ===========
setup, func, slow / typ / fast             +0.047 /     +0.044 /     +0.109 /     -0.048 /
                                           +1.389 /     +1.363 /     +1.214 /     +1.183 /
                                           +1.842       +1.827       +1.733       +1.713
hold, func, slow / typ / fast              +0.274 /     +0.285 /     +0.347 /     +0.374 /
                                           +0.163 /     +0.153 /     +0.226 /     +0.217 /
                                           +0.041       +0.016       +0.134       +0.122
setup, shift, slow                         +4.419       +4.212       +4.108       +3.890
hold, shift, fast                          +0.042       +0.016       +0.134       +0.122
the 12%'s setup loss before the ECO,       0.018        -            0.072        -
slow (``make kit_margin``, worst path)
skew on ``clk``, slow (sign-off)           0.74         0.75         0.63         0.73
mean clock arrival, slow / typ / fast      3.56 / 2.27  3.63 / 2.31  3.53 / 2.25  3.60 / 2.29
                                           / 1.57       / 1.59       / 1.55       / 1.58
port registers from the mean               0.354        0.350        0.271        0.327
hold buffers (instances named ``hold``)    1,109        1,110        1,700        -
placed instances                           62,186       62,201       62,771       62,783
final utilization (sign-off, %)            58.1         58.2         58.3         58.5
worst slew, slow (ns, of 0.5952)           0.5158       0.5161       0.5171       0.5297
worst SRAM output load, slow (fF, of 64)   42.8         47.6         44.1         49.2
power at typical (mW)                      127.0        128.1        126.9        128.1
IR drop (% of VDD)                         0.11         0.12         0.10         0.11
DRC / LVS                                  0 / clean    0 / clean    0 / clean    0 / clean
verdict                                    PASS         PASS         PASS         FAIL
=========================================  ===========  ===========  ===========  ===========

Hold at the fast corner is back above release 1.1's on both kits (+0.134
and +0.122 ns against +0.089 and +0.079). Setup on the release kit rose to
+0.109 ns; its worst path is now the input ``out_ready`` above. After
routing the flow read +0.440 ns of setup (release-g: +0.056); the timing
ECO's hold buffers (902 in that stage) and the buffers that it puts on
heavily loaded SRAM outputs took it to +0.115 ns by the flow's reading.
The state SRAMs' clocks now arrive 0.085 ns before to 0.135 ns after their
capture flops at the slow corner (project's clock report; release-g: 0.16 to
0.43 ns after). The kit-update ECO replaced 1,662 banned cells, sized 17,
added 10 buffers for slew and 2 antenna diodes, and found no hold to repair
at its 0.12 ns margin.

The release kit's final layout of run release-h (``make picture
STAGE=7_finish``):

.. image:: 2026-12-27-release-h-finish.png
   :width: 600

What failed or went unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The kit update's sign-off failed setup (above), so run release-h is no
  release. Release 1.2 stays commit 52d0705 (run release-g).
* The trials ran the ECO stage alone on release-g's routed database and the
  clock tree stage alone on its placement; only the whole run shows how the
  two changes act together.
* Only one net's resistance was compared between the flow's and sign-off's
  SPEF files.
* The project's clock report and scan enable timing read their SDC before
  their SPEF files, as the ECO stages did; the clock report's figures are
  arrivals and do not use the budgets, and the scan enable timing was not
  looked at for this.
* The README listed as an open point that the timing ECO stage printed
  ``nets to route again 0``. Run release-g's timing ECO printed 320 and run
  release-h's 960, so the point was out of date and is gone.

Run release-i
-------------

``make signoff THREADS=12`` from a clean clone of commit 07bf593 with an
empty build folder. Flow times: synthesis 1, placement 7, clock tree 5,
routing 21, timing ECO 9 and finish 1 minutes; the kit-update ECO took 24
minutes at 4 threads beside the release kit's sign-off (32 minutes). The
netlist and the placed DEF were release-g's again.

With the SDC read after the parasitics, the flow's timing ECO read +0.440
ns of setup before its repair and +0.389 ns after it, and +0.130 ns of hold
once routed (845 hold buffers). ``make kit_margin`` gave a loss of 0.262 ns
at the slow corner on its worst path (``u_filter.u_ramp_h.g_fraction[0]``
``reciprocal[0]`` to ``head_product[19]``, the ramp path that was the worst
on the updated kit in release 1.1), leaving +0.127 ns before the ECO. The
kit-update ECO replaced 1,662 banned cells, sized 24 cells (the setup sizing
took its worst path from +0.079 to +0.239 ns by its own timing), added 9
buffers for slew and 2 antenna diodes, and found no hold to repair at its
0.12 ns margin.

The verdicts::

    SIGNOFF PASS diver_dbn: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS diver_dbn_eco: 31 passed; not applicable: levels, faults, record

The project's own checks passed. On the release kit's database they were
scan shift, reset X, clock report, scan enable timing, TopMetal2, the
floorplan check (starting 53.5%) and the bad inputs of each check. On the
ECO database only scan shift, reset X and TopMetal2 ran; the clock report
and the scan enable timing were not run there, so the scan_en tree of the
database that was handed off was not timed in this run. The kit update's
instance report passed (banned cells left: 0). The generated files were committed as
written (commit 54d3fa0), and ``make release`` (``signoff run --release``
on both configurations) ran in the run's clone at that commit with a clean
checkout and ended::

    SIGNOFF PASS diver_dbn: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS diver_dbn_eco: 32 passed; not applicable: levels, faults

At a release the mutants count the design's own bench alone: 30 of 30 and
17 of 20 (control, the three survivors listed in the README). Release 1.2
is commit 54d3fa0.

Figures against release 1.1 and release-g
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's figures, except where a row names another source. Slack in ns.

=========================================  ===========  ===========  ===========  ===========  ===========  ===========
figure                                     release-f    release-f    release-g    release-g    release-i    release-i
                                           (1.1)        (1.1)        release kit  updated kit  release kit  updated kit
                                           release kit  updated kit
=========================================  ===========  ===========  ===========  ===========  ===========  ===========
setup, func, slow / typ / fast             +0.269 /     +0.204 /     +0.047 /     +0.044 /     +0.389 /     +0.239 /
                                           +1.456 /     +1.432 /     +1.389 /     +1.363 /     +1.667 /     +1.640 /
                                           +1.896       +1.879       +1.842       +1.827       +2.011       +1.996
hold, func, slow / typ / fast              +0.213 /     +0.223 /     +0.274 /     +0.285 /     +0.346 /     +0.373 /
                                           +0.162 /     +0.160 /     +0.163 /     +0.153 /     +0.224 /     +0.216 /
                                           +0.089       +0.079       +0.041       +0.016       +0.130       +0.122
setup, shift, slow / typ / fast            +4.690 /     +4.519 /     +4.419 /     +4.212 /     +4.107 /     +3.871 /
                                           +6.176 /     +6.079 /     +6.017 /     +5.900 /     +5.842 /     +5.711 /
                                           +7.022       +6.965       +6.930       +6.862       +6.829       +6.754
hold, shift, fast                          +0.089       +0.079       +0.042       +0.016       +0.130       +0.122
the 12%'s setup loss before the ECO,       0.195        -            0.018        -            0.262        -
slow (``make kit_margin``, worst path)
skew on ``clk``, slow (sign-off)           0.60         0.60         0.74         0.75         0.63         0.73
skew on ``clk``, slow / typ / fast         0.599 /      -            0.742 /      -            0.633 /      -
(clock report)                             0.373 /                   0.508 /                   0.528 /
                                           0.258                     0.363 (1)                 0.424
mean clock arrival, slow / typ / fast      2.96 /       3.02 /       3.56 /       3.63 /       3.53 /       3.60 /
                                           1.88 / 1.30  1.92 / 1.32  2.27 / 1.57  2.31 / 1.59  2.25 / 1.55  2.29 / 1.58
port registers from the mean               0.359        0.362        0.354        0.350        0.273        0.327
hold buffers (instances named ``hold``)    822          822          1,109        1,110        1,643        -
logic cells, registers synthesized         44,922,      same         47,049,      same         47,049,      same
                                           7,728                     7,648                     7,648
placed instances                           57,917       57,930       62,186       62,201       62,696       62,707
starting / placed utilization (%)          53.1 / 54.5  same         53.5 / 55.2  same         53.5 / 55.2  same
final utilization (sign-off, %)            57.2         57.3         58.1         58.2         58.3         58.4
ECO: cells changed, moved, nets rerouted   -            1,551,       -            1,695,       -            1,697,
(instance report)                                       915,                      1,040,                    1,044,
                                                        3,789                     4,167                     4,195
worst slew, slow (ns, of 0.5952)           0.5933       0.5885       0.5158       0.5161       0.5196       0.5320
worst SRAM output load, slow (fF, of 64)   41.3         45.3         42.8         47.6         46.3         51.6
power at typical (mW)                      126.8        127.9        127.0        128.1        126.9        128.1
IR drop (% of VDD)                         0.10         0.10         0.11         0.12         0.10         0.11
DRC / LVS                                  0 / clean    0 / clean    0 / clean    0 / clean    0 / clean    0 / clean
verdict                                    PASS         PASS         PASS         PASS         PASS         PASS
=========================================  ===========  ===========  ===========  ===========  ===========  ===========

(1) The clock report of runs up to release-g read the fast corner on 0.79
of the nominal wire capacitance.

The worst slew on the updated kit is 0.5320 ns of 0.5952 at
``u_line_buffers.u_lb2_odd.u_macro/A_ADDR[8]`` (10.6% inside; release kit:
0.5196 ns at ``u_lb2_odd`` ``A_ADDR[7]``, 12.7% inside), and the largest SRAM
output load 51.6 fF of 64 on ``u_filter.u_vrun.u_vs_odd.u_macro/B_DOUT[17]``
(19% inside). The hand-off LEF keeps the outline, the 245 pins in their
order and their shapes: its 2,181 lines ahead of the obstructions are those
of release 1.1 and release-g. Each corner's Liberty view is written in a
session with that corner alone loaded; the first arc's delay reads 0.350,
0.225 and 0.157 ns at the slow, typical and fast corners.

Worst paths by sign-off in func mode, release kit (updated kit where it
differs):

* Slow, setup: ``u_filter.u_vrun.u_vs_odd.u_macro`` read data to
  ``u_filter.u_vrun.state_1[50]`` (+0.389); updated kit
  ``u_filter.u_ramp_h.g_fraction[0].reciprocal[2]`` to ``head_product[19]``
  (+0.239, the figure that the kit-update ECO read too).
* Slow, hold: ``u_line_buffers.win_pair[0]`` to the SRAM ``u_vs_odd``
  (+0.346); updated kit ``u_in_port.skid_word[5]`` to ``slot_pixels[5]``
  (+0.373).
* Typical and fast, setup: ``in_valid`` to ``u_in_port.input_valid``
  (+1.667, +2.011).
* Typical, hold: ``u_filter.u_vrun.state_write[55]`` to the SRAM
  ``u_vs_odd`` (+0.224).
* Fast, hold: ``u_line_buffers.write_pair[2]`` to the SRAM ``u_lb0_odd``
  (+0.130); updated kit ``u_in_port.slot_pixels[36]`` to
  ``u_line_buffers.write_pixels[36]`` (+0.122, the figure that the
  kit-update ECO read too).

The state SRAMs' clocks arrive 0.086 ns before to 0.134 ns after their
capture flops at the slow corner (project's clock report). The layout of
the kit-update ECO:

.. image:: 2026-12-27-release-i-eco-finish.png
   :width: 600

What is still open after run release-i
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Skew on ``clk`` at the slow corner is 0.63 ns (0.73 on the updated kit),
  over the aim of 0.4 ns and over release 1.1's 0.60 ns; hold buffers rose
  to 1,643 (release 1.1: 822).
* The ECO's limit check and the repair now judge different slew limits:
  the repair aims inside the flow's 0.8 ns as well.
* The flow's port budgets come from the register that best fits both loaded
  corners at once; sign-off chooses one for each corner. The two choices
  were not compared after the change; the flow's worst setup and hold
  equalled sign-off's in this run on both kits.
