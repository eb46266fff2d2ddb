Run release-l: a tree-stage rule for leaves hung far from their branch, and a clock net that routing detoured
=============================================================================================================

Release 1.4 (run release-k) stands. Run release-l tried a rule in the tree
stage for the two registers that set a third of the skew on ``clk``; both
of its sign-offs failed the port register skew, and the rule was reverted
(commit 6166a45). This record gives what the run showed.

The rule
--------

The clock report's list of the latest registers (record
``2026-12-28-release-k.rst``, The registers that set the skew) showed
``u_in_port.skid_settings[10]`` and ``[28]`` alone on leaf
``clknet_leaf_32_clk_regs`` of the ungated tree, 1.9 mm from its branch
buffer behind five long-wire repeaters, 0.891 ns after the mean at the slow
corner. Commit dbfdf66 added a step after the tree builder: a register leaf
more than 800 um (twice the clock wire limit) from its branch buffer moves
to the nearest branch net of the same tree that drives other leaves and has
room under the fanout limit; otherwise it stays and the log names it.

On release-k's placement in a work folder (THREADS=12) the tree stage
logged::

    clkbuf_leaf_68_clk_regs: 1300 um from clknet_4_2_1_clk_regs, no nearer branch of clk has room
    clkbuf_leaf_32_clk_regs: 1913 um from clknet_4_7_1_clk_regs, moved to clknet_4_12_1_clk_regs 71 um away
    2 leaves over 800 um from their branch, 1 moved

Leaf 68 carries the core reset synchroniser on the south edge, where the
ungated tree has no other leaf. The clock balance then targeted 3.606 ns
(release-k: 3.771 ns) and added 46 buffers (62), and the stage ended at
-0.016 ns setup and +0.050 ns hold (release-k: -0.016 and +0.047).

Run release-l
-------------

``make signoff THREADS=12`` in a clean clone of dbfdf66 with an empty build
folder, started at 16:26. The netlist and the placement DEF are byte for
byte release-k's, and the tree stage's DEF equals the work folder's. Stage
times: synthesis 85 s, placement 485 s, tree 473 s, routing 2,083 s,
timing ECO 1,075 s, finish 95 s.

=======================================  ================  ================
figure (release kit)                     release-k         release-l
=======================================  ================  ================
routed, setup / hold (ns, flow)          -0.277 / -0.137   +0.121 / -0.139
timing ECO's balance buffers             12                15
timing ECO, setup / hold (ns, flow)      +0.329 / +0.101   +0.436 / +0.080
hold buffers (tree, route, ECO)          728, 164, 775     669, 174, 834
skew on ``clk``, slow / typ / fast (ns)  1.020 / 0.677 /   0.692 / 0.528 /
                                         0.480             0.418
mean arrival on ``clk``, slow (ns)       3.413             3.343
``make kit_margin``, raised rules (ns)   +0.131            +0.149
kit-update ECO, setup (ns)               +0.086            +0.055
=======================================  ================  ================

The clock report (``scripts/clock_report.tcl``) on release-l's final
database, slow corner::

    corner clock    side  rank arrival  - mean  pin, net
    slow   clk      late     1   3.855  +0.512  u_in_port.skid_word[122]$_DFF_P_/CLK  clknet_leaf_30_clk_regs
    slow   clk      late     2   3.855  +0.511  u_in_port.skid_word[53]$_DFF_P_/CLK  clknet_leaf_31_clk_regs
    slow   clk      late     3   3.855  +0.511  u_in_port.input_word[61]$_DFF_P_/CLK  clknet_leaf_30_clk_regs
    slow   clk      early    1   3.163  -0.181  u_in_port.skid_word[15]$_DFF_P_/CLK  clknet_leaf_16_clk_regs

The skid_settings registers are no longer at the end. The latest are now
input port registers on leaves 30 and 31 of the same ungated tree, which
sit on port paths, and sign-off failed on them.

Verdicts
--------

The release kit's sign-off::

    FAIL  clocks       15 of 16 items passed, 803 s
            fail port_skew/func/slow_1p08V_125C/clk: 0.51132 ns (at most 0.5), u_in_port.input_word[61]$_DFF_P_/CLK at 3.855, mean 3.343; 6 of 215 port registers over
    SIGNOFF FAIL diver_dbn (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

The kit-update ECO's sign-off failed the same check::

    FAIL  clocks       15 of 16 items passed, 376 s
            fail port_skew/func/slow_1p08V_125C/clk: 0.52959 ns (at most 0.5), u_in_port.input_word[61]$_DFF_P_/CLK at 3.935, mean 3.405; 6 of 215 port registers over
    SIGNOFF FAIL diver_dbn_eco (not signed off): 29 passed; failed: clocks; not applicable: lock, levels, faults, record

Every other check of both sign-offs passed, setup and hold (``slack``) and
DRC among them, and ``make signoff`` listed only the two sign-offs as
failed (``failed: signoff signoff_eco``): the project's own checks passed
on both databases, ``make kit_margin`` included. Skew on ``clk`` on the
kit-update ECO database is 0.727 ns at the slow corner (release-k: 1.073).
The run's generated files were not committed, and ``make release`` was not
run.

Why leaves 30 and 31 came late
------------------------------

Leaves 30 and 31 (in the west strip at x 30 um, y 866 and 885 um), leaves
0 and 69 and the outlier buffer ``clock_stray_59_buffer`` are the loads of
one net behind a long-wire repeater of ``clkbuf_4_6_1_clk_regs``. The
loads, the repeater (at 268, 767 um) and the branch buffer stand where
they stood in release-k. In release-k that net's route lay within x 36 to
269 um and y 735 to 887 um, 421 um of wire. In release-l the same net
(``net32299``) is routed over 2,664 um, of which 1,266 um on Metal5, with a
bounding box reaching x 807 um and y 1,311 um, although its six pins lie
within x 30 to 268 um and y 733 to 885 um. The route guide that the finish
carries (``6_eco.guide``) has the same loop, on Metal5 from x 439 to 806 um
at y 842 um and from x 72 to 662 um at y 1,310 um. The detour put the two
leaves about 0.33 ns later than in release-k, while the mean fell by
0.07 ns. The routing stage's DEF already has that route, and the timing
ECO kept it. A probe of the clock pins of both final databases in a work
folder gave these wire lengths and arrivals. What made the router take
the detour (the changed tree moved other clock and signal routes in the
channels and the west strip) was not traced.

What this leaves open
---------------------

* The far-leaf rule takes 0.33 ns off the skew where the router routes the
  branch nets as before, but it was not signed off, and the flow does not
  check routed clock nets for detours. A rule for long routed clock nets,
  or clock nets routed ahead of the rest, would be needed with it.
* ``port_clock.tcl`` brings early port-register leaves towards the mean
  after the tree; nothing in the flow handles a late one once routed.
