# Hennebont-ORX

Hennebont-ORX is a four-element underwater acoustic OFDM array receiver in IHP SG13G2. It takes the
complex baseband samples of four hydrophones (96 kS/s, 512 subcarriers, QPSK, a pilot on every fourth
subcarrier), searches the Doppler ratio on each packet's preamble, resamples, derotates and transforms
each element, estimates the four channels and combines them by maximum-ratio combining into two 8-bit
LLRs per data subcarrier. The core runs at 118 MHz; the chip is one flat level, `orx_chip`, with ten
512 x 64 SRAM macros and a ring of 85 pads.

![Placed chip](runs/placed.png)

The placed chip is shown above (run 11): five rows of two SRAM macros 40 um from the west and east
core edges, the logic channels between them and the central spine, the empty south-west keep-out
and the pad ring.

## Status

The design is **not signed off**, and the RTL is frozen (see below). The RTL, its testbench and
reference model are complete, the scan chains are stitched, and the chip runs through the clock tree
with timing met. Global routing leaves about a hundred nets that find no way past the macro stacks,
so routing, GDS and the whole `signoff` run are open. Figures name the run and the commit that made
them; runs 9 to 11 were made from commits fbe30a1 to 4ddf58f, with the RTL
unchanged since commit 82896fa.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Data block throughput, two lanes | at most 24,000 cycles | 22,859 | `+test=workload` |
| Search candidate, two lanes | at most 21,000 cycles | 20,699 | `+test=workload` |
| Testbench on RTL | every run passes | 11 of 11 | `signoff run --only bench` |
| Coverage of the RTL | 90% of lines and branches | 97.7% of lines, 96.4% of branches | `signoff run --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30; 13 of 20 in control | `signoff run --only mutants` |
| Setup at slow corner, placed, 5% OCV, 250 ps | WNS no worse than -0.42 ns (placement stage) | -0.24 ns (TNS -2.72 ns) in run 11; -1.02 ns (TNS -1.28 ns) in the CI configuration, on the core reset's recovery through the placement's buffer chain, which the reset tree replaces after the clock tree | run 11; run 12 (CI trial of commit dee3a51) |
| Setup and hold after the clock tree, slow and fast | clean | setup +0.001 ns, hold +0.049 ns (margin 0.05 ns), 959 hold cells | run 11 |
| Scan chains | eight, balanced within one flop | 1,078 to 1,079 flops, 25 lockup latches, XOR compactor | run 11 |
| Structure, equivalence, crossings, size | pass | pass on the clock tree database | `signoff run --only structure,crossings,equiv,size`, run 10 |
| Constraints by mode (func, shift, capture) | port budgets of the specification | lock, sdc, constrained and exceptions pass in every mode | `signoff run --early`, run 9 placement |
| Core utilization | 53% | 58.6% after the clock tree (cells 29.3%, macros 29.3%) | run 11, `scripts/check_utilization.tcl` |
| Instances as placed | about 33,000 | about 98,600 after the clock tree | run 11 |
| Global routing | no overflow | about 100 nets overflow past the macro stacks | runs 9 to 11 |
| Detailed routing, GDS, DRC, LVS | clean | not done | |
| Seal ring and density fill | kit's density rules pass | pass on a GDS streamed from the placed database (no signal routing); routed chip not done | `flow/gds_finish.sh` |
| Testbench run time | under 40 s for all runs | 42 s on a loaded machine, about 39 s on a quiet one | `signoff run --only bench`, CI trial |
| Static IR drop, current density at 1.25 x workload power | 2% per rail, 70% of the LEF DC limit | not run (script ready) | `scripts/check_ir_em.py` |
| Scan flush, four-state reset check, BIST on the final netlist | pass | pass on the placed netlist; final netlist not made | `scripts/scan_flush.sh`, `scripts/xcheck.sh`, `scripts/bist_netlist.sh` |

Open items, each also in `signoff/pending` or the review table (`doc/design_review.rst`):

- Global routing: with the macros in stacks of one and two rows across the core, about a hundred
  nets between the channels (lane control, clock leaves) find no way past a stack within the
  router's search; every overflowed edge lies over a macro or, before the routing blockage, in
  the pad ring (runs 9 to 11). Edge channels of 40 um did not suffice. The floorplan needs a
  revision before detailed routing; the flow now keeps the overflow (`-allow_congestion`) so that
  the later stages can be exercised.
- The whole `signoff` run, detailed routing, GDS with seal ring and fill, DRC and LVS.
- In the CI configuration the placed slack is -1.02 ns on the core reset's recovery paths, because
  the balanced reset tree is built only after the clock tree; building it at placement too is the
  next flow change.
- Mutants in control logic: 13 of 20 caught against 14; six of the seven survivors change no port.
- The testbench runs take about 39 s on a quiet machine, at the 40 s limit (42 s in the CI trial
  while layout runs shared the machine).
- The design is about three times the planned size (forty 16-bit multipliers), and the core at
  58.6% after the tree is above the 53% of the specification.
- The resampling ratio is not refined after the search (second-review case 1), in the reference
  model only (`python3 model/findings.py --refine`).

## RTL freeze

The RTL is frozen at commit 82896fa: from now on an RTL change needs a reason from a report, a
review or a failing test. The measured areas after the clock tree of run 11 and the outline they
give at 53% are listed in `runs/11_rtl_freeze.rst`; the next layout pass takes that outline.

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
