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

The design is **not signed off**. The hand-off database is still run17b: run 17 (RTL of commit
4263904, flow of commit 244c03d, fill of commit f950640; `runs/17_search_pipeline.rst`) with
the bond-pad stage, on which `routing` and `lvs` pass. `signoff run` on run 17 with every check
but `drc`, `rtl` and `mutants` (`VARIANT=run17`, out folder `build/signoff/run17`) ends as the
table lists; on run17b, `drc` (`--only drc`, `build/signoff/run17b_drc`) and `rtl` (`--only
rtl`, `build/signoff/run17b_rtl`) were run on their own; two of the DRC's decks, which took
five to six hours in run 13, had not ended when these figures were written.

Run 19 (flow of commit f17d6e7; only the fill changed after it, in commit 8744f2c;
`runs/19_stack_halo.rst`) rebuilt
the chip from the frozen RTL with the placement wire model of run 18 and a 40 um keep-out
round the back-to-back SRAM rows, through detailed routing with no violation to a sealed,
filled GDS. It shows that the committed flow runs to the end, but it signs off worse than run 17
(setup -1.249 ns on 136 endpoints against -0.988 ns on 103), so it does not replace run17b.
An ECO round on run 17's sign-off parasitics (run17eco) repaired the shift and capture hold and
the capture removal, but its routing pass made setup worse (-3.192 ns) and its reset hold cells
broke recovery; it is described in the same record and was not taken further. A CI trial of
commit f17d6e7 in a fresh clone with an empty HOME passed (`.ci/run`, 39 minutes beside the
sign-off run of run 19).
Figures name the run that made them.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Data block throughput, two lanes | at most 24,000 cycles | 22,859 | `+test=workload` |
| Search candidate, two lanes | at most 21,000 cycles | 20,703 | `+test=workload` |
| Testbench on RTL and netlists | every run passes | 16 of 16 on RTL; gate simulation 22 of 22 on the synthesized and final netlists | run 17 sign-off |
| Coverage of the RTL | 90% of lines and branches | pass | run 17 sign-off |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30; 13 of 20 in control; 12 of 20 in a CI trial of commit f17d6e7 on a loaded machine, where the proof that mutant 92 is equivalent did not conclude | `make function` on commit 4263904 (the same survivors as run 13); CI trial |
| Equivalence, structure, crossings, size | pass | pass (crossings 12 of 12) | run 17 sign-off |
| Final netlist against the RTL (`rtl`) | pass | fail: 526 of 9,360 registers and 769 macro inputs differ, 886 RTL registers without a partner; flat synthesis merged equal registers across the ten banks (one `u_raw0.neg_addr[8]` for all ten SRAMs) | run17b `--only rtl` (run 13 the same) |
| Placed setup, slow corner | WNS no worse than -0.42 ns | -0.168 ns | run 17 |
| Global routing | no overflow | 26 overflowed edges (run 17), 43 (run 19), all at the four inner corners of SRAM rows 3 and 4; detailed routing cleared them in both | runs 17 and 19 |
| Detailed routing, antennas | no violation | 0 violations, 0 antenna violations (runs 17 and 19); `routing` counted 65 shorts of port nets with their bond pads in run 17, none after the bond-pad stage (run17b), and none in run 19, where the flow joins them itself | run 17, run17b and run 19 sign-off |
| Setup, slow corner, sign-off parasitics | no negative slack | -0.988 ns on 103 endpoints (func; MRC product `prod6` and Farrow `coef_a3`); run 19 -1.249 ns on 136 (LS accumulator `u_chest.c0_real`) | run 17 and run 19 sign-off |
| Hold, every mode, slow and fast | no negative slack | func -0.050 ns on 15 endpoints at fast; shift and capture -3.559 ns on 421 to 483 endpoints from `smp_data` to the intake registers | run 17 sign-off |
| Recovery and removal, capture mode | no negative slack | removal -2.524 ns on 7,203 of 8,226 `rst_core_n` endpoints at slow (run 13: -2.479 ns) | run 17 sign-off |
| Slew, capacitance, fanout | Liberty and SDC limits | 19 slew and 20 capacitance misses at slow (run 13: 179 and 113) | run 17 sign-off |
| Port budgets at pads | against the clock pin | pass (34 of 34 items) | run 17 sign-off |
| Clock slew and port-register skew | 150 ps, 0.5 ns | 350.6 ps at typical on three `u_raw3` read-data registers; `u_raw3.neg_en` 0.707 ns from the mean (1 of 26) | run 17 sign-off |
| Static IR drop at 1.25 x workload power | 2% per rail | VDD 0.665%, VSS 0.511% (workload 128.2 mW) | `scripts/check_ir_em.py`, run 17 sign-off |
| Current density at 1.25 x workload power | 70% of the LEF DC limit | largest 0.556 of that limit (a Metal1 rail) | `scripts/check_ir_em.py`, run 17 |
| Core utilization | 53% | 54.64% (cells 28.16%, macros 26.48%) | `scripts/check_utilization.tcl`, run 17 |
| Instances as placed | about 33,000 | 106,207 without fill and pad ring | run 17 |
| Scan flush, four-state reset check, BIST | pass on the final netlist | pass, pass, pass (runs 17 and 19) | `make own-checks VARIANT=run17`, `make scan-flush xcheck bist-netlist VARIANT=run19`; the self-tests (`make own-checks-bad VARIANT=run19`) all rejected their broken inputs, and the fill's own self-test, which had failed since commit f950640, passes from commit 8744f2c |
| SRAM clock pins against the registers | within 0.5 ns | at most 0.494 ns from the register mean at slow, 0.415 at typical, 0.365 at fast | `scripts/check_skew.tcl`, run 17 |
| Seal ring, fill, DRC, LVS | clean | LVS: run17b 25 of 25; DRC of run17b: 3 windows of 800 um under 25% Metal2 over the central spine (23.79 to 24.05%), Metal3 density and the SRAM-row errors of run 13 gone, front, back and wells decks clean, two long extra decks not ended when this was written | run17b sign-off (`--only lvs`, `--only drc`) |
| Testbench run time | under 40 s for all runs | about 31 to 37 s | `signoff run --only bench` |

Open items, each also in `signoff/pending` or the review table (`doc/design_review.rst`):

- Setup at sign-off: -0.988 ns on 103 endpoints in run 17 (MRC `prod6`, a 17 x 16 multiply in
  one cycle, and the Farrow `coef_a3`), -1.249 ns on 136 in run 19 (the LS accumulator
  `u_chest.c0_real`, whose first-pair select comes from an 11-bit subtract and compare ahead of
  a 40-bit add). Units that read banks above and below the central SRAM rows are placed on both
  sides of them (run 19: 306 of the MRC's registers above est1, 531 below spec2), so their nets
  wrap the stack's inner corners. Synthesis maps for area (`ABC_AREA`); a trial mapping for delay
  added about 132,000 um2 of cells (synthesis figure, not placed).
- Global routing overflows at the four inner corners of SRAM rows 3 and 4: 26 edges in run 17,
  43 in run 19, in cells that straddle a macro's pin edge. Three fixes were tried and missed:
  clock nets held to Metal4 and Metal5 (run 18), macro edges on the global-routing grid (probe
  on run 18: worse, the pins then lie in cells of no capacity) and a 40 um keep-out round the
  rows (run 19: unchanged). Detailed routing cleared them with no violation in runs 16, 17 and
  19, and the flow goes on to it with them (`runs/19_stack_halo.rst`).
- Hold in shift and capture (-3.559 ns, `smp_data` to the intake registers through the intake's
  clock mux) and removal in capture (-2.524 ns from `rst_core_n`). The ECO stage repairs both
  (run17eco), but its reset hold cells belong between the reset pad and the test bypass mux's
  input only: on the pad's net they broke recovery in capture (-0.813 ns, falling-edge
  registers at the half period) and the func reset bound (-0.422 ns).
- The ECO stage's routing pass takes the wires off every net it touched, and the router then
  took longer ways past the congested corners (`u_mrc.prod6[11]`: 0.141 pF before, 0.662 pF
  after; setup -3.192 ns in run17eco).
- Electrical: 19 slew and 20 capacitance misses at slow in run 17, 22 and 7 in run 19; the
  SRAM input slews at every corner come from the merged bank registers below.
- `rtl`: flat synthesis merges equal registers across the ten banks (the final netlist has one
  `u_raw0.neg_addr[8]` for the BIST address bit 8 of all ten SRAMs), which leaves 886 RTL
  registers without a partner and 526 registers and 769 SRAM inputs unmatched; the same merged
  registers drive the pins of several macros across the die. Gate simulations pass.
- Clocks: port-register skew 0.707 ns (run 17) and 1.061 ns (run 19) at the falling-edge head of
  scan chain 0 (`u_raw3.neg_en`), whose clock carries the clock pad's slower fall; clock slew
  350.6 ps (run 17) and 408.2 ps (run 19) at typical on a few registers behind long leaf nets.
- DRC: three 800 um windows over the central spine under 25% Metal2 (run17b, 23.79 to 24.05%);
  the Metal2 there is routing, which leaves few gaps of the 1.84 um that a fill box needs.
  Pad.fR is a recommended rule that the kit's pad cells break with their bond pads; sign-off
  does not count it.
- Utilization is 54.64% against 53% (run 17): the detour buffers, global-route repair and
  diodes came after the outline was frozen from run 11's tree.
- Mutants in control logic: 13 of 20 caught against 14. Three survivors sit in lane 1's rewind
  path, which no legal stimulus reaches (the lane is the first user of every spectrum bank, and
  the banks refuse only in BIST after the lanes have drained); this unreachable logic is a
  weakness of the lane. Three more change no port value, and the last (lane 0 clock-gate
  linger) shifts pass lengths by up to 3 cycles, where the specification gives only the
  workload's worst figures.
- The design is about three times the planned size (forty 16-bit multipliers).
- The resampling ratio is not refined after the search (second-review case 1), in the reference
  model only (`python3 model/findings.py --refine`).

`runs/signoff.csv` holds the figures of run 19's sign-off run (`--record`); run 17's are in the
history of that file (commit 7cd15b6).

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
