First clock tree: run 8
=======================

Run 8 took the database of run 7 (commit b04a2c3 placement, no stitched chains) through the clock
tree stage with the constraints read again after the tree and repair at the slow and fast corners
(commit ecad9eb, six threads). It was made to find what the tree and the propagated clocks change
before the first full pass, and it was stopped after the tree stage.

Findings
--------

The flow's repair ended with three groups of misses that the placed database, timed with ideal
clocks, had not shown. A fresh STA of the tree database at the slow corner read:

==============================================  ==========  ==================================
Path group                                      Slack, ns   Worst endpoint
==============================================  ==========  ==================================
Recovery, core reset                            -0.55       u_mrc.llr_product[32] RESET_B
Maximum delay, reset inputs                     -1.02       rst_core_n into the sample reset
Hold, output port                               -1.69       out_data[4]
Setup, core_clk                                 -0.14       u_search.square_real[14]
==============================================  ==========  ==================================

1. The synchronized core reset reached its 7,878 flip-flops through a daisy chain of 13
   ``sg13g2_buf_1`` cells that slew repair had built at placement, plus a 1 ns delay cell that
   hold repair had put at its root. The chain took 8.1 ns across the core.

   ::

     place37159/X (sg13g2_buf_1)   8  0.135  0.850  0.753   6.767 ^
     place37158/X (sg13g2_buf_1)   8  0.155  0.984  0.944   7.780 ^
     ...
     u_core.u_mrc.llr_product[32]$_DFF_PN0_/RESET_B                 11.784   -0.551 (VIOLATED)

   ``flow/reset_tree.tcl`` now removes such chains after the tree and builds a tree of at most
   eight loads a buffer, grouped by halving the placed region, on every net with 64 or more reset
   or scan-enable pins. Applied to the run 8 database, the recovery group went from -0.55 ns to
   +0.72 ns.

2. The reset inputs carried an input delay of 40% of the core period, counted from the mean
   clock arrival, and a maximum delay of 8 ns. Once the clock arrival of 3.6 ns was added to the
   input delay, only 1 ns was left for the pad and the wire. The resets are asynchronous, so they
   now have no input delay and keep only the 8 ns bound from the pad, as the other asynchronous
   inputs do.

3. The output hold check compared data launched on the edge where ``out_clk`` rises with that
   same edge. The output registers load one core cycle later, which the bench asserts in every
   cycle, so the hold check now compares data launched one core cycle after that edge with it (``-hold -start 3``). With the pad delay
   into 10 pF on both the clock and the data, the same path then has about 6.8 ns of hold slack.

The synthesis and placement of run 8 are those of run 7, so the setup figures of the core clock
(search squarer -0.14 ns after the tree) are left to the repair after global routing.

Not done in run 8
-----------------

No global or detailed routing. The scan chains were not stitched, and the scan enable was held at
0 by the flow's constraints, so its buffer tree and the shift paths were not built or repaired.
