Run 28: LS read data registered at the estimator
=================================================

Run 28 laid out commit e7f0181 from synthesis to global routing: the RTL of run27_eco2 with
the LS pass's read data registered at the estimator, and the flow SDC of commit 56951c2, which
sets the setup uncertainty on the SRAM clock pins. It was the first full layout with that SDC.
It stopped at global routing, once the ratio refinement and the Farrow change below had
replaced its RTL (run 29).

Diagnosis
---------

The whole sign-off run of run27_eco2 missed setup by 0.151 ns on 12 endpoints, all at u_chest's
``op_l1`` and ``op_l2``. The path starts at spec3's ``rdata[32]``, which sits at the SRAM's
pins (``flow/sram_outputs.tcl``), crosses the die through six ``buf_16`` (about 1.8 ns), and
then passes the 4:1 element select, the slot half select and the LS value's add and
saturation, 35 cells in all, before the operand register. An STA probe on that database and
its sign-off parasitics listed every bank read by its reader (worst slack, without OCV):

=========================================  ===========
Read                                       Slack, ns
=========================================  ===========
spec3 to u_chest ``op_l1``                 -0.040
spec1, spec0, spec2 to u_chest ``op_l1``   0.374 to 0.635
est0, est1 to u_chest ``acc_real``         0.736 to 0.831
spec0 to spec3 to u_mrc (six-bank reads)   0.863 and more
SRAM inputs from u_search and u_chest      0.106 and 0.226
=========================================  ===========

Only the LS pass's front end carried a read across the die and then logic in the same cycle.
The MRC's six-bank reads land in registers (``spec_delay``, ``pilot_ls_q``, ``y_sum_q``) with
0.86 ns or more to spare. The est-bank inputs from the search's ``step`` and the estimator's
``init_busy`` were near their limit because the flow had timed them without setup uncertainty,
which commit 56951c2 corrected, so they were left to the flow's repair.

Changes
-------

* ``rtl/orx_chest.sv`` (commit e7f0181): the selected pilot and estimate words are registered
  at the estimator, and the controls of the products follow one cycle later. The LS pass and
  the block take one cycle more.
* ``flow/check_place.tcl`` (commit 5b92bca): the stock detailed placement step loads the
  platform's layer parasitics over the fitted ones, so the slack that the placement check
  printed was read on the platform's figures. The check loads the fitted ones again.
* ``flow/detour.tcl`` (commit e8536f4): a detour buffer moves a test-mode reset delay cell's
  input to its own net, which ODB refused for a ``dont_touch`` cell and stopped the global
  route. The mark is lifted for the move.
* ``rtl/orx_farrow.sv`` (commits e86227d and 6b96e4e): see below.

Results
-------

=============================================  ===========================================
Stage                                          Run 28
=============================================  ===========================================
Placement, printed by the flow                 -0.231 ns (platform's layer parasitics)
Placement, fitted parasitics (probe)           -0.949 ns, TNS -11.74 ns
After the tree and its repair                  -0.232 ns, TNS -3.53 ns, hold +0.092 ns
Global route, after its repair                 -0.300 ns on 76 endpoints, no overflow
=============================================  ===========================================

The spectrum reads into ``op_l1`` no longer appear among the failing paths at any stage. At
placement the worst paths were the Farrow's second and third Horner products (``mu_delay`` to
``product_2``, -0.949 ns, and ``product_3``, -0.460 ns): a 21 by 17 bit multiply with its
carry-propagate add in one cycle, 52 cells of logic. Below them came the position
accumulator of lane 1 (-0.167 ns), the FFT's product to ``result_a`` (-0.101 ns), the
estimator's ``product1_cs`` to ``cfo`` (-0.100 ns) and the search's ``energy`` (-0.009 ns).
At global routing the FFT's ``result_a`` led (-0.300 ns). Run 27 read -0.311 ns at placement
on the platform's parasitics and -0.464 ns at global routing.

The Farrow's second and third products are now registered in carry-save form, as the LS and
MRC products are: the Booth rows are reduced to a sum and a carry word, the register keeps
their top 21 bits and the carry out of the low 16, and the add stage after it adds them. An
assertion ties the words to the product. It fired on a copy whose low carry was dropped.

Not done
--------

Run 28 was not routed, and its hold was not judged beyond the tree. Its database is not the
design of any later run.
