# Hennebont-ORX

Hennebont-ORX is a four-element underwater acoustic OFDM array receiver in IHP SG13G2. It takes the
complex baseband samples of four hydrophones (96 kS/s, 512 subcarriers, QPSK, a pilot on every fourth
subcarrier), searches the Doppler ratio on each packet's preamble, resamples, derotates and transforms
each element, estimates the four channels and combines them by maximum-ratio combining into two 8-bit
LLRs per data subcarrier. The core runs at 118 MHz; the chip is one flat level, `orx_chip`, with ten
512 x 64 SRAM macros and a ring of 85 pads.

![Routed chip](runs/routed.png)

The routed, filled and sealed chip of run 21 is shown above (Metal2 to TopMetal2, rendered from
its GDS by `flow/render_gds.py`): five rows of two SRAM macros 40 um from the west and east
core edges (rows 3 and 4 one placement row apart), the logic channels between them and the
central spine with its two cell-free strips for Metal2 fill, the empty south-west keep-out, the
TopMetal1 and TopMetal2 grid, the pad ring and the seal ring.

## Status

The design is **not signed off**. The hand-off database is still run17b: run 17 (RTL of commit
4263904, flow of commit 244c03d, fill of commit f950640; `runs/17_search_pipeline.rst`) with
the bond-pad stage, on which `routing` and `lvs` pass. `signoff run` on run 17 with every check
but `drc`, `rtl` and `mutants` (`VARIANT=run17`, out folder `build/signoff/run17`) ends as the
table lists; on run17b, `drc` (`--only drc`, `build/signoff/run17b_drc`) and `rtl` (`--only
rtl`, `build/signoff/run17b_rtl`) were run on their own; two of the DRC's decks, which took
five to six hours in run 13, had not ended when those figures were written.

Run 21 (commit c22d002; `runs/20_bank_blocks.rst`) is the latest chip: the RTL of commit
512043e, whose LS step decodes and search multiplier bits are registered for run 19's worst
setup paths; synthesis that keeps the ten SRAM banks apart and flattens them afterwards with
the RTL's names; the test-mode hold step after the tree; two cell-free strips for Metal2 fill;
transitions held to 1 ns in the flow. It ran from synthesis with no overflow at global routing
and no violation in detailed routing to a sealed, filled GDS. `signoff run` on it with every
check but `drc` and `mutants` (`VARIANT=run21`, `build/signoff/run21`, `--record`) gives
SIGNOFF FAIL: 22 checks pass (among them `routing`, `lvs` with 25 of 25 items, `ir`, `power` at 140.0 mW, `grid`, `antenna`, `gatesim`, `equiv` and `crossings`), `sdc` fails, and `slack`, `clocks`, `electrical` and `rtl` stay open. It does not replace run17b: setup is -1.234 ns on 50 endpoints (run 17: -0.988
ns on 103), func hold -0.248 ns on 3 (run 17: -0.050 ns), utilization 56.72%; its shift and
capture figures rest on inputs that could not move before 14 ns after the tester's edge, which
sign-off's sdc check rejects (min input delay at most 0; the SDCs are back at 0 from commit
a0b19f0). Its slew misses fell from 22 to 7 and its capacitance misses from 7 to none at slow
(run 19), since no merged register drives several macros any more.

The RTL of HEAD is run 21's, but for the form of one assertion (commit a0b19f0). Branch
`mbist-2bit` (commits 342cedb and f96403c; branch `r22` has them on top of HEAD's flow) writes the BIST
pattern as two bits and writes once each register that equalled another (the bank's ready flag
and state bit, three MRC registers); on that RTL's synthesized and floorplanned netlist the
`rtl` check passes (a probe, `runs/20_bank_blocks.rst`), and bench, coverage and mutants give
run 21's results. It was on main from commit bd47db4 to 6577351 and was taken back: global
placement of its netlist stops on an OpenROAD assertion (`std::vector<sta::Delay>::operator[]`,
index out of range, in the timing-driven repair) in two runs, run 22 and a CI trial of commit
b191fa9, while run 21's netlist places with the same flow.

Run 20 (the RTL and synthesis of run 21, without its flow changes) stopped in the global-route
repair, and run 19 (`runs/19_stack_halo.rst`) signed off worse than run 17 (setup -1.249 ns on
136 endpoints); neither replaces run17b. A CI trial of commit f17d6e7 in a fresh clone with an empty HOME passed (`.ci/run`, 39
minutes). A CI trial of commit d4fd80e failed in the floorplan check's
self-test: `make place` let the stock steps synthesize by themselves, so the bank blocks were
not flattened (`u_core.u_raw0/u_sram`); every flow step depends on the project's synthesis
target from commit 80a138e. A trial of commit b191fa9 flattened and then stopped in global
placement on the OpenROAD assertion above, with the RTL of branch `mbist-2bit`; a trial of commit
cd6637c, which took that RTL back, passed (`.ci/run` in a fresh clone with an empty HOME, about
50 minutes beside other runs). Runs 20 and 21 ran the
synthesis target itself.
Figures name the run that made them.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Data block throughput, two lanes | at most 24,000 cycles | 22,874 on HEAD's RTL (22,859 before the two-cycle CORDIC of commit 6704560) | `+test=workload` |
| Search candidate, two lanes | at most 21,000 cycles | 20,703 | `+test=workload` |
| Testbench on RTL and netlists | every run passes | 16 of 16 on RTL; gate simulation 22 of 22 on the synthesized and final netlists | runs 17 and 21 sign-off |
| Coverage of the RTL | 90% of lines and branches | pass | runs 17 and 21 sign-off |
| Mutants caught | 26 of 30, 14 of 20 in control | pass on HEAD's RTL: 26 of 30 and 14 of 20 in control (commit c3d390b, and the CI trials of commits d7c379d and c3d390b); 13 of 20 in control on the RTL of runs 21 to 24, where mutant 103 (lane 0 clock-gate linger) survived | `signoff run --only mutants` (`build/signoff/func_c3d390b`); CI trials |
| Equivalence, structure, crossings, size | pass | pass (crossings 12 of 12) | runs 17 and 21 sign-off |
| Final netlist against the RTL (`rtl`) | pass | run 21: fail, 423 of 8,851 registers and 688 macro inputs differ (run17b: 526 and 769); the banks' registers are no longer merged across banks, but registers that equal others inside a unit (the BIST pattern, the bank's ready flag, three MRC registers) are merged and left unproved; the RTL of branch `mbist-2bit` writes them once, and its synthesized netlist passes (probe, 220 of 29,313 points on random runs) | run 21 sign-off; probe in `runs/20_bank_blocks.rst` |
| Placed setup, slow corner | WNS no worse than -0.42 ns | run 17: -0.168 ns; run 21: -1.817 ns after the placement repair (flow estimate with the flow's 1 ns transition limit; -0.827 ns after the tree) | run 17; run 21 flow log |
| Global routing | no overflow | 0 overflowed edges (runs 20 and 21); 26 in run 17 and 43 in run 19, at the four inner corners of SRAM rows 3 and 4 | runs 17, 19, 20 and 21 |
| Detailed routing, antennas | no violation | 0 violations, 0 antenna violations (runs 17, 19 and 21); `routing` passes on run 21 and on run17b (after the bond-pad stage) | run 17, run17b, run 19 and run 21 sign-off |
| Setup, slow corner, sign-off parasitics | no negative slack | run 21: -1.234 ns on 50 endpoints (TNS -15.8 ns; LS product `u_chest.op_h1` to `product1`, then MRC `prod6` -0.369, `u_chest.init_iter` to est0's `A_DIN` -0.364); run 17: -0.988 ns on 103; run 19: -1.249 ns on 136 | runs 17, 19 and 21 sign-off |
| Hold, every mode, slow and fast | no negative slack | run 21: func -0.248 ns on 3 endpoints at slow (`u_intake.write_sample` to raw1's `A_DIN`), 9 at fast; its shift and capture figures do not count (see Status); run 17: func -0.050 ns, shift and capture -3.559 ns on 421 to 483 endpoints from `smp_data` to the intake registers | runs 17 and 21 sign-off |
| Recovery and removal, capture mode | no negative slack | removal -2.524 ns on 7,203 of 8,226 `rst_core_n` endpoints at slow (run 17); run 21's pass does not count (see Status) | run 17 sign-off |
| Slew, capacitance, fanout | Liberty and SDC limits | run 21: 7 slew misses at slow (`pad_test_mode/p2c` 1.927 ns against 1.2, SRAM `A_BM` pins), 2 at typical, no capacitance miss; run 17: 19 slew and 20 capacitance misses | runs 17 and 21 sign-off |
| Port budgets at pads | against the clock pin | run 21: `sdc` fails in shift and capture, min input delay 14 ns against at most 0 (SDCs back at 0 from commit a0b19f0); run 17: pass (34 of 34 items) | runs 17 and 21 sign-off |
| Clock slew and port-register skew | 150 ps, 0.5 ns | run 21: 331.1 ps at typical on `u_seq.sticky_dropped` (6 pins); `u_raw3.neg_din[1]` 0.803 ns from the mean at slow, 1.303 ns in capture (limit 1.2); run 17: 350.6 ps, 0.707 ns | runs 17 and 21 sign-off |
| Static IR drop at 1.25 x workload power | 2% per rail | run 21: VDD 0.708%, VSS 0.547%; run 17: 0.665%, 0.511% (workload 128.2 mW) | `scripts/check_ir_em.py`, runs 17 and 21 sign-off |
| Current density at 1.25 x workload power | 70% of the LEF DC limit | run 21: largest 0.705 of that limit (a Metal1 rail); run 17: 0.556 | `scripts/check_ir_em.py`, runs 17 and 21 |
| Core utilization | 53% | run 21: 56.72% (cells 30.24%, macros 26.48%); run 17: 54.64% | `scripts/check_utilization.tcl`, runs 17 and 21 |
| Instances as placed | about 33,000 | 112,769 without fill and pad ring (run 21); 106,207 (run 17) | runs 17 and 21 |
| Scan flush, four-state reset check, BIST | pass on the final netlist | pass, pass, pass (runs 17, 19 and 21; on run 21 the reset check ran with the search assertion of commit a0b19f0, since its RTL elaboration refused the earlier form) | `make scan-flush xcheck bist-netlist VARIANT=run21`; the self-tests (`make own-checks-bad VARIANT=run19`) all rejected their broken inputs |
| SRAM clock pins against the registers | within 0.5 ns | run 21: 0.578 ns from the register mean at slow, 0.519 at typical, 0.476 at fast (fail); the output-port registers 0.689 ns at slow; run 17: 0.494 ns | `scripts/check_skew.tcl`, runs 17 and 21 |
| Seal ring, fill, DRC, LVS | clean | LVS: run 21 25 of 25 (run17b the same); DRC of run 21: the density deck finds 3 windows of 800 um under 25% Metal2 over the central spine (23.83 to 24.35%), the other decks had not ended when this was written; run17b: the same 3 windows (23.79 to 24.05%), front, back and wells decks and five of six extra decks clean | run 21 sign-off (`build/signoff/run21`, `build/signoff/run21_drc`); run17b (`--only lvs`, `--only drc`) |
| Testbench run time | under 40 s for all runs | 35 to 40 s in sign-off's bench check in the CI trials of HEAD's RTL; 71 and 92 s in sign-off runs beside two flows, and 42.7 s once in `tests/bench/run.sh` on that loaded machine | `signoff run --only bench`; CI trials |

Open items, each also in `signoff/pending` or the review table (`doc/design_review.rst`):

- Setup at sign-off: run 21 -1.234 ns on 50 endpoints. Its worst paths are multiplies in one
  cycle (the LS product `u_chest.op_h1` to `product1`, 16 x 16; the MRC's `prod6`, 17 x 16),
  whose logic maps to about 5 ns at slow without wires (a Yosys and OpenSTA probe) and takes
  8.8 ns placed: the units that read banks on both sides of the central SRAM rows are placed
  round them. Run 20's tree showed 2.1 ns transitions inside the MRC product, which the flow now
  limits to 1 ns; the MRC's worst fell from -1.411 ns after the tree (run 20) to -0.369 ns at
  sign-off (run 21). Next: a pipeline stage after the LS products, or a place for these units
  on one side of the stack.
- Test-mode hold and removal with inputs that move from the tester's edge (min input delay 0,
  which sign-off's port limits ask): run 17 and 19 missed hold on the sample port by up to
  3.56 ns and capture removal from `rst_core_n` by 2.5 ns. The test-mode hold step
  (`flow/test_hold.tcl`) repairs hold in capture after the tree (42 cells on the crossings in
  run 21, whose SDC then still held the inputs to 14 ns); with the SDCs of commit a0b19f0 it
  will also take the sample port. Removal needs delay between the reset pad and the test
  bypass mux's input only (`runs/19_stack_halo.rst`); not yet in the flow.
- Func hold: run 21 -0.248 ns on 3 endpoints at slow, `u_intake.write_sample` to raw1's SRAM
  `A_DIN` (the flow's 0.1 ns margin on its own estimate).
- Electrical: run 21 7 slew misses at slow (`pad_test_mode/p2c` 1.927 ns against 1.2: the
  test-mode pad drives its loads across the die without a buffer at the pad; SRAM `A_BM` pins)
  and 2 at typical.
- `rtl`: fails on run 21 (423 registers, 688 macro inputs), passes in a probe on the RTL of
  branch `mbist-2bit`, whose netlist stops OpenROAD's global placement on an assertion (see
  Status).
- Clocks: port-register skew 0.803 ns at slow at `u_raw3.neg_din[1]`, a falling-edge register
  whose clock carries the clock pad's slower fall (run 21); clock slew 331.1 ps at typical on six
  registers behind long leaf nets; the SRAM clock pins 0.578 ns from the register mean
  (`scripts/check_skew.tcl`).
- ECO: the stage's routing pass takes the wires off every net it touched, and the router took
  longer ways past the congested corners in run17eco (`u_mrc.prod6[11]`: 0.141 pF before,
  0.662 pF after); no ECO round ran on run 21.
- DRC: three 800 um windows over the central spine under 25% Metal2 in run17b (23.79 to 24.05%);
  run 21's cell-free strips (two, 14 um wide) raised the same windows only to 23.83 to 24.35%
  (density deck of `--only drc` on run 21, `build/signoff/run21_drc`). Pad.fR is a recommended rule that the kit's pad cells break with their bond
  pads; sign-off does not count it. The extra decks of the DRC run take five to six hours and had
  not ended on run 21 when this was written.
- Utilization is 56.72% against 53% (run 21; 54.64% in run 17): the outline was frozen from run
  11's tree, and the bank registers kept apart (754 flip-flops), the flow's transition limit and
  the hold cells came after it.
- Mutants in control logic: 13 of 20 caught against 14. Three survivors sit in lane 1's rewind
  path, which no legal stimulus reaches (the lane is the first user of every spectrum bank, and
  the banks refuse only in BIST after the lanes have drained); this unreachable logic is a
  weakness of the lane. Three more change no port value, and the last (lane 0 clock-gate
  linger) shifts pass lengths by up to 3 cycles, where the specification gives only the
  workload's worst figures.
- The design is about three times the planned size (forty 16-bit multipliers).
- The resampling ratio is not refined after the search (second-review case 1), in the reference
  model only (`python3 model/findings.py --refine`).

`runs/signoff.csv` holds the figures of run 21's sign-off run (`--record`); run 19's and run
17's are in the history of that file (commits 54ca026 and 7cd15b6).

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
