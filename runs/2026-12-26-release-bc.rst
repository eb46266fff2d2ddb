Release 1.0 runs b and c: register names, outlying clock sinks, port registers and SRAM loads
=============================================================================================

Run release-a (record ``2026-12-26-release.rst``) failed the release kit's
sign-off on rtl, hold (0.6 ps), port register skew and clock slew, and the
kit-update ECO's sign-off on rtl and the same two clock items. This record
gives what was found for each, the fixes, run release-b (``make signoff
THREADS=8`` from a clean clone of commit 3463e29), the one fix that it still
called for, and run release-c (the same from commit cb0ad93).

The rtl check
-------------

The check pairs the final netlist's registers with the RTL's by name, and
its report named 80 RTL registers with no partner, among them
``u_filter.seam_pipe[0]`` to ``[3]``, the ramp generators' ``distance_1``,
``distance_2`` and ``start_level`` bits, and ``u_vrun.valid_0`` to
``valid_2``. Every difference that it listed came through them. The
synthesized netlist showed why: the flop named
``u_filter.u_vrun.address_0[0]`` drives the net ``u_filter.seam_pipe[0]``.
The seam index is the low four bits of the output pair counter, so the
first seam pipeline stage equals the vertical tracker's address register bit
for bit, and synthesis merged the two once they were bit-blasted (the
``opt_merge`` passes of the fine stage and after it). The check's own read of
the RTL merges only word-level cells, so it kept both, and one of each pair
was left without a partner. The seam change had added these equal
registers; run second-pass-d had none.

Synthesis (``flow/synth.tcl``) now writes out the fine stage and holds the
registers apart with a ``keep`` attribute during its merge passes, releasing
them afterwards so that constant and unloaded registers still go. The
netlist has 7,728 registers in place of 7,687 and 44,957 cells in place of
45,026. ``signoff run --only rtl`` on the placed database of that netlist
passed in 59 s, before any other change.

The clock items
---------------

A trace of the two slow clock pins and of the earliest port register in
release-a's final database showed one cause for both: the tree builder had
left registers on branch nets, or far from their leaf driver, with no leaf
buffer of their own. ``u_in_port.slot_pixels[51]`` hung on a level-5 net of
the input port's gated tree and reached its clock through 480 um of wire
behind a long-wire buffer (266 ps of slew at typical);
``u_out_port.ready_seen`` hung on a level-3 net 387 um away and arrived
0.57 ns (late arrival, flow timing) before the mean. The output port's other
registers arrived about 0.40 ns before the mean on short branches near the
east edge. The flow now does two things after the tree (plan, Clock
structure):

* a register on a branch net, or more than 150 um from its leaf driver, gets
  a ``sg13g2_buf_4`` beside it: 119 registers on this netlist (the first
  version also took the builder's dummy loads for branches and buffered
  1,633; that was found in the log and corrected before any run);
* each leaf that clocks a register on a port path of ``clk`` more than
  0.15 ns before the mean (slow corner, placement estimate) gets a
  ``sg13g2_buf_2`` in front of its driver, one a round: three rounds and 52
  buffers took the largest lead from 0.309 to 0.138 ns
  (``cts_port_clock.txt``).

Hold: sign-off had read 36 ps less hold than the flow on a scan data pin, so
the timing ECO's hold margin went from 0.05 to 0.09 ns.

Run release-b
-------------

``make signoff THREADS=8`` from a clean clone of commit 3463e29. The flow's
timing after its ECO: setup +0.217 ns, hold +0.059 ns. Sign-off of the
release kit::

    SIGNOFF FAIL diver_dbn (not signed off): 25 passed; failed: rtl, slack, clocks, electrical

rtl, slack and clocks failed only because their pending rows had nothing
left to cover (``nothing fails under the pending row ...: remove the row``):
rtl passed, hold was +0.034 ns at fast, port skew 0.207 ns (of 0.5) and the
worst clock slew 36 ps (of 150). The new failure::

    fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_line_buffers.u_lb2_even.u_macro/B_DOUT[6] 75.54 fF (at most 64), u_line_buffers.u_lb2_odd.u_macro/B_DOUT[27] 65.79 fF (at most 64)

Three SRAM read data pins drove long wires to capture flops placed 184 to
275 um away; global routing had estimated them under the limit. The
kit-update ECO's sign-off of the same run (release-b-eco) ended with 29
checks passed and only the same pending-row failures in rtl and clocks: its
own repair had fixed the three pins on the updated kit.

Two fixes were tried on release-b's routed database, each with the timing
ECO run by hand into a scratch folder, the finish stage, and ``signoff run
--only electrical,slack,clocks``:

* ``repair_design`` on the SRAM output nets alone, with every other net held
  by ``set_dont_touch``, at a 20% capacitance margin: it buffered 2 nets, and
  sign-off still read 66.2 and 65.8 fF on two pins. The resizer judged these
  loads at the fast corner (47 fF), under its target.
* A ``sg13g2_buf_4`` at the pin of each SRAM output net whose load, read from
  the slow corner's extracted parasitics, is over 45 fF (70% of the limit,
  since the stage's rerouting raised neighbouring loads by up to 4 fF): 10
  nets buffered, legalized within 15 um of the pins; electrical, slack and
  clocks passed, with setup +0.110 ns (the buffers cost the read paths about
  0.1 ns) and hold +0.066 ns. This is the stage now (commit cb0ad93).

The flow's ECO stage prints ``nets to route again 0`` in release-a and
release-b, with 153 and 593 cells moved. The line counts only changed nets
that still have wires, so every changed net had lost its wires before that
step; the router routed them, and DRC and LVS pass. The figure is not the
number of rerouted nets, and the stage does not report that number.

Run release-c
-------------

``make signoff THREADS=8`` from a clean clone of commit cb0ad93, with an
empty build folder. Synthesis, placement, the tree and routing gave the same
databases as release-b (the routed DEFs are identical), and the timing ECO
buffered the same 10 SRAM outputs as the trial on release-b's database. The
flow took 59 minutes to GDS (placement 7, tree 2, routing 36, ECO 11),
with a trial ECO and the end of release-b's sign-off sharing the machine.

.. image:: 2026-12-26-release-c-finish.png
   :width: 600

Release kit
~~~~~~~~~~~

::

    SIGNOFF PASS diver_dbn: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup at the slow corner is +0.110 ns (``u_in_port.skid_valid[0]`` to
``u_in_port.in_ready``, the input port's ready path across the block), hold
+0.066 ns at the fast corner (``u_filter.u_vrun.end_delta_window[164]`` to
``u_in_port.slot_pixels[39]``, a scan data pin), port registers within
0.207 ns of the mean clock arrival at slow (``u_out_port.skid_data[7]`` at
2.563 against 2.770), the worst register clock pin slew 36 ps at typical,
and the worst SRAM output load 40.7 fF of 64. The rtl check paired all
7,728 registers, outputs and SRAM inputs. IR drop is 0.19% (VDD), power
127.4 mW at typical on ``workload``, DRC 0 and LVS clean.

The project's own checks passed: scan shift through all 8 chains (1,356
shifts), no unknown control output after reset, the scan enable timing
(+16.36 ns setup at slow, +0.267 ns hold at fast), TopMetal2 empty, the
floorplan and scan targets (58.7% placed utilization) and the bad inputs.

The clock report (``scripts/clock_report.tcl``): skew on ``clk`` 1.700 ns at
slow (arrivals 2.326 to 4.026 ns, mean 2.770) and 0.818 ns at fast. The
vertical state SRAMs are clocked within 0.09 ns before to 0.12 ns after
their capture flops at slow; the line buffer SRAMs' capture flops arrive
0.37 ns before to 0.51 ns after their SRAM.

Kit update
~~~~~~~~~~

``make kit_margin`` timed release-c's routed database with the raised
capacitance on the release kit's Liberty: setup at the slow corner fell
from +0.110 to -0.360 ns on the same ready path, whose long wires take most
of the 12%. The first ECO (setup margin 0.05 ns) ended its repair at
+0.065 ns on its own reading, and the kit timing after it read -0.112 ns
once the changed nets were routed and extracted. Its sign-off was stopped,
and the kit-update half (``make signoff_kit_update THREADS=8``, from an
emptied ECO, kit and hand-off folder) ran again at commit 31451a0 with a
setup margin of 0.3 ns; the release kit's half was not run again, since
nothing that it reads changed. The ECO's timing then went from -0.360 to
+0.105 ns at slow.

The ECO changed 1,586 instances: 887 ``sg13g2_nand2b_1`` and 635
``sg13g2_nor2b_1`` replaced by their drive-2 cells, 14 resized, 13 buffers
for slew, one delay cell for hold and 36 antenna diodes, with 912 start
cells moved (903 of them replaced cells); no banned cell is left. Its
sign-off (run release-c-eco)::

    SIGNOFF FAIL diver_dbn_eco (not signed off): 30 passed; failed: electrical

    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_line_buffers.u_lb3_even.u_macro/A_ADDR[6] 1.069 ns (at most 0.5952), u_line_buffers.u_lb2_even.u_macro/A_ADDR[6] 1.065 ns (at most 0.5952)

Setup +0.105 ns at slow, hold +0.025 ns at fast, port registers within
0.196 ns, clock slew 38 ps, IR drop 0.20%, power 128.6 mW, DRC 0, LVS clean,
rtl, equivalence, gatesim and the hand-off views against their committed
copies pass; frozen passes with 14 cells added, 1,536 resized, 912 moved and
4,210 nets rerouted by sign-off's count. The two address pins share one
913 um net. In the start database a ``sg13g2_buf_8`` drove it; the ECO's
``repair_design`` split it with a ``sg13g2_buf_2`` (``wire29108``) beside
that driver, reading the new net as short (EST-0027), and the weak buffer
then drove the whole wire. The own checks passed on the ECO database (scan
shift, reset X, TopMetal2, instance report).

A first change left only ``repair_design``'s long-wire repair out
(``-max_wire_length`` beyond any net of the block). Run by hand on
release-c's database into a scratch folder at 4 threads, with the kit
update of run release-c (trial eco-kit-c1), it gave the same ``sg13g2_buf_2``: sign-off's
electrical, slack and clocks on that database read the same 1.069 ns on the
two pins, and setup +0.105 and hold +0.025 ns. ``repair_design`` had been
mending slew there on a wire-load estimate for the new net (EST-0027), not
splitting a long wire. The ECO now leaves ``repair_design`` out (commit
afda036) and keeps its own buffers at the pins of each net over a slew or
capacitance limit, which mended the 12 nets over a limit at the start in
both runs. A trial of that stage on release-c's database, run the same way
(trial eco-kit-c2), added 12 ``sg13g2_buf_4`` for slew and 32 antenna
diodes, and sign-off's electrical and slack passed on it: setup +0.251 ns at
slow, hold +0.027 ns at fast, 0 slew or capacitance misses. Only those two
checks were run on it. The kit-update half of ``make signoff`` has not been
run with that change, so there is no ECO sign-off of it yet.

Figures
-------

Sign-off figures, except where a row says otherwise.

=====================================  ===============  =================  =================
figure                                 release-a        release-c          release-c-eco
=====================================  ===============  =================  =================
setup, slow (ns)                       +0.117           +0.110             +0.105
hold, fast (ns)                        -0.0006          +0.066             +0.025
port registers from the mean (ns)      0.679            0.207              0.196
worst register clock slew (ps)         266              36                 38
skew on ``clk``, slow / fast (ns)      1.83 / 0.83      1.70 / 0.82        1.79 (sign-off's)
  (project's clock report)
mean clock arrival, slow (ns)          2.91             2.77               2.82
hold buffers (tree, route, ECO)        1,041, 8, 4      221, 5, 314        1 more
  (flow logs)
registers                              7,687            7,728              7,728
logic cells synthesized                45,016           44,922             44,922
placed instances                       58,259           58,514             58,564
utilization at placement               58.7%            58.7%              58.7%
power at typical (mW)                  127.0            127.4              128.6
IR drop (% of VDD)                     0.27             0.19               0.20
DRC / LVS                              clean            clean              clean
sign-off verdict                       FAIL             PASS               FAIL (electrical)
=====================================  ===============  =================  =================

``signoff run --release signoff/diver_dbn.toml`` ran in run release-c's
checkout at commit 31451a0, after the release kit's sign-off had written its
figures to ``runs/signoff.csv`` and while the kit-update half still ran; the
commit that records those figures changes nothing else that it reads. It
ended::

    SIGNOFF PASS diver_dbn: 30 passed; not applicable: frozen, rebuilt, levels, faults

Not run: ``signoff run --release`` on the ECO configuration, whose sign-off
fails.
