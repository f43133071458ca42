# Hennebont-ORX

Hennebont-ORX is a four-element underwater acoustic OFDM array receiver in IHP SG13G2. It takes the
complex baseband samples of four hydrophones (96 kS/s, 512 subcarriers, QPSK, a pilot on every fourth
subcarrier), searches the Doppler ratio on each packet's preamble, resamples, derotates and transforms
each element, estimates the four channels and combines them by maximum-ratio combining into two 8-bit
LLRs per data subcarrier. The core runs at 118 MHz; the chip is one flat level, `orx_chip`, with ten
512 x 64 SRAM macros and a ring of 85 pads.

![Routed chip](runs/routed.png)

The routed, filled and sealed chip of the hand-off database `run27_eco2` is shown above
(Metal2 to TopMetal2, rendered from its GDS by `flow/render_gds.py`): a 2,480 um core in a
3,194 um die, five rows of two SRAM macros 40 um from the west and east core edges (rows 3 and
4 one placement row apart), the logic channels between them and the central spine with its two
cell-free 24 um strips for Metal2 fill, the empty south-west keep-out, the TopMetal1 and
TopMetal2 grid, the pad ring and the seal ring.

## Status

The chip is **not signed off**. The RTL of commit 3d3ee97 (the ratio refinement of specification
section 13.9, the timing fixes of runs 28 to 36, the repair of three defects: the BIST exit, the
rounding of the estimate's turn and refresh, and the ring-reset settings copy, and the mend of
an out-of-range Booth digit read in the Farrow multiplier) is being laid out as run 40
(`make signoff VARIANT=run40`, flow of commit 0a3c8e5: layout, two ECO rounds with the clock
step of commit bd1300b, the whole sign-off run). Run 38, the first layout of that RTL, stopped
in its global route: each incremental start call cleared the router's allow-congestion flag,
and its closing incremental route stopped with GRT-0232 (routing congestion too high); commit
70fa7e1 keeps the flag. Run 39 (flow of 70fa7e1) placed at -0.207 ns, read -0.217 ns after the
tree (hold +0.072 ns) and ended its global route with 8 overflowed edges of one track each and
no GRT-0232, but at -2.300 ns after 81 minutes of timing repair on the global route's
parasitics; its build area was lost in its detailed route. Run 40 leaves timing repair to the
ECO rounds on sign-off's parasitics (`SKIP_INCREMENTAL_REPAIR`, `runs/34_defect_repair.rst`).
No sign-off figure of the RTL of 3d3ee97 exists yet.

Run 37 laid out the RTL of commit dc5e52e, which the workload bench passes, but its netlist
failed the same bench (wrong search candidates, 1,621 of 3,072 bits in error). The cause was
the Farrow multiplier's ninth Booth digit, which read bit 18 of an 18-bit vector: Verilator
reads the missing bit as 0, the synthesis front end as an undefined bit that synthesis took as
1. Commit 3d3ee97 widens the vector; `make bench-elaborated` now runs the chip bench on the RTL
as the synthesis front end elaborates it, and fails on the RTL before the mend
(`runs/34_defect_repair.rst`). Run 37's figures remain the best measure of the flow on the
final RTL's size: its tree stage repaired setup from the placed -0.706 ns to -0.106 ns; its
global route left 10 overflowed edges of one track each at the corners of the back-to-back
macro rows and ended at -1.498 ns on its own estimate, after the electrical repair of
`flow/post_grt.tcl` whose reroute sent one u_search net 250 um out of its way; its detailed
route ended with no violation and no antenna violation (antennas are repaired after detailed
routing, `SKIP_ANTENNA_REPAIR`). The timing run of `signoff` on it read setup -1.321 ns, hold
-0.110 ns (func) and -0.332 ns (shift and capture), a port-register clock skew of 0.610 ns,
15 clock pins at 219 ps and 3 SRAM input slews over their limits; its first ECO round,
`run37_eco`, read setup -0.512 ns on 9 endpoints, hold met, electrical met and clock slew
204.6 ps on 8 pins; the second, `run37_eco2`, read setup -0.153 ns on 3 endpoints and 217.8 ps
on 7 u_mbist clock pins of one leaf net. The ECO round's new clock step (commit bd1300b), which
reads every clock pin's slew at typical and splits each net with a pin over 135 ps, made
`clocks` pass on a third round (`run37_eco3`, setup -0.216 ns on the same est0-to-estimator
path). Utilization on run 37's routed database is 54.18% against the band of 52.5
to 53.5% (fail). The last whole sign-off run is that of `run27_eco2`, the hand-off database of
the RTL before the refinement: SIGNOFF OPEN with 28 checks passing and `slack` open (setup
-0.151 ns on 12 endpoints). Read per um2 of cut, its supply vias also miss the current-density
target (Via1 to Via3 1.09, Via4 1.44 of 70% of the limit). Release 1.0 has not been made.

Run 34 (commit 6459f94's RTL, with a 12 um core ring and 5 um Metal5 straps over the SRAMs for
more via cuts) placed at -0.089 ns and read -0.583 ns after the tree on lane 1's FFT, where a
rippled product sum and the butterfly add share a cycle and three nets detour round spec3.
Run 35 kept that sum as an adder block, which ABC mapped as a 32-bit ripple (placed -2.020 ns),
and named buf_8 as the clock tree's leaf buffer (utilization after the tree 52.73%, from
53.59%). Run 36 drew every kept adder as a Kogge-Stone tree of library cells: placed at
-0.099 ns, it read -0.495 ns after the tree on the rippled butterfly add behind the product sum
(53.14%). Run 37 puts that add on kept adders too and placed at -0.706 ns on the FFT
multiplier's final add, which ABC maps as a ripple, since the flow's ABC script maps for the
longest path and recovers area on every shorter one. A delay target in that mapping cannot
tighten it (targets of 3.0, 4.5 and 6.0 ns gave identical netlists), and mapping without area
recovery grew the synthesized area by 0.8 mm2 (`runs/34_defect_repair.rst`).

The function run of `signoff` (lock, design, bench, coverage, mutants) on commit 975eab4 (the
RTL of 3d3ee97) passed: 11 bench runs, 98.08% of lines and 96.91% of branches, 27 of 30 mutants and 15 of 20
in control. Each of the three defects has a bench check that fails on the RTL before the repair
(`doc/design_review.rst`). CI trials in a fresh clone with an empty HOME passed on commits
f520772 and 8c5b7e4 (68 minutes each, beside the layout runs; 8c5b7e4 has the cell-drawn
adders), and CI passed on commit 0c814cc, which has the RTL of dc5e52e (4,411 s). A CI trial of
commit c8011c2 (the RTL of 3d3ee97 and the elaborated-RTL bench) in a fresh clone with an empty
HOME passed in 6,232 s, beside run 38 and an ECO trial. A CI trial of commit ac38a80 (the
flow's ECO-round options) passed in 4,932 s, beside run 39.

Open items (each in `signoff/pending` or `doc/design_review.rst`):

- Every check of `signoff` on the final RTL (commit 3d3ee97): run 40 lays it out; its route,
  ECO rounds and the whole sign-off run are still to be made.
- Global routing leaves 10 overflowed edges at the macro-row corners (run 37), which the
  detailed router took (no violation), and detours about 1,500 nets by over 100 um, most beside
  the east macro column; the repair after the global route is undone there by its own reroute.
- Supply via current density: the new grid (29 cuts at the ring stacks, 60 on full macro
  stripes, 18 where a strap overlaps the end of a short `VDD!` stripe) is not yet measured, and
  the check's per-um2 reading and its new self-test case have not yet run, for want of a
  sign-off run of a routed database.
- Utilization: the outline was fixed at RTL freeze at 53% (run27_eco2: 53.21%); run 37 read
  53.21% after the tree and 54.18% on its routed database (the global route's repairs added
  1,380 buffers and 643 hold cells, and the antenna diodes 0.38%), outside the band of 52.5 to
  53.5%.
- The ratio refinement's pull-in needs 12 or more candidates, and a large DC offset skews its
  slope (review cases T2 and T8); the model has no overrun rule (T6). Under Doppler the
  outermost subcarriers lose about 8 to 15 bits a block (interface section 7).
- Mutant survivors, each with the reason that no legal stimulus reaches it, are listed in
  `runs/target_history.md`.
- The ECO stage's targets come from the sign-off report before it, which names only the worst
  pin of each failed clock item.
- Run 32's ECO route (`run32_eco`) left 33,301 routing violations after its first pass and 9,067
  after its fourth, far above run27_eco's 1,307, and had not converged; its repair had touched
  more nets than run27_eco's, and the cause is not yet known.

## Targets

Each figure names its run and the commit that built it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Data block, two lanes | at most 24,000 cycles | 22,965 cycles | bench `+test=workload`, 975eab4 |
| Search candidate, two lanes | at most 21,000 cycles | 20,703 cycles | bench `+test=workload`, 975eab4 |
| Testbench | every run passes | 11 of 11 runs (16 of 16 items) | `signoff --only` function run, 975eab4 |
| Coverage | 90% of lines and branches | 98.08% of lines, 96.91% of branches | `signoff --only` function run, 975eab4 |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 15 of 20 in control | `signoff --only` function run, 975eab4 |
| Placed setup, slow | no worse than -0.1 ns | -0.706 ns, TNS -2.44 ns (fail; FFT multiplier's final add); run 36: -0.099 ns | run 37, dc5e52e |
| Placed setup, slow | no worse than -0.1 ns | -0.207 ns, TNS -0.378 ns (fail); after the tree -0.217 ns | run 38, 3d3ee97 |
| Setup after the tree, slow | | -0.106 ns (TNS -0.127 ns), hold +0.092 ns; run 36: -0.495 ns | run 37, dc5e52e |
| Global routing | no overflow | 10 overflowed edges (one track each), at the corners of the back-to-back macro rows (fail); run 34: 40 | run 37, dc5e52e |
| Detailed routing | no violation | none, and no antenna violation after three repairs (871 diodes) | run 37, dc5e52e |
| Setup and hold, timing run of `signoff` on the routed database | no negative slack | setup -0.512 ns (9 endpoints, fail), hold met; before the ECO round (run37): -1.321 ns, hold -0.332 ns | run37_eco, dc5e52e |
| Workload bench on the final netlist | passes | fails (search candidates 8888 for 4444; 1,621 of 3,072 bits in error; an out-of-range Booth digit, mended in 3d3ee97) | run37 (`power` run of `signoff`), dc5e52e |
| Chip bench on the RTL as synthesis elaborates it | every run passes | 11 of 11 runs; the copy before the mend fails the workload | `make bench-elaborated`, 3d3ee97 |
| Setup at sign-off, slow | no negative slack | -0.151 ns on 12 endpoints | run27_eco2, 56951c2 (RTL before the refinement) |
| Hold, every mode and corner | no negative slack | met | run27_eco2, 56951c2 |
| DRC, LVS, antennas, seal ring, fill | clean | pass (863 rules, LVS 25 of 25) | run27_eco2, 56951c2 |
| Static IR drop at 1.25 x workload | 2% per rail | VDD 0.719%, VSS 0.561% | run27_eco2, 56951c2 |
| Current density at 1.25 x workload | 70% of the LEF limit | wires 0.860 of that limit (Metal1); vias read per um2 of cut: Via1 to Via3 1.09, Via4 1.44 (fail) | run27_eco2, 56951c2 |
| Core utilization | 53% (52.5 to 53.5%) | 54.18% on the routed database (fail); run27_eco2: 53.21% | run 37, dc5e52e |
| Instances as placed | about 33,000 planned, corrected to about 119,000 (specification section 9) | 119,298 cells and 10 macros | run27_eco2, 56951c2 |
| Netlist scan flush, reset check, BIST | pass | pass | run27_eco2, 56951c2 |

## Tools

The project needs the installed `signoff` command (the project's sign-off: only its `SIGNOFF PASS`
counts as signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make test` | The CI test: lock, design, bench, coverage and mutants in `signoff`, the chip bench on the elaborated RTL and its self-test, the flow through global placement, the early sign-off of the placed database, and the floorplan check with its self-test |
| `make signoff` | Layout to GDS (`make layout`, `make gds`), the ECO rounds (`ECO_ROUNDS`, 2 by default: a timing run of `signoff` on each variant, its ECO round and GDS; `ECO_START` goes on from rounds already made), the whole `signoff` run on the last round, the project's own checks and their self-tests, and the hand-off views |
| `make own-checks` | Scan flush, four-state reset check and BIST on the final netlist; IR drop and current density, clock skew, utilization and the pad check |
| `make handoff`, `make check-handoff` | Hand-off views of the final database (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC of each mode) in `build/handoff`, and their check against the database |
| `make pad-list`, `make check-pads` | The pad list of the final database (`doc/pad_list.rst`, `build/handoff/pad_list.csv`) and its check against the specification's pad plan |
| `make power-integrity` | IR drop, current density and supply pad currents of the final sign-off run (`doc/power_integrity.rst`) |
| `make own-checks-bad`, `make check-handoff-bad` | The self-tests of those checks, each on a broken input that must fail |
| `make bench` | All testbench runs in Verilator (`tests/bench/run.sh`) |
| `make bench-elaborated`, `make bench-elaborated-bad` | The chip bench on the RTL as the flow's synthesis front end elaborates it, undefined bits set to 1 (`tests/bench/elaborated.sh`), and its self-test on a copy with an out-of-range Booth digit read |
| `make unit` | Unit testbenches of the lane, the estimation and combining units, the infrastructure and the core |
| `make cases` | Regenerates the testbench cases in `tests/cases/` from the reference model |
| `make place` | Synthesis, floorplan, power grid, placement and scan stitching (`flow/Makefile.inc`) |
| `make -f flow/Makefile.inc eco FLOW_VARIANT=run ECO_SPEF=build/signoff/NAME/parasitics` | ECO round on a routed variant with a sign-off run's parasitics and the clock pins its report names (`ECO_REPORT`, by default the `report.json` beside the parasitics), written as the variant `run_eco` or `ECO_VARIANT` (`flow/eco.tcl`, `flow/clock_eco.tcl`); `make gds VARIANT=run_eco` then writes its sealed, filled GDS |
| `make -f flow/Makefile.inc supply-mend FLOW_VARIANT=run` | Joins the supply pins of the cells kept with `dont_touch` on a finished variant from before commit f127be6, written as the variant `runs` (`flow/supply_mend.tcl`) |
| `make count UNIT=orx_mrc` | Cell count of one unit |
| `make unit-count VARIANT=name` | Placed cells of each unit by class (registers, logic, buffers, hold cells, ties, antenna diodes) |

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
| `doc/` | Specification, interface, design review and the integration notes (with the generated pad list, power-integrity tables and hand-off views) |
| `runs/` | Run table, run records (`runs/rtl_changes.rst`, `runs/target_history.md` and one record per deciding run) and the layout picture |
