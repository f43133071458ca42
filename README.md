# Hennebont-ORX

Hennebont-ORX is a four-element underwater acoustic OFDM array receiver in IHP SG13G2. It takes the
complex baseband samples of four hydrophones (96 kS/s, 512 subcarriers, QPSK, a pilot on every fourth
subcarrier), searches the Doppler ratio on each packet's preamble, resamples, derotates and transforms
each element, estimates the four channels and combines them by maximum-ratio combining into two 8-bit
LLRs per data subcarrier. The core runs at 118 MHz; the chip is one flat level, `orx_chip`, with ten
512 x 64 SRAM macros and a ring of 85 pads.

![Routed chip](runs/routed.png)

The routed, filled and sealed chip of run 24 is shown above (Metal2 to TopMetal2, rendered from
its GDS by `flow/render_gds.py`): five rows of two SRAM macros 40 um from the west and east
core edges (rows 3 and 4 one placement row apart), the logic channels between them and the
central spine with its two cell-free 24 um strips for Metal2 fill, the empty south-west
keep-out, the TopMetal1 and TopMetal2 grid, the pad ring and the seal ring.

## Status

The design is **not signed off**. The hand-off database is still run17b: run 17 (RTL of commit
4263904, flow of commit 244c03d, fill of commit f950640; `runs/17_search_pipeline.rst`) with
the bond-pad stage, on which `routing` and `lvs` pass.

Run 24 (commit bc56e28 with the global-route hook of commit 8531dd9 and the func SDC of commit
670ddfd; `runs/23_carry_save.rst`) is the latest chip: the LS products and the MRC's `prod6` in
carry-save form, the banks' falling-edge BIST registers without reset, reset delay cells in
front of each test bypass and a buffer at the test_mode pad (the test-mode step after the
tree), 0.45 ns of SRAM hold margin in the flow, 24 um Metal2 strips with a Metal2 obstruction,
and rebuffer chains taken out before the global route. It placed at -0.504 ns (run 21:
-1.817), its global route left 4 overflowed edges and its repair -0.999 ns on 124 endpoints
(`u_mrc.prod4`), and detailed routing ended with 0 violations and 0 antenna violations.
`signoff run` on it with every check but `drc`, `lvs` and `mutants` (`VARIANT=run24`,
`build/signoff/run24`, `--record`) gives SIGNOFF FAIL: 21 checks pass (among them `routing`,
`antenna`, `ir`, `power` at 142.2 mW, `grid`, `gatesim` 22 of 22, `equiv`, `crossings` and
`sdc`'s 34 port items), `sdc` fails only on its pending row, which had nothing left to hold
(removed from HEAD), and `slack`, `clocks`, `electrical` and `rtl` stay open. The sample
port's hold in shift and capture and capture removal at 7,200 reset endpoints, which run 17
missed, now pass (removal misses only at the core synchronizer's own 2 registers); func hold at
the SRAM data inputs and the test_mode pad's transition, which run 21 missed, are met; setup is
-1.8135 ns on 119 endpoints (run 21: -1.234 ns on 50), the CORDIC rotation that HEAD makes
two-cycle. `drc` and `lvs` run on their own
(`build/signoff/run24_drc`, `build/signoff/run24_lvs`): LVS passes 25 of 25 items, and the
density deck finds no window under its limits (run 21: three 800 um windows under 25% Metal2);
the DRC's other decks had not ended when this was written.

Run 23a (commit c1be0d2) placed at +0.021 ns but stopped at the end of its global-route step
after 80 minutes: OpenROAD refused the step's last parasitics estimate after its antenna
repair (EST-0005), before the database was written; `flow/pre_route.tcl` now reads the route
again in that case, which run 24 needed too. Run 23b (run 23a with the two-bit BIST RTL and
the timing-driven placement keeping none of its repairs) placed at -3.203 ns and was stopped.

HEAD is ahead of run 24, in no layout yet:

- the CORDIC's rotation takes two cycles (commit 6704560), for run 23a's worst path after the
  tree (-0.814 ns); the workload's block pass is 22,874 cycles;
- the MRC's `prod4` and `prod5` are registered in carry-save form (commit c3d390b), for run
  24's worst path after the global-route repair;
- the two-bit BIST pattern and the registers written once (commits 79784a0 and cb0990f, from
  branch `mbist-2bit`), for the `rtl` check; their netlist places with `GPL_KEEP_OVERFLOW` 0.5
  (commit d7c379d: the timing-driven placement keeps its repairs in its second iteration
  only), where keeping both stopped OpenROAD on an assertion (run 22) and keeping neither
  placed at -3.2 ns (run 23b); probe 24m and the CI trials placed it;
- the last repair after the tree is a hold repair again (commit b3521a5): run 24's setup
  repair there strung 45 single-load rebuffer cells on its worst path.

On HEAD's RTL (commit c3d390b, `--only lock,design,bench,coverage,mutants`,
`build/signoff/func_c3d390b`) bench 16 of 16, coverage and mutants (26 of 30, 14 of 20 in
control) pass. CI trials in fresh clones with an empty HOME passed on commit d7c379d (60
minutes) and on commit c3d390b (55 minutes), both beside two flow runs; the later commits
change records and documents only.
Figures name the run that made them.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Data block throughput, two lanes | at most 24,000 cycles | 22,874 on HEAD's RTL (22,859 before the two-cycle CORDIC of commit 6704560) | `+test=workload` |
| Search candidate, two lanes | at most 21,000 cycles | 20,703 | `+test=workload` |
| Testbench on RTL and netlists | every run passes | 16 of 16 on RTL; gate simulation 22 of 22 on the synthesized and final netlists | runs 17, 21 and 24 sign-off |
| Coverage of the RTL | 90% of lines and branches | pass | runs 17, 21 and 24 sign-off; HEAD's RTL |
| Mutants caught | 26 of 30, 14 of 20 in control | pass on HEAD's RTL: 26 of 30 and 14 of 20 in control (commit c3d390b, and the CI trials of commits d7c379d and c3d390b); 13 of 20 in control on the RTL of runs 21 to 24, where mutant 103 (lane 0 clock-gate linger) survived | `signoff run --only mutants` (`build/signoff/func_c3d390b`); CI trials |
| Equivalence, structure, crossings, size | pass | pass (crossings 12 of 12) | runs 17, 21 and 24 sign-off |
| Final netlist against the RTL (`rtl`) | pass | run 24: fail, 553 of 8,949 registers and 688 macro inputs differ (run 21: 423 and 688); registers that equal others inside a unit are merged and left unproved; HEAD's RTL writes them once (commits 79784a0 and cb0990f), and that RTL's synthesized netlist passed (probe, `runs/20_bank_blocks.rst`) but has no layout yet | runs 21 and 24 sign-off |
| Placed setup, slow corner | WNS no worse than -0.42 ns | run 24: -0.504 ns after the placement repair (run 23a: +0.021 ns; run 21: -1.817 ns; flow estimates with the flow's 1 ns transition limit) | runs 21, 23a and 24 flow logs |
| Global routing | no overflow | run 24: 4 overflowed edges (none on Metal2); run 23a: 24, next to the east Metal2 strip; runs 20 and 21: 0 | runs 20, 21, 23a and 24 |
| Detailed routing, antennas | no violation | 0 violations, 0 antenna violations (runs 17, 19, 21 and 24); `routing` and `antenna` pass on run 24 | runs 17, 19, 21 and 24 sign-off |
| Setup, slow corner, sign-off parasitics | no negative slack | run 24: -1.8135 ns on 119 endpoints (TNS -45.05 ns; the CORDIC's rotation `u_cordic.step` to `y_q`, two-cycle from commit 6704560); run 21: -1.234 ns on 50; run 17: -0.988 ns on 103 | runs 17, 21 and 24 sign-off |
| Hold, every mode, slow and fast | no negative slack | run 24: func -0.0275 ns on 1 endpoint at fast (`scan_in[1]` to a scan data pin), shift and capture -0.209 ns on 27 at fast (`scan_in[2]` to `u_ring.u_status_sync.stage[30]`); the sample port and the SRAM data inputs meet hold; run 21: func -0.248 ns at raw1's `A_DIN`; run 17: shift and capture -3.559 ns from `smp_data` | runs 17, 21 and 24 sign-off |
| Recovery and removal, capture mode | no negative slack | run 24: removal -1.0287 ns at slow on 2 of 8,302 endpoints, the core reset synchronizer's own registers; recovery met; run 17: removal -2.524 ns on 7,203 of 8,226 | runs 17 and 24 sign-off |
| Slew, capacitance, fanout | Liberty and SDC limits | run 24: 10 slew misses at slow, all SRAM `A_BM` pins (worst 0.75 ns against 0.5952), 1 capacitance miss (304.5 fF against 300); the test_mode pad's transition is met; run 21: 7 slew misses (`pad_test_mode/p2c` 1.927 ns against 1.2) | runs 21 and 24 sign-off |
| Port budgets at pads | against the clock pin | run 24: pass (34 of 34 items, the test modes at a minimum input delay of 0); run 21: fail with the withdrawn tester timing set | runs 21 and 24 sign-off |
| Clock slew and port-register skew | 150 ps, 0.5 ns | run 24: 218.2 ps at typical on 5 pins (`u_lane.done`); `u_raw3.neg_din[2]` 0.774 ns from the mean at slow (1 of 25 port registers); run 21: 331.1 ps, 0.803 ns | runs 21 and 24 sign-off |
| Static IR drop at 1.25 x workload power | 2% per rail | run 24: VDD 0.690%, VSS 0.541%; run 21: 0.708%, 0.547% | `scripts/check_ir_em.py`, runs 21 and 24 sign-off |
| Current density at 1.25 x workload power | 70% of the LEF DC limit | run 24: largest 0.657 of that limit (a Metal1 rail); run 21: 0.705 | `scripts/check_ir_em.py`, runs 21 and 24 |
| Core utilization | 53% | run 24: 57.37% (cells 30.89%, macros 26.48%; fail); run 21: 56.72% | `scripts/check_utilization.tcl`, runs 21 and 24 |
| Instances as placed | about 33,000 | 114,988 without fill and pad ring (run 24: 114,978 cells and 10 macros); 112,769 (run 21) | runs 21 and 24 |
| Scan flush, four-state reset check, BIST | pass on the final netlist | pass, pass, pass (runs 17, 19, 21 and 24; run 24: 1,450 shift cycles, 1,024 output bits) | `make scan-flush xcheck bist-netlist VARIANT=run24`; the self-tests (`make own-checks-bad VARIANT=run19`) all rejected their broken inputs |
| SRAM clock pins against the registers | within 0.5 ns | run 24 at slow: the SRAM clock pins 0.736 ns from the register mean, the output-port registers 0.742 ns (fail); run 21: 0.578 and 0.689 ns | `scripts/check_skew.tcl`, runs 21 and 24 |
| Seal ring, fill, DRC, LVS | clean | LVS of run 24: 25 of 25 (`--only lvs`, `build/signoff/run24_lvs`; run 21 the same); DRC of run 24 (`--only drc`, `build/signoff/run24_drc`): the density deck finds no window under or over its limits (Metal2 40.34% of the die; run 21: 3 windows of 800 um under 25% Metal2, 23.83 to 24.35%); the other decks had not ended when this was written | run 21 and run 24 sign-off |
| Testbench run time | under 40 s for all runs | 35 to 40 s in sign-off's bench check in the CI trials of HEAD's RTL; 71 and 92 s in sign-off runs beside two flows, and 42.7 s once in `tests/bench/run.sh` on that loaded machine | `signoff run --only bench`; CI trials |

Open items, each also in `signoff/pending` or the review table (`doc/design_review.rst`):

- Setup at sign-off: run 24 -1.8135 ns on 119 endpoints, the CORDIC's rotation in one cycle;
  after it the MRC's 17 x 17 multiplies (`prod4`, -0.999 ns at the global-route repair) and
  long reads from the spectrum banks to the MRC. HEAD has the CORDIC in two cycles and `prod4`
  and `prod5` in carry-save form, in no layout yet.
- Removal in capture at the core reset synchronizer's own 2 registers (-1.0287 ns at slow),
  which take the raw pad reset; the hold repair of the test modes put delay on the raw reset
  net to the sample synchronizer, which the func bound of 8 ns then reads at -0.06 ns (an STA
  probe). Scan input hold in shift and capture: -0.209 ns at fast on 27 endpoints.
- Electrical: 10 slew misses on SRAM `A_BM` pins and 1 capacitance miss (run 24).
- `rtl`: fails on run 24 (553 registers, 688 macro inputs); HEAD's RTL passed in a probe.
- Clocks: port-register skew 0.774 ns at `u_raw3.neg_din[2]`, a falling-edge register whose
  clock carries the clock pad's slower fall; clock slew 218.2 ps on five pins behind long leaf
  nets (run 24).
- DRC: run 24's density deck is clean (the 24 um strips with their Metal2 obstruction; run 21
  missed three 800 um windows at 23.83 to 24.35%), and its LVS passes; its other decks had not
  ended when this was written.
- Utilization is over 53% (run 21: 56.72%): the outline was frozen from run 11's tree, and the
  bank registers kept apart, the flow's transition limit, hold and test-mode cells came after
  it.
- Mutant survivors, listed as weaknesses of the bench: lane 1's rewind path (three mutants),
  which no legal stimulus reaches; two that change no port value while every lane access is
  granted; raw1's state without reset; and a lost carry in the MRC's `prod6` compressor that
  changes 1 product in 4,608 in the comb unit bench (which catches it) and none in the chip
  bench's runs.
- The design is about three times the planned size (forty 16-bit multipliers).
- The resampling ratio is not refined after the search (second-review case 1), in the reference
  model only (`python3 model/findings.py --refine`).

`runs/signoff.csv` holds the figures of run 24's sign-off run (`--record`); run 21's, run 19's and
run 17's are in the history of that file (commits d4fd80e, 08b1ba1 and 7cd15b6).

## RTL freeze

The RTL is frozen at commit 82896fa: from now on an RTL change needs a reason from a report, a
review or a failing test. Changes after the freeze:

- Commit 4263904 registers the search's read data after the element select and after the L
  value, for run 16's worst setup paths (-2.10 ns after global routing,
  `runs/17_search_pipeline.rst`); a pilot pass takes 518 cycles instead of 516.
- Commit 512043e registers the LS step decodes and gives the search's 43691 multiplier bits
  from a shift register, for run 19's sign-off (-1.249 and -0.510 ns); each new register has an
  assertion that ties it to the old decode (`runs/20_bank_blocks.rst`).
- Commit a0b19f0 writes the search's assertion without an implication, which the reset check's
  RTL elaboration refused.
- Commit d837b81 registers the LS products and the MRC's `prod6` in carry-save form, for run
  21's sign-off (`u_chest.op_h1` to `product1` -1.234 ns, `prod6` -0.369 ns); each has an
  assertion that ties the words to the plain product (`runs/23_carry_save.rst`).
- Commit 5b6d58d takes the asynchronous reset off the banks' falling-edge BIST registers, for
  capture recovery once the test bypass has its reset delay (run 23a's tree, -0.54 ns).
- Commit 6704560 makes each CORDIC rotation two cycles, for run 23a's worst path after the tree
  (-0.814 ns); the workload's block pass takes 22,874 cycles instead of 22,859.
- Commits 79784a0 and cb0990f (from branch `mbist-2bit`) write the BIST pattern as two bits and
  write once each register that equalled another, for the `rtl` check's report on run 20 (688
  macro inputs and 420 registers not proved); cycle behaviour is unchanged.
- Commit c3d390b registers the MRC's `prod4` and `prod5` in carry-save form, for run 24's
  global-route repair (`c_x4` to `prod4` -0.999 ns).

The measured areas after the clock tree of run 11 and the outline they give at 53% are listed in
`runs/11_rtl_freeze.rst`; run 13 took that outline (core 2,380 um, die 3,092 um).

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
