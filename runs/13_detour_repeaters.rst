Detour repeaters and the freeze outline: run 13
===============================================

Run 13 is the first run on the freeze outline (core 2,380 um, die 3,092 um) and the first whose
global routing ended with no overflow. It reused run 11's synthesized netlist, since no RTL or
synthesis setting had changed, and ran placement, the tree and global routing at eight threads
(commits e16a38d to the record).

Cause
-----

Runs 9 to 11 left about a hundred nets overflowed over the macro stacks. A count on run 11's tree
database found 1,424 nets with pins on both sides of a stack and no gap beside the stack inside
their bounding box. Most of them were routed by the router's own detours, and the rest stayed on
zero-capacity edges over the macros, for example a net from a buffer at (1,225, 1,975) um to
loads above and below the stack of est0 and raw2 whose tree ran straight across it.

Fix
---

``flow/detour.tcl`` splits each net whose pins lie over a stack's width on both sides. The group
of pins away from the driver gets a buffer in the nearest open gap beside the stack (the 40 um
gap at the core edge, or the spine), so that each half routes as an L inside its own bounding
box. A gap at the core edge takes at most one net per micron of its width, and gaps that end on
the south-west keep-out are not used. The script runs after the clock tree (before the repair)
and again before global routing. Buffer removal is switched off from then on, since a
``dont_touch`` on the buffers stopped ``repair_design`` at global routing (RSZ-3006).

Separate global routes of run 11's tree database (three congestion iterations, six threads) show
the steps:

=============================================  ====================  =================
Probe on run 11's tree                         Overflowed edges      Buffers added
=============================================  ====================  =================
No repeaters                                   3,654 on 99 nets      0
Only nets with no gap in their bounding box    10,535                1,475
Gap capacity limited to the gap's width        176                   1,528
Pins over the stack on both sides              15                    1,540
=============================================  ====================  =================

The first repeaters all took the 40 um gap at the core edge where it was nearest, and overflowed
it into the pad ring. The second step sent the rest to the spine, and the third also split nets
whose driver sits beside the stack.

Run 13
------

The reset trees are now also built after global placement, which removes the reset recovery
miss of the CI trial (run 12).

=====================================  ==============================================
Figure                                 Run 13
=====================================  ==============================================
Placed setup WNS, TNS                  -0.249 ns, -1.44 ns
Placed utilization                     50.3% (48.9% without the placer's buffers)
Detour buffers                         1,386 after the tree, 20 before global routing
After the tree, setup WNS, TNS         -0.135 ns, -0.23 ns
After the tree, hold WNS               +0.051 ns (margin 0.05 ns)
Global routing overflow                0 (Metal2 41%, Metal3 37%, Metal4 21%, Metal5 17%)
Global route wire length               8.80 m
Repair at global route                 431 buffers (slew, load, fanout), 674 setup
                                       buffers and 1,536 resized, 120 hold buffers
Setup WNS at global route (estimate)   -0.274 ns on 16 endpoints
Antenna violations after repair        0 (344 before, 201 jumpers)
=====================================  ==============================================

::

  [INFO GRT-0096] Final congestion report:
  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          558970        231210           41.36%             0 /  0 /  0
  Metal3          940653        344273           36.60%             0 /  0 /  0
  Metal4          812502        167954           20.67%             0 /  0 /  0
  Metal5         1240412        207123           16.70%             0 /  0 /  0
  Total          3552537        950560           26.76%             0 /  0 /  0

Global routing took 23 minutes, of which about 3 were pin access and most of the rest timing
repair. The slack at global route rests on the router's estimate and is not a sign-off figure.

Detailed routing and finish
---------------------------

Detailed routing (twelve threads) started from 50,023 violations, most of them Metal2 shorts and
spacing, and reached none after 16 iterations in 40 minutes. The router's antenna check then found
31 violations, which 60 diodes and a second detailed route removed. The stage took 47 minutes
with 11 GB at its peak.

::

  [INFO DRT-0199]   Number of violations = 50023.
  [INFO DRT-0199]   Number of violations = 24736.
  [INFO DRT-0199]   Number of violations = 1920.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.

The flow's final report then stopped on the grid check (``PSM-0069 Check connectivity failed on
VDD``): 21 fill cells above the keep-out in the west gap stood on a row whose VDD rail the grid
leaves out. Fill cells are now kept off every row stretch without both Metal1 rails
(``flow/rail_blockage.tcl``, before fill placement), and both nets passed the check.

The seal ring and fill step first missed the global Metal2 density (30.4% and then 33.2% of the
die, against 35%), because the pad ring, a fifth of the die, held almost no Metal2 and took no
fill. With metal fill inside the pad cells, I/O fillers and corners it reached 44.2%. Its own
estimate still gives two 800 um windows below 25% (Metal2 22.4%, Metal3 24.8%), which the kit's
deck judges in the sign-off run.

=====================================  ==============================================
Figure                                 Run 13, final database
=====================================  ==============================================
Instances (without fill and pad ring)  104,328, of which 1,406 detour buffers and
                                       3,820 diodes
Utilization (``check_utilization``)    53.89% (cells 27.41%, macros 26.48%); band 52.5
                                       to 53.5% missed
Static drop at 1.25 times (own check)  VDD 0.66%, VSS 0.50% (limit 2%); largest current
                                       density 0.14 of 70% of the LEF limit
Workload power (sign-off)              126.3 mW; drop 0.53% VDD, 0.40% VSS at 1 times
Scan flush, four-state check, BIST     pass on the final netlist
SRAM clock pins (``check_skew``)       1.68 to 2.33 ns against a register mean of
                                       3.47 ns at the slow corner (limit 0.5 ns off)
=====================================  ==============================================

The clock tree builds the SRAM clock pins as a tree of their own, 1.8 ns ahead of the registers,
so ``check_skew`` fails on them. The early clock lengthens the SRAM read paths' budget and shortens
the paths into the SRAMs by the same amount.

Sign-off
--------

A whole ``signoff run`` on the sealed GDS and final database of run 13 (ten jobs) judged every
check but DRC: two of the kit's DRC decks were still running after more than two hours, and the
finished ones report the markers listed in ``signoff/pending`` (2,578 M2.b at the shared edge of
SRAM rows 3 and 4, 1,011 Pad.fR from fill inside the pad cells, 516 NW.b1, seven density
windows). It passed lock,
design, bench, coverage, gate simulation, size, equivalence, structure, crossings, placement,
macros, grid, antenna, power, IR drop, corners, parasitics, constrained, exceptions and LVS
(25 of 25, the kit's pad, filler and SRAM cells as black boxes). It failed these checks:

=============  =====================================================================
Check          Run 13
=============  =====================================================================
slack          setup -1.914 ns in func at slow, 565 endpoints, TNS -296.5 ns; hold
               -0.076 ns in shift and capture at fast (sample FIFO write pointer);
               recovery -0.855 ns in capture at slow (12 ``rst_core_n`` endpoints)
electrical     179 slew and 113 capacitance misses at slow
clocks         352 ps clock slew at four read-data registers; output registers
               0.81 ns from the mean arrival
sdc            pad budgets read from the registers' mean arrival, not the pin edge
routing        65 signal ports on TopMetal2 over their bond pads
rtl            526 registers and 769 SRAM inputs differ, 886 RTL registers merged
mutants        13 of 20 control mutants (open)
=============  =====================================================================

The worst setup path starts at a spectrum bank's read-data register, a ``sg13g2_sdfrbpq_1``
whose output, split by a detour buffer, carries 325 fF (1.69 ns, slew 2.04 ns):

::

  324.6258    2.0417    1.6907    5.6131 ^ u_core.u_spec3.rdata[44]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
  258.4397    0.4372    1.1035    6.7166 ^ detour_1090/X (sg13g2_buf_4)
  ...
  101.9774    1.3212    1.1150   12.5548 ^ _229534_/Y (sg13g2_xnor2_1)

  fail setup/func/slow_1p08V_125C: -1.9137 ns (at least 0), u_core.u_spec3.rdata[44]$_DFF_PN0_/Q
  to u_core.u_search.square_real[7]$_DFF_PN0_/D; 565 of 19473 endpoints miss, by 296.5 ns in all

The flow's wire model gave these nets about half the capacitance that sign-off extracts at its
maximum RC, so the repair after global routing left them small. The ECO round repairs against
sign-off's own parasitics (run 15).

Whole sign-off run with DRC
---------------------------

A second whole ``signoff run`` on the same GDS and database (six jobs, ``--out
build/signoff/run13full``) completed every check, DRC included, in 21,392 s; the two slow DRC
decks (front-end rules and latch-up) took about six hours. It ends in ``SIGNOFF FAIL`` with 22
checks passed. Against the first run, ``sdc`` now passes (pads timed against the clock pin), and
DRC counts only the density windows:

::

  fail rule/M2Fil.h: 4 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any
  800.0 x 800.0 um2 chip area [%]: 25.00' at (1200.00, 2000.00) ...
  fail rule/M3Fil.h: 3 of '5.18. M3Fil.h: ...' at (1600.00, 1200.00) ...
  note: not counted: 1011 markers inside black boxes, where a bond pad meets its I/O cell
  SIGNOFF FAIL orx_chip (not signed off): 22 passed; failed: record; open: mutants, rtl,
  routing, drc, slack, clocks, electrical

The M2.b and NW.b1 markers lie inside the SRAM black boxes and are not counted. The seven windows
cover the central spine between the macro columns (x 1,200 to 2,000 um), where the placed logic
leaves little room for Metal2 and Metal3 fill. The ``record`` item failed because
``runs/signoff.csv`` has no row yet: a run with ``--record`` writes it, and none was made.
