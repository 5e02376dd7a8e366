# Cleome-MVR

Cleome-MVR is the AMVP/TMVP candidate refiner of a four-channel 1080i HEVC
broadcast encoder. One block serves two field-coded channels. For each 16x16
region and each reference field it builds the two-entry predictor list (spatial
neighbours and the collocated vector, with POC-distance scaling, pruning and
zero fill), searches 16 by 8 whole-sample positions around each rounded
predictor with one SAD engine per predictor, adds lambda times the MVD bits and
returns the cheapest vector. It is implemented as one flat level,
`cleome_mvr`, in ASAP7 at 1.0 GHz with 13 SRAM macros.

![Routed layout, run R10](runs/final.png)

## Releases

Release 1.1 of the block is commit d6a0528, signed off on run R10. One
uninterrupted `make record THREADS=8` in a fresh clone of ed249f4 beside the
locked limits took it from RTL to GDS, views and sign-off in 189.0 minutes,
with SIGNOFF PASS (28 checks passed, the lock among them) and every own check
passed. The commits from ed249f4 to d6a0528 add records, documents and one
own check (`check-scan-shift-fault`), so the clone was moved to d6a0528 and
make redid no stage. In that clean tree `make signoff THREADS=8` compared the
committed record and gave SIGNOFF PASS with 29 checks, `lock` 2 of 2 and
`record` 20 of 20 among them and only N/A lines besides, and every own check
passed. A second sign-off run with `--release` passed the same 29 checks, and
`make handoff RUN=R10` gathered the hand-off set (runs/README.rst, 2.28). No
`make signoff` has run at d6a0528 from an empty build folder.

Against release 1.0, release 1.1 holds every data-port ready low while a BIST
start is judged (interface specification, section 6), takes sign-off's power
and IR over the densest 3,072 ns of the workload, generates the integration
tables, and builds a clock tree that meets the 80 ps clock-path limit with
60.8 ps at SS.

Release 1.0 is commit 779281c, signed off on run R8. It carries a BIST start
race that loses a source beat taken at the second to fourth core_clk edge
after the START write. Release candidate 1.1 at f16afed (run R9) passed
sign-off but missed the clock-path limit with 86.3 ps on an SRAM clock buffer
input, and it was never released.

## Targets and results

Every figure comes from run R10 at ed249f4 unless the table names another
run. The worst paths of each mode are in `runs/r10/worst_paths/`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, every mode, SS and FF, extracted | slack >= 0 | +8.9 ps in func and mbist at SS (engine 0 adder chain `partial[2]` into `row_sum[10]`) | R10, ed249f4 |
| Hold, every mode, SS and FF, extracted | slack >= 0 | +6.9 ps in func, shift and capture at FF (a band buffer entry into the band RAM's write data), +9.5 ps in mbist | R10, ed249f4 |
| Router markers after detailed route | 0 | 0 after five passes, 326.6 mm of wire, 497,934 vias | R10, ed249f4 |
| Global route overflow | 0 | 0 on every layer | R10, ed249f4 |
| core_clk insertion delay, extracted | <= 350 ps | 311.1 ps at SS, 212.3 ps at FF | R10, ed249f4 |
| core_clk skew, extracted | <= 80 ps | 67.0 ps at SS, 49.7 ps at FF | R10, ed249f4 |
| Clock slew at register and macro pins, TT | <= 60 ps | 30.5 ps worst | R10, ed249f4 |
| Clock-path slew, every pin and mode, extracted | <= 80 ps | 60.8 ps at SS, 57.7 ps at TT, 59.7 ps at FF (`clock_slew_buffer46089/A`) | R10, ed249f4 |
| Data slew, SS and FF | <= 320 ps | 282.8 ps at SS, 296.1 ps at FF | R10, ed249f4 |
| SLVT share of cells | <= 25% | 6.8% (3,550 of 52,270 logic cells) | R10, ed249f4 |
| Hold buffer area | < 8% of cells | 2.89% (3,347 buffers) | R10, ed249f4 |
| Static IR drop, function workload | <= 2.4% at the power of its densest 3,072 ns | VDD 1.24%, VSS 1.92% at 114.92 mW | R10, ed249f4 |
| Static IR drop, shift workload | <= 3% at 1.25 x power | VDD 0.35%, VSS 0.63% at 51.20 mW | R10, ed249f4 |
| Scan chains | 16, lengths within 2% | 16 chains of 580 and 581 flops (0.17%) | R10, ed249f4 |
| Scan flops per shift clock | <= 26% | 25.02% at most | R10, ed249f4 |
| Result latency | <= 12 cycles | 11 | R10, ed249f4 (bench) |
| Cycles per region and field x P | <= 2048 | 256 x 8 = 2048 | R10, ed249f4 (bench) |
| Utilization at sizing | 53% | 52.9% of the core (scan netlist and macros, floorplan stage) | R10, ed249f4 |
| Utilization after placement | | 54.3% (cells, taps and macros over the core) | R10, ed249f4 |
| Outline | 25,052 to 25,053 um2, 1.3:1 | 179.82 x 139.32 um die (25,052.5 um2), 175.50 x 135.00 um core | R10, ed249f4 |
| Timing models against the block | hides nothing by more than 1 ps | at most 0.01 ps hidden with the port driver at SS and FF; with ideal input edges the models are pessimistic, by up to 17.2 ps of setup at SS and 8.3 ps of hold at FF (`make handoff RUN=R10`) | R10 |
| Cells | about 50,000, at most 100,000 | 45,461 at synthesis, 52,927 routed | R10, ed249f4 |

The IR maps of both workloads are in `runs/ir/`, drawn by `scripts/ir_map.py`
from the voltage files of sign-off's IR check (function) and of
`scripts/ir_shift.tcl` (shift), both on the R10 layout.

The block is one flat level, so its flat timing is its own timing. The SRAM
views are typical-only, so every figure that involves a macro rests on an
estimate and carries the 10% derate.

## Open items and known weaknesses

`signoff/pending` holds no row. These weaknesses remain:

- The timing margins are small: setup +8.9 ps at SS on the engine 0 adder
  chains, hold +6.9 ps at FF on a band RAM write input, and data slew
  296.1 ps at FF against 320 ps. The timer applies no clock-path limit to a
  propagated clock, so that limit is held only by the tree stage and `make
  check-clock-slew`.
- The ECO stage's buffer repair is proved by forced trials, not by a release
  build, since R6 to R10 needed no repair. In E3, `make eco` with the hold
  floor raised to 10 ps repaired R9's layout from start to end (26 hold
  buffers and 28 swaps, 131 nets routed to 0 markers in 519 s with every
  other wire held), and the layout passed sign-off. The own checks were not
  run on E3's layout.
- The shift workload's IR check charges the macros their full-use power,
  which is pessimistic.
- The chain check exempts the second stages of the two reset synchronizers at
  the ready outputs, since their clocks are stopped in the scan modes.
- The test_phase proof assumes that test_mode does not change at a scan_clk
  edge, which the ring's preset recovery and removal times require.
- Mutants 13 and 16 of sign-off's draw survive, for the reasons given in the
  block specification (section 9.1). On the stitched netlist, mutant 13 fails
  the shift simulation (`make check-scan-shift-fault`).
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
20.9 minutes on four threads (commit 2744c14).

| Target | Does |
|---|---|
| `make place` | Synthesis, floorplan, scan flops, power grid, placement, scan chains, repair |
| `make check-scan`, `check-scan-shift` | Chain lengths and shares, port registers on their port's shift clock, and a shift simulation of every chain |
| `make check-scan-fault`, `check-scan-shift-fault` | The same checks on planted faults, which must fail with their own message (the shift simulation with shift_clk1 inverted at its buffer) |
| `make prove-test-phase` | k-induction proof that test_phase changes only where shift_clk0 rises, behind the multicycle path in the scan-mode SDC |
| `make check-floorplan`, `check-cells` | Floorplan, pin and scan targets; SLVT and hold-buffer shares |
| `make cts`, `route`, `eco`, `final`, `views` | Clock tree and repair, routing, timing ECO on the routed database, final layout and GDS, hand-off views |
| `make check-clock`, `check-ir-shift`, `ir-maps` | core_clk insertion and skew at SS and FF; shift workload IR drop; IR maps of both workloads |
| `make check-clock-slew` | Slew at every clock pin against the SDC's clock-path limit, at SS, TT and FF in each mode, on the final extraction |
| `make worst-paths` | The ten worst setup paths at SS and hold paths at FF of each mode on the final extraction, with what bounds each |
| `make signoff` | Every stage from a clean checkout to GDS, then the full sign-off run, which compares its figures with `runs/signoff.csv`, and the project's checks |
| `make record` | `make signoff` with the sign-off figures written to `runs/signoff.csv`, after a change that moves them; the file is then committed |
| `make handoff RUN=Rn` | After `make signoff`, the hand-off set with its manifest in `build/handoff`, and the timing models checked against the block (`make compare-views`) |
| `make integration-figures` | The pin, interface timing and clock arrival tables of the integration notes, measured on the build and headed by its run and commit (also run by `make handoff`) |

Build outputs go to `build/`, which is never committed.
