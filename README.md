# Hennebont-ORX

Hennebont-ORX is a four-element underwater acoustic OFDM array receiver in IHP SG13G2. It takes the
complex baseband samples of four hydrophones (96 kS/s, 512 subcarriers, QPSK, a pilot on every fourth
subcarrier), searches the Doppler ratio on each packet's preamble, resamples, derotates and transforms
each element, estimates the four channels and combines them by maximum-ratio combining into two 8-bit
LLRs per data subcarrier. The core runs at 118 MHz; the chip is one flat level, `orx_chip`, with ten
512 x 64 SRAM macros and a ring of 85 pads.

![Routed chip](runs/routed.png)

The routed, filled and sealed chip of run 25v is shown above (Metal2 to TopMetal2, rendered from
its GDS by `flow/render_gds.py`): a 2,480 um core in a 3,194 um die, five rows of two SRAM
macros 40 um from the west and east core edges (rows 3 and 4 one placement row apart), the
logic channels between them and the central spine with its two cell-free 24 um strips for
Metal2 fill, the empty south-west keep-out, the TopMetal1 and TopMetal2 grid, the pad ring and
the seal ring.

## Status

The design is **not signed off**. The hand-off database is now `run25vs` (run 25v of commit
c9382a2 with its supply pins joined, `runs/25_outline.rst`): 22 sign-off checks pass on it,
LVS passes 25 of 25, and every own check passes; its open sign-off items are below. Run17b,
the earlier hand-off, missed setup by 0.988 ns and capture removal on 7,203 endpoints.

Runs 25u and 25v (`runs/25_outline.rst`) are the first layouts of HEAD's RTL: the CORDIC
rotation in two cycles, the MRC's `prod4` and `prod5` in carry-save form, and the two-bit BIST
pattern with each register written once. Their flow adds, over run 24, reset delay cells on
each synchronizer's own stage registers with the test-mode reset cells kept `dont_touch`,
`buf_4` drivers at the SRAM inputs after the tree, and (run 25v) the scan inputs' func bound in
the test-mode hold repair. Both take a new outline at 53%, computed from the measured areas:
run 25u a core side of 2,466 um from the synthesized area, run 25v 2,480 um (die 3,194 um) from
the placed area at run 24's growth after placement, now the flow's outline (commit 3ad7be2).

Run 25u (commit 6dd2c69, core side 2,466 um) routed with 0 violations and 0 antenna
violations. `signoff run` with every check but `drc`, `lvs` and `mutants` (`VARIANT=run25u`,
`build/signoff/run25u`) gives SIGNOFF FAIL with 20 checks passing. Setup misses by 0.4415 ns on
47 endpoints (run 24: 1.8135 ns on 119); capture removal is met (run 24: -1.0287 ns); every
`rtl` item passes (the check fails only on its pending row, now removed); hold misses in shift
and capture at the intake head of `scan_in[3]` (-0.702 ns at fast, 59 endpoints) and by 0.027
ns in func; 49 SRAM input pins miss their slew limit; the port-register skew is 0.737 ns;
`grid` and `ir` failed on the 62 supply pins that `global_connect` had left off the kept cells
(mended into `run25us`, on which `--only grid,ir` passes; commit f127be6 fixes the flow); its
utilization of 53.78% is just above the band of 52.5 to 53.5%. The own checks: scan flush,
four-state reset check, BIST and the clock skew at the port registers and SRAM clock pins pass
(run 24 failed the skew), utilization fails.

An ECO trial on `run25us` with run 25u's sign-off parasitics (`make -f flow/Makefile.inc eco`)
repaired 41 slew misses and took setup from -0.441 to -0.076 ns and every func hold endpoint
to +0.030 ns in its own timing; with the scan-input bound by chain head (commit 56124c0) its
shift step met every shift hold endpoint (+0.036 ns). Its route step was stopped unrouted, to
make room for run 25v.

Run 25v (commit c9382a2, core side 2,480 um, die 3,194 um) is the latest chip. Its detailed
routing was killed once by the kernel's out-of-memory handler beside run 25u's jobs and ran
again alone from the saved global route: 0 violations and 0 antenna violations after 116
antenna diodes. Its supply pins were joined by `supply-mend` (52 pins, variant `run25vs`).
`signoff run` on `run25vs` with every check but `drc`, `lvs` and `mutants`
(`build/signoff/run25vs`, `--record`) gives SIGNOFF FAIL with **22 checks passing**, among
them `grid`, `ir`, `power` (137.57 mW), `routing`, `antenna`, `gatesim` 22 of 22, `equiv`,
`crossings` and `sdc`; `rtl` fails only on its pending row (every item passes: 2,840 of 2,840
macro inputs, 8,868 of 9,088 registers' next states proved, 0 differences in 64 random runs;
the row is removed from HEAD), and `slack`, `clocks` and `electrical` stay open. Setup misses
by 0.6687 ns on 15 endpoints (TNS -2.854 ns), led by SRAM reads into the banks' `rdata`
registers (-0.6687 to -0.1851 ns; spec2's SRAM clock pin arrives 1.04 ns after its register's),
then lane 1's Farrow product (-0.1744 ns); func hold is
met; shift and capture hold miss by 0.134 ns at fast on 36 and 38 endpoints (the reported
worst paths start at `smp_data` and `ring_update`, none at a scan input, where run 25u missed
by 0.702 ns); capture removal is met. Utilization is **52.93%** (pass; run
24: 57.37%). LVS passes 25 of 25 (`--only lvs`, `build/signoff/run25vs_lvs`). An ECO round on
`run25vs` with its sign-off parasitics (`run25vs_eco`, `build/signoff/run25vs_eco`) met hold in
every mode and the SRAM input slews, but left setup at -0.6645 ns on 24 endpoints and broke one
antenna rule (ratio 203.8 against 200), a capacitance and a slew limit on its own new cells:
21 checks pass there, so `run25vs` stays the hand-off.

CI trials in fresh clones with an empty HOME passed on commit 9d60732 (49 minutes, beside two
flow runs) and on commit 3ad7be2, the new outline (50 minutes; bench 16 of 16, coverage and
mutants pass on HEAD's RTL in both). The later commits change the flow after placement, which
`make test` does not run, the pending rows (`signoff run --only lock,design` passes on HEAD),
the records and the documents.
Figures name the run that made them.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Data block throughput, two lanes | at most 24,000 cycles | 22,874 on HEAD's RTL (22,859 before the two-cycle CORDIC of commit 6704560) | `+test=workload` |
| Search candidate, two lanes | at most 21,000 cycles | 20,703 | `+test=workload` |
| Testbench on RTL and netlists | every run passes | 16 of 16 on RTL; gate simulation 22 of 22 on the synthesized and final netlists | runs 17, 21, 24, 25u and 25vs sign-off |
| Coverage of the RTL | 90% of lines and branches | pass (97.8% of lines, 96.4% of branches on HEAD's RTL) | runs 25u and 25vs sign-off; CI trials |
| Mutants caught | 26 of 30, 14 of 20 in control | pass on HEAD's RTL: 26 of 30 and 14 of 20 in control (commit c3d390b, and the CI trials of commits d7c379d, c3d390b, 9d60732 and 3ad7be2); 13 of 20 in control on the RTL of runs 21 to 24, where mutant 103 (lane 0 clock-gate linger) survived | `signoff run --only mutants` (`build/signoff/func_c3d390b`); CI trials |
| Equivalence, structure, crossings, size | pass | pass (crossings 12 of 12) | runs 17, 21, 24, 25u and 25vs sign-off |
| Final netlist against the RTL (`rtl`) | pass | runs 25u and 25vs: every item passes (25vs: 2,840 of 2,840 macro inputs, 8,868 of 9,088 registers' next states proved, clocks and resets of 9,059 registers, 0 differences in 64 random runs); the check failed only on its pending row, removed from HEAD; run 24: 553 registers and 688 macro inputs not proved, before HEAD's RTL wrote each register once | runs 24, 25u and 25vs sign-off |
| Placed setup, slow corner | WNS no worse than -0.42 ns | run 25v: -0.271 ns after the placement repair; run 25u: -0.087; run 24: -0.504 (flow estimates with the flow's 1 ns transition limit) | runs 24, 25u and 25v flow logs |
| Global routing | no overflow | runs 25u and 25v: 0 overflowed edges; run 24: 4 | runs 24, 25u and 25v |
| Detailed routing, antennas | no violation | 0 violations, 0 antenna violations (runs 17, 19, 21, 24, 25u and 25v); `routing` and `antenna` pass on runs 25u and 25vs | runs 24, 25u and 25vs sign-off |
| Setup, slow corner, sign-off parasitics | no negative slack | run 25vs: -0.6687 ns on 15 endpoints (TNS -2.854 ns; SRAM reads into the banks' `rdata` registers, 6.84 ns from the SRAM clock pin); run 25u: -0.4415 ns on 47 (TNS -6.594); run 24: -1.8135 ns on 119 | runs 24, 25u and 25vs sign-off |
| Hold, every mode, slow and fast | no negative slack | run 25vs: func met; shift and capture -0.1336 ns at fast on 36 and 38 endpoints (`smp_data` to the intake's `g_entry` registers) and -0.016 ns at typical on 3 and 4; run 25u: func -0.027 ns on 2, shift and capture -0.702 ns on 59 and 60 (the intake head of `scan_in[3]`); run 24: -0.209 ns on 27 | runs 24, 25u and 25vs sign-off |
| Recovery and removal, capture mode | no negative slack | met in runs 25u and 25vs (25u: removal +0.823 ns at slow, +0.042 at fast); run 24: removal -1.0287 ns on 2 endpoints, the core synchronizer's own registers | runs 24, 25u and 25vs sign-off |
| Slew, capacitance, fanout | Liberty and SDC limits | run 25vs: 39 slew misses at slow, all SRAM inputs (worst spec3's `A_BIST_DIN[55]` 0.9157 ns against 0.5952), 8 at typical, 1 capacitance miss (spec1's `A_DOUT[12]` 65.88 fF against 64); run 25u: 49 slew misses; run 24: 10 | runs 24, 25u and 25vs sign-off |
| Port budgets at pads | against the clock pin | pass (34 of 34 items) in runs 24, 25u and 25vs | runs 24, 25u and 25vs sign-off |
| Clock slew and port-register skew | 150 ps, 0.5 ns | run 25vs: 299.9 ps at typical on 4 pins (`u_lane.done`); `u_raw3.neg_addr[7]` 0.777 ns from the mean at slow (1 of 26 port registers); run 25u: 350.2 ps, 0.737 ns; run 24: 218.2 ps, 0.774 ns | runs 24, 25u and 25vs sign-off |
| Static IR drop at 1.25 x workload power | 2% per rail | run 25vs: VDD 0.851%, VSS 0.575%; run 24: 0.690%, 0.541% | `scripts/check_ir_em.py`, runs 24 and 25vs |
| Current density at 1.25 x workload power | 70% of the LEF DC limit | run 25vs: largest 0.850 of that limit (a Metal1 rail at the east core edge); run 24: 0.657 | `scripts/check_ir_em.py`, runs 24 and 25vs |
| Core utilization | 53% (52.5 to 53.5%) | run 25vs: 52.93% (cells 28.56%, macros 24.37%; pass); run 25u: 53.78% (fail); run 24: 57.37% (fail) | `scripts/check_utilization.tcl`, runs 24, 25u and 25vs |
| Instances as placed | about 33,000 | 118,178 placed cells with the 10 macros (run 25vs, sign-off's count); 114,988 without fill and pad ring (run 24) | runs 24 and 25vs |
| Scan flush, four-state reset check, BIST | pass on the final netlist | pass, pass, pass (runs 17, 19, 21, 24, 25u and 25vs; run 25vs: 1,387 shift cycles, 1,024 output bits; BIST fails as it must with a stuck cell) | `make scan-flush xcheck bist-netlist VARIANT=run25vs`; the self-tests (`make own-checks-bad VARIANT=run19`) all rejected their broken inputs |
| SRAM clock pins against the registers | within 0.5 ns | runs 25u and 25vs: pass at slow, typical and fast; run 24 at slow: 0.736 and 0.742 ns (fail) | `scripts/check_skew.tcl`, runs 24, 25u and 25vs |
| Seal ring, fill, DRC, LVS | clean | LVS of runs 24 and 25vs: 25 of 25 (`--only lvs`); DRC of run 25vs: front and wells clean, back 710 items (fill slivers at x 1600 and 2800 um, TopVia1 and Metal5 at the east SRAM macros' edge), density one Metal3 window under 25%; runs 24 and 25u: density clean; extra decks not ended (on run17b the front, back and wells decks and five of six extra decks were clean); the DRC of run 25vs was running when this was written | runs 24, 25u and 25vs |
| Testbench run time | under 40 s for all runs | 35 to 40 s in sign-off's bench check in the CI trials of HEAD's RTL; 71 and 92 s in sign-off runs beside two flows, and 42.7 s once in `tests/bench/run.sh` on that loaded machine | `signoff run --only bench`; CI trials |

Open items, each also in `signoff/pending` or the review table (`doc/design_review.rst`):

- Setup at sign-off: run 25vs -0.6687 ns on 15 endpoints, SRAM reads into the banks' `rdata`
  registers: the SRAM's clock-to-output takes 6.84 ns at slow, and the SRAM clock pins hang on
  register-tree leaves that arrive up to 1.04 ns after the `rdata` registers' own. In run 25u
  the BIST compare into `u_mbist.fail` (-0.4415 ns; the BIST clock gate's branch arrives 1.65
  ns before the bank registers' leaves) and lane 1's 32-bit position accumulator (-0.38 ns,
  mapped as a ripple carry) came first. An ECO round with sign-off's parasitics took run 25u
  from -0.441 to -0.076 ns in its own timing (unrouted); on run 25vs it left the SRAM read
  paths at -0.6645 ns, which sizing does not reach.
- Hold in shift and capture at the sample port: -0.1336 ns at fast on 36 and 38 endpoints
  (run 25vs); the ECO round met them, with an antenna, a capacitance and a slew miss on its
  own new cells (`run25vs_eco`).
- Electrical: 39 slew misses at SRAM inputs and 1 capacitance miss (run 25vs), from `buf_1`
  drivers that the global route's repair inserts after the swap of `flow/sram_drivers.tcl`;
  the ECO's `repair_design` with sign-off's parasitics repaired 41 of run 25u's.
- Clocks: port-register skew 0.777 ns at `u_raw3.neg_addr[7]`, a falling-edge register whose
  clock carries the clock pad's slower fall; clock slew 299.9 ps on four pins hung on a
  non-leaf net of a lane's gated clock tree (run 25vs).
- DRC of run 25vs: the front and wells decks are clean; the back deck finds 710 items besides
  the recommended `Pad.fR` ones: fill boxes cut at x = 1600 um (M3Fil.a2, 340) and by x = 2800
  um (M2Fil.a2, 321), and TopVia1 and Metal5 shapes at x 2799 to 2801 um by the east SRAM macros' east edge
  (TV1.a 24, TV1.b 20, M5.b 5), all new with the 3,194 um die (run17b's back deck had `Pad.fR`
  alone); the density deck finds one 800 um window with Metal3 under 25% (M3Fil.h, (1200,
  1200) to (2000, 2000) um), clean on runs 24 and 25u; the extra decks take hours and had not
  ended. LVS of run 25vs passes 25 of 25.
- Mutant survivors, listed as weaknesses of the bench: lane 1's rewind path (three mutants),
  which no legal stimulus reaches; two that change no port value while every lane access is
  granted; raw1's state without reset; and a lost carry in the MRC's `prod6` compressor that
  changes 1 product in 4,608 in the comb unit bench (which catches it) and none in the chip
  bench's runs.
- A chain head behind a test clock mux (a synchronizer stage in the ring or sample domain)
  leaves almost no window between func's crossing bound and shift hold; stitching with
  core-domain heads only is not written.
- The design is about three times the planned size (forty 16-bit multipliers).
- The resampling ratio is not refined after the search (second-review case 1), in the reference
  model only (`python3 model/findings.py --refine`).

`runs/signoff.csv` holds the figures of run 25vs's sign-off run (`--record`); run 24's, run 21's,
run 19's and run 17's are in the history of that file (commits f6705da, d4fd80e, 08b1ba1 and
7cd15b6).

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

The measured areas after the clock tree of run 11 and the outline they gave at 53% are listed in
`runs/11_rtl_freeze.rst`; runs 13 to 24 took that outline (core 2,380 um, die 3,092 um), and
run 24 ended at 57.37%. The outline now comes from the placed cell area of HEAD's RTL
(1,501,000 um2, run 25) at run 24's growth of 1.178 times from placement to the final database,
with the macros' 1,501,024 um2: core 2,480 um, die 3,194 um (commit 3ad7be2; run 25vs: 52.93%,
cells 1,759,086 um2). The measured areas and both outlines tried are in `runs/25_outline.rst`.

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
| `make -f flow/Makefile.inc supply-mend FLOW_VARIANT=run` | Joins the supply pins of the cells kept with `dont_touch` on a finished variant from before commit f127be6, written as the variant `runs` (`flow/supply_mend.tcl`) |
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
