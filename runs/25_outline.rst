Outline at 53%, synchronizer reset delay and SRAM input drivers: runs 25, 25u and 25v
=====================================================================================

Run 24's sign-off (``runs/23_carry_save.rst``) left, besides setup, capture removal at the core
reset synchronizer's own two registers (-1.0287 ns), hold at the scan inputs in shift and
capture (-0.209 ns on 27 endpoints), ten slew misses at SRAM ``A_BM`` pins, and a core
utilization of 57.37% against the specification's 53%. This record holds the flow changes for
them, the outline computed from the measured areas, and the runs on HEAD's RTL (two-cycle
CORDIC rotation, MRC ``prod4``/``prod5`` in carry-save form, the two-bit BIST). Figures are at
the slow corner unless named otherwise; flow figures are the flow's own estimates.

Diagnosis on run 24's databases
-------------------------------

STA probes (capture SDC, then func's flow SDC; placement parasitics, ``report_checks -to`` the
core synchronizer's ``stage[1]/RESET_B``):

* After the test-mode step (``4_2_test_hold.odb``) the removal slack there was +0.99 ns: the
  hold repair had put three ``dlygate4sd3_1`` cells (``hold63721``, ``hold63615``,
  ``hold63614``) on the pad's own net, ``rst_core_n_core``, which also feeds the sample
  domain's synchronizer (reset by ``rst_core_n`` and ``rst_smp_n``).
* In func that delay took the path from ``rst_core_n`` to ``u_smp_reset.stage[0]/RESET_B`` to
  7.82 ns against the reset bound of 8 ns less recovery (-0.06 ns).
* After the global route's repair (``5_1_grt.odb``) ``hold63721`` was a ``buf_1`` and
  ``hold63614`` a ``buf_4``, and removal read -0.58 ns; sign-off read -1.0287 ns.
* The same step put 5.4 ns (slow) on ``scan_in[2]`` to its chain head,
  ``u_ring.u_status_sync.stage[30]/SCD`` (a ring-domain register behind the clock mux in the
  test modes), which func, with its scan-input budget of 3.39 ns and the crossing bound of
  8 ns, read at -1.50 ns; sign-off found shift and capture hold at -0.209 ns there after the
  global route's repair had taken delay out again.
* Each ``A_BM`` slew miss was a ``buf_1`` of ``repair_design``'s fanout buffering
  (``fanout63791`` to raw0's ``A_BM[29]``, 0.750 ns against the macro's 0.5952).

Flow changes
------------

* ``flow/test_hold.tcl`` (commits 9d60732, 6dd2c69): before the hold repair, delay cells go on
  each synchronizer's own stage registers' reset pins alone, up to a removal slack of 0.2 ns,
  so that the repair finds nothing left to do on the pads' nets. The reset delay cells and the
  test_mode pad buffer are marked ``dont_touch``, so that later repairs, which time func only,
  keep them. A trial on run 24's tree: core synchronizer -2.871 to +0.215 ns (7 cells), ring
  -1.175 to +0.224 (4), sample -1.536 to +0.298 (5); 29 cells kept; func from ``rst_core_n``
  to ``u_smp_reset`` then met by 1.87 ns. The first version built the pin list with one
  ``get_pins`` for a list of the database's escaped names, found no pin, and stopped on its own
  count check (``ORX-0910``); it takes one pin a call now.
* ``flow/sram_drivers.tcl`` (commit 9d60732), after the slew repair in the step after the tree:
  buffers of drive 1 and 2 that drive an SRAM input become ``buf_4`` (same pins). On run 24's
  tree: 2,283 driver cells, 415 swapped.
* ``flow/scan_in_budget.tcl`` (commit c9382a2), sourced after the capture and shift SDCs in the
  test-mode step and in the ECO's test-mode steps: the scan inputs keep func's maximum input
  delay (3.39 ns), and every path from them is held to 8 ns without clock latency, so that the
  hold repair, which adds no delay that breaks setup, stays inside func. On run 24's tree a
  first version (func's bound moved into the 40 ns period with the same capture clock) changed
  nothing for ``scan_in[2]``, whose head func times as a crossing; with the 8 ns bound only
  that head was left, at -0.226 ns of capture hold (func -0.07 ns), every other endpoint at
  +0.101 ns or better. A chain head behind a test clock mux has almost no window between the
  two; stitching with core-domain heads only is not written.

Outline
-------

Core utilization counts standard cells (without fill and decap) and macros over the whole
core, keep-out included (``scripts/check_utilization.tcl``, the specification's sentence: 52.5
to 53.5%).

======================================  ==============  ==============  ==============
Figure                                  Run 21          Run 24          HEAD's RTL
======================================  ==============  ==============  ==============
Synthesized cell area (size.tcl), um2   1,234,552       1,269,681       1,244,071
Cells placed, um2                                       1,485,700       1,501,000 (run 25)
Cells final, um2                        1,714,100       1,749,700
Final over synthesized                  1.388           1.378
Final over placed                                       1.178
======================================  ==============  ==============  ==============

The macros take 1,501,024 um2. From HEAD's synthesized area at 1.383 times (runs 21 and 24)
the final cells take about 1,720,600 um2, and 53% asks for a core of 6.079 mm2, a side of
2,466 um; from run 25's placed area at run 24's 1.178 the side is 2,480 um. Run 25u takes the
first (core 2,466.24 x 2,468.34 um, die 3,179 um), run 25v the second (core 2,480.16 x
2,483.46 um, die 3,194 um); the Metal2 strips keep their place relative to the spine (x
1,443.36 and 1,833.6 um, y 843.5 to 2,443.5 um in run 25u; 1,451.04, 1,841.28, 851 to 2,451 in
run 25v). The die is the core plus 2 x (320 + 35) um, above the pad limit of 2,666 um.

Runs
----

All three on commit 9d60732 or later (HEAD's RTL), 7 threads each, synthesized anew. Run 25
(core 2,380 um) ran with the test-mode step of commit 6dd2c69; runs 25u and 25v are run 25 with
the outline above given on make's command line (``ORX_CORE_SIDE``, ``ORX_M2_STRIP_*``), run 25v
also with the scan-input bound of commit c9382a2.

=====================================  ==================  ==================  ==================
Stage                                  Run 25              Run 25u             Run 25v
=====================================  ==================  ==================  ==================
Placement (after repair)               -0.071 ns           -0.087 ns           -0.271 ns
                                       (TNS -0.07)         (TNS -0.16)         (TNS -0.63)
Utilization placed                     52.96%              49.37%              48.74%
After the tree                         -0.833 ns           -0.533 ns           -0.109 ns
                                       (TNS -5.03)         (TNS -3.03)         (TNS -1.17)
SRAM input drivers swapped             421                 356                 407
Test-mode step: bypass, stage cells                        13, 17              10, 15
Test-mode step: cells, worst hold                          226, +0.101 ns      191, +0.100 ns
Global route overflow                                      0                   0
Global-route repair, setup                                 -0.670 ns on 75     -0.724 ns on 51
                                                           (``u_mrc.z_real``)  (``u_spec2.rdata``)
=====================================  ==================  ==================  ==================

Run 25 was stopped in its test-mode step, to make room for run 25v: its outline cannot meet
the utilization target (52.96% placed, and run 24 grew by 4.7 points after placement). Its
worst path after the tree was lane 1's ``position_reg`` accumulator (a 32-bit add of
registered operands, 8.8 ns from the clock pin, mapped by ABC as a ripple carry), also among
run 25u's worst after the tree (-0.533 ns). The global route took 23 and 20 minutes (run 24:
74).

Run 25u: routing and sign-off
-----------------------------

Detailed routing ended with 0 violations and 0 antenna violations after 84 minutes (7
threads, beside run 25v's). ``signoff run`` with every check but ``drc``, ``lvs`` and
``mutants`` (``VARIANT=run25u``, ``build/signoff/run25u``) gives SIGNOFF FAIL: 20 checks pass;
``rtl`` fails only on its pending row, which has nothing left to hold (its items pass: 8,860
of 9,086 registers' next states and 2,840 of 2,840 macro inputs proved equal to the RTL, the
clocks and resets of 9,038 registers, 0 differences in 64 random runs); ``grid`` and ``ir``
fail on the supply pins below; ``record`` on figures that differ from run 24's;
``slack``, ``clocks`` and ``electrical`` stay open.

=====================================  ===========================================================
Check                                  Run 25u (run 24 in brackets)
=====================================  ===========================================================
Setup, func, slow                      -0.4415 ns on 47 of 20,308 endpoints, TNS -6.594 ns
                                       (-1.8135 on 119): ``u_spec2.rdata[7]`` to ``u_mbist.fail``,
                                       est1's SRAM inputs -0.41, lane 1's ``position_reg`` -0.38
Hold, func, fast                       -0.0266 ns on 2 (``scan_in[0]`` to ``u_raw3.neg_addr[6]``)
Hold, shift and capture                -0.702 ns at fast on 59 and 60 endpoints, -0.7485 at slow
                                       on 1: ``scan_in[3]`` to the intake head
                                       ``u_fifo.g_entry[6].data[33]``, then the intake's
                                       ``word[15]`` registers at -0.31 (run 24: -0.209 on 27)
Removal, capture                       met: +0.823 ns at slow, +0.042 at fast (-1.0287 on 2)
Slew, slow                             49 pins, all SRAM inputs: ``A_BIST_DIN``, ``A_BM``,
                                       ``A_BIST_BM``, worst spec1's ``A_BIST_DIN[55]`` 0.914 ns
                                       against 0.5952 (10 ``A_BM`` pins, 0.750)
Capacitance, slow                      1 pin, ``hold77675`` 313.6 fF against 300 (304.5)
Port-register skew, slow               0.737 ns at ``u_raw3.neg_addr[6]`` (0.774)
Clock slew, typical                    350.2 ps on 6 pins, lane 0's ``continue_count`` (218.2)
Power                                  137.74 mW (142.24)
Utilization (sign-off's figure)        53.78% (57.37%)
=====================================  ===========================================================

The ``A_BIST_DIN`` and ``A_BM`` drivers over the limit are ``buf_1`` cells that the global
route's ``repair_design`` inserted (``fanout79904`` to spec1's ``A_BIST_DIN[55]``), after the
swap of ``flow/sram_drivers.tcl`` in the step after the tree; the two-bit BIST pattern gives
each bank two BIST data nets of 32 pins each.

Own checks (``make scan-flush xcheck bist-netlist`` and ``make -k check-layout``): scan flush
(1,387 shift cycles, 1,024 output bits), four-state reset check and BIST (pass, and fail with a
stuck cell in spec2) pass; ``check_skew`` passes at slow, typical and fast (run 24: fail at
0.736 and 0.742 ns); ``check_utilization`` fails at 53.78% (cells 29.12%, macros 24.66%).

Supply pins of the kept cells. The grid check found 62 supply pins on no net, those of the 31
cells that the test-mode step marked ``dont_touch``: OpenROAD's ``global_connect`` passes over
dont_touch instances, and the mark came before any ``global_connect`` reached them; ``ir``
could not count their current. In the layout their rails abut the followpins. Commit f127be6
joins them in the test-mode step before marking them, lets the ECO's route step lift the marks
around its ``global_connect``, and adds ``make -f flow/Makefile.inc supply-mend``, which
writes a finished variant with the pins joined as ``<variant>s`` (run 25u: 62 open pins to 0;
with its ``global_connect`` left out the step stops on its own check). On ``run25us``,
``--only grid,ir`` (``build/signoff/run25us_grid``) passes both; ``check_ir_em`` on it: VDD
drop 0.722% at 1.25 times the workload.

The DRC's density deck on run 25u (``--only drc``, ``build/signoff/run25u_drc``) found no
window outside its limits; the run was stopped after it, with the extra decks running, to free
memory for run 25v.

ECO trial on run 25us
---------------------

``make -f flow/Makefile.inc eco`` on ``run25us`` with run 25u's sign-off parasitics (4
threads). The repair steps, timed with those parasitics:

==============  ===========================================================================
Step            Result
==============  ===========================================================================
func            41 slew misses, 65 buffers; setup -0.441 to -0.076 ns (1 endpoint left,
                ``u_mbist.check_even`` at its scan data pin, which the flow's SDC times with
                scan_en free); hold 17 endpoints to +0.030 ns; 2,704 nets to route again
shift           hold -0.748 ns on 69 endpoints to -0.748 on 1 (the intake head of
                ``scan_in[3]``), 11 cells
capture         1 cell
==============  ===========================================================================

The first version of ``flow/scan_in_budget.tcl`` held every path from a scan input to 8 ns,
which left the intake head alone at -0.748 ns. Commit 56124c0 holds only synchronizer heads
(the crossings that func bounds) to 8 ns and moves func's clock check into the test period for
the others; its shift step on the same database met every shift hold endpoint (+0.036 ns,
emulated func slack +1.021 ns). The ECO's route step was stopped with its repairs unrouted:
run 25v's detailed routing had been killed by the kernel's out-of-memory handler at 23:25,
with run 25u's ECO, sign-off, LVS and DRC beside it, and was started again alone.

Run 25v: routing
----------------

Detailed routing of run 25v was killed by the kernel's out-of-memory handler at 23:25, 70
minutes in (second optimization iteration, 14.4 GB), with run 25u's detailed routing (17.7
GB), its sign-off, DRC and LVS beside it on the 47 GB machine. It was started again from the
saved global-route database alone (8 threads, 23:52): 0 violations after 22 iterations; the
router's antenna check then found 51 violations, the flow's repair put 115 diodes, a second
pass found 1 more (1 diode), and the route ended with 0 violations and 0 antenna violations at
about 01:05. Utilization after the global route: 52.92% (run 25u: 53.76% there, 53.78%
final).

Run 25vs: sign-off
------------------

``make -f flow/Makefile.inc supply-mend`` joined run 25v's 52 open supply pins (26 kept
cells) into ``run25vs``. ``signoff run`` with every check but ``drc``, ``lvs`` and ``mutants``
(``VARIANT=run25vs``, ``build/signoff/run25vs``, ``--record``) gives SIGNOFF FAIL with 22 checks
passing; ``rtl`` fails only on its pending row (every item passes: 2,840 of 2,840 macro
inputs, 8,868 of 9,088 registers' next states proved, clocks and resets of 9,059 registers, 0
differences in 64 random runs); ``slack``, ``clocks`` and ``electrical`` stay open.

=====================================  ===========================================================
Check                                  Run 25vs
=====================================  ===========================================================
Setup, func, slow                      -0.6687 ns on 15 of 20,308 endpoints, TNS -2.854 ns: SRAM
                                       reads into the banks' ``rdata`` registers (spec2's
                                       ``A_DOUT[23]``: 6.84 ns from ``A_CLK``, which arrives at
                                       4.035 ns against the register's 2.993), then lane 1's
                                       Farrow ``product_1`` -0.174
Hold, func                             met at every corner
Hold, shift and capture                -0.1336 ns at fast on 36 and 38 endpoints (the reported
                                       worst paths from ``smp_data`` and ``ring_update``), -0.016
                                       at typical on 3 and 4; no scan-input path among them
Removal, capture                       met
Slew, slow                             39 pins, all SRAM inputs (worst spec3's
                                       ``A_BIST_DIN[55]`` 0.9157 ns against 0.5952); 8 at typical
Capacitance, slow                      spec1's ``A_DOUT[12]`` 65.88 fF against 64
Port-register skew, slow               0.777 ns at ``u_raw3.neg_addr[7]`` (1 of 26)
Clock slew, typical                    299.9 ps on 4 pins (``u_lane.done``)
Power                                  137.57 mW
Grid, IR, routing, antenna             pass
DRC density deck                       1 window: M3Fil.h, Metal3 under 25% in the 800 um window
                                       (1200, 1200) to (2000, 2000) um (run 25u: none)
DRC front, wells decks                 clean
DRC back deck                          710 items besides the recommended Pad.fR: M3Fil.a2 340
                                       (fill cut at x = 1600 um), M2Fil.a2 321 (fill at x 2797 to
                                       2803 um), TV1.a 24, TV1.b 20, M5.b 5 (x 2799 to 2801 um, at
                                       the east SRAM macros' east edge, x 2796.2 um); run17b: Pad.fR alone
=====================================  ===========================================================

Own checks (``make scan-flush xcheck bist-netlist`` and ``make -k check-layout`` on
``run25vs``): scan flush (1,387 shift cycles, 1,024 output bits), four-state reset check, BIST
(and its run with a stuck cell, which fails as it must), IR drop (VDD 0.851%, VSS 0.575% at 1.25
times the workload), current density (largest 0.850 of 70% of the LEF limit, a Metal1 rail at
the east core edge), clock skew at slow, typical and fast, and utilization (52.93%: cells
28.56%, macros 24.37%) pass. Excerpts: ``runs/25_excerpts.txt``; layout picture:
``runs/routed.png``.

The GDS finish estimated the lowest 800 um Metal3 window at 25.09% from its tiles (run 25u:
25.24%), against the deck's 25%: the estimate leaves no margin there, and the deck read one
window of run 25v under the limit.

Next, from these reports: the SRAM clock pins on earlier leaves (or the ``rdata`` registers on
later ones) for the read paths; an ECO round on ``run25vs`` with its sign-off parasitics (the
slews, the sample port's test-mode hold, the setup paths' buffering); the BIST clock gate's
branch against the bank registers; lane 1's position accumulator; the port-register skew of the
banks' falling-edge registers; and ``repair_clock_nets`` with a wire bound on the lanes' gated
trees.

LVS of run 25vs and the ECO round on it
---------------------------------------

LVS of run 25vs (``--only lvs``, ``build/signoff/run25vs_lvs``) passes 25 of 25 items (40
minutes).

``make -f flow/Makefile.inc eco`` on ``run25vs`` with its sign-off parasitics (6 threads,
commit 56124c0's ECO with the scan-input bound by chain head), written as ``run25vs_eco`` and
sealed by ``make gds``. Repair steps in their own timing: func 21 slew misses (48 buffers),
setup -0.669 ns unchanged on the SRAM read paths (TNS -3.4 to -2.6 ns), hold on 96 endpoints
to +0.031 ns; shift hold -0.134 ns on 62 endpoints to +0.032 ns; capture 3 cells. The route
step ended with 0 violations. ``signoff run`` on it (every check but ``drc``, ``lvs`` and
``mutants``, ``build/signoff/run25vs_eco``): SIGNOFF FAIL with 21 checks passing.

=====================================  ===========================================================
Check                                  run25vs_eco (run25vs in brackets)
=====================================  ===========================================================
Hold, every mode and corner            met (shift and capture -0.1336 ns on 36 and 38)
Setup, func, slow                      -0.6645 ns on 24 endpoints, TNS -4.288 ns (-0.6687 on 15,
                                       TNS -2.854)
SRAM input slews                       met (39 pins)
Slew, slow                             9 pins, 2.864 ns against the library's 2.507 at
                                       ``ANTENNA_137/A`` and ``place66190/A``
Capacitance                            3 pins at slow, ``fanout79124/X`` 430.8 fF against 300 and
                                       est1's ``A_DOUT[23]`` 68 fF against 64
Antenna                                1 net over (``net72315`` on Metal2 at ``place72315/A``,
                                       ratio 203.82 against 200); run25vs: pass
Clocks                                 as run25vs (0.775 ns port-register skew, 298.1 ps)
=====================================  ===========================================================

The round takes the test-mode hold and the SRAM input slews, and trades them for one antenna
net, a new overloaded ECO buffer and a long net on an antenna diode; it does not reach the SRAM
read paths, whose slack lies in the SRAM's clock-to-output and the clock arrival at its pin.
``run25vs`` stays the better database for hand-off; the round's repairs need a second pass
(repair_design on the new nets, the ECO route's antenna repair) before they can stand.
