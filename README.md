# Diver-DBN

Diver-DBN is the contour-aware debanding filter of a 4K TV timing controller.
One instance handles a 960-column strip: it takes 10-bit RGB at two pixels per
clock, finds runs of equal pixels bounded by small code steps, rebuilds a
12-bit linear ramp across each run in both directions, and passes 12-bit RGB at
two pixels per clock to the FRC and dither stage. The chip carries four
instances. The block is implemented on IHP SG13G2 at 118 MHz with ten 512x32
two-port SRAMs.

![Placed layout](runs/2026-12-25-trial-place.png)

## Targets and results

| target | limit | measured | from |
|---|---|---|---|
| core clock, slow corner with 5% OCV | 8.47 ns, 0.25 ns uncertainty | +0.59 ns setup at placement, ideal clocks | run trial-place-c, commit 922f91f |
| hold, slow and fast corners | 0.05 ns uncertainty | repaired after the clock tree; not yet measured on a routed database | |
| APB clock | 20 ns, asynchronous | +7.67 ns at placement | trial-place-c |
| west input stream | 5.5 ns in, 5.5 ns out | +2.07 ns in, +1.76 ns on `in_ready` at placement | trial-place-c |
| throughput | at least 236 Mpixel/s | 236.13 Mpixel/s | bench `workload`, commit dae5e6f |
| latency | at most 4 lines + 40 clocks, fixed | 4 lines + 40 clocks, spread 0 | bench `workload`, commit dae5e6f |
| size | about 30,000 instances | 30,639 logic cells synthesized, 44,747 placed instances | trial-place-c |
| outline | 3:2 at 53% starting utilization | 2,546 x 1,697 um die, 53.2% at floorplan, 54% placed | trial-place-c |
| layers | signals Metal2 to Metal5, nothing on TopMetal2 | met at placement (floorplan check) | trial-place-c |
| static IR drop | 3% per rail | not measured | |
| kit update by ECO | no banned cell left | not started | |
| sign-off | SIGNOFF PASS | `lock`, `design`, `bench`, `mutants` pass; the whole run has not been made | |

## Status

The block is **not signed off**. The specification, model, RTL, testbench,
constraints and the flow through placement are in place, and the bench
passes with every output checked against the model. The flow also runs
through routing and GDS, but no routed database has been judged by the whole
sign-off run yet. Open items stand in `signoff/pending`. The RTL is not
frozen.

Known open points:

* A band that crosses the seam between two strips is ramped differently on
  either side (design review case S2).
* 9,190 of the placed instances are tie cells, one for each tied pin.
* `scripts/reset_x_sim.py` fails: chains 1 to 6 end on flops without reset,
  so `scan_out[1..6]` are unknown after reset.

## Repository

| folder | content |
|---|---|
| `doc/` | specification (`plan.rst`), interface and register map, integration notes, design review |
| `model/` | bit-exact reference model in Python and its tests |
| `rtl/` | SystemVerilog, one module per file, top `diver_dbn` |
| `tb/` | self-checking top-level testbench |
| `tests/` | vector generator; `tests/cases/` holds the generated vectors and bad inputs for the own checks |
| `constraints/` | SDC for the `func` and `shift` modes and for the flow |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the block's setup, floorplan and clock files |
| `scripts/` | the project's own checks (floorplan and scan targets, scan shift, reset X, clocks, TopMetal2) |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command (sign-off is its verdict,
and only SIGNOFF PASS counts), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3 with pytest, the IHP SG13G2 PDK in
`$PDK_ROOT` and the flow platforms in `$FLOW_HOME`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the landing checks, run by `.ci/run`: model tests, `signoff run --only lock,design,bench,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database, and the floorplan and scan target check |
| `make place`, `make route`, `make finish` | the flow up to a stage; each stage saves its database under `build/diver_dbn/` and restarts from the stage whose inputs changed |
| `make signoff` | everything from a clean checkout to GDS, the whole sign-off run and the project's own checks |
| `python3 tests/gen_cases.py` | regenerate the test vectors from the model |
