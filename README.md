# Diver-DBN

Diver-DBN is the contour-aware debanding filter of a 4K TV timing controller.
One instance handles a 960-column strip: it takes 10-bit RGB at two pixels per
clock, finds runs of equal pixels bounded by small code steps, rebuilds a
12-bit linear ramp across each run in both directions, and passes 12-bit RGB at
two pixels per clock to the FRC and dither stage. The chip carries four
instances. The block is implemented on IHP SG13G2 at 118 MHz with ten 512x32
two-port SRAMs.

![Routed layout](runs/2026-12-25-second-pass-finish.png)

## Targets and results

The block is one level, so its own timing is its flat timing.

| target | limit | measured | from |
|---|---|---|---|
| core clock `clk`, slow corner, 5% OCV | 8.47 ns, 0.25 ns uncertainty | +0.314 ns setup, 0 failing endpoints | run second-pass-c, commit 193f2de |
| hold, every corner and mode | 0.05 ns uncertainty | +0.008 ns (fast corner) | second-pass-c |
| APB clock `apb_clk` | 20 ns, asynchronous to `clk` | +7.074 ns | second-pass-c |
| west input stream | 5.5 ns in, 5.5 ns out | +1.039 ns on the inputs | second-pass-c |
| port registers near the mean clock arrival | 0.5 ns | 0.466 ns | second-pass-c |
| SRAM input slew | 0.595 ns slow, 0.38 ns fast | 0.544 ns slow, 0.273 ns fast | second-pass-c |
| throughput | at least 236 Mpixel/s | 236.13 Mpixel/s | bench `workload`, second-pass-c |
| latency | at most 4 lines + 40 clocks, fixed | 4 lines + 40 clocks, spread 0 | bench `workload`, second-pass-c |
| size | about 30,000 cells | 32,791 logic cells synthesized, 38,614 placed instances | second-pass-c |
| outline | 3:2 at 53% starting utilization | 2,523 x 1,682 um die, 53.2% at the floorplan | second-pass-c |
| layers | signals Metal2 to Metal5, supplies on TopMetal1, nothing on TopMetal2 | met (sign-off `routing`, TopMetal2 check) | second-pass-c |
| static IR drop | 3% per rail | 0.156% on VDD, 0.119% on VSS, supplies ideal at the TopMetal1 pins | second-pass-c |
| power | none set | 112.4 mW (41.2 mW clock network, 36.1 mW SRAMs) at the typical corner on `workload` | second-pass-c |
| DRC and LVS | clean | 0 DRC markers over 862 rules, LVS 0 opens and 0 shorts, 0 router violations | second-pass-c |
| kit update by ECO | no banned cell left | not started | |
| sign-off | SIGNOFF PASS | `SIGNOFF PASS`: 29 passed, 5 not applicable | run second-pass-d, commit 5bc63f1 |

## Status

The block is **signed off** by the `signoff` command at 118 MHz: the whole run
second-pass-d (commit 5bc63f1, on the build of run second-pass-c) ended in
`SIGNOFF PASS`, with 29 checks passed and 5 with nothing to judge (frozen,
rebuilt, levels, faults, record). The run before it, second-pass-c, had failed
only on two rows of `signoff/pending` under which nothing failed any more, and
those rows were removed. Timing, equivalence, RTL match, gate-level
simulation, DRC, LVS, antennas, electrical limits, clocks and IR drop pass.
The project's own checks (scan shift through all eight chains, no unknown
control output after reset, the clock report, TopMetal2, and the floorplan and
scan targets on the placed design) pass on the same build. The SDC sets no
clock-pin slew limit of its own, so the project has no separate clock-pin slew
check. The design still has the open points below, which sign-off does not
judge, and the kit update by ECO is still to come. The run records in `runs/`
give the history and the reasons.

The RTL is frozen at commit 27ff981, its last change, and CI runs coverage
on every landing. A later RTL change needs a reason from a report line, a review
finding or a failing test, and its commit message names it.

Open points:

* A band that crosses the seam between two strips is ramped differently on
  either side (design review S2, `strip_seam` in `signoff/pending`).
  `model/test_strips.py` measures a 6-code step at the seam and is kept as an
  expected failure.
* Hold at the fast corner (+0.008 ns) and port skew (34 ps inside its limit)
  have thin margins.
* The outline counts one tie cell for each 8 tied pins. The 40 um bound on
  a tie cell's pins now gives 658 more (1,806 in all), which the outline does
  not count, a small fraction of the core.
* Skew on `clk` is 0.94 ns at the slow corner, wider than it needs to be
  since the long clock wires got buffers. Timing passes with it.
* Six mutants of the sign-off draw survive the bench, which still passes
  the mutant check (90% and 85%): `received_bypass`'s handshake term
  inverted in `dbn_cfg_cdc`, `alive_count[3]` inverted, `u_vrun.valid_0`
  stuck at 1, and no reset on `u_in_port.skid_valid`, `u_in_port.slot_row`
  and the settings request synchroniser's first stage. None has a test
  that catches it yet.
* The kit update by ECO has not started.
* Sign-off did not check metal density.

## Repository

| folder | content |
|---|---|
| `doc/` | specification (`plan.rst`), interface and register map, integration notes, design review |
| `model/` | bit-exact reference model in Python and its tests |
| `rtl/` | SystemVerilog, one module per file, top `diver_dbn` |
| `tb/` | self-checking top-level testbench |
| `tests/` | vector generator; `tests/cases/` holds the generated vectors and bad inputs for the own checks |
| `constraints/` | SDC for the `func` and `shift` modes and for the flow |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the block's setup, floorplan and clock files, and its settings by stage |
| `scripts/` | the project's own checks (floorplan and scan targets, scan shift, reset X, clocks, TopMetal2) |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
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
| `make signoff` | everything from a clean build folder to GDS, the whole sign-off run and the project's own checks |
| `make handoff` | GDS, netlist, the SDC of each mode, and a Liberty view, parasitics and LEF abstract for integration, under `build/handoff/` |
| `make picture STAGE=6_route` | a PNG of a stage's layout |
| `make model` | the model's tests |
| `python3 tests/gen_cases.py` | regenerate the test vectors from the model |

Runs repeat exactly at a fixed thread count (`THREADS`, 4 by default; the
records name theirs).
