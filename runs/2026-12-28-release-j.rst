Release 1.3: a frame's settings from its first transfer, the clock trees balanced on the routed wires, and run release-j
========================================================================================================================

Release 1.2 applied a set that the core received while a frame's first
transfer waited in the input queue (a stall at the frame start, the flush
behind a short vertical blanking, the drain after an early start of frame)
to that frame. The input port now carries the set that was in force when
each transfer was accepted, and a frame takes the one that its first
transfer carries. This record gives the RTL form chosen for area, the
clock tree faults that the new layout showed, and the runs from the first
trial to run release-j, which signed off both kits.

The settings at a frame start
-----------------------------

The bench's new ``handover`` test plays the three cases with set A
(``THRESHOLD`` 7, ``BYPASS`` 0, ``SEAM_RIGHT`` 0) in force when a frame's
first transfer is accepted and set B (``THRESHOLD`` 3, ``BYPASS`` 1,
``SEAM_RIGHT`` 1) received after it, and checks each frame against the
model at set A and the frame after at set B. On release 1.2's input port
all three fail::

    ERROR at 38839.2 ns: stall at the frame start: output frame 0 ran at set B (BYPASS 1, SEAM_RIGHT 1, THRESHOLD 3), not at set A (BYPASS 0, SEAM_RIGHT 0, THRESHOLD 7)
    ERROR at 161527.1 ns: short blanking: output frame 3 ran at set B (BYPASS 1, SEAM_RIGHT 1, THRESHOLD 3), not at set A (BYPASS 0, SEAM_RIGHT 0, THRESHOLD 7)
    ERROR at 292939.2 ns: early start of frame: output frame 6 ran at set B (BYPASS 1, SEAM_RIGHT 1, THRESHOLD 3), not at set A (BYPASS 0, SEAM_RIGHT 0, THRESHOLD 7)

With the mend the bench passes 16 of 16 items. The restarts test's
core-reset case expected the new set for a frame whose first transfer is
accepted at the fifth edge after ``rst_n`` rises, the edge at which the
core receives the set. By the rule that frame runs at the reset values, and
the test now expects that and checks one more offset.

The first form widened the queue words by the 18 bits of the set. The
flow's synthesis of the flattened design mapped it to 51,077 logic cells
and a starting utilization of 54.4%, outside the specification's 53%
within one point (release 1.2: 47,049 and 53.5%). The added logic is 54
registers and their multiplexers; the rest is the mapping's sensitivity
that the README lists. Each form ran through synthesis and the floorplan
stage in a work folder:

=====================================================  ===========  =========  =====
form                                                   logic cells  registers  start
=====================================================  ===========  =========  =====
release 1.2                                            47,049       7,648      53.5%
settings in the queue words (run trial-j-wide)         51,077       7,702      54.4%
settings in registers of their own                     48,612       7,702      53.9%
as above, with the core reset (committed)              48,448       7,702      53.8%
release 1.2, hierarchy kept through mapping            56,833       7,720      -
settings in the queue words, hierarchy kept            58,511       7,774      -
=====================================================  ===========  =========  =====

Keeping the hierarchy (``read_slang --keep-hierarchy`` and the flattening
after mapping) would have made the count less sensitive to small changes,
but it costs about 10,000 cells and keeps constant registers at module
boundaries, so the flow still maps the flattened design.

Run trial-j
-----------

``make signoff THREADS=12`` from a clean clone of commit e431263. Setup at
the slow corner was -0.226 ns after placement, -0.057 ns after the tree and
-0.291 ns once routed, and the timing ECO could not repair it. Sign-off of
the release kit failed only ``slack`` (28 passed)::

    SIGNOFF FAIL diver_dbn (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

The worst path (-0.296 ns) was the read data of line buffer 3's odd SRAM
into ``u_line_buffers.capture_buffers[224]``. The SRAM hangs on the tree
of the line buffers' gate copy in channel B and was clocked at 3.47 ns;
that capture flop stands near channel A and was clocked at 2.73 ns. The
clock report on the routed database gave a skew of 1.36 ns on ``clk`` at
the slow corner (release 1.2: 0.63 ns). Per tree, on the extracted wires at
the slow corner with the flow's derates:

================================================  =========  =====================  ==============
tree                                              registers  global routes, tree    extracted,
                                                             stage's last round     routed
================================================  =========  =====================  ==============
``u_line_buffers.u_clock_gate.u_cell_channel_A``  749        3.718                  3.001
``u_filter.u_window_gate.u_cell_channel_A``       172        3.730                  3.081
``u_line_buffers.u_clock_gate.u_cell_channel_B``  281        3.770                  3.462
``u_filter.u_pipe_gate.u_cell``                   3,203      3.825                  3.595
``clk`` (ungated)                                 434        3.752                  3.467
================================================  =========  =====================  ==============

The tree stage had balanced all thirteen trees to within 0.12 ns on its
own global routes; routed and extracted, the two channel A trees came out
about 0.5 ns before the rest. A global route of the tree stage's final
database in a separate session already read them 0.4 ns early, so the
estimate inside the balance rounds is the weak point; its cause was not
found.

The kit-update half of this run was stopped once the release kit had
failed.

Two changes followed (commit 5cb692c):

* The timing ECO balances the trees once more on its extracted parasitics,
  before its repair, in the same way as the tree stage: each tree more than
  0.06 ns before the latest mean gets a buffer at its root, one a round. On
  run trial-j's routed database (work folder, 6 threads) this added 21
  buffers in five rounds, brought the means to 3.58 to 3.67 ns, and the
  stage ended at +0.037 ns setup and +0.080 ns hold. The same SRAM path
  was still the worst: it shares only the clock root with that capture
  flop, and the derates on both branches cost it about 0.35 ns.
* Each SRAM's clock buffer hangs two more tree levels up, so that the SRAM
  clocks ahead of its capture flops. Its read path binds (6.99 ns from
  clock to output at the slow corner), while its address and data inputs
  have about 5 ns to spare.

Run trial-k
-----------

The flow of commit 5cb692c in a clone at 12 threads. Synthesis and
placement gave trial-j's netlist and placement again. After the tree the
SRAMs stood 0.26 to 0.43 ns ahead of their capture flops' mean (tree
stage's estimate) and setup was -0.016 ns. Routed, setup was -0.277 ns on
the input port's data paths, which the routing stage's hold repair had
given three delay cells each before the SDC was read with the extracted
wires. The timing ECO balanced the trees with 12 buffers (means 3.55 to
3.67 ns), and with the SDC read after the parasitics the port budgets
moved and the input paths were repaired. At the ECO's setup margin of
0.05 ns the stage ended at +0.132 ns setup and +0.101 ns hold; the worst
path was the same SRAM read path behind a ``sg13g2_buf_4`` of 0.43 ns, and
the next ones +0.31 ns. That is below release 1.2's kit update loss of
0.262 ns, so the ECO now repairs setup to 0.30 ns (commit 92ab815).

Run eco40, begun on trial-k's routed database once run release-j's
sign-offs had started (work folder, 12 threads, setup margin 0.40 ns),
ended at +0.329 ns on the same SRAM read path, which the repair could not
raise further. Its ``u_in_port.line_timer[0]`` to ``u_cfg_cdc.report``
paths came out above +0.40 ns, which would leave about +0.05 ns after the
kit update's loss on them (below). It was stopped after the ECO stage, and
release 1.3 keeps 0.30 ns.

Run release-j
-------------

Trial-k's clone was brought to commit 92ab815. Its stage checksums showed
that only the timing ECO's inputs had changed (the setup margin), so
``make finish THREADS=12`` ran the timing ECO and the finish stage again,
and then ``make signoff_release_kit`` and ``make signoff_kit_update`` ran
side by side, as ``make signoff`` runs them after the flow. Synthesis,
placement, the tree and routing are trial-k's; the run is therefore not a
single clean ``make signoff`` of one commit, which is how releases 1.0 to
1.2 were made. The stages that ran at 5cb692c have the same inputs at
92ab815 by their checksums.

The timing ECO balanced the trees with 12 buffers (means 3.55 to 3.67 ns
at the slow corner), added 775 hold buffers and ended at +0.315 ns setup
and +0.101 ns hold, which sign-off read too. ``make kit_margin`` gave::

    mode   corner check     installed       raised   change  failing  worst path
    func   slow  setup         0.315       -0.034   -0.349        4  u_in_port.line_timer[0]$_DFFE_PN0P_/Q -> u_cfg_cdc.report[0]$_DFFE_PP_/D
    func   fast  hold          0.101        0.103   +0.002        0  u_filter.u_vrun.end_delta_window[116]$_DFF_P_/Q -> u_filter.u_vrun.end_delta_window[146]$_DFF_P_/D

so the release kit's margin does not cover the kit update's loss on this
path (release 1.2: a loss of 0.262 ns leaving +0.127 ns). The kit-update
ECO's sizing took it from -0.041 ns (with the banned cells swapped) to
+0.234 ns by its own timing, and the ECO ended at +0.167 ns setup (a ramp
path) and +0.122 ns hold.

The verdicts::

    SIGNOFF PASS diver_dbn: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS diver_dbn_eco: 31 passed; not applicable: levels, faults, record

The project's own checks passed on both databases: scan shift, reset X,
TopMetal2, the clock report and the scan enable timing on each, and on the
release kit's the floorplan check (starting 53.8%) and the bad inputs of
each check, the new one for the endpoint count included. The generated
files were committed as written (commit c9cf53d), and ``make release``
(``signoff run --release`` on both configurations) ran in the run's clone
at that commit with a clean checkout and ended::

    SIGNOFF PASS diver_dbn: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS diver_dbn_eco: 32 passed; not applicable: levels, faults

=======================================  ================  ================  ================  ================
figure                                   release 1.2       release 1.2       release-j         release-j
                                         release kit       updated kit       release kit       updated kit
=======================================  ================  ================  ================  ================
setup, slow corner (ns)                  +0.389            +0.239            +0.315            +0.167
hold, fast corner (ns)                   +0.130            +0.122            +0.101            +0.122
kit update loss before the ECO (ns)      0.262             -                 0.349             -
port registers from the mean (ns)        0.273             0.327             0.115             0.120
clock skew, slow (clock report, ns)      0.633             0.73              1.020             1.07
worst slew (ns of 0.5952)                0.5196            0.5320            0.5231            0.5059
worst SRAM output load (fF of 64)        46.3              51.6              43.1              47.9
logic cells, placed cells                47,049, 62,696    62,707            48,448, 65,179    65,204
utilization start, final                 53.5%, 58.3%      -                 53.8%, 58.8%      -
hold buffers (flow)                      1,643             -                 1,667             -
IR drop                                  0.10%             0.11%             0.13%             0.14%
power (mW, typical, workload)            126.9             128.1             127.1             128.2
=======================================  ================  ================  ================  ================

Worst paths by sign-off in func mode, release kit:

* Slow, setup: ``u_in_port.line_timer[0]`` to ``u_cfg_cdc.report[0]``
  (+0.315).
* Slow, hold: ``u_filter.u_vrun.state_write[26]`` to the SRAM ``u_vs_even``
  (+0.326).
* Fast, setup: ``in_data[59]`` to ``u_in_port.input_word[59]`` (+1.766).
* Fast, hold: ``u_filter.u_vrun.end_delta_window[116]`` to
  ``end_delta_window[146]`` (+0.101).

The project's clock report on the release kit's final database gives a
skew on ``clk`` of 1.020, 0.677 and 0.480 ns at the slow, typical and fast
corners, with mean arrivals of 3.41, 2.17 and 1.49 ns; the latest register
arrives 0.89 ns after the mean at the slow corner. The SRAMs now clock
ahead of their capture flops: at the slow corner the capture flops arrive
-0.08 to +0.74 ns after their SRAM (line buffer 2's even SRAM has the
widest spread). Scan enable timing on the release kit's database::

    slow   setup     16.813    7714  u_apb_regs.committed_height[11]$_DFFE_PN1P_/SCE
    slow   hold       1.016    7620  u_core_reset_sync.second_stage$_DFF_PN0_/SCE
    fast   setup     20.859    7714  u_apb_regs.committed_height[3]$_DFFE_PN0P_/SCE
    fast   hold       0.300    7620  u_core_reset_sync.second_stage$_DFF_PN0_/SCE

and on the kit-update ECO database, with the updated kit's Liberty and its
own parasitics::

    slow   setup     16.619    7714  u_cfg_cdc.transfer_height[3]$_DFFE_PP_/SCE
    slow   hold       1.056    7620  u_core_reset_sync.second_stage$_DFF_PN0_/SCE
    fast   setup     20.798    7714  u_cfg_cdc.transfer_height[3]$_DFFE_PP_/SCE
    fast   hold       0.309    7620  u_core_reset_sync.second_stage$_DFF_PN0_/SCE

The layouts after the finish stage and after the kit-update ECO:

.. image:: 2026-12-28-release-j-finish.png
   :width: 600

.. image:: 2026-12-28-release-j-eco-finish.png
   :width: 600

What is still open after run release-j
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The release kit's setup margin does not cover the kit update's loss on
  the ``line_timer`` to ``report`` paths (above); the kit-update ECO mends
  them.
* Skew on ``clk`` rose to 1.02 ns at the slow corner. The trees' means are
  within 0.12 ns after the ECO's balance, so the spread is inside the
  trees; it was not traced further. Hold buffers stay at about 1,670.
* The tree stage's global-route estimate puts the channel A trees about
  0.4 ns later than a fresh global route of the same database does; the
  cause was not found, and the ECO's balance on the extracted wires stands
  in for it.
* The run was not one clean ``make signoff`` (above).
* The ``handover`` test plays each case at one timing, and its input
  monitor keeps a four-row frame by a rule that a frame cut at exactly four
  rows could defeat (the comparison with the model is not affected).
* The bad input for the endpoint count exercises the singular message only.
