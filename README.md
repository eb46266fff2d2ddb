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

![Layout after the kit-update ECO, run release-i](runs/2026-12-27-release-i-eco-finish.png)

## Status

**Release 1.2 is commit 54d3fa0**: the files that its whole sign-off run
generated, on commit 07bf593. Its RTL is that of release 1.2's first build
(52d0705): a horizontal band run that starts at no contour ramps from the
vertical offset, so the offset no longer steps where such a run's end
comes into view (design review V1 and V2; plan, Blend, invariants and
output). `make signoff THREADS=12` ran from a clean clone of 07bf593 with an
empty build folder (run release-i, record `runs/2026-12-27-release-h.rst`):
the release kit's sign-off ended `SIGNOFF PASS` with 29 checks passed, and
the kit update's `SIGNOFF PASS` with 31. The project's own checks passed on
both databases, and `signoff/pending` is empty. At 54d3fa0, with a clean checkout, `make release` ended `SIGNOFF PASS` on the release kit (30 passed, the record check included) and on the updated kit (32 passed).

Against the first build, the flow changed and the RTL did not (synthesis
and placement give the same netlist and placed DEF byte for byte):

* The flow's extraction scaled the fast corner's wire capacitance to 0.79
  of the nominal instead of 0.88, so the flow read hold at the fast corner
  up to 0.034 ns better than sign-off. Each corner's factor now applies as
  it stands, and the ECO stages repair hold to 0.14 ns (timing ECO) and
  0.12 ns (kit-update ECO). Hold at the fast corner is +0.130 and +0.122 ns
  (first build: +0.041 and +0.016; release 1.1: +0.089 and +0.079).
* A far SRAM hangs one clock tree level higher for each repeater on its
  clock wire. The state SRAMs' clocks arrived up to 0.43 ns after their
  capture flops and now arrive within 0.09 ns before to 0.13 ns after, and
  setup at the slow corner is +0.389 and +0.239 ns (first build: +0.047 and
  +0.044; release 1.1: +0.269 and +0.204), against a kit update loss of
  0.262 ns on the worst path before the ECO (`make kit_margin`).
* The ECO stages' check that every net stays 5% inside its slew and
  capacitance limits judges the limits that sign-off judges, not the flow's
  own 0.8 ns slew limit, which stopped a first start of run release-h.
* The ECO stages read the SDC again once their extracted parasitics are
  in, so that the port budgets count from the register that sign-off
  chooses. Run release-h (cad0958), which lacked this, signed off the
  release kit but failed the updated kit's setup by 0.048 ns on
  `out_ready`, where its ECO had read +0.15 ns.

The repository carries no tags; a release is named by its commit.

| release | commit | run and record | sign-off |
|---|---|---|---|
| 1.2 | 54d3fa0 | release-i, `runs/2026-12-27-release-h.rst` | release kit PASS (29), updated kit PASS (31); `make release` PASS (30, 32) |
| 1.2, first build (superseded) | 52d0705 | release-g, `runs/2026-12-27-release-g.rst` | release kit PASS (29), updated kit PASS (31, run again after a fix to a generator); `make release` PASS (30, 32); hold at the fast corner +0.041 / +0.016 ns |
| 1.1 | 4a4f840 | release-f, `runs/2026-12-27-release-f.rst` | release kit PASS (29), updated kit PASS (31); `make release` PASS (30, 32) |
| 1.0 | f6ba76a | release-d, `runs/2026-12-26-release-d.rst` | release kit PASS (29), updated kit PASS (31); `make release` PASS (30, 32); the first outline, at 57.2% starting utilization |

## Targets and results

The block is one level, so its own timing is its flat timing. Figures are
from sign-off's reports of run release-i: the release kit's sign-off, and
the kit-update ECO's sign-off of the same database on the updated kit.
Slack is in ns; the record gives release 1.1's and the first build's
figures beside them.

| target | limit | release kit | updated kit (ECO) |
|---|---|---|---|
| core clock `clk`, slow corner, 5% OCV | 8.47 ns, 0.25 ns uncertainty | +0.389 ns setup | +0.239 ns setup |
| hold, every corner and mode | 0.05 ns uncertainty | +0.130 ns (fast corner) | +0.122 ns (fast corner) |
| port registers near the mean clock arrival | 0.5 ns | 0.273 ns | 0.327 ns |
| clock slew | 150 ps at typical | 41 ps | 46 ps |
| electrical (slew, capacitance, fanout) | Liberty and SDC limits, fanout 8; every net 5% inside (the ECO stages' check) | met; worst slew 0.5196 ns of 0.5952 on an SRAM address pin (12.7% inside), worst SRAM output load 46.3 fF of 64 | met; worst slew 0.5320 ns of 0.5952 on an SRAM address pin (10.6% inside), worst SRAM output load 51.6 fF of 64 |
| netlist against RTL (`rtl`) | every register and output matched | 7,733 registers, all 110 outputs and 3,120 SRAM inputs matched | all matched |
| throughput | at least 236 Mpixel/s | 236.13 Mpixel/s (bench `workload`) | same RTL |
| latency | at most 4 lines + 40 clocks, fixed | 4 lines + 40 clocks, spread 0 | same RTL |
| size | about 30,000 cells (locked limit 60,000); planned about 47,000 logic cells with the seam rule and the late start (design plan) | 47,049 logic cells synthesized, 62,696 placed | 62,707 placed |
| outline | 3:2, 53% starting utilization within one point (die 4,495,000 to 4,667,000 um2) | 2,619.84 x 1,746.36 um (4,575,184 um2), as release 1.1; starting 53.5%, placed 55.2%, final 58.3% | unchanged (frozen check) |
| layers | signals Metal2 to Metal5, supplies on TopMetal1, nothing on TopMetal2 | met | met |
| static IR drop | 3% per rail | 0.10% | 0.11% |
| power | none set | 126.9 mW at typical on `workload` | 128.1 mW |
| DRC and LVS | clean | 0 DRC, LVS clean | 0 DRC, LVS clean |
| banned cells | none after the kit update | not applicable | 0 left; 1,697 instances changed (1,662 replaced, 24 sized, 9 buffers for slew, 2 antenna diodes), 1,044 start cells moved, 4,195 nets rerouted (the ECO stage's count) |
| sign-off | SIGNOFF PASS | `SIGNOFF PASS` | `SIGNOFF PASS` |

The starting utilization is the floorplan stage's (cells, scan growth, ties
and macros over the core), placed is after placement, and final is
sign-off's after the tree, repair and routing. By the project's clock report
on the release kit's final database, skew on `clk` is 0.633, 0.528 and
0.424 ns at the slow, typical and fast corners (release 1.1: 0.599, 0.373
and 0.258, whose fast figure was read on 0.79 of the nominal wire
capacitance), with mean arrivals of 3.53, 2.25 and 1.55 ns; the flow added
1,643 hold buffers (822 in release 1.1). The 12% of the kit update costs
0.262 ns of setup at the slow corner on the worst path before the ECO
(`make kit_margin`), leaving +0.127 ns.

Open points:

* Skew on `clk` is 0.63 ns at the slow corner (0.73 ns on the updated
  kit) against the aim of 0.4 ns (release 1.1: 0.60 ns), and the flow adds
  1,643 hold buffers (release 1.1: 822). One line buffer 2 capture flop
  arrives 0.27 ns after its SRAM. The registers on port paths sit 0.273 ns
  (0.327 ns) from the mean, inside sign-off's 0.5 ns.
* The vertical counterpart of the late start is not built. Where a vertical
  run that did not start at a contour becomes a band run four rows before
  its end, the offset steps between two rows by about half of `|Oh - Ov|`
  (17 codes at `T = 15`, a strict expected failure in
  `model/test_blend.py`). Where the vertical flag or offset differs between
  neighbouring columns inside a late part, the step is up to about `|Ov|`,
  as before the end came into view (design review L2, L3).
* The starting utilization of 53.5% holds for this RTL's mapping only.
  Forms of the late start that differ in a few gates mapped to between
  44,441 and 57,786 logic cells in this flow's synthesis of the flattened
  design, while the filter synthesized alone grew by about 500 cells (record
  `runs/2026-12-27-release-g.rst`). A later RTL change can move the start
  out of its window by mapping alone.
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
  +1.640 ns setup and +0.216 ns hold there after it.
* Three mutants survive the bench (`u_vrun.valid_0` stuck at 1, no reset on
  `u_in_port.slot_row`, `alive_count[3]` inverted). Each changes no output
  that a test could see: the first only repeats or overwrites state-RAM words
  before they are read, the second is set by the first `in_sof` before any
  use, and the third still sets bit 4 after exactly 16 clocks (all 18
  reachable states were compared). The design's own bench now kills the
  three seam-path mutants that only the seam bench killed in release 1.1
  (30 of 30, limit 85%).
* `scan_en` is held by case analysis in both sign-off modes, so sign-off does
  not time its tree. `scripts/scan_enable_timing.tcl` stands in (it passed
  on run release-i's release kit database). It reads its SDC before its
  parasitics, as the ECO stages did before 07bf593.
* Sign-off did not check metal density, and the GDS has no metal fill (see
  the integration notes).

## Hand-off views

`make handoff` writes the views of the kit-update ECO database into
`build/handoff/`, and `handoff/` holds the committed text views, which the
ECO's sign-off compares with a fresh build (`rebuilt`). The large views of
run release-i, whose ECO database is signed off (`make handoff_sums`):

| file | bytes | SHA-256 |
|---|---|---|
| `diver_dbn.gds` | 80,343,306 | `d50e5f100cfdd5401c26f8a4aa2ddc812950062949267e1f8a36a30a08545234` |
| `diver_dbn.v` | 13,713,951 | `ea4f7ac9ac517978ae1b7ca32a33e154be9a832506204b8d10743e8f54efdcf5` |
| `diver_dbn_pg.v` | 19,284,017 | `2f84abafda29ff3bd77cc6a8fe6de34056ac1bd0bd46475d31741bd8761a1cd5` |
| `diver_dbn_slow_1p08V_125C.spef` | 67,842,684 | `9ac64b72178ca9225563184f5b6884763e1dd89c68da54b906b620208a99e321` |
| `diver_dbn_typ_1p20V_25C.spef` | 67,865,585 | `bd4057f8be762d4a5a41d1551f29995e9c0dcc00d1d5964248494098ab0be713` |
| `diver_dbn_fast_1p32V_m40C.spef` | 67,880,078 | `28a698e4fc4deb5f2aa6129341c99774dd778068b46879756b835692e9497b18` |

The hand-off LEF keeps release 1.1's outline, its 245 pins and their shapes
exactly; only its obstructions (the routed wires inside the block) differ.
Each corner's Liberty view is written by a session with that corner alone
loaded, so the fast view carries the fast corner's delays (its first arc
reads 0.157 ns, against 0.350 ns in the slow view).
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
| `scripts/` | the project's own checks (floorplan and scan targets, scan shift, reset X, clocks, scan enable timing, TopMetal2, hand-off views) |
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
| `make ci` | the landing checks, run by `.ci/run`: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database, and the floorplan and scan target check, which must also reject a broken floorplan |
| `make place`, `make route`, `make eco`, `make finish` | the flow up to a stage; each stage saves its database under `build/diver_dbn/` and reruns when the content of its inputs changes |
| `make signoff` | the flow to GDS from a clean build folder, then the release kit's sign-off and own checks beside the kit update, its ECO, the hand-off views and the ECO's sign-off; both record their figures in `runs/signoff.csv` |
| `make release` | `signoff run --release` on both configurations |
| `make kit_update`, `make kit_margin`, `make kit_eco`, `make instance_report` | the updated kit under `build/kit_update/`, the routed database timed with the raised capacitance, the ECO under `build/diver_dbn_eco/`, and the count of what it changed |
| `make handoff`, `make handoff_commit`, `make handoff_sums` | the hand-off views of the ECO database under `build/handoff/`, their text views copied into `handoff/`, and the size and SHA-256 of the large views |
| `make picture STAGE=6_route` | a PNG of a stage's layout |
| `make model` | the model's tests |
| `python3 tests/gen_cases.py` | regenerate the test vectors from the model |
| `python3 tests/gen_cases.py --compare-rule 1.1` | count the bench's outputs that the late start moves against release 1.1's blend, writing no files |

Runs repeat exactly at a fixed thread count (`THREADS`, 4 by default; the
records name theirs).
