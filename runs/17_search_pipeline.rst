Search pipeline, placement model and clock routing: runs 17 and 18
==================================================================

Run 17 was started as a repeat of run 16 with the rail-less rows blocked (commit 244c03d, run
16's synthesized netlist). The RTL change below landed while it placed, and the flow's
dependencies made its tree step synthesize, floorplan and place again from the new RTL, so run
17 is the pipelined search with run 16's flow (placement wire model x1.00, clock nets on any
layer) and the new fill. Run 18 adds the placement model; its clock-layer trial is described
below. Neither is signed off.

Causes found on run 16
----------------------

Probes on run 16's ``5_1_grt.odb`` at the slow corner, with the fitted layer model of
``flow/set_rc.tcl``:

* Worst setup path, -2.098 ns (global-route parasitics): ``u_search.element[1]`` to
  ``u_search.square_real[11]``. One cycle held the element select of the spectrum read data, the
  slot select, the pilot's L value (a conditional negation and an 18-bit add with saturation),
  the pilot select and the magnitude (a second conditional negation), 8.6 ns of logic and wire
  in a period of 8.474 ns. The same logic from the bank's read register (``u_spec3.rdata``) read
  -1.23 ns. 436 endpoints failed; the search held the worst 36.
* Global route against the placement model. On 14,198 signal nets (every seventh), the
  global-route wire capacitance was 1.20 times the Steiner estimate on nets of 5 fF and more
  (1.11 to 1.25 by size class) and 1.89 times on nets under 5 fF
  (``scripts/rc_fit/wire_ratio.tcl``, ``wire_ratio.py``). The same database read -0.84 ns with
  the placement model and -2.10 ns with global-route parasitics.
* Clock routing. On the worst path the data delay was the same under both models (8.58 against
  8.55 ns); the launch clock arrived 0.47 ns later under global-route parasitics and the capture
  clock 0.13 ns earlier. The tree's trunk nets beside the macro edges (x of about 1,880 and
  1,210 um), where Metal2 and Metal3 are full, took staircase routes through the spine:
  ``clknet_1_1_2_core_clk_core_regs`` has 77 guide boxes and 0.219 pF against 0.041 pF
  estimated. 21 of 2,642 clock nets had more than twice their placement load and over 80 fF
  (48 of 2,596 in run 17). Metal4 and Metal5 carried 20% and 17% of their capacity.
* Density. The 800 um windows under 25% (x 1,200 to 2,000 um) lie over the central logic area,
  where Metal2 routing leaves few gaps for 1 um fill boxes.

Changes
-------

* RTL (commit 4263904). ``orx_search`` registers the selected read word (``y_q``) and the L value
  or plain bin (``pair_q``) before the magnitude and the squares; the valid and pilot flags
  follow in the same registers, the pilot ROM advances on the registered flags, and the L value
  is written to the estimate bank one step later with its own bin index (``l_m``). A pilot pass
  takes 518 cycles instead of 516 and the workload's longest candidate 20,703 instead of 20,699
  cycles (limit 21,000). The bench (16 of 16 items), the combining and core unit tests and the
  mutants (13 of 20 control, the same survivors) were run on it.
* Placement model (commit 737075e). ``set_wire_rc -signal`` carries the factor of 1.20.
* Clock routing, tried in run 18 and taken back (commits eb85104, 3113764, 59a17af). With
  clock nets held to Metal4 and Metal5 (``-clock`` in ``flow/fastroute.tcl``), the first global
  route left 25 overflowed edges at the inner corners of SRAM rows 3 and 4 (capacity 0 or 4,
  usage 1 to 10; no clock net among them), and the incremental route after ``repair_design``,
  which ORFS runs without ``-allow_congestion``, stopped on them (GRT-0116). With the incremental
  routes allowed congestion, the stage ran its repairs (-3.511 ns on 1,388 endpoints before,
  -1.415 ns on 119 endpoints and TNS -39.9 ns after, 10 hold cells) and then stopped after
  antenna repair with EST-0005 (no global routes left for the estimate), so no database was
  written. Run 18's global route was then run again under run 17's rules.
* Fill (commit f950640). Metal2 and Metal3 fill boxes stand at the deck's filler space and the
  kit's fill distance to drawn metal (0.42 um). On run 13's layout ``gds_finish`` estimates the
  lowest windows at 23.7% (Metal2, from 22.4%) and 25.8% (Metal3, from 24.8%).

Results
-------

Figures at the slow corner, func SDC of the flow.

Run 17 (RTL of commit 4263904; flow of commit 244c03d, fill of commit f950640):

=========================================  ==========================================
Stage                                      Figure
=========================================  ==========================================
Placement                                  -0.168 ns
After the tree (placement model)           -0.160 ns setup, +0.004 ns hold, 564 hold cells
Global route                               26 overflowed edges
Global-route repair (global-route model)   -4.144 ns on 1,776 endpoints before,
                                           -1.513 ns on 126 endpoints after (TNS -41.4 ns),
                                           worst ``u_mrc.prod6``; 156 hold cells
Detailed routing                           0 violations
Final database                             3,097,203 um2 of cells and macros (55%);
                                           106,197 cells and 10 macros without fill
=========================================  ==========================================

Sign-off of run 17 (``signoff run ... -D variant=run17 --record --out build/signoff/run17``,
every check but ``drc``, ``rtl`` and ``mutants``): ``SIGNOFF FAIL``, 21 checks pass (lock,
design, size, structure, bench, coverage, crossings, equiv, placement, antenna, parasitics,
corners, macros, constrained, exceptions, sdc, grid, power, gatesim, ir, goals).

* slack: setup -0.988 ns in func at slow on 103 endpoints (TNS -21.29 ns), worst
  ``u_mrc.c_rotated[10]`` to ``u_mrc.prod6[30]``, then the Farrow ``coef_a3``; hold -0.050 ns in
  func at fast on 15 endpoints; hold -3.559 ns in shift and capture from ``smp_data`` to the
  intake registers; removal -2.524 ns in capture from ``rst_core_n``. Run 13's whole run: setup
  -1.914 ns on 565 endpoints, and the same shift, capture and removal misses.
* electrical: 19 slew and 20 capacitance misses at slow (run 13: 179 and 113).
* clocks: 350.6 ps clock slew at typical on three ``u_raw3`` read registers; one port register
  (``u_raw3.neg_en``) 0.707 ns from the mean.
* routing and lvs: 65 shorts where each signal port's net meets its bond pad's pin, which
  ``flow/port_pins.tcl`` had taken off the net since run 16. ``flow/bondpad_nets.tcl`` joins
  them (``make -f flow/Makefile.inc bondpad-mend FLOW_VARIANT=run17`` writes run17b); on run17b
  ``routing`` has no short left (``--only routing``) and ``lvs`` passes 25 of 25 (``--only lvs``).
* power 128.2 mW in the workload's search window; IR drop at 1.25 times that power 0.665% (VDD)
  and 0.511% (VSS), largest current density 0.556 of 70% of the LEF limit
  (``scripts/check_ir_em.py``).

Own checks on run 17 (``make own-checks VARIANT=run17 SIGNOFF_RUN=build/signoff/run17``): scan
flush, four-state reset check and BIST on the final netlist pass; SRAM clock pins and port
registers within 0.5 ns of the register mean at every corner (at most 0.494 ns at slow);
utilization 54.64% against 53%, a fail.

Run 18 (new synthesis; commits up to 3113764):

=========================================  ==========================================
Stage                                      Figure
=========================================  ==========================================
Placement                                  +0.064 ns
After the tree (placement model, x1.20)    -0.751 ns setup (68 endpoints, worst
                                           ``u_mrc.c_rotated`` to ``prod6``, then the
                                           Farrow coefficient ``coef_a3``), +0.043 ns hold
Global route                               25 overflowed edges (clock nets on Metal4 and
                                           Metal5), 44 under run 17's rules
Global-route repair                        stopped; see the clock-routing trial above for
                                           the figures of the stage that ran its repairs
=========================================  ==========================================

Run 18's second global route under run 17's rules stopped the same way (GRT-0116 after
``repair_design``, 44 overflowed edges). No database after the tree exists for run 18.
