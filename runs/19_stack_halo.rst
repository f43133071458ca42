Inner stack corners, an ECO round on run 17, and run 19
=======================================================

Run 18 had stopped in global routing on the overflowed edges at the four inner corners of the
back-to-back SRAM rows 3 and 4. This record holds the probe and the run that tried to remove
them, and the first ECO round on run 17's sign-off parasitics. All figures are at the slow
corner unless named otherwise.

Overflow at the inner corners
-----------------------------

The tool's lines (run 18, ``congestion.rpt`` after 30 extra iterations; run 17 the same
places)::

    Horizontal capacity:4 usage:12 overflow:8 (1173.6000, 1245.6000) - (1180.8000, 1252.8000)
    Vertical capacity:5 usage:18 overflow:13 (1908.0000, 1627.2000) - (1915.2000, 1634.4000)

Every overflowed edge lies in a global-routing cell (7.2 um, origin 0) that straddles a macro
edge at one of the four corners of rows 3 and 4 that face the central spine: raw2's and
spec2's pin edge (y = 1,248.84 um, 3.24 um of the cell outside the macro) and est0's and est1's
pin edge (y = 1,635.30 um), at the west stack's east edge (x = 1,180.48 um) and the east
stack's west edge (x = 1,910.88 um, 2.88 um of the cell outside). The nets there are the SRAM
read data and BIST read data of the corner bits, and detour nets (``flow/detour.tcl``) that
wrap the stack's inner corners.

Three tries, judged at global routing:

* Probe 19a (run 18's ``4_cts.odb``, macros moved by script, ``make do-5_1_grt``): the east
  macros moved to x = 1,908.0 um and rows 4's macros to y = 1,245.6 um, so that those edges lie
  on the cell grid. After 20 extra iterations 91 edges overflowed, against 52 in run 18 at the
  same point: the pins then lie in cells inside the macro, whose capacity is 0. Stopped there.
* Run 19 (commit f17d6e7): the back-to-back rows keep 40 um of keep-out on their pin edges and
  on the spine side (``flow/halo.tcl``); the outer side stays at 20 um for the detour
  repeaters. 43 edges overflowed, in the same cells, with the same capacities (run 18: 44). The
  cells beside the corners were already empty; the keep-out width does not change the
  capacity of the straddling cells.
* The clock-layer trial and the incremental routes allowed congestion (run 18,
  ``runs/17_search_pipeline.rst``).

Where the corner nets come from: of the MRC's 1,501 registers in run 19's tree, 306 sit in the
channel above est1 and 531 in the channel below spec2 (a probe of register locations by unit
name, not part of the repository); the MRC reads all four spectrum banks of the east column, which stand above and
below the central stack, so its internal nets cross the stack round its inner corners.
Run 19 goes on to detailed routing with its 43 edges, as runs 16 and 17 did with 5 and 26, which
detailed routing cleared without a violation; the target of no overflow at global routing
stays missed (best: run 16, 5 edges).

ECO round on run 17 (run17eco)
------------------------------

``make -f flow/Makefile.inc eco ECO_FROM=run17b ECO_VARIANT=run17eco ECO_THREADS=8
ECO_SPEF=build/signoff/run17/parasitics`` (``flow/eco.tcl``; one repair session a mode on
sign-off's parasitics, then one routing pass), then ``make gds VARIANT=run17eco``.

====================  ===================================================================
Step                  Tool's figures
====================  ===================================================================
func repair           -0.988 ns setup, -0.050 ns hold before; 51 buffers on 46 nets for
                      slew, load and fanout; 118 cells resized, 108 pin swaps; 48 hold cells;
                      -0.340 ns setup (52 endpoints, ``u_spec1.rdata``) and +0.030 ns hold
                      after, on the unrouted edits
shift hold            -3.559 ns before, 228 hold cells, +0.030 ns after
capture hold          -2.524 ns before (removal from ``rst_core_n``), 16 hold cells, +0.030 ns
route                 0 violations; 25 antenna violations repaired
====================  ===================================================================

Sign-off on run17eco (``--only`` all but ``drc``, ``rtl`` and ``mutants``, out folder
``build/signoff/run17eco``; stopped after ``power``, since the result was worse than run 17):

* setup -3.192 ns in func on 411 endpoints, worst ``u_mrc.prod6[11]`` to ``u_mrc.z_real[33]``.
  The net ``u_mrc.prod6[11]`` carries 0.141 pF in run 17's extraction and 0.662 pF in
  run17eco's: one of its loads was resized, so its wires were taken off and routed again, and
  the new route runs the long way round the east stack's inner corner to its detour repeater.
* recovery -0.813 ns in capture on 51 endpoints (falling-edge registers against the
  half-period, ``u_raw0.neg_ren``) and -0.422 ns in func on 2 endpoints (``rst_core_n`` to the
  sample domain's reset synchronizer, 8 ns bound): the capture step's hold cells sit on the
  reset pad's net, which feeds the test bypass and the synchronizers alike.
* hold in shift and capture and removal in capture pass; antenna: one net
  (``detour_298_net``, ratio 369.56 against 200); electrical 69 slew and 26 capacitance misses.

What it shows: the repair itself works on sign-off parasitics, but a routing pass that takes
the wires off every touched net lets the router take new, longer ways past the congested
corners; and the reset's hold delay belongs between the pad and the test bypass mux's input
only. Run17b stays the hand-off database.

A probe of the capture step alone on run17b (an ``orx_delay_reset_bypass`` procedure in a
working copy of ``flow/eco.tcl``, not committed) put delay cells in front of the reset loads
that miss removal, behind the detour buffers, in steps of one ``sg13g2_dlygate4sd3_1``:
``rst_smp_n`` (6 cells) and ``rst_ring_n`` (5 cells) met removal with over 20 ns of recovery
left, but ``rst_core_n``, whose pad net feeds the two synchronizer stages, a gate of the sample
domain's reset and the core's bypass mux, went from -2.524 ns removal and 3.325 ns recovery to
-0.372 ns and 0.938 ns after 4 cells, where the probe stopped to keep 1 ns of recovery for the
routed wires. In capture the core reset must reach its registers between about 4.3 ns (the
clock tree's latency plus removal, rising-edge registers) and about 7.5 ns (half the period
less the 16 ns input budget, falling-edge registers) after the clock edge at the pads, with
the tree's own spread inside that window; and delay in front of the synchronizers also counts
against the func bound of 8 ns. The change was not kept: it was neither routed nor signed off.

Run 19
------

Commit f17d6e7, the synthesized netlist of run 18 (the same RTL and synthesis settings; the
flow synthesized again and wrote the same netlist), placement wire model x1.20.

=========================================  ==========================================
Stage                                      Figure
=========================================  ==========================================
Placement                                  -0.216 ns (TNS -0.415 ns); run 18 +0.064 ns
After the tree (placement model, x1.20)    -1.066 ns setup (TNS -21.7 ns), worst
                                           ``u_chest.ls_step`` to ``c0_real`` and
                                           ``c0_imag``; +0.048 ns hold, 611 hold cells;
                                           1,552 detour repeaters
Global route                               43 overflowed edges at the four inner corners
Global-route repair (global-route model)   -3.068 ns on 1,043 endpoints before, -1.395 ns
                                           on 165 after (TNS -36.3 ns); 519 buffers for
                                           slew and load, 530 buffers and 1,183 resized
                                           cells for setup; 50 hold cells, -0.393 ns hold
                                           left (``u_mrc.refreshed``); 291 diodes
Detailed routing                           0 violations, 0 antenna violations
Final database                             3,116,860 um2 of cells and macros (55%);
                                           108,399 cells and 10 macros without fill
=========================================  ==========================================

The worst path after the tree (``report_checks`` on run 19's ``4_cts.odb`` with the flow's
SDC, slow corner, placement parasitics)::

    3.974 v u_core.u_chest.ls_step[4]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
    5.624 v _248277_/Y (sg13g2_nand3_1)        0.071 pF, slew 0.967 ns
   12.411 v u_core.u_chest.c0_real[39]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
   -1.066   slack (VIOLATED)

``accumulate_base`` selects zero, ``c0_real`` or ``c0_imag`` from ``pair_first``, which is an
11-bit subtract (``ls_step - 5``) and a 7-bit compare; the select reaches the 40-bit adder's
forty muxes 2.1 ns after the launch, through one weak gate on 71 fF, and the adder ripples
for 6.2 ns. The launch clock is 0.38 ns later than the capture clock. Registering the select a
cycle ahead (from the next ``ls_step``) takes the subtract and compare out of the path; that is
an RTL change and is not made here.

Sign-off of run 19 (``signoff run ... -D variant=run19 --record --out build/signoff/run19``,
every check but ``drc`` and ``mutants``): ``SIGNOFF PARTIAL``, 23 checks pass (lvs 25 of 25 and
routing among them); open: rtl, slack, clocks, electrical.

* slack: setup -1.249 ns in func at slow on 136 endpoints (TNS -76.5 ns), worst
  ``u_chest.ls_step[5]`` to ``u_chest.c0_real[39]``; hold -0.050 ns in func at fast on 6
  endpoints (``u_intake.write_sample[31]`` to the raw1 SRAM's ``A_DIN[31]``); setup
  -0.048 ns in shift and capture from ``scan_in[0]`` to ``u_raw3.neg_en``; hold -3.341 ns in shift
  and capture from ``smp_data``; removal -2.583 ns in capture on 7,500 of 8,226 endpoints.
* electrical at slow: 22 slew misses (``pad_test_mode/p2c`` 1.709 ns against 1.2, the raw2
  SRAM's ``A_DIN[31]`` 0.989 ns against 0.595) and 7 capacitance misses
  (``u_raw2.rdata[1]/Q`` 372 fF); 8 slew misses at typical and 2 at fast, all SRAM inputs.
* clocks: port-register skew 1.061 ns in func at slow (``u_raw3.neg_en``, 2 of 26), 1.501 ns
  in capture (``u_spec2.neg_ren``, 3 of 8,570 against 1.2); clock slew 408.2 ps at typical on
  ``u_seq.cand_worst[0]`` (7 pins).
* rtl: as run17b (526 of 9,360 registers, 769 SRAM inputs).
* routing passes: the bond pads are on their port nets (``flow/bondpad_nets.tcl`` in the
  flow); antenna, gatesim (22 of 22), power, ir and the rest as listed.
* power 129.5 mW in the workload's search window; IR drop at 1.25 times that power 0.672%
  (VDD) and 0.522% (VSS), largest current density 0.573 of 70% of the LEF limit (a Metal1
  rail; ``scripts/check_ir_em.py --run build/signoff/run19``).

Own checks on run 19 (``make scan-flush xcheck bist-netlist check-utilization
VARIANT=run19``): scan flush (1,345 shift cycles, 1,027 output bits), the four-state reset
check and BIST (with and without an injected SRAM fault) pass on the final netlist;
utilization 54.99% (cells 28.51%, macros 26.48%) against 53%, a fail. ``make check-skew
VARIANT=run19`` passes at every corner (SRAM clock pins at most 0.278 ns from the register mean
at slow); it groups the sample, output and ring port registers and the SRAM clock pins, not the
scan-port heads, which is why sign-off's ``clocks`` finds ``u_raw3.neg_en`` and it does not.
``make -k own-checks-bad VARIANT=run19 SIGNOFF_RUN=build/signoff/run19``: the scan flush, stitch,
reset-check, IR, skew, utilization and floorplan self-tests each rejected their broken input;
the fill's self-test failed (an empty die filled to 62.7% Metal2 and Metal3 against the global
60%, since commit f950640). Commit 8744f2c fills such tiles with the open-area boxes; the
self-test then passes, and on run 19's layout the lowest windows are unchanged (gds_finish
estimate). Runs 17 and 19 were filled before that commit.

Against run 17, run 19 is worse in setup (-1.249 against -0.988 ns) and in clock skew and
slew, and better in capacitance (7 against 20 misses); the new worst path is in a unit that
run 17 had met, and the placement moved with the wider keep-out and the new wire model. Run17b
stays the hand-off database.
