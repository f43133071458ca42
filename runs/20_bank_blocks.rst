Bank blocks, registered decodes, the tester timing set: runs 20 and 21
======================================================================

Run 19's sign-off named its worst setup paths (the LS accumulator's select in ``u_chest`` and
the search's noise scaling in ``u_search``), the rtl check on run17b had shown registers merged
across the ten banks, and shift, capture and removal failed against a tester input that could
move at its own clock edge. This record holds the changes for them, the probes that judged
them, and runs 20 and 21. Figures are at the slow corner unless named otherwise.

RTL changes (commit 512043e)
----------------------------

Both have a reason from run 19's sign-off report (``build/signoff/run19``, setup in func at
slow); RTL freeze stands otherwise.

* ``u_chest``: ``ls_step`` to ``c0_real``, ``c0_imag``, ``op_l1`` and ``op_l2`` missed by up to
  1.249 ns on 66 endpoints; the first-pair select came from an 11-bit subtract and compare of
  the step ahead of a 40-bit add. The step decodes (real and imaginary windows, pair first, last
  and element, fire window and element, the pilot restart row) are now registered from the
  step's next value. Each register equals its decode of ``ls_step`` in every cycle; an
  assertion in the unit says so, and it trips on a copy with ``pair_last`` off by one
  (``test=search``, ``orx_chest.sv:186``).
* ``u_search``: ``count`` to ``noise_q``, ``work`` and four more missed by up to 0.510 ns on 35
  endpoints; the add in ``C_SIXTH`` waited for ``SIXTH[count]``, a 16-to-1 bit select. A shift
  register ``sixth_q`` now gives the multiplier bits of 43691 in turn; its assertion
  (``sixth_q[0] == SIXTH[count]`` in ``C_SIXTH``) trips on a copy loaded with ``SIXTH >> 1``.

Bench 11 of 11 and the comb and core unit tests pass on the new RTL; sign-off's lock, design,
bench (16 of 16), coverage and mutants on it (``--only lock,design,bench,coverage,mutants``,
``build/signoff/rtlchecks20``): mutants 27 of 30 and 13 of 20 in control, the same survivors
as before (see signoff/pending).

Banks kept apart in synthesis (commit 512043e)
----------------------------------------------

Flat synthesis merged equal registers of the ten ``orx_bank`` instances (run17b: one
``u_raw0.neg_addr[8]`` for all ten SRAMs). Synthesis now keeps each bank as a block
(``SYNTH_KEEP_MODULES``), and ``flow/flatten_netlist.tcl`` flattens them after synthesis with
the RTL's separator, so the registers keep their flat names; the make target stops if est1's
own ``neg_addr[8]`` is missing, as it is from run 19's netlist. The netlist has 9,460
flip-flops (run 19: 8,706) and 31,380 um2 more cells (synthesis figure, 4,482,288 against
4,450,908 um2 with the macros).

The rtl check on run 20's floorplan database (the same netlist, scan inserted; ``--only rtl``,
``build/signoff/rtl20``): 420 of 8,851 registers and 688 of 2,840 macro inputs differ (run17b:
526 and 769). The banks' BIST registers now have partners of their own name, but their next
states still differ: all 120 differing registers are the banks' state, count, open, ready and
BIST-pin registers, and the 688 macro inputs are the ten banks' ``A_BIST_DIN``. Inside
``orx_mbist`` the RTL's 64-bit ``din`` register carries two values (``{32{odd, even}}``), and
synthesis keeps two registers for it; the expected-data and read-valid registers equal ``din``
and ``ren`` and are merged with them as well. Those registers are listed as RTL registers
without a partner, and everything they feed is not proved. A probe with ``-nofsm`` (no FSM
extraction in synthesis, ``build/signoff/rtlnofsm``) did worse: 878 registers differ.

Tester timing set in shift and capture (commit 512043e, withdrawn in a0b19f0)
-----------------------------------------------------------------------------

Sign-off's sdc check on run 21 rejected this change (min input delay at most 0); see the
sign-off of run 21 below.

The shift and capture SDCs took every input as moving anywhere from 0 to 16 ns after the
tester's clock edge. An input that moves with the clock edge itself is not what a tester
does: it drives every pin from one timing set. The inputs now move 16 ns after the edge (the
scan port budget of the architecture) with 2 ns of edge placement, so they hold from 14 ns;
chain 0's scan input is driven from the falling edge, as in func, since the chain begins with
falling-edge flops. On run 19's routed database with sign-off's parasitics (an STA probe, not
a sign-off run): capture removal goes from -2.583 to +11.417 ns, recovery stays +3.341 ns,
shift setup at ``scan_in[0]`` passes, and the hold misses left in shift and capture are the
ring-to-core crossings (``u_ring.update_toggle`` to ``u_seq.u_sync_update.stage[0]``,
``u_ring.held`` to ``u_seq.pending``: -0.413 ns at slow, -0.299 ns at fast), which func times as
asynchronous.

Run 20
------

Commit 512043e, synthesized anew.

=========================================  ==========================================
Stage                                      Figure
=========================================  ==========================================
Placement (after repair)                   -2.146 ns (run 19: -0.697 ns), worst
                                           ``u_mrc.prod6``
After the tree                             -1.411 ns setup (TNS -20.9 ns; run 19 -1.066 ns),
                                           +0.088 ns hold, 97 hold cells
Global route                               0 overflowed edges (run 19: 43)
Global-route repair                        228 buffers for slew and load; setup -1.341 ns
                                           (``u_mrc.prod6``); hold on 2,092 endpoints; the
                                           incremental route after the repair stopped the
                                           step (GRT-0232, congestion)
=========================================  ==========================================

After the tree the LS and search paths are gone from the list; the worst are the MRC's
multiplies (``c_rotated`` to ``prod6`` -1.411 ns, ``c_z6`` to ``prod6`` -0.953, ``c_x4`` to
``prod4`` -0.815, ``c_x5`` to ``prod5`` -0.426) and the LS product (``op_h1`` to ``product1``,
-0.510). The worst path holds a 2.13 ns transition on an ``o21ai_1`` driving 142 fF and 1.06
ns on an ``xnor2_1`` driving 81 fF, 2.5 ns of its 9.5 ns, within the library's 2.5 ns limit;
the 17 x 17 multiply alone maps to 5.0 ns at slow without wires (a Yosys and OpenSTA probe of
the function with the flow's adder map and area script). The MRC's registers sit on both sides
of the east stack (578 above est1, 337 below spec2; run 19: 306 and 531). A placement probe with
stronger timing-driven net weights (``-timing_driven_net_weight_max 5
-timing_driven_nets_percentage 20``) gave the same placement figures and was stopped.

The incremental global route after the stock step's repairs runs without the first route's
``-allow_congestion`` and stopped on the overflow that the repair's cells left. Run 20 was not
routed further: an edit of the flow's floorplan files made the flow start it again from
synthesis, and it was stopped in favour of run 21.

Run 21
------

Commits 3894413, 5e291cb and c22d002 on the RTL and synthesis of run 20 (the synthesized
netlist is the same): the test-mode hold step after the tree (``flow/test_hold.tcl``), two
cell-free strips for Metal2 fill over the central logic area (``ORX_M2_STRIP_*``,
``flow/macros.tcl``), transitions held to 1 ns in the flow's SDC (``constraints/flow.sdc``,
not in sign-off's), and the incremental routes after the stock repairs with
``-allow_congestion`` (``flow/pre_route.tcl``).

=========================================  ==========================================
Stage                                      Figure
=========================================  ==========================================
Placement (after repair)                   -1.817 ns (TNS -26.3 ns on 53 endpoints;
                                           run 20: -2.146 ns, -79.2 ns on 209), worst
                                           Farrow ``product_2``
After the tree                             -0.827 ns setup (TNS -8.8 ns; run 20 -1.411 and
                                           -20.9 ns), +0.028 ns hold, 399 hold cells
Test-mode hold step                        -0.182 ns hold in capture before, +0.100 ns
                                           after, 42 delay cells
Global route                               0 overflowed edges
Global-route repair                        267 buffers for slew and load; setup -0.658 ns
                                           on 32 endpoints (TNS -5.6 ns; run 19: -1.395 ns
                                           on 165), worst ``u_mrc.prod6``; hold -0.015 ns
                                           left at the global-route estimate
Detailed routing                           53,339 violations after the first pass, 0 after
                                           the last (run 19: 52,388); 0 antenna violations
Final database                             3,215,235 um2 of cells and macros, 56.72% of the
                                           core (``scripts/check_utilization.tcl``);
                                           112,759 cells and 10 macros without fill and
                                           pad ring
GDS finish                                 lowest 800 um window estimated at 23.87% Metal2
                                           (run 19: 23.81%)
=========================================  ==========================================

The first try of the test-mode hold step ran at 0.5 ns of margin and put 15,631 delay cells
on hold paths of the mode that met hold already (the margin applies to every path); run 21
was stopped there and went on from its tree with the step at the flow's 0.1 ns.

Sign-off of run 21
~~~~~~~~~~~~~~~~~~

``signoff run`` with every check but ``drc`` and ``mutants`` (``--record``, out folder
``build/signoff/run21``, run in a checkout of commit c22d002); ``drc`` on its own
(``build/signoff/run21_drc``). The tool's lines, shortened::

    OPEN  slack        47 of 57 items passed
          fail setup/func/slow_1p08V_125C: -1.2335 ns, u_core.u_chest.op_h1[1] to
               u_core.u_chest.product1[29]; 50 of 21140 endpoints miss, by 15.78 ns in all
          fail hold/func/slow_1p08V_125C: -0.24769 ns, u_core.u_intake.write_sample[25] to
               u_core.u_raw1.u_sram/A_DIN[25]; 3 of 21062 endpoints miss
    OPEN  electrical   22 of 28 items passed
          fail slew/func/slow_1p08V_125C: 7 pins over; worst pad_test_mode/p2c 1.927 ns
               (at most 1.2), u_core.u_raw2.u_sram/A_BM[48] 0.8606 ns (at most 0.5952)
    OPEN  clocks       15 of 21 items passed
          fail port_skew/func/slow_1p08V_125C/core_clk: 0.80258 ns (at most 0.5),
               u_core.u_raw3.neg_din[1]$_DFF_NN0_/CLK at 4.396, mean 3.594
    FAIL  sdc          32 of 34 items passed
          fail input_delay/shift: ring_clk, ring_in, ring_update and 30 more: [14, 16] ns
               against the pin edge at slow_1p08V_125C (min at most 0, max at least 16)
    OPEN  rtl          4 of 6 items passed
          fail registers: 423 of 8851 registers' next states differ from the RTL
          fail macros: 688 of 2840 macro inputs differ from the RTL
    PASS  lvs          25 of 25 items passed, 4624 s
    PASS  routing, ir, power, grid, antenna, gatesim (22 of 22), equiv, crossings (12 of 12),
          structure, size, placement, macros, corners, parasitics, constrained, exceptions,
          lock, design, bench, coverage, goals
    SIGNOFF FAIL orx_chip (not signed off): 22 passed; failed: sdc; open: rtl, slack, clocks,
          electrical; not run: mutants, drc

The recorded figures (``runs/signoff.csv``): power 140.01 mW over the workload's search window
(run 19: 129.5 mW), 81,439 timed endpoints, 1,714,200 um2 of standard cells.

Setup by group of paths (start to end, worst slack, endpoints): ``u_chest.op_h1`` to
``product1`` -1.234 ns (15), ``u_mrc.c_rotated`` to ``prod6`` -0.369 ns (8),
``u_chest.init_iter`` to est0's ``A_DIN`` -0.364 ns (10), SRAM ``A_DOUT`` to the banks'
``rdata`` -0.232 ns (12), four more under 0.031 ns. The LS product's path runs 8.8 ns from its
clock pin for a 16 x 16 multiply that maps to about 5 ns without wires: the multiplier's cells
are spread over the stretch between the est and spec banks that the unit reads.

The shift and capture items passed, but the sdc check rejects the input delays they rest on:
sign-off's port limits ask that an input may move at the tester's edge (min at most 0). The
tester timing set of commit 512043e is therefore withdrawn (commit a0b19f0); with it, the
test-mode figures of run 21 do not count, and those of run 19 (hold -3.341 ns in shift and
capture, removal -2.583 ns in capture) describe the chip's state for the sample port and the
core reset.

Own checks on run 21: scan flush pass (1,439 shift cycles, 1,026 output bits), BIST on the
final netlist pass (and ``bist_fail`` as expected with the fault), four-state reset check pass
after the search's assertion was written without an implication (commit a0b19f0; the check's
RTL elaboration refused ``|->``, the netlist is the same); IR drop 0.708% (VDD) and 0.547% (VSS)
of 1.2 V at 1.25 x the workload, current density at most 0.705 of 70% of the LEF limit;
utilization 56.72% (fail); clock skew: the SRAM clock pins 0.578 ns from the register mean at
slow and 0.519 ns at typical (fail, limit 0.5 ns), and the output-port registers 0.689 ns at
slow (fail).

DRC density deck (``build/signoff/run21_drc``): three 800 um windows under 25% Metal2, x 1,200
to 2,000 um, y 800 to 2,400 um (lower edge 800, 1,200 and 1,600 um), at 24.35%, 24.05% and
23.83% (run17b: 23.88%, 23.79% and 24.05%). The two strips moved the windows by -0.2 to +0.5%
against the 1.2% they lacked: the strips carry Metal2 routing like the cells around them, and
fill keeps 1 um from the cells on both sides. Not enough; the density target stays missed
after this first try.

Probe: the RTL of branch ``mbist-2bit``
--------------------------------------

``orx_mbist`` writes its pattern as two bits (``din = {odd, even}``, replicated at each SRAM's
``A_BIST_DIN``), its expected-data and read-valid pipelines start from ``din`` and ``ren``, each
bank's ``bist_ready`` is its state bit 1, and the MRC's ``c_x6``, ``pick_late`` and
``refresh_first`` are ``c_rotated[15:0]``, ``pick_c`` turned by one element and ``first_e``.
Every changed register equalled the one it is now written from in every cycle, so behaviour is
unchanged: bench 11 of 11, the infrastructure (with the bridged-bits fault run), comb and core
unit tests pass, and sign-off's bench, coverage and mutants give run 21's results
(``signoff run --only lock,design,bench,coverage,mutants`` in a checkout of that RTL).
``signoff run --only rtl`` on its synthesized and floorplanned netlist (variant ``rtlmb2``):
registers 8,605 of 8,825 proved, macros 2,840 of 2,840, random runs with no difference, 220 of
29,313 points (Farrow and FFT products) resting on 64 random runs of 20,000 cycles. With the
BIST pattern alone (variant ``rtlmb``), 412 registers and 48 macro inputs still differed.
