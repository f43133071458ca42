Grid straps, fill seams, SRAM clock taps and clock sinks: runs 26 and 27
========================================================================

Run 25vs (``runs/25_outline.rst``) left setup at the SRAM reads, shift and capture hold at the
sample port, 39 SRAM-input slews and one SRAM output load, two clock items, and 710 new items
of the DRC back deck and one Metal3 density window with the 3,194 um die. This record holds
the diagnosis on run 25vs's databases, the flow changes of commits 2742f09 and 615b79b, and
run 26, the first layout with them (commit 615b79b's flow on HEAD's RTL, 12 threads). Figures
are at the slow corner unless named otherwise; flow figures are the flow's own estimates.

Diagnosis on run 25vs
---------------------

* TopVia1 and Metal5 at x 2,799 um (TV1.a 24, TV1.b 20, M5.b 5): an odb probe of the final
  database found the VSS TopMetal1 strap at x 2,790.84 to 2,800.84 um across the east macros'
  east edge (x 2,796.16 um). The macro grid's Metal5 strap (``-grid_over_boundary``) ran out to
  the strap's east edge, and the rows' Metal1 rails, which start at x 2,798.4 um beside the
  macro, rose to the same strap in 2.44 um wide via stacks: 128 TopVia1 arrays narrower than
  9 um, their Metal5 pads 0.09 um from the macro grid's strap.
* Fill at x = 1,600 and 2,800 um (M3Fil.a2 340, M2Fil.a2 321): both are seams of the 200 um
  fill tiles of ``flow/gds_finish.py``. A tile whose Metal2 or Metal3 would pass 55% takes the
  open passes, its neighbour the dense ones, and the two place different boxes along their
  common edge, which overlap or stand closer than the filler space: a probe on the sealed
  GDS counted 246 Metal2 and 327 Metal3 merged polygons that are not single boxes or are
  wider than 5 um, and 271 and 252 places under 0.42 um.
* Metal3 density (M3Fil.h): the window (1,200, 1,200) to (2,000, 2,000) um read 24.998%
  against 25% (12.5 um2 short); ``gds_finish.py`` estimated 25.09%, with the overlapping
  seam boxes counted twice.
* SRAM reads (-0.6687 ns): spec2's clock pin hung on a leaf behind a detour buffer
  (``detour_196``, 0.30 ns, then the leaf 0.38 ns) and arrived 1.04 ns after its ``rdata``
  register, which sat directly on a level-8 net of the tree. An STA probe with sign-off's
  parasitics (flow SDC) gave the paths into the SRAM inputs at least 0.677 ns of setup
  (raw3's ``A_MEN``) and the reads 2.0 ns of hold or more.
* Clock slew (299.9 ps at typical): lane 0's ``done`` register sat on
  ``clknet_6_32_0`` of the lane's gated clock, 937 um from its buffer; 737 registers sat on
  nets between the tree's levels, 44 of them more than 200 um from the buffer.
* Port-register skew (0.777 ns at ``u_raw3.neg_addr[7]``): synthesis maps a falling-edge
  register to a rising-edge one behind an ``sg13g2_inv_1`` on its clock, and the tree hangs
  that inverter on a leaf; its output edge arrives with the leaf, the inverter and the clock
  pad's slower fall.
* SRAM-input slews: the swap of ``flow/sram_drivers.tcl`` after the tree is followed by the
  global route's own repairs, which insert ``buf_1`` cells again.

Flow changes
------------

* ``flow/pdn.tcl`` (commit 2742f09): the TopMetal1 straps' offset is chosen, from the placed
  macros, so that every strap keeps the largest distance from the macros' west and east
  edges (scanned in 0.1 um steps; the step stops below 2 um). Run 26: offset 11.4 um, 3.88 um
  clear of the 20 edges; the same odb probe found no TopVia1 array narrower than 9 um in its
  floorplan (run25vs: 128).
* ``flow/gds_finish.py`` (commit 2742f09): a fill box closer than its layer's filler space to
  a box of a tile that precedes it (west, south-west, south, south-east) is dropped; 1 x 5 um
  bars go ahead of the tight boxes on Metal2 and Metal3. On run25vs's GDS: 740 Metal2 and 814
  Metal3 boxes dropped, no merged or too close fill box left on any metal layer in the same
  probe, and the lowest Metal3 window estimate from 25.09% to 25.38%.
* ``flow/sram_clock.tcl`` (commit 2742f09): each SRAM's clock pins take the tree net, within
  350 um, whose arrival is nearest a target 0.3 ns before the mean of the registers its
  ``A_DOUT`` reaches, kept 0.1 to 0.4 ns before the mean of all core-clock registers (inside
  the 0.5 ns band of ``scripts/check_skew.tcl``); ``flow/cts_repair.tcl`` hangs them once
  the constraints and the tree's timing are loaded. Probe on run 25v's tree (placement
  estimate): spec2's read from -0.106 to +0.140 ns, spec1's from 0.017 to 0.270 ns; the
  paths into est1's and raw3's inputs lost about 0.12 ns, which the repair after the tree
  takes up.
* ``flow/clock_sinks.tcl`` (commit 2742f09): a register more than 150 um from a buffer
  between the tree's levels moves to the nearest leaf of the same tree that is at most half as
  far and has room under the fanout limit. Run 26: 94 such registers, 70 moved.
* ``flow/clock_inverters.tcl`` (commit 2742f09): a falling-edge register's clock inverter
  whose output edge arrives more than 0.25 ns after the core clock's register mean moves to
  the tree net, within 250 um, that brings it nearest the mean. Run 26: 150 inverters, 127
  moved. A first version compared the edge in seconds, which the clock object gives, with
  arrivals in ns and moved 98 inverters in a probe to nets 1 ns early (hold -1.067 ns in the
  probe); ``scripts/check_skew.tcl`` had the same unit slip for an inverted clock pin, which
  none of its port registers is.
* ``flow/post_grt.tcl`` (``POST_GLOBAL_ROUTE_TCL``, commits 2742f09 and 615b79b): after the
  global route's own repairs, slew and load are repaired again with 20% to spare on its
  parasitics, the SRAM input drivers are swapped to ``buf_4`` again, and the moved cells are
  legalized and routed incrementally. Run 26: 240 slew, 5 fanout and 15 capacitance
  violations found at that margin, 204 buffers inserted, 281 drivers swapped.
* ``flow/eco.tcl`` (commit 615b79b): after the repairs, slew and load are repaired on the
  placement estimate with 20% to spare, since the new nets have no extracted parasitics; the
  antenna repair keeps 10% to spare.
* ``flow/sram_outputs.tcl`` (commit 23e1ee8, run 27 only): see below.

Run 26
------

Commit 615b79b's flow on HEAD's RTL at 12 threads (``/work`` worktree, variant ``run26``),
``runs/26_excerpts.txt`` for the tool's lines.

* Floorplan: TopMetal1 offset 11.4 um, 3.88 um clear of the 20 macro edges.
* Placement: -0.376 ns after the placement repair (run 25v: -0.271 ns).
* Tree: 94 registers more than 150 um from a buffer between levels, 70 moved to leaves; the
  ten SRAMs on nets at 3.684 to 3.891 ns against a register mean of 4.101 ns (their
  ``A_DOUT`` registers 3.81 to 3.87 ns); 150 clock inverters, 127 moved. After the repair:
  -0.209 ns, TNS -2.167 ns (run 25v: -0.109 ns, -1.166 ns).
* Global route: 8 overflowed edges after 30 extra iterations (Metal3 7, Metal5 1), all at
  est1's inner corner by the spine (x 2,008.8 to 2,016.0 um, y 1,677.6 to 1,684.8 um), the
  corner that the review table's row on rows 3 and 4 names; detailed routing cleared them.
  Setup repair from -1.681 ns on 744 endpoints to -0.785 ns on 136 (run 25v: -0.967 to
  -0.724 ns); the hold repair left u_spec2's ``rdata[9]`` to ``rdata[13]/SCD`` at -0.741 ns,
  the capture register's leaf behind ``detour_148``, a buffer that ``flow/detour.tcl`` put on
  the tree's net round the stack. ``flow/post_grt.tcl``: 240 slew, 5 fanout and 15
  capacitance violations at 20%, 204 buffers, 281 SRAM drivers swapped; -0.950 ns after it.
* Detailed route: 0 violations, 0 antenna violations. ``gds_finish``: 657 Metal2 and 685
  Metal3 boxes dropped at seams; lowest Metal3 window estimated at 24.83%.

Sign-off of run 26
------------------

``signoff run`` with every check but ``drc``, ``lvs`` and ``mutants`` (``build/signoff/run26``,
``--record``): SIGNOFF FAIL with **23 checks passing**, among them ``rtl`` (every item: 8,860 of
9,086 registers' next states proved, 9,038 clocks), ``antenna``, ``routing``, ``grid``, ``ir``
(VDD 0.573%, VSS 0.452% of the 1.6% limit), ``power`` (137.4 mW) and ``gatesim`` 22 of 22.

* ``electrical``: every item passes (run 25vs: 39 SRAM-input slews, 1 SRAM output load); the
  check fails only on its pending row, now removed.
* ``slack``: setup -0.644 ns on 86 of 20,308 endpoints (TNS -13.59 ns), led by lane 0's FFT
  ``count[1]`` to spec0's ``A_ADDR[0]`` (four of the five reported paths), then u_chest's
  ``product1_cs`` to ``cfo[95]`` (-0.389 ns); hold misses on one path in every mode,
  u_spec2's ``rdata[9]`` to ``rdata[13]/SCD`` (-0.334 ns at fast, the capture register's leaf
  behind ``detour_148``), and at most 4 endpoints in shift and capture; the sample port's
  shift and capture hold of run 25vs is met; capture removal met.
* ``clocks``: port-register skew 0.507 ns in func at slow at ``u_raw3.neg_addr[7]`` (run 25vs:
  0.777 ns); 1.210 and 1.222 ns in shift and capture at the BIST's ``done`` and ``din[1]``
  (limit 1.2 ns; the BIST clock gate's branch at 2.39 ns against the mean of 3.60 ns); clock
  slew 494.9 ps at typical at lane 0's ``done`` register, which ``flow/clock_sinks.tcl`` did
  not move: it stands 864 um from ``clkbuf_6_32_0`` of the lane's gated clock, and no leaf of
  that tree within 432 um had a free load.

LVS (``--only lvs``, ``build/signoff/run26_lvs``) passes 25 of 25. DRC (``--only drc``,
``build/signoff/run26_drc``) of the GDS made with the fill of commit 2742f09: front and wells
decks clean; density deck one window, M3Fil.h at (1,200, 1,200) to (2,000, 2,000) um, Metal3
24.806% (the estimate said 24.83%); back deck only the recommended ``Pad.fR`` markers on the kit's pad metal (run 25vs: 710 items besides, the TopVia1, Metal5 and fill items among them); the extra deck was ended by the kernel's out-of-memory handler (exit -9, 12.3 GB, marked as its first victim beside run 27's detailed route), so the check reports a run error. Own checks (``make scan-flush xcheck
bist-netlist`` and ``make check-layout``): scan flush 1,387 shift cycles, 1,024 output bits;
four-state check passes; BIST passes and fails as it must with a stuck cell; IR 0.716% (VDD)
and 0.565% (VSS) at 1.25 times the workload; current density 0.840 of 70% of the LEF limit
(a Metal1 rail at the east core edge); clock skew at the port registers and SRAM clock pins
passes at slow, typical and fast (SRAMs 3.384 to 3.991 ns against a register mean of 3.745 ns
at slow); utilization 53.21% (cells 28.84%, macros 24.37%).

Fill on moved grids
-------------------

Run 26's own GDS left the Metal3 window at 24.806%: in the tiles of the central logic Metal3
carried 18 to 23% drawn and the fill added 4 to 6% (a probe that printed each tile's figures).
A 1 um box stands on a grid of 1.42 um from the die's corner, so a channel between two wires
takes one only where a grid line falls inside it. Commit ca25fc8 tries the 1 um boxes again on
the grid moved by a quarter, a half and three quarters of its pitch across their narrow side
(5 nm steps). On run 26's GDS (``gds_finish`` by hand, 3 threads, 698 s): lowest window Metal3
27.13% and Metal2 27.55% (was 24.83% and 25.19%), every global density within its limits, no
merged or too close fill box on Metal1 to Metal5 (the fill probe); the kit's density deck, run
by hand on that GDS (``density.drc``, 1,047 s), reports no marker. The self-test still passes
(empty die 46.13% on Metal2 and Metal3). The ECO variant below is the first sign-off database
with this fill; its DRC has not been run.

ECO round on run 26
-------------------

``make -f flow/Makefile.inc eco FLOW_VARIANT=run26`` with run 26's sign-off parasitics (6
threads), then ``make gds`` with the fill of commit ca25fc8 (Metal3 window low 27.14%, Metal2
27.51% by the estimate), and ``signoff run`` with every check but ``drc``, ``lvs`` and
``mutants`` (``build/signoff/run26_eco``).

* Func step: setup from -0.394 to -0.339 ns in its own timing (flow SDC, sign-off
  parasitics), 64 hold buffers (+0.030 ns); the slew and load repair on the placement estimate
  found 73 slew and 50 capacitance violations at 20% and inserted 103 buffers; 2,804 nets to
  route again. Shift step: 5 hold buffers, 22 nets; capture step: nothing left (+0.032 ns).
* Route step: 0 violations; ``repair_antennas`` (which warns that one iteration is meant when
  the source is the detailed route) inserted 16 diodes and left 1 net.
* Sign-off: hold met in every mode and corner (56 of 57 ``slack`` items pass); setup -0.322 ns
  on 45 endpoints (TNS -4.247 ns), raw1's ``A_DOUT[2]`` to ``rdata[2]`` first; ``antenna``
  fails on ``detour_26_net`` (Metal2, ratio 253.23 against 200 at ``place72116/A``);
  ``electrical`` misses on two SRAM pins, spec2's ``A_BM[22]`` and ``A_BM[23]`` (0.6336 ns
  against 0.5952 at slow), behind buffers of the estimate-based repair, which the SRAM driver
  swap of ``flow/sram_drivers.tcl`` does not follow in the ECO. 22 checks pass (run 26: 23), so run 26
  stays the hand-off.

Run 27: SRAM read registers at their pins
-----------------------------------------

Commit 23e1ee8's flow (``flow/sram_outputs.tcl`` in ``flow/place_repair.tcl``) at 8 threads,
started from run 26's global placement (its ``3_3_place_gp.odb`` and the stages before it,
copied with their times, so that make took them as done); the route waited for run 26's to
end, and ``make gds`` used commit ca25fc8's fill.

* Placement: 640 registers and 338 buffers moved next to the ``A_DOUT`` pins; -0.311 ns after
  the placement repair (run 26: -0.376 ns).
* Tree: 74 far registers, 55 moved; 150 clock inverters, 120 moved; -0.141 ns, TNS -0.579 ns
  (run 26: -0.209 ns, -2.167 ns).
* Global route: 0 overflowed edges. Setup repair from -1.063 ns on 407 endpoints to -0.464 ns
  on 68 (run 26: -1.681 ns on 744 to -0.785 ns on 136); hold -0.088 ns after its repair;
  ``flow/post_grt.tcl``: 244 slew and 1 capacitance violations at 20%, 274 SRAM drivers
  swapped; -0.492 ns and -0.213 ns of hold after it.
* Detailed route: 0 violations; 4 antenna nets repaired with 4 diodes, 0 left. ``gds_finish``:
  lowest Metal3 window 27.23% by the estimate.

Sign-off of run 27 (``build/signoff/run27``, every check but ``drc``, ``lvs`` and ``mutants``):
SIGNOFF PARTIAL with **23 checks passing** and none failed. Setup -0.371 ns on 28 of 20,308
endpoints (TNS -3.361 ns), led by u_chest's ``init_busy`` to est1's ``A_DIN[2]``; no SRAM read
among the reported paths (run 26: -0.644 ns on 86). Func hold met; shift and capture hold
-0.036 ns at fast on one endpoint (``smp_data[0]`` to the intake's ``g_word[1].word[0]``).
``electrical``: one SRAM input slew, raw2's ``A_BM[63]`` (0.6443 ns against 0.5952 at slow).
``clocks``: port-register skew 0.571 ns at lane 1's Farrow ``fetch_offset[2]``, clock slew
453.7 ps at lane 0's ``done``; the BIST registers' skew in shift and capture is met. ``ir``
0.575% and 0.449%, ``power`` 137.4 mW. ``make check-layout``: IR, current density, skew and
utilization (53.18%, cells 28.81%) pass. DRC, LVS, scan flush, reset check and BIST have not
run on run 27, so run 26 stays the hand-off.
