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

![Layout after the kit-update ECO, run release-f](runs/2026-12-27-release-f-eco-finish.png)

## Status

**Release 1.1 is commit 4a4f840** (tag `release-1.1`): commit 13f37eb with
the files that its whole sign-off run generated. It is the same RTL as
release 1.0 in a die derived at the specification's 53% starting
utilization, with the input port's ready cone held at the west pins and
each clock gate copied for the macro channels. `make signoff THREADS=12`
ran from a clean clone with an empty build folder (run release-f, record
`runs/2026-12-27-release-f.rst`): the flow and the release kit's half at
70a25ac, and the kit-update half again at 13f37eb after its first ECO had
missed setup by 0.015 ns; the commits between change neither the flow nor
the release kit's sign-off. Both sign-offs ended `SIGNOFF PASS`: the release
kit's with 29 checks passed, the kit-update ECO's with 31. At 4a4f840, with
a clean checkout, `make release` ended `SIGNOFF PASS` on the release kit (30
passed, the record check included) and on the updated kit (32 passed). The
project's own checks passed on both databases, and `signoff/pending` is
empty.

**Release 1.0 is commit f6ba76a** (run release-d, record
`runs/2026-12-26-release-d.rst`), the first outline, which started at
57.2% utilization against the specification's 53%. Its commit and its
records are unchanged.

## Targets and results

The block is one level, so its own timing is its flat timing. Figures are
from sign-off's reports of run release-f: the release kit's sign-off, and
the kit-update ECO's sign-off of the same database on the updated kit.
Slack is in ns; the record gives release 1.0's figures beside them.

| target | limit | release kit | updated kit (ECO) |
|---|---|---|---|
| core clock `clk`, slow corner, 5% OCV | 8.47 ns, 0.25 ns uncertainty | +0.269 ns setup | +0.204 ns setup |
| hold, every corner and mode | 0.05 ns uncertainty | +0.089 ns (fast corner) | +0.079 ns (fast corner) |
| port registers near the mean clock arrival | 0.5 ns | 0.359 ns | 0.362 ns |
| clock slew | 150 ps at typical | 54 ps | 58 ps |
| electrical (slew, capacitance, fanout) | Liberty and SDC limits, fanout 8 | met; worst slew 0.5933 ns of 0.5952 on an SRAM address pin, worst SRAM output load 41.3 fF of 64 | met; worst slew 0.5885 ns of 0.5952, worst SRAM output load 45.3 fF of 64 |
| netlist against RTL (`rtl`) | every register and output matched | 7,811 registers, all 110 outputs and 3,120 SRAM inputs matched | all matched |
| throughput | at least 236 Mpixel/s | 236.13 Mpixel/s (bench `workload`) | same RTL |
| latency | at most 4 lines + 40 clocks, fixed | 4 lines + 40 clocks, spread 0 | same RTL |
| size | about 30,000 cells (locked limit 60,000); planned about 45,000 logic cells with the seam rule (design plan) | 44,922 logic cells synthesized, 57,917 placed | 57,930 placed |
| outline | 3:2, 53% starting utilization within one point (die 4,495,000 to 4,667,000 um2) | 2,619.84 x 1,746.36 um (4,575,184 um2); starting 53.1%, placed 54.5%, final 57.2% | unchanged (frozen check) |
| layers | signals Metal2 to Metal5, supplies on TopMetal1, nothing on TopMetal2 | met | met |
| static IR drop | 3% per rail | 0.10% | 0.10% |
| power | none set | 126.8 mW at typical on `workload` | 127.9 mW |
| DRC and LVS | clean | 0 DRC, LVS clean | 0 DRC, LVS clean |
| banned cells | none after the kit update | not applicable | 0 left; 1,551 instances changed (1,533 replaced, 5 sized, 8 buffers for slew, 5 antenna diodes), 915 start cells moved, 4,215 nets rerouted (sign-off's count) |
| sign-off | SIGNOFF PASS | `SIGNOFF PASS` | `SIGNOFF PASS` |

The starting utilization is the floorplan stage's (cells, scan growth, ties
and macros over the core), placed is after placement, and final is
sign-off's after the tree, repair and routing. By the project's clock report
on the release kit's final database, skew on `clk` is 0.599, 0.373 and
0.258 ns at the slow, typical and fast corners (release 1.0: 1.70 ns slow,
0.82 ns fast), with mean arrivals of 2.96, 1.88 and 1.30 ns; the tree took
822 hold buffers (1,642 in release 1.0). The 12% of the kit update costs
0.195 ns of setup at the slow corner before the ECO (`make kit_margin`),
leaving +0.074 ns, against 0.470 ns and -0.360 ns on release 1.0.

Open points:

* Skew on `clk` is 0.60 ns at the slow corner on both kits, against the
  aim of 0.4 ns. The vertical state SRAMs hang on the ungated tree and
  arrive 0.10 to 0.35 ns after their capture flops, outside the 0.1 ns aim,
  one line buffer 2 odd capture flop arrives 0.32 ns after its SRAM, and the
  registers on port paths sit 0.359 ns (release kit) and 0.362 ns (updated
  kit) from the mean, inside sign-off's 0.5 ns but over the 0.35 ns aimed
  at (record `runs/2026-12-26-release-e.rst`).
* The worst slew on the release kit is 0.5933 ns of 0.5952 on
  `u_line_buffers.u_lb2_even.u_macro/A_ADDR[5]` at the slow corner (2 ps);
  the flow buffers only nets over a limit, so nets near one stay as they
  are.
* The finish stage reads the ECO database back from DEF, because
  `filler_placement` loops for ever in the stored database's instance name
  table on this floorplan from the placement stage on; the cause in the
  database was not found. The route guides are carried across beside the
  DEF, without which the kit-update ECO's routing stalled.
* The kit-update ECO's setup sizing stopped at +0.245 ns by its own timing,
  short of its 0.3 ns margin, and judges candidates by setup slack alone.
* The flow times the slow and fast corners, so the typical corner was not
  timed on the updated kit before the ECO's repair; sign-off reads
  +1.432 ns setup and +0.160 ns hold there after it.
* One seam case still steps: over a vertical band, a run whose end comes into
  view at the right strip's first column steps by half the vertical offset
  (design review V1, an expected failure in `model/test_strips.py`).
* Three mutants survive the bench (`u_vrun.valid_0` stuck at 1, no reset on
  `u_in_port.slot_row`, `alive_count[3]` inverted). Each changes no output
  that a test could see: the first only repeats or overwrites state-RAM words
  before they are read, the second is set by the first `in_sof` before any
  use, and the third still sets bit 4 after exactly 16 clocks (all 18
  reachable states were compared).
* `scan_en` is held by case analysis in both sign-off modes, so sign-off does
  not time its tree. `scripts/scan_enable_timing.tcl` stands in (it passed
  on run release-f's release kit database).
* Sign-off did not check metal density, and the GDS has no metal fill (see
  the integration notes).
* The timing ECO stage of the flow prints `nets to route again 0`: the nets
  that it changed had already lost their wires, and the line counts only
  nets with wires, so it does not report how many nets were routed again.
  DRC and LVS pass on its output.
* The seam bench (`tb/diver_dbn_seam_tb.sv`) is an extra bench: sign-off
  runs it, but it does not count at a release. With the design's own bench
  alone, three mutants on the seam path survive (`u_filter.seam_pipe[36]`
  stuck at 1, `u_hrun.window_mid_flat[16]` stuck at 1 in the seam delta's
  select, and `u_ramp_seam.g_fraction[1].up_1[1]` stuck at 0); the seam
  bench catches all three, and the sign-off runs counted 30 of 30 (limit
  85%).

## Hand-off views

`make handoff` writes the views of the kit-update ECO database into
`build/handoff/`, and `handoff/` holds the committed text views, which the
ECO's sign-off compares with a fresh build (`rebuilt`). The large views of
run release-f, whose ECO database is signed off (`make handoff_sums`):

| file | bytes | SHA-256 |
|---|---|---|
| `diver_dbn.gds` | 76,184,214 | `7b3e910c64d2c77de4be0f7731ebbc84888b028e021799558dc326b38294679c` |
| `diver_dbn.v` | 13,305,977 | `63fa1fb2e74ddcd67d2ecb633ef31d48cec562231ed3bd464f9686401b416598` |
| `diver_dbn_pg.v` | 18,750,901 | `0d3f3ef4de059acf83490a0e3bfe96935f49936b75eb8ecb734269a19f25ea44` |
| `diver_dbn_slow_1p08V_125C.spef` | 63,373,588 | `d6d12f4363a8a9bb5f3c701507ff8dbb31ad7e804be5fd15ab70186cc11e050d` |
| `diver_dbn_typ_1p20V_25C.spef` | 63,396,843 | `367d5b65de894e10eb75d83d574cf67f3cdda4a46205d124d3f24e8677e0e51f` |
| `diver_dbn_fast_1p32V_m40C.spef` | 63,425,371 | `27e902297c75047ea04593498c7cfaddaadc4513e4ab4ee2cc3ce3f5e02301e4` |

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

Runs repeat exactly at a fixed thread count (`THREADS`, 4 by default; the
records name theirs).
