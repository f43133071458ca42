# Hennebont-ORX

Hennebont-ORX is a four-element underwater acoustic OFDM array receiver in IHP SG13G2. It takes the
complex baseband samples of four hydrophones (96 kS/s, 512 subcarriers, QPSK, a pilot on every fourth
subcarrier), searches the Doppler ratio on each packet's preamble, resamples, derotates and transforms
each element, estimates the four channels and combines them by maximum-ratio combining into two 8-bit
LLRs per data subcarrier. The core runs at 118 MHz; the chip is one flat level, `orx_chip`, with ten
512 x 64 SRAM macros and a ring of 85 pads.

![Routed chip](runs/routed.png)

The routed, filled and sealed chip of run 26 is shown above (Metal2 to TopMetal2, rendered from
its GDS by `flow/render_gds.py`): a 2,480 um core in a 3,194 um die, five rows of two SRAM
macros 40 um from the west and east core edges (rows 3 and 4 one placement row apart), the
logic channels between them and the central spine with its two cell-free 24 um strips for
Metal2 fill, the empty south-west keep-out, the TopMetal1 and TopMetal2 grid, the pad ring and
the seal ring.

## Status

The design is **not signed off**. The hand-off database is now `run26` (run 26 of commit 615b79b's flow on HEAD's RTL,
`runs/26_clock_taps.rst`). Run25vs, the earlier hand-off, passed 22 sign-off checks and missed
setup by 0.6687 ns at the SRAM reads.

Run 26 (commit 615b79b's flow on HEAD's RTL, variant `run26`) is the first layout with the flow
changes for run 25vs's misses: the TopMetal1 straps held clear of the SRAM macros' edges
(`flow/pdn.tcl`), fill boxes dropped where two tiles' boxes meet and 1 um boxes tried on moved
grids (`flow/gds_finish.py`), the SRAM clock pins on the tree net nearest a target arrival
(`flow/sram_clock.tcl`), far registers moved to leaves (`flow/clock_sinks.tcl`), the
falling-edge registers' clock inverters moved nearer the register mean
(`flow/clock_inverters.tcl`), and slew and load repaired again with 20% to spare after the
global route, with the SRAM input drivers swapped again (`flow/post_grt.tcl`). It routed with 0
violations and 0 antenna violations. `signoff run` with every check but `drc`, `lvs` and
`mutants` (`build/signoff/run26`, `--record`) gives SIGNOFF FAIL with **23 checks passing**: every
item of `electrical` passes now (run 25vs: 39 SRAM-input slews, 1 SRAM output load; the check
failed only on its pending row, removed from HEAD), and `rtl`,
`antenna`, `routing`, `grid`, `ir`, `power` (137.4 mW) and `gatesim` 22 of 22 pass. Setup misses
by 0.644 ns on 86 endpoints (lane 0's FFT count to spec0's `A_ADDR[0]`; the SRAM reads are no
longer the worst); hold misses on one scan path in every mode (u_spec2's `rdata[9]` to
`rdata[13]/SCD`, -0.334 ns at fast); the sample port's shift and capture hold is met; `clocks`
stays open (port-register skew 0.507 ns against 0.5; 1.210 and 1.222 ns against 1.2 in shift
and capture at the BIST registers; clock slew 494.9 ps at lane 0's `done`). LVS passes 25 of
25. The DRC of run 26's GDS (made with the fill before the moved grids): front and wells decks
clean, back deck only the recommended `Pad.fR` markers (run 25vs: 710 items more), density one
Metal3 window at 24.806%; its extra deck was ended by the kernel's out-of-memory handler, so
`drc` reports a run error. Commit ca25fc8 fills 1 um boxes on moved grids: on run 26's GDS the
lowest Metal3 window comes to 27.13% by `gds_finish`'s estimate, and the kit's density deck, run
by hand on that GDS, finds no marker; `signoff`'s DRC of a GDS with that fill has not run. Every own check passes on run 26,
utilization 53.21%.

An ECO round on run 26 with its sign-off parasitics (`run26_eco`, `build/signoff/run26_eco`,
the first database with the fill of commit ca25fc8) met hold in every mode and corner and took
setup to -0.322 ns on 45 endpoints (TNS -4.247 ns; the SRAM reads lead again, raw1's `A_DOUT[2]`
to `rdata[2]`), but its slew and load repair on the placement estimate put drive-1 buffers on two
SRAM `A_BM` pins (0.6336 ns against 0.5952) and left one antenna net (ratio 253.2 against 200):
22 checks pass there (run 26: 23), so `run26` stays the hand-off.

Run 27 (commit 23e1ee8's flow, variant `run27`, from run 26's global placement) moves the 640
SRAM read registers next to their macros' `A_DOUT` pins before the setup repair after placement
(`flow/sram_outputs.tcl`). It routed with 0 overflowed edges, 0 violations and 0 antenna
violations, and `signoff run` with every check but `drc`, `lvs` and `mutants`
(`build/signoff/run27`) gives SIGNOFF PARTIAL with 23 checks passing and none failed: setup
-0.371 ns on 28 endpoints (TNS -3.361 ns; u_chest's `init_busy` to est1's `A_DIN[2]`; no SRAM
read among the reported paths), func hold met, shift and capture hold -0.036 ns at fast on one
endpoint (`smp_data[0]`), the BIST registers' test-mode skew met; open are one SRAM input slew
(raw2's `A_BM[63]`, 0.6443 ns against 0.5952 at slow), a port-register skew of 0.571 ns (lane 1's
Farrow `fetch_offset[2]`) and the clock slew at lane 0's `done` (453.7 ps). Its IR, current-density, skew
and utilization checks pass (53.18%); its DRC, LVS, scan flush, reset check and BIST have not
run, so `run26` stays the hand-off; run 27 is the base for the next ECO round.

CI trials in fresh clones with an empty HOME passed on commit 615b79b (48 minutes, beside run
26's global route) and on commit ca25fc8, the last change to the code that `make test` runs
(52 minutes, beside run 27's detailed route and two sign-off runs; bench 16 of 16, coverage and
mutants pass, the placed database's early sign-off and the floorplan check pass with
`flow/sram_outputs.tcl` in the placement). The later commits change the records and documents.
Figures name the run that made them.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Data block throughput, two lanes | at most 24,000 cycles | 22,874 on HEAD's RTL (22,859 before the two-cycle CORDIC of commit 6704560) | `+test=workload` |
| Search candidate, two lanes | at most 21,000 cycles | 20,703 | `+test=workload` |
| Testbench on RTL and netlists | every run passes | 16 of 16 on RTL; gate simulation 22 of 22 on the synthesized and final netlists | runs 17, 21, 24, 25u, 25vs and 26 sign-off |
| Coverage of the RTL | 90% of lines and branches | pass (97.8% of lines, 96.4% of branches on HEAD's RTL) | runs 25u and 25vs sign-off; CI trials |
| Mutants caught | 26 of 30, 14 of 20 in control | pass on HEAD's RTL: 26 of 30 and 14 of 20 in control (commit c3d390b, and the CI trials of commits d7c379d, c3d390b, 9d60732 and 3ad7be2); 13 of 20 in control on the RTL of runs 21 to 24, where mutant 103 (lane 0 clock-gate linger) survived | `signoff run --only mutants` (`build/signoff/func_c3d390b`); CI trials |
| Equivalence, structure, crossings, size | pass | pass (crossings 12 of 12) | runs 17, 21, 24, 25u, 25vs and 26 sign-off |
| Final netlist against the RTL (`rtl`) | pass | pass on run 26 (22 of 22 outputs, 8,860 of 9,086 registers' next states proved, clocks and edges of 9,038 registers); runs 25u and 25vs: every item passed, the check failed only on its pending row; run 24: 553 registers and 688 macro inputs not proved, before HEAD's RTL wrote each register once | runs 24, 25u, 25vs and 26 sign-off |
| Placed setup, slow corner | WNS no worse than -0.42 ns | run 27: -0.311 ns after the placement repair; run 26: -0.376; run 25v: -0.271; run 24: -0.504 (flow estimates) | runs 24, 25v, 26 and 27 flow logs |
| Global routing | no overflow | run 27: 0 overflowed edges; run 26: 8 (Metal3 7, Metal5 1, all at est1's inner corner by the spine; detailed routing cleared them); runs 25u and 25v: 0 | runs 25v, 26 and 27 |
| Detailed routing, antennas | no violation | 0 violations, 0 antenna violations (runs 24, 25u, 25v, 26 and 27); `routing` and `antenna` pass on runs 25vs and 26; the ECO round on run 26 left one antenna net (253.2 against 200) | runs 25vs, 26 and 26_eco sign-off |
| Setup, slow corner, sign-off parasitics | no negative slack | run 26: -0.644 ns on 86 endpoints (TNS -13.59 ns; lane 0's FFT count to spec0's `A_ADDR[0]`); the ECO round on run 26: -0.322 ns on 45 (TNS -4.247 ns; raw1's `A_DOUT[2]` to `rdata[2]`); run 27: -0.371 ns on 28 (TNS -3.361 ns; u_chest's `init_busy` to est1's `A_DIN[2]`); run 25vs: -0.6687 ns on 15 (SRAM reads); run 24: -1.8135 ns on 119 | runs 24, 25vs, 26, 26_eco and 27 sign-off |
| Hold, every mode, slow and fast | no negative slack | run 26: one scan path in every mode, u_spec2's `rdata[9]` to `rdata[13]/SCD` (-0.334 ns at fast), at most 4 endpoints; the sample port's shift and capture hold is met; the ECO round on run 26 met hold in every mode and corner; run 25vs: shift and capture -0.1336 ns at fast on 36 and 38 endpoints (`smp_data`); run 24: -0.209 ns on 27 | runs 24, 25vs, 26 and 26_eco sign-off |
| Recovery and removal, capture mode | no negative slack | met in runs 25u, 25vs and 26; run 24: removal -1.0287 ns on 2 endpoints, the core synchronizer's own registers | runs 24, 25u, 25vs and 26 sign-off |
| Slew, capacitance, fanout | Liberty and SDC limits | pass on run 26 (every item; `flow/post_grt.tcl`); the ECO round on run 26 left 2 SRAM `A_BM` slews (0.6336 ns against 0.5952); run 25vs: 39 slew misses at slow, all SRAM inputs, 1 capacitance miss; run 24: 10 | runs 24, 25vs, 26 and 26_eco sign-off |
| Port budgets at pads | against the clock pin | pass (34 of 34 items) in runs 24, 25u, 25vs and 26 | runs 24, 25u, 25vs and 26 sign-off |
| Clock slew and port-register skew | 150 ps, 0.5 ns | run 26: 494.9 ps at typical at lane 0's `done` (1 pin); `u_raw3.neg_addr[7]` 0.507 ns from the mean at slow; in shift and capture the BIST registers 1.210 and 1.222 ns against 1.2; run 25vs: 299.9 ps, 0.777 ns; run 24: 218.2 ps, 0.774 ns | runs 24, 25vs and 26 sign-off |
| Static IR drop at 1.25 x workload power | 2% per rail | run 26: VDD 0.716%, VSS 0.565%; run 25vs: 0.851%, 0.575% | `scripts/check_ir_em.py`, runs 25vs and 26 |
| Current density at 1.25 x workload power | 70% of the LEF DC limit | run 26: largest 0.840 of that limit (a Metal1 rail at the east core edge); run 25vs: 0.850 | `scripts/check_ir_em.py`, runs 25vs and 26 |
| Core utilization | 53% (52.5 to 53.5%) | run 26: 53.21% (cells 28.84%, macros 24.37%; pass); run 25vs: 52.93%; run 24: 57.37% (fail) | `scripts/check_utilization.tcl`, runs 24, 25vs and 26 |
| Instances as placed | about 33,000 | 119,195 standard cells and 10 macros without fill (run 26); 81,168 cells with buffers and ties aside (sign-off's `size`, run 26) | runs 25vs and 26 |
| Scan flush, four-state reset check, BIST | pass on the final netlist | pass, pass, pass (runs 17, 19, 21, 24, 25u, 25vs and 26; run 26: 1,387 shift cycles, 1,024 output bits; BIST fails as it must with a stuck cell) | `make scan-flush xcheck bist-netlist VARIANT=run26`; the self-tests (`make own-checks-bad VARIANT=run19`) all rejected their broken inputs |
| SRAM clock pins against the registers | within 0.5 ns | run 26: pass at slow, typical and fast (slow: 3.384 to 3.991 ns against a register mean of 3.745 ns); runs 25u and 25vs: pass | `scripts/check_skew.tcl`, runs 25vs and 26 |
| Seal ring, fill, DRC, LVS | clean | LVS of runs 25vs and 26: 25 of 25 (`--only lvs`); DRC of run 26 (`--only drc`): front and wells decks clean, back deck only the recommended `Pad.fR` markers (run 25vs: 710 items more), density one Metal3 window at 24.806% with the fill before commit ca25fc8; the extra deck was ended by the out-of-memory handler, so `drc` reports a run error; the kit's density deck run by hand on run 26's GDS refilled by commit ca25fc8 finds no marker | runs 25vs and 26; `runs/26_clock_taps.rst` |
| Testbench run time | under 40 s for all runs | 35 to 40 s in sign-off's bench check in the CI trials of HEAD's RTL; 71 and 92 s in sign-off runs beside two flows, and 42.7 s once in `tests/bench/run.sh` on that loaded machine | `signoff run --only bench`; CI trials |

Open items, each also in `signoff/pending` or the review table (`doc/design_review.rst`):

- Setup at sign-off: run 26 -0.644 ns on 86 endpoints (lane 0's FFT count to spec0's
  `A_ADDR[0]`, then the channel estimator's `product1_cs` to `cfo[95]`). The ECO round took it
  to -0.322 ns on 45, where the SRAM reads lead again: the SRAM's clock-to-output takes 6.84 ns
  at slow and leaves about 1.06 ns for the wire to the `rdata` register, which global placement
  puts by its readers. Run 27 places those registers at the SRAM pins (`flow/sram_outputs.tcl`):
  -0.371 ns on 28 endpoints, none of them an SRAM read among the reported paths.
- Hold: one scan path in every mode on run 26, u_spec2's `rdata[9]` to `rdata[13]/SCD`
  (-0.334 ns at fast): the capture register's leaf sits behind a buffer that
  `flow/detour.tcl` put on the clock tree's net round the macro stack, which the placement
  estimate sees as short. The ECO round met it.
- ECO round: its slew and load repair on the placement estimate inserts drive-1 buffers at SRAM
  inputs (2 `A_BM` slews) and its antenna repair left one net at 253.2 against 200; the SRAM
  driver swap and a diode repair after its route are not written.
- Clocks (run 26): port-register skew 0.507 ns at `u_raw3.neg_addr[7]`; 1.210 and 1.222 ns
  against 1.2 in shift and capture at the BIST registers behind the BIST clock gate's shallow
  branch; clock slew 494.9 ps at lane 0's `done` register, 864 um from its buffer with no leaf
  nearby that had a free load.
- DRC: `drc` of run 26 reports a run error, its extra deck having been ended by the
  out-of-memory handler; its front and wells decks are clean and its back deck has the
  recommended `Pad.fR` markers alone; its density deck found the Metal3 window at 24.806% with
  the fill before commit ca25fc8, which the kit's density deck by hand finds clean with that
  commit's fill. A whole `drc` on a GDS with the new fill is still to run.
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

`runs/signoff.csv` holds the figures of run 26's sign-off run (`--record`); run 25vs's, run 24's,
run 21's, run 19's and run 17's are in the history of that file (commits e6c8520, f6705da,
d4fd80e, 08b1ba1 and 7cd15b6).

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
