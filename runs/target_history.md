# Status and targets before run 32

The status section and target table of the README as they stood at commit 4059509, kept for
the run history. Figures name the run that made them.

## Status at commit 4059509

The design is **not signed off**. Since the last whole sign-off run the RTL has changed at its
cause, so no routed database of HEAD's RTL exists yet.

- RTL: HEAD adds the ratio refinement from the pilot phase slope (specification section 13.9),
  which closes the second review's functional fault (halfway between two of 16 candidates the
  model lost 36% of the bits; it now loses 41 of 27,648, all in the first block). The change was
  reviewed before its RTL (cases T1 to T8 in `doc/design_review.rst`; the correction is clamped,
  the pull-in needs 12 or more candidates, and a large DC offset skews the slope, which is
  open). HEAD also registers the LS pass's read data at the estimator, the cause of
  run27_eco2's setup miss, and puts the Farrow's products, the CFO phase sum, the LS pair and
  the search's noise operand into forms that fit one cycle, each for a path named in runs 28 to
  30 (`runs/28_read_transport.rst`, `runs/30_refinement_layout.rst`). A data block takes 22,965
  cycles (limit 24,000), a candidate 20,703 (limit 21,000).
- Function on HEAD's RTL (the function part of a CI trial of commit 33f16bc, whose flow part
  was stopped for the stitching fix; `signoff run --only lock,design,bench,coverage,mutants`): bench 16 of 16, coverage 98.00% of lines and 96.89% of
  branches, mutants 27 of 30 and 14 of 20 in control (at the 70% bar); the survivors are listed
  below with the reason that no legal stimulus reaches them. Commit 186547c gave the same
  figures (`build/signoff/func_186547c`).
- Layout: run 31 (HEAD's RTL, commit 58ed3bc, with the scan stitching of commit 6d6628c) was
  started from synthesis and was in its global route step when this was written; its first
  three starts stopped in the scan stitching after global placement, and the fourth stitched
  eight chains of 1,240 and 1,241 flops with the cut inside `u_overflow_sync` handled
  (`runs/30_refinement_layout.rst`). It placed at -1.555 ns (TNS -18.56 ns, on the fitted
  parasitics) against the bar of -0.1 ns: the search, LS pair and position paths of run 30 are
  gone, and the MRC's one-cycle LLR multiply (`llr_operand` to `llr_product`, -1.555 ns) and
  its noise sum (`first_e` to `noise`, -0.656 ns) now lead. After the tree it read -0.669 ns
  (TNS -8.13 ns, hold +0.098 ns; run 30: -0.915 ns, TNS -27.26 ns). Runs 28 to 30 were judged at placement and after the tree and
  stopped, each for the fixes that the next one carries. The placement check read the
  platform's layer parasitics until commit 5b92bca, so the placed figures of runs 24 to 27 in
  the table below are optimistic.
- Utilization: the refinement and the timing fixes add about 97,000 um2 at placement (run 29
  against run 27), which points to about 55% in the fixed 2,480 um core against the band of
  52.5 to 53.5%. No final database has measured it yet.

The last whole sign-off run is that of `run27_eco2`, the hand-off database of the RTL before
these changes (commit 56951c2's flow and ECO stage, `runs/27_eco_rounds.rst`): **SIGNOFF OPEN
with 28 checks passing**, `slack` open on its pending row (setup -0.151 ns on 12 of 20,308
endpoints, the spectrum read that commit e7f0181 now registers), hold met in every mode and
corner, `drc` 3 of 3 (863 rules of the main, extra and density decks), `lvs` 25 of 25, `ir`
0.576% and 0.449%, `power` 137.4 mW. Its own checks pass (IR 0.719% and 0.561% at 1.25 times
the workload, current density within 70% of the LEF limit, skew, utilization 53.21%, scan
flush, reset check and BIST on its final netlist). The picture above and the routed figures in
the table are of that database and its RTL, and it is rebuilt by the flow of commit 23e1ee8 and
two ECO rounds of commit 56951c2's stage (`runs/27_eco_rounds.rst`).

`make signoff` now runs the ECO rounds itself (`ECO_ROUNDS`, two by default, each from a
timing run of `signoff` on the variant before it) before the whole run on the last round.

CI trials in a fresh clone with an empty HOME passed on commit 186547c (53 minutes) and on
commit 6d6628c, the last change to the code that `make test` runs (52 minutes beside run 31:
bench 16 of 16, coverage and mutants pass, the placed database's early sign-off and the
floorplan check pass, 50.6% placed utilization). Figures name
the run that made them.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Data block throughput, two lanes | at most 24,000 cycles | 22,965 on HEAD's RTL with the ratio refinement (22,874 on run27_eco2's RTL) | `+test=workload` |
| Search candidate, two lanes | at most 21,000 cycles | 20,703 | `+test=workload` |
| Testbench on RTL and netlists | every run passes | 16 of 16 on HEAD's RTL (CI trial of 33f16bc) and on commit 186547c; gate simulation 22 of 22 on run27_eco2's synthesized and final netlists (not yet run on HEAD's RTL) | `build/signoff/func_186547c`; runs 17 to 27_eco2 sign-off |
| Coverage of the RTL | 90% of lines and branches | pass on HEAD's RTL (98.00% of lines, 96.89% of branches; commit 186547c: 97.99% and 96.89%) | CI trial of 33f16bc; `build/signoff/func_186547c` |
| Mutants caught | 85% of 30, 70% of 20 in control | pass on HEAD's RTL and on commit 186547c: 27 of 30 and 14 of 20 in control; on commit db339d9, before the BIST run-length check, 13 of 20 (fail); run27_eco2's RTL: 26 of 30 and 14 of 20 | `build/signoff/func_186547c`, `build/signoff/func_db339d9`, `build/signoff/run27_eco2_full`; CI trials |
| Equivalence, structure, crossings, size | pass | pass (crossings 12 of 12) | runs 17, 21, 24, 25u, 25vs and 26 sign-off |
| Final netlist against the RTL (`rtl`) | pass | pass on run27_eco2 and run 26 (22 of 22 outputs, 8,860 of 9,086 registers' next states proved, clocks, edges and resets of 9,038 registers, 2,840 of 2,840 macro inputs, 64 random runs); runs 25u and 25vs: every item passed, the check failed only on its pending row; run 24: 553 registers and 688 macro inputs not proved, before HEAD's RTL wrote each register once | runs 24, 25u, 25vs, 26 and 27_eco2 sign-off |
| Placed setup, slow corner | WNS no worse than -0.42 ns | run 27: -0.311 ns after the placement repair; run 26: -0.376; run 25v: -0.271; run 24: -0.504 (flow estimates) | runs 24, 25v, 26 and 27 flow logs |
| Global routing | no overflow | run 27: 0 overflowed edges; run 26: 8 (Metal3 7, Metal5 1, all at est1's inner corner by the spine; detailed routing cleared them); runs 25u and 25v: 0 | runs 25v, 26 and 27 |
| Detailed routing, antennas | no violation | 0 violations, 0 antenna violations (runs 24 to 27 and both ECO rounds on run 27); `routing` and `antenna` pass on runs 25vs, 26, 27_eco and 27_eco2; the ECO round on run 26 left one antenna net (253.2 against 200) | runs 25vs, 26, 26_eco, 27_eco and 27_eco2 sign-off |
| Setup, slow corner, sign-off parasitics | no negative slack | run27_eco2: -0.151 ns on 12 of 20,308 endpoints (TNS -0.736 ns; spec3's `rdata[32]` to u_chest's `op_l1[14]`); run27_eco: -0.242 ns on 20 (TNS -1.686 ns); run 27: -0.371 ns on 28 (TNS -3.361 ns; u_chest's `init_busy` to est1's `A_DIN[2]`); run 26: -0.644 ns on 86 (TNS -13.59 ns); run 25vs: -0.6687 ns on 15 (SRAM reads); run 24: -1.8135 ns on 119 | runs 24, 25vs, 26, 27, 27_eco and 27_eco2 sign-off |
| Hold, every mode, slow and fast | no negative slack | met in every mode and corner on run27_eco2 and run27_eco (+0.033 ns at fast in shift and capture, +0.080 ns in func); run 27: shift and capture -0.036 ns at fast on 1 endpoint (`smp_data[0]`); run 26: one scan path in every mode (-0.334 ns at fast); run 25vs: -0.1336 ns on 36 and 38 endpoints; run 24: -0.209 ns on 27 | runs 24, 25vs, 26, 27, 27_eco and 27_eco2 sign-off |
| Recovery and removal, capture mode | no negative slack | met in runs 25u, 25vs, 26 and 27_eco2 (capture removal +0.170 ns at fast); run 24: removal -1.0287 ns on 2 endpoints, the core synchronizer's own registers | runs 24, 25u, 25vs, 26 and 27_eco2 sign-off |
| Slew, capacitance, fanout | Liberty and SDC limits | pass on run27_eco2 and run 26 (every item); run27_eco: 4 SRAM-input slews (est1's `A_BM[2]` 1.525 ns against 0.5952, wires sent round the macro by the ECO's route) and 1 load (328.1 fF against 300); run 27: 1 SRAM-input slew; run 25vs: 39 slew misses, 1 capacitance miss | runs 24, 25vs, 26, 27, 27_eco and 27_eco2 sign-off |
| Port budgets at pads | against the clock pin | pass (34 of 34 items) in runs 24, 25u, 25vs, 26 and 27_eco2 | runs 24, 25u, 25vs, 26 and 27_eco2 sign-off |
| Clock slew and port-register skew | 150 ps, 0.5 ns | pass on run27_eco2 and run27_eco: 84.56 ps at typical, port-register skew 0.454 ns at slow (lane 1's `fetch_offset[2]`, moved one stage up by the ECO), 1.161 and 1.150 ns against 1.2 in capture and shift; run 27: 453.7 ps at lane 0's `done`, 0.571 ns; run 26: 494.9 ps, 0.507 ns; run 25vs: 299.9 ps, 0.777 ns | runs 24, 25vs, 26, 27, 27_eco and 27_eco2 sign-off |
| Static IR drop at 1.25 x workload power | 2% per rail | run27_eco2: VDD 0.719%, VSS 0.561%; run 26: 0.716%, 0.565%; run 25vs: 0.851%, 0.575% | `scripts/check_ir_em.py`, runs 25vs, 26 and 27_eco2 |
| Current density at 1.25 x workload power | 70% of the LEF DC limit | run27_eco2: largest 0.860 of that limit (a Metal1 rail at the east core edge); run 26: 0.840; run 25vs: 0.850 | `scripts/check_ir_em.py`, runs 25vs, 26 and 27_eco2 |
| Core utilization | 53% (52.5 to 53.5%) | run27_eco2: 53.21% (cells 28.84%, macros 24.37%; pass); run 26: 53.21%; run 25vs: 52.93%; run 24: 57.37% (fail) | `scripts/check_utilization.tcl`, runs 24, 25vs, 26 and 27_eco2 |
| Instances as placed | about 33,000 (the original sizing; corrected in specification section 9 to about 119,000 from the measured units) | 119,298 standard cells and 10 macros without fill (run27_eco2: 73,181 logic, 9,081 registers, 29,235 buffers, 2,545 hold cells, 1,331 ties, 3,902 antenna diodes, 23 clock gates; `make unit-count`); 81,168 cells with buffers and ties aside (sign-off's `size`) | runs 26 and 27_eco2 |
| Scan flush, four-state reset check, BIST | pass on the final netlist | pass, pass, pass (runs 17, 19, 21, 24, 25u, 25vs, 26 and 27_eco2; run27_eco2: 1,387 shift cycles, 1,024 output bits; BIST fails as it must with a stuck cell) | `make scan-flush xcheck bist-netlist VARIANT=run27_eco2`; the self-tests (`make own-checks-bad VARIANT=run19`) all rejected their broken inputs |
| SRAM clock pins against the registers | within 0.5 ns | run27_eco2: pass at slow, typical and fast (slow: 3.325 to 4.005 ns against a register mean of 3.704 ns); runs 25u, 25vs and 26: pass | `scripts/check_skew.tcl`, runs 25vs, 26 and 27_eco2 |
| Seal ring, fill, DRC, LVS | clean | pass on run27_eco2 (whole run): LVS 25 of 25, DRC 3 of 3 items (863 rules of the main, extra and density decks with the fill of commit ca25fc8; 1,011 `Pad.fR` markers between the kit's bond pads and I/O cells noted and not counted); LVS of runs 25vs and 26: 25 of 25; run 26: density one Metal3 window at 24.806% with the fill before commit ca25fc8, extra deck ended by the out-of-memory handler | runs 25vs, 26 and 27_eco2; `runs/27_eco_rounds.rst` |
| Testbench run time | under 40 s for all runs | 30 s in sign-off's bench check in the CI trial of HEAD's RTL (33f16bc), 32 s in that of 186547c; `tests/bench/run.sh` printed 40.0 s of runs at a load of 9 after the Farrow's rows became 38-bit words (45.5 s before) | CI trials; `tests/bench/run.sh` |

Open items, each also in `signoff/pending` or the review table (`doc/design_review.rst`):

- Setup on a routed database of HEAD's RTL: not yet measured (run 31 under way). The last
  figure is run27_eco2's -0.151 ns on 12 endpoints, on the spectrum read that HEAD registers.
- Utilization of HEAD's RTL in the fixed outline: about 55% expected from placement (above).
- The ECO stage's targets come from the report of the sign-off run before it, which names only
  the worst pin of each failed clock item.
- `scripts/check_skew.tcl` takes as port registers the first and last registers on paths from
  and to the ports named `out_*`, `smp_*` and `ring_*` (19 core-clock registers); sign-off's
  `clocks` counts 26 core-clock port registers and failed run 27 at lane 1's Farrow
  `fetch_offset[2]` (0.571 ns), which the own check passed.
- Mutant survivors on commit 186547c, each with the reason that no legal stimulus makes it
  change a port value: lane 0's and lane 1's rewind path (four mutants; a lane's spectrum writes
  are refused only in BIST mode, which the sequencer enters after every lane has drained),
  the BIST `pass` register without reset (loaded at every run start before it is used), the
  output FIFO's entry 4 written on every push (a word always leaves its entry before the next
  push), the FFT's `a_held` inverted (the a read is always granted the cycle after the b read),
  raw1's state without reset (the bank withholds grants until the intake could use it), and
  lane 1's clock-enable linger inverted (it only lengthens the lane's clock by a cycle). The
  MRC's `prod6` lost carry is now caught by the chip bench (the `short` case's DC offset), and
  BIST's early done by the run-length check of `+test=bist`.
- A chain head behind a test clock mux (a synchronizer stage in the ring or sample domain)
  leaves almost no window between func's crossing bound and shift hold; stitching with
  core-domain heads only is not written.
- The design is about three times the original 33,000-instance sizing; the specification's
  section 9 now gives the measured size by unit (21 Booth multipliers, 9,081 registers, about
  37,000 cells that the flow adds).
- The ratio refinement's pull-in needs 12 or more candidates, and a large DC offset skews its
  slope (review cases T2 and T8); the model has no overrun rule (T6).

`runs/signoff.csv` holds the figures of run27_eco2's whole sign-off run (`--record`); run 26's,
run 25vs's, run 24's, run 21's, run 19's and run 17's are in the history of that file (commits
f23e53f, e6c8520, f6705da, d4fd80e, 08b1ba1 and 7cd15b6).

