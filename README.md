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
the last DRC result. Sign-off found 65 shorts between port nets and their bond pads in
run 17; the bond-pad stage (`flow/bondpad_nets.tcl`) mends its database as run17b, on which
`routing` and `lvs` pass (`--only`, out folders `build/signoff/run17b_routing` and
`run17b_lvs`). Run17b is the hand-off database from this commit on. A CI trial of commit
7cd15b6 in a fresh clone with an empty HOME passed (`.ci/run`, about 30 minutes). Run 18 (the same RTL
with the placement wire model scaled to global routing) stopped twice in global routing, on the
overflowed edges at the inner corners of SRAM rows 3 and 4 that the incremental route after
repair refuses; it wrote no database after the tree. Figures name the run that made them.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Data block throughput, two lanes | at most 24,000 cycles | 22,859 | `+test=workload` |
| Search candidate, two lanes | at most 21,000 cycles | 20,703 | `+test=workload` |
| Testbench on RTL and netlists | every run passes | 16 of 16 on RTL; gate simulation 22 of 22 on the synthesized and final netlists | run 17 sign-off |
| Coverage of the RTL | 90% of lines and branches | pass | run 17 sign-off |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30; 13 of 20 in control | `make function` on commit 4263904 (the same survivors as run 13) |
| Equivalence, structure, crossings, size | pass | pass (crossings 12 of 12) | run 17 sign-off |
| Final netlist against the RTL (`rtl`) | pass | fail: 526 of 9,285 registers and 769 macro inputs differ, 886 RTL registers without a partner; not run on run 17 | run 13 sign-off |
| Placed setup, slow corner | WNS no worse than -0.42 ns | -0.168 ns | run 17 |
| Global routing | no overflow | 26 overflowed edges at the inner corners of SRAM rows 3 and 4, cleared by detailed routing | run 17 |
| Detailed routing, antennas | no violation | 0 violations, 0 antenna violations; `routing` counted 65 shorts of port nets with their bond pads in run 17 and none after the bond-pad stage (run17b) | run 17 and run17b sign-off |
| Setup, slow corner, sign-off parasitics | no negative slack | -0.988 ns on 103 endpoints (func; MRC product `prod6` and Farrow `coef_a3`); run 13 -1.914 ns on 565 | run 17 sign-off |
| Hold, every mode, slow and fast | no negative slack | func -0.050 ns on 15 endpoints at fast; shift and capture -3.559 ns on 421 to 483 endpoints from `smp_data` to the intake registers | run 17 sign-off |
| Recovery and removal, capture mode | no negative slack | removal -2.524 ns on 7,203 of 8,226 `rst_core_n` endpoints at slow (run 13: -2.479 ns) | run 17 sign-off |
| Slew, capacitance, fanout | Liberty and SDC limits | 19 slew and 20 capacitance misses at slow (run 13: 179 and 113) | run 17 sign-off |
| Port budgets at pads | against the clock pin | pass (34 of 34 items) | run 17 sign-off |
| Clock slew and port-register skew | 150 ps, 0.5 ns | 350.6 ps at typical on three `u_raw3` read-data registers; `u_raw3.neg_en` 0.707 ns from the mean (1 of 26) | run 17 sign-off |
| Static IR drop at 1.25 x workload power | 2% per rail | VDD 0.665%, VSS 0.511% (workload 128.2 mW) | `scripts/check_ir_em.py`, run 17 sign-off |
| Current density at 1.25 x workload power | 70% of the LEF DC limit | largest 0.556 of that limit (a Metal1 rail) | `scripts/check_ir_em.py`, run 17 |
| Core utilization | 53% | 54.64% (cells 28.16%, macros 26.48%) | `scripts/check_utilization.tcl`, run 17 |
| Instances as placed | about 33,000 | 106,207 without fill and pad ring | run 17 |
| Scan flush, four-state reset check, BIST | pass on the final netlist | pass, pass, pass | `make own-checks VARIANT=run17`; the self-tests were last run on run 13 |
| SRAM clock pins against the registers | within 0.5 ns | at most 0.494 ns from the register mean at slow, 0.415 at typical, 0.365 at fast | `scripts/check_skew.tcl`, run 17 |
| Seal ring, fill, DRC, LVS | clean | LVS on run 17: 24 of 25, failing on the 65 bond-pad shorts; run17b 25 of 25; DRC not run on run 17; run 13 failed on 7 density windows of 800 um over the central logic area (M2Fil.h 4, M3Fil.h 3), and the fill since then reaches 25.8% on Metal3 and 23.7% on Metal2 on run 13's layout (estimate) | run 17 and run17b sign-off, run 13 whole sign-off run |
| Testbench run time | under 40 s for all runs | about 31 to 37 s | `signoff run --only bench` |

Open items, each also in `signoff/pending` or the review table (`doc/design_review.rst`):

- Setup at sign-off, -0.988 ns on 103 endpoints in run 17. The worst paths are the MRC's
  17 x 16 multiply (`prod6`, 46 cells in one cycle) and the Farrow coefficient `coef_a3` behind
  its phase select; synthesis maps logic for area (`ABC_AREA`), and a trial mapping for delay
  added about 132,000 um2 of cells (synthesis figure, not placed). Two causes of the gap between
  the placement model and global routing were found on run 16 (`runs/17_search_pipeline.rst`):
  global routes carry 1.20 times the Steiner wire capacitance on nets of 5 fF and more, and the
  clock tree's trunk nets beside the macro edges take staircase routes through the full Metal2
  and Metal3 of the spine (0.47 ns of late launch on the worst path). The first is in the
  placement model since commit 737075e (run 18); holding clock nets to Metal4 and Metal5 was
  tried in run 18 and taken back, since global routing then stopped (below).
- Global routing overflows at the inner corners of SRAM rows 3 and 4 (25 to 44 edges). Detailed
  routing cleared them in runs 16 and 17, but ORFS's incremental route after repair refuses
  them, which stopped run 18 twice (GRT-0116) and, with the incremental routes allowed
  congestion, once more after antenna repair (EST-0005).
- Hold in shift and capture (-3.559 ns, `smp_data` to the intake registers through the intake's
  clock mux) and removal in capture (-2.524 ns from `rst_core_n`) stand since run 13's whole run;
  the shift and capture constraints of these ports are to be worked over with their reasons.
- Electrical (19 slew and 20 capacitance misses at slow) and clock slew (350.6 ps on three
  `u_raw3` read registers behind a detour buffer on their clock net) in run 17.
- LVS of run 17 fails on 65 shorts between port nets and their bond pads, which the flow had
  taken off the nets; the bond-pad stage (`flow/bondpad_nets.tcl`, `make -f flow/Makefile.inc
  bondpad-mend`) joins them, and `routing` and `lvs` pass on the result (run17b). The flow
  joins them itself from commit 673706d on.
- DRC was not run on run 17. Run 13 had seven 800 um windows over the central logic area under
  25% Metal2 and Metal3 density; the fill now stands at the kit's minimum spacings, which lifts
  Metal3 over the limit but leaves Metal2 at 23.7% on run 13's layout (estimate). Pad.fR is a
  recommended rule that the kit's pad cells break with their bond pads; sign-off does not count it.
- Utilization is 54.64% against 53%: the detour buffers, global-route repair and diodes came
  after the outline was frozen from run 11's tree.
- The `rtl` check (run 13) fails on registers that synthesis merged, which have no partner in
  the RTL; the gate simulations pass. The cause is not proved. It was not run on run 17.
- Mutants in control logic: 13 of 20 caught against 14. Three survivors sit in lane 1's rewind
  path, which no legal stimulus reaches (the lane is the first user of every spectrum bank, and
  the banks refuse only in BIST after the lanes have drained); this unreachable logic is a
  weakness of the lane. Three more change no port value, and the last (lane 0 clock-gate
  linger) shifts pass lengths by up to 3 cycles, where the specification gives only the
  workload's worst figures.
- The design is about three times the planned size (forty 16-bit multipliers).
- The resampling ratio is not refined after the search (second-review case 1), in the reference
  model only (`python3 model/findings.py --refine`).

`runs/signoff.csv` holds the figures of run 17's sign-off run (`--record`).

## RTL freeze

The RTL is frozen at commit 82896fa: from now on an RTL change needs a reason from a report, a
review or a failing test. One change came after the freeze: commit 4263904 registers the
search's read data after the element select and after the L value, for run 16's worst setup
paths (-2.10 ns after global routing, `runs/17_search_pipeline.rst`); a pilot pass takes 518
cycles instead of 516. The measured areas after the clock tree of run 11 and the outline they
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
