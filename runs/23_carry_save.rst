Carry-save products, test-mode reset delay and Metal2 strips: runs 23a and 23b
==============================================================================

Run 21's sign-off named its worst setup paths (the LS product ``u_chest.op_h1`` to
``product1``, -1.234 ns, and the MRC's ``prod6``, -0.369 ns), func hold at the SRAM data inputs
(-0.248 ns), the transition at the test_mode pad (1.927 ns against 1.2), three 800 um windows
under 25% Metal2, and, with the tester timing set withdrawn, hold on the sample port and
capture removal from ``rst_core_n`` in the test modes. This record holds the changes for them,
the probes that judged them, run 23a (the hand-off candidate of this round) and run 23b (the
same with the RTL of branch ``mbist-2bit``, stopped after placement). Figures are at the slow
corner unless named otherwise.

RTL (commit d837b81)
--------------------

* ``u_chest``: the LS products are registered in carry-save form. ``mul16_cs`` reduces the
  same eight Booth partial products, sign-extended to 33 bits, and their negation bits (one
  word: the bits do not overlap) by four levels of 3:2 compressors to a sum and a carry word;
  both are registered. The pair is one sum of the four words modulo 2^33 (the second product's
  words inverted, plus 2, for the difference), as the sign-extended products' sum or difference
  was before; ``product1`` for the CFO update is the low 32 bits of its words' sum.
* ``u_mrc``: ``prod6`` in the same form at 35 bits; stage E adds both words into ``z_real``.
* An assertion in each unit ties the registered words to the plain product (``mul16``,
  ``mul17x16``). Each tripped on a copy with a broken compressor (the carry shifted by two in
  the chest, unshifted in the MRC) in the comb unit bench.
* Bench 11 of 11, the comb, core and infra unit tests and the four-state RTL check pass; the
  chest alone grew from 99,389 to 103,451 um2 (``make count UNIT=orx_chest``, typical Liberty).

Sign-off's function checks on this RTL with the bank change below (commit 5b6d58d, ``--only
lock,design,bench,coverage,mutants``, ``build/signoff/func_5b6d58d``): bench 16 of 16,
coverage pass, mutants 26 of 30 (the bar) and 13 of 20 in control (open, as before). The new
survivor of the first draw, mutant 2, is a carry of the MRC's first compressor level lost at
bit 33 (``pp[7]`` bit 32 stuck at 0 in ``x & y`` of ``l1c``). It changes ``prod6`` only when
both top Booth digits of ``c_x6`` give negative partial products and the third word's bit is
0: in the comb unit bench, with the mutant written into a copy of the unit, 1 of 4,608
products differed on case l2_s11, and the bench's checker failed that case on 9 words. The
chip bench's runs do not reach that combination; it is listed as a weakness of the bench.

Flow (commit c1be0d2)
---------------------

* ``flow/test_hold.tcl``, reset delay in front of each test bypass. In shift and capture each
  domain's reset comes from its pad through the synchronizer's bypass (``test_mode ? rst_n :
  stage[1]``), while the clock comes through the whole tree: run 17 missed capture removal by
  2.524 ns on 7,203 endpoints. The step finds each bypass input (the first gate after the
  second stage with an input that leads back, through combinational cells alone, to the
  domain's reset pad) and adds ``dlygate4sd3`` cells there until the removal slack through it
  is 0.2 ns; func, where the bypass is not selected, keeps its reset timing. A trial on run
  21's tree with the capture SDC at a minimum input delay of 0: core -2.101 to +0.246 ns
  (6 cells), ring -0.361 to +0.340 (3), sample -1.168 to +0.273 (4).
* The same step puts one ``buf_16`` in the core rows nearest the test_mode pad, which drove its
  eight loads across the die (run 21: 1.927 ns at ``pad_test_mode/p2c``).
* Hold in capture is then repaired as before; with the minimum input delay at 0 it takes the
  sample port too (trial on run 21's tree: 216 cells for 534 endpoints, worst min slack +0.100
  ns, worst max slack +0.016 ns in capture).
* ``constraints/flow.sdc``: 0.45 ns of hold uncertainty at the SRAM clock pins, in the flow
  only (run 21: ``u_intake.write_sample`` to raw1's ``A_DIN`` -0.248 ns after the flow's 0.1
  ns margin).
* Metal2 fill strips 24 um wide (run 21: 14), with a Metal2 routing obstruction added after
  the grid (``flow/post_pdn.tcl``). An own count on run 21's GDS found the strips at 30 and
  45% Metal2 with vertical wires in them, where open dense boxes reach about 70%.

Probes
------

* Branch ``mbist-2bit``'s netlist and OpenROAD's assertion: run 22's global placement stopped in
  the second timing-driven iteration that kept its repairs. The same database placed with
  ``GPL_KEEP_OVERFLOW=0`` (both iterations virtual) without an error in 35 minutes (run 21's
  placement took 24).
* Capture on run 23a's database after the test-mode step (capture SDC, placement parasitics,
  an STA probe): the falling-edge BIST registers of the banks miss recovery, -0.54 ns at
  ``u_raw3.neg_din[29]``. The pads may change until 16 ns after the tester's edge, these
  registers capture at 20 ns, and the six delay cells that the core's removal needed take
  3.8 ns at slow; the window between removal at fast and recovery at slow is under 0.1 ns
  wide. Commit 5b6d58d therefore takes their asynchronous reset off: they copy registers that
  the reset holds idle, so the first falling edge under reset clears them (bench 11 of 11,
  unit tests and the four-state check pass). It is not in run 23's layout.

Run 23a
-------

Commit c1be0d2 (RTL of d837b81), synthesized anew, 7 threads.

=========================================  ==========================================
Stage                                      Figure
=========================================  ==========================================
Placement (after repair)                   +0.021 ns setup (run 21: -1.817 ns)
After the tree                             -0.199 ns after the second setup repair;
                                           -0.814 ns at the end of the step (TNS -6.3 ns;
                                           run 21: -0.827), after 255 rebuffer chain cells
                                           were taken out and the last legalization moved
                                           cells by up to 389.8 um (see run 24)
Test-mode step                             reset delay: core -1.964 to +0.290 ns (6 cells),
                                           ring -0.269 to +0.432 (3), sample -0.908 to
                                           +0.357 (4); the test_mode pad buffer; hold in
                                           capture -3.498 to +0.100 ns for 557 endpoints;
                                           228 cells in all
Global route                               24 overflowed edges (run 21: 0), next to the
                                           east strip (x 1800 to 1815 um, y 2050 to
                                           2130 um); Metal2 capacity 548,830 against
                                           558,970 in run 21
Global-route repair                        setup -2.720 ns on 672 endpoints before, -1.646
                                           ns on 200 (TNS -77.2 ns) after, worst
                                           ``u_chest.u_cordic.x_q[21]``; hold on 655
                                           endpoints
=========================================  ==========================================

The CORDIC's rotate path (``step`` to ``x_q``/``y_q``: the shift by ``step``, a 23-bit add and
the state mux) had not been among run 21's misses. At global route it holds one net of 0.199 pF
(a ``nor2_2`` of the shift select, 1.07 ns); after the tree it was already the worst path,
-0.814 ns with 8.1 ns from the clock pin (an STA probe of run 23a's tree database at placement
parasitics).

Run 23b
-------

Run 23a's inputs with the RTL of branch ``mbist-2bit`` and ``GPL_KEEP_OVERFLOW=0``. Global
placement passed (40 minutes), but placement ended at -3.203 ns (TNS -1,393 ns) against run
23a's +0.021 ns: keeping none of the timing-driven repairs undoes what the timing-driven
placement is for. The run was stopped there.

Run 24
------

Commit bc56e28 (run 23a's inputs with the banks' falling-edge BIST registers without reset and
a last setup repair after the tree), synthesized anew, 4 threads to the tree and 12 after it.
Its global route ran with ``flow/pre_route.tcl`` of commit 8531dd9 (the EST-0005 fallback and
the chain removal below) and its sign-off with ``constraints/func.sdc`` of commit 670ddfd; both
files were copied into its checkout with their old dates, so that the flow did not start over.

=========================================  ==========================================
Stage                                      Figure
=========================================  ==========================================
Placement (after repair)                   -0.504 ns (run 23a: +0.021 ns)
After the tree                             -0.554 ns after the last setup repair, -1.702
                                           ns after the last legalization (TNS -12.8 ns)
Test-mode step                             reset delay: core -1.951 to +0.285 ns (6
                                           cells), ring -0.216 to +0.252 (2), sample
                                           -1.292 to +0.213 (4); hold in capture -3.613 to
                                           +0.100 ns for 551 endpoints; 239 cells in all
Global route                               98 rebuffer chain cells taken out first; 4
                                           overflowed edges (Metal2 none)
Global-route repair                        setup -2.331 ns on 711 endpoints before, -0.999
                                           ns on 124 (TNS -39.6 ns) after, worst
                                           ``u_mrc.prod4``; hold on 1,111 endpoints, +0.100
                                           ns after; antenna repair 190 jumpers and 144
                                           diodes
=========================================  ==========================================

The worst path after the tree (an STA probe of its database) ran from ``u_spec3.rdata`` to
``u_mrc.pilot_ls_q`` through 45 single-load ``buf_1`` rebuffer cells in a row (5.5 ns), which
the last setup repair had strung: commit b3521a5 takes that repair back, and
``flow/pre_route.tcl`` (commit 8531dd9) takes rebuffer chains out before the global route,
whose own repair removes no buffer.

The first figure of the global-route repair, -2.331 ns, ended at the sample domain's test
bypass input (``_233786_/A1``): with the case analysis of func cutting the bypass, the timer
took that pin as an endpoint of the 8 ns reset bound, and the delay cells of the test-mode
step and the hold cells on the raw reset net put it at -2.771 ns (STA probe of the tree
database). ``constraints/func.sdc`` (commit 670ddfd) ends that bound at the registers' reset
pins; the only endpoints left from the reset inputs are then the six synchronizer registers,
of which the sample domain's two read -0.06 ns in that probe, from hold cells that the
test-mode hold repair put on the raw reset net.

The stock step's last parasitics estimate was refused again (EST-0005) after the antenna
repair, with 4 overflowed edges; ``flow/pre_route.tcl`` read the route again incrementally and
the estimate then passed.

=========================================  ==========================================
Stage (continued)                          Figure
=========================================  ==========================================
Detailed routing                           50,654 violations after the first pass, 0 after
                                           the last; 0 antenna violations after one more
                                           repair round
Final database                             3,251,862 um2 of cells and macros (the flow's
                                           count; run 21: 3,215,235)
GDS finish                                 lowest 800 um window estimated at 25.63%
                                           Metal2 (run 21: 23.87%; limit 25%)
=========================================  ==========================================

Sign-off of run 24
~~~~~~~~~~~~~~~~~~

``signoff run`` with every check but ``drc``, ``lvs`` and ``mutants`` (``--record``, out folder
``build/signoff/run24``, run in run 24's checkout); ``drc`` and ``lvs`` each on their own
(``build/signoff/run24_drc``, ``build/signoff/run24_lvs``). LVS passes 25 of 25 items (2,390 s). The
DRC's density deck ended with no violation (Metal2 40.34% of the die; run 21: three 800 um
windows under 25%); its other decks had not ended when this was written.
The tool's lines, shortened::

    OPEN  slack        48 of 57 items passed
          fail setup/func/slow_1p08V_125C: -1.8135 ns, u_core.u_chest.u_cordic.step[0] to
               u_core.u_chest.u_cordic.y_q[21]; 119 of 21318 endpoints miss, by 45.05 ns in all
          fail hold/func/fast_1p32V_m40C: -0.027503 ns, scan_in[1] to
               u_core.g_lane[1].u_lane.u_fft.mul_y2[6]/SCD; 1 of 21245 endpoints miss
          fail hold/shift and capture/fast_1p32V_m40C: -0.20937 ns, scan_in[2] to
               u_core.u_ring.u_status_sync.stage[30]/SCD; 27 endpoints miss
          fail removal/capture/slow_1p08V_125C: -1.0287 ns, rst_core_n to
               u_core.u_core_reset_sync.stage[1]/RESET_B; 2 of 8302 endpoints miss
    OPEN  electrical   22 of 28 items passed
          fail slew/func/slow_1p08V_125C: 10 pins over; worst u_core.u_raw0.u_sram/A_BM[29]
               0.75 ns (at most 0.5952)
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer64147/X 304.5 fF
               (at most 300)
    OPEN  clocks       16 of 21 items passed
          fail port_skew/func/slow_1p08V_125C/core_clk: 0.77423 ns (at most 0.5),
               u_core.u_raw3.neg_din[2]$_DFF_N_/CLK at 4.453, mean 3.679; 1 of 25 over
          fail slew/func/typ_1p20V_25C: 218.24 ps (at most 150),
               u_core.g_lane[0].u_lane.done$_DFF_PN0_/CLK; 5 of 9586 pins over
    FAIL  sdc          34 of 35 items passed
          fail pending/*: nothing fails under the pending row orx_chip:sdc: remove the row
    OPEN  rtl          4 of 6 items passed
          fail registers: 553 of 8949 registers' next states differ from the RTL
          fail macros: 688 of 2840 macro inputs differ from the RTL
    PASS  lock, design, size, bench (16 of 16), structure, placement, crossings (12 of 12),
          equiv, antenna, coverage, grid, macros, parasitics, corners, gatesim (22 of 22),
          power, constrained, exceptions, ir, routing, goals
    SIGNOFF FAIL orx_chip (not signed off): 21 passed; failed: sdc; open: rtl, slack, clocks,
          electrical; not run: mutants, drc, lvs

The recorded figures (``runs/signoff.csv``): power 142.24 mW over the workload's search window
(run 21: 140.01), 80,629 timed endpoints, 1,750,840 um2 of standard cells, 164,510 cells in
the synthesized netlist. The sdc row of ``signoff/pending`` is removed on main: the port
items it held for run 21's tester timing set all pass.

Against run 21: the sample port's hold in shift and capture is met, capture removal misses on
2 endpoints instead of 7,203 (run 17), func hold at the SRAM data inputs and the test_mode
pad's transition are met, and the capacitance miss is one rebuffer cell. The setup miss is
the CORDIC's rotation (HEAD: two cycles), then the MRC's 17 x 17 multiplies (HEAD: carry-save)
and long reads from the spectrum banks into the MRC. The two removal misses are the core
synchronizer's own registers, which take the raw pad reset in every mode; the delay in front
of the bypass does not reach them, and the raw net cannot take the delay without breaking the
func bound of 8 ns at slow (the sample synchronizer, where the hold repair of the test modes
put delay on that net, read -0.06 ns against it in an STA probe; sign-off passed it).
