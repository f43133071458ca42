Runs 34 to 37: the defect repair laid out
=========================================

Run 34 carries the repair of three RTL defects (commit 6459f94: the BIST exit, the rounding of
the estimate's turn and refresh, and the ring-reset settings copy) and a supply grid with more
via cuts where run27_eco2's supply vias miss the current-density target read per um2 of cut
(commits b862704 and 9470896). Figures are at the slow corner with OCV and the uncertainties,
on the fitted layer parasitics (``flow/set_rc.tcl``), from the flow's logs and from
``report_checks`` on each stage's database.

Grid
----

The ring went from 10 to 12 um and the SRAM grid's Metal5 straps from 3 to 5 um (at 7 um
spacing, since a 5 um pair at 9 um does not fit the 24 um pitch: PDN-0175 in the first try).
The via arrays of run 34's grid, counted on its database after the grid step, are listed below.

===============================================  ============  ============
Via                                              run27_eco2    run 34
===============================================  ============  ============
Metal1 to TopMetal1 at the ring (Via1 to Via3)   24 cuts       29 cuts
Metal1 to TopMetal1 at the straps                24 cuts       24 cuts
Metal4 to Metal5 on a full macro stripe (Via4)   36 cuts       60 cuts
Metal4 to Metal5 at the end of a short VDD!      not counted   18 cuts
===============================================  ============  ============

A VDD strap 37.5 um above an R0 macro's origin overlaps the end of the short ``VDD!`` stripes
(0 to 38.825 um) by 1.3 um, which gives 256 arrays of 3 x 6 cuts. Their current is not yet
known; the check of a routed database will say whether they bind.

Run 34
------

Run 34 placed at -0.089 ns (TNS -0.263 ns) with 3,062,154 um2 of cells and macros (run 33:
3,060,537), inside the bar of -0.1 ns. After the tree it read -0.583 ns (TNS -15.73 ns, hold
+0.093 ns) on lane 1's FFT::

    product_2[1]/CLK  4.674   launch clock
    ... 16 nand2 (the rippled 32-bit product sum) ...  6.567
    ... nand3 chain (the butterfly add), detour_858, detour_1026, detour_871 (buf_16) ...
    result_a[8]/D     13.047  arrival, 12.466 required, -0.581 slack

The product sum and the butterfly add run in one cycle, and lane 1's butterflies sit in the
channels below and above spec3, so three nets detour round the macro at x = 1,967 um. In run
33 this path was not among the worst (-0.349 ns on the search's squares).

The tree option ``-sink_buffer_max_cap_derate 0.02`` was meant to give the leaves buf_8, but
the tree builder characterized one buffer type and kept 3,002 buf_16 (and 274 buf_8 from the
repair), 151,000 um2 of clock cells with the inverters and loads. Utilization after the tree
was 53.59% (``scripts/check_utilization.tcl``; band 52.5 to 53.5%).

The global route ended with 40 overflowed edges (at most 2 on an edge), all at the corners of
the back-to-back macro rows by the spine (x = 1,173 to 1,181 um and 2,009 to 2,016 um, y =
1,649 to 1,692 um), where the detour nets turn (run 33: 128, at most 13).

Fixes for run 35
----------------

* Commit 06e39b0: the FFT's product sum is a kept adder, and the search's squares are reduced
  by 3:2 compressors onto kept adders (16 kept adders in all). The square assertion fired on a
  copy with one partial-product row dropped.
* Commit 54c8248: the leaf buffer is named (``-sink_clustering_buffer sg13g2_buf_8``).

Its repair after the global route worked on the same lane 1 endpoints at -0.623 ns (TNS -50.5
ns, 705 endpoints) for over 500 iterations, and run 34 was stopped there, before detailed
routing, since run 35 carries both fixes.

Run 35
------

Run 35 (commit 54c8248) placed at -2.020 ns (TNS -47.3 ns), on lane 0's FFT::

    product_1[1]/CLK  0.000   launch (ideal clocks)
    u_product_add: xor2, 22 nand2/nand3 stages, xor2    3.448
    ... butterfly add (o21ai/nand2 chain) ...
    result_a[5]/D     9.883   arrival, 7.863 required, -2.020 slack

The kept block, written as ``a + b + carry_in``, came out of ABC as a 32-bit ripple, slower
than the flat netlist's sum in run 34. Keeping a block therefore does not keep a fast adder.

Its tree, with the named buf_8 leaves, has 2,066 buf_8 and 1,158 buf_16 (109,300 um2 of clock
cells with the inverters, from 151,000 in run 34), and utilization after the tree fell to
52.73% (band 52.5 to 53.5%). After the tree it read -2.042 ns (TNS -53.5 ns, hold +0.099 ns),
and it was stopped there.

Run 36
------

Commit 1b02db7 draws ``orx_adder`` as a Kogge-Stone tree of library cells (``sg13g2_xor2_1``,
``sg13g2_and2_1``, ``sg13g2_a21o_1``), which ABC leaves as drawn and the resizer can still
size. A random test of widths 5, 23, 32 and 34 (200,000 vectors each, a scratch bench outside
the tree) found no difference from ``a + b + carry_in``, and the bench's rotation-sum and
square assertions check the adders on every run. The tree costs about 320 cells for a 32-bit
add, against about 100 for a ripple. Run 36 carries it with the rest of run 35.

Run 36 (commit 1b02db7) placed at -0.099 ns (TNS -0.623 ns) with 3,084,725 um2 (run 34:
3,062,154). The tree's first hold repair met 10,718 endpoints and left raw3's falling-edge
``neg_addr[6]`` at -2.160 ns on its scan input, which the second repair after the rebuffer
chains cleared (hold +0.080 ns). After the tree it read -0.495 ns (TNS -7.29 ns) on 20
endpoints, 16 of them lane 1's ``result_a``, and 53.14% utilization::

    product_1[0]/CLK  4.817   launch clock
    u_product_add: and2, a21o x5, xor2 (Kogge-Stone)    7.028
    ... detour_16, then 17 o21ai/nand2 stages (the butterfly's 18-bit add) ...  12.193
    result_a[1]/D     12.914  arrival, 12.419 required, -0.495 slack

The product sum now takes 1.8 ns, and the rippled butterfly add after it 4 ns. Commit dc5e52e
puts the butterfly's imaginary sum and difference, which follow the product sum in the same
cycle, on kept adders (20 in all), and run 37 carries it. Run 36 was stopped in its global
route.

Run 37
------

Run 37 (commit dc5e52e) placed at -0.706 ns (TNS -2.44 ns) with 3,091,516 um2, on lane 0's
FFT multiplier (``mul_y1`` to ``product_1[30]``, a 16 x 16 Booth product whose final add ABC
mapped as a ripple of nand2 stages; 14 endpoints fail, the others in the search's
``best_step`` and ``best_ratio`` by up to 0.06 ns). The same multiplier met timing in every
earlier run. Each rippled add that is moved to a kept adder exposes the next one, because the
flow's ABC script maps for the design's longest path and recovers area on every shorter one
(yosys passes ``-D 8474``, but the script's ``map`` takes no delay target).

A delay target in the mapping was tried on commit 0c814cc's RTL (synthesis alone, scratch
variants, not committed): a run-time copy of the area script with ``map -B 0.9 -D 3000``,
``-D 4500`` and ``-D 6000`` put in by the synthesis step gave three netlists identical byte for
byte. ABC's mapper takes the larger of the target and the longest arrival it can reach as the
required time of every output, so a target can only relax the mapping, never tighten it. The
mapping without area recovery (``map -r``) grew the synthesized area from 2.74 to 3.54 mm2
(with macros and pads, ABC's buffers removed) and 90,700 to 173,300 cells, and its fanout
trees made its unbuffered paths slower. Neither was laid out. An STA probe of run 37's own
netlist (slow corner, no wires, ideal clock) gives the product path 6.19 ns through a ripple of
about 40 nand2 stages, met by 1.83 ns before placement.

Run 37's tree stage (``4_1_cts``, commit dc5e52e, 8 threads) then repaired setup from the
placed -0.706 ns to -0.106 ns (TNS -0.127 ns) with hold at +0.092 ns; the tree's first hold
repair again met raw3's falling-edge ``neg_addr[6]`` at -2.360 ns on its scan input, which the
second repair cleared (``4_cts.odb``: 53.21% utilization by ``scripts/check_utilization.tcl``).
An STA probe of ``4_cts.odb`` (slow corner, the placement estimate, propagated clocks) gives
the worst endpoint as est0's ``A_DIN[15]`` (-0.106 ns), lane 0's ``product_1[30]`` at -0.02 ns,
and a wall of MRC ``rotation`` and ``pilot_ls_q`` endpoints within 0.06 ns; u_chest's
``acc_imag[17]`` (est0's ``rdata[0]`` through a mux and a rippled add of about 20 stages) meets
by 0.065 ns there. Run 37 went on to global routing as it stands.

Run 37's global route (8 threads) left 10 overflowed edges of one track each (Metal2 2, Metal3
1, Metal4 5, Metal5 2; run 34: 40), at the corners of the back-to-back macro rows 3 and 4 and
beside spec3, some on edges of no capacity that one net crosses (u_core's ``bist_rdata[575]``
at x = 1,166 to 1,181 um, y = 1,663 to 1,678 um). Its repair on the global route's estimate
found 777 setup endpoints at -2.080 ns and ended at -0.397 ns (TNS -8.1 ns, 83 endpoints, led
by u_chest's ``acc_imag[17]``; 619 resized, 297 buffers, 225 pin swaps), and hold at -0.329 ns
on spec2's ``rdata[23]`` scan input after 19 hold buffers (4,165 endpoints at the start, the
worst, -1.296 ns, on the MRC's ``hold_imag[17]`` scan enable, which the flow's SDC leaves free). The antenna repair then put
jumpers on 266 nets for 407 violations and diodes for the 142 left (228); the detailed
placement that followed moved cells, and the incremental reroute of their nets (the stack was
in FastRoute's maze routing under ``repairAntennas``) had not ended after 70 minutes with five
iterations allowed. The stage was stopped and started again from ``4_cts.odb`` with one
iteration allowed, which gave the same figures up to the same reroute, since the diodes come in
the repair's first iteration; it too had not ended after 53 minutes and was stopped. The flow now skips
antenna repair at the global route (``SKIP_ANTENNA_REPAIR``), and repairs antennas after
detailed routing with its five iterations.


Run 37's global route, third start, and its detailed route
-----------------------------------------------------------

The global route was started a third time from ``4_cts.odb`` (8 threads) with antenna repair
left to the detailed route. It repeated the figures above up to the antenna step (10 overflowed
edges; ``repair_design`` 739 buffers in 559 nets in 19 minutes; ``repair_timing`` to -0.397 ns
and hold -0.329 ns in 39 minutes). The electrical repair of ``flow/post_grt.tcl`` (20% margins
on the global route's estimate) then fixed 345 slews with 271 buffers and 83 resized cells and
swapped 269 SRAM input drivers to ``sg13g2_buf_4``; legalization moved cells by up to 49.1 um,
and the incremental reroute of their nets left the stage at setup -1.498 ns (TNS -20.1 ns) and
hold -0.219 ns. The stage took 1 h 46 min.

An STA probe of ``5_1_grt.odb`` (slow corner, the global route's estimate, propagated clocks)
finds 72 failing endpoints. The worst, u_search's ``imag_out[20]`` (-1.498 ns), and the next
twelve ``imag_out`` bits (-0.82 to -1.07 ns) pass net ``_009261_``: an ``sg13g2_nand3_1`` at
(1,990, 2,236) um whose two loads lie within 50 um, but whose guides run 250 um west to
x = 1,742 um and back, 0.122 pF of wire, a 1.76 ns slew and 1.45 ns of stage delay. Then come
est1's ``A_DIN[9]`` (-0.94 ns) and u_chest's ``acc_imag[14]``, ``[16]`` and ``[17]`` (-0.46 to
-0.51 ns). A probe of the guides of every net gives 1,523 nets whose guides reach more than
100 um beyond their pins' bounding box (575 beyond 200 um, 82 beyond 400 um, 3 beyond 800 um),
most of them beside the east macro column (x about 1,950 um, y 1,240 to 1,630 um), where the
back-to-back rows 3 and 4 stand. These detours are left to the ECO rounds, which time the
routed wires with sign-off's extraction.

The detailed route (12 threads) went from 64,254 violations after its first pass to none after
84 minutes. The antenna repair after it then found 364 violations and put in 852 diodes, then
18 for 9 and one for one, each followed by a route with no violation, and ``check_antennas``
found no net or pin violation at the end. The stage took 1 h 57 min: 8,781,183 um of wire and
941,135 vias. ``6_final.odb`` has 125,741 standard cells (10,060 registers, 81,606 logic,
25,612 buffers, 2,710 hold cells, 1,399 ties, 4,331 antenna diodes, of which 3,460 are the
SRAM-pin diodes of ``flow/macro_antenna.tcl``), the 10 macros and 621,043 fill cells.
``scripts/check_utilization.tcl`` reads 54.18% (cells 29.81%, macros 24.37%) against the band
of 52.5 to 53.5% (fail): the global route's repairs added 1,380 buffers and 643 hold cells after
the tree (53.21%), and the diodes 23,574 um2 (0.38%).

Run 37: timing run and first ECO round
--------------------------------------

The timing group of sign-off on ``run37`` (``signoff run --only timing``, 12 threads, about
8 minutes; ``build/signoff/run37_timing``) gave:

=====================================  ======================================================
Item                                   Result
=====================================  ======================================================
Setup, func, slow                      -1.321 ns on 28 of 22,264 endpoints (12.98 ns in all),
                                       u_search's ``square_imag[13]`` to ``imag_out[20]``
                                       through the detoured net ``_009261_``
Hold, func                             -0.110 ns fast, -0.016 ns typical, on one endpoint
                                       (spec2's ``rdata[23]`` scan input); slow +0.188 ns
Hold, shift and capture                -0.332 ns slow to -0.318 ns fast, 6 to 44 endpoints,
                                       ``ring_update`` into u_ring's ``sr[88]``
Clock port skew, func, slow            0.610 ns against 0.5 (lane 1's Farrow ``window[190]``)
Clock slew, typical                    219.0 ps against 150 on 15 of 10,060 pins (u_mbist's
                                       ``fail``)
SRAM input slew                        3 pins over at each corner (est1's ``A_DIN[9]``
                                       0.921 ns against 0.595 at slow, ``A_DIN[39]``, est0's
                                       ``A_DIN[40]``)
Corners, parasitics, SDC, constrained  pass
and exceptions
=====================================  ======================================================

The first start of the ECO round (``make eco-rounds``) found the worst path's drivers beyond
its rebuffering (RSZ-0075 on the detoured net's drivers), resized 38 cells and ended the
functional step's setup repair at -0.162 ns in its own timing; the step then took the wires of
3,053 nets. A load that a repair moves to a new buffer's net gave up the wires of all its
nets, its output and its other inputs as well. The round was stopped in its capture step and
``flow/eco.tcl`` now takes only the nets of the pins that changed nets from an instance that
kept its place and master (commit 1657234). The round started again from the same timing
run: the functional step now leaves 517 nets to route again, the shift step 36 (hold repair)
and the capture step 2, and the route step created 555 nets anew for the incremental global
route. Its detailed route went from 9,050 violations after the first pass to 4 after 20.

The first round (``run37_eco``) then ended its route with no violation and no antenna
violation, and its GDS was written. The timing run of sign-off on it
(``build/signoff/run37_eco_timing``) read setup -0.512 ns on 9 endpoints (u_mrc's
``prod5_cs[6]`` to ``z_imag[9]``), hold met in every mode and corner, electrical checks met,
and clock slew 204.6 ps against 150 on 8 pins (u_mbist's ``expect_odd``). The second round
(``run37_eco2``) routed with no violation and no antenna violation and wrote its GDS; it has no
timing run yet.

A run of sign-off's ``power`` and ``ir`` groups on ``run37`` (``build/signoff/run37_ir``) stopped
before any power figure: the workload bench fails on the final netlist (packet 0's search
picked candidates 8888 for 4444, and 1,621 of 3,072 bits were in error), so the per-um2 via
reading of the new grid is still not made. The same bench passes on the RTL (the function run
of commit 7c70b25), and it passed on run27_eco2's final netlist. Whether the synthesized
netlist already fails, or a later step (scan stitching, the repairs, the ECO rounds) breaks it,
is not yet known. The ``equiv`` group on ``run37`` (``build/signoff/run37_logic``) then passed
(6 of 6 items; compared with ``scan_en`` = 0 and without the scan outputs): the final netlist
equals the synthesized one, so the departure lies in synthesis or in the gate-level simulation
itself. The ``gatesim`` group, which runs the bench on both netlists, had not ended.

Run 37's workload failure: an out-of-range Booth digit
------------------------------------------------------

The workload bench (``+test=workload``, seed 1, random initial state) fails on run 37's
synthesized netlist too (``1_2_yosys.v``, 1,621 of 3,072 bits in error, the same figure as on
the final netlist), and sign-off's ``rtl`` group on ``run37`` (``build/signoff/run37_rtl``)
passes: the final netlist is proved equal to the RTL as the synthesis front end reads it (33,018
compare points, 100 of them on 20,000 random cycles). The RTL elaborated by ``read_slang`` and
``proc``, written back as Verilog and run in the same bench, fails the workload as well (1,557
bits in error); so Verilator and the synthesis front end read some line of the RTL differently.

With each unit of the chip bench taken in turn from that elaboration and the rest from the RTL,
the workload passes for the search, estimator, MRC, sequencer, intake, FFT and derotator, and
fails for the Farrow interpolator alone. Its carry-save multiplier ``mul21_cs`` recodes the
16-bit ``mu`` into nine radix-4 Booth digits read as ``digits[2*i +: 3]`` from
``digits = {1'b0, mu, 1'b0}``, an 18-bit vector: digit 8 reads bit 18, which does not exist.
Verilator reads it as 0, which is what the recoding needs, so every RTL bench and the
multiplier's assertion passed; ``read_slang`` reads it as an undefined bit, and synthesis took
it as 1, which turns digit 8 negative whenever ``mu[15]`` is 0, in all three Horner products of
both lanes. No other Booth function of the RTL reads past its vector (the estimator's and the
MRC's 8 digits of 17-bit vectors and 9 of 19-bit vectors).

Commit 3d3ee97 widens the vector to 19 bits (``{2'b00, mu, 1'b0}``). The chip bench on the RTL
passes all 11 runs, and the workload passes on the elaborated RTL with that Farrow. A new test,
``tests/bench/elaborated.sh`` (``make bench-elaborated`` in ``make test``), runs the chip bench
on the RTL as the flow's front end elaborates it (``read_slang`` with the flow's options,
hierarchy kept), with every undefined bit of the elaboration set to 1; its self-test
(``make bench-elaborated-bad``) elaborates a copy with the 18-bit vector and must fail the
workload, and does. Run 38 lays out commit 3d3ee97 from synthesis (``make signoff
VARIANT=run38``).

Run 37's second ECO round and a clock step for the rounds
---------------------------------------------------------

The timing run of sign-off on ``run37_eco2`` (``build/signoff/run37_eco2_timing``, ``--only
timing``) read setup -0.153 ns on 3 endpoints (est0's ``rdata[0]`` register to u_chest's
``acc_imag[14]``), hold met (+0.032 ns), electrical checks met, and clock slew 217.8 ps against
150 at typical on 7 pins, all u_mbist's (``state[0]`` worst). The first round had given
``expect_odd``, the pin that its report named, a buffer of its own next to it, but on the same
leaf net ``clknet_3_4_0_u_core.bist_clk``: its buf_16 driver stands 300 to 500 um from the
net's other sinks and 440 um from the new buffer, and the net spans about 950 um. Sign-off's
report names only the worst pin of a failed slew item, so a round mends one pin while the
net's other pins stay over.

Commit bd1300b gives ``make eco`` a first step of its own at the typical corner, the corner
of the check (``ORX_ECO_STEP=clock``: the sign-off run's typical SPEF and the functional
SDC). It reads the slew of every register and macro clock pin and splits each net with a pin
over 90% of the limit (135 ps): the loads are grouped within 60 um, the farthest from the
driver first, and each group gets a buf_8 at its centre; the report's early and late pins
follow, and only the new buffers are legalized. On ``run37_eco2`` with its timing run's
parasitics the step read 10,090 pins, found 8 over on 3 nets (the 7 u_mbist pins and one
u_seq ``lane_pos``), placed 11 buffers (largest legalization move 43.5 um) and took 46 s.

An ECO round with it on ``run37_eco2`` (``run37_eco3``, 4 threads) routed with no violation
and no antenna violation. The timing run on it (``build/signoff/run37_eco3_timing``) passes
``clocks`` (21 of 21 items), ``electrical``, ``corners``, ``constrained``, ``exceptions`` and
``sdc``; hold stays at +0.032 ns, and setup reads -0.216 ns on 4 endpoints on the same
est0-to-estimator path (the round's functional repair had reached +0.053 ns on sign-off's
parasitics by four pin swaps and one resize, which the route did not keep). That path crosses
the die: est0's read register drives 1.1 ns of repeaters (eight ``wire`` buffers) to the
estimator's add, whose result drives another long wire into ``acc_imag``. Run 38 carries the
clock step into its ECO rounds (its worktree moved from commit 3d3ee97 to bd1300b while its
global route ran; the layout steps are unchanged between the two).

Run 38
------

Run 38 lays out commit 3d3ee97 (the Booth digit mend) from synthesis with the flow of run 37
(``make signoff VARIANT=run38``: layout, GDS, two ECO rounds with the clock step of commit
bd1300b, then the whole sign-off run; 8 threads, 12 for the detailed route). Figures so far,
each from the flow's own timing on its estimate (slow corner):

=====================================  ======================================================
Stage                                  run 38
=====================================  ======================================================
Placement (``3_place``)                setup -0.207 ns (TNS -0.378 ns), 3,092,090 um2 of cells
                                       and macros; global placement took 58 minutes
Tree (``4_cts``)                       setup -0.217 ns (TNS -1.369 ns), hold +0.072 ns
Global route                           8 overflowed edges (Metal2 3, Metal3 1, Metal4 4), at
                                       most one track each
Global route's repair                  setup -1.703 ns (TNS -76.9 ns, 422 endpoints) on
                                       spec3's ``A_ADDR[2]``, which the repair did not move in
                                       2,000 iterations; hold -0.304 ns (u_mrc's
                                       ``fresh_q[14]``, margin 0.1 ns) after 17 hold buffers;
                                       the repair took 75 minutes
=====================================  ======================================================

spec3's ``A_ADDR[2]`` is driven by one buf_16 (``place53167``) about 190 um from the macro's
origin, in the tree's database; why its global route costs 1.7 ns has not been read yet. The
electrical repair of ``flow/post_grt.tcl`` ran about 70 minutes (run 37: 18 minutes for the
whole script), each repaired net waiting on the incremental router's search for congested nets
round it (a stack sample: ``repairNet``, then ``updateDirtyRoutes``, ``getCongestionNets``,
``findNetsNearPosition``); its table printed no final row. The script's closing
``global_route -end_incremental`` then stopped the stage with GRT-0232 (routing congestion
too high) after 3 hours 10 minutes, where the flow's own incremental routes before it had
ended with the warning GRT-0115. No ``5_1_grt.odb`` was written; run 38 stops there, and its
global route starts again from ``4_cts.odb`` once ``flow/post_grt.tcl`` is changed.

Run 39: the incremental routes allow the overflow
-------------------------------------------------

Every ``global_route`` call sets the router's allow-congestion flag from its own arguments.
The wrapper of ``flow/pre_route.tcl`` added ``-allow_congestion`` to the flow's
``-end_incremental`` calls only, so each ``-start_incremental`` cleared it, and the repairs
between a start and an end rerouted their nets with the flag cleared: the incremental router
then rips up and reroutes the nets round every overflowed edge for each net it updates, which
is the stack sampled in run 38's electrical repair. Commit 70fa7e1 adds the flag to the start
calls as well (in the wrapper, and written out in ``flow/post_grt.tcl``). The first route's
overflow, which the detailed router has taken in every run since run 16, is then kept by each
incremental route as by the first.

The build area of run 38 did not survive into the next working day, so run 39 lays out commit
3d3ee97's RTL from synthesis with the flow of commit 70fa7e1 (``make signoff VARIANT=run39``,
8 threads, 12 for the detailed route). Up to the tree its figures equal run 38's, as they must
at the same thread count: placed at -0.207 ns (TNS -0.378 ns), -0.217 ns after the tree (TNS
-1.369 ns, hold +0.072 ns). Global placement took 45 minutes.

Run 39's global route, and its loss
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 39's global-route stage took 2 hours 21 minutes (flow log of the stage): the first route
16 minutes, with 8 overflowed edges (Metal2 3, Metal3 1, Metal4 4) and 11,383,228 um of wire;
the flow's electrical repair 1,072 s (654 buffers on 469 nets); its timing repair 4,845 s,
from -3.997 ns on spec3's ``A_ADDR[2]`` to setup -1.703 ns (TNS -76.9 ns, 422 endpoints: 884
cells resized, 264 buffers, 112 pin swaps) and hold -0.304 ns (u_mrc's ``fresh_q[14]``, 17
hold buffers). ``flow/post_grt.tcl`` then took 1,070 s (352 slew and 1 load violations: 91
cells resized, 310 buffers on 297 nets, 265 SRAM input drivers set to buf_4, largest
legalization move 239.1 um) and ended at setup -2.300 ns, hold -0.279 ns, with no GRT-0232:
the kept flag did what it was for. Detailed routing started with 12 threads.

A probe on run 39's tree database, routed globally with no electrical repair, read +0.768 ns
on the same ``A_ADDR[2]`` path (from u_chest's ``ls_slot[4]`` through a nand2_1 whose net
carries 0.251 pF at a 2.38 ns slew, a buffer chain and a buf_16 at x = 1,980 um, to the pin at
x = 2,408 um). The -3.997 ns therefore comes from the flow's electrical repair, its
legalization or its incremental reroute; which of them was not found before the run was lost.

The build area, with run 39's databases and the probe, did not survive into the next working
day, so run 39 stopped in its detailed route.

A CI trial of commit ac38a80 in a fresh clone with an empty HOME passed in 4,932 s beside run
39's placement and global route.

Run 40: no timing repair on the global route's parasitics
---------------------------------------------------------

The timing repair on the global route's parasitics has left the stage below the tree's slack in
both runs of the final RTL's size that reached it: run 37 read -0.106 ns after the tree,
-0.397 ns after that repair and -1.498 ns at the stage's end; run 39 read -0.217 ns after the
tree and -2.300 ns at the end, and the repair took 81 of the stage's 141 minutes. The timing
that counts is repaired on sign-off parasitics by the ECO rounds after detailed routing, which
took run 37 from -1.321 ns to -0.153 ns in two rounds. Commit 0a3c8e5 sets
``SKIP_INCREMENTAL_REPAIR``, so the stage is the first route and ``flow/post_grt.tcl``'s slew
and load repair. Run 40 lays out commit 3d3ee97's RTL from synthesis with that flow
(``make signoff VARIANT=run40``, 12 threads, 14 for the detailed route).

The first start of run 40 was lost with its build area in global placement. The second start
(``make layout gds VARIANT=run40 THREADS=12 ROUTE_THREADS=14`` from commit 0a3c8e5, the
ECO rounds and the sign-off run to follow as separate steps) synthesized in 10 minutes. The
``gatesim`` and ``size`` groups of sign-off on its synthesized netlist
(``build/signoff/run40_synth_gatesim``) gave: ``size`` pass (181,780 synthesized cells); every
one of the 11 bench runs passes on the synthesized netlist from three random starts and from
all ones, the workload bench among them, which failed on run 37's synthesized netlist with the
Booth digit read out of range. The group's final-netlist item failed there only because no
final database existed yet.

Placement, tree and global route of run 40
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Up to the tree run 40 equals runs 38 and 39 (placed at -0.207 ns, TNS -0.378 ns; -0.217 ns
after the tree, TNS -1.369 ns, hold +0.072 ns), and its first global route equals run 39's
(899 s, 8 overflowed edges of one track each: Metal2 3, Metal3 1, Metal4 4; 11,383,228 um).
``flow/post_grt.tcl`` then took 1,148 s (470 slew, 163 fanout and 2 load violations: 196 cells
resized, 763 buffers on 553 nets, 327 SRAM input drivers set to buf_4, largest legalization
move 239.1 um) and the stage ended at setup -5.472 ns (TNS -425.5 ns), hold -0.800 ns on the
global route's parasitics.

A probe of the stage's database (slow corner, the global route's parasitics) read the worst
path from u_chest's ``ls_slot[4]`` to est1's ``A_DIN[8]``: a nand2_1 drives 0.185 pF at a 1.7 ns
slew, and the last stage, the hold cell ``hold70965`` at (1,960, 1,671) um, drives 0.394 pF
(2.198 ns, a 3.43 ns slew at the pin) on a net of three pins within 150 x 260 um whose guides
run round the macro (78 guide boxes). This is the detour of est1's SRAM inputs that the ECO
round's route already met (run27_eco, ``flow/eco.tcl``).

A trial of the same stage from run 40's tree database (variant ``run40b``, one thread) with
``flow/post_grt.tcl`` first reporting the first route's timing, and then setting the ECO
route's lower capacity adjustments before its incremental route, read -2.639 ns and hold
-0.672 ns after the first route, and ended at the same -5.472 ns and -0.800 ns with the same
78 guides on ``hold70965``'s net: the adjustments set in the session of the first route do not
reach its incremental route, or the detour is the first route's own. The trial was not kept in
the flow; run 40 goes on with the flow of commit 0a3c8e5, and the ECO rounds repair on
sign-off's parasitics.

Detailed route of run 40
~~~~~~~~~~~~~~~~~~~~~~~~

The detailed route (14 threads) took 3,064 s to no violation (27 iterations); the antenna
repair after it found 322 violations and put in 668 diodes, then 13 (38 diodes) and 1 (3
diodes), each followed by a detailed route to no violation, and found no net or pin violation
at the end. The stage took 1 h 19 min (peak memory 22.5 GB): 8,889,288 um of wire (Metal2
2,124,249, Metal3 3,176,579, Metal4 1,653,441, Metal5 1,935,018).

Run 40: timing run and first ECO round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Finish and GDS followed (the sealed GDS at 04:26, 3 h 36 min after synthesis began). The
timing group of sign-off on ``run40`` (``build/signoff/run40_timing``, 12 threads, about 7
minutes) read setup -5.676 ns on 578 of 22,276 endpoints (216.6 ns in all; the worst est1's
``A_DIN[8]``, the next u_search's ``pair_q`` at -1.75 ns), hold -0.409 ns slow, -0.421 ns typical
and -0.447 ns fast (43, 92 and 230 endpoints in func; the global route's hold repair is skipped),
slew misses on 7 pins (est1's ``A_DIN[8]`` 3.59 ns, spec2's ``A_ADDR[3]`` 1.376 ns at slow), load
misses on 3 pins (``hold72585`` 490.5 fF, ``hold70965`` 414.3 fF against 300 fF), and a
port-register clock skew of 0.772 ns (``out_valid``) in func and 1.255 ns in capture; corners,
parasitics, SDC, constrained and exceptions passed. At the same stage run 37 read -1.321 ns on
28 endpoints after the global route's timing repair.

The first ECO round (``make eco-rounds VARIANT=run40 ECO_ROUNDS=1``) moved the two late clock
pins, buffered 7 SRAM inputs (est1's ``A_DIN[8]`` among them), repaired 34 slew and 30 fanout
violations (48 buffers), then setup from -1.684 ns on 566 endpoints to -0.153 ns on 6 (141 cells
resized, 40 pin swaps) and hold in func from -0.492 ns on 2,426 endpoints to +0.030 ns (465 hold
buffers), in its own timing on sign-off's parasitics; its slew and load repair on the placement
estimate then put 73 buffers on 68 nets, and the step's closing report, with the new nets on that
estimate, read -0.597 ns and hold -0.152 ns. The shift step put in 8 hold buffers (from -0.173 ns
to +0.030 ns) and the capture step found no hold violation. Its route took 2,076 nets: 19,288 violations after the first pass,
6,791, 6,382 and 3,519 after the next three, and 287 after the fourteenth, at 07:05, about 2 h 20 min
after the route began; from the third pass on the router ran on about one thread (load average
1.0 of 12 threads), so the passes took 10 to 15 minutes each. The round had not ended when the
working day stopped, and the timing run and the whole sign-off run on ``run40_eco`` were not
made. Why this route converges so much more slowly than run37_eco's (9,050 violations after
its first pass, 4 after its twentieth) is not known; its repairs touched 2,076 nets against
run37_eco's 555, as run 32's slow ECO route had touched more nets than run27_eco's.
