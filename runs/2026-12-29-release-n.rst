Run release-n: SRAM rows apart and a diode at every SRAM gate
==============================================================

Release 1.5's GDS broke two kinds of kit rule that its sign-off does not
see. Line buffers 1 and 2 stood back to back with their outlines touching,
and the SRAMs' own NWell and Metal2, which reach their north edges, broke
NW.b (0.62 um) and M2.b (0.21 um) along the seam at y = 1074.05 um.
Sign-off's DRC reads the kit's SRAMs as black boxes, so shapes of two
SRAMs against each other are outside it. And five nets into SRAM address
pins had antenna ratios of 240 to 279 against 200 on Metal2 and Metal4,
counted on the GDS with the SRAMs' metal and gates and with a driver or
diode protecting a gate only from the metal that joins it. The router's
and sign-off's antenna checks read the SRAM pins from the LEF.

This run is the first of the flow with the fixes (commit db540a9; the
layout checks came in 83e8e67 and e0108d7, and a53f050 fixed a path in
the antenna check during the run).

The fixes
---------

* The floorplan leaves ``macro_stack_gap`` = 2 um between line buffers 1
  and 2, inside both 4 um halos, so no cell row lies in it. Channels A and
  B give 1 um each: 219.43 and 218.71 um (release 1.5: 220.43 and
  219.71). The starting utilization stays 53.8%.
* ``flow/macro_diodes.tcl`` gives every SRAM input, and every cell input
  that an SRAM output drives, an ``sg13g2_antennanp`` of its own on its
  net, placed beside the pin before legalisation: 3,424 pins (3,120 SRAM
  inputs and 304 cell inputs). The routing stage adds them after timing
  repair and before the incremental global route ends; legalisation took
  one diode out of 40 um of its pin, and a second pass gave that pin
  another. The timing ECO added 20 and the kit-update ECO 8 for pins that
  a repair buffer moved onto a new net. Each stage stops if a pin has no
  diode on its net within 40 um; the farthest was 25.45 um after routing
  and 27.84 um after both ECOs.
* Two project checks stand in for what sign-off leaves out, on both GDS:
  ``make macro_edge_drc`` runs the kit's ``run_drc.py`` (main and extra
  rules, no density) on bands from 6 um outside to 3 um inside every SRAM
  edge, cut out of the flattened GDS, and ``make antenna_strict`` runs a
  copy of the kit's antenna deck, written at run time, that counts a
  diode only from the metal that joins it. On bad inputs the first fails
  two abutting kit SRAMs with NW.b and M2.b and passes a lone SRAM and the
  pair 2 um apart; the second fails an SRAM pin with 200 um of Metal2 at a
  ratio of 341.7 and passes one with 40 um.

Run release-n
-------------

``make finish THREADS=12``, pinned to cores 0 to 11, on a build folder
that held this session's synthesis of the unchanged RTL; every stage from
the floorplan on ran on the committed inputs of db540a9 (the first routing
attempt stopped at the diode check on an earlier form of it and was run
again). Then, as ``make signoff`` does after the flow,
``make signoff_release_kit``, ``make signoff_kit_update`` and
``make layout_checks`` side by side, with the kit update's folders
emptied first. Stage times on this machine: placement 763 s, tree 769 s,
routing 2,989 s, timing ECO 1,414 s, finish 143 s (release-m: 348, 401,
1,755, 731 and 112 s on the machine of that session).

=======================================  ================  ================
figure (release kit)                     release-m         release-n
=======================================  ================  ================
tree stage, setup / hold (ns, flow)      not recorded      -0.190 / +0.050
routed, setup / hold (ns, flow)          +0.169 / -0.072   +0.087 / -0.087
timing ECO, setup / hold (ns, flow)      +0.358 / +0.106   +0.451 / +0.130
antenna diodes in the GDS                not counted       3,537
``make kit_margin``, raised rules (ns)   +0.082            +0.099
kit-update ECO, setup before / after     +0.038 / +0.102   +0.084 / +0.199
=======================================  ================  ================

The 3,537 diodes are the 3,425 of the routing stage's SRAM step, 89 that
the router's antenna repair put in (86 on global routes, 3 after detailed
routing), and the 20 and 3 of the timing ECO. The kit-update ECO added 8
more. Both routed databases had no antenna violation by the router's
check and no detailed-routing violation.

Layout checks
-------------

``make macro_edge_drc`` on the release kit's GDS::

    macro_edge_drc: 10 macros, band 6.0 um outside and 3.0 um inside, 679378 shapes cut to build/diver_dbn/checks/macro_edge/bands.gds
    macro_edge_drc: 99094 markers: 0 counted, 99094 at the band's cut edges
    macro_edge_drc: PASS

``make antenna_strict`` on the release kit's GDS, after the rerun (the
first run ended after 28 minutes without a report, since KLayout took the
relative report path from the deck's folder; a53f050 makes the paths
absolute)::

    antenna_strict: 16 markers in .../diver_dbn/checks/antenna/antenna_strict.lyrdb; by ratio, 0 failing, 2 at or under 220
      standing: Ant.b_Metal4 ratio 202.5 limit 200.0 at (1571.66, 354.10), 2 gate markers, 4 layers
      standing: Ant.b_Metal4 ratio 200.2 limit 200.0 at (2299.57, 550.24), 2 gate markers, 4 layers
    antenna_strict: PASS

The two standing nets are in the logic, not at an SRAM: the inputs of
the hold cell ``hold34725`` and of the buffer ``fanout31892``. None of
release 1.5's five SRAM address nets, nor any other SRAM net, has a
marker.

Verdicts
--------

The release kit's sign-off, on the build beside the locked limits::

    PASS  drc          3 of 3 items passed, 5061 s
    SIGNOFF PASS diver_dbn: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It reads setup +0.451 ns and hold +0.130 ns, skew on ``clk`` 0.922 ns at
the slow corner, the functional port registers 0.140 ns, IR drop 0.12%,
126.6 mW at typical, 68,391 placed instances and 1,139,790 um2 of cells
(release-m: +0.358, +0.106, 0.582, 0.085, 0.11%, 126.4 mW, 64,780 and
1,119,893). The clock report's latest registers at the slow corner::

    slow   clk      late     1   3.805  +0.685  u_core_reset_sync.second_stage$_DFF_PN0_/CLK  clknet_leaf_70_clk_regs
    slow   clk      late     2   3.805  +0.685  u_core_reset_sync.first_stage$_DFF_PN0_/CLK  clknet_leaf_70_clk_regs
    slow   clk      late     3   3.589  +0.468  u_in_port.skid_word[97]$_DFF_P_/CLK  clknet_leaf_16_clk_regs
    slow   clk      early    1   2.883  -0.237  u_in_port.skid_settings[27]$_DFF_PN0_/CLK  clknet_leaf_34_clk_regs

The other own checks on the release kit's database (scan shift and reset
simulations, clock report, scan enable timing, TopMetal2, floorplan, bad
inputs with the two new cases) passed; the failure list of the run names
only ``antenna_strict``, the first run above.

The kit-update ECO replaced 843 ``sg13g2_nand2b_1`` and 712
``sg13g2_nor2b_1``, resized 38 cells and added 15 slew buffers and 8
diodes (``build/diver_dbn_eco/instance_report.txt``); the flow read its
setup at +0.084 ns before repair and +0.199 ns after. On its GDS ``make
macro_edge_drc`` counted no marker (99,128 at the bands' cut edges) and
``make antenna_strict`` none over 220, with the same two logic nets
standing at 202.5 and 200.2. Its sign-off::

    PASS  drc          3 of 3 items passed, 4594 s
    SIGNOFF PASS diver_dbn_eco: 31 passed; not applicable: levels, faults, record

It reads setup +0.199 ns, hold +0.080 ns, skew on ``clk`` 0.960 ns at the
slow corner and the functional port registers 0.153 ns (release-m:
+0.102, +0.126, 0.600 and 0.097), with the worst slew 0.5546 ns of 0.5952
on an SRAM write enable. The own checks on the ECO database (instance
report, scan shift and reset simulations, TopMetal2, clock report, scan
enable timing) passed. The three jobs ended at 19:53 with the failure
list naming only the release kit's first ``antenna_strict`` run.

What this leaves open
---------------------

* Skew on ``clk`` rose from 0.582 to 0.922 ns at the slow corner. Only the
  floorplan's gap changed ahead of the tree, and the leaves that came out
  late (the core reset synchroniser, input port skid registers) were not
  traced in this run.
* ``make release`` was not run on this build in this session.

Layout of the release kit's database:

.. image:: 2026-12-29-release-n-finish.png
   :width: 60%
