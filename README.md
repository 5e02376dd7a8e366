# Cleome-MVR

Cleome-MVR is the AMVP/TMVP candidate refiner of a four-channel 1080i HEVC
broadcast encoder. One block serves two field-coded channels. For each 16x16
region and each reference field it builds the two-entry predictor list (spatial
neighbours and the collocated vector, with POC-distance scaling, pruning and
zero fill), searches 16 by 8 whole-sample positions around each rounded
predictor with one SAD engine per predictor, adds lambda times the MVD bits and
returns the cheapest vector. It is implemented as one flat level,
`cleome_mvr`, in ASAP7 at 1.0 GHz with 13 SRAM macros.

![Routed layout, run R8](runs/final.png)

## Release 1.0

Release 1.0 of the block is commit 779281c, signed off on run R8. One
uninterrupted `make record THREADS=8` in a fresh clone of 779281c, placed
beside the locked limits as CI has them, took the frozen RTL through
synthesis, scan, the bump grid, placement, chain stitching, the clock tree
with its slew pass, routing with 0 router markers, the ECO stage (no repair
was needed), the final stage, GDS and the early and late timing views. It then
ran the whole `signoff run signoff/cleome_mvr.toml` and the project's own
checks, in 195.8 minutes with `make rc 0`. The sign-off run ended in
SIGNOFF PASS with 28 checks passed, the lock check among them, and wrote its
figures to `runs/signoff.csv` (record not applicable in a recording run).
Every own check passed, and each planted fault failed as it must. A second
sign-off run on the same build with `--release`, comparing its figures with
that record, then ended in SIGNOFF PASS with 29 passed, `lock` 2 of 2 and
`record` 20 of 20 among them. Its only lines that are not PASS are N/A:
frozen (nothing is frozen), antenna (the kit has no antenna rules), rebuilt
(no view is listed), levels (no hardened block inside) and faults (none
listed). Every line is in `runs/r8/release.txt`.

The commits after 779281c change documents and records, and one flow file.
Commit 1e8463a detaches the held wires during the ECO route
(`flow/eco_route.tcl`), which the forced trial E2 needed. That path runs only
when the ECO stage finds a miss, and R8's found none, but main's flow is
therefore not exactly the released one until the next release run. The open
items are listed below and in `signoff/pending`.

## Targets and results

Every figure comes from run R8 at 779281c unless the table names another
run. The worst paths of each mode are in `runs/r8/worst_paths/`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, every mode, SS and FF, extracted | slack >= 0 | +16.3 ps in func at SS (`band_valid` input budget into `band_ready_unit[0]`; engine 1 adder carry chains +17 to +22 ps) | R8, 779281c |
| Hold, every mode, SS and FF, extracted | slack >= 0 | +6.2 ps in shift and capture at FF (`test_se` input into the shift clock divider), +7.7 ps in func (a window bank write into its SRAM) | R8, 779281c |
| Router markers after detailed route | 0 | 0 after six passes, 329.6 mm of wire, 499,175 vias | R8, 779281c |
| Global route overflow | 0 | 0 on every layer | R8, 779281c |
| core_clk insertion delay, extracted | <= 350 ps | 316.4 ps at SS, 213.3 ps at FF | R8, 779281c |
| core_clk skew, extracted | <= 80 ps | 72.5 ps at SS, 51.7 ps at FF | R8, 779281c |
| Clock slew at register and macro pins, TT | <= 60 ps | 28.8 ps worst | R8, 779281c |
| Clock-path slew, every pin and mode, extracted | <= 80 ps | 76.3 ps at SS, 71.5 ps at TT, 69.9 ps at FF | R8, 779281c |
| Data slew at SS | <= 320 ps | 256.3 ps worst | R8, 779281c |
| SLVT share of cells | <= 25% | 6.7% (3,486 cells) | R8, 779281c |
| Hold buffer area | < 8% of cells | 2.81% (3,248 buffers) | R8, 779281c |
| Static IR drop, function workload | <= 2.4% at its power | VDD 1.25%, VSS 1.94% at 113.43 mW | R8, 779281c |
| Static IR drop, shift workload | <= 3% at 1.25 x power | VDD 0.30%, VSS 0.63% at 51.19 mW | R8, 779281c |
| Scan chains | 16, lengths within 2% | 16 chains of 580 and 581 flops (0.17%) | R8, 779281c |
| Scan flops per shift clock | <= 26% | 25.02% at most | R8, 779281c |
| Result latency | <= 12 cycles | 11 | R8, 779281c (bench) |
| Cycles per region and field x P | <= 2048 | 256 x 8 = 2048 | R8, 779281c (bench) |
| Utilization at sizing | 53% | 52.8% of the core (scan netlist and macros, floorplan stage) | R8, 779281c |
| Utilization after placement | | 54.2% (cells, taps and macros over the core) | R8, 779281c |
| Outline | 25,052 to 25,053 um2, 1.3:1 | 179.82 x 139.32 um die (25,052.5 um2), 175.50 x 135.00 um core | R8, 779281c |
| Timing models against the block | hides nothing by more than 1 ps | at most 0.01 ps hidden with the port driver at SS and FF; with ideal input edges the models are pessimistic, by up to 16.1 ps of setup and 7.1 ps of hold at SS (`make handoff RUN=R8`) | R8, 779281c |
| Cells | about 50,000, at most 100,000 | 45,257 at synthesis, 52,491 routed | R8, 779281c |

The IR maps of both workloads are in `runs/ir/`, drawn by `scripts/ir_map.py`
from the voltage files of sign-off's IR check (function) and of
`scripts/ir_shift.tcl` (shift), both on the R8 layout.

The block is one flat level, so its flat timing is its own timing. The SRAM
views are typical-only, so every figure that involves a macro rests on an
estimate and carries the 10% derate.

## Open items and known weaknesses

- The ECO stage's buffer repair has routed only in the forced trial E2 on R7's
  layout, where 51 hold buffers routed to 0 markers in 15 minutes with every
  other wire held, and the layout passed sign-off. Its route session ran by
  hand there, so no `make eco` has yet run the fixed route end to end. R6 and
  R7 needed no repair, since hold was met before detailed routing.
  Release 1.0 (commit 779281c) carries the route without the held-wire
  detach of commit 1e8463a, so its ECO stage would give a repair up and list
  it; main carries the fix.
- The shift workload's IR check charges the macros their full-use power,
  which is pessimistic.
- The clock-path slew limit leaves little margin. On R8's extraction the
  worst clock pin reads 76.3 ps at SS against 80 ps, and skew at SS 72.5 ps
  against 80 ps (68.3 ps on R7), since the slew pass adds buffers to the tree.
  The timer applies no clock-path limit to a propagated clock, so the limit
  is held by the tree stage and `make check-clock-slew`, not by repair.
- The chain check exempts the second stages of the two reset synchronizers at
  the ready outputs, since their clocks are stopped in the scan modes.
- The test_phase proof assumes that test_mode does not change at a scan_clk
  edge, which the ring's preset recovery and removal times require.
- The SRAM views are typical-only, so the macro paths rest on estimates with
  a 10% derate.
- The Liberty models of each corner come as a late and an early model, which
  a top must read with `read_liberty -max` and `-min`. They are checked
  against the block only with 4 fF on every output, with ideal input edges
  and with a BUFx2 driver on every input.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `mvr_pkg.sv` holds the sizing |
| `models/` | Behavioural models of the two kit macros with the LEF's pins |
| `tb/` | Reference model and the self-checking top-level testbench |
| `tests/` | Unit testbenches, scan tests and planted faults of the project's checks |
| `constraints/` | SDC of the four modes (func, mbist, shift, capture) and of implementation |
| `flow/` | Yosys and OpenROAD stage scripts and their settings |
| `scripts/` | The project's own checks and the content stamp of the make flow |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `doc/` | Specification, interface, unit boundaries, review table |
| `runs/` | Run table, run records, layout picture |

## Building and testing

The tools needed are the installed `signoff` command (the project's sign-off),
Yosys with read_slang, OpenROAD, Verilator, KLayout, SymbiYosys with Yices and
the ASAP7 platform of OpenROAD-flow-scripts under `/opt/orfs/flow`.

The test command is `make ci`, which `.ci/run` calls after installing what it
uses. It runs `signoff run signoff/cleome_mvr.toml --only
lock,design,bench,coverage,mutants`, the proof of the test_phase multicycle path
and its fault, the flow through global placement (which stops on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or
an unconnected supply) and the chain stitching, `signoff run --early` on the
placed database, `scripts/check_floorplan.tcl`, the scan chain check, and the
planted faults of both checks. From a clean clone with an empty HOME it took
18.5 minutes on four threads (commit 779281c).

| Target | Does |
|---|---|
| `make place` | Synthesis, floorplan, scan flops, power grid, placement, scan chains, repair |
| `make check-scan`, `check-scan-shift` | Chain lengths and shares, port registers on their port's shift clock, and a shift simulation of every chain |
| `make prove-test-phase` | k-induction proof that test_phase changes only where shift_clk0 rises, behind the multicycle path in the scan-mode SDC |
| `make check-floorplan`, `check-cells` | Floorplan, pin and scan targets; SLVT and hold-buffer shares |
| `make cts`, `route`, `eco`, `final`, `views` | Clock tree and repair, routing, timing ECO on the routed database, final layout and GDS, hand-off views |
| `make check-clock`, `check-ir-shift`, `ir-maps` | core_clk insertion and skew at SS and FF; shift workload IR drop; IR maps of both workloads |
| `make check-clock-slew` | Slew at every clock pin against the SDC's clock-path limit, at SS, TT and FF in each mode, on the final extraction |
| `make worst-paths` | The ten worst setup paths at SS and hold paths at FF of each mode on the final extraction, with what bounds each |
| `make signoff` | Every stage from a clean checkout to GDS, then the full sign-off run, which compares its figures with `runs/signoff.csv`, and the project's checks |
| `make record` | `make signoff` with the sign-off figures written to `runs/signoff.csv`, after a change that moves them; the file is then committed |
| `make handoff RUN=Rn` | After `make signoff`, the hand-off set with its manifest in `build/handoff`, and the timing models checked against the block (`make compare-views`) |

Build outputs go to `build/`, which is never committed.
