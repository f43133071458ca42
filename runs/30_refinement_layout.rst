Runs 29 to 31: the ratio refinement in the layout
==================================================

Runs 29 and 30 laid out the RTL with the ratio refinement (commits b55d271 and bf1fb22) from
synthesis, with the flow SDC that carries the SRAM pins' setup uncertainty and the placement
check on the fitted parasitics (``runs/28_read_transport.rst``). Both were stopped after
placement or the tree, once their worst paths had been read, and each fix went into the RTL or
the flow before the next run. Run 31 (commit 58ed3bc) carries all of them. Figures are at the
slow corner with OCV and the uncertainties, on the fitted layer parasitics.

Run 29
------

Run 29 (commit 6b96e4e) placed at -1.091 ns (TNS -44.39 ns) with 3,097,173 um2 of cells and
macros, 97,000 um2 more than run 27's placement. The path groups were:

==========================================================  ===========  ==========
Path                                                        Slack, ns    Endpoints
==========================================================  ===========  ==========
raw3's ``rdata`` to the BIST compare (``u_mbist.fail``)     -1.091       1
Farrow ``mu_a`` to ``product_1`` (lane 1)                   -1.083       9
estimator ``product1_cs`` to ``corr``                       -0.848       52
estimator ``product1_cs`` to ``cfo``                        -0.679       20
search ``cand_state`` to ``noise_q``                        -0.544       9
MRC ``prod4_cs`` to ``z_real``                              -0.446       5
==========================================================  ===========  ==========

The refinement's correction took the CFO product's carry-propagate add, its rounding, a
subtraction and a clamp in one cycle, and the Farrow's first Horner product was still a whole
multiply. Commit 186547c registers the product's sum and the rounded change in the CFO phase
before the updates, and puts the first product in carry-save form as the other two are.

Run 30
------

Run 30 (commit 186547c) printed -6.132 ns after placement: the setup repair at placement had
strung about 60 single-load ``buf_1`` rebuffer cells on the search's ``count`` to
``multiplicand`` path (285 chain cells in all). With them taken out in a probe the placement
read -1.325 ns (TNS -32.53 ns), led by the search's shared adder (``count`` to ``work`` and
``noise_q``, -1.325 ns), the estimator's LS pair (``product1_cs`` to ``pair_q``, -0.799 ns)
and lane 1's position accumulators (-0.628 ns). After the tree, whose repair takes the chains
out between its passes, it read -0.915 ns (TNS -27.26 ns, hold +0.075 ns), led by lane 1's
position accumulator (``ratio_reg`` to ``position_reg``, 8.7 ns of logic in two ripple chains),
the search (-0.589 ns) and the MRC's rotation accumulator (-0.521 ns).

Changes for run 31:

* ``rtl/orx_search.sv``: the best noise sum that C_SUM adds is registered a cycle ahead, so
  the shared 43-bit adder no longer waits for a word select by ``count``.
* ``rtl/orx_chest.sv``: the LS pair's four words are compressed to two before its one
  carry-propagate add, which synthesis had shared with ``product1`` and put in series with it.
* ``rtl/orx_lane.sv``: the position and phase accumulators add their upper halves with either
  carry and pick by the lower half's.
* ``flow/place_repair.tcl``: the rebuffer chains are taken out after the setup repair at
  placement, which then runs again.

Each RTL change keeps the cycle figures and passes the unit benches and the chip bench. The
search's new register has an assertion, which fired on a copy that loaded the wrong word.

Area
----

The refinement added about 585 registers and 3,800 cells of logic (unit synthesis), and the
placed area grew by about 97,000 um2 (3.2%) against run 27. At run 27's growth from placement
to the final database this gives about 55% utilization in the 2,480 um core, above the band of
52.5 to 53.5%, and the die is fixed by the locked outline. This is not yet measured on a final
database.

Run 31
------

Run 31 stopped twice in the scan stitching after global placement, on the first placement whose
chain cut fell inside a synchronizer (``u_overflow_sync``). The stitch then moved the
synchronizer behind the cut, but kept the moved stages in a variable that held the database
block (commit f7da2de fixed the name), and the flops moved ahead of it put the cut inside the
next synchronizer (``u_wr_sync``), so chain 5 ended on its first stage and the tail rule put
``u_ready_sync.q`` behind it (FLW-0961, in run 31 and in the CI trial of f7da2de). Commit
33f16bc moved such a cut on to the synchronizer's end, which left the chains 1,239 to 1,241
flops long against the one-flop balance of specification section 12.1 (FLW-0958, run 31's third
start). From commit 6d6628c the flops that the synchronizer had ahead of the cut are replaced
by as many flops from behind it, other synchronizers' stages skipped, so the chains keep their
lengths and the synchronizer starts the next chain whole; the tail rule moves no synchronizer
stage. Run 31 was started a fourth time on that commit, and its stitch gave eight chains of
1,240 and 1,241 flops, with ``u_overflow_sync`` starting chain 6. It placed at -1.555 ns
(TNS -18.56 ns): the placement repair took out 160 rebuffer chain cells, the search, LS pair
and position paths no longer appear, and the MRC's one-cycle LLR multiply (``llr_operand`` to
``llr_product``, -1.555 ns on 10 endpoints) and noise sum (``first_e`` to ``noise``, -0.656
ns) lead. After the tree it read -0.669 ns (TNS -8.13 ns, hold +0.098 ns).

Not done
--------

Runs 29 and 30 were not routed. The MRC's rotation accumulator (``t`` to ``rotation``,
-0.521 ns after run 30's tree) and the BIST compare from raw3 were left to the flow's repair.
