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

![Layout after the kit-update ECO, run release-g](runs/2026-12-27-release-g-eco-finish.png)

## Status

**Release 1.2 is commit 52d0705**: the files that its whole sign-off run
generated, on commit 57405dc. It changes the blend: a horizontal band
run that starts at no contour now ramps from the vertical offset, so the
offset no longer steps where such a run's end comes into view (design review
V1 and V2; plan, Blend, invariants and output). `make signoff THREADS=12`
ran from a clean clone of 6fd498d with an empty build folder (run
release-g, record `runs/2026-12-27-release-g.rst`). The release kit's
sign-off ended `SIGNOFF PASS` with 29 checks passed. The kit update's
sign-off refused its configuration, because the generator of the frozen
exceptions wrote an instance name with escaped brackets unescaped into the
TOML; the generator was fixed (57405dc), the exceptions written again and
the kit update's sign-off run again on the same ECO database: `SIGNOFF PASS` with 31 checks passed.
So run release-g is one commit end to end for the flow, the databases and
the release kit, but not for the kit update's sign-off. At 52d0705, with a
clean checkout, `make release` ended `SIGNOFF PASS` on the release kit (30
passed, the record check included) and on the updated kit (32 passed). The
project's own checks passed on both databases, and `signoff/pending` is
empty.

### After release 1.2

The flow at the head of the branch is newer than release 1.2's; the RTL,
the vectors and the floorplan are the same, and synthesis and placement
give release 1.2's netlist and placed DEF byte for byte. The changes (record
`runs/2026-12-27-release-h.rst`):

* The flow's extraction scaled the fast corner's wire capacitance to 0.79
  of the nominal instead of 0.88, so the flow read hold at the fast corner
  up to 0.034 ns better than sign-off. Each corner's factor now applies as
  it stands, and the ECO stages repair hold to 0.14 ns (timing ECO) and
  0.12 ns (kit-update ECO).
* A far SRAM hangs one clock tree level higher for each repeater on its
  clock wire, so the state SRAMs' clocks no longer arrive up to 0.43 ns
  after their capture flops.
* The ECO stages' check that every net stays 5% inside its slew and
  capacitance limits judges the limits that sign-off judges, not the flow's
  own 0.8 ns slew limit.
* The ECO stages read the SDC again once their extracted parasitics are
  in, so that the port budgets count from the register that sign-off
  chooses.

Run release-h (`make signoff THREADS=12` from a clean clone of cad0958, with
all but the last change) signed off the release kit (`SIGNOFF PASS`, 29
passed; setup +0.109 ns, hold +0.134 ns at the fast corner) but not the
updated kit (`SIGNOFF FAIL`: setup -0.048 ns from `out_ready` to
`u_out_port.skid_data[47]`; hold +0.122 ns), which the last change
addresses. Run release-i, the same from a clean clone of 07bf593, was
running when this was written.

The repository carries no tags; a release is named by its commit.

| release | commit | run and record | sign-off |
|---|---|---|---|
| 1.2 | 52d0705 | release-g, `runs/2026-12-27-release-g.rst` | release kit PASS (29), updated kit PASS (31); `make release` PASS (30, 32) |
| 1.1 | 4a4f840 | release-f, `runs/2026-12-27-release-f.rst` | release kit PASS (29), updated kit PASS (31); `make release` PASS (30, 32) |
| 1.0 | f6ba76a | release-d, `runs/2026-12-26-release-d.rst` | release kit PASS (29), updated kit PASS (31); `make release` PASS (30, 32); the first outline, at 57.2% starting utilization |

## Targets and results

The block is one level, so its own timing is its flat timing. Figures are
from sign-off's reports of run release-g: the release kit's sign-off, and
the kit-update ECO's sign-off of the same database on the updated kit.
Slack is in ns; the record gives release 1.1's figures beside them.

| target | limit | release kit | updated kit (ECO) |
|---|---|---|---|
| core clock `clk`, slow corner, 5% OCV | 8.47 ns, 0.25 ns uncertainty | +0.047 ns setup | +0.044 ns setup |
| hold, every corner and mode | 0.05 ns uncertainty | +0.041 ns (fast corner) | +0.016 ns (fast corner) |
| port registers near the mean clock arrival | 0.5 ns | 0.354 ns | 0.350 ns |
| clock slew | 150 ps at typical | 44 ps | 48 ps |
| electrical (slew, capacitance, fanout) | Liberty and SDC limits, fanout 8; every net 5% inside (flow's aim) | met; worst slew 0.5158 ns of 0.5952 on an SRAM address pin (13% inside), worst SRAM output load 42.8 fF of 64 | met; worst slew 0.5161 ns of 0.5952 on an SRAM enable pin (13% inside), worst SRAM output load 47.6 fF of 64 |
| netlist against RTL (`rtl`) | every register and output matched | 7,733 registers, all 110 outputs and 3,120 SRAM inputs matched | all matched |
| throughput | at least 236 Mpixel/s | 236.13 Mpixel/s (bench `workload`) | same RTL |
| latency | at most 4 lines + 40 clocks, fixed | 4 lines + 40 clocks, spread 0 | same RTL |
| size | about 30,000 cells (locked limit 60,000); planned about 47,000 logic cells with the seam rule and the late start (design plan) | 47,049 logic cells synthesized, 62,186 placed | 62,201 placed |
| outline | 3:2, 53% starting utilization within one point (die 4,495,000 to 4,667,000 um2) | 2,619.84 x 1,746.36 um (4,575,184 um2), as release 1.1; starting 53.5%, placed 55.2%, final 58.1% | unchanged (frozen check) |
| layers | signals Metal2 to Metal5, supplies on TopMetal1, nothing on TopMetal2 | met | met |
| static IR drop | 3% per rail | 0.11% | 0.12% |
| power | none set | 127.0 mW at typical on `workload` | 128.1 mW |
| DRC and LVS | clean | 0 DRC, LVS clean | 0 DRC, LVS clean |
| banned cells | none after the kit update | not applicable | 0 left; 1,695 instances changed (1,661 replaced, 20 sized, 10 buffers for slew, 1 for hold, 4 antenna diodes), 1,040 start cells moved, 4,167 nets rerouted (the ECO stage's count) |
| sign-off | SIGNOFF PASS | `SIGNOFF PASS` | `SIGNOFF PASS` |

The starting utilization is the floorplan stage's (cells, scan growth, ties
and macros over the core), placed is after placement, and final is
sign-off's after the tree, repair and routing. By the project's clock report
on the release kit's final database, skew on `clk` is 0.742, 0.508 and
0.363 ns at the slow, typical and fast corners (release 1.1: 0.599, 0.373
and 0.258), with mean arrivals of 3.56, 2.27 and 1.55 ns; the flow added
1,109 hold buffers (822 in release 1.1). The 12% of the kit update costs
0.018 ns of setup at the slow corner on the worst path before the ECO
(`make kit_margin`), leaving +0.029 ns.

Open points:

* Setup at the slow corner is +0.047 ns on the release kit (release 1.1:
  +0.269 ns). The worst path is the state SRAM `u_vs_odd`'s read data to
  `u_filter.u_vrun.state_1`: in this run's tree the vertical state SRAMs'
  clocks arrive 0.16 to 0.43 ns after their capture flops at the slow corner
  (release 1.1: 0.10 to 0.35 ns), and the kit-update ECO's sizing finds no
  larger drive on that path. The margin still covers the kit update's loss
  on it (0.018 ns by `make kit_margin`).
* Hold at the fast corner is +0.041 ns on the release kit and +0.016 ns on
  the updated kit, thinner than release 1.1's +0.089 and +0.079 ns. The
  ECO stage repairs hold to 0.09 ns by its own timing and read +0.075 ns
  after its routing, and the kit-update ECO to 0.05 ns by its own timing;
  sign-off reads less, on `u_filter.u_vrun.found_window[30]` to
  `found_1[0]` (release kit) and on `end_delta_window[433]` to the scan
  input of `u_filter.stage_eol[0]` (updated kit).
* Skew on `clk` is 0.74 ns at the slow corner against the aim of 0.4 ns
  (release 1.1: 0.60 ns). One line buffer 2 capture flop arrives 0.35 ns
  after its SRAM, and the registers on port paths sit 0.354 ns from the
  mean, inside sign-off's 0.5 ns but over the 0.35 ns aimed at.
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
* Run release-g is one commit end to end for the flow, the databases and the
  release kit's sign-off, but the kit update's sign-off ran again after a fix
  to the generator of its frozen exceptions (57405dc), on the same ECO
  database.
* Both ECO stages repair nets within 10% of a slew or capacitance limit in
  one round and stop if any is within 5% once routed. Rerouting moved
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
  +1.363 ns setup and +0.153 ns hold there after it.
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
  on run release-g's release kit database).
* Sign-off did not check metal density, and the GDS has no metal fill (see
  the integration notes).

## Hand-off views

`make handoff` writes the views of the kit-update ECO database into
`build/handoff/`, and `handoff/` holds the committed text views, which the
ECO's sign-off compares with a fresh build (`rebuilt`). The large views of
run release-g, whose ECO database is signed off (`make handoff_sums`):

| file | bytes | SHA-256 |
|---|---|---|
| `diver_dbn.gds` | 80,106,212 | `aae3fdce49d574f321520cf18c18513946cc9fe74764a5e9a55bb8a5fbbb6c45` |
| `diver_dbn.v` | 13,687,055 | `84b75c140536d8ebf5e6da40516f10da3643c2349cc6c953ce7c466921b49319` |
| `diver_dbn_pg.v` | 19,249,093 | `c0c61fa5d01654704f0a3a9d15e1c0ffecdf99631a2dd502e77f68e6e0ef03cc` |
| `diver_dbn_slow_1p08V_125C.spef` | 67,577,371 | `74f3d4bd1b6287130514fd1421651df47d190ebd6b254e68d6eeee4fc3d706fb` |
| `diver_dbn_typ_1p20V_25C.spef` | 67,601,372 | `1eff65f549f5c8a1026c6ddb59a90416d6fd5b5bba85418043cc8777c607d18d` |
| `diver_dbn_fast_1p32V_m40C.spef` | 67,632,793 | `a7aa9ccaab1f0ae268c23088ea647e51cccf0d41fa1746ee5f3e8db885f042f1` |

The hand-off LEF keeps release 1.1's outline, its 245 pins and their shapes
exactly; only its obstructions (the routed wires inside the block) differ.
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
