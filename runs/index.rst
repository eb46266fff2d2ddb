Runs
====

One row for each run of the flow that decided something. WNS and TNS are
setup at the slow corner (1.08 V, 125 C) with 5% derates and 0.25 ns
uncertainty, hold is at the fast corner. Placement figures use ideal clocks
and placement parasitics, so hold there is before repair. Area is the placed
standard-cell area without fill. Records are named after their date and
purpose.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - instances
   * - trial-place-a (scan_en launched from apb_clk)
     - RTL 27ff981, flow before 922f91f
     - placement
     - -4.91
     - -22,199
     - -0.66
     - not run
     - not run
     - not recorded
     - not recorded
   * - trial-place-b (scan_en on clk, 40% budget)
     - RTL 2e97369, flow before 922f91f
     - placement
     - -0.45
     - -28.3
     - -0.65
     - not run
     - not run
     - not recorded
     - not recorded
   * - trial-place-c (scan_en given the cycle)
     - 922f91f
     - placement
     - +0.59
     - 0
     - -0.65
     - not run
     - not run
     - 806,864
     - 44,747
   * - trial-place-w24 (LOOKAHEAD 24)
     - 922f91f
     - placement
     - +0.29
     - 0
     - -0.65
     - not run
     - not run
     - 803,577
     - 45,417
   * - first-pass (scan, tree, routing, GDS)
     - 9733e5d
     - placement
     - +0.073
     - 0
     - n/a
     - not run
     - not run
     - not recorded
     - 35,202
   * - first-pass
     - 9733e5d
     - clock tree
     - +0.021
     - 0
     - +0.050
     - not run
     - not run
     - not recorded
     - not recorded
   * - first-pass, whole sign-off run
     - e736b95
     - routed, extracted
     - -0.063
     - -0.101
     - -0.147
     - 0
     - 0 router, 147 NW.b1
     - 814,085
     - 39,791
   * - second-pass-a, whole sign-off run
     - c1d9afb
     - routed, ECO, extracted
     - +0.408
     - 0
     - +0.048
     - 0
     - 0
     - 841,920
     - not recorded
   * - second-pass-b (placement)
     - 93be419
     - placement
     - -0.061
     - -0.091
     - n/a
     - not run
     - not run
     - not recorded
     - 37,956
   * - second-pass-b, whole sign-off run
     - 93be419
     - routed, ECO, extracted
     - +0.412
     - 0
     - +0.042
     - 0
     - 0
     - 852,646
     - 43,179
   * - second-pass-c, whole sign-off run
     - 193f2de
     - routed, ECO, extracted
     - +0.314
     - 0
     - +0.008
     - 0
     - 0
     - 854,880
     - 43,701
   * - second-pass-d, whole sign-off run (build of second-pass-c)
     - 5bc63f1
     - routed, ECO, extracted
     - +0.314
     - 0
     - +0.008
     - 0
     - 0
     - 854,880
     - 43,701
   * - clock-trial-D (tree variant D on second-pass-c's placement)
     - RTL 27ff981, flow 26320e5 with the trial tree
     - routed, ECO, extracted
     - +0.099
     - 0
     - +0.045
     - not recorded
     - not run
     - not recorded
     - not recorded
   * - clock-trial-E (tree variant E, as D)
     - RTL 27ff981, flow 26320e5 with the trial tree
     - routed, ECO, extracted
     - +0.138
     - 0
     - +0.037
     - not recorded
     - not run
     - not recorded
     - not recorded
   * - trial-seam (seam RTL, tree variant E)
     - 97394eb with the trial tree
     - routed, extracted; the timing ECO crashed
     - -0.148
     - -1.84
     - -0.277
     - not recorded
     - not run
     - not recorded
     - not recorded
   * - eco-trial (kit-update ECO on second-pass-c's database, updated kit)
     - 26320e5 with the ECO scripts of 5c453a8
     - kit-update ECO, extracted with the raised rules
     - +0.141
     - 0
     - +0.034
     - not recorded
     - 0 (sign-off drc)
     - not recorded
     - 43,722
   * - eco-fix (port register clock delays in the timing ECO, on release-a's routed database)
     - 8fa93dd with a trial timing ECO
     - timing ECO, extracted
     - +0.075
     - 0
     - -0.213
     - not recorded
     - not run
     - not recorded
     - not recorded
   * - release-a, whole sign-off run from a clean checkout, release kit
     - 8fa93dd
     - routed, ECO, extracted
     - +0.117
     - 0
     - -0.0006
     - 0
     - 0
     - 1,055,609
     - 58,259
   * - release-a-eco, kit-update ECO of release-a and its sign-off, updated kit
     - 8fa93dd
     - kit-update ECO, extracted with the raised rules
     - +0.051
     - 0
     - +0.007
     - 0
     - 0
     - 1,063,510
     - 58,291
   * - release-b, whole sign-off run from a clean checkout, release kit
     - 3463e29
     - routed, ECO, extracted
     - +0.217
     - 0
     - +0.034
     - 0
     - 0
     - 1,059,437
     - 58,491
   * - release-b-eco, kit-update ECO of release-b and its sign-off, updated kit
     - 3463e29
     - kit-update ECO, extracted with the raised rules
     - +0.137
     - 0
     - +0.026
     - 0
     - 0
     - 1,066,869
     - 58,508
   * - eco-dontouch (repair_design on the SRAM output nets alone, on release-b's routed database)
     - 3463e29 with a trial timing ECO
     - timing ECO, extracted
     - +0.204
     - 0
     - +0.032
     - not recorded
     - not run
     - not recorded
     - not recorded
   * - eco-sram (a buffer at each heavily loaded SRAM output, on release-b's routed database)
     - cb0ad93
     - timing ECO, extracted
     - +0.110
     - 0
     - +0.066
     - not recorded
     - not run
     - not recorded
     - not recorded
   * - release-c, whole sign-off run from a clean checkout, release kit (SIGNOFF PASS; ``--release`` PASS)
     - cb0ad93
     - routed, ECO, extracted
     - +0.110
     - 0
     - +0.066
     - 0
     - 0
     - 1,059,806
     - 58,514
   * - release-c-eco, kit-update ECO of release-c at a 0.3 ns setup margin, and its sign-off, updated kit
     - 31451a0
     - kit-update ECO, extracted with the raised rules
     - +0.105
     - 0
     - +0.025
     - 0
     - 0
     - 1,067,441
     - 58,564
   * - eco-kit-c1 (kit-update ECO with only repair_design's long-wire repair left out, on release-c's database; electrical, slack and clocks of its sign-off)
     - 83569f3
     - kit-update ECO, extracted with the raised rules
     - +0.105
     - 0
     - +0.025
     - not recorded
     - not run
     - not recorded
     - not recorded
   * - eco-kit-c2 (kit-update ECO without repair_design, on release-c's database; electrical and slack of its sign-off)
     - afda036
     - kit-update ECO, extracted with the raised rules
     - +0.251
     - 0
     - +0.027
     - not recorded
     - not run
     - not recorded
     - not recorded
   * - eco-kit-c3 (kit-update half of ``make signoff`` on release-c's database: kit update, ECO without repair_design, hand-off views, sign-off; FAIL only on the pending row left with nothing under it)
     - aca64ce
     - kit-update ECO, extracted with the raised rules
     - +0.251
     - 0
     - +0.027
     - 0
     - 0
     - 1,067,363
     - 58,558
   * - release-d, release 1.0: whole sign-off run from a clean checkout, release kit (SIGNOFF PASS; ``--release`` PASS at f6ba76a)
     - 98c5824
     - routed, ECO, extracted
     - +0.110
     - 0
     - +0.066
     - 0
     - 0
     - 1,059,806
     - 58,514
   * - release-d-eco, release 1.0: kit-update ECO of release-d and its sign-off, updated kit (SIGNOFF PASS; ``--release`` PASS at f6ba76a)
     - 98c5824
     - kit-update ECO, extracted with the raised rules
     - +0.251
     - 0
     - +0.027
     - 0
     - 0
     - 1,067,363
     - 58,558
   * - outline-a (new die at 53%, ready cone held at the west pins, clock tree as release 1.0; stopped in the timing ECO stage)
     - 278863d
     - routed
     - +0.054
     - 0
     - -0.585 (before the timing ECO)
     - 0
     - 0
     - 931,281 (at placement)
     - 58,695
   * - release-e, release kit (clock gates copied for each channel, trees balanced on a global route; timing ECO and finish run again at e030a28; SIGNOFF PASS)
     - 2ec812b, e030a28
     - routed, ECO, extracted
     - +0.269
     - 0
     - +0.089
     - 0
     - 0
     - 1,051,853
     - 57,917
   * - release-f, release 1.1: whole sign-off run from a clean clone, release kit (SIGNOFF PASS; ``--release`` PASS at 4a4f840)
     - 73b68d8, 70a25ac
     - routed, ECO, extracted
     - +0.269
     - 0
     - +0.089
     - 0
     - 0
     - 1,051,853
     - 57,917
   * - release-f-eco-a: first kit-update ECO of release-f (repair_timing; setup missed, sign-off stopped)
     - 70a25ac
     - kit-update ECO, extracted with the raised rules
     - -0.015
     - -0.015
     - +0.087 (flow's timing)
     - 0
     - 0
     - not recorded
     - not recorded
   * - release-f-eco, release 1.1: kit-update ECO with the setup sizing, updated kit (SIGNOFF PASS; ``--release`` PASS at 4a4f840)
     - 13f37eb
     - kit-update ECO, extracted with the raised rules
     - +0.204
     - 0
     - +0.079
     - 0
     - 0
     - 1,059,218
     - 57,930
   * - trial-g: the late start's RTL (form o) through routing, work folder
     - 686ef2a
     - routed, extracted (before the timing ECO)
     - +0.056
     - 0
     - -0.238 (before repair)
     - 0
     - 0
     - not recorded
     - not recorded
   * - release-g, release 1.2: whole sign-off run from a clean clone, release kit (SIGNOFF PASS; ``--release`` PASS at 52d0705)
     - 6fd498d
     - routed, ECO, extracted
     - +0.047
     - 0
     - +0.041
     - 0
     - 0
     - 1,092,719
     - 62,186
   * - release-g-eco, release 1.2: kit-update ECO, updated kit (SIGNOFF PASS at 57405dc; ``--release`` PASS at 52d0705)
     - 6fd498d; sign-off at 57405dc
     - kit-update ECO, extracted with the raised rules
     - +0.044
     - 0
     - +0.016
     - 0
     - 0
     - 1,100,720
     - 62,201
   * - trial-h1: timing ECO stage on release-g's routed database, hold margin 0.15 ns, fast corner at 0.79 of the nominal wire capacitance, work folder
     - 2a930c5 with the margin changed
     - routed, ECO, extracted; sign-off ``--only timing``
     - +0.047
     - 0
     - +0.134 (flow), +0.114 (sign-off)
     - 0
     - not run
     - not recorded
     - not recorded
   * - trial-h3: as trial-h1 with the fast corner at 0.88 and a hold margin of 0.12 ns, work folder
     - b49de87 with the margins 0.12 and 0.10
     - routed, ECO, extracted; sign-off ``--only timing``
     - +0.048
     - 0
     - +0.098 (flow and sign-off)
     - 0
     - not run
     - not recorded
     - not recorded
   * - trial-h-cts: clock tree stage on release-g's placement, state SRAMs hung higher, work folder
     - 2a930c5 with the clock change of 2341676
     - clock tree, placement parasitics
     - +0.005
     - 0
     - +0.050
     - not run
     - not run
     - not recorded
     - not recorded
   * - release-h, first start: stopped in the timing ECO by the limit check (flow's 0.8 ns slew limit)
     - 2341676
     - routed; ECO routed, check failed
     - +0.440 (routed), +0.115 (ECO)
     - 0
     - -0.236 (routed), +0.134 (ECO)
     - 0
     - not read
     - not recorded
     - not recorded
   * - release-h: whole sign-off run from a clean clone, release kit (SIGNOFF PASS)
     - cad0958
     - routed, ECO, extracted
     - +0.109
     - 0
     - +0.134
     - 0
     - 0
     - 1,102,034
     - 62,771
   * - release-h-eco: kit-update ECO, updated kit (SIGNOFF FAIL: setup from out_ready)
     - cad0958
     - kit-update ECO, extracted with the raised rules
     - -0.048
     - -0.222
     - +0.122
     - 0
     - 0
     - 1,109,966
     - 62,783
   * - release-i, release 1.2: whole sign-off run from a clean clone, release kit (SIGNOFF PASS; ``--release`` PASS at 54d3fa0)
     - 07bf593
     - routed, ECO, extracted
     - +0.389
     - 0
     - +0.130
     - 0
     - 0
     - 1,101,005
     - 62,696
   * - release-i-eco, release 1.2: kit-update ECO, updated kit (SIGNOFF PASS; ``--release`` PASS at 54d3fa0)
     - 07bf593
     - kit-update ECO, extracted with the raised rules
     - +0.239
     - 0
     - +0.122
     - 0
     - 0
     - 1,108,996
     - 62,707
   * - trial-j-wide: the set carried in the input queue's words (stopped in the clock tree stage)
     - 1ca56e6
     - synthesis and floorplan: 51,077 logic cells, starting utilization 54.4% (outside 52 to 54%)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - not recorded
   * - trial-j: whole sign-off run from a clean clone, release kit (SIGNOFF FAIL: slack; kit-update half stopped)
     - e431263
     - routed, ECO, extracted
     - -0.296
     - -0.296 (flow)
     - +0.031
     - 0
     - 0
     - 1,126,004
     - 65,178
   * - eco-j: timing ECO with the trees balanced on the extracted wires, on trial-j's routed database, 6 threads, work folder
     - 5cb692c (its ECO stage)
     - routed, ECO, extracted (flow)
     - +0.037
     - 0
     - +0.080
     - 0
     - not run
     - not recorded
     - not recorded
   * - trial-k: SRAMs clocked two levels early, ECO balance, ECO setup margin 0.05 ns, clone
     - 5cb692c
     - routed, ECO, extracted (flow)
     - +0.132
     - 0
     - +0.101
     - 0
     - not run
     - not recorded
     - not recorded
   * - eco40: trial-k's routed database, ECO setup margin 0.40 ns, work folder (stopped after the ECO)
     - 92ab815 with the margin changed
     - routed, ECO, extracted (flow)
     - +0.329
     - 0
     - +0.101
     - 0
     - not run
     - not recorded
     - not recorded
   * - release-j, release 1.3: trial-k's flow with the timing ECO and finish run again at 92ab815, release kit (SIGNOFF PASS; ``--release`` PASS at c9cf53d)
     - 92ab815 (stages up to routing from 5cb692c, same inputs)
     - routed, ECO, extracted
     - +0.315
     - 0
     - +0.101
     - 0
     - 0
     - 1,125,768
     - 65,179
   * - release-j-eco, release 1.3: kit-update ECO, updated kit (SIGNOFF PASS; ``--release`` PASS at c9cf53d)
     - 92ab815
     - kit-update ECO, extracted with the raised rules
     - +0.167
     - 0
     - +0.122
     - 0
     - 0
     - 1,133,418
     - 65,204
   * - release-k, release 1.4: ``make signoff`` from a clean clone, release kit (SIGNOFF PASS; ``--release`` PASS at ca76cce)
     - 600bf57
     - routed, ECO, extracted
     - +0.329
     - 0
     - +0.101
     - 0
     - 0
     - 1,125,739
     - 65,179
   * - release-k-eco, release 1.4: kit-update ECO, updated kit (SIGNOFF PASS; ``--release`` PASS at ca76cce)
     - 600bf57
     - kit-update ECO, extracted with the raised rules
     - +0.086
     - 0
     - +0.120
     - 0
     - 0
     - 1,133,376
     - 65,204
   * - trial-l: release-k's placement, tree balanced on the extraction's layer resistance, clone (not signed off)
     - 600bf57 with the tree stage changed
     - routed, ECO, extracted (flow)
     - +0.337
     - 0
     - +0.122
     - 0
     - not run
     - not recorded
     - not recorded
   * - trial-m: tree stage with the far-leaf rule on release-k's placement, work folder (stopped after the tree stage)
     - dbfdf66's rule, with a fallback that moves single registers (it moved none; not committed)
     - tree stage
     - -0.016
     - -0.019
     - +0.050
     - not run
     - not run
     - not recorded
     - not recorded
   * - release-l: ``make signoff`` from a clean clone with the far-leaf rule, release kit (SIGNOFF FAIL: port skew 0.511 ns; rule reverted)
     - dbfdf66
     - routed, ECO, extracted
     - +0.436 (flow)
     - 0
     - +0.080 (flow)
     - 0
     - 0
     - not recorded
     - not recorded
   * - release-l-eco: kit-update ECO of release-l, updated kit (SIGNOFF FAIL: port skew 0.530 ns)
     - dbfdf66
     - kit-update ECO, extracted with the raised rules
     - +0.055 (flow)
     - 0
     - +0.085 (flow)
     - 0
     - not recorded
     - not recorded
     - not recorded
   * - release-m: ``make signoff`` from a clean clone, resistance-aware global routing and the far-leaf rule, release kit, release 1.5 (SIGNOFF PASS; ``--release`` PASS at e6e3cb7; skew 0.582 ns)
     - 1688ec6
     - routed, ECO, extracted
     - +0.358
     - 0
     - +0.106
     - 0
     - 0
     - 1,119,893
     - 64,780
   * - release-m-eco: kit-update ECO of release-m, updated kit, release 1.5 (SIGNOFF PASS; ``--release`` PASS at e6e3cb7; skew 0.600 ns)
     - 1688ec6
     - kit-update ECO, extracted with the raised rules
     - +0.102
     - 0
     - +0.126
     - 0
     - 0
     - 1,127,642
     - 64,799
   * - release-n: SRAM rows 2 um apart and a diode at every SRAM gate, release kit (SIGNOFF PASS; skew 0.922 ns; SRAM edge DRC and strict antenna checks pass)
     - db540a9
     - routed, ECO, extracted
     - +0.451
     - 0
     - +0.130
     - 0
     - 0
     - 1,139,790
     - 68,391

Records
-------

* `2026-12-25-trial.rst <2026-12-25-trial.rst>`_: first synthesis and
  placement at full size, the LOOKAHEAD setting, and the scan enable budget.
* `2026-12-25-first-pass.rst <2026-12-25-first-pass.rst>`_: scan, clock tree,
  routing and GDS for the first time, the whole sign-off run and the fixes
  that its seven failures called for.
* `2026-12-25-second-pass.rst <2026-12-25-second-pass.rst>`_: the first
  pass's fixes, five tries at the SRAM clocks and gated trees, three whole
  sign-off runs.
* `2026-12-26-closure.rst <2026-12-26-closure.rst>`_: the seam rule's cost in
  area and timing, six clock tree variants and why the release keeps the old
  tree, the kit update's cost in setup, and the scan enable timing.
* `2026-12-26-release.rst <2026-12-26-release.rst>`_: ``make signoff`` from a
  clean checkout for both kits, the kit-update ECO and its instance counts,
  and the checks that still fail.
* `2026-12-26-release-bc.rst <2026-12-26-release-bc.rst>`_: why the rtl
  check failed and the synthesis change, outlying clock sinks and port
  registers, the SRAM output loads, and runs release-b and release-c.
* `2026-12-26-release-d.rst <2026-12-26-release-d.rst>`_: release 1.0, the
  kit-update half with the ECO that leaves repair_design out, run release-d
  with both sign-offs, the 12% before any repair, and the instance counts.
* `2026-12-26-release-e.rst <2026-12-26-release-e.rst>`_: release 1.1, the
  outline at 53%, the input port's ready path, the clock trees copied for
  each macro channel and balanced, the finish stage, and run release-e with
  both sign-offs.
* `2026-12-27-release-f.rst <2026-12-27-release-f.rst>`_: release 1.1, why
  the kit-update ECO's routing stalled (the route guides), the clock report's
  typical corner, the ECO's setup sizing, and run release-f with both
  sign-offs, ``make release`` and the figures against release 1.0.
* `2026-12-27-release-g.rst <2026-12-27-release-g.rst>`_: release 1.2, the
  late start that removes the blend's step, the RTL forms tried for area and
  timing, run trial-g, and run release-g with both sign-offs, ``make
  release`` and the figures against release 1.1.
* `2026-12-27-release-h.rst <2026-12-27-release-h.rst>`_: the fast corner's
  wire capacitance and the hold margins, the state SRAMs' clocks, the ECO's
  limit check and port budgets, and runs release-h and release-i.
* `2026-12-28-release-j.rst <2026-12-28-release-j.rst>`_: release 1.3, the
  frame's settings from its first transfer and the RTL form chosen for
  area, the clock trees balanced again on the extracted wires and the SRAMs
  clocked early, and runs trial-j, trial-k and release-j with both
  sign-offs.
* `2026-12-28-release-k.rst <2026-12-28-release-k.rst>`_: release 1.4, the
  setup margin that covers the kit update and ``make kit_margin``'s
  failure rule, run release-k with both sign-offs from one clean ``make
  signoff``, and the cause of the tree stage's misjudged channel A trees
  with run trial-l.
* `2026-12-28-release-l.rst <2026-12-28-release-l.rst>`_: the clock report's
  latest registers, a tree-stage rule for leaves hung far from their
  branch, and run release-l, whose both sign-offs failed port register skew
  on a clock net that routing detoured; the rule was reverted.
* `2026-12-28-release-m.rst <2026-12-28-release-m.rst>`_: clock nets that
  the global router's congestion iterations send round the macro rows,
  resistance-aware global routing with the far-leaf rule, and run
  release-m, whose both sign-offs pass with skew 0.582 ns.
* `2026-12-29-release-n.rst <2026-12-29-release-n.rst>`_: the NWell and
  Metal2 faults between back-to-back SRAMs and the antenna faults at SRAM
  pins that sign-off does not see, the gap and the diodes, the two layout
  checks that stand in, and run release-n.
