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

The chip is **not signed off**, and no layout of the final RTL has finished. The final RTL is
that of commit 3d3ee97: the ratio refinement of specification section 13.9, the timing fixes of
runs 28 to 36, the mends of the estimate's rounding, the BIST exit (a command or a packet just
after `bist_done`), the ring-reset settings copy, and of an out-of-range Booth digit read in the
Farrow multiplier. Run 40 lays it out with the flow of commit 0a3c8e5 (`make layout gds
VARIANT=run40`, then `make eco-rounds VARIANT=run40 ECO_ROUNDS=1` and the whole sign-off run on
`run40_eco`):

- Its synthesized netlist passes all 11 bench runs at gate level from three random starts and
  from all ones, the workload bench among them (`signoff --only gatesim,size`,
  `build/signoff/run40_synth_gatesim`; the final-netlist half of that group waits for the final
  database).
- It placed at -0.207 ns, read -0.217 ns after the tree (hold +0.072 ns), left 8 overflowed
  edges of one track each after the global route, and routed with no violation and no antenna
  violation (8,889,288 um of wire, 125,216 cells and 10 macros, utilization 53.95%).
- The timing run of `signoff` on `run40` read setup -5.676 ns on 578 of 22,276 endpoints (est1's
  `A_DIN[8]` behind a hold cell whose net the global route's last reroute sent round the macro,
  then u_search's `pair_q` at -1.75 ns), hold -0.447 ns (fast, 230 endpoints; the global
  route's hold repair is left to the ECO rounds), 7 slew and 3 load misses on that net and one
  other, and a port-register clock skew of 0.772 ns.
- Its first ECO round (`run40_eco`) repaired setup to -0.153 ns and hold to +0.030 ns in its own
  timing on sign-off's parasitics (the functional step's closing report, with its new nets on
  the placement estimate, read -0.597 ns and hold -0.152 ns). Its route of 2,076 nets still
  had 287 violations after its fourteenth pass, 2 h 20 min in, when this was written; its timing
  run and the whole sign-off run on it are not made.

The last finished layout is `run27_eco2` (RTL of commit 56951c2, shown above), whose whole
sign-off run is SIGNOFF OPEN with 28 checks passing and `slack` open (setup -0.151 ns on 12
endpoints); its supply vias, read per um2 of cut, miss the current-density target (Via1 to Via3
1.09, Via4 1.44 of 70% of the limit). It carries four defects mended since: the rounding of the
estimate's turn and refresh (clean packets at low levels or slow forgetting lose bits), a BIST
command and a packet in the first core cycles after `bist_done` (dropped), and the ring reset
near a settings copy (old or mixed settings). Run 37 (RTL of dc5e52e) carries the Booth-digit
defect, which its netlist showed on the workload bench; `make bench-elaborated` runs the chip
bench on the RTL as the synthesis front end elaborates it and fails on the RTL before the mend.
The stories of runs 34 to 40 are in `runs/34_defect_repair.rst`. Release 1.0 has not been made.

The function run of `signoff` (lock, design, bench, coverage, mutants) on commit 975eab4 (the
RTL of 3d3ee97) passed: 11 bench runs, 98.08% of lines and 96.91% of branches, 27 of 30 mutants and 15 of 20
in control. Each mended defect has a check that fails on the RTL before its mend: the bench
checks of the estimate's rounding, the BIST exit and the ring-reset copy (`doc/design_review.rst`),
and `make bench-elaborated` for the Booth digit (`make bench-elaborated-bad` runs it on a copy
with the out-of-range read). CI trials in a fresh clone with an empty HOME passed on commits
f520772 and 8c5b7e4 (68 minutes each, beside the layout runs; 8c5b7e4 has the cell-drawn
adders), and CI passed on commit 0c814cc, which has the RTL of dc5e52e (4,411 s). A CI trial of
commit c8011c2 (the RTL of 3d3ee97 and the elaborated-RTL bench) in a fresh clone with an empty
HOME passed in 6,232 s, beside run 38 and an ECO trial. A CI trial of commit ac38a80 (the
flow's ECO-round options) passed in 4,932 s, beside run 39.

Open items (each in `signoff/pending` or `doc/design_review.rst`):

- Every check of `signoff` on the final RTL (commit 3d3ee97): run 40 is routed; its first ECO
  round's route had not converged (287 violations after 14 passes) when this was written, and
  the whole sign-off run, with the gate-level runs of the final netlist, is still to be made.
- The ECO route of run 40's first round converges slowly (2,076 nets; 19,288 violations after
  the first pass, 287 after the fourteenth) and runs on about one thread from its third pass; the
  cause is not yet known.
- Global routing leaves 8 overflowed edges of one track each at the macro-row corners (run 40),
  which the detailed router takes (no violation). The electrical repair after it
  (`flow/post_grt.tcl`) and its incremental reroute took run 40 from -2.639 ns after the first
  route to -5.472 ns on the global route's parasitics, through a hold cell's net to est1's
  `A_DIN[8]` routed round the macro; the ECO route's lower capacity adjustments set in that
  session did not change it (trial `run40b`), and the cause is not yet found.
- Supply via current density: the new grid (29 cuts at the ring stacks, 60 on full macro
  stripes, 18 where a strap overlaps the end of a short `VDD!` stripe) is not yet measured, and
  the check's per-um2 reading and its new self-test case have not yet run, for want of a
  sign-off run of a routed database.
- Utilization: the outline was fixed at RTL freeze at 53% (run27_eco2: 53.21%); run 40 reads
  53.95% on its routed database (run 37: 54.18%), outside the band of 52.5 to 53.5%.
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
| Placed setup, slow | no worse than -0.1 ns | -0.207 ns, TNS -0.378 ns (fail) | run 40, 0a3c8e5 (RTL of 3d3ee97) |
| Setup after the tree, slow | | -0.217 ns (TNS -1.369 ns), hold +0.072 ns | run 40, 0a3c8e5 (RTL of 3d3ee97) |
| Global routing | no overflow | 8 overflowed edges (one track each: Metal2 3, Metal3 1, Metal4 4), at the corners of the back-to-back macro rows (fail) | run 40, 0a3c8e5 (RTL of 3d3ee97) |
| Detailed routing | no violation | none, and no antenna violation after three repairs (709 diodes) | run 40, 0a3c8e5 (RTL of 3d3ee97) |
| Setup and hold, timing run of `signoff` on the routed database | no negative slack | setup -5.676 ns on 578 endpoints, hold -0.447 ns at fast on 230 endpoints (fail, before the ECO rounds) | run 40, 0a3c8e5 (RTL of 3d3ee97) |
| Workload bench on the gate-level netlists | passes | the synthesized netlist passes all 11 bench runs from four starts each; the final netlist is not yet run | run 40, 0a3c8e5 (RTL of 3d3ee97), `signoff --only gatesim` |
| Chip bench on the RTL as synthesis elaborates it | every run passes | 11 of 11 runs; the copy before the mend fails the workload | `make bench-elaborated`, 3d3ee97 |
| Setup at sign-off, slow | no negative slack | -0.151 ns on 12 endpoints | run27_eco2, 56951c2 (RTL before the refinement) |
| Hold, every mode and corner | no negative slack | met | run27_eco2, 56951c2 |
| DRC, LVS, antennas, seal ring, fill | clean | pass (863 rules, LVS 25 of 25) | run27_eco2, 56951c2 |
| Static IR drop at 1.25 x workload | 2% per rail | VDD 0.719%, VSS 0.561% | run27_eco2, 56951c2 |
| Current density at 1.25 x workload | 70% of the LEF limit | wires 0.860 of that limit (Metal1); vias read per um2 of cut: Via1 to Via3 1.09, Via4 1.44 (fail) | run27_eco2, 56951c2 |
| Core utilization | 53% (52.5 to 53.5%) | 53.95% on the routed database (fail); run27_eco2: 53.21% | run 40, 0a3c8e5 (RTL of 3d3ee97) |
| Instances as placed | about 33,000 planned, corrected to about 119,000 (specification section 9) | 125,216 cells and 10 macros on the routed database (10,066 registers, 25,692 buffers, 2,137 hold cells, 4,169 antenna diodes); run27_eco2: 119,298 | run 40, 0a3c8e5 (RTL of 3d3ee97) |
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
