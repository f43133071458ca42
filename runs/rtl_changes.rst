RTL changes after the freeze
============================

The RTL is frozen at commit 82896fa: from now on an RTL change needs a reason from a report, a
review or a failing test. Changes after the freeze:

* Commit 4263904 registers the search's read data after the element select and after the L
  value, for run 16's worst setup paths (-2.10 ns after global routing,
  ``runs/17_search_pipeline.rst``); a pilot pass takes 518 cycles instead of 516.
* Commit 512043e registers the LS step decodes and gives the search's 43691 multiplier bits
  from a shift register, for run 19's sign-off (-1.249 and -0.510 ns); each new register has an
  assertion that ties it to the old decode (``runs/20_bank_blocks.rst``).
* Commit a0b19f0 writes the search's assertion without an implication, which the reset check's
  RTL elaboration refused.
* Commit d837b81 registers the LS products and the MRC's ``prod6`` in carry-save form, for run
  21's sign-off (``u_chest.op_h1`` to ``product1`` -1.234 ns, ``prod6`` -0.369 ns); each has an
  assertion that ties the words to the plain product (``runs/23_carry_save.rst``).
* Commit 5b6d58d takes the asynchronous reset off the banks' falling-edge BIST registers, for
  capture recovery once the test bypass has its reset delay (run 23a's tree, -0.54 ns).
* Commit 6704560 makes each CORDIC rotation two cycles, for run 23a's worst path after the tree
  (-0.814 ns); the workload's block pass takes 22,874 cycles instead of 22,859.
* Commits 79784a0 and cb0990f (from branch ``mbist-2bit``) write the BIST pattern as two bits and
  write once each register that equalled another, for the ``rtl`` check's report on run 20 (688
  macro inputs and 420 registers not proved); cycle behaviour is unchanged.
* Commit c3d390b registers the MRC's ``prod4`` and ``prod5`` in carry-save form, for run 24's
  global-route repair (``c_x4`` to ``prod4`` -0.999 ns).
* Commit e7f0181 registers the LS pass's pilot and estimate words at the estimator, for
  run27_eco2's sign-off (spec3's read data across the die into ``op_l1``, -0.151 ns); the block
  takes one cycle more (``runs/28_read_transport.rst``).
* Commits b55d271 and bf1fb22 add the ratio refinement (second-review case 1, a functional
  fault): the LS pass measures each element's pilot phase slope, the MRC removes it from the
  estimate and the element's ratio is corrected every block (specification section 13.9,
  reviewed before the RTL as cases T1 to T8 of ``doc/design_review.rst``). The LS pass grows by
  about 90 cycles and the block takes 22,967.
* Commits e86227d and 6b96e4e register the Farrow's second and third Horner products in
  carry-save form, for run 28's placement (``mu_delay`` to ``product_2``, -0.949 ns).
* Commit 186547c registers the CFO phase's product sum before its updates and puts the Farrow's
  first product in carry-save form, for run 29's placement (-0.848 and -1.083 ns); the block
  takes 22,965 cycles.
* Commit aa5d4c9 registers the search's noise operand a cycle ahead and compresses the LS
  pair before its add, and commit 58ed3bc adds the lane accumulators' upper halves with both
  carries, for run 30 (-1.325, -0.799 and -0.915 ns; ``runs/30_refinement_layout.rst``).
* Commit f45bbc6 puts the MRC's LLR multiply in carry-save form, reduces the MRC's five-term
  sums with 3:2 compressors, adds the lane accumulators in carry-select bytes (the ratio's
  negation too) and registers the BIST compare of each bank, for run 31 after the tree (LLR
  multiply -0.669 ns, lane ratio negation -0.586 ns, raw3's read data to the BIST fail flag
  -0.568 ns) and its placement (noise sum -0.656 ns). Only the BIST compare takes a cycle more,
  inside the drain; the block still takes 22,965 cycles.
* Commits 11e6d94 and c2da263 put the MRC's rotation products in carry-save form and keep the
  12 carry-propagate adds of the lanes and the MRC as ``orx_adder`` blocks, and rewind a lane by
  an inverted operand and carry-in instead of negating its ratio (``runs/32_adder_blocks.rst``).
* Commit 6459f94 repairs three defects: the sequencer returns to idle when ``bist_done`` is set
  (the 16-cycle exit state is gone), the estimate's turn and refresh round to nearest, and a
  ring reset loads the default settings into the pending copy while a packet start waits for
  the end of the check after a copy (at most five cycles). The block still takes 22,965 cycles.
* Commit 06e39b0 keeps the FFT's product sum and the search's squares (after 3:2 compressors) as
  ``orx_adder`` blocks, for run 34 after the tree (-0.583 ns) and run 33 (-0.349 ns).
* Commit 3d3ee97 reads the Farrow multiplier's nine Booth digits from a 19-bit vector: digit 8
  read bit 18 of an 18-bit vector, which Verilator takes as 0 and synthesis took as 1, so run
  37's netlist failed the workload (``runs/34_defect_repair.rst``). The RTL's behaviour in the
  benches is unchanged.

The measured areas after the clock tree of run 11 and the outline they gave at 53% are listed in
``runs/11_rtl_freeze.rst``; runs 13 to 24 took that outline (core 2,380 um, die 3,092 um), and
run 24 ended at 57.37%. The outline now comes from the placed cell area of HEAD's RTL
(1,501,000 um2, run 25) at run 24's growth of 1.178 times from placement to the final database,
with the macros' 1,501,024 um2: core 2,480 um, die 3,194 um (commit 3ad7be2; run 25vs: 52.93%,
cells 1,759,086 um2). The measured areas and both outlines tried are in ``runs/25_outline.rst``.
