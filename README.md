# Hennebont-ORX

Hennebont-ORX is a four-element underwater acoustic OFDM array receiver in IHP SG13G2. It takes the
complex baseband samples of four hydrophones (96 kS/s, 512 subcarriers, QPSK, a pilot on every fourth
subcarrier), searches the Doppler ratio on each packet's preamble, resamples, derotates and transforms
each element, estimates the four channels and combines them by maximum-ratio combining into two 8-bit
LLRs per data subcarrier. The core runs at 118 MHz; the chip is one flat level, `orx_chip`, with ten
512 x 64 SRAM macros and a ring of 85 pads.

![Routed chip](runs/routed.png)

The routed chip of run 17 is shown above (Metal2 to TopMetal2): five rows of two SRAM macros
40 um from the west and east core edges (rows 3 and 4 one placement row apart), the logic
channels between them and the central spine, the empty south-west keep-out, the TopMetal1 and
TopMetal2 grid and the pad ring.

## Status

The design is **not signed off**. Run 17 (RTL of commit 4263904, flow of commit 244c03d, fill
of commit f950640; `runs/17_search_pipeline.rst`) took the RTL with the pipelined search read
path through placement, clock tree, global routing, detailed routing with no violation, seal
ring and fill to a GDS. `signoff run` on it with every check but `drc`, `rtl` and `mutants`
(`VARIANT=run17`, out folder `build/signoff/run17`, `--record`) ends as listed in the table;
DRC was not run on run 17 (about six hours), so run 13's whole run of the previous layout is
the last DRC result. Run 17 is the hand-off database from this commit on. Run 18 (the same RTL
with the placement wire model scaled to global routing) stopped twice in global routing, on the
overflowed edges at the inner corners of SRAM rows 3 and 4 that the incremental route after
repair refuses; it wrote no database after the tree. Figures name the run that made them.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Data block throughput, two lanes | at most 24,000 cycles | 22,859 | `+test=workload` |
| Search candidate, two lanes | at most 21,000 cycles | 20,703 | `+test=workload` |
| Testbench on RTL and netlists | every run passes | 16 of 16 on RTL; gate simulation 22 of 22 on the synthesized and final netlists | run 13 sign-off |
| Coverage of the RTL | 90% of lines and branches | pass | run 13 sign-off |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30; 13 of 20 in control | run 13 sign-off |
| Equivalence, structure, crossings, size | pass | pass (crossings 12 of 12) | run 13 sign-off |
| Final netlist against the RTL (`rtl`) | pass | fail: 526 of 9,285 registers and 769 macro inputs differ, 886 RTL registers without a partner | run 13 sign-off |
| Placed setup, slow corner | WNS no worse than -0.42 ns | -0.249 ns (TNS -1.44 ns) | run 13 |
| Global routing | no overflow | 0 overflowed edges | run 13 |
| Detailed routing, antennas | no violation | 0 violations, 0 antenna violations; `routing` fails only on the 65 port pins on TopMetal2 (on Metal5 in the flow and the ECO since) | run 13, sign-off |
| Setup, slow corner, sign-off parasitics | no negative slack | -1.914 ns, 565 endpoints (func); -0.879 ns, 28 endpoints after the ECO, with 315 nets unrouted; run 16 -2.106 ns on 259 endpoints after global-route repair (flow estimate, fitted layer model) | run 13 and run 15 sign-off, run 16 |
| Hold, every mode, slow and fast | no negative slack | func clean; shift and capture -0.076 ns on the sample FIFO write pointer (6 endpoints); -0.048 ns on one endpoint after the ECO | run 13 and run 15 sign-off |
| Recovery, capture mode | no negative slack | -0.855 ns on 12 `rst_core_n` endpoints | run 13 sign-off |
| Slew, capacitance, fanout | Liberty and SDC limits | 179 slew and 113 capacitance misses at slow; 63 and 83 after the ECO | run 13 and run 15 sign-off |
| Port budgets at pads | against the clock pin | pass (34 of 34 items) | run 13 whole sign-off run |
| Clock slew and port-register skew | 150 ps, 0.5 ns | 352 ps at one SRAM read register; output registers 0.81 ns from the mean | run 13 sign-off |
| Static IR drop at 1.25 x workload power | 2% per rail | VDD 0.66%, VSS 0.50% (workload 126.3 mW); sign-off at 1 x: 0.53% and 0.40% | `scripts/check_ir_em.py`, run 13 sign-off |
| Current density at 1.25 x workload power | 70% of the LEF DC limit | largest 0.14 of that limit (TopMetal1) | `scripts/check_ir_em.py`, run 13 |
| Core utilization | 53% | 53.89% (cells 27.41%, macros 26.48%) | `scripts/check_utilization.tcl`, run 13 |
| Instances as placed | about 33,000 | 104,328 without fill and pad ring | run 13 |
| Scan flush, four-state reset check, BIST | pass on the final netlist | pass, pass, pass (and each self-test fails its broken input) | `make own-checks`, run 13 |
| SRAM clock pins against the registers | within 0.5 ns | 1.68 to 2.33 ns against a register mean of 3.47 ns; from run 16 on hung on the register tree's leaves, not yet measured on a finished layout | `scripts/check_skew.tcl`, run 13 |
| Seal ring, fill, DRC, LVS | clean | LVS pass (25 of 25); DRC fails on 7 density windows of 800 um over the central spine (M2Fil.h 4, M3Fil.h 3); not counted by sign-off: M2.b and NW.b1 inside the abutted SRAM rows (a one-row gap from run 16 on) and 1,011 Pad.fR on the kit's drawn metal where each pad cell meets its bond pad | `flow/gds_finish.sh`, run 13 whole sign-off run |
| Testbench run time | under 40 s for all runs | about 31 to 37 s | `signoff run --only bench` |

Open items, each also in `signoff/pending` or the review table (`doc/design_review.rst`):

- Timing at sign-off. Sign-off extracts more capacitance than the platform's wire model (Metal5
  0.227 against 0.086 fF/um), so the read-data registers of the spectrum banks and several detour
  buffers drove their long nets too slowly in run 13 (-1.914 ns in func at slow). The flow now
  carries layer figures fitted to sign-off's extraction (`flow/set_rc.tcl`, an estimate from one
  run); with them run 16 reads -2.106 ns after global-route repair, and the search squarer's
  paths from the spectrum read registers bind. Global-route parasitics read about 1.3 ns worse
  than the placement model on the same database, and the cause was not traced.
- DRC. Seven 800 um windows over the central spine stay under 25% Metal2 and Metal3 density.
  Pad.fR is a recommended rule that the kit's pad cells break with their bond pads; sign-off
  does not count it.
- Run 16's final report stopped on a hold cell that global-route repair placed into the
  rail-less row above the keep-out; rail-less rows are now blocked at the floorplan.
- The SRAM clock pins were clocked 1.8 ns ahead of the registers in run 13; run 16 hangs them
  on the register tree, not yet measured on a finished layout.
- Utilization is 53.89% against 53%, because the detour buffers, global-route repair and diodes
  came after the outline was frozen from run 11's tree.
- The `rtl` check fails on registers that synthesis merged, which have no partner in the RTL;
  the gate simulations pass. The cause is not proved.
- Mutants in control logic: 13 of 20 caught against 14. Three survivors sit in lane 1's rewind
  path, which no legal stimulus reaches (the lane is the first user of every spectrum bank, and
  the banks refuse only in BIST after the lanes have drained); this unreachable logic is a
  weakness of the lane. Three more change no port value, and the last (lane 0 clock-gate
  linger) shifts pass lengths by up to 3 cycles, where the specification gives only the
  workload's worst figures.
- `runs/signoff.csv` has no row yet; the `record` item fails until a run with `--record`.
- The design is about three times the planned size (forty 16-bit multipliers).
- The resampling ratio is not refined after the search (second-review case 1), in the reference
  model only (`python3 model/findings.py --refine`).

## RTL freeze

The RTL is frozen at commit 82896fa: from now on an RTL change needs a reason from a report, a
review or a failing test. The measured areas after the clock tree of run 11 and the outline they
give at 53% are listed in `runs/11_rtl_freeze.rst`; run 13 took that outline (core 2,380 um, die 3,092 um).

## Tools

The project needs the installed `signoff` command (the project's sign-off: only its `SIGNOFF PASS`
counts as signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make test` | The CI test: lock, design, bench, coverage and mutants in `signoff`, the flow through global placement, the early sign-off of the placed database, and the floorplan check with its self-test |
| `make signoff` | Layout to GDS (`make layout`, `make gds`), the whole `signoff` run, the project's own checks and their self-tests, and the hand-off views |
| `make own-checks` | Scan flush, four-state reset check and BIST on the final netlist; IR drop and current density, clock skew and utilization |
| `make own-checks-bad` | The self-tests of those checks, each on a broken input that must fail |
| `make bench` | All testbench runs in Verilator (`tests/bench/run.sh`) |
| `make unit` | Unit testbenches of the lane, the estimation and combining units, the infrastructure and the core |
| `make cases` | Regenerates the testbench cases in `tests/cases/` from the reference model |
| `make place` | Synthesis, floorplan, power grid, placement and scan stitching (`flow/Makefile.inc`) |
| `make -f flow/Makefile.inc eco FLOW_VARIANT=run` | ECO round on a routed variant with the last sign-off run's parasitics, written as the variant `run_eco` (`flow/eco.tcl`) |
| `make count UNIT=orx_mrc` | Cell count of one unit |

CI (`.ci/run`) calls `make test`. `VARIANT=name` picks the flow variant for `make layout` and
`make signoff`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `tests/bench/` | Self-checking chip testbench and its runner |
| `tests/unit/` | Unit testbenches |
| `tests/cases/` | Testbench cases generated by `model/gen_cases.py` |
| `tests/scan/`, `tests/xcheck/`, `tests/bist/` | Netlist testbenches of the scan flush, the reset check and BIST |
| `model/` | Bit-exact reference model, channel model and the design review findings |
| `constraints/` | SDC for the `func`, `shift` and `capture` modes, and the flow's SDC |
| `flow/` | OpenROAD-flow-scripts configuration and hooks: pads, floorplan, macros, keep-out, grid, scan, trees, routing, GDS finish |
| `scripts/` | Floorplan, utilization, skew, IR and current-density checks, netlist simulations, hand-off views |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface and design review |
| `runs/` | Run table, run records and the layout picture |
