Runs 32 and 33: carry-save products and kept adder blocks
==========================================================

Run 31 (commit 58ed3bc's RTL) was in its global route when the previous session ended, and
its stages after the tree were not kept. Its worst paths after the tree named four causes, and
runs 32 and 33 each carry the fixes of the run before. Figures are at the slow corner with OCV
and the uncertainties, on the fitted layer parasitics (``flow/set_rc.tcl``), from the probes in
the flow's logs and from ``report_checks`` on each stage's database.

Run 31 after the tree
---------------------

==============================================================  ===========
Path                                                            Slack, ns
==============================================================  ===========
MRC ``llr_operand`` to ``llr_product`` (17 x 18 multiply)       -0.669
lane 0 ``ratio_reg[1]`` to ``ratio_reg[31]`` (negation)         -0.586
raw3's ``rdata[42]`` to ``u_mbist.fail``                        -0.568
lane 1 ``ratio_reg`` to ``position_reg``                        -0.387
est1's ``A_DIN[19]`` from ``u_chest.init_iter``                 -0.152
==============================================================  ===========

At placement the MRC's noise sum (``first_e`` to ``noise``) read -0.656 ns, through five terms
added in a chain. Commit f45bbc6 puts the LLR multiply in carry-save form (the accumulate adds
the two words), reduces the noise and ``z_real`` sums by 3:2 compressors, adds the lane
accumulators in carry-select bytes and registers each bank's BIST compare before the fail
flag. The est1 input path ends in three hold delay cells behind a shared gate and is left to
the flow's repair.

Run 31's trees on the resets and the scan enable had 3,931 leaf ``buf_4`` driving 4.9 loads
each (56,600 of 72,500 um2), because groups were halved by count. Commit 18bc27d splits them
at multiples of eight and gives each level a buffer one size smaller. On run 31's placed
database the rebuilt trees kept recovery at +1.046 ns (ideal clocks) and added no slew or load
violation.

Run 32
------

Run 32 (RTL of commit f45bbc6, flow of commit 18bc27d) placed at -1.128 ns (TNS -7.43 ns) with
3,069,520 um2 of cells and macros (run 31: 3,113,699), and read -0.444 ns after the tree (TNS
-4.54 ns, hold +0.100 ns). Utilization after the tree fell from 54.24% (run 31) to 53.56%. The
paths were:

================================================  ============  ============
Path                                              Placed, ns    Tree, ns
================================================  ============  ============
MRC ``a_cos`` to ``rot1`` (rotation product)      -1.128        -0.347
MRC ``first_e`` to ``z_real``                     -0.519        -0.444
lane 0 ``ratio_reg`` to ``position_reg``          -0.222        -0.355
lane 0 ``ratio_reg`` negation                     n/a           -0.333
MRC ``tag_q`` to ``noise``                        -0.187        met
================================================  ============  ============

Each of these ends in a ripple carry of ``nand2`` cells, 30 to 40 deep. ORFS's ABC scripts hold
no delay target (``-D`` is passed but the scripts have no ``{D}``), so ABC maps the flat core
against its own longest path and relaxes every shorter cone, adds included, to its smallest
form; the RTL's carry-select bytes were folded back the same way. Synthesis with
``ABC_CLOCK_PERIOD_IN_PS`` at 8,474, 3,000 and 2,500 ps gave the same netlist. Global routing
had no overflow; its repair left -0.963 ns and hold -0.059 ns (8,177 scan-shift hold endpoints
at its start). Run 32 was routed to exercise the ECO rounds and the sign-off steps on a
database of nearly the final RTL.

Run 33
------

Commits 11e6d94 and c2da263 keep each carry-propagate add of the lanes and the MRC as an
``orx_adder`` block through synthesis, so that ABC maps it for its own carry path, and flatten
it afterwards (12 adds, 31,981 um2 in synthesis; the synth step fails unless all 12 were kept).
The MRC's rotation products are held in carry-save form, the selected base of the ``z_real``
and noise sums enters at the last compressor level, and a lane's rewind adds the inverted
ratio and step with a carry in instead of negating the registers. Run 33 placed at +0.007 ns
(TNS 0) with 3,060,537 um2, the first placement of the refinement RTL to meet the bar of
-0.1 ns. Its worst paths were a Farrow coefficient (``coef_a3``, +0.007 ns) and the channel
estimator's correction (``corr``, +0.023 ns).

=========================  ==========  ==========  ==========
Stage                      Run 31      Run 32      Run 33
=========================  ==========  ==========  ==========
Placed WNS, ns             -1.555      -1.128      +0.007
Placed TNS, ns             -18.56      -7.43       0
After the tree WNS, ns     -0.669      -0.444
Utilization after tree     54.24%      53.56%
Global route overflow      not run     0
=========================  ==========  ==========  ==========

Run 33 after the tree and in global routing
-------------------------------------------

After the tree run 33 read -0.349 ns (TNS -1.52 ns, hold +0.094 ns). The worst path is the
search's squarer into ``imag_out[30]`` (``square_imag`` to ``imag_out``, a sum of partial
products still mapped with a ripple carry, with 0.41 ns of clock skew against it), followed by
SRAM data inputs (spec0's ``A_DIN[1]`` -0.121 ns, est1's ``A_DIN[41]`` -0.164 ns): their select
nets were buffered by the placement repair as chains of seven ``buf_1``, and the hold repair's
delay cells sit behind the select's last gate. Utilization after the tree is 53.52%.

Global routing ended with 128 overflowed edges (Metal2 35, Metal3 34, Metal4 8, Metal5 51, at
most 13 on one edge), 47 of the 55 reported regions between x 1,900 and 2,020 um and y 2,130
and 2,260 um, that is along spec1's west edge in the spine, below its north-facing pins, where
the detour nets of the spine meet the bank's own wires. Run 32, whose placement differed only
by the adds and the rotation products, had none. The route was continued under the flow's
``-allow_congestion``, since most regions overflow by one track; the repair after it fought a
shift-mode hold miss at raw2's ``rdata[34]`` scan input (-0.751 ns) for over 3,000 iterations.

Run 32: timing run and ECO round
--------------------------------

Run 32 routed with no violation. ``make eco-rounds VARIANT=run32 ECO_ROUNDS=1`` ran the timing
group of sign-off on it (``build/signoff/run32_timing``):

=====================================  ======================================================
Item                                   Result
=====================================  ======================================================
Setup, func, slow                      -1.065 ns on 62 of 22,142 endpoints, lane 0's
                                       ``ratio_reg`` negation
Hold, func, fast                       -0.018 ns on 1 endpoint (a scan lockup)
Hold, shift and capture                -0.839 ns (slow) to -0.700 ns (fast) on 22 to 56
                                       endpoints, ``smp_data[1]`` into the sample FIFO
Removal, capture, fast                 -0.079 ns on 9 endpoints from ``rst_core_n``
Clock slew, typical                    217.9 ps against 150 on 18 of 9,998 pins (lane 1's
                                       Farrow ``product_1``)
Electrical, SDC, constrained, corners  pass
=====================================  ======================================================

The run ends SIGNOFF FAIL (exit 1) while any item fails, and ``make eco-rounds`` took that as
a stop, so the round never began; commit 37045d4 lets a failing run feed its round and stops
only on a run that cannot judge. The round's repair steps then ran (func: -1.065 to -0.484 ns
on the estimated wires, 2,301 nets to route again; shift: hold -0.839 to +0.101 ns), and its
route step stopped with ODB-0370 on a test-mode reset delay cell, which is kept with
``dont_touch``, when the nets that the repair had left without wires were created anew. The
route step now lifts ``dont_touch`` for that loop, as the detour step does.
