Release 1.4: a setup margin that covers the kit update, run release-k, and the tree stage's wire estimate
=========================================================================================================

Release 1.3's timing ECO repaired setup to 0.30 ns, and the raised wire
capacitance of the kit update took 0.349 ns from the path
``u_in_port.line_timer[0]`` to ``u_cfg_cdc.report[0]``, so that path read
-0.034 ns on the release kit's database with the raised rules alone. Its
sign-off run was also pieced together from two commits. Release 1.4 keeps
the RTL and repairs setup to 0.40 ns, makes ``make kit_margin`` a check
that fails, and was built by one ``make signoff`` of one commit. This
record also gives the cause of the tree stage's misjudged channel A trees
and a trial of the mend (run trial-l), which is not in the release.

The margin and its check
------------------------

Run eco40 (record of release 1.3) had already shown that a margin of
0.40 ns on release 1.3's routed database lifts the ``line_timer`` paths
above +0.40 ns, while the worst SRAM read path stays at +0.329 ns. The
timing ECO now repairs to 0.40 ns (commit 600bf57). In the same commit,
``make kit_margin`` fails when an endpoint fails in either mode with the
raised rules. Run on release 1.3's final database (run release-j) it fails
as it should::

    kit margin not met in func mode with the raised rules: slow setup (4 endpoints, worst -0.034 ns)
    kit_margin failed: func/raised

and on eco40's final database it passes with the raised worst at
+0.131 ns.

The bad input of the placement checks' endpoint count now has three flops
and runs with one, two and no inputs left without an input delay, so
OpenROAD's plural message ("There are 2 unconstrained endpoints.") is
read as well (commit c3d0912). With the count expression set back to the
plural form only, the case reports ``NOT REJECTED`` (one free input read
as 0).

Run release-k
-------------

``make signoff THREADS=12`` in a clean clone of 600bf57 with an empty
build folder. The netlist and the DEF files of placement, the tree stage
and routing are byte for byte release 1.3's (run trial-k's, same
checksums); routed setup was -0.277 ns and hold -0.137 ns before the
timing ECO. The timing ECO
took 790 s, balanced the trees with 12 buffers, added 775 hold buffers
and ended at +0.329 ns setup and +0.101 ns hold, as eco40 had.

``make kit_margin``::

    mode   corner check     installed       raised   change  failing  worst path
    func   slow  setup         0.329        0.131   -0.198        0  u_filter.u_ramp_v.offset[83]$_DFF_P_/Q -> u_filter.u_ramp_seam.offset[89]$_DFF_P_/D
    func   fast  hold          0.101        0.103   +0.002        0  u_filter.u_vrun.end_delta_window[116]$_DFF_P_/Q -> u_filter.u_vrun.end_delta_window[146]$_DFF_P_/D
    shift  slow  setup         4.865        4.714   -0.151        0  rst_n -> u_cfg_cdc.alive_count[3]$_DFFE_PN0N_/RESET_B

A session on the same parasitics (work folder) gave the ``line_timer``
path +0.513 ns with the kit's rules and +0.181 ns with the raised ones,
and the worst SRAM read path (``u_lb3_odd`` to
``capture_buffers[224]``) +0.329 and +0.275 ns.

With the banned cells swapped as well, setup before the kit-update ECO was
+0.121 ns. The ECO replaced 1,555 cells, sized 28, added 13 buffers for
slew, one for hold and 11 diodes (1,608 instances changed, 944 moved,
3,972 nets rerouted), and ended at +0.086 ns on
``u_in_port.line_period[1]`` to ``u_cfg_cdc.report[0]`` and +0.120 ns hold.
Release 1.3's kit-update ECO ended at +0.167 ns. Before this ECO the
``line_period`` path read +0.248 ns (banned cells swapped, raised rules,
the signed-off wires). No cell on it changed, and only one of its nets
(``_23731_``) has a replaced cell as a side load, yet the ECO's detailed
routing rerouted its other nets too: the net from
``wire34053`` to ``wire30752`` went from 0.240 to 0.263 pF with a new
route of jogs on Metal4 and Metal5. The path's arrival grew by 0.167 ns in
steps of 0.01 to 0.07 ns, the largest on that net. The ECO stage counts
3,972 nets whose wires it removed, sign-off counts 4,493 rerouted nets, and
a comparison of the two DEF files finds 4,507 nets with changed wires, 623
of them outside the stage's list. Why the router moved nets that the ECO
did not touch was not traced.

The verdicts::

    SIGNOFF PASS diver_dbn: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS diver_dbn_eco: 31 passed; not applicable: levels, faults, record

The own checks passed on both databases (scan shift, reset X, TopMetal2,
clock report, scan enable timing), and on the release kit's the floorplan
check and every bad input. The generated files were committed as written
(commit ca76cce), and ``make release`` in the run's clone at that commit
ended::

    SIGNOFF PASS diver_dbn: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS diver_dbn_eco: 32 passed; not applicable: levels, faults

=======================================  ================  ================  ================  ================
figure                                   release 1.3       release 1.3       release-k         release-k
                                         release kit       updated kit       release kit       updated kit
=======================================  ================  ================  ================  ================
setup, slow corner (ns)                  +0.315            +0.167            +0.329            +0.086
hold, fast corner (ns)                   +0.101            +0.122            +0.101            +0.120
worst setup, raised rules only (ns)      -0.034            -                 +0.131            -
port registers from the mean (ns)        0.115             0.120             0.115             0.121
clock skew, slow (clock report, ns)      1.020             1.07              1.020             1.073
worst slew (ns of 0.5952)                0.5231            0.5059            0.5231            0.5059
worst SRAM output load (fF of 64)        43.1              47.9              43.1              47.9
placed cells                             65,179            65,204            65,179            65,204
hold buffers (flow)                      1,667             -                 1,667             -
IR drop                                  0.13%             0.14%             0.13%             0.14%
power (mW, typical, workload)            127.1             128.2             127.1             128.2
=======================================  ================  ================  ================  ================

Scan enable timing, release kit's database, then the kit-update ECO
database with the updated kit's Liberty and its own parasitics::

    slow   setup     16.813    7714  u_apb_regs.committed_height[11]$_DFFE_PN1P_/SCE
    slow   hold       1.016    7620  u_core_reset_sync.second_stage$_DFF_PN0_/SCE
    fast   setup     20.859    7714  u_apb_regs.committed_height[3]$_DFFE_PN0P_/SCE
    fast   hold       0.300    7620  u_core_reset_sync.second_stage$_DFF_PN0_/SCE

    slow   setup     16.617    7714  u_cfg_cdc.transfer_height[3]$_DFFE_PP_/SCE
    slow   hold       1.057    7620  u_core_reset_sync.second_stage$_DFF_PN0_/SCE
    fast   setup     20.797    7714  u_cfg_cdc.transfer_height[3]$_DFFE_PP_/SCE
    fast   hold       0.309    7620  u_core_reset_sync.second_stage$_DFF_PN0_/SCE

The layouts after the finish stage and after the kit-update ECO:

.. image:: 2026-12-28-release-k-finish.png
   :width: 600

.. image:: 2026-12-28-release-k-eco-finish.png
   :width: 600

The tree stage's estimate of the channel A trees
------------------------------------------------

The tree stage balances the trees on a global route with
``estimate_parasitics -global_routing``, which takes each layer's
resistance from the platform's ``setRC.tcl``. A study in a work folder on
run trial-k's databases (the same as release-k's up to routing) fitted the
resistance of 998 routed clock nets against their extraction:

=========  ==============  ==========
layer      platform        extracted
=========  ==============  ==========
Metal2     2.535 ohm/um    0.44 ohm/um
Metal3     1.543 ohm/um    0.44 ohm/um
Metal4     0.631 ohm/um    0.44 ohm/um
Metal5     0.684 ohm/um    0.44 ohm/um
via        2 ohm           20 ohm
=========  ==============  ==========

The extracted figures are those of the kit's extraction rules and the
LEF's cut resistance. Summed over the clock nets the two agree (300 and
305 kohm), but the estimate puts its resistance along the wire, where it
sees the whole load, and it depends on the layers that the global route
chooses. The channel A gates sit about 550 um north of their nearest
leaves and are fed by the two longest clock nets, which the balance's
global route put on Metal2 and Metal3. The one into the window gate's
channel A copy (1,693 um once routed) read 3,389 ohm and 0.624 ns of wire
delay at the slow corner, against 1,105 ohm and 0.254 ns extracted. With
the slew that it passes on, that net explains about 0.37 ns of that tree's
0.57 ns. The line buffers' channel A tree reads 0.37 ns late, 0.14 ns of
it from its own feeding net and buffer and about 0.11 ns from the root net
that every tree shares. The capacitance error is smaller, 0.1 to 0.2 ns
and common to every tree. A replay of the balance with the extraction's
resistance and the routed clock nets' capacitance per micron put every
tree within 0.1 ns of its extracted mean.

Run trial-l took release-k's placement (copied with its checksums) and ran
the tree stage with those values set for the balance only (resistance
0.44 ohm/um on Metal2 to Metal5 and 20 ohm a via, capacitance 1.23, 1.55,
1.40 and 1.82 fF per 10 um on Metal2 to Metal5 at nominal), then routing
and the timing ECO, at 12 threads on three to seven cores. The balance
aimed at 3.23 ns where release-k's aimed at 3.77 ns.

=======================================  ================  ================
figure (flow, slow corner)               release-k         trial-l
=======================================  ================  ================
tree stage, setup / hold (ns)            -0.016 / +0.047   -0.016 / +0.047
routed, setup / hold (ns)                -0.277 / -0.137   -0.061 / -0.128
timing ECO's balance buffers             12                9
timing ECO, setup / hold (ns)            +0.329 / +0.101   +0.337 / +0.122
hold buffers (tree, route, ECO)          728, 164, 775     653, 202, 731
mean clock arrival (ns)                  3.41              3.04
skew on ``clk`` (clock report, ns)       1.020             0.992
=======================================  ================  ================

The estimate now lands the trees close to their routed means, the
insertion delay falls by 0.37 ns and routing starts from far less setup
loss, but the skew is inside the trees and stays at about 1 ns. Run
trial-l was not signed off, and the change is not in the flow: the
capacitance figures were fitted on one layout, and the change would need a
new sign-off run.

The registers that set the skew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the release, ``scripts/clock_report.tcl`` gained a list of the five
latest and earliest registers of each clock. It was run on this run's
final database (release kit, extracted, ``constraints/diver_dbn_func.sdc``)
from the run's build folder; its summary and SRAM rows are the same as the
run's own clock report. The slow corner of ``clk``::

    corner clock    side  rank arrival  - mean  pin, net
    slow   clk      late     1   4.304  +0.891  u_in_port.skid_settings[28]$_DFF_PN0_/CLK  clknet_leaf_32_clk_regs
    slow   clk      late     2   4.304  +0.891  u_in_port.skid_settings[10]$_DFF_PN0_/CLK  clknet_leaf_32_clk_regs
    slow   clk      late     3   3.977  +0.564  u_line_buffers.capture_buffers[123]$_DFF_P_/CLK  clock_stray_103
    slow   clk      late     4   3.937  +0.524  u_line_buffers.capture_buffers[125]$_DFF_P_/CLK  clknet_leaf_8_u_line_buffers.u_clock_gate.u_cell_channel_B_clk
    slow   clk      late     5   3.937  +0.524  u_line_buffers.capture_buffers[124]$_DFF_P_/CLK  clknet_leaf_8_u_line_buffers.u_clock_gate.u_cell_channel_B_clk
    slow   clk      early    1   3.285  -0.128  u_in_port.skid_word[15]$_DFF_P_/CLK  clknet_leaf_16_clk_regs
    slow   clk      early    2   3.285  -0.128  u_in_port.skid_word[77]$_DFF_P_/CLK  clknet_leaf_16_clk_regs

The two latest registers are the only ones on their leaf. The DEF places
them with the other 34 ``skid_settings`` registers in a 90 by 102 um area
of the logic region's north-east (x 1,815 to 1,906 um, y 1,319 to
1,421 um), and a probe of the clock pins on the same database (work
folder) finds those on leaves 39 to 44 of the same tree, within 0.1 ns of
the mean. Leaf 32's buffer stands beside its registers,
but the branch buffer above it, ``clkbuf_4_7_1_clk_regs``, stands at
(587, 658) um, and the tree reaches the leaf through five long-wire
repeaters (``max_length32304``, ``wire32303`` to ``wire32300``). These two
registers set 0.33 ns of the 1.020 ns: the next latest arrives at
3.977 ns, which against the earliest at 3.285 ns would give 0.692 ns. The
tree stage's rule for outlying registers looks only at the distance from
a register to its leaf buffer, so it does not see this leaf.

What is still open after run release-k
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Skew on ``clk`` is 1.02 ns at the slow corner against the aim of 0.4 ns,
  0.33 ns of it from two registers on a leaf hung far from its branch
  (above); the mend of the tree stage's estimate (run trial-l) leaves it at
  0.99 ns.
* The kit-update ECO ends 0.035 ns below the setup it started from,
  because its detailed routing reroutes nets that it did not touch (above);
  why the router moves them was not traced.
* The ``handover`` test plays each case at one timing, and its input
  monitor keeps a four-row frame by a rule that a frame cut at exactly four
  rows could defeat (the comparison with the model is not affected).
