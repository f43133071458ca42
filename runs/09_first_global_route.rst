First stitched run to global routing: run 9
===========================================

Run 9 is the first run with the scan chains stitched after global placement, the reset and
scan-enable trees of ``flow/reset_tree.tcl``, and the corrected output hold check (commits fbe30a1
to 054d182, eight threads). It went through the clock tree and stopped in global routing.

Placement and clock tree
------------------------

The stitching gave eight chains of 1,078 and 1,079 flip-flops with 25 lockup latches and about
215 mm of scan wire. After the tree and the repair at both corners the flow read:

==============================  ==========================
Figure                          After the tree, run 9
==============================  ==========================
Setup WNS, TNS                  -0.127 ns, -0.468 ns
Hold WNS (margin 0.05 ns)       +0.049 ns
Hold buffers inserted           425
Reset and scan-enable trees     7,878, 8,654 and 246 pins, four levels
==============================  ==========================

A sign-off run of structure, equivalence and crossings on the tree database passed equivalence
(44 s, compared with ``scan_en`` at 0) and failed one crossing. The first stage of the ring reset
synchronizer shifted into a lockup latch rather than into its own second stage:

::

  fail reset/rst_core_n: rst_ring_n to u_core.u_ring_reset_sync.stage[0]: stage 1 of 2
  (u_core.u_ring_reset_sync.stage[0]) must feed one flip-flop of its own clock and nothing
  else, and feeds scan_lockup_17, u_core.u_ring_reset_sync.stage[1]

The stitching now keeps every synchronizer whole and in stage order, and moves one that a chain
cut would split behind the cut (commit after 054d182, checked by FLW-0961 in the chain walk).

Global routing
--------------

With layer adjustments of 0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5, global routing had not
removed its overflow after 30 extra iterations (about 35 minutes). Every overflowed edge of the
last congestion report lies in a cell of zero capacity: 325 over the macro stacks, where Metal1 to
Metal4 are obstructed and vertical wires have no layer, and 5,775 in the pad ring beyond the core
ring. The nets are those between the logic channels (``u_core.u_spec3.neg_en`` from 1,132 um to
2,140 um in y, for example), which must pass the macro stacks through the central spine. The
spine lacked tracks at these adjustments, so the router spilled around the outer ends of the
stacks. The adjustments are now 0.35, 0.3, 0.1 and 0.1 (run 10).
