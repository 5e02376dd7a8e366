# Cleome-MVR

Cleome-MVR is the AMVP/TMVP candidate refiner of a four-channel 1080i HEVC
broadcast encoder. One block serves two field-coded channels. For each 16x16
region and each reference field it builds the two-entry predictor list (spatial
neighbours and the collocated vector, with POC-distance scaling, pruning and
zero fill), searches 16 by 8 whole-sample positions around each rounded
predictor with one SAD engine per predictor, adds lambda times the MVD bits and
returns the cheapest vector. It is implemented as one flat level,
`cleome_mvr`, in ASAP7 at 1.0 GHz with 13 SRAM macros.

![Routed layout, run R9](runs/final.png)

## Releases

Release 1.0 of the block is commit 779281c, signed off on run R8: one
uninterrupted `make record` in a fresh clone beside the locked limits gave
SIGNOFF PASS with every own check passed, and a second sign-off run on the
same build with `--release` compared its record (runs/README.rst, 2.24). R8
carries a BIST start race that loses a source beat taken at the second to
fourth core_clk edge after the START write, which main has fixed since.

Release candidate 1.1 is commit f16afed, run R9. It holds every data-port
ready low while a BIST start is judged (interface specification, section 6),
takes sign-off's power and IR over the densest 3,072 ns of the workload, and
generates the integration tables. One uninterrupted `make record
THREADS=8` in a fresh clone beside the locked limits took it from RTL to GDS,
views and sign-off in 203.3 minutes. The sign-off run ended in SIGNOFF PASS
with 28 checks passed, the lock among them, and recorded its figures in
`runs/signoff.csv`. A second sign-off run on the same build with `--release`
compared that record and passed with 29 checks, `lock` 2 of 2 and `record`
20 of 20 among them, and only N/A lines besides (`runs/r9/release.txt`).
Every own check passed except `check-clock-slew`, which
reads 86.3 ps at SS on one SRAM clock buffer input and up to 81.9 ps at FF on
three leaf buffer inputs, against the 80 ps clock-path limit. **Candidate 1.1
is therefore not signed off**, and the miss stands in `signoff/pending` as
row `clock_path_slew`. Its fix belongs in the tree stage's slew pass and
needs a run from the tree onwards.

## Targets and results

Every figure comes from run R9 at f16afed unless the table names another
run. The worst paths of each mode are in `runs/r9/worst_paths/`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, every mode, SS and FF, extracted | slack >= 0 | +7.0 ps in func and mbist at SS (`source_valid` input budget into `u_source_intake.buffer_count[1]`; engine 0 adder carry chains +7.5 ps) | R9, f16afed |
| Hold, every mode, SS and FF, extracted | slack >= 0 | +3.2 ps in shift and capture at FF (`test_si[6]` input into a scan flop), +5.0 ps in func (a band buffer entry into its SRAM) | R9, f16afed |
| Router markers after detailed route | 0 | 0 after seven passes, 326.9 mm of wire, 498,418 vias | R9, f16afed |
| Global route overflow | 0 | 0 on every layer | R9, f16afed |
| core_clk insertion delay, extracted | <= 350 ps | 314.0 ps at SS, 212.9 ps at FF | R9, f16afed |
| core_clk skew, extracted | <= 80 ps | 73.1 ps at SS, 52.6 ps at FF | R9, f16afed |
| Clock slew at register and macro pins, TT | <= 60 ps | 34.2 ps worst | R9, f16afed |
| Clock-path slew, every pin and mode, extracted | <= 80 ps | **missed**: 86.3 ps at SS and 80.3 ps at TT (`clock_macro_buffer_2/A`), 81.9 ps at FF (`clkbuf_4_13_0__39596_/A`); R8 met it with 76.3 ps | R9, f16afed |
| Data slew, SS and FF | <= 320 ps | 296.9 ps at SS, 308.7 ps at FF | R9, f16afed |
| SLVT share of cells | <= 25% | 6.7% (3,503 cells) | R9, f16afed |
| Hold buffer area | < 8% of cells | 2.95% (3,424 buffers) | R9, f16afed |
| Static IR drop, function workload | <= 2.4% at the power of its densest 3,072 ns | VDD 1.26%, VSS 1.92% at 114.68 mW | R9, f16afed |
| Static IR drop, shift workload | <= 3% at 1.25 x power | VDD 0.35%, VSS 0.63% at 51.19 mW | R9, f16afed |
| Scan chains | 16, lengths within 2% | 16 chains of 580 and 581 flops (0.17%) | R9, f16afed |
| Scan flops per shift clock | <= 26% | 25.02% at most | R9, f16afed |
| Result latency | <= 12 cycles | 11 | R9, f16afed (bench) |
| Cycles per region and field x P | <= 2048 | 256 x 8 = 2048 | R9, f16afed (bench) |
| Utilization at sizing | 53% | 52.9% of the core (scan netlist and macros, floorplan stage) | R9, f16afed |
| Utilization after placement | | 54.3% (cells, taps and macros over the core) | R9, f16afed |
| Outline | 25,052 to 25,053 um2, 1.3:1 | 179.82 x 139.32 um die (25,052.5 um2), 175.50 x 135.00 um core | R9, f16afed |
| Timing models against the block | hides nothing by more than 1 ps | at most 0.01 ps hidden with the port driver at SS and FF; with ideal input edges the models are pessimistic, by up to 17.5 ps of setup at SS and 5.6 ps of hold at FF (`make handoff RUN=R9`) | R9, f16afed |
| Cells | about 50,000, at most 100,000 | 45,461 at synthesis, 52,956 routed | R9, f16afed |

The IR maps of both workloads are in `runs/ir/`, drawn by `scripts/ir_map.py`
from the voltage files of sign-off's IR check (function) and of
`scripts/ir_shift.tcl` (shift), both on the R9 layout.

The block is one flat level, so its flat timing is its own timing. The SRAM
views are typical-only, so every figure that involves a macro rests on an
estimate and carries the 10% derate.

## Open items and known weaknesses

- Row `clock_path_slew`: R9 misses the 80 ps clock-path limit at four pins
  (86.3 ps at SS on `clock_macro_buffer_2/A`, an SRAM clock buffer fed over
  83 um, and up to 81.9 ps at FF on the leaf inputs under a BUFx16f behind a
  clock gate). The tree stage's slew pass judges on placement parasitics with
  15% left for routing, which is too little on those feeds. The timer applies
  no clock-path limit to a propagated clock, so the limit is held only by the
  tree stage and `make check-clock-slew`. Skew at SS is 73.1 ps against 80 ps.
- The timing margins of R9 are small: setup +7.0 ps at SS, hold +3.2 ps at
  FF on a scan input and +5.0 ps in func on an SRAM write, and data slew
  308.7 ps at FF against 320 ps.
- The ECO stage's buffer repair has routed only in the forced trial E2 on R7's
  layout, where 51 hold buffers routed to 0 markers in 15 minutes with every
  other wire held, and the layout passed sign-off. Its route session ran by
  hand there. R6 to R9 needed no repair, so no `make eco` has yet run the
  route end to end.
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
19.8 minutes on four threads (commit f16afed).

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
