# Cleome-MVR

Cleome-MVR is the AMVP/TMVP candidate refiner of a four-channel 1080i HEVC
broadcast encoder. One block serves two field-coded channels. For each 16x16
region and each reference field it builds the two-entry predictor list (spatial
neighbours and the collocated vector, with POC-distance scaling, pruning and
zero fill), searches 16 by 8 whole-sample positions around each rounded
predictor with one SAD engine per predictor, adds lambda times the MVD bits and
returns the cheapest vector. It is implemented as one flat level,
`cleome_mvr`, in ASAP7 at 1.0 GHz with 13 SRAM macros.

![Routed layout, run R7](runs/final.png)

The block is signed off (run R7). One uninterrupted `make signoff
THREADS=8` in a clean clone at 5a83daa took the frozen RTL through synthesis,
scan, the bump grid, placement, chain stitching, the clock tree, routing with
0 router markers, the ECO stage (no repair was needed), the final stage, GDS
and the hand-off views, then ran the whole `signoff run
signoff/cleome_mvr.toml` and the project's own checks, in 158.5 minutes. The
sign-off run ended in SIGNOFF PASS with 27 checks passed and the rest not
applicable, and every own check passed with each planted fault failing as it
must. The commits after 5a83daa change the make signoff recipe and the flow
in nothing: they add the test_phase proof to CI and change documents and
records. The project's open items are listed in `signoff/pending`.

## Targets and results

Each figure names the run of the Cleome-MVR run table (in `runs/`) that made
it and that run's commit.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, every mode, SS and FF, extracted | slack >= 0 | +15.1 ps worst over func, mbist, shift and capture | R7, 5a83daa |
| Hold, every mode, SS and FF, extracted | slack >= 0 | +5.3 ps at FF (band_buffer[1].entry[2] to u_band_ram_c1) | R7, 5a83daa |
| Router markers after detailed route | 0 | 0 after six passes, 330 mm of wire | R7, 5a83daa |
| Global route overflow | 0 | 0 on every layer | R7, 5a83daa |
| core_clk insertion delay, extracted | <= 350 ps | 317.6 ps at SS, 214.4 ps at FF | R7, 5a83daa |
| core_clk skew, extracted | <= 80 ps | 68.3 ps at SS, 49.4 ps at FF | R7, 5a83daa |
| Clock slew at TT | <= 60 ps | 27.5 ps worst | R7, 5a83daa |
| Clock-path slew, every mode, SS, TT and FF, extracted | <= 80 ps | 97.5 ps at SS, 17 pins over (fails) | R7, 5a83daa |
| Data slew at SS | <= 320 ps | 287.3 ps worst | R7, 5a83daa |
| SLVT share of cells | <= 25% | 6.7% (3,508 cells) | R7, 5a83daa |
| Hold buffer area | < 8% of cells | 3.00% | R7, 5a83daa |
| Static IR drop, function workload | <= 2.4% at its power | VDD 1.25%, VSS 1.94% at 113.37 mW | R7, 5a83daa |
| Static IR drop, shift workload | <= 3% at 1.25 x power | VDD 0.29%, VSS 0.63% | R7, 5a83daa |
| Scan chains | 16, lengths within 2% | 16 chains of 580 and 581 flops | SC2, 3c23461 |
| Scan flops per shift clock | <= 26% | 25.02% at most | SC2, 3c23461 |
| Result latency | <= 12 cycles | 11 | bench workload, dcfc3c6 |
| Cycles per region and field x P | <= 2048 | 256 x 8 = 2048 | bench workload, dcfc3c6 |
| Utilization at sizing | 53% | 52.9% | P1, a0b286f |
| Outline | 1.3:1, long east-west | 175.50 x 135.00 um core, 179.82 x 139.32 um die | P1, a0b286f |
| Cells | about 50,000, at most 100,000 | 45,257 at synthesis, 52,706 routed | R7, 5a83daa |

The IR maps of both workloads are in `runs/ir/`, drawn by `scripts/ir_map.py`
from the voltage files of sign-off's IR check (function) and of
`scripts/ir_shift.tcl` (shift), both on the R7 layout.

The block is one flat level, so its flat timing is its own timing. The SRAM
views are typical-only, so every figure that involves a macro rests on an
estimate and carries the 10% derate.

## Known weaknesses

- The ECO stage's buffer repair has routed only in the forced trial E2 on R7's
  layout, where 51 hold buffers routed to 0 markers in 15 minutes with every
  other wire held, and the layout passed sign-off. Its route session ran by
  hand there, so no `make eco` has yet run the fixed route end to end. R6 and
  R7 needed no repair, since hold was met before detailed routing.
  Release 1.0 (commit 779281c) carries the route without the held-wire
  detach of commit 1e8463a, so its ECO stage would give a repair up and list
  it; main carries the fix.
- A BIST start races source traffic. A source beat taken at the second,
  third or fourth core_clk edge after `apb_pready` rises for the START write
  is accepted and lost, and the BIST starts anyway, with `source_ready` high
  for two cycles after the start (row `bist_start_race`). A probe of the
  mbist run showed it. A beat at the first edge is refused, as the mbist run
  checks.
- The shift workload's IR check charges the macros their full-use power,
  which is pessimistic.
- R7's tree fails the clock-path slew limit of 80 ps, which the SDC sets from
  commit 4c66f41 on. `make check-clock-slew` on R7's extraction read 17 clock
  pins over it at SS (up to 97.5 ps), 11 at TT and 11 at FF, in every mode:
  clock gates on the `u_above_ram` register root, a group-clock leaf buffer
  fed from 125 um and SRAM clock buffers fed from 51 to 69 um. The tree stage
  now upsizes or splits their drivers (trial CS1), but no routed layout with
  that tree has been checked yet.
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
