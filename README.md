# Diver-DBN

Diver-DBN is the contour-aware debanding filter of a 4K TV timing controller.
One instance handles a 960-column strip: it takes 10-bit RGB at two pixels per
clock, finds runs of equal pixels bounded by small code steps, rebuilds a
12-bit linear ramp across each run in both directions, and passes 12-bit RGB at
two pixels per clock to the FRC and dither stage. The chip carries four
instances, and a band that crosses the seam between two strips is ramped
continuously (`CONTROL.SEAM_RIGHT`). The block is implemented on IHP SG13G2 at
118 MHz with ten 512x32 two-port SRAMs, and it was taken through the kit update
that bans three cells and raises wire capacitance by 12%, as an ECO on the
routed database.

![Layout after the kit-update ECO, run release-m](runs/2026-12-28-release-m-eco-finish.png)

## Status

**Run release-n** (record `runs/2026-12-29-release-n.rst`) is the block
with the SRAM layout fixes; it is not a release yet. Release 1.5's GDS
broke the kit's NW.b and M2.b rules where line buffers 1 and 2 stood back
to back, and the antenna ratio on five SRAM address nets (240 to 279
against 200), none of which sign-off sees: its DRC reads the kit's SRAMs
as black boxes, and its antenna check, like the router's, reads their
pins from the LEF. What changed:

* The floorplan leaves 2 um between line buffers 1 and 2
  (`macro_stack_gap`), inside both halos.
* Every SRAM input, and every cell input that an SRAM output drives, has
  an antenna diode of its own on its net within 40 um (3,424 pins,
  `flow/macro_diodes.tcl`); both ECO stages give one to each pin that a
  repair buffer moves onto a new net.
* Two project checks stand in for what sign-off leaves out, on both GDS
  (`make macro_edge_drc`, `make antenna_strict`; Commands): the kit's main
  and extra DRC rules on bands round every SRAM, and the kit's antenna
  deck with a diode counted only from the metal that joins it. Both were
  seen to fail on bad inputs.

`make finish THREADS=12` ran on commit db540a9, then the three sign-off
jobs of `make signoff`. The release kit's sign-off ended `SIGNOFF PASS`
with 29 checks passed (`lock` included), and the project's own checks
passed on the release kit's database: `make macro_edge_drc` found no
marker, and `make antenna_strict` none over 220 (two logic nets stand at
202.5 and 200.2) after a rerun, since its first run ended without a
report on a path fault fixed in a53f050. The kit-update ECO (+0.084 ns before its repair, +0.199 ns after)
ended `SIGNOFF PASS` with 31 checks passed, and on its GDS
`make macro_edge_drc` found no marker and `make antenna_strict` none over
220 (the same two nets stand). `make release` was not run on this build.

The repository carries no tags; a release is named by its commit.

| release | commit | run and record | sign-off |
|---|---|---|---|
| 1.5 | e6e3cb7 | release-m, `runs/2026-12-28-release-m.rst` | release kit PASS (28, `lock` not applicable), updated kit PASS (30); `make release` PASS (30, 32) |
| 1.4 | ca76cce | release-k, `runs/2026-12-28-release-k.rst` | release kit PASS (29), updated kit PASS (31); `make release` PASS (30, 32) |
| 1.3 | c9cf53d | release-j, `runs/2026-12-28-release-j.rst` | release kit PASS (29), updated kit PASS (31); `make release` PASS (30, 32) |
| 1.2 | 54d3fa0 | release-i, `runs/2026-12-27-release-h.rst` | release kit PASS (29), updated kit PASS (31); `make release` PASS (30, 32) |
| 1.2, first build (superseded) | 52d0705 | release-g, `runs/2026-12-27-release-g.rst` | release kit PASS (29), updated kit PASS (31, run again after a fix to a generator); `make release` PASS (30, 32); hold at the fast corner +0.041 / +0.016 ns |
| 1.1 | 4a4f840 | release-f, `runs/2026-12-27-release-f.rst` | release kit PASS (29), updated kit PASS (31); `make release` PASS (30, 32) |
| 1.0 | f6ba76a | release-d, `runs/2026-12-26-release-d.rst` | release kit PASS (29), updated kit PASS (31); `make release` PASS (30, 32); the first outline, at 57.2% starting utilization |

Releases 1.0 to 1.5 share the floorplan with line buffers 1 and 2 back to
back and have no diodes at the SRAM pins, so their GDS breaks NW.b, M2.b
and the antenna ratio as described above, which their sign-offs did not
see.

## Targets and results

The block is one level, so its own timing is its flat timing. Figures are
from sign-off's reports of run release-n: the release kit's sign-off, and
the kit-update ECO's sign-off of the same database on the updated kit,
with the project's two SRAM layout checks. Slack is in ns; the record
gives release 1.5's figures beside them.

| target | limit | release kit | updated kit (ECO) |
|---|---|---|---|
| core clock `clk`, slow corner, 5% OCV | 8.47 ns, 0.25 ns uncertainty | +0.451 ns setup | +0.199 ns setup |
| hold, every corner and mode | 0.05 ns uncertainty | +0.130 ns (fast corner) | +0.080 ns (fast corner) |
| port registers near the mean clock arrival | 0.5 ns | 0.140 ns | 0.153 ns |
| clock slew | 150 ps at typical | 48 ps | 52 ps |
| electrical (slew, capacitance, fanout) | Liberty and SDC limits, fanout 8; every net 5% inside (the ECO stages' check) | met; worst slew 0.5459 ns of 0.5952 on an SRAM address pin (8.3% inside), worst SRAM output load 44.8 fF of 64 | met; worst slew 0.5546 ns of 0.5952 on an SRAM write enable (6.8% inside), worst SRAM output load 49.8 fF of 64 |
| netlist against RTL (`rtl`) | every register and output matched | 7,787 registers, all 110 outputs and 3,120 SRAM inputs matched | all matched |
| throughput | at least 236 Mpixel/s | 236.13 Mpixel/s (bench `workload`) | same RTL |
| latency | at most 4 lines + 40 clocks, fixed | 4 lines + 40 clocks, spread 0 | same RTL |
| size | about 30,000 cells (locked limit 60,000); planned about 47,000 logic cells with the seam rule and the late start (design plan) | 48,448 logic cells synthesized, 68,391 placed with 3,537 antenna diodes | 68,414 placed |
| outline | 3:2, 53% starting utilization within one point (die 4,495,000 to 4,667,000 um2) | 2,619.84 x 1,746.36 um (4,575,184 um2), as release 1.1; starting 53.8%, final 59.1% | unchanged (frozen check) |
| layers | signals Metal2 to Metal5, supplies on TopMetal1, nothing on TopMetal2 | met | met |
| static IR drop | 3% per rail | 0.12% | 0.12% |
| power | none set | 126.6 mW at typical on `workload` | 127.7 mW |
| DRC and LVS | clean | 0 DRC, LVS clean | 0 DRC, LVS clean |
| kit DRC rules round the SRAMs (`make macro_edge_drc`, not in sign-off) | no marker | none | none |
| antenna ratio with SRAM metal and gates (`make antenna_strict`, not in sign-off) | 200, up to 220 may stand for this count | 0 over 220; 2 nets at 202.5 and 200.2 | 0 over 220; the same 2 nets at 202.5 and 200.2 |
| banned cells | none after the kit update | not applicable | 0 left; 1,616 instances changed (1,555 replaced, 38 sized, 15 buffers for slew, 8 diodes), 982 cells moved, 4,003 nets rerouted by the ECO stage's count, 4,464 by sign-off's |
| sign-off | SIGNOFF PASS | `SIGNOFF PASS` | `SIGNOFF PASS` |

The starting utilization is the floorplan stage's (cells, scan growth, ties
and macros over the core), and final is sign-off's after the tree, repair
and routing. By the project's clock report on the release kit's final
database, skew on `clk` is 0.922, 0.581 and 0.392 ns at the slow, typical
and fast corners (release 1.5: 0.582, 0.373 and 0.269), with mean arrivals
of 3.12, 2.00 and 1.39 ns. With the kit's cells and the raised wire
capacitance alone (`make kit_margin`), the worst setup at the slow corner
is +0.099 ns (a loss of 0.352 ns). With the banned cells swapped as well,
the worst is +0.084 ns before the kit-update ECO, which ends at +0.199 ns
by the flow's own timing.

Open points:

* Sign-off does not judge the kit's SRAMs' own shapes against their
  neighbours, nor the antenna ratio with the SRAMs' metal and gates (see
  Status); `make macro_edge_drc` and `make antenna_strict` stand in, and
  nothing in `signoff/pending` names them, since no sign-off item fails.
  The edge check counts no marker within 1 um of a band's cut edges, which
  are cut artefacts (99,094 on the release kit's GDS); a fault that only
  shows across such a line would be missed. Its bands reach 6 um outside
  the SRAMs, so a spacing rule longer than that is not judged there.
* `make antenna_strict` lets a ratio up to 220 stand. On the release kit's
  GDS of run release-n two nets of the logic stand: the input of
  `hold34725` (`u_filter.u_vrun.end_delta_window[475]`) at 202.5 and the
  input of `fanout31892` at 200.2, both on Metal4; the router's check,
  which reads the cells' LEF values, passed them.
* Skew on `clk` is 0.922 ns at the slow corner in run release-n (0.960 ns
  on the updated kit), against
  the aim of 0.4 ns and release 1.5's 0.582 ns. The two flops of the core
  reset synchroniser, on leaf `clknet_leaf_70_clk_regs` on the south edge,
  arrive 0.685 ns after the mean (release 1.5: 0.416 ns on leaf 68), and
  input port skid registers on leaf 16 0.468 ns after it; the earliest are
  settings receivers of the input port (-0.237 ns). Only the floorplan's
  2 um gap, which moved channels A and B by 1 um each, changed ahead of the
  tree stage, so placement and the tree differ from release 1.5's; why
  those leaves came out later was not traced in this run.
  Why the global router's resistance-aware mode avoids the loops round the
  macro rows was not traced in the router, and four clock nets still route
  330 to 680 um over their pins' span on release 1.4's tree database.
* The tree stage balances the trees on global routes with the platform's
  layer resistance, which is 1.4 to 5.8 times the extraction rules' (0.44
  ohm/um on Metal2 to Metal5, 20 ohm a cut). The channel A gates are fed by
  the two longest clock nets, which the balance's global route put on
  Metal2 and Metal3, so their trees read 0.37 to 0.57 ns later than their
  routed wires do, and the other trees were delayed to match them. Run
  trial-l (record `runs/2026-12-28-release-k.rst`) balanced on the
  extraction's resistance and the routed clock nets' capacitance per
  micron: the mean arrival fell from 3.41 to 3.04 ns, hold buffers from
  1,667 to 1,586, and the timing ECO ended at +0.337 ns setup and +0.122 ns
  hold, but skew stayed at 0.99 ns. That trial was on release 1.4's flow,
  before the resistance-aware global routes; the change is not in the flow
  and was not signed off.
* The kit-update ECO's detailed routing moves the wires of nets that the
  stage did not touch: sign-off counts 4,432 rerouted nets where the stage
  rerouted 4,028. In release 1.4 that cost 0.167 ns on one path, and the
  ECO ended at +0.086 ns below its +0.121 ns start. In release 1.5 it ends
  at +0.102 ns above its +0.038 ns start. Why the router moves those nets
  was not traced.
* The vertical counterpart of the late start is not built. Where a vertical
  run that did not start at a contour becomes a band run four rows before
  its end, the offset steps between two rows by about half of `|Oh - Ov|`
  (17 codes at `T = 15`, a strict expected failure in
  `model/test_blend.py`). Where the vertical flag or offset differs between
  neighbouring columns inside a late part, the step is up to about `|Ov|`,
  as before the end came into view (design review L2, L3).
* The starting utilization of 53.8% holds for this RTL's mapping only.
  Forms of the late start that differ in a few gates mapped to between
  44,441 and 57,786 logic cells in this flow's synthesis of the flattened
  design (record `runs/2026-12-27-release-g.rst`), and the first form of
  release 1.3's input port change, 54 registers more than release 1.2,
  mapped to 51,077 cells and 54.4% where the committed form maps to 48,448
  and 53.8% (record `runs/2026-12-28-release-j.rst`). A later RTL change
  can move the start out of its window by mapping alone.
* Both ECO stages repair nets within 10% of a slew or capacitance limit in
  one round (against the flow's own 0.8 ns slew limit as well) and stop if
  any is within 5% of the limits that sign-off judges once routed. Rerouting moved
  neighbouring nets by up to 10.6 points of their limit in a trial, so a
  later run can stop there; a second round would cost another detailed
  route.
* The finish stage reads the ECO database back from DEF, because
  `filler_placement` loops for ever in the stored database's instance name
  table on this floorplan from the placement stage on; the cause in the
  database was not found. The route guides are carried across beside the
  DEF, without which the kit-update ECO's routing stalled.
* The flow times the slow and fast corners, so the typical corner was not
  timed on the updated kit before the ECO's repair; sign-off reads
  +1.659 ns setup and +0.206 ns hold there after it.
* Three mutants survive the bench (`u_vrun.valid_0` stuck at 1, no reset on
  `u_in_port.slot_row`, `alive_count[3]` inverted). Each changes no output
  that a test could see: the first only repeats or overwrites state-RAM words
  before they are read, the second is set by the first `in_sof` before any
  use, and the third still sets bit 4 after exactly 16 clocks (all 18
  reachable states were compared). The design's own bench now kills the
  three seam-path mutants that only the seam bench killed in release 1.1
  (30 of 30, limit 85%).
* `scan_en` is held by case analysis in both sign-off modes, so sign-off does
  not time its tree. `scripts/scan_enable_timing.tcl` stands in, on both
  databases. In run release-m it read setup +16.862 and +20.903 ns and hold
  +1.140 and +0.356 ns at the slow and fast corners on the release kit's
  database, and setup +16.648 and +20.838 ns and hold +1.239 and +0.367 ns
  on the kit-update ECO database.
* The bench's `handover` test plays each of its three cases at one timing
  and does not sweep the distance between a commit and a frame's first
  transfer. Its input monitor keeps a four-row frame as complete when the
  frame that opens behind it has `HEIGHT` 4; a frame cut at exactly four
  rows in front of such a frame would be matched to the wrong input frame
  in the edge and bypass checks (the comparison with the model is not
  affected).
* The bench times each rise of `in_ready` after a flush or an early start
  of frame against *Diver-DBN interface*, Input stream, and every run
  prints how many rises it checked exactly, how many with the counted
  clock that a stall allows, and how many it skipped and why. It skips a
  frame whose `HEIGHT` was not settled at its first transfer (within two
  handover bounds of a commit or a reset, 42 rises in each `resets` run
  and 33 in each `restarts` run), a drain cut by a core reset, and an
  early start whose drain was over before the `in_sof`. A frame cut below
  five rows has no output, so only its last slot sets the moment. A stall
  before the old frame's last transfer does not open the allowance of one
  clock, and the drain's start is taken from the bench's own model of when
  the block takes that transfer. The bench runs at `LOOKAHEAD` 32, where the last output sets the moment for
  every frame with output, so a drain count one clock off shows only in
  the `rises` test's cuts below five rows and its stalled flush. The
  `rises` test, with the case made by the model at the same value, passed
  outside the bench at `LOOKAHEAD` 24 and 28.
* Sign-off did not check metal density, and the GDS has no metal fill. The
  kit's density deck, run outside sign-off on release 1.5's GDS, breaks no
  maximum rule and only the minimum rules that the chip's fill must meet
  (*Diver-DBN integration notes*, Fill and density).

## Hand-off views

`make handoff` writes the views of the kit-update ECO database into
`build/handoff/`, and `handoff/` holds the committed text views, which the
ECO's sign-off compares with a fresh build (`rebuilt`). The large views of
run release-n, whose ECO database is signed off (`make handoff_sums`):

| file | bytes | SHA-256 |
|---|---|---|
| `diver_dbn.gds` | 85,546,656 | `be89f3a07581dd8d105889070abfdd05e2f00d815fc0affe9962d78bf5afb9a2` |
| `diver_dbn.v` | 14,061,051 | `939e4190258efef66194463d968f66bdebadf7d1a2859cdc9821c44c9c2caacf` |
| `diver_dbn_pg.v` | 19,782,551 | `29738646e4ede2ac1eb81298d86005cfcbe48a1c2690c866e2b874a9f510b7d4` |
| `diver_dbn_slow_1p08V_125C.spef` | 70,166,111 | `8e1a3ff51e418bba3e6c0c3ad093eb68bf21be846b7625f7f523eef0ee2b64bf` |
| `diver_dbn_typ_1p20V_25C.spef` | 70,190,713 | `ceb33eee70e27160d05fca95ad3cb8de8d0d2c5c7fa62a80c861c774bf5bbdfd` |
| `diver_dbn_fast_1p32V_m40C.spef` | 70,204,921 | `b64f59f03b419261f491d3f35281b1f3d20c2aef27d86c15ff504f3f0dbf5183` |

The hand-off LEF keeps release 1.1's outline, its 245 pins and their shapes
exactly; only its obstructions (the routed wires inside the block) differ.
Each corner's Liberty view is written by a session with that corner alone
loaded, so the fast view carries the fast corner's delays (its first arc
reads 0.162 ns, against 0.351 ns in the slow view).
The SPEF files carry the date of their extraction, so their checksums change
with every run.

## Repository

| folder | content |
|---|---|
| `doc/` | specification (`plan.rst`), interface and register map, integration notes, design review |
| `model/` | bit-exact reference model in Python and its tests |
| `rtl/` | SystemVerilog, one module per file, top `diver_dbn` |
| `tb/` | self-checking top-level testbench, and a bench of two neighbouring strips for the seam |
| `tests/` | vector generator; `tests/cases/` holds the generated vectors and bad inputs for the own checks |
| `constraints/` | SDC for the `func` and `shift` modes and for the flow |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the block's setup, floorplan and clock files, and its settings by stage |
| `eco/` | the kit update, its ECO stage on the routed database with its setup sizing, and the ECO's instance report |
| `handoff/` | the hand-off text views of the ECO database (LEF, Liberty, SDC, instance report), written by `make handoff_commit` |
| `scripts/` | the project's own checks (floorplan and scan targets, scan shift, reset X, clocks, scan enable timing, TopMetal2, the kit's DRC rules round the SRAMs, the kit's antenna deck with diodes counted from the metal that joins them, hand-off views) |
| `signoff/` | sign-off configurations for the release kit and the kit update, locked limits and the list of open items |
| `runs/` | table of runs, a record of each run that decided something, and the figures of the last whole sign-off run (`signoff.csv`) |

## Tools

The project needs the installed `signoff` command (sign-off is its verdict,
and only SIGNOFF PASS counts), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3 with pytest, the IHP SG13G2 PDK in
`$PDK_ROOT` and the flow platforms in `$FLOW_HOME`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the landing checks, run by `.ci/run`: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database, the floorplan and scan target check, which must also reject a broken floorplan, and the placement checks' count of unconstrained endpoints, which must read 1, 2 and 0 on a three-flop design with one, two and no inputs left without an input delay |
| `make place`, `make route`, `make eco`, `make finish` | the flow up to a stage; each stage saves its database under `build/diver_dbn/` and reruns when the content of its inputs changes |
| `make signoff` | the flow to GDS from a clean build folder, then the release kit's sign-off and own checks beside the kit update, its ECO, the hand-off views, the ECO's sign-off and the own checks on the ECO database; both sign-offs record their figures in `runs/signoff.csv` |
| `make release` | `signoff run --release` on both configurations |
| `make kit_update`, `make kit_margin`, `make kit_eco`, `make instance_report` | the updated kit under `build/kit_update/`, the routed database timed with the raised capacitance, the ECO under `build/diver_dbn_eco/`, and the count of what it changed |
| `make handoff`, `make handoff_commit`, `make handoff_sums` | the hand-off views of the ECO database under `build/handoff/`, their text views copied into `handoff/`, and the size and SHA-256 of the large views |
| `make macro_edge_drc`, `make antenna_strict` (`BUILD=build/diver_dbn_eco` for the ECO) | the kit's main and extra DRC rules on bands round the SRAMs, cut out of the final GDS, and the kit's antenna deck with a diode counted only from the metal that joins it; both run in `make signoff` on both GDS |
| `make picture STAGE=6_route` | a PNG of a stage's layout |
| `make model` | the model's tests |
| `python3 tests/gen_cases.py` | regenerate the test vectors from the model |
| `python3 tests/gen_cases.py --compare-rule 1.1` | count the bench's outputs that the late start moves against release 1.1's blend, writing no files |

Runs repeat exactly at a fixed thread count (`THREADS`, 4 by default; the
records name theirs).
