Placed timing rounds on the RTL: runs 4 to 6
============================================

Runs 4 to 6 took the chip through global and detailed placement with the flow of run 3 and
Booth multipliers in synthesis (``SYNTH_ARGS = -booth``). Each round changed only RTL, at the
paths that the previous run named, and restarted the flow from synthesis (``make place
FLOW_VARIANT=r5`` and ``r6``; run 4 used ``base``). The figures are the flow's detailed-placement
report at the slow corner with ideal clocks, 5% late derate and 250 ps uncertainty.

Cause
-----

Run 4 (commit 752e540) had the combiner and estimation pipeline fixes of commit 6c68b48 and the
sequencer's split preparation adder of commit 76af73f. The sequencer left the list of failing
units, but the slot pointer of the spectrum banks still led every failing path:

.. code-block:: text

   u_seq.slot -> u_mrc.c_x5[16]            -2.74   (slot buffer tree about 1.2 ns, then
                                                    half select, Y sums, LS, residual)
   u_seq.slot -> u_search.square_real[13]  -1.28
   g_lane[1], u_chest, g_lane[0], u_intake -0.51, -0.37, -0.36, -0.33

Run 5 (commit 3c26b86) added the lane accumulators with registered operands. The lanes improved
by about 0.1 ns, while the combiner's paths came out 1 ns worse than in run 4 on the same RTL
(placement spread, not a change of logic), which confirmed that the combiner needed a new
pipeline stage rather than more repair.

Fix
---

Run 6 (commit 7182a70) has three RTL changes. Search and estimation keep local copies of the slot
pointer, loaded at the pass start. The combiner latches the slot at its start, decodes the
bank-and-half select one step ahead, and splits its Stage C into the rotation sum with saturation
and the residual and combining operands; its pass is 3 cycles longer (2,132 cycles). Every bench
run passes on that commit.

Results
-------

The three runs are compared below.

=========================  ================  ================  ================
Figure                     Run 4             Run 5             Run 6
=========================  ================  ================  ================
Setup WNS, TNS (ns)        -2.46, -104.5     -3.46, -148.9     -0.88, -5.19
Hold WNS (ns)              not read          not read          -0.36
Cell area, utilization     2,819,505, 56%    2,803,449, 55%    2,818,253, 55%
=========================  ================  ================  ================

The endpoints still failing in run 6 (85 of them in a fresh STA of the database, worst -1.10 ns
there) are the combiner's 17 x 17 multiplier stages (``prod4``, ``prod6``), each a product of two
registered operands in one cycle, and the search's squarer behind the LS sum (``square_real``,
-0.53 ns). The next step is a two-stage multiplier for these products. The placement target of
-0.42 ns is not met. Hold is reported with ideal clocks and is left to the clock tree stage. The
``bist_done`` pad's output pin carries the 10 pF board load against a Liberty limit of 2.1 pF,
which sign-off will take as a listed macro pin. Routing, the clock tree and sign-off were not run.
